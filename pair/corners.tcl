# Corners of the block views

# Liberty of each corner, slowest first
set view_corners {}
switch $platform {
  asap7 {
    foreach {corner tag} {ss SS tt TT ff FF} {
      set files {}
      foreach vt $vt_flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
          lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*]] 0]
        }
      }
      dict set view_corners $corner $files
    }
  }
  ihp {
    foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
      dict set view_corners $corner [list $platform_dir/lib/sg13g2_stdcell_$name.lib]
    }
  }
  default {
    error "no view corners for kit $platform"
  }
}

# Agreement of port slack between the views and flat timing, in the library time unit
set view_tolerance [dict get {asap7 10.0 ihp 0.080} $platform]
