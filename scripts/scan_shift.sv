// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;
  localparam int SHOWN = 5;

  logic         clk;
  logic         rst_n;
  logic         smp_first;
  logic [255:0] smp_data;
  logic         west_pol;
  logic         west_blk;
  wire          east_pol;
  wire          east_blk;
  wire          res_valid;
  wire          res_full;
  wire  [7:0]   res_peak;
  wire  [5:0]   res_peak_tap;
  wire  [5:0]   res_first_tap;
  wire  [7:0]   res_first_code;
  logic         pclk;
  logic         preset_n;
  logic [7:0]   apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  sts_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .west_pol       (west_pol),
    .west_blk       (west_blk),
    .east_pol       (east_pol),
    .east_blk       (east_blk),
    .res_valid      (res_valid),
    .res_full       (res_full),
    .res_peak       (res_peak),
    .res_peak_tap   (res_peak_tap),
    .res_first_tap  (res_first_tap),
    .res_first_code (res_first_code),
    .pclk           (pclk),
    .preset_n       (preset_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real         period_ns;
  int          length [CHAINS];
  bit          invert [CHAINS];
  int unsigned state [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          cycles;
  int          failed;

  // Next bit of a chain's own pseudo-random pattern
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    // Read the chains
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns given");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $fatal(1, "chain %0d: no +length%0d or +invert%0d given", chain, chain, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d: length %0d", chain, length[chain]);
      end
      invert[chain] = parity != 0;
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      checked[chain] = 0;
      errors[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + MARGIN;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles,
             period_ns);

    // Hold shift mode with both resets released
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    preset_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    smp_first = 1'b0;
    smp_data = '0;
    west_pol = 1'b0;
    west_blk = 1'b0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    #(period_ns);

    // Shift, and compare each scan_out with the bit that entered its chain exactly its length of edges before
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(period_ns / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(period_ns / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = sent[chain][edge_count - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN) begin
              $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
      end
      clk = 1'b0;
      pclk = 1'b0;
      if (edge_count % 500 == 0) begin
        $display("scan shift: %0d of %0d edges", edge_count, cycles);
      end
    end

    // Give each chain its verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= length[chain] + MARGIN) begin
        $display("scan shift: chain %0d PASS, %0d flops, %s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverting" : "straight", checked[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 errors[chain], checked[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
