# ASAP7 settings

set platform asap7

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# LVT comes first, so flops, clock buffers and ties are LVT
set vt_flavors {L R SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs($corner) {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*]] 0]
    }
  }
}
set supply_nets {VDD VSS}

# synthesis
set synth_vts {L R}
set synth_libs {}
foreach file $libs(slow) {
  foreach vt $synth_vts {
    if {[string match *_${vt}VT_* $file]} {
      lappend synth_libs $file
    }
  }
}
# DFFHQx4 has no scan twin, and SDF and latch cells are for the layout to place.
# The kit's RVT fast library lacks arcs of XOR2 and XNOR2 that the slow one has, so hold could not be timed through them.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set site asap7sc7p5t
# The core holds the routed area of the first sign-off run at 58%: 5,827.9 um2 of cells and about 36 um2 of
# taps (1,224 of 0.029 um2) over 0.58 need 10,110 um2, and sqrt(10,110 / 1.2) gives 91.79 x 110.14 um. Snapped
# to whole pairs of M1 tracks and sites (0.108) and of rows (0.54), that is 850 x 204 pairs, and the corner
# sits on them too. The die adds the margins.
set snap_x 0.108
set snap_y 0.54
set core_size {91.800 110.160}
set core_margin {1.08 1.08}
set die_size {93.960 112.320}
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set tap_cell TAPCELL_ASAP7_75t_L
# Rows are staggered, so taps 40 um apart put a tap every 40 um along each well, and every cell within 20 um of one, against the kit's 30.
set tap_distance 40

# pins
set pin_layer_north_south M5
set pin_layer_west_east M4

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_pitch 10.8
set straps {
  M5 {width 0.12 spacing 0.072 offset 0.3}
  M6 {width 0.288 spacing 0.096 offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set grid_pin_layer M6

# scan
set scan_map {
  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFHx\1_ASAP7_75t_\2}
}
set scan_enable_pin SE
set scan_in_pin SI
set scan_out_pin QN
set scan_inverts 1
# Hops between clock branches needed hold buffers at the fast corner (1,134 scan inputs in release 1.0), so each
# chain takes the flops of a clock gate in turn.
set scan_keep_branches 1

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
  DFFHQx4_* DFFLQ* DHL* DLL*
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set density_margin 0.08

# repair
# scan_en takes this buffer at its pin and in front of the flops at the root of its tree. The enable has a shift
# period to settle and only its hold is close, so a small RVT buffer serves.
set enable_buffer BUFx2_ASAP7_75t_R
# SLVT is freed only for a second setup pass, where LVT and RVT leave the clock missed.
set fast_vt_cells {*_ASAP7_75t_SL}
set fast_vt_limit 0.25
set fast_vt_repair 0
set setup_margin 0
# library time unit is the picosecond
set setup_target -40

# clock tree
# The trunk and the tree are LVT, and clock wires are estimated on M5, whose resistance is a third of the
# platform's default clock wire.
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 50
set trunk_layers M5-M6
# The width tables of M5 and M6 allow no double width, so the trunk takes the next width that each allows, at
# the spacing that wide wires need there.
set trunk_width {M5 0.12 M6 0.16}
set trunk_spacing {M5 0.072 M6 0.072}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The roots behind the gates and the leaves are named, because the builder otherwise puts BUFx16f or
# BUFx12f behind every gate, whose input load is that of about five flops.
set clock_gate_buffer BUFx8_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L
# Behind BUFx8 leaves the routed flops see 45 ps (median) to 59 ps at SS, against the kit's 320 ps. The aim
# that the builder takes from the libraries, 37.5 ps, splits the clusters behind the gates.
set clock_max_slew 60
# The builder raises every ICGx2 to ICGx6p67DC or ICGx8DC, whose clock pin load is 2.7 times as large, so
# these stay out of the tree.
set clock_dont_use {ICGx*DC_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 0
set hold_margin 5
# The *xp* pattern above also keeps out the kit's delay cells, which hold repair alone may use. One of them adds 13 to
# 38 ps at the fast corner in at most the area of BUFx4, where buffers would take two or three in a row.
set hold_cells {HB*_ASAP7_75t_R}

# threshold swaps on the routed layout
# The three flavors share each cell's footprint and pins, so the eco step may step a cell from RVT to LVT, and to
# SLVT where the level frees SLVT for setup repair. Endpoints under the aim at the slow corner take them.
set eco_vt_ladder {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
set eco_setup_aim 0

# routing
set route_adjustments {M2-M6 0.25}
# Detailed routing starts only when no slack on global routes lies below -2% of the period.
set route_slack_floor -16
# A route still short of clean after this many seconds is stopped.
set route_time_limit 3600

# fill
# Fillers alone, no decap: every row is filled and the taps stay. Each threshold flavour has its own, so
# that a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# stream
set stream_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_flavors {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# the specification's clock limits, in the library's time unit (ps)
set time_unit ps
set clock_limits {insertion 350 skew 80 port_spread 30}
