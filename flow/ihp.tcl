# IHP SG13G2 settings

set platform ihp

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set supply_nets {VDD VSS}

# synthesis
set synth_libs $libs(slow)
# Flops map to dfrbpq alone, so that each has a scan twin of the same pins.
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set site CoreSite
# The core holds the routed area of the first sign-off run at 58%: 894,385 um2 of cells over 0.58 need
# 1,542,043 um2, and sqrt(1,542,043 / 1.2) gives 1133.6 x 1360.3 um. Snapped to whole sites (0.48) and rows
# (3.78), that is 2,362 sites by 360 rows, and the corner sits on both track pitches and a row. The die adds
# the margins.
set snap_x 0.48
set snap_y 3.78
set core_size {1133.76 1360.80}
set core_margin {10.08 11.34}
set die_size {1153.92 1383.48}
# The kit's own tracks miss the cell grid, so every signal layer takes the site's pitches.
set tracks {
  Metal1 {0.0 0.48 0.0 0.42}
  Metal2 {0.0 0.48 0.0 0.42}
  Metal3 {0.0 0.48 0.0 0.42}
  Metal4 {0.0 0.48 0.0 0.42}
  Metal5 {0.0 0.48 0.0 0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# pins
set pin_layer_north_south Metal2
set pin_layer_west_east Metal3

# power grid
set rail_layers {Metal1}
set rail_width 0.44
set strap_pitch 75.6
# Metal5 straps lie in the gaps between rails, never over one: a strap over a rail would take vias
# along its whole length and close Metal2 to Metal4 across the core.
set straps {
  Metal5 {width 1.0 spacing 2.78 offset 1.89}
  TopMetal1 {width 2.2 spacing 4.0 offset 13.6}
}
set grid_connects {{Metal1 TopMetal1} {Metal5 TopMetal1}}
set grid_pin_layer TopMetal1

# scan
set scan_map {
  {^sg13g2_dfrbpq_([12])$} {sg13g2_sdfrbpq_\1}
}
set scan_enable_pin SCE
set scan_in_pin SCD
set scan_out_pin Q
set scan_inverts 0
# Chains go by location alone. Only one scan input needed a hold buffer in release 1.0, and keeping clock branches
# whole lengthened the chains by 43%, which cost more repair buffers than it saved.
set scan_keep_branches 0

# placement
set signal_layers Metal2-Metal4
set clock_layers Metal2-Metal4
set place_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll*
}
set density_margin 0.08

# repair
# scan_en keeps its pin's net as the root of its tree, because its shift-mode hold has 0.13 ns to spare at the
# fast corner.
set enable_buffer {}
set fast_vt_cells {}
set fast_vt_limit 0.0
set fast_vt_repair 0
set setup_margin 0
# library time unit is the nanosecond
set setup_target -0.27

# clock tree
# The Liberty fanout limit of 8 binds clock nets too, so clusters hold at most 8 sinks.
set trunk_buffer sg13g2_buf_16
set trunk_step 300
set trunk_layers Metal3-Metal4
set trunk_width {Metal3 0.4 Metal4 0.4}
set trunk_spacing {Metal3 0.42 Metal4 0.42}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# The roots behind the gates and the leaves are named, because the builder otherwise takes the fastest cells
# of the library for them. Each buffer costs internal energy in proportion to its drive, so sg13g2_buf_16
# leaves cost eight times what sg13g2_buf_2 leaves do.
set clock_gate_buffer sg13g2_buf_4
set clock_leaf_buffer sg13g2_buf_2
# Behind sg13g2_buf_2 leaves the routed flops see 0.11 ns (median) to 0.21 ns at the slow corner, against the
# kit's 2.5 ns. The aim that the builder takes from the libraries, 84 ps, allows only half-filled clusters or
# larger leaves.
set clock_max_slew 0.25
set clock_dont_use {}
set clock_max_skew 0.2
set clock_cluster_size 8
set hold_margin 0.03
set hold_cells {}

# threshold swaps on the routed layout
# The kit's cells come in one threshold flavor, so the eco step keeps the layout as routed.
set eco_vt_ladder {}
set eco_setup_aim 0

# routing
# Metal2 carries most pin access, so the global router leaves half of it free. At two thirds the vertical
# layers overflowed over the combiner. Metal4 keeps only a tenth free, because the median buses of the lanes
# rise on it into the combiner, where a reserve of 15% left single tracks of vertical overflow.
set route_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.1}
# Detailed routing starts only when no slack on global routes lies below -2% of the period.
set route_slack_floor -0.1
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# A route still short of clean after this many seconds is stopped.
set route_time_limit 7200

# fill
# Fillers alone: decap cells break rule M1.b of the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# stream
set stream_tech $platform_dir/sg13g2.lyt
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]

# the specification's clock limits, in the library's time unit (ns)
set time_unit ns
set clock_limits {insertion 2.7 skew 0.6 port_spread 0.25}
