# Block views

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set pair_dir [file normalize [file join [file dirname [info script]] .. pair]]
set kit $::env(KIT)
set view $::env(VIEW)
set db_file $::env(DB_FILE)
set out_dir $::env(OUT_DIR)
set clock_tree_built 1
source $flow_dir/design.tcl
source $flow_dir/$kit.tcl
source $pair_dir/corners.tcl
file mkdir $out_dir

proc progress {text} {
  puts "VIEWS: $text"
}

switch $view {
  lef {
    # Write the abstract with every used layer blocked, since nothing of the chip may route through the block
    read_db $db_file
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    progress "wrote $out_dir/$top.lef"
  }

  default {
    # Read one corner alone, so that no other corner's delays leak into the model
    if {![dict exists $view_corners $view]} {
      error "unknown view $view: give lef or one of [dict keys $view_corners]"
    }
    foreach file [dict get $view_corners $view] {
      read_liberty $file
    }
    read_db $db_file

    # Leave the driving cells out, since the model would count the clock port's driver into every arc
    set skip_driving_cell 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
    report_checks -path_delay min_max -group_path_count 1 -digits 3
    write_timing_model -library_name ${top}_${kit}_$view -cell_name $top $out_dir/${top}_$view.lib
    progress "wrote $out_dir/${top}_$view.lib"
  }
}
