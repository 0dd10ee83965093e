// Peak workload activity harness

`timescale 1ns/1ps

module peak_harness;

  localparam real CLK_PERIOD = 7.348;
  localparam real PCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CFG_DEPTH = 1024;
  localparam int SMP_DEPTH = 65536;
  localparam int EXP_DEPTH = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  smp_i = '0;
  logic [11:0]  smp_q = '0;
  logic         smp_valid = 1'b0;
  logic [63:0]  tap_data;
  logic         tap_valid;
  logic         tap_last;
  logic         tap_ready = 1'b1;
  logic [135:0] sd_in = '0;
  logic [135:0] sd_out;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         irq;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  saluda dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .tap_last   (tap_last),
    .tap_ready  (tap_ready),
    .sd_in      (sd_in),
    .sd_out     (sd_out),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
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

  // options
  string cfg_file;
  string smp_file;
  string exp_file;
  string vcd_file;
  int cadence = 18;
  int measure = 1;
  int stop_after = 1;

  logic [47:0] cfg_mem [CFG_DEPTH];
  logic [31:0] smp_mem [SMP_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  int smp_total;
  int exp_total;

  // run state
  longint cycle = 0;
  bit released = 1'b0;
  int frame = -1;
  int words = 0;
  int errors = 0;
  bit streaming = 1'b0;
  int sample_next = 1;
  int sample_wait = 0;
  bit stopping = 1'b0;
  longint corr_begin;
  longint purs_begin;
  longint corr_time;
  longint purs_time;

  // Return the simulation time in ps, the unit of the VCD
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    if (!$value$plusargs("cfg=%s", cfg_file)) $fatal(1, "harness: +cfg=FILE missing");
    if (!$value$plusargs("smp=%s", smp_file)) $fatal(1, "harness: +smp=FILE missing");
    if (!$value$plusargs("exp=%s", exp_file)) $fatal(1, "harness: +exp=FILE missing");
    void'($value$plusargs("cadence=%d", cadence));
    void'($value$plusargs("measure=%d", measure));
    void'($value$plusargs("stop_after=%d", stop_after));
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    foreach (cfg_mem[index]) cfg_mem[index] = '1;
    $readmemh(cfg_file, cfg_mem);
    $readmemh(smp_file, smp_mem);
    $readmemh(exp_file, exp_mem);
    smp_total = int'(smp_mem[0]);
    exp_total = int'(exp_mem[0]);
    $display("harness: %0d samples, %0d expected words, cadence %0d, measuring frame %0d",
             smp_total, exp_total, cadence, measure);
  end

  // count cycles from the release of rst_n
  always @(posedge clk) begin
    if (released) cycle <= cycle + 1;
  end

  // toggle every bus bit every cycle
  always @(negedge clk) begin
    sd_in <= ~sd_in;
  end

  // present one sample every cadence cycles
  always @(negedge clk) begin
    smp_valid <= 1'b0;
    if (streaming) begin
      if (sample_wait > 0) begin
        sample_wait <= sample_wait - 1;
      end else if (sample_next <= smp_total) begin
        smp_valid   <= 1'b1;
        smp_i       <= smp_mem[sample_next][11:0];
        smp_q       <= smp_mem[sample_next][23:12];
        sample_next <= sample_next + 1;
        sample_wait <= cadence - 1;
      end
    end
  end

  // check the tap-link words
  always @(negedge clk) begin
    if (released && tap_valid === 1'b1 && tap_ready) begin
      if (words >= exp_total) begin
        errors++;
        $display("harness: word %0d %016h beyond the expected list", words, tap_data);
      end else if (tap_data !== exp_mem[words + 1]) begin
        errors++;
        if (errors <= 10)
          $display("harness: word %0d is %016h, expected %016h", words, tap_data, exp_mem[words + 1]);
      end
      words++;
    end
  end

  // find the phases and measure one frame
  // A run that stops after the measured frame ends one cycle after its pursuit, so that the
  // dump holds the bus change of the pursuit's last cycle.
  always @(negedge clk) begin
    if (stopping) finish_run(1'b0);
    if (released) begin
      if (dut.corr_start) begin
        frame++;
        corr_begin = cycle;
        corr_time = now_ps();
        if (frame == measure && vcd_file != "") start_dump();
      end
      if (dut.corr_done && frame >= 0) begin
        $display("PHASE correlation frame %0d start %0d end %0d cycles %0d time %0d %0d", frame,
                 corr_begin, cycle, cycle - corr_begin, corr_time, now_ps());
      end
      if (dut.purs_start) begin
        purs_begin = cycle;
        purs_time = now_ps();
      end
      if (dut.purs_done && frame >= 0) begin
        $display("PHASE pursuit frame %0d start %0d end %0d cycles %0d time %0d %0d", frame,
                 purs_begin, cycle, cycle - purs_begin, purs_time, now_ps());
        if (frame == measure && stop_after != 0) stopping = 1'b1;
      end
    end
  end

  // dump the target units from the measured frame's correlation on
  function automatic void start_dump();
    $dumpfile(vcd_file);
    $dumpvars(0, dut.u_lane_array, dut.u_pursuit_ctrl, dut.u_sd_pipe);
  endfunction

  function automatic void finish_run(bit complete);
    if (complete && words != exp_total) begin
      $display("harness: %0d of %0d expected words received", words, exp_total);
      errors++;
    end
    if (errors == 0) $display("HARNESS PASS %0d words", words);
    else $display("HARNESS FAIL %0d errors, %0d words received", errors, words);
    $finish;
  endfunction

  // write one register over APB
  task automatic apb_write_word(logic [11:0] addr, logic [31:0] data);
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b1;
    apb_addr   = addr;
    apb_wdata  = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    do @(negedge pclk); while (apb_ready !== 1'b1);
    if (apb_slverr !== 1'b0) begin
      errors++;
      $display("harness: write to %03h refused", addr);
    end
    @(posedge pclk);
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // reset, configure, stream
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (4) @(negedge pclk);

    for (int index = 0; index < CFG_DEPTH && cfg_mem[index] !== 48'hFFFF_FFFF_FFFF; index++) begin
      apb_write_word(cfg_mem[index][43:32], cfg_mem[index][31:0]);
    end
    $display("harness: configured at cycle %0d", cycle);

    @(negedge clk);
    streaming = 1'b1;
    wait (sample_next > smp_total);
    repeat (8000) @(negedge clk);
    finish_run(1'b1);
  end

endmodule
