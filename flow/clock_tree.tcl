# Clock tree

source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_clock_trunk
set block [ord::get_db_block]

# Follow the trunk from the clk pin to its tap
set tap_net [[$block findBTerm clk] getNet]
set trunk_length 0
while {1} {
  set next ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_buffer_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set tap_net $next
  incr trunk_length
}
if {$trunk_length == 0} {
  error "no trunk buffer on the clk net"
}
progress "trunk of $trunk_length buffers ends on [$tap_net getName]"

# List the tap, every clock gate's output and the APB clock
# Every gated net is listed, so that the builder balances the gated branches against the free ones.
set flops {}
foreach cell [get_cells [all_registers -edge_triggered -cells]] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
set clock_nets [list [$tap_net getName]]
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [dict exists $flops [$inst getName]]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  lappend clock_nets [$output getName]
}
set gated [expr {[llength $clock_nets] - 1}]

# Move each clock gate to the centre of its registers
# Global placement left some gates up to 50 um from the registers they clock, which lengthens their branches.
set dbu [$block getDbUnitsPerMicron]
set moved 0.0
foreach name [lrange $clock_nets 1 end] {
  set net [$block findNet $name]
  set gate [[$net getFirstOutput] getInst]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  set box [$gate getBBox]
  set new_x [expr {int($x / $loads - [$box getDX] / 2.0)}]
  set new_y [expr {int($y / $loads - [$box getDY] / 2.0)}]
  set moved [expr {$moved + abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
  $gate setLocation $new_x $new_y
}
detailed_placement
progress [format "clock gates moved by %.1f um on average" [expr {$moved / $dbu / $gated}]]
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
progress "building on the tap, $gated gated nets and pclk"

# Build the gated branches first, then the tree above them
# The builder balances a gate by the delay of the branch behind it only once that branch exists, so a single
# call leaves the gated registers a gate and a branch later than the free ones.
set gate_masters {}
foreach name [lrange $clock_nets 1 end-1] {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  dict set gate_masters [$gate getName] [$gate getMaster]
}
set options [list -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_max_slew \
  -max_skew $clock_max_skew -apply_ndr none]
if {$clock_cluster_size > 0} {
  lappend options -sink_clustering_size $clock_cluster_size
}

# Keep the kit's barred clock cells out of both trees
if {[llength $clock_dont_use] > 0} {
  set_dont_use $clock_dont_use
}
clock_tree_synthesis -clk_nets [lrange $clock_nets 1 end-1] -root_buf $clock_gate_buffer {*}$options

# Hold the gated branches while the tree above them is built
# The second call resizes the buffers of trees that already stand. It raised every buffer behind the IHP gates
# to sg13g2_buf_16, whatever the first call had built.
set branch_insts {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend branch_insts $inst
  }
}
progress "[llength $branch_insts] buffers behind the gates held"
clock_tree_synthesis -clk_nets [list [lindex $clock_nets 0] [lindex $clock_nets end]] -root_buf $clock_root_buffer \
  {*}$options
foreach inst $branch_insts {
  $inst setDoNotTouch 0
}

# Give each clock gate back its own size
# The builder sizes a gate for the registers behind it, although a buffer of its branch now drives them.
set resized 0
dict for {name master} $gate_masters {
  set gate [$block findInst $name]
  if {[$gate getMaster] ne $master} {
    $gate swapMaster $master
    incr resized
  }
}
progress "$resized of [dict size $gate_masters] clock gates sized back to their own cells"

# Check that every listed net got buffers
# The builder can leave a clock of ten registers or fewer without a tree, which sign-off refuses.
set gates {}
foreach name [lrange $clock_nets 1 end-1] {
  dict set gates [[[$block findNet $name] getFirstOutput] getInst] 1
}
set bare {}
foreach name $clock_nets {
  set buffers 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $flops [$inst getName]] && ![dict exists $gates $inst]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] clock nets drive their registers with no tree: [lrange $bare 0 9]"
}
progress "[llength $clock_nets] clock nets, each with its own tree"

connect_supplies
check_supply_pins
run_hook clock_tree
save_stage 4_2_clock_tree
