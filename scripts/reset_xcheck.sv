// Four-state reset bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CORE_WINDOW = 3;
  localparam int APB_WINDOW = 8;
  localparam int BUS_TIMEOUT = 64;
  localparam int BLOCK_PULSES = 8;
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

  real clk_ns;
  real pclk_ns;
  bit  core_judged;
  bit  bus_judged;
  bit  core_in_reset;
  bit  bus_in_reset;
  int  findings;
  int  core_samples;
  int  bus_samples;
  int  transfers;
  int  errors_seen;
  int  results;
  int  shown [string];

  // Clocks
  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns) || !$value$plusargs("pclk_ns=%f", pclk_ns)) begin
      $fatal(1, "no +clk_ns or +pclk_ns given");
    end
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(clk_ns / 2) clk = ~clk;
      forever #(pclk_ns / 2) pclk = ~pclk;
    join
  end

  // Count an unknown output, printing the first few of each kind
  function automatic void finding(string name, string text);
    findings++;
    if (!shown.exists(name)) begin
      shown[name] = 0;
    end
    shown[name]++;
    if (shown[name] <= SHOWN) begin
      $display("reset xcheck: %t: %s", $realtime, text);
    end
  endfunction

  // Judge the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (core_in_reset && res_valid !== 1'b0) begin
      finding("res_valid in reset", $sformatf("res_valid is %b during the core reset", res_valid));
    end
    if (core_judged) begin
      core_samples++;
      if ($isunknown(res_valid)) begin
        finding("res_valid", "res_valid is unknown");
      end
      if ($isunknown({east_pol, east_blk})) begin
        finding("east", $sformatf("east_pol, east_blk are %b%b", east_pol, east_blk));
      end
      if ($isunknown(scan_out)) begin
        finding("scan_out", $sformatf("scan_out is %b", scan_out));
      end
      if (res_valid === 1'b1) begin
        results++;
      end
    end
  end

  // Judge the bus outputs in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (bus_in_reset && apb_ready !== 1'b0) begin
      finding("apb_ready in reset", $sformatf("apb_ready is %b during the APB reset", apb_ready));
    end
    if (bus_judged) begin
      bus_samples++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        finding("apb", $sformatf("apb_ready, apb_slverr are %b%b", apb_ready, apb_slverr));
      end
      if (apb_ready === 1'b1 && $isunknown(apb_rdata)) begin
        finding("apb_rdata", $sformatf("apb_rdata is %h with apb_ready high, address %h", apb_rdata, apb_addr));
      end
    end
  end

  // One APB transfer, waiting for apb_ready
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(pclk_ns / 4);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #(pclk_ns / 4);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < BUS_TIMEOUT);
    if (apb_ready !== 1'b1) begin
      finding("timeout", $sformatf("no apb_ready within %0d pclk cycles, address %h", BUS_TIMEOUT, address));
    end
    transfers++;
    if (apb_slverr === 1'b1) begin
      errors_seen++;
    end
    #(pclk_ns / 4);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // One pulse of three beats
  task automatic pulse(input logic polarity, input logic strobe);
    @(posedge clk);
    #(clk_ns / 4);
    for (int beat = 0; beat < 3; beat++) begin
      smp_first = beat == 0;
      west_pol = (beat == 0) ? polarity : 1'b0;
      west_blk = (beat == 0) ? strobe : 1'b0;
      for (int word = 0; word < 8; word++) begin
        smp_data[32 * word +: 32] = $urandom;
      end
      @(posedge clk);
      #(clk_ns / 4);
    end
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    findings = 0;
    core_samples = 0;
    bus_samples = 0;
    transfers = 0;
    errors_seen = 0;
    results = 0;
    core_judged = 1'b0;
    bus_judged = 1'b0;
    core_in_reset = 1'b0;
    bus_in_reset = 1'b0;

    // Keep the design's assertions off until the reset tree has settled, because they cannot judge unknown state
    $assertoff(0, dut);

    // Drive every input in functional mode, resets released and the design unknown
    rst_n = 1'b1;
    preset_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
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
    #(clk_ns / 4);
    repeat (3) @(posedge pclk);

    // Apply both resets between edges
    #(clk_ns / 4);
    rst_n = 1'b0;
    preset_n = 1'b0;
    $display("reset xcheck: %t: both resets asserted", $realtime);

    // Expect res_valid low from the third clk cycle after the fall and apb_ready from the next pclk cycle
    fork
      begin
        repeat (3) @(posedge clk);
        core_in_reset = 1'b1;
      end
      begin
        @(posedge pclk);
        bus_in_reset = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (4) @(posedge pclk);
    $asserton(0, dut);
    core_in_reset = 1'b0;
    bus_in_reset = 1'b0;

    // Release the APB reset, then the core reset, each away from its clock's edges
    @(posedge pclk);
    #(pclk_ns / 4);
    preset_n = 1'b1;
    $display("reset xcheck: %t: preset_n released", $realtime);
    @(posedge clk);
    #(clk_ns / 4);
    rst_n = 1'b1;
    $display("reset xcheck: %t: rst_n released", $realtime);

    // Judge the core from its cycle 3 and the bus from the 8th pclk edge after rst_n rises
    fork
      begin
        repeat (CORE_WINDOW) @(posedge clk);
        core_judged = 1'b1;
        $display("reset xcheck: %t: judging res_valid, east_*, scan_out", $realtime);
      end
      begin
        repeat (APB_WINDOW) @(posedge pclk);
        bus_judged = 1'b1;
        $display("reset xcheck: %t: judging apb_ready, apb_slverr, apb_rdata", $realtime);
      end
    join

    // Read every register, write the settings back, and run one short block
    for (int word = 0; word < 5; word++) begin
      transfer(1'b0, 8'(4 * word), 32'd0);
    end
    for (int word = 0; word < 12; word++) begin
      transfer(1'b0, 8'(8'h20 + 4 * word), 32'd0);
    end
    transfer(1'b0, 8'h14, 32'd0);
    transfer(1'b1, 8'h04, 32'd100);
    transfer(1'b1, 8'h08, 32'd8);
    transfer(1'b1, 8'h08, 32'd7);
    $display("reset xcheck: %t: %0d transfers, %0d with apb_slverr", $realtime, transfers, errors_seen);
    for (int count = 0; count < BLOCK_PULSES + 1; count++) begin
      pulse(count[0], count == 0 || count == BLOCK_PULSES);
    end
    repeat (40) @(posedge clk);
    transfer(1'b0, 8'h10, 32'd0);
    transfer(1'b0, 8'h20, 32'd0);
    repeat (4) @(posedge clk);

    // Verdict
    $display("reset xcheck: %0d core and %0d bus samples, %0d results, %0d unknown outputs", core_samples,
             bus_samples, results, findings);
    if (findings > 0 || core_samples == 0 || bus_samples == 0) begin
      $error("reset xcheck: %0d unknown or wrong outputs after reset", findings);
      $fatal(1, "RESET XCHECK FAIL");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2000 * clk_ns + 400 * pclk_ns);
    $fatal(1, "reset xcheck: watchdog expired, RESET XCHECK FAIL");
  end

endmodule
