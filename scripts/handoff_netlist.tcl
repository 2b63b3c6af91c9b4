# Hand-off netlists

set db_file $::env(DB_FILE)
set out_dir $::env(OUT_DIR)

proc progress {text} {
  puts "HANDOFF NETLIST: $text"
}

# Masters of the instances in each line of a netlist, with their counts
proc netlist_masters {file} {
  set counts {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+(\S+)\s*\(} $line -> master]} {
      dict incr counts $master
    }
  }
  close $input
  return $counts
}

read_db $db_file
set block [ord::get_db_block]

# Find the physical-only cells by their LEF class
# Fillers, decaps, taps and end caps carry no logic, so the timing netlist leaves them out.
set physical {}
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    dict set physical [$master getName] $type
    dict incr classes $type
  }
}
if {[dict size $physical] == 0} {
  error "$db_file holds no filler, tap or end cap cell: hand off the filled layout"
}
progress "physical-only cells by class: $classes"

# Write the physical netlist, then the timing netlist without those cells
write_verilog $out_dir/sts_corr_physical.v
write_verilog -remove_cells [dict keys $physical] $out_dir/sts_corr.v

# Check both against the database
set total [llength [$block getInsts]]
set left_out [tcl::mathop::+ {*}[dict values $classes]]
set counts(physical) [netlist_masters $out_dir/sts_corr_physical.v]
set counts(timing) [netlist_masters $out_dir/sts_corr.v]
foreach {netlist expected} [list physical $total timing [expr {$total - $left_out}]] {
  set found [tcl::mathop::+ 0 {*}[dict values $counts($netlist)]]
  if {$found != $expected} {
    error "the $netlist netlist holds $found instances, the database $expected"
  }
}
foreach master [dict keys $counts(timing)] {
  if {[dict exists $physical $master]} {
    error "the timing netlist still holds [dict get $counts(timing) $master] cells of $master"
  }
}
progress "sts_corr.v: [expr {$total - $left_out}] cells for timing"
progress "sts_corr_physical.v: $total cells, $left_out of them physical-only"
