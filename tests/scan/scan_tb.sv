// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 32;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         mbist_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [63:0]  tap_data;
  wire          tap_valid;
  wire          tap_last;
  wire  [135:0] sd_out;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire          irq;
  wire          mbist_done;
  wire          mbist_fail;

  saluda dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .smp_valid  (1'b0),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .tap_last   (tap_last),
    .tap_ready  (1'b0),
    .sd_in      (136'd0),
    .sd_out     (sd_out),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'd0),
    .apb_wdata  (32'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // Both clocks come from the tester in shift, in phase.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + MARGIN;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Make a pseudo-random pattern for each chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // Count the cycles whose output is not the input of `delay` cycles before
  function automatic int mismatches(int chain, int delay, bit inverts);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverts)) count++;
    return count;
  endfunction

  int failed_chains = 0;

  initial begin
    int errors;
    int measured;
    make_patterns();
    $display("scan: %0d chains, shift period %0.1f ns, %0d shift cycles", CHAINS, PERIOD, CYCLES);

    // Sample the outputs, then apply the next bit, a quarter period before each rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 255) $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
      #(PERIOD);
    end

    // Judge each chain at its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      measured = -1;
      for (int delay = 1; delay < CYCLES - MARGIN && measured < 0; delay++)
        if (mismatches(chain, delay, CHAIN_INVERTS[chain]) == 0) measured = delay;
      if (errors == 0) begin
        $display("scan: chain %0d pass, %0d flops, %0d bits out as shifted in", chain, CHAIN_LENGTH[chain],
                 CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        failed_chains++;
        if (measured > 0)
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong at length %0d, the output follows at length %0d",
                   chain, errors, CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain], measured);
        else
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong at length %0d, no length fits",
                   chain, errors, CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
