# RESULT register: netlist patch in place

# Every new instance and net of the patch starts with this prefix
set eco_prefix eco_result_

# Gates of the patch by kit, and the pins of the AND-OR gate that joins a result bit to a read-data input
switch $platform {
  asap7 {
    set eco_and {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R}
    set eco_nor {2 NOR2x1_ASAP7_75t_R 3 NOR3x1_ASAP7_75t_R}
    set eco_and_or AO21x1_ASAP7_75t_R
    set eco_and_or_pins {A1 A2 B Y}
    set eco_inverter INVx1_ASAP7_75t_R
  }
  ihp {
    set eco_and {2 sg13g2_and2_1 3 sg13g2_and3_1 4 sg13g2_and4_1}
    set eco_nor {2 sg13g2_nor2_1 3 sg13g2_nor3_1 4 sg13g2_nor4_1}
    set eco_and_or sg13g2_a21o_1
    set eco_and_or_pins {A1 A2 B1 X}
    set eco_inverter sg13g2_inv_1
  }
  default {
    error "eco: no gates listed for platform $platform"
  }
}

# Loads a read-select copy drives, within the Liberty fanout limit of 8 of IHP
set eco_select_fanout 8

# RESULT bits and the result port that each one reads
set eco_result_bits {}
foreach {low port width} {0 res_peak 8 8 res_peak_tap 6 16 res_first_tap 6 24 res_first_code 8} {
  for {set i 0} {$i < $width} {incr i} {
    lappend eco_result_bits [expr {$low + $i}] "$port\[$i\]"
  }
}
lappend eco_result_bits 15 res_full

# Read of word 5 while the register file serves: each literal is a register and the value it must hold
set eco_select_literals {
  u_regs.u_request_sync.q 1
  u_regs.armed 1
  u_regs.bus_answer 0
  u_apb.bus_write 0
  u_apb.bus_word[5] 0
  u_apb.bus_word[4] 0
  u_apb.bus_word[3] 0
  u_apb.bus_word[2] 1
  u_apb.bus_word[1] 0
  u_apb.bus_word[0] 1
}

# Instances of the design's registers by their RTL name
proc eco_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] match name]} {
      dict set registers [string map {\\\[ \[ \\\] \]} $name] $inst
    }
  }
  return $registers
}

# Connected output pin of an instance
proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no connected output"
}

# Input pins of a master in their order, and its output pin
proc eco_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inputs {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  return [list $master $inputs $output]
}

# Add a gate, its inputs on the given nets, and a new net on its output
proc eco_gate {name master_name input_nets {input_pins {}} {output_pin {}}} {
  set block [ord::get_db_block]
  lassign [eco_pins $master_name] master pins output
  if {$input_pins ne {}} {
    set pins $input_pins
    set output $output_pin
  }
  if {[llength $pins] != [llength $input_nets]} {
    error "eco: $master_name takes [llength $pins] inputs, given [llength $input_nets]"
  }
  set inst [odb::dbInst_create $block $master $::eco_prefix$name]
  foreach pin $pins net $input_nets {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $::eco_prefix${name}_output]
  [$inst findITerm $output] connect $net
  lappend ::eco_new_insts $inst
  foreach net_used [concat $input_nets [list $net]] {
    dict set ::eco_changed_nets [$net_used getName] 1
  }
  return $net
}

# Net that carries a register's value (polarity 1) or its complement (polarity 0), and which of the two it is
proc eco_register_net {registers name} {
  if {![dict exists $registers $name]} {
    error "eco: register $name is not in the design"
  }
  set iterm [eco_output [dict get $registers $name]]
  set polarity [expr {[string match *N [[$iterm getMTerm] getName]] ? 0 : 1}]
  return [list [$iterm getNet] $polarity]
}

# Net that carries the value of an output port ahead of its port buffer
proc eco_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        foreach input [$inst getITerms] {
          if {[$input getSigType] eq "SIGNAL" && [$input isInputSignal]} {
            return [$input getNet]
          }
        }
      }
      return $net
    }
  }
  error "eco: nothing drives port $port"
}

# Split a list into pieces of at most size
proc eco_chunks {items size} {
  set chunks {}
  for {set i 0} {$i < [llength $items]} {incr i $size} {
    lappend chunks [lrange $items $i [expr {$i + $size - 1}]]
  }
  return $chunks
}

# Patch the loaded design; the new instances are left unplaced
proc eco_result_netlist {} {
  set ::eco_new_insts {}
  set ::eco_changed_nets {}
  set registers [eco_registers]

  # Gather each literal with the polarity its register gives
  set direct {}
  set inverted {}
  foreach {name value} $::eco_select_literals {
    lassign [eco_register_net $registers $name] net polarity
    if {$polarity == $value} {
      lappend direct $net
    } else {
      lappend inverted $net
    }
  }

  # Decode the read of word 5: AND the literals that the registers give as they are, NOR the others
  set largest_and [lindex [lsort -integer [dict keys $::eco_and]] end]
  set largest_nor [lindex [lsort -integer [dict keys $::eco_nor]] end]
  set partials {}
  set index 0
  foreach {kind nets size table} [list and $direct $largest_and $::eco_and nor $inverted $largest_nor $::eco_nor] {
    set count [llength $nets]
    set pieces [expr {($count + $size - 1) / $size}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set group [lrange $nets [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
      if {[llength $group] == 1 && $kind eq "and"} {
        lappend partials [lindex $group 0]
        continue
      }
      if {[llength $group] == 1} {
        lappend partials [eco_gate select_term_$index $::eco_inverter $group]
      } else {
        lappend partials [eco_gate select_term_$index [dict get $table [llength $group]] $group]
      }
      incr index
    }
  }
  if {![dict exists $::eco_and [llength $partials]]} {
    error "eco: [llength $partials] decode terms need a wider AND than the kit list gives"
  }

  # Pair each result bit with its read-data register and the net on its data input
  set loads {}
  foreach {bit port} $::eco_result_bits {
    set name "u_regs.bus_rdata\[$bit\]"
    if {![dict exists $registers $name]} {
      error "eco: register $name is not in the design"
    }
    lappend loads [list $bit [dict get $registers $name] [eco_port_net $port]]
  }
  lappend loads [list error [dict get $registers u_regs.bus_error] {}]

  # Give each select copy at most eco_select_fanout loads, the loads taken from west to east
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1] getLocation] 0] - [lindex [[lindex $b 1] getLocation] 0]}
  }}} $loads]
  set copies [expr {([llength $loads] + $::eco_select_fanout - 1) / $::eco_select_fanout}]
  set select_and [dict get $::eco_and [llength $partials]]
  set copy 0
  foreach group [eco_chunks $loads [expr {([llength $loads] + $copies - 1) / $copies}]] {
    set select [eco_gate select_$copy $select_and $partials]
    foreach load $group {
      lassign $load bit flop result
      set data_pin [$flop findITerm D]
      set old [$data_pin getNet]
      $data_pin disconnect
      dict set ::eco_changed_nets [$old getName] 1
      if {$bit eq "error"} {
        # Clear the error of a read of word 5, which the old decode answers as unmapped
        set select_low [eco_gate error_select_low $::eco_inverter [list $select]]
        set new [eco_gate error_data [dict get $::eco_and 2] [list $old $select_low]]
      } else {
        set new [eco_gate data_$bit $::eco_and_or [list $select $result $old] \
          [lrange $::eco_and_or_pins 0 2] [lindex $::eco_and_or_pins 3]]
      }
      $data_pin connect $new
    }
    incr copy
  }
  puts "ECO: [llength $::eco_new_insts] cells added, [dict size $::eco_changed_nets] nets changed,\
    [llength $partials] decode terms and $copies select copies"
}
