// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 7.348;
  localparam real PCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  // The resets start unknown, as at power-up, and fall before the first clock edge
  logic         clk = 1'b0;
  logic         rst_n;
  logic         pclk = 1'b0;
  logic         presetn;
  logic [63:0]  tap_data;
  logic         tap_valid;
  logic         tap_last;
  logic [135:0] sd_out;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         irq;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  // Every input but the resets is held at a known value. The design's state starts unknown.
  saluda dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .smp_valid  (1'b0),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .tap_last   (tap_last),
    .tap_ready  (1'b1),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // control outputs
  function automatic logic [6:0] controls();
    return {tap_valid, tap_last, apb_ready, apb_slverr, irq, mbist_done, mbist_fail};
  endfunction

  function automatic string unknown_names(logic [6:0] value);
    string names[7] = '{"tap_valid", "tap_last", "apb_ready", "apb_slverr", "irq", "mbist_done", "mbist_fail"};
    string text = "";
    for (int index = 0; index < 7; index++) begin
      if ($isunknown(value[6 - index])) text = {text, " ", names[index]};
    end
    return text;
  endfunction

  bit skip_reset = 1'b0;
  bit checking = 1'b0;
  bit unknown_before = 1'b0;
  int errors = 0;

  // Check on both clocks, away from their edges
  always @(negedge clk) begin
    if (checking && $isunknown(controls())) begin
      errors++;
      if (errors <= 10) $display("xprop: at %0.3f ns unknown after reset:%s", $realtime, unknown_names(controls()));
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown(controls())) begin
      errors++;
      if (errors <= 10) $display("xprop: at %0.3f ns unknown after reset:%s", $realtime, unknown_names(controls()));
    end
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // note the controls while the state is unknown
    #0.5;
    if ($isunknown(controls())) unknown_before = 1'b1;
    $display("xprop: before reset, unknown:%s", unknown_names(controls()));

    // both resets for their minimum lengths, clocks running
    #0.5;
    if (skip_reset) begin
      $display("xprop: resets held inactive (+skip_reset)");
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      $display("xprop: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles",
               CORE_RESET_CYCLES, APB_RESET_CYCLES);
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    $display("xprop: checking from %0.3f ns", $realtime);

    // check the controls from the release on
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("xprop: after %0d clk cycles, unknown:%s", CHECK_CYCLES, unknown_names(controls()));

    if (!unknown_before) begin
      $display("xprop: no control output was unknown before reset, so the run did not start from X");
      errors++;
    end
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d checks", errors);
    $finish;
  end

endmodule
