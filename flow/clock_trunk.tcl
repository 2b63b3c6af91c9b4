# Clock trunk

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the clock pin and the centre of the core
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [$core yMin]
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
progress [format "trunk from the clk pin at %.2f um to the core centre at %.2f %.2f um: %.1f um in %d steps" \
  [expr {double($start_x) / $dbu}] [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}] $length $steps]

# Take the sinks off the clock net before the trunk joins it
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Place a buffer at each step along the line from the pin to the centre
set master [[ord::get_db] findMaster $trunk_buffer]
foreach term [$master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set [string tolower [$term getIoType]]_pin [$term getName]
  }
}
set trunk_buffers {}
set trunk_nets {}
set previous $clock_net
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$start_x + ($end_x - $start_x) * $step / $steps - [$master getWidth] / 2}]
  set y [expr {$start_y + ($end_y - $start_y) * $step / $steps}]
  set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$step]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $input_pin] connect $previous
  set previous [odb::dbNet_create $block clock_trunk_$step]
  $previous setSigType CLOCK
  [$buffer findITerm $output_pin] connect $previous
  lappend trunk_buffers $buffer
  lappend trunk_nets $previous
}
set tap_net $previous

# Hang every sink on the last buffer
foreach iterm $sinks {
  $iterm connect $tap_net
}
progress "[llength $sinks] sinks moved to [$tap_net getName]"

# Legalize the trunk, then hold it
connect_supplies
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  set location [$buffer getLocation]
  progress [format "%s at %.2f %.2f um" [$buffer getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
check_placement

# Route the trunk on the upper layers, wide and spaced
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach net [concat [list $clock_net] [lrange $trunk_nets 0 end-1]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
set_dont_touch [get_cells [lmap buffer $trunk_buffers {$buffer getName}]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 0 end-1] {$net getName}]]

check_supply_pins
run_hook clock_trunk
save_stage 4_1_clock_trunk
