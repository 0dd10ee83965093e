// Clock gate watch for the testbench

// The watch is bound into the kit's clock gate cell, the SRAM array model and
// the top module, whose names are the same in the RTL, in flattened RTL and in
// netlists. A flattened design keeps no other names, so every rule is stated
// on gated clocks, SRAM pins and ports alone. Runs check only with +gate_watch.
// The clock tree may split a gate into copies (cell u_cell_clone1, 2 and so
// on), and each copy is held to its gate's rule.
package gate_watch_pkg;

  typedef enum int {
    GATE_OTHER,
    GATE_READ,
    GATE_MACRO,
    GATE_STORE_READ,
    GATE_BEST,
    GATE_SAMPLE,
    GATE_PAIR,
    GATE_BIST,
    GATE_LINK,
    GATE_SEQUENCE,
    GATE_HUB,
    GATE_PICK,
    GATE_SLICE,
    GATE_ENTRY,
    GATE_FEED,
    GATE_LANE,
    GATE_RESULT,
    GATE_HEAD,
    GATE_COUNT,
    GATE_FRAME,
    GATE_UPDATE,
    GATE_SETTINGS,
    GATE_REQUEST,
    GATE_COMMAND,
    GATE_ANSWER
  } gate_kind_t;

  typedef enum int {
    MACRO_STORE,
    MACRO_SET_A,
    MACRO_SET_B,
    MACRO_TABLE
  } macro_role_t;

  // array events at one edge
  typedef struct packed {
    bit access;
    bit read;
    bit functional_read;
    bit functional_write;
  } array_event_t;

  typedef struct {
    int index;
    longint stamp;
    array_event_t what;
  } mark_t;

  localparam int GATE_LIMIT = 256;
  localparam int MACRO_LIMIT = 16;

  // gate cells and SRAM arrays in elaboration order
  // gate_name is the gate whose rule applies, gate_label the cell in messages,
  // and gate_copy 0 for the gate's own cell, k for copy k and -1 for a cell
  // of another name.
  int gate_count = 0;
  string gate_name [0:GATE_LIMIT-1];
  string gate_label [0:GATE_LIMIT-1];
  int gate_copy [0:GATE_LIMIT-1];
  int gate_original [0:GATE_LIMIT-1];
  gate_kind_t gate_kind [0:GATE_LIMIT-1];
  int gate_macro [0:GATE_LIMIT-1];
  int gate_number [0:GATE_LIMIT-1];

  int macro_count = 0;
  string macro_wrapper [0:MACRO_LIMIT-1];
  bit macro_bank [0:MACRO_LIMIT-1];
  macro_role_t macro_role [0:MACRO_LIMIT-1];
  int macro_slice [0:MACRO_LIMIT-1];

  // pulses and array events, left for the checker at the next falling edge
  mark_t clk_pulses [$];
  mark_t pclk_pulses [$];
  mark_t accesses [$];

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

  function automatic bit starts_with(string text, string head);
    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
  endfunction

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic string last_level(string path);
    for (int index = path.len() - 1; index >= 0; index--)
      if (path[index] == ".") return path.substr(index + 1, path.len() - 1);
    return path;
  endfunction

  // 0 for the gate's cell, k for its copy u_cell_clone<k>, -1 for another name
  function automatic int copy_number(string instance_name);
    string head;
    string tail;
    head = "u_cell_clone";
    if (instance_name == "u_cell") return 0;
    if (!starts_with(instance_name, head) || instance_name.len() == head.len()) return -1;
    tail = instance_name.substr(head.len(), instance_name.len() - 1);
    for (int index = 0; index < tail.len(); index++)
      if (tail[index] < "0" || tail[index] > "9") return -1;
    return tail.atoi() > 0 ? tail.atoi() : -1;
  endfunction

  // the number in the first brackets of a name, or -1
  function automatic int bracket_number(string name);
    int value;
    value = -1;
    for (int index = 0; index < name.len(); index++) begin
      if (value < 0 && name[index] == "[") value = 0;
      else if (value >= 0 && name[index] == "]") return value;
      else if (value >= 0 && name[index] >= "0" && name[index] <= "9") value = value * 10 + int'(name[index] - "0");
    end
    return -1;
  endfunction

  // the digits that end a name, or -1
  function automatic int trailing_number(string name);
    int start;
    start = name.len();
    while (start > 0 && name[start - 1] >= "0" && name[start - 1] <= "9") start--;
    return start == name.len() ? -1 : name.substr(start, name.len() - 1).atoi();
  endfunction

  function automatic gate_kind_t kind_of(string name);
    case (name)
      "u_header_store.u_read_gate":        return GATE_STORE_READ;
      "u_lane_array.u_gate_feed":          return GATE_FEED;
      "u_pursuit_ctrl.u_peak.u_gate_best": return GATE_BEST;
      "u_pursuit_ctrl.u_hub_gate":         return GATE_HUB;
      "u_pursuit_ctrl.u_gate_sequence":    return GATE_SEQUENCE;
      "u_pursuit_ctrl.u_gate_pick":        return GATE_PICK;
      "u_capture.u_gate_sample":           return GATE_SAMPLE;
      "u_capture.u_gate_pair":             return GATE_PAIR;
      "u_tracking.u_gate_sample":          return GATE_COUNT;
      "u_tracking.u_gate_frame":           return GATE_FRAME;
      "u_tracking.u_gate_update":          return GATE_UPDATE;
      "u_config_regs.u_gate_command":      return GATE_SETTINGS;
      "u_mbist_ctrl.u_gate_bist":          return GATE_BIST;
      "u_tap_link.u_gate_link":            return GATE_LINK;
      "u_cdc_handshake.u_gate_request":    return GATE_REQUEST;
      "u_cdc_handshake.u_gate_command":    return GATE_COMMAND;
      "u_cdc_handshake.u_gate_answer":     return GATE_ANSWER;
      default: ;
    endcase
    if (starts_with(name, "u_lane_array.g_group[") && ends_with(name, ".u_gate_lane")) return GATE_LANE;
    if (starts_with(name, "u_lane_array.g_group[") && ends_with(name, ".u_gate_result")) return GATE_RESULT;
    if (starts_with(name, "u_profile_writeback.g_head[") && ends_with(name, ".u_gate_head")) return GATE_HEAD;
    if (starts_with(name, "u_pursuit_ctrl.g_slice[") && ends_with(name, ".u_slice.u_gate")) return GATE_SLICE;
    if (starts_with(name, "u_pursuit_ctrl.u_list.g_entry[") && ends_with(name, ".u_gate")) return GATE_ENTRY;
    if (ends_with(name, ".u_read_gate")) return GATE_READ;
    if (ends_with(name, ".u_gate")) return GATE_MACRO;
    return GATE_OTHER;
  endfunction

  function automatic int register_gate(string path);
    int index;
    index = gate_count;
    gate_count++;
    if (index >= GATE_LIMIT) return -1;
    gate_name[index] = design_path(path, 2);
    gate_copy[index] = copy_number(last_level(design_path(path, 1)));
    if (gate_copy[index] == 0) gate_label[index] = gate_name[index];
    else if (gate_copy[index] > 0) gate_label[index] = $sformatf("%s (copy %0d)", gate_name[index], gate_copy[index]);
    else gate_label[index] = design_path(path, 1);
    gate_kind[index] = gate_copy[index] < 0 ? GATE_OTHER : kind_of(gate_name[index]);
    gate_macro[index] = -1;
    gate_original[index] = -1;
    gate_number[index] = bracket_number(gate_name[index]);
    return index;
  endfunction

  function automatic int register_macro(string path, int width, int depth);
    int index;
    string last;
    index = macro_count;
    macro_count++;
    if (index >= MACRO_LIMIT) return -1;
    macro_wrapper[index] = design_path(path, 3);
    macro_bank[index] = width == 64 && depth == 64;
    last = last_level(macro_wrapper[index]);
    macro_slice[index] = trailing_number(last);
    if (starts_with(last, "u_ca")) macro_role[index] = MACRO_SET_A;
    else if (starts_with(last, "u_cb")) macro_role[index] = MACRO_SET_B;
    else if (starts_with(last, "u_hs")) macro_role[index] = MACRO_STORE;
    else macro_role[index] = MACRO_TABLE;
    return index;
  endfunction

  // queue a pulse for the checker of its clock domain
  function automatic void note_pulse(int index, realtime now_ns);
    mark_t mark;
    if (index < 0 || gate_kind[index] == GATE_OTHER) return;
    mark.index = index;
    mark.stamp = picoseconds(now_ns);
    mark.what = '0;
    if (gate_kind[index] == GATE_REQUEST) pclk_pulses.push_back(mark);
    else clk_pulses.push_back(mark);
  endfunction

  function automatic void note_access(int index, realtime now_ns, array_event_t what);
    mark_t mark;
    if (index < 0) return;
    mark.index = index;
    mark.stamp = picoseconds(now_ns);
    mark.what = what;
    accesses.push_back(mark);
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
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_ren
);

  import gate_watch_pkg::*;

  int index;

  initial index = register_macro($sformatf("%m"), WIDTH, 2 ** ADDR_WIDTH);

  // note each access of either port
  always @(posedge clock) begin
    array_event_t what;
    what.access = men === 1'b1 || bist_men === 1'b1;
    what.read = (men === 1'b1 && ren === 1'b1) || (bist_men === 1'b1 && bist_ren === 1'b1);
    what.functional_read = men === 1'b1 && ren === 1'b1;
    what.functional_write = men === 1'b1 && wen === 1'b1;
    if (what != '0) note_access(index, $realtime, what);
  end

endmodule

// Checker at the top of the design
module gate_watch_core (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        smp_valid,
  input logic        tap_valid,
  input logic        tap_ready,
  input logic        tap_last,
  input logic [63:0] tap_data,
  input logic        apb_sel,
  input logic        apb_write,
  input logic [11:0] apb_addr,
  input logic [31:0] apb_wdata,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic        mbist_en,
  input logic        mbist_done
);

  import gate_watch_pkg::*;

  localparam int DEPTH = 64;
  localparam int CENSUS_EDGE = 2;
  localparam int ARMED_EDGE = 8;
  localparam int SRAM_MACROS = 14;
  localparam int BANK_MACROS = 8;
  localparam int STORE_MACROS = 4;
  localparam int SLICES = 4;
  localparam int ENTRIES = 16;
  localparam int LAGS = 256;
  localparam int PASS_READS = 384;
  localparam int PROFILE_WORDS = LAGS / SLICES;
  localparam logic [9:0] CTRL_WORD = 10'h001;

  // Rules that need later edges run this many edges behind the clock.
  localparam int LATE_EDGES = 16;
  localparam int LATE_ARMED_EDGE = ARMED_EDGE + LATE_EDGES;

  // A read sampled at edge n reaches the read register at n + 1, the residual at
  // n + 2, the slice's candidate at n + 3, the compare's copy at n + 4 and the
  // four-way result at n + 5, so the running best can load at n + 6 at the earliest.
  localparam int CANDIDATE_EDGES = 6;

  // A header-store read at edge n reaches the wrapper's read register at n + 1,
  // the store's at n + 2, the feed's sums at n + 3, the chip window and the group
  // copies at n + 4 and the accumulators at n + 5.
  localparam int STORE_EDGES = 2;
  localparam int FEED_EDGES = 3;
  localparam int LANE_EDGES = 4;

  // A result at lanes 0 to 3 after edge n passes the head's fetch, input, order
  // and average stages and is written into set A at n + 5.
  localparam int DRAIN_EDGES = 5;

  // The pick loads 7 edges after a pass's last bank read and 2 after the profile's
  // last write, and the tap list's entry 3 edges after the pick.
  localparam int DECISION_EDGES = 7;
  localparam int START_EDGES = 2;
  localparam int ENTRY_EDGES = DECISION_EDGES + 3;

  // The hub gate opens 3 edges after the profile's last write and shuts 2 edges
  // before the list's header word shows on the link. The slices follow one edge later.
  localparam int HUB_OPEN_EDGES = 3;
  localparam int HUB_SHUT_EDGES = 2;

  // The correlation's first read follows the frame's copies by 2 edges, and the
  // list's header word follows the header's update by 2 edges.
  localparam int FRAME_EDGES = 2;
  localparam int LIST_EDGES = 2;

  // ports sampled at each clk edge
  typedef struct packed {
    bit       reset_low;
    bit       sample_valid;
    bit       list_valid;
    bit       list_end;
    bit [4:0] list_taps;
    bit       bist_on;
    bit       bist_done;
    bit       enable_off;
  } port_sample_t;

  // what the arrays did at each clk edge, and where the frame stands
  typedef struct packed {
    bit       bank_read;
    bit       store_read;
    bit       final_pass;
    bit       candidate_read;
    bit [3:0] profile_write;
    bit       pursuit;
  } edge_event_t;

  bit enabled = 1'b0;
  bit census_passed = 1'b0;
  int copies = 0;
  int hub = -1;
  int handshake_command = -1;
  int groups = 0;
  int passes = 0;
  int final_groups = 0;

  // clk edges with their ports, pulses and array events
  longint edges = 0;
  longint stamp [0:DEPTH-1];
  port_sample_t port [0:DEPTH-1];
  edge_event_t event_at [0:DEPTH-1];
  bit [GATE_LIMIT-1:0] pulse_at [0:DEPTH-1];
  bit [MACRO_LIMIT-1:0] read_at [0:DEPTH-1];
  bit [MACRO_LIMIT-1:0] access_at [0:DEPTH-1];
  bit [MACRO_LIMIT-1:0] functional_read;
  bit [MACRO_LIMIT-1:0] functional_write;

  // APB requests of the request gate, and pulses of each handshake cell
  longint requests = 0;
  longint handshake_pulses [0:GATE_LIMIT-1];

  // pulses of each cell that the armed watch took in
  longint pulses_seen [0:GATE_LIMIT-1];

  // the correlation's read run and the frame's phase
  int store_run = 0;
  int profile_writes = 0;
  bit pursuit_open = 1'b0;

  // tap-list entries loaded in the pursuit that the late rules are in
  bit entries_open = 1'b0;
  bit [ENTRIES-1:0] entries_loaded = '0;

  // pclk edges and the ports sampled at the last
  longint pclk_edges = 0;
  longint pclk_stamp = 0;
  bit apb_selected = 1'b0;
  bit apb_answered = 1'b0;
  bit apb_writing = 1'b0;
  bit apb_to_ctrl = 1'b0;
  bit apb_set = 1'b0;
  bit apb_refused = 1'b0;
  bit [2:0] apb_reset_low = 3'b000;
  bit request_free = 1'b1;

  // CTRL.ENABLE as far as the APB transfers show it
  bit enable_on = 1'b0;
  bit ctrl_pending = 1'b0;
  bit ctrl_value = 1'b0;

  initial begin
    enabled = $test$plusargs("gate_watch");
    if (!enabled) saluda_tb.note("no +gate_watch, so the clock gates are not checked");
    foreach (stamp[index]) begin
      stamp[index] = 0;
      port[index] = '0;
      event_at[index] = '0;
      pulse_at[index] = '0;
      read_at[index] = '0;
      access_at[index] = '0;
    end
  end

  function automatic int slot(longint edge_number);
    return int'((edge_number % DEPTH + DEPTH) % DEPTH);
  endfunction

  function automatic bit pulsed(int gate, longint edge_number);
    return gate >= 0 && pulse_at[slot(edge_number)][gate];
  endfunction

  // The core reset reaches the gates through a two-edge synchronizer, so it
  // counts for two edges after rst_n rises.
  function automatic bit in_reset(longint edge_number);
    return port[slot(edge_number)].reset_low || port[slot(edge_number - 1)].reset_low || port[slot(edge_number - 2)].reset_low;
  endfunction

  // a core reset anywhere from two edges before the first to the last
  function automatic bit reset_within(longint first, longint last);
    for (longint edge_number = first - 2; edge_number <= last; edge_number++)
      if (port[slot(edge_number)].reset_low) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit list_starts(longint edge_number);
    return port[slot(edge_number)].list_valid && !port[slot(edge_number - 1)].list_valid;
  endfunction

  // the pass's last candidate read in the pursuit
  function automatic bit last_read(longint edge_number);
    return event_at[slot(edge_number)].candidate_read && !event_at[slot(edge_number + 1)].candidate_read
           && event_at[slot(edge_number)].pursuit;
  endfunction

  // a header-store read that feeds lane group g
  function automatic bit feeds_group(longint edge_number, int group);
    edge_event_t happened;
    happened = event_at[slot(edge_number)];
    return happened.store_read && (group < final_groups || !happened.final_pass);
  endfunction

  function automatic void complain(string text);
    saluda_tb.fail($sformatf("gate watch: %s", text));
  endfunction

  function automatic int expected_count(gate_kind_t kind);
    case (kind)
      GATE_READ, GATE_MACRO:     return SRAM_MACROS;
      GATE_LANE, GATE_RESULT:    return groups;
      GATE_HEAD, GATE_SLICE:     return SLICES;
      GATE_ENTRY:                return ENTRIES;
      default:                   return 1;
    endcase
  endfunction

  function automatic int number_limit(gate_kind_t kind);
    case (kind)
      GATE_LANE, GATE_RESULT: return groups;
      GATE_HEAD, GATE_SLICE:  return SLICES;
      GATE_ENTRY:             return ENTRIES;
      default:                return 0;
    endcase
  endfunction

  // pair gates with their arrays and count the gates of each rule
  function automatic void census();
    int found [gate_kind_t];
    bit [ENTRIES-1:0] numbers [gate_kind_t];
    int banks;
    int stores;
    int limit;
    string missing;
    string unmapped;
    if (gate_count > GATE_LIMIT || macro_count > MACRO_LIMIT) begin
      complain($sformatf("%0d gates and %0d SRAM arrays, more than the watch holds", gate_count, macro_count));
      return;
    end
    for (int gate = 0; gate < gate_count; gate++) begin
      if (gate_kind[gate] == GATE_READ || gate_kind[gate] == GATE_MACRO) begin
        for (int macro = 0; macro < macro_count; macro++)
          if ({macro_wrapper[macro], gate_kind[gate] == GATE_READ ? ".u_read_gate" : ".u_gate"} == gate_name[gate])
            gate_macro[gate] = macro;
        if (gate_macro[gate] < 0) gate_kind[gate] = GATE_OTHER;
      end
      if (gate_copy[gate] != 0) continue;
      if (gate_kind[gate] == GATE_HUB) hub = gate;
      if (gate_kind[gate] == GATE_COMMAND) handshake_command = gate;
      if (found.exists(gate_kind[gate])) found[gate_kind[gate]]++;
      else found[gate_kind[gate]] = 1;
    end

    // A copy counts only beside its gate's own cell.
    unmapped = "";
    copies = 0;
    for (int gate = 0; gate < gate_count; gate++) begin
      bit paired;
      paired = gate_kind[gate] != GATE_OTHER && gate_copy[gate] >= 0;
      if (paired && gate_copy[gate] > 0) begin
        paired = 1'b0;
        for (int other = 0; other < gate_count; other++)
          if (gate_copy[other] == 0 && gate_name[other] == gate_name[gate]) begin
            paired = 1'b1;
            gate_original[gate] = other;
          end
        if (paired) copies++;
      end
      if (!paired) unmapped = {unmapped, " ", gate_label[gate]};
    end
    groups = found.exists(GATE_LANE) ? found[GATE_LANE] : 0;
    passes = groups > 0 ? (LAGS + 4 * groups - 1) / (4 * groups) : 0;
    final_groups = groups > 0 ? (LAGS - (passes - 1) * 4 * groups) / 4 : 0;

    missing = "";
    banks = 0;
    stores = 0;
    for (int macro = 0; macro < macro_count; macro++) begin
      if (macro_bank[macro]) banks++;
      if (macro_role[macro] == MACRO_STORE) stores++;
      if ((macro_role[macro] == MACRO_SET_A || macro_role[macro] == MACRO_SET_B) && (macro_slice[macro] < 0 || macro_slice[macro] >= SLICES))
        missing = $sformatf("%s bank %s has no slice;", missing, macro_wrapper[macro]);
    end
    if (macro_count != SRAM_MACROS || banks != BANK_MACROS || stores != STORE_MACROS)
      missing = $sformatf("%s %0d SRAM arrays with %0d banks and %0d header-store macros;", missing, macro_count, banks, stores);
    if (!(4 * groups inside {24, 28, 32, 40}))
      missing = $sformatf("%s %0d lane groups;", missing, groups);
    for (gate_kind_t kind = GATE_READ; kind <= GATE_ANSWER; kind = gate_kind_t'(kind + 1))
      if (!found.exists(kind) || found[kind] != expected_count(kind))
        missing = $sformatf("%s %0d of %s;", missing, found.exists(kind) ? found[kind] : 0, kind.name());
    if (unmapped != "")
      missing = $sformatf("%s clock gate cells that no rule covers:%s;", missing, unmapped);

    // every numbered gate once, from 0 up
    for (int gate = 0; gate < gate_count; gate++) begin
      limit = number_limit(gate_kind[gate]);
      if (limit == 0 || gate_copy[gate] != 0) continue;
      if (!numbers.exists(gate_kind[gate])) numbers[gate_kind[gate]] = '0;
      if (gate_number[gate] < 0 || gate_number[gate] >= limit || numbers[gate_kind[gate]][gate_number[gate]])
        missing = $sformatf("%s %s out of place;", missing, gate_name[gate]);
      else numbers[gate_kind[gate]][gate_number[gate]] = 1'b1;
    end

    if (missing != "") begin
      complain($sformatf("the design does not match the watch:%s", missing));
      return;
    end
    census_passed = 1'b1;
    saluda_tb.note($sformatf("gate watch on %0d clock gate cells, %0d gates and %0d copies, %0d lane groups of %0d passes",
                             gate_count, gate_count - copies, copies, groups, passes));
  endfunction

  // record the arrays' events of edge n and follow the frame through them
  function automatic void follow_edge(longint n);
    edge_event_t happened;
    bit [3:0] set_a_write;
    int now;
    now = slot(n);
    happened = '0;
    set_a_write = '0;
    for (int macro = 0; macro < macro_count && macro < MACRO_LIMIT; macro++) begin
      if (macro_bank[macro] && read_at[now][macro]) happened.bank_read = 1'b1;
      case (macro_role[macro])
        MACRO_STORE: if (functional_read[macro]) happened.store_read = 1'b1;
        MACRO_SET_A: begin
          if (functional_read[macro]) happened.candidate_read = 1'b1;
          if (functional_write[macro]) set_a_write[macro_slice[macro]] = 1'b1;
        end
        MACRO_SET_B: if (functional_read[macro]) happened.candidate_read = 1'b1;
        default: ;
      endcase
    end

    // count the correlation's reads in passes
    if (happened.store_read) begin
      store_run = event_at[slot(n - 1)].store_read ? store_run + 1 : 0;
      happened.final_pass = store_run / PASS_READS == passes - 1;
    end

    // The pursuit owns the banks from the profile's last write to the list's start.
    if (!pursuit_open) happened.profile_write = set_a_write;
    if (happened.profile_write != '0) begin
      profile_writes++;
      if (profile_writes == PROFILE_WORDS) begin
        pursuit_open = 1'b1;
        profile_writes = 0;
      end
    end
    if (list_starts(n)) pursuit_open = 1'b0;
    if (port[now].reset_low) begin
      pursuit_open = 1'b0;
      profile_writes = 0;
      store_run = 0;
    end
    happened.pursuit = pursuit_open;
    event_at[now] = happened;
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
          if (pulsed(gate, n) && !read_at[previous][gate_macro[gate]])
            complain($sformatf("%s pulsed with no read of its SRAM at the edge before", gate_label[gate]));
        GATE_MACRO:
          if (pulsed(gate, n) && !access_at[now][gate_macro[gate]] && !(port[now].bist_on && !port[now].bist_done))
            complain($sformatf("%s pulsed with its SRAM idle and no BIST running", gate_label[gate]));
        GATE_BEST:
          if (pulsed(gate, n) && !event_at[slot(n - CANDIDATE_EDGES)].bank_read)
            complain($sformatf("%s pulsed with no valid candidate (no bank read %0d edges before)", gate_label[gate], CANDIDATE_EDGES));
        GATE_SAMPLE:
          if (pulsed(gate, n) && !port[now].sample_valid)
            complain($sformatf("%s pulsed with smp_valid low", gate_label[gate]));
        GATE_PAIR:
          if (pulsed(gate, n) && !port[previous].sample_valid)
            complain($sformatf("%s pulsed with no sample strobe (smp_valid low at the edge before)", gate_label[gate]));
        GATE_BIST:
          if (pulsed(gate, n) && !port[now].bist_on && !in_reset(n))
            complain($sformatf("%s pulsed with mbist_en low and no reset", gate_label[gate]));
        GATE_LINK:
          if (pulsed(gate, n - 1) && !port[previous].list_valid && !port[now].list_valid && !in_reset(n - 1))
            complain($sformatf("%s pulsed with no list sent, tap_valid low on both sides of the edge", gate_label[gate]));
        GATE_SEQUENCE:
          if (pulsed(gate, n - 1) && !pulsed(hub, n - 1) && !pulsed(hub, n) && !in_reset(n - 1))
            complain($sformatf("%s pulsed outside the pursuit and its start", gate_label[gate]));
        GATE_COMMAND:
          if (pulsed(gate, n)) begin
            handshake_pulses[gate]++;
            if (handshake_pulses[gate] > requests)
              complain($sformatf("%s pulsed for %0d commands after %0d APB requests", gate_label[gate], handshake_pulses[gate],
                                 requests));
          end
        default: ;
      endcase

      // A copy shares its gate's clock, enable and test enable, so it must pulse with it.
      if (gate_original[gate] >= 0 && pulsed(gate, n) != pulsed(gate_original[gate], n))
        complain($sformatf("%s %s", gate_label[gate], pulsed(gate, n) ? "pulsed without its gate" : "missed a pulse of its gate"));
    end

    // count answers once the commands of this edge are in
    for (int gate = 0; gate < gate_count; gate++)
      if (gate_kind[gate] == GATE_ANSWER && pulsed(gate, n)) begin
        handshake_pulses[gate]++;
        if (handshake_pulses[gate] > handshake_pulses[handshake_command])
          complain($sformatf("%s pulsed for %0d answers after %0d commands", gate_label[gate], handshake_pulses[gate],
                             handshake_pulses[handshake_command]));
      end
  endfunction

  // check the pulses of edge m once the edges that they lead to are in
  function automatic void check_late(longint m);
    int now;
    int number;
    bit [ENTRIES-1:0] loaded;
    bit reset_before;
    now = slot(m);
    reset_before = in_reset(m);

    // open the entries at a pursuit's start, close them at its list
    if (event_at[now].pursuit && !event_at[slot(m - 1)].pursuit) begin
      entries_open = 1'b1;
      entries_loaded = '0;
    end
    if (port[now].reset_low) entries_open = 1'b0;

    loaded = '0;
    for (int gate = 0; gate < gate_count; gate++) begin
      if (!pulsed(gate, m)) continue;
      number = gate_number[gate];
      case (gate_kind[gate])
        GATE_STORE_READ:
          if (!event_at[slot(m - STORE_EDGES)].store_read)
            complain($sformatf("%s pulsed with no header-store read %0d edges before", gate_label[gate], STORE_EDGES));
        GATE_FEED:
          if (!event_at[slot(m - FEED_EDGES)].store_read && !event_at[slot(m - FEED_EDGES - 1)].store_read)
            complain($sformatf("%s pulsed with no header-store read %0d or %0d edges before", gate_label[gate],
                               FEED_EDGES, FEED_EDGES + 1));
        GATE_LANE:
          if (!feeds_group(m - LANE_EDGES, number) && !feeds_group(m - LANE_EDGES - 1, number)) begin
            if (event_at[slot(m - LANE_EDGES)].store_read || event_at[slot(m - LANE_EDGES - 1)].store_read)
              complain($sformatf("%s pulsed in the final pass, where its lags pass %0d", gate_label[gate], LAGS - 1));
            else
              complain($sformatf("%s pulsed with no header-store read %0d or %0d edges before", gate_label[gate],
                                 LANE_EDGES, LANE_EDGES + 1));
          end
        GATE_RESULT:
          if (event_at[slot(m + number + DRAIN_EDGES)].profile_write == '0 && !reset_within(m, m + number + DRAIN_EDGES))
            complain($sformatf("%s pulsed with no drained word written %0d edges later", gate_label[gate], number + DRAIN_EDGES));
        GATE_HEAD: begin
          bit written;
          written = 1'b0;
          for (int ahead = 0; ahead <= DRAIN_EDGES; ahead++)
            if (event_at[slot(m + ahead)].profile_write[number]) written = 1'b1;
          if (!written && !reset_within(m, m + DRAIN_EDGES))
            complain($sformatf("%s pulsed with no write of its set-A bank in the next %0d edges", gate_label[gate], DRAIN_EDGES));
        end
        GATE_HUB:
          if (!(event_at[slot(m - HUB_OPEN_EDGES)].pursuit && event_at[slot(m + HUB_SHUT_EDGES - 1)].pursuit)
              && !reset_within(m, m + HUB_SHUT_EDGES - 1))
            complain($sformatf("%s pulsed outside the pursuit", gate_label[gate]));
        GATE_SLICE:
          if (!(event_at[slot(m - HUB_OPEN_EDGES - 1)].pursuit && event_at[slot(m + HUB_SHUT_EDGES - 2)].pursuit)
              && !reset_before)
            complain($sformatf("%s pulsed outside the pursuit", gate_label[gate]));
        GATE_PICK:
          if (!(event_at[slot(m - START_EDGES)].pursuit && !event_at[slot(m - START_EDGES - 1)].pursuit)
              && !last_read(m - DECISION_EDGES) && !reset_before)
            complain($sformatf("%s pulsed at neither the pursuit's start nor a decision (%0d edges after a pass's last read)",
                               gate_label[gate], DECISION_EDGES));
        GATE_ENTRY: begin
          if (number >= 0 && number < ENTRIES) loaded[number] = 1'b1;
          if (!last_read(m - ENTRY_EDGES))
            complain($sformatf("%s pulsed with no pick (no pass ended %0d edges before)", gate_label[gate], ENTRY_EDGES));
          else if (number > 0 && !entries_loaded[number - 1])
            complain($sformatf("%s pulsed before entry %0d was taken", gate_label[gate], number - 1));
          if (number >= 0 && number < ENTRIES) entries_loaded[number] = 1'b1;
        end
        GATE_COUNT:
          if (!port[slot(m - 1)].sample_valid && !port[now].enable_off && !port[slot(m - 1)].enable_off && !reset_before)
            complain($sformatf("%s pulsed with no sample strobe while enabled", gate_label[gate]));
        GATE_FRAME:
          if (!(port[slot(m - 1)].sample_valid && event_at[slot(m + FRAME_EDGES)].store_read
                && !event_at[slot(m + FRAME_EDGES - 1)].store_read) && !reset_within(m, m + FRAME_EDGES))
            complain($sformatf("%s pulsed with no window end and correlation start", gate_label[gate]));
        GATE_UPDATE:
          if (!list_starts(m + LIST_EDGES) && !reset_within(m, m + LIST_EDGES))
            complain($sformatf("%s pulsed with no list starting %0d edges later", gate_label[gate], LIST_EDGES));
        GATE_SETTINGS:
          if (!pulsed(handshake_command, m - 1) && !pulsed(handshake_command, m - 2) && !port[slot(m - 1)].list_end && !reset_before)
            complain($sformatf("%s pulsed with no command, answer or list end", gate_label[gate]));
        default: ;
      endcase
    end
    if ($countones(loaded) > 1) complain($sformatf("tap-list entries %b loaded at one edge", loaded));

    // The list's count must match the entries that the pursuit took.
    if (list_starts(m) && entries_open) begin
      entries_open = 1'b0;
      if (port[now].list_taps > ENTRIES || entries_loaded != ENTRIES'((32'd1 << port[now].list_taps) - 1))
        complain($sformatf("tap-list entries %b loaded for a list of %0d taps", entries_loaded, port[now].list_taps));
    end
  endfunction

  // sample the ports at each clk edge
  always @(posedge clk) begin
    port_sample_t sampled;
    edges++;
    if (rst_n !== 1'b1) enable_on = 1'b0;
    stamp[slot(edges)] = picoseconds($realtime);
    sampled.reset_low = rst_n !== 1'b1;
    sampled.sample_valid = smp_valid === 1'b1;
    sampled.list_valid = tap_valid === 1'b1;
    sampled.list_end = tap_valid === 1'b1 && tap_ready === 1'b1 && tap_last === 1'b1;
    sampled.list_taps = tap_data[36:32];
    sampled.bist_on = mbist_en === 1'b1;
    sampled.bist_done = mbist_done === 1'b1;
    sampled.enable_off = !enable_on || mbist_en !== 1'b0;
    port[slot(edges)] = sampled;
  end

  // collect the edge's pulses and array events, and check them half a cycle later
  always @(negedge clk) begin
    mark_t mark;
    bit armed;
    int now;
    if (enabled && edges == CENSUS_EDGE) census();
    armed = enabled && census_passed && edges >= ARMED_EDGE;
    now = slot(edges);

    pulse_at[now] = '0;
    read_at[now] = '0;
    access_at[now] = '0;
    functional_read = '0;
    functional_write = '0;

    while (accesses.size() > 0) begin
      mark = accesses.pop_front();
      if (mark.stamp != stamp[now]) begin
        if (armed) complain($sformatf("SRAM %s clocked away from a clk edge", macro_wrapper[mark.index]));
      end else begin
        read_at[now][mark.index] = mark.what.read;
        access_at[now][mark.index] = mark.what.access;
        functional_read[mark.index] = mark.what.functional_read;
        functional_write[mark.index] = mark.what.functional_write;
      end
    end

    while (clk_pulses.size() > 0) begin
      mark = clk_pulses.pop_front();
      if (mark.stamp != stamp[now]) begin
        if (armed) complain($sformatf("%s pulsed away from a clk edge", gate_label[mark.index]));
      end else begin
        pulse_at[now][mark.index] = 1'b1;
        if (armed) pulses_seen[mark.index]++;
      end
    end

    if (census_passed) follow_edge(edges);
    if (armed) check_edge(edges);
    if (armed && edges >= LATE_ARMED_EDGE) check_late(edges - LATE_EDGES);
  end

  // sample the APB ports at each pclk edge
  always @(posedge pclk) begin
    pclk_edges++;
    pclk_stamp = picoseconds($realtime);
    apb_selected = apb_sel === 1'b1;
    apb_answered = apb_ready === 1'b1;
    apb_writing = apb_write === 1'b1;
    apb_to_ctrl = apb_addr[11:2] == CTRL_WORD && !$isunknown(apb_addr);
    apb_set = apb_wdata[0] === 1'b1;
    apb_refused = apb_slverr !== 1'b0;
    apb_reset_low = {apb_reset_low[1:0], presetn !== 1'b1};
  end

  // A request is the first edge of a transfer with apb_sel high and apb_ready
  // low. A new one is free after apb_ready or the APB reset, which the slave
  // sees for two edges more through its synchronizer.
  always @(negedge pclk) begin
    mark_t mark;
    bit took;
    bit armed;
    armed = enabled && census_passed && pclk_edges >= ARMED_EDGE;
    took = 1'b0;
    while (pclk_pulses.size() > 0) begin
      mark = pclk_pulses.pop_front();
      if (mark.stamp != pclk_stamp) begin
        if (armed) complain($sformatf("%s pulsed away from a pclk edge", gate_label[mark.index]));
      end else if (census_passed) begin
        took = 1'b1;
        if (gate_copy[mark.index] == 0) requests++;
        if (armed) pulses_seen[mark.index]++;
        if (armed && (!apb_selected || apb_answered || !(request_free || apb_reset_low != 3'b000)))
          complain($sformatf("%s pulsed outside the first edge of an APB transfer (apb_sel %b, apb_ready %b)",
                             gate_label[mark.index], apb_selected, apb_answered));
      end
    end
    if (took) request_free = 1'b0;
    if (apb_answered || apb_reset_low != 3'b000) request_free = 1'b1;

    // Take CTRL.ENABLE as off from the start of a CTRL write, or of an APB reset,
    // until a write of 1 completes without apb_slverr.
    if (apb_answered) begin
      if (ctrl_pending && !apb_refused) enable_on = ctrl_value;
      ctrl_pending = 1'b0;
    end else if (apb_selected && apb_writing && apb_to_ctrl) begin
      enable_on = 1'b0;
      ctrl_pending = 1'b1;
      ctrl_value = apb_set;
    end
    if (apb_reset_low != 3'b000) begin
      enable_on = 1'b0;
      ctrl_pending = 1'b0;
    end
  end

  // sum up the cells and their pulses
  final begin
    longint gate_pulses;
    longint copy_pulses;
    int quiet_copies;
    if (census_passed) begin
      gate_pulses = 0;
      copy_pulses = 0;
      quiet_copies = 0;
      for (int gate = 0; gate < gate_count; gate++)
        if (gate_copy[gate] == 0) gate_pulses += pulses_seen[gate];
        else begin
          copy_pulses += pulses_seen[gate];
          if (pulses_seen[gate] == 0) quiet_copies++;
        end
      saluda_tb.note($sformatf("gate watch done on %0d clock gate cells, %0d of them copies, with %0d pulses of gates and %0d %s",
                               gate_count, copies, gate_pulses, copy_pulses,
                               $sformatf("of copies (%0d copies never pulsed)", quiet_copies)));
    end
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
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_men (A_BIST_MEN),
  .bist_ren (A_BIST_REN)
);

bind saluda gate_watch_core u_gate_watch (
  .clk        (clk),
  .rst_n      (rst_n),
  .pclk       (pclk),
  .presetn    (presetn),
  .smp_valid  (smp_valid),
  .tap_valid  (tap_valid),
  .tap_ready  (tap_ready),
  .tap_last   (tap_last),
  .tap_data   (tap_data),
  .apb_sel    (apb_sel),
  .apb_write  (apb_write),
  .apb_addr   (apb_addr),
  .apb_wdata  (apb_wdata),
  .apb_ready  (apb_ready),
  .apb_slverr (apb_slverr),
  .mbist_en   (mbist_en),
  .mbist_done (mbist_done)
);
