# RESULT register ECO on the placed layout

# Continuous integration proves the netlist patch on the base level's stitched layout, and reads the constraints
# and taps on it. The new cells stand at the mean place of their neighbours, which is not legalized.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] result_netlist.tcl]

# Load the base level's stitched database and patch it
read_views
read_db $::env(BASE_DIR)/3_2_scan_stitch.odb
read_constraints
set block [ord::get_db_block]
eco_result_netlist

# Put each new cell at the mean place of its placed neighbours
foreach inst $eco_new_insts {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] peer_x peer_y
        incr x $peer_x
        incr y $peer_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
connect_supplies
check_supply_pins

# Write the patched netlist and layout
write_verilog $build_dir/patched.v
write_def $build_dir/patched.def
progress "patched netlist $build_dir/patched.v and layout $build_dir/patched.def"
