// Clock gate watch for the testbench

// The watch is bound into the kit's clock gate cell, the SRAM array model and
// the top module, whose names are the same in the RTL, in flattened RTL and in
// netlists. A flattened design keeps no other names, so every rule is stated
// on gated clocks, SRAM pins and ports alone. Runs check only with +gate_watch.
package gate_watch_pkg;

  typedef enum int {
    GATE_OTHER,
    GATE_READ,
    GATE_BEST,
    GATE_SAMPLE,
    GATE_PAIR,
    GATE_BIST,
    GATE_LINK,
    GATE_SEQUENCE,
    GATE_HUB,
    GATE_REQUEST,
    GATE_COMMAND,
    GATE_ANSWER
  } gate_kind_t;

  typedef struct {
    int index;
    longint stamp;
  } mark_t;

  localparam int GATE_LIMIT = 128;
  localparam int MACRO_LIMIT = 16;

  // gate cells and SRAM arrays in elaboration order
  int gate_count = 0;
  string gate_name [0:GATE_LIMIT-1];
  gate_kind_t gate_kind [0:GATE_LIMIT-1];
  int gate_macro [0:GATE_LIMIT-1];

  int macro_count = 0;
  string macro_wrapper [0:MACRO_LIMIT-1];
  bit macro_bank [0:MACRO_LIMIT-1];

  // pulses and reads, left for the checker at the next falling edge
  mark_t clk_pulses [$];
  mark_t pclk_pulses [$];
  mark_t reads [$];

  function automatic longint picoseconds(realtime now_ns);
    return longint'(now_ns * 1000.0);
  endfunction

  // drop the bench top, the dut and the last levels from an instance path
  // A flattened design prints each former path as one escaped name, so the
  // backslash and the closing space are removed first.
  function automatic string design_path(string path, int levels);
    string text;
    int start;
    int cut;
    text = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ") text = {text, path.substr(index, index)};
    start = 0;
    for (int index = 0; index + 4 < text.len(); index++)
      if (text.substr(index, index + 4) == ".dut.") begin
        start = index + 5;
        break;
      end
    cut = text.len();
    for (int index = text.len() - 1; index >= start && levels > 0; index--)
      if (text[index] == ".") begin
        cut = index;
        levels--;
      end
    return text.substr(start, cut - 1);
  endfunction

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic gate_kind_t kind_of(string name);
    case (name)
      "u_pursuit_ctrl.u_peak.u_gate_best": return GATE_BEST;
      "u_capture.u_gate_sample":           return GATE_SAMPLE;
      "u_capture.u_gate_pair":             return GATE_PAIR;
      "u_mbist_ctrl.u_gate_bist":          return GATE_BIST;
      "u_tap_link.u_gate_link":            return GATE_LINK;
      "u_pursuit_ctrl.u_gate_sequence":    return GATE_SEQUENCE;
      "u_pursuit_ctrl.u_hub_gate":         return GATE_HUB;
      "u_cdc_handshake.u_gate_request":    return GATE_REQUEST;
      "u_cdc_handshake.u_gate_command":    return GATE_COMMAND;
      "u_cdc_handshake.u_gate_answer":     return GATE_ANSWER;
      default:                             return ends_with(name, ".u_read_gate") ? GATE_READ : GATE_OTHER;
    endcase
  endfunction

  function automatic int register_gate(string path);
    int index;
    index = gate_count;
    gate_count++;
    if (index >= GATE_LIMIT) return -1;
    gate_name[index] = design_path(path, 2);
    gate_kind[index] = kind_of(gate_name[index]);
    gate_macro[index] = -1;
    return index;
  endfunction

  function automatic int register_macro(string path, int width, int depth);
    int index;
    index = macro_count;
    macro_count++;
    if (index >= MACRO_LIMIT) return -1;
    macro_wrapper[index] = design_path(path, 3);
    macro_bank[index] = width == 64 && depth == 64;
    return index;
  endfunction

  // queue a pulse for the checker of its clock domain
  function automatic void note_pulse(int index, realtime now_ns);
    mark_t mark;
    if (index < 0 || gate_kind[index] == GATE_OTHER) return;
    mark.index = index;
    mark.stamp = picoseconds(now_ns);
    if (gate_kind[index] == GATE_REQUEST) pclk_pulses.push_back(mark);
    else clk_pulses.push_back(mark);
  endfunction

  function automatic void note_read(int index, realtime now_ns);
    mark_t mark;
    if (index < 0) return;
    mark.index = index;
    mark.stamp = picoseconds(now_ns);
    reads.push_back(mark);
  endfunction

endpackage

// Watch on each clock gate cell
module gate_watch_cell (
  input logic test_enable,
  input logic gated
);

  import gate_watch_pkg::*;

  int index;

  initial index = register_gate($sformatf("%m"));

  // Leave out pulses with the test enable high, because scan opens every gate.
  always @(posedge gated) begin
    if (test_enable !== 1'b1) note_pulse(index, $realtime);
  end

endmodule

// Watch on each SRAM array
module gate_watch_sram #(
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input logic clock,
  input logic men,
  input logic ren,
  input logic bist_men,
  input logic bist_ren
);

  import gate_watch_pkg::*;

  int index;

  initial index = register_macro($sformatf("%m"), WIDTH, 2 ** ADDR_WIDTH);

  // note a functional or BIST read, the read condition of the wrapper
  always @(posedge clock) begin
    if ((men === 1'b1 && ren === 1'b1) || (bist_men === 1'b1 && bist_ren === 1'b1)) note_read(index, $realtime);
  end

endmodule

// Checker at the top of the design
module gate_watch_core (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic smp_valid,
  input logic tap_valid,
  input logic apb_sel,
  input logic apb_ready,
  input logic mbist_en
);

  import gate_watch_pkg::*;

  localparam int DEPTH = 8;
  localparam int CENSUS_EDGE = 2;
  localparam int ARMED_EDGE = 8;
  localparam int SRAM_MACROS = 14;
  localparam int BANK_MACROS = 8;

  // A read sampled at edge n reaches the read register at n + 1, the residual at
  // n + 2, the slice's candidate at n + 3, the compare's copy at n + 4 and the
  // four-way result at n + 5, so the running best can load at n + 6 at the earliest.
  localparam int CANDIDATE_EDGES = 6;

  bit enabled = 1'b0;
  bit census_passed = 1'b0;
  int checked = 0;
  int hub = -1;

  // clk edges and the ports sampled at each
  longint edges = 0;
  longint stamp [0:DEPTH-1];
  bit sample_valid [0:DEPTH-1];
  bit list_valid [0:DEPTH-1];
  bit reset_low [0:DEPTH-1];
  bit bist_on [0:DEPTH-1];
  bit bank_read [0:DEPTH-1];

  // pulses and reads at this edge and the one before
  bit pulse_now [0:GATE_LIMIT-1];
  bit pulse_before [0:GATE_LIMIT-1];
  bit read_now [0:MACRO_LIMIT-1];
  bit read_before [0:MACRO_LIMIT-1];

  longint requests = 0;
  longint commands = 0;
  longint answers = 0;

  // pclk edges and the ports sampled at the last
  longint pclk_edges = 0;
  longint pclk_stamp = 0;
  bit apb_selected = 1'b0;
  bit apb_answered = 1'b0;
  bit [2:0] apb_reset_low = 3'b000;
  bit request_free = 1'b1;

  initial begin
    enabled = $test$plusargs("gate_watch");
    if (!enabled) saluda_tb.note("no +gate_watch, so the clock gates are not checked");
    foreach (pulse_now[index]) begin
      pulse_now[index] = 1'b0;
      pulse_before[index] = 1'b0;
    end
    foreach (read_now[index]) begin
      read_now[index] = 1'b0;
      read_before[index] = 1'b0;
    end
  end

  function automatic int slot(longint edge_number);
    return int'(edge_number % DEPTH);
  endfunction

  // The core reset reaches the gates through a two-edge synchronizer, so it
  // counts for two edges after rst_n rises.
  function automatic bit in_reset(longint edge_number);
    return reset_low[slot(edge_number)] || reset_low[slot(edge_number - 1)] || reset_low[slot(edge_number - 2)];
  endfunction

  function automatic void complain(string text);
    saluda_tb.fail($sformatf("gate watch: %s", text));
  endfunction

  // pair read gates with their arrays and count the gates of each rule
  function automatic void census();
    int found [gate_kind_t];
    int banks;
    string missing;
    if (gate_count > GATE_LIMIT || macro_count > MACRO_LIMIT) begin
      complain($sformatf("%0d gates and %0d SRAM arrays, more than the watch holds", gate_count, macro_count));
      return;
    end
    for (int gate = 0; gate < gate_count; gate++) begin
      if (gate_kind[gate] == GATE_READ) begin
        for (int macro = 0; macro < macro_count; macro++)
          if ({macro_wrapper[macro], ".u_read_gate"} == gate_name[gate]) gate_macro[gate] = macro;
        if (gate_macro[gate] < 0) gate_kind[gate] = GATE_OTHER;
      end
      if (gate_kind[gate] == GATE_HUB) hub = gate;
      if (found.exists(gate_kind[gate])) found[gate_kind[gate]]++;
      else found[gate_kind[gate]] = 1;
    end
    banks = 0;
    for (int macro = 0; macro < macro_count; macro++)
      if (macro_bank[macro]) banks++;
    missing = "";
    if (macro_count != SRAM_MACROS || banks != BANK_MACROS)
      missing = $sformatf("%s %0d SRAM arrays with %0d banks;", missing, macro_count, banks);
    if (!found.exists(GATE_READ) || found[GATE_READ] != SRAM_MACROS)
      missing = $sformatf("%s %0d SRAM read gates;", missing, found.exists(GATE_READ) ? found[GATE_READ] : 0);
    for (gate_kind_t kind = GATE_BEST; kind <= GATE_ANSWER; kind = gate_kind_t'(kind + 1))
      if (!found.exists(kind) || found[kind] != 1) missing = $sformatf("%s %0d of %s;", missing, found.exists(kind) ? found[kind] : 0, kind.name());
    if (missing != "") begin
      complain($sformatf("the design does not match the watch:%s", missing));
      return;
    end
    checked = gate_count - found[GATE_OTHER] - found[GATE_HUB];
    census_passed = 1'b1;
    saluda_tb.note($sformatf("gate watch on %0d of %0d clock gates, %0d of them SRAM read gates", checked, gate_count, found[GATE_READ]));
  endfunction

  // check the pulses of edge n, or of n - 1 where a rule looks one edge ahead
  function automatic void check_edge(longint n);
    int now;
    int previous;
    now = slot(n);
    previous = slot(n - 1);
    for (int gate = 0; gate < gate_count; gate++) begin
      case (gate_kind[gate])
        GATE_READ:
          if (pulse_now[gate] && !read_before[gate_macro[gate]])
            complain($sformatf("%s pulsed with no read of its SRAM at the edge before", gate_name[gate]));
        GATE_BEST:
          if (pulse_now[gate] && !bank_read[slot(n - CANDIDATE_EDGES)])
            complain($sformatf("%s pulsed with no valid candidate (no bank read %0d edges before)", gate_name[gate], CANDIDATE_EDGES));
        GATE_SAMPLE:
          if (pulse_now[gate] && !sample_valid[now])
            complain($sformatf("%s pulsed with smp_valid low", gate_name[gate]));
        GATE_PAIR:
          if (pulse_now[gate] && !sample_valid[previous])
            complain($sformatf("%s pulsed with no sample strobe (smp_valid low at the edge before)", gate_name[gate]));
        GATE_BIST:
          if (pulse_now[gate] && !bist_on[now] && !in_reset(n))
            complain($sformatf("%s pulsed with mbist_en low and no reset", gate_name[gate]));
        GATE_LINK:
          if (pulse_before[gate] && !list_valid[previous] && !list_valid[now] && !in_reset(n - 1))
            complain($sformatf("%s pulsed with no list sent, tap_valid low on both sides of the edge", gate_name[gate]));
        GATE_SEQUENCE:
          if (pulse_before[gate] && !pulse_before[hub] && !pulse_now[hub] && !in_reset(n - 1))
            complain($sformatf("%s pulsed outside the pursuit and its start", gate_name[gate]));
        GATE_COMMAND:
          if (pulse_now[gate]) begin
            commands++;
            if (commands > requests)
              complain($sformatf("%s pulsed for %0d commands after %0d APB requests", gate_name[gate], commands, requests));
          end
        default: ;
      endcase
    end

    // count answers once the commands of this edge are in
    for (int gate = 0; gate < gate_count; gate++)
      if (gate_kind[gate] == GATE_ANSWER && pulse_now[gate]) begin
        answers++;
        if (answers > commands)
          complain($sformatf("%s pulsed for %0d answers after %0d commands", gate_name[gate], answers, commands));
      end
  endfunction

  // sample the ports at each clk edge
  always @(posedge clk) begin
    edges++;
    stamp[slot(edges)] = picoseconds($realtime);
    sample_valid[slot(edges)] = smp_valid === 1'b1;
    list_valid[slot(edges)] = tap_valid === 1'b1;
    reset_low[slot(edges)] = rst_n !== 1'b1;
    bist_on[slot(edges)] = mbist_en === 1'b1;
  end

  // collect the edge's pulses and reads, and check them half a cycle later
  always @(negedge clk) begin
    mark_t mark;
    bit armed;
    if (enabled && edges == CENSUS_EDGE) census();
    armed = enabled && census_passed && edges >= ARMED_EDGE;

    for (int gate = 0; gate < gate_count && gate < GATE_LIMIT; gate++) begin
      pulse_before[gate] = pulse_now[gate];
      pulse_now[gate] = 1'b0;
    end
    for (int macro = 0; macro < macro_count && macro < MACRO_LIMIT; macro++) begin
      read_before[macro] = read_now[macro];
      read_now[macro] = 1'b0;
    end
    bank_read[slot(edges)] = 1'b0;

    while (reads.size() > 0) begin
      mark = reads.pop_front();
      if (mark.stamp != stamp[slot(edges)]) begin
        if (armed) complain($sformatf("SRAM %s read away from a clk edge", macro_wrapper[mark.index]));
      end else begin
        read_now[mark.index] = 1'b1;
        if (macro_bank[mark.index]) bank_read[slot(edges)] = 1'b1;
      end
    end

    while (clk_pulses.size() > 0) begin
      mark = clk_pulses.pop_front();
      if (mark.stamp != stamp[slot(edges)]) begin
        if (armed) complain($sformatf("%s pulsed away from a clk edge", gate_name[mark.index]));
      end else begin
        pulse_now[mark.index] = 1'b1;
      end
    end

    if (armed) check_edge(edges);
  end

  // sample the APB ports at each pclk edge
  always @(posedge pclk) begin
    pclk_edges++;
    pclk_stamp = picoseconds($realtime);
    apb_selected = apb_sel === 1'b1;
    apb_answered = apb_ready === 1'b1;
    apb_reset_low = {apb_reset_low[1:0], presetn !== 1'b1};
  end

  // A request is the first edge of a transfer with apb_sel high and apb_ready
  // low. A new one is free after apb_ready or the APB reset, which the slave
  // sees for two edges more through its synchronizer.
  always @(negedge pclk) begin
    mark_t mark;
    bit pulsed;
    bit armed;
    armed = enabled && census_passed && pclk_edges >= ARMED_EDGE;
    pulsed = 1'b0;
    while (pclk_pulses.size() > 0) begin
      mark = pclk_pulses.pop_front();
      if (mark.stamp != pclk_stamp) begin
        if (armed) complain($sformatf("%s pulsed away from a pclk edge", gate_name[mark.index]));
      end else if (census_passed) begin
        pulsed = 1'b1;
        requests++;
        if (armed && (!apb_selected || apb_answered || !(request_free || apb_reset_low != 3'b000)))
          complain($sformatf("%s pulsed outside the first edge of an APB transfer (apb_sel %b, apb_ready %b)",
                             gate_name[mark.index], apb_selected, apb_answered));
      end
    end
    if (pulsed) request_free = 1'b0;
    if (apb_answered || apb_reset_low != 3'b000) request_free = 1'b1;
  end

endmodule

bind sg13g2_slgcp_1 gate_watch_cell u_gate_watch (
  .test_enable (SCE),
  .gated       (GCLK)
);

bind SRAM_1P_behavioral_bm_bist gate_watch_sram #(
  .WIDTH      (P_DATA_WIDTH),
  .ADDR_WIDTH (P_ADDR_WIDTH)
) u_gate_watch (
  .clock    (A_CLK),
  .men      (A_MEN),
  .ren      (A_REN),
  .bist_men (A_BIST_MEN),
  .bist_ren (A_BIST_REN)
);

bind saluda gate_watch_core u_gate_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .pclk      (pclk),
  .presetn   (presetn),
  .smp_valid (smp_valid),
  .tap_valid (tap_valid),
  .apb_sel   (apb_sel),
  .apb_ready (apb_ready),
  .mbist_en  (mbist_en)
);
