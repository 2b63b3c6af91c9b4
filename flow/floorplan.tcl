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

# Derive the core from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area [dict get [cell_figures] area]
set placed_area [expr {$synth_area * $growth}]
set core_area [expr {$placed_area / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]
set core_width [expr {ceil($width / $snap_x - 1e-9) * $snap_x}]
set core_height [expr {ceil($height / $snap_y - 1e-9) * $snap_y}]
progress [format "synthesized cell area %.1f um2, times growth %.2f gives %.1f um2 placed" \
  $synth_area $growth $placed_area]
progress [format "at %.0f%% that needs a core of %.1f um2: %.3f x %.3f um at %.2f tall to 1 wide" \
  [expr {$utilization * 100}] $core_area $width $height $aspect]
progress [format "snapped to %.3f x %.3f um sites and rows: core %.3f x %.3f um, %.1f%% of it for the placed area" \
  $snap_x $snap_y $core_width $core_height [expr {100 * $placed_area / ($core_width * $core_height)}]]

# Make the die and rows
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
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
