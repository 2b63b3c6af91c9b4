# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_en drives no net"
}

# Put a cell of another master in the place of an instance, with its name and nets
# The database swaps masters only between cells of the same pins, so the twin is made anew.
proc swap_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

# Swap each flop for its scan twin
set swapped 0
set kept {}
foreach flop [get_cells -quiet [all_registers -edge_triggered -cells]] {
  set name [get_full_name $flop]
  set inst [sta::sta_to_db_inst $flop]
  set master [[$inst getMaster] getName]
  set kept_flop 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set kept_flop 1
    }
  }
  if {$kept_flop} {
    lappend kept "$name ($master)"
    continue
  }
  set twin ""
  foreach {plain scan} $scan_map {
    if {[regexp $plain $master]} {
      set twin [regsub $plain $master $scan]
    }
  }
  if {$twin eq ""} {
    error "flop $name ($master) has no scan twin"
  }
  set inst [swap_master $inst [$db findMaster $twin]]
  [$inst findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
if {[llength $kept] == 0} {
  error "no flop matched the synchronizer patterns $scan_exclude"
}
progress "swapped $swapped flops to scan flops, kept [llength $kept] synchronizer flops:"
foreach flop $kept {
  puts "  $flop"
}

connect_supplies
check_supply_pins

run_hook scan_swap
save_stage 2_4_scan_swap
