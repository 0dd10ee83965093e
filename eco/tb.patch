diff --git a/tb/saluda_tb.sv b/tb/saluda_tb.sv
index 98734ca..3c9de2a 100644
--- a/tb/saluda_tb.sv
+++ b/tb/saluda_tb.sv
@@ -141,6 +141,7 @@ module saluda_tb;
                      sram_gated_cycles, sram_running_cycles, table_write_checks));
     if (unchecked_count > 0)
       note($sformatf("%0d register checks skipped next to a state change", unchecked_count));
+    if (list_info_reads > 0) note($sformatf("LIST_INFO read %0d times", list_info_reads));
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -187,8 +188,12 @@ module saluda_tb;
   int exp_total = 0;
   int list_count = 0;
   int list_start [0:LIST_DEPTH];
+  logic [31:0] info_mem [0:LIST_DEPTH+1];
   string case_name = "";
 
+  // The cases of the release come from its patched model, in the copy of the sources.
+  localparam string CASES_DIR = "build/eco1/src/tests/cases/";
+
   function automatic bit file_exists(string path);
     int handle;
     handle = $fopen(path, "r");
@@ -199,19 +204,22 @@ module saluda_tb;
 
   function automatic void load_case(string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {CASES_DIR, name};
     case_name = name;
-    if (!file_exists({base, "_cfg.hex"}) || !file_exists({base, "_smp.hex"}) || !file_exists({base, "_exp.hex"})) begin
-      fail($sformatf("case %s: a file is missing under tests/cases", name));
+    if (!file_exists({base, "_cfg.hex"}) || !file_exists({base, "_smp.hex"}) || !file_exists({base, "_exp.hex"})
+        || !file_exists({base, "_info.hex"})) begin
+      fail($sformatf("case %s: a file is missing under %s", name, CASES_DIR));
       finish_run();
     end
 
     foreach (cfg_mem[index]) cfg_mem[index] = '1;
     foreach (smp_mem[index]) smp_mem[index] = '0;
     foreach (exp_mem[index]) exp_mem[index] = '0;
+    foreach (info_mem[index]) info_mem[index] = '1;
     $readmemh({base, "_cfg.hex"}, cfg_mem);
     $readmemh({base, "_smp.hex"}, smp_mem);
     $readmemh({base, "_exp.hex"}, exp_mem);
+    $readmemh({base, "_info.hex"}, info_mem);
     smp_total = int'(smp_mem[0]);
     exp_total = int'(exp_mem[0][31:0]);
     if (smp_total <= 0 || smp_total >= SMP_DEPTH || exp_total < 0 || exp_total >= EXP_DEPTH) begin
@@ -234,6 +242,14 @@ module saluda_tb;
       if (int'(exp_mem[list_start[list]][36:32]) != list_start[list + 1] - list_start[list] - 1)
         fail($sformatf("case %s: list %0d has a tap count that disagrees with its words", name, list));
     end
+
+    // the figures come one a list, in list order
+    if (int'(info_mem[0]) != list_count) fail($sformatf("case %s: %0d list figures for %0d lists", name, info_mem[0], list_count));
+    for (int list = 0; list < list_count; list++) begin
+      if (info_mem[list + 1][4:0] !== exp_mem[list_start[list]][36:32] || info_mem[list + 1][8] !== exp_mem[list_start[list]][40]
+          || (info_mem[list + 1] & ~LIST_INFO_MASK) !== '0)
+        fail($sformatf("case %s: figures %h of list %0d disagree with its header", name, info_mem[list + 1], list));
+    end
     note($sformatf("case %s: %0d samples, %0d lists, %0d words", name, smp_total, list_count, exp_total));
   endfunction
 
@@ -253,6 +269,10 @@ module saluda_tb;
     return int'(exp_mem[list_start[list]][36:32]);
   endfunction
 
+  function automatic logic [31:0] list_figures(int list);
+    return info_mem[list + 1];
+  endfunction
+
   // ---------------------------------------------------------------------------
   // register shadow and model of the visible state
 
@@ -279,6 +299,12 @@ module saluda_tb;
   longint count_change_cycle = 0;
   longint position_change_cycle = 0;
   longint irq_change_cycle = 0;
+  logic [31:0] list_info_expect = '0;
+  logic [31:0] list_info_before = '0;
+  longint list_info_change_cycle = 0;
+  int list_info_list = -1;
+  int list_info_reads = 0;
+  bit list_info_seen [0:LIST_DEPTH-1];
   longint window_end_cycle [0:65535];
   int window_position [0:65535];
 
@@ -325,6 +351,10 @@ module saluda_tb;
     irq_expect = '0;
     bist_done_expect = 1'b0;
     bist_fail_expect = 1'b0;
+    list_info_before = list_info_expect;
+    list_info_expect = '0;
+    list_info_change_cycle = cycle;
+    list_info_list = -1;
     status_change_cycle = cycle;
     count_change_cycle = cycle;
     position_change_cycle = cycle;
@@ -514,6 +544,8 @@ module saluda_tb;
   bit header_visible = 1'b0;
   bit cut_pending = 1'b0;
   bit stalled = 1'b0;
+  int hold_word = 0;
+  longint hold_release_cycle = 0;
   logic [63:0] held_data = '0;
   logic held_last = 1'b0;
   longint last_ready_low_cycle = 0;
@@ -568,6 +600,7 @@ module saluda_tb;
     foreach (window_position[index]) window_position[index] = 0;
     foreach (list_visible_cycle[index]) list_visible_cycle[index] = 0;
     foreach (list_done_cycle[index]) list_done_cycle[index] = 0;
+    foreach (list_info_seen[index]) list_info_seen[index] = 1'b0;
     foreach (reference_offset[index]) reference_offset[index] = 0;
     foreach (sram_edges_seen[index]) sram_edges_seen[index] = 0;
     foreach (sram_idle_seen[index]) sram_idle_seen[index] = 0;
@@ -620,6 +653,10 @@ module saluda_tb;
     header = list_header(lists_done);
     frame = list_frame(lists_done);
     list_done_cycle[lists_done] = cycle;
+    list_info_before = list_info_expect;
+    list_info_expect = list_figures(lists_done);
+    list_info_change_cycle = cycle;
+    list_info_list = lists_done;
     irq_expect[IRQ_LIST_DONE] = 1'b1;
     irq_change_cycle = cycle;
     busy = 1'b0;
@@ -684,6 +721,7 @@ module saluda_tb;
       READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
       default:      ready = 1'b0;
     endcase
+    if (hold_word != 0 && exp_next == hold_word && cycle < hold_release_cycle) ready = 1'b0;
     tap_ready = ready;
     if (!ready) last_ready_low_cycle = cycle;
 
@@ -901,17 +939,22 @@ module saluda_tb;
   int apb_request_limit = 40;
   bit apb_request_at_once = 1'b0;
   bit apb_request_checked = 1'b0;
+  bit apb_request_quiet = 1'b0;
   int apb_requests = 0;
   int apb_completions = 0;
 
+  // A quiet transfer drives zeros where others drive random data. Verilator
+  // draws every process's numbers from one generator, so a transfer that
+  // draws moves the random sample spacing and tap_ready of the runs.
   task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, int limit = 40, bit at_once = 1'b0,
-                             bit checked = 1'b0);
+                             bit checked = 1'b0, bit quiet = 1'b0);
     apb_request_write = write;
     apb_request_addr = addr;
     apb_request_wdata = wdata;
     apb_request_limit = limit;
     apb_request_at_once = at_once;
     apb_request_checked = checked;
+    apb_request_quiet = quiet;
     apb_requests++;
     wait (apb_completions == apb_requests);
   endtask
@@ -924,7 +967,7 @@ module saluda_tb;
     apb_enable = 1'b0;
     apb_write = apb_request_write;
     apb_addr = apb_request_addr;
-    apb_wdata = apb_request_write ? apb_request_wdata : $urandom;
+    apb_wdata = apb_request_write ? apb_request_wdata : apb_request_quiet ? '0 : $urandom;
     apb_start_time = $realtime;
     apb_start_cycle = cycle;
     apb_aborted = 1'b0;
@@ -980,8 +1023,8 @@ module saluda_tb;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
     apb_write = 1'b0;
-    apb_addr = 12'($urandom);
-    apb_wdata = $urandom;
+    apb_addr = apb_request_quiet ? '0 : 12'($urandom);
+    apb_wdata = apb_request_quiet ? '0 : $urandom;
     apb_end_time = $realtime;
     apb_end_cycle = cycle;
     table_write_step();
@@ -1089,11 +1132,41 @@ module saluda_tb;
     if (irq !== expected) fail($sformatf("irq %s is %b, expected %b (status %b, enable %b)", when, irq, expected, irq_expect, shadow[REG_IRQ_ENABLE][3:0]));
   endfunction
 
+  // The read's request passes three synchronizer stages in clk after the
+  // first rising pclk edge of its setup cycle, so an event less than three
+  // clk cycles after the setup cycle starts is before the read is sampled.
+  localparam real SAMPLE_EARLIEST = 3.0;
+
+  // Compare LIST_INFO with the last list done. A read that meets the
+  // list-done event later than that may return either list's figures,
+  // because the cycle in which the core samples it is not visible.
+  task automatic check_list_info(string when);
+    logic [31:0] value;
+    real lead;
+    apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b0, 1'b1, 1'b1);
+    value = apb_rdata_seen;
+    list_info_reads++;
+    lead = ((list_info_change_cycle + 0.5) * clk_period - apb_start_time) / clk_period;
+    if (lead >= SAMPLE_EARLIEST) begin
+      if (value !== list_info_expect && value !== list_info_before)
+        fail($sformatf("LIST_INFO %s: read %h, expected %h or %h", when, value, list_info_before, list_info_expect));
+      return;
+    end
+    if (value !== list_info_expect) fail($sformatf("LIST_INFO %s: read %h, expected %h", when, value, list_info_expect));
+    else if (list_info_list >= 0) list_info_seen[list_info_list] = 1'b1;
+  endtask
+
   // registers at a list boundary
   task automatic poll_frame_body();
     logic [31:0] pending;
     logic [31:0] value;
-    repeat (8) @(pclk_fall);
+
+    // read LIST_INFO in the wait before the other reads, which leaves the
+    // sample timing of the runs as it was
+    fork
+      check_list_info("after a list");
+      repeat (8) @(pclk_fall);
+    join
     check_irq("after a list");
     reg_read(ADDR_IRQ_STATUS, pending);
     check_register(REG_IRQ_STATUS, pending, "after a list");
@@ -1229,6 +1302,7 @@ module saluda_tb;
     exp_next = 1;
     lists_done = 0;
     lists_polled = 0;
+    foreach (list_info_seen[index]) list_info_seen[index] = 1'b0;
     in_list = 1'b0;
     header_visible = 1'b0;
     stream_active = 1'b1;
@@ -1264,6 +1338,9 @@ module saluda_tb;
     wait_cycle(last_sample_cycle + LATENCY_LIMIT + 100);
     repeat (100) @(posedge clk);
     if (lists_done != stream_lists_expected) fail($sformatf("%0d of %0d lists received", lists_done, stream_lists_expected));
+    if (poll)
+      for (int list = 0; list < lists_done; list++)
+        if (!list_info_seen[list]) fail($sformatf("LIST_INFO never read back the figures of list %0d", list));
     sample_mode = SAMPLES_IDLE;
     note($sformatf("%s complete: %0d lists, %0d word errors", case_name, lists_done, tap_errors));
   endtask
@@ -1427,13 +1504,14 @@ module saluda_tb;
     core_reset_request = 1'b1;
     wait (!rst_n);
     repeat (4) @(pclk_fall);
-    for (int round = 0; round < 5; round++) begin
+    for (int round = 0; round < 6; round++) begin
       case (round)
         0: apb_transfer(1'b1, ADDR_FLOOR, 32'h000F_0F0F);
         1: apb_transfer(1'b1, table_address(word), ~old_value);
         2: apb_transfer(1'b0, ADDR_ID, '0);
         3: apb_transfer(1'b0, table_address(word), '0);
-        default: apb_transfer(1'b1, ADDR_CTRL, 32'h1);
+        4: apb_transfer(1'b1, ADDR_CTRL, 32'h1);
+        default: apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b0, 1'b0, 1'b1);
       endcase
       if (rst_n) break;
       refused++;
@@ -2033,13 +2111,13 @@ module saluda_tb;
     // unmapped addresses
     for (int round = 0; round < 24; round++) begin
       case (round)
-        0: addr = 12'h03C;
+        0: addr = 12'h040;
         1: addr = 12'h040;
         2: addr = 12'h3FC;
         3: addr = 12'hC00;
         4: addr = 12'hFFC;
         5: addr = 12'h100;
-        default: addr = ($urandom_range(1) == 0) ? 12'(12'h03C + 4 * $urandom_range(0, 240)) : 12'(12'hC00 + 4 * $urandom_range(0, 255));
+        default: addr = ($urandom_range(1) == 0) ? 12'(12'h040 + 4 * $urandom_range(0, 239)) : 12'(12'hC00 + 4 * $urandom_range(0, 255));
       endcase
       apb_transfer(round % 2 == 0, addr, $urandom);
       if (apb_aborted || !apb_slverr_seen || apb_rdata_seen !== '0)
@@ -2217,6 +2295,237 @@ module saluda_tb;
       fail($sformatf("%0d windows discarded and %0d skipped, expected one each", windows_discarded, windows_skipped));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // LIST_INFO against the tap link
+
+  // The list-done event is placed from SWEEP_LATEST down to SWEEP_EARLIEST clk
+  // cycles after the setup cycle of a read, one list a step.
+  localparam int SWEEP_LATEST = 10;
+  localparam int SWEEP_EARLIEST = 1;
+  localparam int LIST_INFO_CADENCE = 5;
+  localparam int CUT_RESET_CYCLES = 48;
+  localparam int CUTS = 4;
+
+  // Every read of the sweep starts at one phase of clk, chosen so that its
+  // first rising pclk edges keep clear of the rising clk edges. The core then
+  // samples each read the same whole number of clk cycles after its setup
+  // cycle, and the outcome changes exactly once over the offsets.
+  localparam real PHASE_WIDTH = 0.04;
+  real sweep_phase = 0.5;
+
+  function automatic real cycle_fraction(real time_ns);
+    return time_ns / clk_period - $floor(time_ns / clk_period);
+  endfunction
+
+  function automatic void choose_sweep_phase();
+    real best;
+    real margin;
+    real phase;
+    real edge_phase;
+    best = -1.0;
+    for (int step = 5; step <= 95; step++) begin
+      phase = step / 100.0;
+      margin = 1.0;
+      for (int rise = 0; rise < 3; rise++) begin
+        edge_phase = cycle_fraction((phase - 0.5) * clk_period + PCLK_PERIOD / 2.0 + rise * PCLK_PERIOD);
+        if (edge_phase < margin) margin = edge_phase;
+        if (1.0 - edge_phase < margin) margin = 1.0 - edge_phase;
+      end
+      if (margin > best) begin
+        best = margin;
+        sweep_phase = phase;
+      end
+    end
+    note($sformatf("sweep reads start at %0.2f of a clk cycle, their rising pclk edges %0.2f cycles from rising clk edges",
+                   sweep_phase, best));
+  endfunction
+
+  // the falling pclk edge three periods before a start at the sweep phase
+  task automatic wait_sweep_start(output realtime start);
+    bit found;
+    found = 1'b0;
+    while (!found) begin
+      @(pclk_fall);
+      start = $realtime + 3.0 * PCLK_PERIOD;
+      found = cycle_fraction(start) >= sweep_phase - PHASE_WIDTH && cycle_fraction(start) < sweep_phase + PHASE_WIDTH;
+    end
+  endtask
+
+  // hold the given word of a list on the link until hold_release_cycle
+  task automatic hold_list_word(int list, bit header);
+    hold_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+    hold_word = header ? list_start[list] : list_start[list + 1] - 1;
+    wait ((stalled && exp_next == hold_word) || !stream_active);
+  endtask
+
+  task automatic release_list_word();
+    hold_release_cycle = cycle;
+  endtask
+
+  // A held list leaves the register with the previous list's figures, and a
+  // write to it completes and changes nothing.
+  task automatic held_list(int list);
+    hold_list_word(list, 1'b0);
+    note($sformatf("list %0d of frame %0d held on its last word", list, list_frame(list)));
+    check_list_info("while the last word is held");
+    reg_write(ADDR_LIST_INFO, 32'hFFFF_FFFF);
+    check_list_info("after a write of ones");
+    reg_write(ADDR_LIST_INFO, ~list_info_expect);
+    check_list_info("after a write of the inverted figures");
+    repeat (64) @(posedge clk);
+    check_list_info("while the last word is still held");
+    release_list_word();
+    stream_lists(list, 1'b1);
+    hold_word = 0;
+  endtask
+
+  // One read a list at the sweep phase, with the list-done event the given
+  // number of clk cycles after the read's setup cycle. The held word is
+  // released so that it is transferred on that cycle's rising edge. The read
+  // returns the previous figures (1) or the new (2).
+  task automatic read_against_list_done(int list, int offset, output int outcome, output real lead);
+    logic [31:0] previous;
+    logic [31:0] value;
+    realtime start;
+    hold_list_word(list, 1'b0);
+    check_list_info("while the last word is held");
+    previous = list_info_expect;
+    wait_sweep_start(start);
+    hold_release_cycle = longint'($floor(start / clk_period)) + offset;
+    repeat (3) @(pclk_fall);
+    apb_transfer(1'b0, ADDR_LIST_INFO, '0, 40, 1'b1, 1'b1);
+    value = apb_rdata_seen;
+    wait (lists_done > list || !stream_active);
+    hold_word = 0;
+    lead = ((list_done_cycle[list] + 0.5) * clk_period - apb_start_time) / clk_period;
+    if (previous === list_figures(list)) outcome = 0;
+    else if (value === previous) outcome = 1;
+    else if (value === list_figures(list)) outcome = 2;
+    else begin
+      outcome = 3;
+      fail($sformatf("LIST_INFO read with the list-done event of list %0d %0.2f cycles after its setup: %h, expected %h or %h",
+                     list, lead, value, previous, list_figures(list)));
+    end
+    stream_lists(list, 1'b1);
+  endtask
+
+  // Reads from early to late against the event, one a list from the given
+  // one on: the previous list's figures, then the new list's, with one switch.
+  task automatic sweep_list_done(inout int list);
+    int outcome;
+    real lead;
+    int previous_count;
+    int new_count;
+    int switch_offset;
+    previous_count = 0;
+    new_count = 0;
+    switch_offset = SWEEP_LATEST + 1;
+    for (int offset = SWEEP_LATEST; offset >= SWEEP_EARLIEST; offset--) begin
+      if (list >= list_count - 1) begin
+        fail($sformatf("case %s has too few lists for the sweep", case_name));
+        return;
+      end
+      read_against_list_done(list, offset, outcome, lead);
+      note($sformatf("list %0d done %0.2f cycles after the read's setup: %s", list, lead,
+                     pick(outcome == 1, "previous figures", pick(outcome == 2, "new figures", "no verdict"))));
+      if (outcome == 1 && lead < SAMPLE_EARLIEST)
+        fail($sformatf("LIST_INFO read with the event %0.2f cycles after setup returned the previous figures", lead));
+      if (outcome == 1) begin
+        if (new_count > 0)
+          fail($sformatf("LIST_INFO read with the event %0d cycles after setup returned the previous figures, after the new ones at %0d",
+                         offset, switch_offset));
+        previous_count++;
+      end else if (outcome == 2) begin
+        if (new_count == 0) switch_offset = offset;
+        new_count++;
+      end
+      list++;
+    end
+    if (previous_count == 0 || new_count == 0)
+      fail($sformatf("LIST_INFO sweep: %0d reads with the previous figures and %0d with the new", previous_count, new_count));
+    else
+      note($sformatf("LIST_INFO reads return the new figures with the event up to %0d cycles after setup", switch_offset));
+  endtask
+
+  // A core reset cuts a held list. The register reads 0 from the first
+  // access after the release, refused or carried out, until a list is done.
+  task automatic cut_list(int list, bit at_header, int release_wait);
+    hold_list_word(list, at_header);
+    check_list_info("before the list is cut");
+    if (list_info_expect == '0) fail("bench: the figures are 0 before the cut");
+    note($sformatf("core reset cuts list %0d of frame %0d on its %s word", list, list_frame(list), pick(at_header, "header", "last")));
+    core_reset_length = CUT_RESET_CYCLES;
+    @(posedge clk);
+    core_reset_request = 1'b1;
+    wait (!rst_n);
+    hold_word = 0;
+    repeat (4) @(pclk_fall);
+    apb_transfer(1'b0, ADDR_LIST_INFO, '0);
+    if (rst_n || apb_aborted || !apb_slverr_seen || apb_waits != 0 || apb_rdata_seen !== '0)
+      fail($sformatf("LIST_INFO read during core reset: slverr %b after %0d waits, rdata %h", apb_slverr_seen, apb_waits, apb_rdata_seen));
+    wait (rst_n);
+    core_reset_length = CORE_RESET_CYCLES;
+    sample_mode = SAMPLES_IDLE;
+    repeat (release_wait) @(pclk_fall);
+    apb_transfer(1'b0, ADDR_LIST_INFO, '0);
+    if (apb_aborted) fail("LIST_INFO read after the core reset did not complete");
+    else if (apb_rdata_seen !== '0) fail($sformatf("LIST_INFO read %0d pclk cycles after the core reset: %h, expected 0", release_wait, apb_rdata_seen));
+    else if (apb_slverr_seen && apb_waits != 0) fail($sformatf("refused LIST_INFO read after core reset took %0d wait cycles", apb_waits));
+    note($sformatf("LIST_INFO read %0d pclk cycles after the release: %s", release_wait, pick(apb_slverr_seen, "refused", "0")));
+    repeat (4) @(pclk_fall);
+    check_list_info("after a core reset cut the list");
+  endtask
+
+  // the case from its start after a cut, up to its first list
+  task automatic restart_after_cut();
+    configure(1'b0, 1'b1, 1'b0);
+    stream_start(LIST_INFO_CADENCE);
+    wait_window_end(list_frame(0));
+    check_list_info("before the first list after a core reset");
+    stream_lists(0, 1'b1);
+  endtask
+
+  task automatic run_list_info();
+    int list;
+    load_case("fade");
+    arm_watchdog(2.0 * smp_total * LIST_INFO_CADENCE * clk_period + 4.0e6);
+    power_up(1'b0);
+    check_list_info("after reset");
+    configure(1'b1, 1'b1, 1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_LIST_DONE);
+    stream_start(LIST_INFO_CADENCE);
+
+    // a read after the list-done interrupt returns that list
+    wait (lists_done > 0 || !stream_active);
+    wait (irq === 1'b1 || !stream_active);
+    check_list_info("after the list-done interrupt");
+    stream_lists(0, 1'b1);
+
+    held_list(1);
+
+    choose_sweep_phase();
+    list = 2;
+    sweep_list_done(list);
+
+    // cuts on the last word and on the header, each read after the release a
+    // pclk cycle later than the last
+    while (list < list_count && (list_taps(list) < 2 || list_figures(list - 1) == '0)) begin
+      stream_lists(list, 1'b1);
+      list++;
+    end
+    cut_list(list, 1'b0, 0);
+    for (int cut = 1; cut < CUTS; cut++) begin
+      restart_after_cut();
+      cut_list(1, cut % 2 == 1, cut);
+    end
+    restart_after_cut();
+    reg_write(ADDR_CTRL, 32'h0);
+    repeat (100) @(posedge clk);
+    stream_active = 1'b0;
+    sample_mode = SAMPLES_IDLE;
+    check_registers("at the end");
+  endtask
+
   // ---------------------------------------------------------------------------
   // run selection, one process per run
 
@@ -2224,7 +2533,8 @@ module saluda_tb;
     if (!$value$plusargs("test=%s", test_name)) test_name = "nominal";
     note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
     case (test_name)
-      "nominal", "peak", "search_track", "fullscale", "mbist", "reset_core", "reset_apb", "reset_both", "apb", "overrun": ;
+      "nominal", "peak", "search_track", "fullscale", "mbist", "reset_core", "reset_apb", "reset_both", "apb", "overrun",
+      "list_info": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2312,4 +2622,12 @@ module saluda_tb;
     end
   end
 
+  initial begin
+    #0.001;
+    if (test_name == "list_info") begin
+      run_list_info();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/saluda_tb_pkg.sv b/tb/saluda_tb_pkg.sv
index de9786c..8ab9f8a 100644
--- a/tb/saluda_tb_pkg.sv
+++ b/tb/saluda_tb_pkg.sv
@@ -18,9 +18,13 @@ package saluda_tb_pkg;
   localparam logic [11:0] ADDR_TRACK       = 12'h030;
   localparam logic [11:0] ADDR_SEED0       = 12'h034;
   localparam logic [11:0] ADDR_SEED1       = 12'h038;
+  localparam logic [11:0] ADDR_LIST_INFO   = 12'h03C;
   localparam logic [11:0] ADDR_SLTAB0      = 12'h400;
   localparam logic [11:0] ADDR_SLTAB1      = 12'h800;
 
+  // The register checks read the first fifteen registers in one pass.
+  // LIST_INFO is read on its own after each list, so that the earlier runs
+  // keep their sequence of transfers.
   localparam int REGISTER_COUNT = 15;
   localparam logic [31:0] ID_VALUE = 32'h5343_4501;
 
@@ -40,6 +44,10 @@ package saluda_tb_pkg;
   localparam int REG_TRACK       = 12;
   localparam int REG_SEED0       = 13;
   localparam int REG_SEED1       = 14;
+  localparam int REG_LIST_INFO   = 15;
+
+  // LIST_INFO fields
+  localparam logic [31:0] LIST_INFO_MASK = 32'hFFFF_F11F;
 
   // reset lengths
   localparam int CORE_RESET_CYCLES = 16;
@@ -143,7 +151,7 @@ package saluda_tb_pkg;
   endfunction
 
   function automatic bit is_mapped(logic [11:0] addr);
-    return int'(addr[11:2]) < REGISTER_COUNT || is_table(addr);
+    return int'(addr[11:2]) <= REG_LIST_INFO || is_table(addr);
   endfunction
 
   // table word index over both tables, 0 to 511
