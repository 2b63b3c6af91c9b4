# Correlator settings

set top sts_corr
set taps 48
set lanes 16
set lane_bits 16
set aspect 1.2
set utilization 0.58

# scan
# Synchronizer stages keep their plain flops, so no chain starts or ends on one.
set scan_exclude {*sync*}
set scan_chains {
  clk {0 1 2 3 4 5 6 7}
  pclk {8}
}

# pins
# The stream enters and leaves in these rows, counted from the bottom of the core.
set stream_rows {4 6}

# placement
# Lanes stand as columns between a south band for the controls and a north band for the combiner, registers and bus.
set south_band 0.08
set north_band 0.18

# reports
# Stream registers at opposite edges, which the clock must reach at nearly the same time
set west_stream_registers {u_input.pulse_pol* u_input.pulse_block*}
set east_stream_registers {u_stream.east_*}

# Capture registers of each pipeline stage, whose worst path the placement reports
set pipeline_stages {
  S1 {u_input.*}
  S2 {g_lane*.u_clip.*}
  S3 {g_lane*.u_accum.*}
  S4 {g_lane*.u_compress.abs_*}
  S5 {g_lane*.u_compress.magnitude*}
  S6 {g_lane*.u_compress.code*}
  S7 {g_lane*.u_history.*}
  S8-S9 {g_lane*.u_median.*}
  S10-S11 {u_combine.hold_* u_combine.quad_* u_combine.peak*}
  S12-S13 {u_combine.near_* u_combine.first_*}
  S14 {u_combine.res_*}
  control {u_ctrl.* u_regs.* *reset_n* u_combine.g_copy* u_combine.copy_* u_combine.sequence_count*}
  bus {u_apb.*}
  stream {u_stream.*}
  outputs {res_* east_* apb_* scan_out*}
}
