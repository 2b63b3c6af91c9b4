# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_pins
connect_supplies

# Define the core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
set pitches {}
foreach {layer strap} $straps {
  set pitch $strap_pitch
  if {[dict exists $strap pitch]} {
    set pitch [dict get $strap pitch]
  }
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch $pitch -offset [dict get $strap offset]
  lappend pitches "$layer every $pitch um"
}
foreach pair $grid_connects {
  add_pdn_connect -grid core -layers $pair
}

# Build and check it
pdngen -failed_via_report $build_dir/reports/2_3_pdn.failed_vias
if {[file exists $build_dir/reports/2_3_pdn.failed_vias]} {
  error "power grid: vias failed, see $build_dir/reports/2_3_pdn.failed_vias"
}
check_supply_pins
check_grid -floorplanning
progress "straps on [join $pitches {, }], supply pins on $grid_pin_layer"

run_hook pdn
save_stage 2_3_pdn
