`timescale 1ns/1ps

// Saluda-SCE top-level testbench

module saluda_tb;

  import saluda_tb_pkg::*;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  smp_i = '0;
  logic [11:0]  smp_q = '0;
  logic         smp_valid = 1'b0;
  logic [63:0]  tap_data;
  logic         tap_valid;
  logic         tap_last;
  logic         tap_ready = 1'b0;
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // clocks

  real clk_period = 7.348;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 1.9;
  localparam real PCLK_LOOK = 1.0;

  event pclk_fall;
  event pclk_look;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.348;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // The offset keeps pclk edges away from the clk edges at start, and the
  // 20 ns period then walks through every phase of clk.
  initial begin
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      -> pclk_fall;
      #(PCLK_PERIOD / 2.0 - PCLK_LOOK);
      -> pclk_look;
      #(PCLK_LOOK);
    end
  end

  // ---------------------------------------------------------------------------
  // reporting

  string test_name = "";
  int error_count = 0;
  int unchecked_count = 0;
  longint cycle = 0;
  longint sram_gated_cycles = 0;
  longint sram_running_cycles = 0;
  int table_write_checks = 0;

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void note(string text);
    $display("[%11.1f ns] %s", $realtime, text);
  endfunction

  // An $error ends a Verilator run at once, before the report is complete,
  // so under Verilator the errors are counted and the run ends with BENCH FAIL.
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR [%11.1f ns] %s", $realtime, text);
    if (error_count == 40) $display("ERROR further errors are counted but not printed");
`ifndef VERILATOR
    $error("%s", text);
`endif
  endfunction

  function automatic void finish_run();
    if (sram_gated_cycles > 0)
      note($sformatf("SRAM clocks checked in %0d idle and %0d BIST cycles, table writes in %0d transfers",
                     sram_gated_cycles, sram_running_cycles, table_write_checks));
    if (unchecked_count > 0)
      note($sformatf("%0d register checks skipped next to a state change", unchecked_count));
    if (list_info_reads > 0) note($sformatf("LIST_INFO read %0d times", list_info_reads));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // A later call moves the deadline, so that each case of a run brings its
  // own allowance. The watchdog looks every 10 us, so that a deadline can
  // also move closer.
  localparam real WATCHDOG_LOOK_NS = 1.0e4;
  realtime watchdog_deadline = 0.0;
  bit watchdog_running = 1'b0;

  task automatic arm_watchdog(real limit_ns);
    watchdog_deadline = $realtime + limit_ns;
    note($sformatf("watchdog at %0.0f us", watchdog_deadline / 1000.0));
    if (watchdog_running) return;
    watchdog_running = 1'b1;
    fork
      begin
        while ($realtime < watchdog_deadline)
          #((watchdog_deadline - $realtime < WATCHDOG_LOOK_NS) ? watchdog_deadline - $realtime : WATCHDOG_LOOK_NS);
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // case files

  localparam int CFG_DEPTH = 2048;
  localparam int SMP_DEPTH = 65536;
  localparam int EXP_DEPTH = 8192;
  localparam int LIST_DEPTH = 1024;

  logic [47:0] cfg_mem [0:CFG_DEPTH-1];
  logic [31:0] smp_mem [0:SMP_DEPTH-1];
  logic [63:0] exp_mem [0:EXP_DEPTH-1];
  int smp_total = 0;
  int exp_total = 0;
  int list_count = 0;
  int list_start [0:LIST_DEPTH];
  logic [31:0] info_mem [0:LIST_DEPTH+1];
  string case_name = "";

  localparam string CASES_DIR = "tests/cases/";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string base;
    base = {CASES_DIR, name};
    case_name = name;
    if (!file_exists({base, "_cfg.hex"}) || !file_exists({base, "_smp.hex"}) || !file_exists({base, "_exp.hex"})
        || !file_exists({base, "_info.hex"})) begin
      fail($sformatf("case %s: a file is missing under %s", name, CASES_DIR));
      finish_run();
    end

    foreach (cfg_mem[index]) cfg_mem[index] = '1;
    foreach (smp_mem[index]) smp_mem[index] = '0;
    foreach (exp_mem[index]) exp_mem[index] = '0;
    foreach (info_mem[index]) info_mem[index] = '1;
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    $readmemh({base, "_smp.hex"}, smp_mem);
    $readmemh({base, "_exp.hex"}, exp_mem);
    $readmemh({base, "_info.hex"}, info_mem);
    smp_total = int'(smp_mem[0]);
    exp_total = int'(exp_mem[0][31:0]);
    if (smp_total <= 0 || smp_total >= SMP_DEPTH || exp_total < 0 || exp_total >= EXP_DEPTH) begin
      fail($sformatf("case %s: sample or word count out of range (%0d, %0d)", name, smp_total, exp_total));
      finish_run();
    end

    // split the expected words into lists
    list_count = 0;
    for (int index = 1; index <= exp_total; index++) begin
      if (exp_mem[index][63] == 1'b0) begin
        list_start[list_count] = index;
        list_count++;
      end else if (index == 1) begin
        fail($sformatf("case %s: the first expected word is not a header", name));
      end
    end
    list_start[list_count] = exp_total + 1;
    for (int list = 0; list < list_count; list++) begin
      if (int'(exp_mem[list_start[list]][36:32]) != list_start[list + 1] - list_start[list] - 1)
        fail($sformatf("case %s: list %0d has a tap count that disagrees with its words", name, list));
    end

    // the figures come one a list, in list order
    if (int'(info_mem[0]) != list_count) fail($sformatf("case %s: %0d list figures for %0d lists", name, info_mem[0], list_count));
    for (int list = 0; list < list_count; list++) begin
      if (info_mem[list + 1][4:0] !== exp_mem[list_start[list]][36:32] || info_mem[list + 1][8] !== exp_mem[list_start[list]][40]
          || (info_mem[list + 1] & ~LIST_INFO_MASK) !== '0)
        fail($sformatf("case %s: figures %h of list %0d disagree with its header", name, info_mem[list + 1], list));
    end
    note($sformatf("case %s: %0d samples, %0d lists, %0d words", name, smp_total, list_count, exp_total));
  endfunction

  function automatic bit expected_last(int index);
    return index == exp_total || exp_mem[index + 1][63] == 1'b0;
  endfunction

  function automatic logic [63:0] list_header(int list);
    return exp_mem[list_start[list]];
  endfunction

  function automatic int list_frame(int list);
    return int'(exp_mem[list_start[list]][15:0]);
  endfunction

  function automatic int list_taps(int list);
    return int'(exp_mem[list_start[list]][36:32]);
  endfunction

  function automatic logic [31:0] list_figures(int list);
    return info_mem[list + 1];
  endfunction

  // ---------------------------------------------------------------------------
  // register shadow and model of the visible state

  logic [31:0] shadow [0:REGISTER_COUNT-1];
  logic [31:0] table_shadow [0:511];
  bit table_known [0:511];

  bit mirror_enable = 1'b0;
  int symbol_count = 0;
  bit capturing = 1'b0;
  int capture_count = 0;
  int capture_position = 0;
  int frame_count = 0;
  bit track_mode = 1'b0;
  int miss_count = 0;
  bit busy = 1'b0;
  int busy_frame = 0;
  logic [3:0] irq_expect = '0;
  bit bist_done_expect = 1'b0;
  bit bist_fail_expect = 1'b0;
  int windows_ended = 0;
  int windows_discarded = 0;
  longint status_change_cycle = 0;
  longint count_change_cycle = 0;
  longint position_change_cycle = 0;
  longint irq_change_cycle = 0;
  logic [31:0] list_info_expect = '0;
  logic [31:0] list_info_before = '0;
  longint list_info_change_cycle = 0;
  int list_info_list = -1;
  int list_info_reads = 0;
  bit list_info_seen [0:LIST_DEPTH-1];
  longint window_end_cycle [0:65535];
  int window_position [0:65535];

  // A header buffer is busy from its capture to the end of its correlation.
  // That end is not visible, so a buffer counts as busy up to the shortest
  // correlation at any lane count and as free once the frame's list shows.
  localparam int CORRELATION_MIN_CYCLES = 2688;
  int buffer_last = 1;
  bit buffer_busy [0:1];
  longint buffer_busy_until [0:1];
  int buffer_frame [0:1];
  int capture_buffer = 0;
  int windows_skipped = 0;

  function automatic logic [31:0] status_expect();
    logic [31:0] value;
    value = '0;
    value[0] = mirror_enable;
    value[1] = track_mode;
    value[2] = busy;
    value[3] = capturing;
    value[7:4] = 4'(miss_count);
    value[8] = bist_done_expect;
    value[9] = bist_fail_expect;
    return value;
  endfunction

  function automatic void mirror_core_reset();
    for (int index = 0; index < REGISTER_COUNT; index++) shadow[index] = register_reset(index);
    mirror_enable = 1'b0;
    symbol_count = 0;
    capturing = 1'b0;
    capture_count = 0;
    frame_count = 0;
    windows_ended = 0;
    windows_discarded = 0;
    windows_skipped = 0;
    buffer_last = 1;
    buffer_busy[0] = 1'b0;
    buffer_busy[1] = 1'b0;
    track_mode = 1'b0;
    miss_count = 0;
    busy = 1'b0;
    irq_expect = '0;
    bist_done_expect = 1'b0;
    bist_fail_expect = 1'b0;
    list_info_before = list_info_expect;
    list_info_expect = '0;
    list_info_change_cycle = cycle;
    list_info_list = -1;
    status_change_cycle = cycle;
    count_change_cycle = cycle;
    position_change_cycle = cycle;
    irq_change_cycle = cycle;
  endfunction

  // one sample accepted by the core
  function automatic void accept_sample();
    int frame_length;
    int next;
    frame_length = int'(shadow[REG_FRAME_LEN][15:0]);
    if (!capturing && symbol_count == int'(shadow[REG_WIN_POS][15:0])) begin
      next = 1 - buffer_last;
      if (buffer_busy[next] && cycle < buffer_busy_until[next]) begin
        windows_skipped++;
        irq_expect[IRQ_OVERRUN] = 1'b1;
        irq_change_cycle = cycle;
        note($sformatf("window of frame %0d starts while its buffer is in use, so it is skipped", frame_count));
        frame_count = (frame_count + 1) % 65536;
        count_change_cycle = cycle;
      end else begin
        if (buffer_busy[next])
          fail($sformatf("bench timing: window of frame %0d starts before its buffer is surely free", frame_count));
        capturing = 1'b1;
        capture_count = 0;
        capture_position = symbol_count;
        capture_buffer = next;
        buffer_last = next;
        buffer_busy[next] = 1'b1;
        buffer_busy_until[next] = 64'h7FFF_FFFF_FFFF_FFFF;
        status_change_cycle = cycle;
      end
    end
    if (capturing) begin
      capture_count++;
      if (capture_count == WINDOW_SAMPLES) begin
        capturing = 1'b0;
        window_end_cycle[frame_count] = cycle;
        window_position[frame_count] = capture_position;
        windows_ended++;
        if (busy) begin
          windows_discarded++;
          buffer_busy[capture_buffer] = 1'b0;
          irq_expect[IRQ_OVERRUN] = 1'b1;
          irq_change_cycle = cycle;
          note($sformatf("window of frame %0d ends while frame %0d is in progress, so it is discarded", frame_count, busy_frame));
        end else begin
          busy = 1'b1;
          busy_frame = frame_count;
          buffer_frame[capture_buffer] = frame_count;
          buffer_busy_until[capture_buffer] = cycle + CORRELATION_MIN_CYCLES;
        end
        frame_count = (frame_count + 1) % 65536;
        status_change_cycle = cycle;
        count_change_cycle = cycle;
      end
    end
    symbol_count = (symbol_count + 1 >= frame_length) ? 0 : symbol_count + 1;
  endfunction

  // tracking update of a frame, applied when its header shows on the link
  function automatic void track_frame(int list);
    logic [63:0] header;
    int taps;
    int frame;
    bit detected;
    int move;
    int limit;
    int frame_length;
    header = list_header(list);
    taps = list_taps(list);
    frame = list_frame(list);
    detected = header[40] && taps > 0;
    frame_length = int'(shadow[REG_FRAME_LEN][15:0]);

    if (!busy || busy_frame != frame)
      fail($sformatf("list %0d of frame %0d shows with no such frame in progress (model: %0d, busy %0d)", list, frame, busy_frame, busy));
    for (int buffer = 0; buffer < 2; buffer++)
      if (buffer_busy[buffer] && buffer_frame[buffer] == frame && !(capturing && capture_buffer == buffer))
        buffer_busy[buffer] = 1'b0;
    if (window_position[frame] != int'(header[31:16]))
      fail($sformatf("model: frame %0d window started at %0d, expected list says %0d", frame, window_position[frame], header[31:16]));
    if (header[41] != track_mode)
      fail($sformatf("model: frame %0d processed in track mode %0d, expected list says %0d", frame, track_mode, header[41]));

    if (!track_mode) begin
      if (!detected) begin
        shadow[REG_WIN_POS] = 32'(wrap_position(int'(shadow[REG_WIN_POS][15:0]) + 256, frame_length));
        position_change_cycle = cycle;
      end else begin
        track_mode = 1'b1;
        miss_count = 0;
        irq_expect[IRQ_LOCK] = 1'b1;
        irq_change_cycle = cycle;
      end
    end else if (detected) begin
      miss_count = 0;
      move = track_move(int'(exp_mem[list_start[list] + 1][7:0]), int'(shadow[REG_TRACK][7:0]), int'(shadow[REG_TRACK][15:8]));
      if (move != 0) begin
        shadow[REG_WIN_POS] = 32'(wrap_position(int'(shadow[REG_WIN_POS][15:0]) + move, frame_length));
        position_change_cycle = cycle;
      end
    end else begin
      miss_count++;
      limit = int'(shadow[REG_TRACK][19:16]);
      if (limit == 0) limit = 1;
      if (miss_count >= limit) begin
        track_mode = 1'b0;
        miss_count = 0;
        irq_expect[IRQ_LOST] = 1'b1;
        irq_change_cycle = cycle;
      end
    end
    status_change_cycle = cycle;
  endfunction

  // shadow and model after a write that took effect
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    int index;
    if (is_table(addr)) begin
      table_shadow[table_index(addr)] = data;
      table_known[table_index(addr)] = 1'b1;
      return;
    end
    index = int'(addr[11:2]);
    case (index)
      REG_CTRL: begin
        if (data[0] && !mirror_enable) begin
          symbol_count = 0;
          track_mode = 1'b0;
          miss_count = 0;
        end
        if (!data[0] && capturing) begin
          capturing = 1'b0;
          buffer_busy[capture_buffer] = 1'b0;
        end
        mirror_enable = data[0];
        shadow[REG_CTRL] = {31'b0, data[0]};
        status_change_cycle = cycle;
      end
      REG_IRQ_STATUS: begin
        irq_expect = irq_expect & ~data[3:0];
        irq_change_cycle = cycle;
      end
      REG_IRQ_ENABLE: begin
        shadow[index] = data & register_mask(index);
        irq_change_cycle = cycle;
      end
      REG_WIN_POS: begin
        shadow[index] = data & register_mask(index);
        position_change_cycle = cycle;
      end
      default: if (register_rw(index)) shadow[index] = data & register_mask(index);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // core clock domain: resets, tap link, samples, pass-through, BIST

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  typedef enum int {SAMPLES_IDLE, SAMPLES_GARBAGE, SAMPLES_CASE, SAMPLES_NOISE} sample_mode_t;
  typedef enum int {BIST_OFF, BIST_RUNNING, BIST_FINISHED} bist_state_t;

  bit checks_armed = 1'b0;
  bit core_reset_request = 1'b0;
  int core_reset_left = CORE_RESET_CYCLES;
  int core_reset_length = CORE_RESET_CYCLES;
  longint core_reset_assert_cycle = 0;
  realtime core_reset_assert_time = 0.0;
  realtime core_reset_release_time = 0.0;

  // With a delay set, a requested reset is taken at the falling edge of clk
  // and the run drives rst_n low that much later, before the next rising edge.
  real core_reset_delay = 0.0;

  // rising edges of clk with rst_n low, since it last fell
  int core_reset_edges = 0;

  // I and Q swapped at the input, which swaps the gain fields of every tap
  // word because every step treats the two parts alike
  bit variant_swap = 1'b0;

  // lists of the case expected in a stream, all unless limited
  int stream_list_limit = 0;
  int stream_lists_expected = 0;
  int stream_words = 0;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit stream_active = 1'b0;
  int exp_next = 1;
  int lists_done = 0;
  bit in_list = 1'b0;
  bit header_visible = 1'b0;
  bit cut_pending = 1'b0;
  bit stalled = 1'b0;
  int hold_word = 0;
  longint hold_release_cycle = 0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  longint last_ready_low_cycle = 0;
  logic link_valid_before = 1'b0;
  longint list_visible_cycle [0:LIST_DEPTH-1];
  longint list_done_cycle [0:LIST_DEPTH-1];
  longint reference_offset [0:LIST_DEPTH-1];
  int tap_errors = 0;
  int latency_worst = 0;
  int latency_frames = 0;
  bit latency_watch = 1'b1;
  bit latency_reported = 1'b0;

  sample_mode_t sample_mode = SAMPLES_IDLE;
  int cadence = 18;
  int cadence_spread = 0;
  int sample_next = 1;
  int sample_wait = 0;
  bit samples_done = 1'b0;
  longint last_sample_cycle = 0;

  bit sd_toggle = 1'b0;
  logic [135:0] sd_history0 = '0;
  logic [135:0] sd_history1 = '0;
  int sd_count = 0;
  int sd_errors = 0;

  bist_state_t bist_state = BIST_OFF;
  longint bist_start_cycle = 0;
  bit bist_late_reported = 1'b0;
  bit bist_fail_seen = 1'b0;
  bit core_idle = 1'b0;

  // BIST with a faulty cell: elapsed cycle of the read that must find it
  longint bist_fault_read = -1;

  // SRAM clocks and table writes, from the counts of the bound watch
  localparam int SRAM_MACROS = 14;
  localparam int TABLE_MACROS = 2;
  bit sram_checks = 1'b0;
  longint sram_edges_seen [0:SRAM_LIMIT-1];
  longint sram_idle_seen [0:SRAM_LIMIT-1];
  longint sram_idle_total_seen = 0;
  int sram_clock_grace = 0;
  bit sram_watch_sync = 1'b0;

  // Gate simulation fills uninitialised variables at random, so clear the
  // bench's own tables first.
  initial begin
    foreach (table_known[index]) table_known[index] = 1'b0;
    foreach (table_shadow[index]) table_shadow[index] = '0;
    foreach (window_end_cycle[index]) window_end_cycle[index] = 0;
    foreach (window_position[index]) window_position[index] = 0;
    foreach (list_visible_cycle[index]) list_visible_cycle[index] = 0;
    foreach (list_done_cycle[index]) list_done_cycle[index] = 0;
    foreach (list_info_seen[index]) list_info_seen[index] = 1'b0;
    foreach (reference_offset[index]) reference_offset[index] = 0;
    foreach (sram_edges_seen[index]) sram_edges_seen[index] = 0;
    foreach (sram_idle_seen[index]) sram_idle_seen[index] = 0;
    mirror_core_reset();
  end

  function automatic void core_reset_asserted();
    if (in_list || header_visible) begin
      note($sformatf("core reset cuts the list of frame %0d after %0d of %0d words",
                     list_frame(lists_done), exp_next - list_start[lists_done],
                     list_start[lists_done + 1] - list_start[lists_done]));
      cut_pending = 1'b1;
    end
    stream_active = 1'b0;
    in_list = 1'b0;
    header_visible = 1'b0;
    mirror_core_reset();
  endfunction

  function automatic void core_reset_begin(int length);
    core_reset_left = length;
    core_reset_assert_cycle = cycle;
    core_reset_assert_time = $realtime;
    core_reset_asserted();
  endfunction

  function automatic void core_reset_step();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_reset_release_time = $realtime;
        bist_late_reported = 1'b0;
        bist_fail_seen = 1'b0;
        if (mbist_en) begin
          bist_state = BIST_RUNNING;
          bist_start_cycle = cycle;
        end else begin
          bist_state = BIST_OFF;
        end
      end
    end else if (core_reset_request) begin
      core_reset_request = 1'b0;
      if (core_reset_delay > 0.0) begin
        core_reset_begin(core_reset_length + 1);
      end else begin
        rst_n = 1'b0;
        core_reset_begin(core_reset_length);
      end
    end
  endfunction

  // The core's output registers take the reset at the third rising edge of
  // clk with rst_n low, or at the first with the synchronizers bypassed, and
  // keep it until after the release.
  function automatic bit outputs_cleared(logic reset_before);
    return !reset_before && core_reset_edges >= (test_mode ? 1 : 3);
  endfunction

  function automatic void list_complete();
    int frame;
    int latency;
    logic [63:0] header;
    string text;
    header = list_header(lists_done);
    frame = list_frame(lists_done);
    list_done_cycle[lists_done] = cycle;
    list_info_before = list_info_expect;
    list_info_expect = list_figures(lists_done);
    list_info_change_cycle = cycle;
    list_info_list = lists_done;
    irq_expect[IRQ_LIST_DONE] = 1'b1;
    irq_change_cycle = cycle;
    busy = 1'b0;
    status_change_cycle = cycle;
    text = $sformatf("frame %0d: window %0d, %0d taps, ", frame, header[31:16], header[36:32]);
    if (header[41]) text = {text, "track"};
    else text = {text, "search"};
    if (header[40]) text = {text, ", detected"};
    if (header[42]) text = {text, ", overrun"};
    if (last_ready_low_cycle < window_end_cycle[frame]) begin
      latency = int'(cycle - window_end_cycle[frame]);
      latency_frames++;
      if (latency > latency_worst) latency_worst = latency;
      text = {text, $sformatf(", latency %0d cycles", latency)};
      if (latency > LATENCY_LIMIT) fail($sformatf("frame %0d: estimate latency %0d cycles is over %0d", frame, latency, LATENCY_LIMIT));
    end
    note(text);
    lists_done++;
    in_list = 1'b0;
    header_visible = 1'b0;
  endfunction

  function automatic void tap_transfer(logic [63:0] data, logic last);
    logic [63:0] expected;
    bit expected_end;
    if (!stream_active || exp_next > stream_words) begin
      fail($sformatf("tap link: word %h transferred while no word is expected", data));
      return;
    end
    if (cut_pending) begin
      if (data[63] !== 1'b0) fail($sformatf("tap link: first word after a cut list is %h, not a header", data));
      cut_pending = 1'b0;
    end
    expected = exp_mem[exp_next];
    if (variant_swap && expected[63]) expected = {expected[63:56], expected[31:8], expected[55:32], expected[7:0]};
    expected_end = expected_last(exp_next);
    if (data !== expected || last !== expected_end) begin
      tap_errors++;
      fail($sformatf("tap word %0d (list %0d, frame %0d, word %0d): expected %h last %0d, seen %h last %b",
                     exp_next, lists_done, list_frame(lists_done), exp_next - list_start[lists_done],
                     expected, expected_end, data, last));
    end
    in_list = 1'b1;
    if (expected_end) list_complete();
    exp_next++;
  endfunction

  // Lists that the bench does not model are checked for their form only and
  // logged by header.
  localparam int OBSERVED_LIMIT = 16;
  bit link_unmodelled = 1'b0;
  int observed_lists = 0;
  int observed_word = 0;
  logic [63:0] observed_current = '0;
  logic [63:0] observed_header [0:OBSERVED_LIMIT-1];

  function automatic void observed_transfer(logic [63:0] data, logic last);
    int taps;
    if (observed_word == 0) begin
      if (data[63] !== 1'b0) fail($sformatf("tap link: word %h where a header word is due", data));
      observed_current = data;
      if (observed_lists < OBSERVED_LIMIT) observed_header[observed_lists] = data;
    end else if (data[63] !== 1'b1) begin
      fail($sformatf("tap link: header word %h after %0d words of a list", data, observed_word));
    end
    taps = int'(observed_current[36:32]);
    if (last !== logic'(observed_word == taps))
      fail($sformatf("tap link: word %0d of a list with %0d taps has tap_last %b", observed_word, taps, last));
    if (last === 1'b1) begin
      note($sformatf("list of frame %0d: header %h, window %0d, %0d taps, Track %b, Detected %b, Overrun %b",
                     observed_current[15:0], observed_current, observed_current[31:16], taps, observed_current[41],
                     observed_current[40], observed_current[42]));
      observed_lists++;
      observed_word = 0;
    end else begin
      observed_word++;
    end
  endfunction

  // Words transferred after the bench has asserted the core reset belong to
  // no list, so they are neither counted nor compared. Up to the edge at which
  // the reset reaches the outputs, the link still holds while stalled and
  // starts no list.
  function automatic void tap_step(logic valid, logic [63:0] data, logic last, logic reset_before);
    bit ready;
    bit cleared;
    bit counted;
    cleared = outputs_cleared(reset_before);
    if (cleared) begin
      if (valid !== 1'b0 || last !== 1'b0 || data !== '0)
        fail($sformatf("tap link not clear from rising edge %0d of clk in core reset: tap_valid %b, tap_last %b, tap_data %h",
                       core_reset_edges, valid, last, data));
    end else if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("tap_valid is unknown");
    end else if (stalled) begin
      if (valid !== 1'b1 || data !== held_data || last !== held_last)
        fail($sformatf("tap link did not hold while stalled: %h last %b became valid %b, %h last %b",
                       held_data, held_last, valid, data, last));
    end else if (!reset_before && core_reset_edges > 0 && valid === 1'b1 && link_valid_before !== 1'b1) begin
      fail($sformatf("tap_valid rose at rising edge %0d of clk in core reset", core_reset_edges));
    end
    link_valid_before = valid;

    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
      default:      ready = 1'b0;
    endcase
    if (hold_word != 0 && exp_next == hold_word && cycle < hold_release_cycle) ready = 1'b0;
    tap_ready = ready;
    if (!ready) last_ready_low_cycle = cycle;

    stalled = !cleared && valid === 1'b1 && !ready;
    held_data = data;
    held_last = last;
    counted = reset_before && core_reset_left == 0 && valid === 1'b1;
    if (counted && link_unmodelled) begin
      if (ready) observed_transfer(data, last);
    end else if (counted) begin
      if (stream_active && !in_list && !header_visible && exp_next <= stream_words) begin
        header_visible = 1'b1;
        list_visible_cycle[lists_done] = cycle;
        track_frame(lists_done);
      end
      if (ready) tap_transfer(data, last);
    end
  endfunction

  function automatic void latency_check();
    if (!latency_watch || !busy || latency_reported || ready_mode != READY_HIGH) return;
    if (last_ready_low_cycle >= window_end_cycle[busy_frame]) return;
    if (cycle - window_end_cycle[busy_frame] > LATENCY_LIMIT) begin
      latency_reported = 1'b1;
      fail($sformatf("frame %0d: no complete list %0d cycles after its window ended", busy_frame, LATENCY_LIMIT));
      finish_run();
    end
  endfunction

  function automatic void sample_step();
    smp_valid = 1'b0;
    {smp_q, smp_i} = 24'($urandom);
    case (sample_mode)
      SAMPLES_GARBAGE: smp_valid = !mirror_enable && ($urandom_range(3) == 0);
      SAMPLES_NOISE: smp_valid = 1'b1;
      SAMPLES_CASE: begin
        if (sample_wait > 0) begin
          sample_wait--;
        end else if (sample_next <= smp_total) begin
          smp_valid = 1'b1;
          {smp_q, smp_i} = smp_mem[sample_next][23:0];
          if (variant_swap) {smp_i, smp_q} = smp_mem[sample_next][23:0];
          sample_next++;
          sample_wait = cadence - 1 + $urandom_range(0, cadence_spread);
          if (rst_n && mirror_enable && !core_idle) accept_sample();
          if (sample_next > smp_total) begin
            samples_done = 1'b1;
            last_sample_cycle = cycle;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void sd_step(logic [135:0] observed);
    logic [135:0] value;
    if (sd_count >= 2 && observed !== sd_history1) begin
      sd_errors++;
      if (sd_errors <= 5) fail($sformatf("sd_out %h, expected %h from two cycles earlier", observed, sd_history1));
    end
    if (sd_toggle) value = ~sd_in;
    else value = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
    sd_in = value;
    sd_history1 = sd_history0;
    sd_history0 = value;
    if (sd_count < 2) sd_count++;
  endfunction

  // In core reset the BIST status holds as before until the edge at which the
  // reset reaches it, and is low from there to the release.
  function automatic void bist_reset_step(logic done, logic failed, logic reset_before);
    bit changed;
    if (outputs_cleared(reset_before)) begin
      if (done !== 1'b0 || failed !== 1'b0)
        fail($sformatf("mbist_done %b, mbist_fail %b from rising edge %0d of clk in core reset", done, failed, core_reset_edges));
      return;
    end
    case (bist_state)
      BIST_FINISHED: changed = done !== 1'b1 || failed !== logic'(bist_fail_seen);
      BIST_RUNNING:  changed = (done !== 1'b0 && done !== 1'b1) || (failed !== 1'b0 && failed !== 1'b1)
                               || (bist_fail_seen && failed !== 1'b1);
      default:       changed = done !== 1'b0 || failed !== 1'b0;
    endcase
    if (changed)
      fail($sformatf("mbist_done %b, mbist_fail %b at rising edge %0d of clk in core reset, before the reset reaches them",
                     done, failed, core_reset_edges));
  endfunction

  function automatic void bist_step(logic done, logic failed, logic reset_before);
    longint elapsed;
    if (!checks_armed) return;
    if (!reset_before) begin
      bist_reset_step(done, failed, reset_before);
      return;
    end
    case (bist_state)
      BIST_OFF: begin
        if (done !== 1'b0 || failed !== 1'b0)
          fail($sformatf("mbist_done %b, mbist_fail %b without a memory BIST", done, failed));
      end
      BIST_RUNNING: begin
        elapsed = cycle - bist_start_cycle;
        if (bist_fail_seen && failed !== 1'b1) fail("mbist_fail fell before the next core reset");
        if (failed === 1'b1 && !bist_fail_seen) begin
          bist_fail_seen = 1'b1;
          note($sformatf("mbist_fail rose %0d cycles into the BIST", elapsed));
          if (bist_fault_read >= 0 && (elapsed < bist_fault_read + BIST_FAIL_LATENCY_MIN || elapsed > bist_fault_read + BIST_FAIL_LATENCY_MAX))
            fail($sformatf("mbist_fail rose %0d cycles into the BIST, expected %0d to %0d cycles after the read of the faulty cell at %0d",
                           elapsed, BIST_FAIL_LATENCY_MIN, BIST_FAIL_LATENCY_MAX, bist_fault_read));
        end
        if (done === 1'b1) begin
          note($sformatf("memory BIST done after %0d cycles, mbist_fail %b", elapsed, failed));
          if (elapsed < BIST_MIN_CYCLES || elapsed > BIST_MAX_CYCLES)
            fail($sformatf("memory BIST took %0d cycles, outside %0d to %0d", elapsed, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
          if (bist_fault_read >= 0) begin
            if (failed !== 1'b1) fail("memory BIST missed the faulty cell (mbist_fail low with mbist_done)");
          end else if (failed !== 1'b0) begin
            fail("memory BIST reports a mismatch (mbist_fail high with mbist_done)");
          end
          bist_state = BIST_FINISHED;
          bist_done_expect = 1'b1;
          bist_fail_expect = failed === 1'b1;
          sram_clock_grace = 1;
          status_change_cycle = cycle;
        end else if (done !== 1'b0 || (failed !== 1'b0 && failed !== 1'b1)) begin
          fail($sformatf("mbist_done %b, mbist_fail %b while the BIST runs", done, failed));
        end else if (elapsed > BIST_MAX_CYCLES && !bist_late_reported) begin
          bist_late_reported = 1'b1;
          fail($sformatf("memory BIST not done after %0d cycles", BIST_MAX_CYCLES));
        end
      end
      default: begin
        if (done !== 1'b1 || failed !== logic'(bist_fail_seen))
          fail($sformatf("mbist_done %b, mbist_fail %b after BIST done, before a core reset", done, failed));
      end
    endcase
  endfunction

  // Every SRAM clock is gated off while its macro is idle outside the BIST,
  // and runs in every cycle of the BIST. The cycle in which mbist_done shows
  // still has the last edge of the BIST.
  function automatic void sram_clock_step(logic reset_before);
    longint elapsed;
    longint edges;
    longint idle;
    bit running;
    bit gated;
    if (!checks_armed || !sram_checks) return;
    elapsed = cycle - bist_start_cycle;
    running = bist_state == BIST_RUNNING && reset_before && elapsed >= BIST_CLOCK_FIRST && !sram_watch_sync;
    gated = bist_state != BIST_RUNNING && sram_clock_grace == 0 && !sram_watch_sync;
    if (sram_clock_grace > 0) sram_clock_grace--;
    if (running) sram_running_cycles++;
    if (gated) sram_gated_cycles++;
    sram_watch_sync = 1'b0;

    // Skip the macros while every clock is gated and none rose idle, which
    // keeps the runs short. The first cycles of each BIST look at all of
    // them, so the edge counts are fresh when its clock check starts.
    if (gated && sram_idle_total == sram_idle_total_seen) return;
    sram_idle_total_seen = sram_idle_total;
    for (int index = 0; index < sram_count && index < SRAM_LIMIT; index++) begin
      edges = sram_edges[index] - sram_edges_seen[index];
      idle = sram_idle_edges[index] - sram_idle_seen[index];
      sram_edges_seen[index] = sram_edges[index];
      sram_idle_seen[index] = sram_idle_edges[index];
      if (running && edges != 1)
        fail($sformatf("SRAM clock of %s: %0d edges in cycle %0d of the BIST, expected 1", sram_name[index], edges, elapsed));
      if (gated && idle != 0)
        fail($sformatf("SRAM clock of %s: %0d edges with the macro idle and no BIST", sram_name[index], idle));
    end
  endfunction

  // Outputs are taken at the falling edge, before any input changes, and
  // inputs change there too, half a cycle away from the rising edge.
  always @(negedge clk) begin
    logic valid_seen;
    logic last_seen;
    logic [63:0] data_seen;
    logic [135:0] sd_seen;
    logic done_seen;
    logic failed_seen;
    logic reset_before;
    cycle++;
    valid_seen = tap_valid;
    data_seen = tap_data;
    last_seen = tap_last;
    sd_seen = sd_out;
    done_seen = mbist_done;
    failed_seen = mbist_fail;
    reset_before = rst_n;

    core_reset_step();
    if (checks_armed) tap_step(valid_seen, data_seen, last_seen, reset_before);
    sd_step(sd_seen);
    sample_step();
    bist_step(done_seen, failed_seen, reset_before);
    sram_clock_step(reset_before);
    latency_check();
  end

  // count the rising edges of clk in core reset
  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  // When armed, every change of the tap link or the BIST status must fall on
  // a rising edge of clk. The edge at which tap_valid or mbist_done falls in
  // core reset is kept for the run.
  bit edge_watch = 1'b0;
  longint edge_watch_changes = 0;
  int valid_fall_edge = -1;
  int done_fall_edge = -1;
  logic watched_valid = 1'b0;
  logic watched_done = 1'b0;

  always @(tap_valid, tap_last, tap_data, mbist_done, mbist_fail) begin
    if (edge_watch) begin
      edge_watch_changes++;
      if ($realtime != clk_rise_time)
        fail($sformatf("core outputs changed %0.3f ns after a rising edge of clk: tap_valid %b, tap_last %b, tap_data %h, mbist_done %b, mbist_fail %b",
                       $realtime - clk_rise_time, tap_valid, tap_last, tap_data, mbist_done, mbist_fail));
      if (!rst_n && watched_valid === 1'b1 && tap_valid === 1'b0) valid_fall_edge = core_reset_edges;
      if (!rst_n && watched_done === 1'b1 && mbist_done === 1'b0) done_fall_edge = core_reset_edges;
    end
    watched_valid = tap_valid;
    watched_done = mbist_done;
  end

  // ---------------------------------------------------------------------------
  // APB clock domain

  bit apb_checks_armed = 1'b0;
  int presetn_low_looks = 0;

  // the slave and irq stay low while the APB reset is asserted
  initial forever begin
    @(pclk_look);
    if (apb_checks_armed && !presetn && presetn_low_looks > 0) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0 || irq !== 1'b0)
        fail($sformatf("during APB reset: apb_ready %b, apb_slverr %b, apb_rdata %h, irq %b",
                       apb_ready, apb_slverr, apb_rdata, irq));
    end
    presetn_low_looks = presetn ? 0 : presetn_low_looks + 1;
  end

  bit apb_busy = 1'b0;
  realtime apb_end_time = -1.0;
  realtime apb_start_time = 0.0;
  realtime apb_sample_time = 0.0;
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  logic [31:0] apb_rdata_seen = '0;
  bit apb_slverr_seen = 1'b0;
  bit apb_aborted = 1'b0;
  int apb_waits = 0;
  longint apb_table_writes = 0;

  // One transfer at a time through a single process, which keeps the
  // protocol code in one place. A transfer starts at the next falling edge of
  // pclk, or at once when the previous one ended in this time step or the
  // caller asks for it.
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  int apb_request_limit = 40;
  bit apb_request_at_once = 1'b0;
  bit apb_request_checked = 1'b0;
  bit apb_request_quiet = 1'b0;
  int apb_requests = 0;
  int apb_completions = 0;

  // A quiet transfer drives zeros where others drive random data. Verilator
  // draws every process's numbers from one generator, so a transfer that
  // draws moves the random sample spacing and tap_ready of the runs.
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, int limit = 40, bit at_once = 1'b0,
                             bit checked = 1'b0, bit quiet = 1'b0);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_limit = limit;
    apb_request_at_once = at_once;
    apb_request_checked = checked;
    apb_request_quiet = quiet;
    apb_requests++;
    wait (apb_completions == apb_requests);
  endtask

  initial forever begin
    wait (apb_requests > apb_completions);
    if (!apb_request_at_once && $realtime != apb_end_time) @(pclk_fall);
    apb_busy = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = apb_request_write;
    apb_addr = apb_request_addr;
    apb_wdata = apb_request_write ? apb_request_wdata : apb_request_quiet ? '0 : $urandom;
    apb_start_time = $realtime;
    apb_start_cycle = cycle;
    apb_aborted = 1'b0;
    apb_waits = 0;
    apb_slverr_seen = 1'b0;
    apb_rdata_seen = '0;
    apb_table_writes = table_writes;

    @(pclk_look);
    if (!presetn) begin
      apb_aborted = 1'b1;
    end else begin
      @(pclk_fall);
      apb_enable = 1'b1;
      forever begin
        @(pclk_look);
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_ready === 1'b1) begin
          apb_rdata_seen = apb_rdata;
          apb_slverr_seen = apb_slverr;
          apb_sample_time = $realtime;
          break;
        end
        if (apb_ready !== 1'b0) fail("apb_ready is unknown in an access cycle");
        apb_waits++;
        if (apb_waits > apb_request_limit) begin
          fail($sformatf("APB %s at %h: no apb_ready after %0d access cycles", pick(apb_request_write, "write", "read"),
                         apb_request_addr, apb_request_limit));
          apb_aborted = 1'b1;
          break;
        end
      end
    end

    if (apb_request_write && !apb_aborted && apb_rdata_seen !== '0)
      fail($sformatf("APB write at %h returned apb_rdata %h", apb_request_addr, apb_rdata_seen));

    // a checked transfer must complete without apb_slverr
    if (apb_request_checked) begin
      if (apb_aborted) begin
        fail($sformatf("APB %s at %h did not complete", pick(apb_request_write, "write", "read"), apb_request_addr));
      end else if (apb_slverr_seen) begin
        fail($sformatf("APB %s at %h refused with apb_slverr", pick(apb_request_write, "write", "read"), apb_request_addr));
      end else if (apb_request_write) begin
        note_write(apb_request_addr, apb_request_wdata);
      end
    end

    @(pclk_fall);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = apb_request_quiet ? '0 : 12'($urandom);
    apb_wdata = apb_request_quiet ? '0 : $urandom;
    apb_end_time = $realtime;
    apb_end_cycle = cycle;
    table_write_step();
    apb_busy = 1'b0;
    apb_completions++;
  end

  // A table write that completes writes its SRAM once, and any other transfer
  // writes none. A transfer cut by a reset may or may not have taken effect.
  function automatic void table_write_step();
    longint writes;
    longint expected;
    if (!sram_checks || !apb_checks_armed || apb_aborted || core_reset_assert_time >= apb_start_time) return;
    writes = table_writes - apb_table_writes;
    expected = (apb_request_write && is_table(apb_request_addr) && !apb_slverr_seen) ? 1 : 0;
    table_write_checks++;
    if (writes != expected)
      fail($sformatf("APB %s at %h%s wrote the sidelobe tables %0d times, expected %0d", pick(apb_request_write, "write", "read"),
                     apb_request_addr, pick(apb_slverr_seen, " refused", ""), writes, expected));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb_transfer(1'b1, addr, data, 40, 1'b0, 1'b1);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int limit = 40);
    apb_transfer(1'b0, addr, '0, limit, 1'b0, 1'b1);
    data = apb_rdata_seen;
  endtask

  // A register that the core changes on its own is compared only when the
  // model saw no change near the transfer, because the exact cycle in which
  // the core samples the request is not visible.
  function automatic void check_register(int index, logic [31:0] value, string when);
    logic [31:0] expected;
    longint changed;
    string name;
    changed = -1000;
    case (index)
      REG_STATUS: begin
        expected = status_expect();
        changed = status_change_cycle;
        name = "STATUS";
      end
      REG_FRAME_COUNT: begin
        expected = 32'(frame_count);
        changed = count_change_cycle;
        name = "FRAME_COUNT";
      end
      REG_IRQ_STATUS: begin
        expected = {28'b0, irq_expect};
        changed = irq_change_cycle;
        name = "IRQ_STATUS";
      end
      REG_WIN_POS: begin
        expected = shadow[REG_WIN_POS];
        changed = position_change_cycle;
        name = "WIN_POS";
      end
      default: begin
        expected = shadow[index];
        name = $sformatf("register %03h", index * 4);
      end
    endcase
    if (changed + 4 >= apb_start_cycle) begin
      unchecked_count++;
      return;
    end

    // The specification does not say whether STATUS.enabled follows
    // CTRL.ENABLE or the core's activity while the BIST holds the core idle.
    if (index == REG_STATUS && core_idle) begin
      value[0] = 1'b0;
      expected[0] = 1'b0;
    end
    if (value !== expected) fail($sformatf("%s %s: read %h, expected %h", name, when, value, expected));
  endfunction

  task automatic check_registers_body(string when);
    logic [31:0] value;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      reg_read(12'(index * 4), value);
      check_register(index, value, when);
    end
  endtask

  task automatic check_table(int index, string when);
    logic [31:0] value;
    reg_read(table_address(index), value);
    if (table_known[index] && value !== table_shadow[index])
      fail($sformatf("table %0d word %0d %s: read %h, expected %h", index / 256, index % 256, when, value, table_shadow[index]));
  endtask

  task automatic check_tables_body(string when, int step);
    for (int index = 0; index < 512; index += step) if (table_known[index]) check_table(index, when);
  endtask

  function automatic void check_irq(string when);
    logic expected;
    expected = |(irq_expect & shadow[REG_IRQ_ENABLE][3:0]);
    if (cycle - irq_change_cycle < 20) begin
      unchecked_count++;
      return;
    end
    if (irq !== expected) fail($sformatf("irq %s is %b, expected %b (status %b, enable %b)", when, irq, expected, irq_expect, shadow[REG_IRQ_ENABLE][3:0]));
  endfunction

  // The read's request passes three synchronizer stages in clk after the
  // first rising pclk edge of its setup cycle, so an event less than three
  // clk cycles after the setup cycle starts is before the read is sampled.
  localparam real SAMPLE_EARLIEST = 3.0;

  // Compare LIST_INFO with the last list done. A read that meets the
  // list-done event later than that may return either list's figures,
  // because the cycle in which the core samples it is not visible.
  task automatic check_list_info(string when);
    logic [31:0] value;
    real lead;
    apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b0, 1'b1, 1'b1);
    value = apb_rdata_seen;
    list_info_reads++;
    lead = ((list_info_change_cycle + 0.5) * clk_period - apb_start_time) / clk_period;
    if (lead >= SAMPLE_EARLIEST) begin
      if (value !== list_info_expect && value !== list_info_before)
        fail($sformatf("LIST_INFO %s: read %h, expected %h or %h", when, value, list_info_before, list_info_expect));
      return;
    end
    if (value !== list_info_expect) fail($sformatf("LIST_INFO %s: read %h, expected %h", when, value, list_info_expect));
    else if (list_info_list >= 0) list_info_seen[list_info_list] = 1'b1;
  endtask

  // registers at a list boundary
  task automatic poll_frame_body();
    logic [31:0] pending;
    logic [31:0] value;

    // read LIST_INFO in the wait before the other reads, which leaves the
    // sample timing of the runs as it was
    fork
      check_list_info("after a list");
      repeat (8) @(pclk_fall);
    join
    check_irq("after a list");
    reg_read(ADDR_IRQ_STATUS, pending);
    check_register(REG_IRQ_STATUS, pending, "after a list");
    reg_read(ADDR_STATUS, value);
    check_register(REG_STATUS, value, "after a list");
    reg_read(ADDR_FRAME_COUNT, value);
    check_register(REG_FRAME_COUNT, value, "after a list");
    reg_read(ADDR_WIN_POS, value);
    check_register(REG_WIN_POS, value, "after a list");
    if (pending[3:0] != 4'b0) begin
      reg_write(ADDR_IRQ_STATUS, pending);
      repeat (8) @(pclk_fall);
      check_irq("after clearing IRQ_STATUS");
    end
  endtask

  // ---------------------------------------------------------------------------
  // sequences shared by the runs

  int short_cadence = 5;
  int lists_polled = 0;

  // The SRAM checks count on the watch bound into every macro, which the
  // main bench leaves out.
  function automatic void sram_watch_start();
    int tables;
    if (!$test$plusargs("sram_watch") && sram_count == 0) begin
      note("no SRAM watch, so SRAM clocks, table writes and faulty cells are not checked");
      return;
    end
    tables = 0;
    for (int index = 0; index < sram_count && index < SRAM_LIMIT; index++)
      if (is_table_macro(index)) tables++;
    if (sram_count != SRAM_MACROS || tables != TABLE_MACROS) begin
      fail($sformatf("the SRAM watch sees %0d macros with %0d sidelobe tables, expected %0d and %0d", sram_count, tables,
                     SRAM_MACROS, TABLE_MACROS));
      return;
    end
    sram_checks = 1'b1;
    sram_watch_sync = 1'b1;
    note($sformatf("SRAM watch on %0d macros", sram_count));
  endfunction

  task automatic power_up(bit bist);
    mbist_en = bist;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(pclk_fall);
        presetn = 1'b1;
      end
      wait (core_reset_left == 0 && rst_n);
    join
    checks_armed = 1'b1;
    apb_checks_armed = 1'b1;
    sram_watch_start();
    note($sformatf("power-up resets released (rst_n %0d clk, presetn %0d pclk cycles)", CORE_RESET_CYCLES, APB_RESET_CYCLES));
    repeat (4) @(pclk_fall);
  endtask

  // write the case configuration, CTRL last and with no samples on the port
  // Variants of a case that must give the same lists: a tap limit above 16,
  // which acts as 16, and sidelobe tables scaled by 2^k with SL_SHIFT raised
  // by k, which gives the same products after the shift.
  bit variant_tap_limit = 1'b0;
  int variant_scale = 0;

  function automatic logic [31:0] scaled_word(logic [31:0] word, int shift);
    logic [31:0] result;
    int value;
    for (int lane = 0; lane < 4; lane++) begin
      value = int'($signed(word[8 * lane +: 8])) * (1 << shift);
      if (value < -128 || value > 127) fail($sformatf("table word %h does not scale by %0d", word, 1 << shift));
      result[8 * lane +: 8] = 8'(value);
    end
    return result;
  endfunction

  task automatic apply_variant();
    logic [31:0] pursuit;
    pursuit = shadow[REG_PURSUIT];
    if (variant_tap_limit) pursuit[4:0] = 5'd31;
    if (variant_scale > 0) begin
      pursuit[11:8] = pursuit[11:8] + 4'(variant_scale);
      for (int index = 0; index < 512; index++)
        if (index % 256 < 128 && table_known[index])
          reg_write(table_address(index), scaled_word(table_shadow[index], variant_scale));
    end
    if (pursuit != shadow[REG_PURSUIT]) begin
      reg_write(ADDR_PURSUIT, pursuit);
      note($sformatf("case variant: PURSUIT %h%s", pursuit, pick(variant_scale > 0, ", tables scaled", "")));
    end
  endtask

  task automatic configure_body(bit tables, bit garbage, bit readback);
    int index;
    bit have_ctrl;
    logic [31:0] ctrl_value;
    logic [11:0] addr;
    int writes;
    index = 0;
    have_ctrl = 1'b0;
    ctrl_value = '0;
    writes = 0;
    if (garbage) sample_mode = SAMPLES_GARBAGE;
    while (index < CFG_DEPTH && cfg_mem[index] !== 48'hFFFF_FFFF_FFFF) begin
      addr = cfg_mem[index][43:32];
      if (!is_table(addr) && int'(addr[11:2]) == REG_CTRL) begin
        have_ctrl = 1'b1;
        ctrl_value = cfg_mem[index][31:0];
      end else if (tables || !is_table(addr)) begin
        reg_write(addr, cfg_mem[index][31:0]);
        writes++;
      end
      index++;
    end
    if (index >= CFG_DEPTH) fail("configuration list has no end marker");
    apply_variant();
    if (readback) begin
      check_registers_body("after configuration");
      if (tables) check_tables_body("after configuration", 1);
    end
    sample_mode = SAMPLES_IDLE;
    repeat (3) @(posedge clk);
    if (have_ctrl) reg_write(ADDR_CTRL, ctrl_value);
    note($sformatf("configured %s with %0d writes", case_name, writes + int'(have_ctrl)));
  endtask

  task automatic stream_start(int samples_cadence);
    @(posedge clk);
    stream_lists_expected = (stream_list_limit > 0 && stream_list_limit < list_count) ? stream_list_limit : list_count;
    stream_words = list_start[stream_lists_expected] - 1;
    exp_next = 1;
    lists_done = 0;
    lists_polled = 0;
    foreach (list_info_seen[index]) list_info_seen[index] = 1'b0;
    in_list = 1'b0;
    header_visible = 1'b0;
    stream_active = 1'b1;
    latency_reported = 1'b0;
    cadence = samples_cadence;
    sample_next = 1;
    sample_wait = 0;
    samples_done = 1'b0;
    sample_mode = SAMPLES_CASE;
    if (cadence_spread > 0)
      note($sformatf("samples of %s start, one every %0d to %0d cycles%s", case_name, samples_cadence,
                     samples_cadence + cadence_spread, pick(variant_swap, ", I and Q swapped", "")));
    else
      note($sformatf("samples of %s start, one every %0d cycles%s", case_name, samples_cadence,
                     pick(variant_swap, ", I and Q swapped", "")));
  endtask

  // wait for the lists up to the given one, with a poll after each
  task automatic stream_lists(int last_list, bit poll);
    while (lists_polled <= last_list && lists_polled < stream_lists_expected) begin
      wait (lists_done > lists_polled || !stream_active);
      if (!stream_active) return;
      if (poll) poll_frame();
      lists_polled++;
    end
  endtask

  // A window that ends with the last sample would show its list within the
  // latency limit, so the link is watched that long for words nobody expects.
  task automatic stream_finish(bit poll);
    stream_lists(stream_lists_expected - 1, poll);
    wait (samples_done);
    wait_cycle(last_sample_cycle + LATENCY_LIMIT + 100);
    repeat (100) @(posedge clk);
    if (lists_done != stream_lists_expected) fail($sformatf("%0d of %0d lists received", lists_done, stream_lists_expected));
    if (poll)
      for (int list = 0; list < lists_done; list++)
        if (!list_info_seen[list]) fail($sformatf("LIST_INFO never read back the figures of list %0d", list));
    sample_mode = SAMPLES_IDLE;
    note($sformatf("%s complete: %0d lists, %0d word errors", case_name, lists_done, tap_errors));
  endtask

  task automatic remember_offsets();
    for (int list = 0; list < list_count; list++)
      reference_offset[list] = list_visible_cycle[list] - window_end_cycle[list_frame(list)];
  endtask

  function automatic int pursuit_passes(int list);
    int limit;
    int taps;
    limit = int'(shadow[REG_PURSUIT][4:0]);
    if (limit > 16) limit = 16;
    taps = list_taps(list);
    if (limit == 0) return 1;
    return taps < limit ? taps + 1 : taps;
  endfunction

  // first list with at least the given number of taps
  function automatic int list_with_taps(int taps);
    for (int list = 0; list < list_count; list++) if (list_taps(list) >= taps) return list;
    return 0;
  endfunction

  task automatic wait_window_end(int frame);
    wait (windows_ended > frame || !stream_active);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    wait (rst_n);
    repeat (4) @(pclk_fall);
  endtask

  // An access right after rst_n rises is refused at once or carried out,
  // depending on when the APB side sees the release, and either way the
  // register must show it.
  task automatic first_access_after_core_reset_body();
    logic [31:0] value;
    logic [31:0] written;
    written = 32'h0008_0000 | 32'($urandom_range(0, 32'h7FFFF));
    apb_transfer(1'b1, ADDR_DETECT, written);
    if (apb_aborted) begin
      fail("first access after core reset did not complete");
    end else if (apb_slverr_seen) begin
      if (apb_waits != 0) fail($sformatf("refused access after core reset took %0d wait cycles", apb_waits));
      if (apb_rdata_seen !== '0) fail("refused access after core reset returned nonzero apb_rdata");
    end else begin
      note_write(ADDR_DETECT, written);
    end
    repeat (4) @(pclk_fall);
    reg_read(ADDR_DETECT, value);
    check_register(REG_DETECT, value, "after the first access following core reset");
    if (shadow[REG_DETECT] != register_reset(REG_DETECT)) reg_write(ADDR_DETECT, register_reset(REG_DETECT));
  endtask

  task automatic check_after_core_reset_body(string when);
    check_registers_body(when);
    check_tables_body(when, 17);
    check_irq(when);
  endtask

  task automatic cut_stream(string phase, bit with_apb_reset);
    int list;
    int frame;
    int words;
    configure(1'b0, 1'b1, 1'b0);
    stream_start(short_cadence);

    list = (phase == "correlation") ? 0 : list_with_taps(2);
    frame = list_frame(list);
    stream_lists(list - 1, 1'b1);
    wait_window_end(frame);
    if (phase == "correlation") begin
      wait_cycle(window_end_cycle[frame] + 100);
    end else if (phase == "pursuit") begin
      wait_cycle(window_end_cycle[frame] + reference_offset[list] - 32 * pursuit_passes(list));
    end else begin
      words = (list_start[list + 1] - list_start[list] + 1) / 2;
      wait (exp_next >= list_start[list] + words || !stream_active);
    end
    note($sformatf("%s during the %s of frame %0d", pick(with_apb_reset, "both resets", "core reset"), phase, frame));
    core_reset_request = 1'b1;
    wait (!rst_n);
    if (with_apb_reset) begin
      apb_reset_pulse();
      sample_mode = SAMPLES_IDLE;
      first_access_after_both_resets();
    end else begin
      wait (rst_n);
      sample_mode = SAMPLES_IDLE;
      first_access_after_core_reset();
    end
    check_after_core_reset($sformatf("after a reset during %s", phase));
  endtask

  // ---------------------------------------------------------------------------
  // reset sweeps across one APB transfer

  localparam logic [31:0] SWEEP_STOP = 32'h0000_0ABC;

  // free table word, never read by the pursuit
  function automatic int sweep_word(int offset);
    return 256 + 128 + (4 * offset + 1) % 128;
  endfunction

  // clk cycles of one register write from its setup cycle to its end, plus
  // two, so that a sweep covers the whole round trip
  task automatic measure_transfer_span(output int span);
    reg_write(ADDR_SEED1, shadow[REG_SEED1]);
    span = int'(apb_end_cycle - apb_start_cycle) + 2;
    note($sformatf("a register write takes %0d clk cycles, so resets are swept over %0d", span - 2, span + 1));
  endtask

  task automatic prepare_sweep_word(int word);
    if (!table_known[word]) reg_write(table_address(word), $urandom);
  endtask

  // presetn for exactly its minimum length, released on a falling pclk edge
  task automatic apb_reset_pulse();
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(pclk_fall);
    presetn = 1'b1;
  endtask

  // A transfer set up in the first pclk cycle after presetn rises waits for
  // the slave's synchronizer. The core may still be seen in reset then.
  task automatic first_access_after_both_resets_body();
    apb_transfer(1'b0, ADDR_ID, '0, 40, 1'b1);
    if (apb_aborted) fail("first access after both resets did not complete");
    else if (apb_waits < 1) fail("first access after APB reset completed without waiting for the slave's release");
    else if (!apb_slverr_seen && apb_rdata_seen !== ID_VALUE) fail($sformatf("first access after both resets read %h", apb_rdata_seen));
    else if (apb_slverr_seen && apb_rdata_seen !== '0) fail("refused access after both resets returned nonzero apb_rdata");
    wait (rst_n);
    repeat (4) @(pclk_fall);
  endtask

  // rst_n asserted in each clk cycle of a transfer, with or without presetn
  // Every access while the core is in reset is refused in its first access
  // cycle with zero data, and leaves nothing behind. The reset is held
  // longer than its minimum here to leave room for several transfers.
  task automatic accesses_during_core_reset();
    int word;
    int refused;
    logic [31:0] value;
    logic [31:0] old_value;
    word = sweep_word(15);
    prepare_sweep_word(word);
    old_value = table_shadow[word];
    refused = 0;
    core_reset_length = 80;
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    repeat (4) @(pclk_fall);
    for (int round = 0; round < 6; round++) begin
      case (round)
        0: apb_transfer(1'b1, ADDR_FLOOR, 32'h000F_0F0F);
        1: apb_transfer(1'b1, table_address(word), ~old_value);
        2: apb_transfer(1'b0, ADDR_ID, '0);
        3: apb_transfer(1'b0, table_address(word), '0);
        4: apb_transfer(1'b1, ADDR_CTRL, 32'h1);
        default: apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b0, 1'b0, 1'b1);
      endcase
      if (rst_n) break;
      refused++;
      if (apb_aborted || !apb_slverr_seen || apb_waits != 0 || apb_rdata_seen !== '0)
        fail($sformatf("access %0d during core reset: slverr %b after %0d waits, rdata %h; expected slverr in the first access cycle",
                       round, apb_slverr_seen, apb_waits, apb_rdata_seen));
    end
    wait (rst_n);
    core_reset_length = CORE_RESET_CYCLES;
    repeat (4) @(pclk_fall);
    note($sformatf("%0d accesses refused during a core reset", refused));
    if (refused < 3) fail($sformatf("only %0d accesses fitted into the core reset", refused));
    reg_read(ADDR_FLOOR, value);
    if (value !== register_reset(REG_FLOOR)) fail($sformatf("FLOOR reads %h after a write during core reset", value));
    reg_read(table_address(word), value);
    if (value !== old_value) fail($sformatf("table word reads %h after a write during core reset, expected %h", value, old_value));
    reg_read(ADDR_CTRL, value);
    if (value !== '0) fail($sformatf("CTRL reads %h after a write during core reset", value));
  endtask

  task automatic sweep_core_reset(bit with_apb_reset);
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] late_value;
    logic [31:0] value;
    bit in_flight_done;
    bit late_refused;
    bit late_tried;
    int outcome_done;
    int outcome_refused;
    int outcome_aborted;
    int span;
    measure_transfer_span(span);
    for (int kind = 0; kind < 3; kind++) begin
      outcome_done = 0;
      outcome_refused = 0;
      outcome_aborted = 0;
      for (int offset = 0; offset <= span; offset++) begin
        word = sweep_word(offset);
        prepare_sweep_word(word);
        old_value = table_shadow[word];
        new_value = $urandom;
        late_value = $urandom;
        if (kind == 2) reg_write(ADDR_STOP, SWEEP_STOP);

        fork
          begin
            case (kind)
              0: apb_transfer(1'b1, ADDR_FLOOR, 32'h000A_0000 | 32'(offset));
              1: apb_transfer(1'b1, table_address(word), new_value);
              default: apb_transfer(1'b0, ADDR_STOP, '0);
            endcase
          end
          begin
            wait (apb_busy);
            repeat (offset) @(posedge clk);
            core_reset_request = 1'b1;
            if (with_apb_reset) begin
              @(negedge clk);
              apb_reset_pulse();
            end
          end
        join
        wait (!core_reset_request);
        in_flight_done = !apb_aborted && !apb_slverr_seen;
        if (apb_aborted) outcome_aborted++;
        else if (apb_slverr_seen) outcome_refused++;
        else outcome_done++;
        if (apb_aborted && !with_apb_reset) fail($sformatf("transfer in flight at core reset (offset %0d) did not complete", offset));
        if (!apb_aborted && apb_sample_time > core_reset_assert_time
            && apb_sample_time - core_reset_assert_time > 4.0 * PCLK_PERIOD + PCLK_LOOK)
          fail($sformatf("transfer waiting at core reset (offset %0d) completed %0.1f ns after the assertion",
                         offset, apb_sample_time - core_reset_assert_time));
        if (kind == 2 && in_flight_done && apb_rdata_seen !== SWEEP_STOP)
          fail($sformatf("read in flight at core reset (offset %0d) returned %h, expected %h", offset, apb_rdata_seen, SWEEP_STOP));
        if (kind == 1 && in_flight_done) begin
          table_shadow[word] = new_value;
          old_value = new_value;
        end

        // an access inside the reset must be refused at once
        late_tried = 1'b0;
        late_refused = 1'b0;
        if (!with_apb_reset) wait (!rst_n || core_reset_left > 0);
        if (!with_apb_reset && core_reset_left > 6) begin
          late_tried = 1'b1;
          apb_transfer(1'b1, kind == 1 ? table_address(word) : ADDR_FLOOR, late_value);
          late_refused = apb_slverr_seen;
          if (apb_start_time >= core_reset_assert_time + 3.0 * PCLK_PERIOD && !rst_n) begin
            if (!apb_slverr_seen || apb_waits != 0 || apb_rdata_seen !== '0)
              fail($sformatf("access during core reset: slverr %b after %0d waits, rdata %h; expected slverr in the first access cycle",
                             apb_slverr_seen, apb_waits, apb_rdata_seen));
          end
        end

        // release and first access
        if (with_apb_reset) begin
          first_access_after_both_resets();
        end else begin
          wait (rst_n);
          first_access_after_core_reset();
        end

        // nothing replayed or invented
        reg_read(ADDR_FLOOR, value);
        if (value !== register_reset(REG_FLOOR))
          fail($sformatf("FLOOR after core reset at offset %0d reads %h: a write was replayed", offset, value));
        reg_read(ADDR_STOP, value);
        if (value !== register_reset(REG_STOP))
          fail($sformatf("STOP after core reset at offset %0d reads %h", offset, value));
        reg_read(table_address(word), value);
        if (kind == 1 && !in_flight_done) begin
          if (value !== old_value && value !== new_value)
            fail($sformatf("table word after core reset at offset %0d reads %h, neither %h nor %h", offset, value, old_value, new_value));
        end else if (late_tried && kind == 1 && !late_refused) begin
          if (value !== late_value) fail($sformatf("table word written during core reset reads %h", value));
        end else if (value !== old_value) begin
          fail($sformatf("table word after core reset at offset %0d reads %h, expected %h", offset, value, old_value));
        end
        table_shadow[word] = value;
      end
      note($sformatf("%s swept over a %s in flight: %0d completed, %0d refused, %0d cut by presetn",
                     pick(with_apb_reset, "both resets", "core reset"),
                     pick(kind == 0, "register write", pick(kind == 1, "table write", "register read")),
                     outcome_done, outcome_refused, outcome_aborted));
    end
    check_registers("after the reset sweep");
  endtask

  // presetn asserted in each clk cycle of a transfer
  task automatic sweep_apb_reset();
    int span;
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    logic [31:0] value;
    logic [11:0] addr;
    measure_transfer_span(span);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        word = sweep_word(offset);
        prepare_sweep_word(word);
        if (kind == 0) begin
          addr = table_address(word);
          old_value = table_shadow[word];
          new_value = $urandom;
        end else begin
          addr = ADDR_FLOOR;
          old_value = shadow[REG_FLOOR];
          new_value = 32'($urandom_range(1, 32'hF_FFFF));
        end

        fork
          apb_transfer(1'b1, addr, new_value);
          begin
            wait (apb_busy);
            #(clk_period * offset + 0.37);
            apb_reset_pulse();
          end
        join
        if (!apb_aborted && apb_slverr_seen) fail($sformatf("write at %h refused before APB reset", addr));
        if (!apb_aborted) old_value = new_value;

        apb_transfer(1'b0, addr, '0, 40, 1'b1);
        first_value = apb_rdata_seen;
        if (apb_aborted || apb_slverr_seen) fail($sformatf("first access after APB reset (offset %0d) failed", offset));
        else if (apb_waits < 1) fail("first access after APB reset completed without waiting for the slave's release");
        if (first_value !== old_value && first_value !== new_value)
          fail($sformatf("%h after APB reset at offset %0d reads %h, neither %h nor %h", addr, offset, first_value, old_value, new_value));
        reg_read(ADDR_ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID after APB reset at offset %0d reads %h", offset, value));
        reg_read(addr, value);
        if (value !== first_value) fail($sformatf("%h changed after APB reset at offset %0d: %h then %h", addr, offset, first_value, value));
        if (kind == 0) begin
          table_shadow[word] = value;
        end else begin
          shadow[REG_FLOOR] = value;
          reg_write(ADDR_FLOOR, register_reset(REG_FLOOR));
        end
      end
      note($sformatf("APB reset swept over a %s in flight", pick(kind == 0, "table write", "register write")));
    end
  endtask

  // presetn with a read in flight, while the core runs
  task automatic apb_reset_in_traffic(string phase);
    logic [31:0] value;
    note($sformatf("APB reset during the %s", phase));
    fork
      apb_transfer(1'b0, ADDR_ID, '0);
      begin
        wait (apb_busy);
        #(clk_period * $urandom_range(1, 8) + 0.37);
        apb_reset_pulse();
      end
    join
    apb_transfer(1'b0, ADDR_ID, '0, 40, 1'b1);
    if (apb_aborted || apb_slverr_seen || apb_rdata_seen !== ID_VALUE)
      fail($sformatf("first access after APB reset: slverr %b, rdata %h", apb_slverr_seen, apb_rdata_seen));
    else if (apb_waits < 1) fail("first access after APB reset completed without waiting for the slave's release");
    check_registers($sformatf("after APB reset during %s", phase));
    repeat (8) @(pclk_fall);
    check_irq("after APB reset");
  endtask

  // ---------------------------------------------------------------------------
  // Longer sequences run in one process and are called through a request, so
  // that each is compiled once however often a run uses it.

  typedef enum int {
    OPERATION_CONFIGURE,
    OPERATION_CHECK_REGISTERS,
    OPERATION_CHECK_TABLES,
    OPERATION_POLL,
    OPERATION_FIRST_ACCESS_CORE,
    OPERATION_FIRST_ACCESS_BOTH,
    OPERATION_CHECK_AFTER_RESET
  } operation_t;

  operation_t operation_code = OPERATION_POLL;
  int operation_first = 0;
  int operation_second = 0;
  int operation_third = 0;
  string operation_text = "";
  int operations_requested = 0;
  int operations_done = 0;

  task automatic operation(operation_t code, int first = 0, int second = 0, int third = 0, string text = "");
    operation_code = code;
    operation_first = first;
    operation_second = second;
    operation_third = third;
    operation_text = text;
    operations_requested++;
    wait (operations_done == operations_requested);
  endtask

  initial forever begin
    wait (operations_requested > operations_done);
    case (operation_code)
      OPERATION_CONFIGURE:         configure_body(operation_first != 0, operation_second != 0, operation_third != 0);
      OPERATION_CHECK_REGISTERS:   check_registers_body(operation_text);
      OPERATION_CHECK_TABLES:      check_tables_body(operation_text, operation_first);
      OPERATION_POLL:              poll_frame_body();
      OPERATION_FIRST_ACCESS_CORE: first_access_after_core_reset_body();
      OPERATION_FIRST_ACCESS_BOTH: first_access_after_both_resets_body();
      default:                     check_after_core_reset_body(operation_text);
    endcase
    operations_done++;
  end

  task automatic configure(bit tables, bit garbage, bit readback);
    operation(OPERATION_CONFIGURE, int'(tables), int'(garbage), int'(readback));
  endtask

  task automatic check_registers(string when);
    operation(OPERATION_CHECK_REGISTERS, 0, 0, 0, when);
  endtask

  task automatic check_tables(string when, int step);
    operation(OPERATION_CHECK_TABLES, step, 0, 0, when);
  endtask

  task automatic poll_frame();
    operation(OPERATION_POLL);
  endtask

  task automatic first_access_after_core_reset();
    operation(OPERATION_FIRST_ACCESS_CORE);
  endtask

  task automatic first_access_after_both_resets();
    operation(OPERATION_FIRST_ACCESS_BOTH);
  endtask

  task automatic check_after_core_reset(string when);
    operation(OPERATION_CHECK_AFTER_RESET, 0, 0, 0, when);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic run_stream_case(string name, int samples_cadence, bit toggle_bus);
    sd_toggle = toggle_bus;
    load_case(name);
    arm_watchdog(3.0 * smp_total * samples_cadence * clk_period + 2.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    stream_start(samples_cadence);
    stream_finish(1'b1);
    $display("FIGURE estimate_latency_cycles %0d", latency_worst);
  endtask

  // another case in the same run, after a core reset
  task automatic run_next_case(string name, int samples_cadence);
    core_reset_pulse();
    load_case(name);
    arm_watchdog(3.0 * smp_total * samples_cadence * clk_period + 2.0e6);
    configure(1'b1, 1'b1, 1'b1);
    stream_start(samples_cadence);
    stream_finish(1'b1);
  endtask

  // The full-scale case again with the tables scaled by 8 and SL_SHIFT
  // raised by 3, at an irregular cadence, which must give the same lists.
  // The gain case follows, whose full-range tables cannot be scaled.
  task automatic run_fullscale();
    run_stream_case("fullscale", 3, 1'b0);
    core_reset_pulse();
    variant_scale = 3;
    variant_swap = 1'b1;
    cadence_spread = 3;
    configure(1'b0, 1'b1, 1'b0);
    stream_start(3);
    stream_finish(1'b1);
    variant_scale = 0;
    variant_swap = 1'b0;
    cadence_spread = 0;
    run_next_case("gain", 3);
  endtask

  // The search and track case once more with I and Q swapped, then the
  // floor case.
  task automatic run_search_track();
    run_stream_case("search_track", 6, 1'b0);
    core_reset_pulse();
    variant_swap = 1'b1;
    configure(1'b0, 1'b1, 1'b0);
    stream_start(6);
    stream_finish(1'b1);
    variant_swap = 1'b0;
    run_next_case("floor", 6);
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    load_case("short");
    arm_watchdog(4.0 * smp_total * short_cadence * clk_period + 2.0e6);
    power_up(1'b1);
    note("memory BIST running");

    // registers answer, tables refuse
    reg_read(ADDR_STATUS, value);
    if (value[9:8] !== 2'b00) fail($sformatf("STATUS during BIST reads %h", value));
    reg_write(ADDR_FLOOR, 32'h0001_2345);
    reg_read(ADDR_FLOOR, value);
    check_register(REG_FLOOR, value, "during BIST");
    apb_transfer(1'b1, ADDR_SLTAB0 + 12'h010, 32'h1234_5678);
    if (!apb_slverr_seen) fail("table write during BIST was not refused");
    apb_transfer(1'b0, ADDR_SLTAB1 + 12'h3FC, '0);
    if (!apb_slverr_seen) fail("table read during BIST was not refused");

    // the BIST runs on through an APB reset
    apb_reset_pulse();
    repeat (4) @(pclk_fall);
    check_registers("after an APB reset during BIST");

    // the core stays idle with samples and CTRL.ENABLE set
    core_idle = 1'b1;
    configure(1'b0, 1'b0, 1'b0);
    cadence = short_cadence;
    sample_next = 1;
    sample_wait = 0;
    sample_mode = SAMPLES_CASE;
    note("samples presented during BIST with CTRL.ENABLE set");

    wait (bist_state == BIST_FINISHED);
    sample_mode = SAMPLES_IDLE;
    note($sformatf("%0d samples presented during BIST", sample_next - 1));
    repeat (8) @(pclk_fall);
    check_registers("after BIST");
    apb_transfer(1'b1, ADDR_SLTAB1 + 12'h020, 32'h8765_4321);
    if (!apb_slverr_seen) fail("table write after BIST with mbist_en high was not refused");
    apb_transfer(1'b0, ADDR_SLTAB0, '0);
    if (!apb_slverr_seen) fail("table read after BIST with mbist_en high was not refused");
    repeat (300) @(posedge clk);

    // leave BIST through a core reset
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    repeat (2) @(negedge clk);
    mbist_en = 1'b0;
    core_idle = 1'b0;
    wait (rst_n);
    note("BIST left through a core reset");
    repeat (6) @(pclk_fall);
    check_registers("after leaving BIST");

    configure(1'b1, 1'b1, 1'b1);
    cadence_spread = 2;
    variant_swap = 1'b1;
    stream_start(short_cadence);
    stream_finish(1'b1);
    variant_swap = 1'b0;
    cadence_spread = 0;

    // a faulty cell that only the reads of element 2 find, then one that
    // element 1 finds first
    if (!sram_checks) begin
      note("no SRAM watch, so no BIST with a faulty cell");
      return;
    end
    arm_watchdog(4.0 * BIST_MAX_CYCLES * clk_period + 1.0e5);
    bist_with_fault(FAULT_FIRST_RISE_LOST, 32, 256, GROUP_TABLES, 77, 5, 2);
    bist_with_fault(FAULT_STUCK_HIGH, 48, 256, GROUP_HEADER, 200, 40, 1);
  endtask

  // BIST with one faulty cell in the first macro of the given shape
  task automatic bist_with_fault(fault_kind_t kind, int width, int depth, int group, int word, int bit_index, int element);
    int macro;
    macro = -1;
    for (int index = sram_count - 1; index >= 0; index--)
      if (index < SRAM_LIMIT && sram_width[index] == width && sram_depth[index] == depth) macro = index;
    if (macro < 0) begin
      fail($sformatf("no %0d x %0d macro for a faulty cell", depth, width));
      return;
    end

    // enter BIST through a core reset, with the cell armed
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    repeat (2) @(negedge clk);
    mbist_en = 1'b1;
    core_idle = 1'b1;
    fault_kind = kind;
    fault_macro = macro;
    fault_word = word;
    fault_bit = bit_index;
    fault_taken = 1'b0;
    bist_fault_read = bist_read_cycle(group, element, word);
    note($sformatf("BIST with %s at word %0d bit %0d of %s, to be found at cycle %0d", pick(kind == FAULT_STUCK_HIGH, "a cell stuck at 1",
                   "a cell that loses its first rise"), word, bit_index, sram_name[macro], bist_fault_read));
    wait (rst_n);
    wait (bist_state == BIST_FINISHED);
    if (kind == FAULT_FIRST_RISE_LOST && !fault_taken) fail("the faulty cell was never written with a 1");
    repeat (8) @(pclk_fall);
    check_registers("after BIST with a faulty cell");

    // leave BIST through a core reset
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    repeat (2) @(negedge clk);
    mbist_en = 1'b0;
    core_idle = 1'b0;
    fault_kind = FAULT_NONE;
    bist_fault_read = -1;
    wait (rst_n);
    repeat (6) @(pclk_fall);
    check_registers("after leaving BIST with a faulty cell");
  endtask

  task automatic run_reset_core();
    load_case("short");
    arm_watchdog(12.0 * smp_total * short_cadence * clk_period + 4.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    stream_start(short_cadence);
    stream_finish(1'b1);
    remember_offsets();

    note("core reset while idle");
    core_reset_pulse();
    first_access_after_core_reset();
    check_after_core_reset("after a core reset");
    accesses_during_core_reset();

    sweep_core_reset(1'b0);

    cut_stream("correlation", 1'b0);
    cut_stream("pursuit", 1'b0);
    cut_stream("tap list", 1'b0);

    note("short case again after the resets");
    configure(1'b0, 1'b1, 1'b0);
    variant_swap = 1'b1;
    stream_start(short_cadence);
    stream_finish(1'b1);
    variant_swap = 1'b0;
  endtask

  task automatic run_reset_apb();
    load_case("short");
    arm_watchdog(4.0 * smp_total * short_cadence * clk_period + 3.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    sweep_apb_reset();
    check_registers("after the APB reset sweep");

    // the core runs on through each APB reset, with back-pressure
    configure(1'b0, 1'b1, 1'b0);
    latency_watch = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    cadence_spread = 3;
    stream_start(short_cadence);
    wait_window_end(list_frame(0));
    repeat (100) @(posedge clk);
    apb_reset_in_traffic("correlation");
    stream_lists(0, 1'b1);
    if (list_count > 1) begin
      wait_window_end(list_frame(1));
      wait (header_visible || lists_done > 1);
      apb_reset_in_traffic("tap list");
      stream_lists(1, 1'b1);
    end

    // the pursuit of the third frame, timed by the second
    if (list_count > 2) begin
      wait_window_end(list_frame(2));
      wait_cycle(window_end_cycle[list_frame(2)] + list_visible_cycle[1] - window_end_cycle[list_frame(1)]
                 - 32 * pursuit_passes(2));
      apb_reset_in_traffic("pursuit");
    end
    stream_finish(1'b1);
    cadence_spread = 0;
  endtask

  task automatic run_reset_both();
    load_case("short");
    arm_watchdog(8.0 * smp_total * short_cadence * clk_period + 4.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    sweep_core_reset(1'b1);
    check_after_core_reset("after the sweep of both resets");

    // the case whole, then both resets in mid-traffic
    configure(1'b0, 1'b1, 1'b0);
    stream_start(short_cadence);
    stream_finish(1'b1);
    remember_offsets();
    cut_stream("correlation", 1'b1);
    cut_stream("pursuit", 1'b1);
    cut_stream("tap list", 1'b1);

    // the case once more with the reset synchronizers bypassed
    @(posedge clk);
    core_reset_request = 1'b1;
    @(negedge clk);
    presetn = 1'b0;
    test_mode = 1'b1;
    note("test_mode set while both resets are asserted");
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(pclk_fall);
    presetn = 1'b1;
    wait (rst_n);
    repeat (2) @(pclk_fall);
    check_after_core_reset("with test_mode set");
    configure(1'b0, 1'b1, 1'b0);
    stream_start(short_cadence);
    stream_finish(1'b1);
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] addr;
    load_case("short");
    arm_watchdog(4.0 * smp_total * short_cadence * clk_period + 4.0e6);
    power_up(1'b0);

    // reset values
    check_registers("after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // read-write fields
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_rw(index) && index != REG_CTRL) begin
        for (int round = 0; round < 4; round++) begin
          pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0000_0000 : round == 2 ? 32'hA5A5_5A5A : $urandom;
          reg_write(12'(index * 4), pattern);
          reg_read(12'(index * 4), value);
          check_register(index, value, "after a write");
        end
        reg_write(12'(index * 4), register_reset(index));
      end
    end
    note("read-write fields checked");

    // read-only and write-one-to-clear registers ignore other writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");

    // byte address bits 1:0 are ignored
    reg_write(ADDR_FLOOR | 12'h003, 32'h0003_1337);
    reg_read(ADDR_FLOOR | 12'h002, value);
    check_register(REG_FLOOR, value, "through an unaligned address");
    reg_write(ADDR_FLOOR, '0);

    // unmapped addresses
    for (int round = 0; round < 24; round++) begin
      case (round)
        0: addr = 12'h040;
        1: addr = 12'h040;
        2: addr = 12'h3FC;
        3: addr = 12'hC00;
        4: addr = 12'hFFC;
        5: addr = 12'h100;
        default: addr = ($urandom_range(1) == 0) ? 12'(12'h040 + 4 * $urandom_range(0, 239)) : 12'(12'hC00 + 4 * $urandom_range(0, 255));
      endcase
      apb_transfer(round % 2 == 0, addr, $urandom);
      if (apb_aborted || !apb_slverr_seen || apb_rdata_seen !== '0)
        fail($sformatf("unmapped address %h: slverr %b, rdata %h", addr, apb_slverr_seen, apb_rdata_seen));
    end
    check_registers("after unmapped accesses");
    note("unmapped addresses checked");

    // CTRL and the enabled bit
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    check_registers("with CTRL.ENABLE set");
    reg_write(ADDR_CTRL, 32'h0);
    check_registers("with CTRL.ENABLE clear");

    // both tables, two patterns
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 512; index++) begin
        pattern = {8'(index), 8'(index >> 8), 16'(index * 40503)};
        reg_write(table_address(index), round == 0 ? pattern : ~pattern);
      end
      check_tables($sformatf("after pattern %0d", round), 1);
    end
    note("sidelobe tables checked");

    // irq from list done, masked and unmasked
    configure(1'b1, 1'b1, 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    stream_start(short_cadence);
    stream_lists(0, 1'b0);
    repeat (8) @(pclk_fall);
    check_irq("with IRQ_ENABLE clear");
    reg_read(ADDR_IRQ_STATUS, value);
    check_register(REG_IRQ_STATUS, value, "with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (8) @(pclk_fall);
    check_irq("after IRQ_ENABLE set");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    repeat (8) @(pclk_fall);
    check_irq("after writing zero to IRQ_STATUS");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    repeat (8) @(pclk_fall);
    check_irq("after clearing list done");
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    poll_frame();
    stream_finish(1'b1);
    remember_offsets();

    // table accesses during the pursuit, with TAP_LIMIT above 16
    core_reset_pulse();
    variant_tap_limit = 1'b1;
    configure(1'b0, 1'b1, 1'b0);
    variant_tap_limit = 1'b0;
    stream_start(short_cadence);
    for (int list = 0; list < list_count && list < 2; list++) begin
      pursuit_access(list);
      stream_lists(list, 1'b1);
    end
    stream_finish(1'b1);

    // disable while a window is captured and a frame is processed
    disable_during_capture();
  endtask

  // table access during the pursuit of a list, to its own table or the other
  task automatic pursuit_access(int list);
    int frame;
    int own;
    int held;
    longint start;
    logic [31:0] value;
    frame = list_frame(list);
    own = frame % 2;
    if (pursuit_passes(list) < 2) begin
      note($sformatf("frame %0d has a single pursuit pass, so no access during it", frame));
      return;
    end
    wait_window_end(frame);
    start = window_end_cycle[frame] + reference_offset[list] - 32 * pursuit_passes(list);
    wait_cycle(start);

    // the other table is served at once
    reg_read(table_address((1 - own) * 256 + 200), value);
    if (table_known[(1 - own) * 256 + 200] && value !== table_shadow[(1 - own) * 256 + 200])
      fail($sformatf("table %0d read during the pursuit of frame %0d: %h", 1 - own, frame, value));
    if (header_visible || apb_waits > 8)
      fail($sformatf("table %0d access during the pursuit of frame %0d was not served at once (%0d waits)", 1 - own, frame, apb_waits));

    // the running table is held until the pursuit ends, a read in one frame
    // and a write to a free word in the next
    if (list % 2 == 0) begin
      reg_read(table_address(own * 256 + 201), value, 1000);
      if (table_known[own * 256 + 201] && value !== table_shadow[own * 256 + 201])
        fail($sformatf("table %0d read after the pursuit of frame %0d: %h", own, frame, value));
    end else begin
      apb_transfer(1'b1, table_address(own * 256 + 202), ~table_shadow[own * 256 + 202], 1000, 1'b0, 1'b1);
    end
    held = apb_waits;
    wait (header_visible || lists_done > list || !stream_active);
    if (list_visible_cycle[list] > apb_end_cycle + 24)
      fail($sformatf("table %0d access during the pursuit of frame %0d completed %0d cycles before its list showed", own, frame,
                     list_visible_cycle[list] - apb_end_cycle));
    if (list % 2 == 1) check_table(own * 256 + 202, "after a write held by the pursuit");
    note($sformatf("frame %0d: table %0d served at once, table %0d held %0d access cycles", frame, 1 - own, own, held));
  endtask

  // CTRL.ENABLE falls with a frame in progress and the next window capturing
  task automatic disable_during_capture();
    logic [31:0] value;
    int frame;
    core_reset_pulse();
    configure(1'b0, 1'b1, 1'b0);
    stream_start(short_cadence);
    frame = list_frame(0);
    wait_window_end(frame);
    wait ((capturing && busy) || lists_done > 0 || !stream_active);
    if (!(capturing && busy)) begin
      note("no window captured during the first frame, so CTRL.ENABLE is not dropped there");
    end else begin
      note($sformatf("CTRL.ENABLE cleared while frame %0d is processed and the next window is captured", frame));
    end
    reg_write(ADDR_CTRL, 32'h0);
    stream_lists(0, 1'b1);
    repeat (2000) @(posedge clk);
    reg_read(ADDR_FRAME_COUNT, value);
    check_register(REG_FRAME_COUNT, value, "after CTRL.ENABLE fell");
    reg_read(ADDR_STATUS, value);
    check_register(REG_STATUS, value, "after CTRL.ENABLE fell");
    if (lists_done != 1) fail($sformatf("%0d lists after CTRL.ENABLE fell, expected 1", lists_done));
    stream_active = 1'b0;
    sample_mode = SAMPLES_IDLE;
  endtask

  // The stall follows the case notes: tap_ready low from the cycle after the
  // last word of frame 0's list until sample 5196 has been presented, so that
  // the window ending with sample 5132 is discarded behind frame 1's list.
  localparam int OVERRUN_STALL_END = 5196;

  task automatic run_overrun();
    load_case("overrun");
    arm_watchdog(4.0 * smp_total * 6 * clk_period + 2.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    latency_watch = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    stream_start(6);

    wait (lists_done > 0);
    ready_mode = READY_LOW;
    note("tap_ready held low");
    stream_lists(0, 1'b1);
    wait (sample_next > OVERRUN_STALL_END);
    ready_mode = READY_HIGH;
    note($sformatf("tap_ready high again after sample %0d, %0d windows discarded", OVERRUN_STALL_END, windows_discarded));
    if (windows_discarded != 1) fail($sformatf("%0d windows discarded during the stall, expected 1", windows_discarded));

    stream_lists(1, 1'b1);
    ready_mode = READY_RANDOM;
    stream_finish(1'b1);
    if (windows_skipped != 0) fail($sformatf("%0d windows skipped, expected none", windows_skipped));

    // One sample a cycle in the short case: the second window ends while the
    // first frame is processed and is discarded, and the third starts while
    // the first frame's buffer is still in correlation and is skipped.
    load_case("short");
    core_reset_pulse();
    configure(1'b1, 1'b1, 1'b0);
    ready_mode = READY_HIGH;
    stream_list_limit = 1;
    stream_start(1);
    stream_finish(1'b1);
    stream_list_limit = 0;
    check_registers("after a discarded and a skipped window");
    if (windows_discarded != 1 || windows_skipped != 1)
      fail($sformatf("%0d windows discarded and %0d skipped, expected one each", windows_discarded, windows_skipped));
  endtask

  // ---------------------------------------------------------------------------
  // LIST_INFO against the tap link

  // The list-done event is placed from SWEEP_LATEST down to SWEEP_EARLIEST clk
  // cycles after the setup cycle of a read, one list a step.
  localparam int SWEEP_LATEST = 10;
  localparam int SWEEP_EARLIEST = 1;
  localparam int LIST_INFO_CADENCE = 5;
  localparam int CUT_RESET_CYCLES = 48;
  localparam int CUTS = 4;

  // Every read of the sweep starts at one phase of clk, chosen so that its
  // first rising pclk edges keep clear of the rising clk edges. The core then
  // samples each read the same whole number of clk cycles after its setup
  // cycle, and the outcome changes exactly once over the offsets.
  localparam real PHASE_WIDTH = 0.04;
  real sweep_phase = 0.5;

  function automatic real cycle_fraction(real time_ns);
    return time_ns / clk_period - $floor(time_ns / clk_period);
  endfunction

  function automatic void choose_sweep_phase();
    real best;
    real margin;
    real phase;
    real edge_phase;
    best = -1.0;
    for (int step = 5; step <= 95; step++) begin
      phase = step / 100.0;
      margin = 1.0;
      for (int rise = 0; rise < 3; rise++) begin
        edge_phase = cycle_fraction((phase - 0.5) * clk_period + PCLK_PERIOD / 2.0 + rise * PCLK_PERIOD);
        if (edge_phase < margin) margin = edge_phase;
        if (1.0 - edge_phase < margin) margin = 1.0 - edge_phase;
      end
      if (margin > best) begin
        best = margin;
        sweep_phase = phase;
      end
    end
    note($sformatf("sweep reads start at %0.2f of a clk cycle, their rising pclk edges %0.2f cycles from rising clk edges",
                   sweep_phase, best));
  endfunction

  // the falling pclk edge three periods before a start at the sweep phase
  task automatic wait_sweep_start(output realtime start);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(pclk_fall);
      start = $realtime + 3.0 * PCLK_PERIOD;
      found = cycle_fraction(start) >= sweep_phase - PHASE_WIDTH && cycle_fraction(start) < sweep_phase + PHASE_WIDTH;
    end
  endtask

  // hold the given word of a list on the link until hold_release_cycle
  task automatic hold_list_word(int list, bit header);
    hold_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_word = header ? list_start[list] : list_start[list + 1] - 1;
    wait ((stalled && exp_next == hold_word) || !stream_active);
  endtask

  task automatic release_list_word();
    hold_release_cycle = cycle;
  endtask

  // A held list leaves the register with the previous list's figures, and a
  // write to it completes and changes nothing.
  task automatic held_list(int list);
    hold_list_word(list, 1'b0);
    note($sformatf("list %0d of frame %0d held on its last word", list, list_frame(list)));
    check_list_info("while the last word is held");
    reg_write(ADDR_LIST_INFO, 32'hFFFF_FFFF);
    check_list_info("after a write of ones");
    reg_write(ADDR_LIST_INFO, ~list_info_expect);
    check_list_info("after a write of the inverted figures");
    repeat (64) @(posedge clk);
    check_list_info("while the last word is still held");
    release_list_word();
    stream_lists(list, 1'b1);
    hold_word = 0;
  endtask

  // One read a list at the sweep phase, with the list-done event the given
  // number of clk cycles after the read's setup cycle. The held word is
  // released so that it is transferred on that cycle's rising edge. The read
  // returns the previous figures (1) or the new (2).
  task automatic read_against_list_done(int list, int offset, output int outcome, output real lead);
    logic [31:0] previous;
    logic [31:0] value;
    realtime start;
    hold_list_word(list, 1'b0);
    check_list_info("while the last word is held");
    previous = list_info_expect;
    wait_sweep_start(start);
    hold_release_cycle = longint'($floor(start / clk_period)) + offset;
    repeat (3) @(pclk_fall);
    apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b1, 1'b1);
    value = apb_rdata_seen;
    wait (lists_done > list || !stream_active);
    hold_word = 0;
    lead = ((list_done_cycle[list] + 0.5) * clk_period - apb_start_time) / clk_period;
    if (previous === list_figures(list)) outcome = 0;
    else if (value === previous) outcome = 1;
    else if (value === list_figures(list)) outcome = 2;
    else begin
      outcome = 3;
      fail($sformatf("LIST_INFO read with the list-done event of list %0d %0.2f cycles after its setup: %h, expected %h or %h",
                     list, lead, value, previous, list_figures(list)));
    end
    stream_lists(list, 1'b1);
  endtask

  // Reads from early to late against the event, one a list from the given
  // one on: the previous list's figures, then the new list's, with one switch.
  task automatic sweep_list_done(inout int list);
    int outcome;
    real lead;
    int previous_count;
    int new_count;
    int switch_offset;
    previous_count = 0;
    new_count = 0;
    switch_offset = SWEEP_LATEST + 1;
    for (int offset = SWEEP_LATEST; offset >= SWEEP_EARLIEST; offset--) begin
      if (list >= list_count - 1) begin
        fail($sformatf("case %s has too few lists for the sweep", case_name));
        return;
      end
      read_against_list_done(list, offset, outcome, lead);
      note($sformatf("list %0d done %0.2f cycles after the read's setup: %s", list, lead,
                     pick(outcome == 1, "previous figures", pick(outcome == 2, "new figures", "no verdict"))));
      if (outcome == 1 && lead < SAMPLE_EARLIEST)
        fail($sformatf("LIST_INFO read with the event %0.2f cycles after setup returned the previous figures", lead));
      if (outcome == 1) begin
        if (new_count > 0)
          fail($sformatf("LIST_INFO read with the event %0d cycles after setup returned the previous figures, after the new ones at %0d",
                         offset, switch_offset));
        previous_count++;
      end else if (outcome == 2) begin
        if (new_count == 0) switch_offset = offset;
        new_count++;
      end
      list++;
    end
    if (previous_count == 0 || new_count == 0)
      fail($sformatf("LIST_INFO sweep: %0d reads with the previous figures and %0d with the new", previous_count, new_count));
    else
      note($sformatf("LIST_INFO reads return the new figures with the event up to %0d cycles after setup", switch_offset));
  endtask

  // A core reset cuts a held list. The register reads 0 from the first
  // access after the release, refused or carried out, until a list is done.
  task automatic cut_list(int list, bit at_header, int release_wait);
    hold_list_word(list, at_header);
    check_list_info("before the list is cut");
    if (list_info_expect == '0) fail("bench: the figures are 0 before the cut");
    note($sformatf("core reset cuts list %0d of frame %0d on its %s word", list, list_frame(list), pick(at_header, "header", "last")));
    core_reset_length = CUT_RESET_CYCLES;
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    hold_word = 0;
    repeat (4) @(pclk_fall);
    apb_transfer(1'b0, ADDR_LIST_INFO, '0);
    if (rst_n || apb_aborted || !apb_slverr_seen || apb_waits != 0 || apb_rdata_seen !== '0)
      fail($sformatf("LIST_INFO read during core reset: slverr %b after %0d waits, rdata %h", apb_slverr_seen, apb_waits, apb_rdata_seen));
    wait (rst_n);
    core_reset_length = CORE_RESET_CYCLES;
    sample_mode = SAMPLES_IDLE;
    repeat (release_wait) @(pclk_fall);
    apb_transfer(1'b0, ADDR_LIST_INFO, '0);
    if (apb_aborted) fail("LIST_INFO read after the core reset did not complete");
    else if (apb_rdata_seen !== '0) fail($sformatf("LIST_INFO read %0d pclk cycles after the core reset: %h, expected 0", release_wait, apb_rdata_seen));
    else if (apb_slverr_seen && apb_waits != 0) fail($sformatf("refused LIST_INFO read after core reset took %0d wait cycles", apb_waits));
    note($sformatf("LIST_INFO read %0d pclk cycles after the release: %s", release_wait, pick(apb_slverr_seen, "refused", "0")));
    repeat (4) @(pclk_fall);
    check_list_info("after a core reset cut the list");
  endtask

  // the case from its start after a cut, up to its first list
  task automatic restart_after_cut();
    configure(1'b0, 1'b1, 1'b0);
    stream_start(LIST_INFO_CADENCE);
    wait_window_end(list_frame(0));
    check_list_info("before the first list after a core reset");
    stream_lists(0, 1'b1);
  endtask

  task automatic run_list_info();
    int list;
    load_case("fade");
    arm_watchdog(2.0 * smp_total * LIST_INFO_CADENCE * clk_period + 4.0e6);
    power_up(1'b0);
    check_list_info("after reset");
    configure(1'b1, 1'b1, 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_LIST_DONE);
    stream_start(LIST_INFO_CADENCE);

    // a read after the list-done interrupt returns that list
    wait (lists_done > 0 || !stream_active);
    wait (irq === 1'b1 || !stream_active);
    check_list_info("after the list-done interrupt");
    stream_lists(0, 1'b1);

    held_list(1);

    choose_sweep_phase();
    list = 2;
    sweep_list_done(list);

    // cuts on the last word and on the header, each read after the release a
    // pclk cycle later than the last
    while (list < list_count && (list_taps(list) < 2 || list_figures(list - 1) == '0)) begin
      stream_lists(list, 1'b1);
      list++;
    end
    cut_list(list, 1'b0, 0);
    for (int cut = 1; cut < CUTS; cut++) begin
      restart_after_cut();
      cut_list(1, cut % 2 == 1, cut);
    end
    restart_after_cut();
    reg_write(ADDR_CTRL, 32'h0);
    repeat (100) @(posedge clk);
    stream_active = 1'b0;
    sample_mode = SAMPLES_IDLE;
    check_registers("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // core reset between clock edges

  // Each case places the fall of rst_n at a fraction of the clk period after
  // a rising edge, on a list word that is held or taken (-1 is the last word).
  localparam int EDGE_CASES = 6;
  real edge_fall_fraction [0:EDGE_CASES-1] = '{0.41, 0.07, 0.75, 0.24, 0.94, 0.57};
  bit edge_ready_high [0:EDGE_CASES-1] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  int edge_word [0:EDGE_CASES-1] = '{0, 0, -1, 0, 0, 2};

  // Call right after a rising edge of clk. rst_n stays low for at least its
  // minimum length, so the bench holds it one falling edge longer.
  // The two-state simulator drops the design's edge on rst_n when a wait on
  // rst_n starts in the same time step, so the task returns at the next
  // rising edge of clk.
  task automatic core_reset_after_edge(real offset);
    if (offset < clk_period / 2.0) begin
      #(offset);
      rst_n = 1'b0;
      core_reset_begin(core_reset_length + 1);
    end else begin
      core_reset_delay = offset - clk_period / 2.0;
      core_reset_request = 1'b1;
      wait (core_reset_left > 0);
      #(core_reset_delay);
      rst_n = 1'b0;
      core_reset_assert_time = $realtime;
      core_reset_delay = 0.0;
    end
    @(posedge clk);
  endtask

  task automatic edge_case(int index);
    real offset;
    string place;
    offset = edge_fall_fraction[index] * clk_period;
    stream_start(short_cadence);
    wait_window_end(list_frame(0));

    // put the chosen word on the link
    if (edge_ready_high[index]) begin
      @(posedge tap_valid);
      repeat (edge_word[index]) @(posedge clk);
      place = edge_word[index] == 0 ? "the header word" : $sformatf("word %0d", edge_word[index]);
    end else begin
      hold_list_word(0, edge_word[index] == 0);
      @(posedge clk);
      place = edge_word[index] == 0 ? "the header word" : "the last word";
    end
    valid_fall_edge = -1;
    note($sformatf("case %0d: rst_n falls %0.3f ns after a rising edge of clk, tap_ready %s on %s", index, offset,
                   pick(edge_ready_high[index], "high", "low"), place));
    core_reset_after_edge(offset);
    sample_mode = SAMPLES_IDLE;
    wait (rst_n);
    hold_word = 0;

    // a held word must stay on the link until the reset reaches it
    if (valid_fall_edge < 0) fail($sformatf("case %0d: tap_valid did not fall in core reset", index));
    else if (!edge_ready_high[index] && valid_fall_edge != 3)
      fail($sformatf("case %0d: held tap_valid fell at rising edge %0d of clk in core reset, expected 3", index, valid_fall_edge));
    note($sformatf("case %0d: tap_valid fell at rising edge %0d of clk in core reset", index, valid_fall_edge));
    repeat (4) @(pclk_fall);
  endtask

  // BIST status through a core reset between clock edges
  task automatic edge_bist_case();
    note("memory BIST, then a core reset between clock edges with mbist_done high");
    @(posedge clk);
    core_reset_request = 1'b1;
    wait (!rst_n);
    repeat (2) @(negedge clk);
    mbist_en = 1'b1;
    core_idle = 1'b1;
    wait (rst_n);
    wait (bist_state == BIST_FINISHED);
    repeat (20) @(posedge clk);

    @(posedge clk);
    done_fall_edge = -1;
    core_reset_after_edge(0.33 * clk_period);
    repeat (2) @(negedge clk);
    mbist_en = 1'b0;
    core_idle = 1'b0;
    wait (rst_n);
    if (done_fall_edge != 3) fail($sformatf("mbist_done fell at rising edge %0d of clk in core reset, expected 3", done_fall_edge));
    else note("mbist_done fell at rising edge 3 of clk in core reset");
    repeat (6) @(pclk_fall);
  endtask

  task automatic run_reset_core_edge();
    load_case("short");
    arm_watchdog((EDGE_CASES + 6.0) * smp_total * short_cadence * clk_period + 2.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    edge_watch = 1'b1;
    for (int index = 0; index < EDGE_CASES; index++) begin
      if (index > 0) configure(1'b0, 1'b1, 1'b0);
      edge_case(index);
    end
    edge_bist_case();

    // The BIST leaves the tables undefined, so they are loaded again.
    note("short case after the resets");
    configure(1'b1, 1'b1, 1'b1);
    stream_start(short_cadence);
    stream_finish(1'b1);
    note($sformatf("%0d output changes watched against the clock", edge_watch_changes));
    if (edge_watch_changes == 0) fail("the edge watch saw no output change");
  endtask

  // ---------------------------------------------------------------------------
  // APB reset with a table access held by the pursuit

  // The write starts this many clk cycles a pass before the list of its
  // frame, which places it early in the pursuit. presetn follows the given
  // number of pclk cycles after its setup.
  localparam int TABLE_CASES = 3;
  localparam int TABLE_CADENCE = 5;
  localparam int PURSUIT_LEAD_PER_PASS = 64;
  int table_case_word [0:TABLE_CASES-1] = '{130, 201, 254};
  int table_case_delay [0:TABLE_CASES-1] = '{40, 90, 140};
  logic [31:0] table_case_data [0:TABLE_CASES-1] = '{32'h5A5A_0130, 32'hC3C3_0201, 32'h0F0F_0254};

  // A register access takes six or seven pclk cycles from its setup cycle to
  // apb_ready, with the phase of clk, and the first access after presetn
  // waits two more for the slave's synchronizer.
  localparam int FIRST_ACCESS_CYCLES = 9;

  // rising pclk edges of the last transfer from the end of its setup cycle
  // to the edge that takes apb_ready
  function automatic int apb_cycles();
    return apb_waits + 1;
  endfunction

  task automatic table_case(int index);
    int list;
    int frame;
    int own;
    int word;
    int held;
    longint start;
    logic [31:0] old_value;
    logic [31:0] value;
    list = index + 1;
    frame = list_frame(list);
    own = frame % 2;
    word = own * 256 + table_case_word[index];
    old_value = table_shadow[word];
    stream_lists(list - 1, 1'b1);

    // the pursuit of the frame, timed by the previous list
    wait_window_end(frame);
    start = window_end_cycle[frame] + list_visible_cycle[list - 1] - window_end_cycle[list_frame(list - 1)]
            - PURSUIT_LEAD_PER_PASS * pursuit_passes(list);
    wait_cycle(start);
    note($sformatf("case %0d: write %h to table %0d word %0d in the pursuit of frame %0d, presetn %0d pclk cycles later",
                   index, table_case_data[index], own, word % 256, frame, table_case_delay[index]));
    fork
      apb_transfer(1'b1, table_address(word), table_case_data[index], 1000);
      begin
        wait (apb_busy);
        repeat (table_case_delay[index]) @(posedge pclk);
        #(0.3 * PCLK_PERIOD);
        apb_reset_pulse();
      end
    join
    held = apb_waits;
    if (!apb_aborted)
      fail($sformatf("bench timing: the table write completed after %0d access cycles, before presetn", held));

    // first access, set up in the first pclk cycle after presetn rises
    fork
      apb_transfer(1'b0, ADDR_FRAME_COUNT, '0, 1000, 1'b1);
      begin
        wait (apb_busy);
        repeat (FIRST_ACCESS_CYCLES + 1) @(pclk_look);
        #(PCLK_LOOK / 2.0);
        if (apb_sample_time < apb_start_time)
          fail($sformatf("FRAME_COUNT read after presetn: no apb_ready %0d pclk cycles after its setup", FIRST_ACCESS_CYCLES));
      end
    join
    note($sformatf("case %0d: FRAME_COUNT read after presetn took %0d pclk cycles from its setup", index, apb_cycles()));
    if (apb_aborted || apb_slverr_seen) fail($sformatf("FRAME_COUNT read after presetn: aborted %b, slverr %b", apb_aborted, apb_slverr_seen));
    else if (apb_waits < 1) fail("first access after APB reset completed without waiting for the slave's release");
    else check_register(REG_FRAME_COUNT, apb_rdata_seen, "in the first access after presetn");

    // the dropped write must not land when the pursuit ends
    stream_lists(list, 1'b1);
    reg_read(table_address(word), value);
    if (value === table_case_data[index])
      fail($sformatf("table %0d word %0d reads %h after the list: the write dropped by presetn was carried out", own, word % 256, value));
    else if (value !== old_value)
      fail($sformatf("table %0d word %0d reads %h after the list, expected %h", own, word % 256, value, old_value));
  endtask

  task automatic run_apb_reset_table();
    logic [31:0] value;
    int word;
    load_case("peak");
    arm_watchdog(3.0 * smp_total * TABLE_CADENCE * clk_period + 2.0e6);
    power_up(1'b0);
    configure(1'b1, 1'b1, 1'b1);
    reg_read(ADDR_FRAME_COUNT, value);
    note($sformatf("a register read takes %0d pclk cycles from its setup", apb_cycles()));

    // old values in the free words of the cases
    for (int index = 0; index < TABLE_CASES; index++) begin
      word = (list_frame(index + 1) % 2) * 256 + table_case_word[index];
      if (!table_known[word]) reg_write(table_address(word), ~table_case_data[index] ^ 32'(word));
    end

    stream_start(TABLE_CADENCE);
    for (int index = 0; index < TABLE_CASES; index++) table_case(index);
    stream_finish(1'b1);
    check_registers("after the APB resets");
    check_tables("after the APB resets", 1);
  endtask

  // ---------------------------------------------------------------------------
  // track bit after CTRL.ENABLE rises in mid-frame

  // A sample every cycle with this frame length leaves more than 6,000
  // cycles between a window's end and the next window start.
  localparam int TRACK_FRAME_LENGTH = 7168;

  // TARGET 32, STEP 64, MISS_LIMIT 2
  localparam logic [31:0] TRACK_SETTING = 32'h0002_4020;

  task automatic run_track_enable();
    logic [31:0] value;
    logic [31:0] count;
    longint polled;
    longint toggled;
    load_case("short");
    arm_watchdog(5.0 * TRACK_FRAME_LENGTH * clk_period + 2.0e6);
    power_up(1'b0);

    // the short case's tables, then thresholds that detect every frame
    configure(1'b1, 1'b0, 1'b0);
    reg_write(ADDR_FRAME_LEN, TRACK_FRAME_LENGTH);
    reg_write(ADDR_WIN_POS, 32'h0);
    reg_write(ADDR_STOP, 32'h0);
    reg_write(ADDR_FLOOR, 32'h0);
    reg_write(ADDR_DETECT, 32'h0);
    reg_write(ADDR_TRACK, TRACK_SETTING);
    reg_read(ADDR_CTRL, value);
    if (value !== 32'h1) fail($sformatf("CTRL reads %h before the samples, expected 1", value));
    link_unmodelled = 1'b1;
    ready_mode = READY_HIGH;
    sample_mode = SAMPLES_NOISE;
    note($sformatf("noise samples every cycle, FRAME_LEN %0d, STOP, FLOOR and DETECT 0, MISS_LIMIT 2", TRACK_FRAME_LENGTH));

    // frame 0 locks
    wait (observed_lists > 0);
    if (observed_header[0][41] !== 1'b0) fail($sformatf("frame 0 header %h: Track bit set after CTRL.ENABLE rose", observed_header[0]));
    repeat (8) @(pclk_fall);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS %h after the first list: not in track mode", value));

    // wait for frame 1's window end, then toggle CTRL.ENABLE
    count = '0;
    polled = cycle;
    while (count[15:0] < 16'd2 && observed_lists < 2) begin
      reg_read(ADDR_FRAME_COUNT, count);
      if (count[15:0] < 16'd2) polled = apb_start_cycle;
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    toggled = apb_end_cycle;
    note("CTRL.ENABLE cleared and set after the window end of frame 1");
    if (toggled >= polled + CORRELATION_MIN_CYCLES)
      fail("bench timing: CTRL.ENABLE set again later than the shortest correlation after the window end");
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail($sformatf("STATUS %h after CTRL.ENABLE rose: still in track mode", value));
    if (value[2] !== 1'b1) fail($sformatf("bench timing: STATUS %h shows no frame in progress after the toggle", value));

    // frame 1 was processed in search mode and locks again
    wait (observed_lists > 1);
    if (observed_header[1][15:0] !== 16'd1) fail($sformatf("bench timing: the second list is of frame %0d, expected 1", observed_header[1][15:0]));
    if (observed_header[1][41] !== 1'b0)
      fail($sformatf("frame 1 header %h: Track bit set, but CTRL.ENABLE rose before its tracking update", observed_header[1]));
    repeat (8) @(pclk_fall);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS %h after the list of frame 1: not in track mode", value));

    // the next processed frame runs in track mode
    wait (observed_lists > 2);
    if (observed_header[2][41] !== 1'b1)
      fail($sformatf("frame %0d header %h: Track bit clear after frame 1 locked", observed_header[2][15:0], observed_header[2]));
    sample_mode = SAMPLES_IDLE;
    reg_write(ADDR_CTRL, 32'h0);
    repeat (100) @(posedge clk);
    link_unmodelled = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // run selection, one process per run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "nominal";
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "nominal", "peak", "search_track", "fullscale", "mbist", "reset_core", "reset_apb", "reset_both", "apb", "overrun",
      "list_info", "reset_core_edge", "apb_reset_table", "track_enable": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    #0.001;
    if (test_name == "nominal") begin
      run_stream_case("nominal", 18, 1'b0);
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "peak") begin
      run_stream_case("peak", 18, 1'b1);
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "search_track") begin
      run_search_track();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "fullscale") begin
      run_fullscale();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_apb") begin
      run_reset_apb();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "apb") begin
      run_apb();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "overrun") begin
      run_overrun();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "list_info") begin
      run_list_info();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_core_edge") begin
      run_reset_core_edge();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "apb_reset_table") begin
      run_apb_reset_table();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "track_enable") begin
      run_track_enable();
      finish_run();
    end
  end

endmodule
