# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist and its constraints
read_views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints
check_constraints

# Check the fixed outline against the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
lassign $die_size die_width die_height
foreach {size step} [list $core_width $snap_x $core_height $snap_y $margin_x $snap_x $margin_y $snap_y] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "$size um is off the grid of $step um"
  }
}
if {abs($die_width - $core_width - 2 * $margin_x) > 1e-6 || abs($die_height - $core_height - 2 * $margin_y) > 1e-6} {
  error "die $die_width x $die_height um is not the core $core_width x $core_height um with its margins"
}
set synth_area [dict get [cell_figures] area]
progress [format "core %.3f x %.3f um, %.2f tall to 1 wide, synthesized cells fill %.1f%% of it" \
  $core_width $core_height [expr {$core_height / $core_width}] [expr {100 * $synth_area / ($core_width * $core_height)}]]

# Make the die and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set rows [llength [$block getRows]]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
if {abs($rows * $row_height - $core_height) > 1e-6} {
  error "the core holds $rows rows, not the [expr {$core_height / $row_height}] that it was sized for"
}
progress [format "die %.3f x %.3f um, core margins %.3f and %.3f um, %d rows" \
  $die_width $die_height $margin_x $margin_y $rows]

# Make the routing tracks
if {[info exists tracks_script]} {
  source $tracks_script
} else {
  foreach {layer grid} $tracks {
    lassign $grid x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the well taps
if {[info exists tap_cell]} {
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

run_hook floorplan
save_stage 2_1_floorplan
