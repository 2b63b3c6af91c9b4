// A hung run of the testbench, for the check that its watchdogs stop it
//
// Bound into the testbench, this hangs the run in the way that +hang=MODE names. Without +hang it does nothing.
//   blocks  west_blk held low, so that traffic never starts or ends a block and the run waits for one for good
//   ready   apb_ready held low, so that the first APB transfer never ends
//   pclk    pclk stopped in the first access phase, so that neither clock's count moves while the run waits
// The check (make bench-hang) runs each mode at each level's periods and reads which watchdog stopped the run.
module hang;
  string mode;
  initial begin
    mode = "";
    void'($value$plusargs("hang=%s", mode));
    case (mode)
      "": ;
      "blocks": force sts_corr_tb.west_blk = 1'b0;
      "ready": force sts_corr_tb.apb_ready = 1'b0;
      "pclk": begin
        @(posedge sts_corr_tb.apb_enable);
        force sts_corr_tb.pclk = 1'b0;
      end
      default: $fatal(1, "hang: unknown mode %s", mode);
    endcase
    if (mode != "")
      $display("hang: mode %s", mode);
  end
endmodule

bind sts_corr_tb hang u_hang();
