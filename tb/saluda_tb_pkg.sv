// Saluda-SCE testbench register map

package saluda_tb_pkg;

  // register addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_FRAME_LEN   = 12'h018;
  localparam logic [11:0] ADDR_WIN_POS     = 12'h01C;
  localparam logic [11:0] ADDR_FLOOR       = 12'h020;
  localparam logic [11:0] ADDR_DETECT      = 12'h024;
  localparam logic [11:0] ADDR_STOP        = 12'h028;
  localparam logic [11:0] ADDR_PURSUIT     = 12'h02C;
  localparam logic [11:0] ADDR_TRACK       = 12'h030;
  localparam logic [11:0] ADDR_SEED0       = 12'h034;
  localparam logic [11:0] ADDR_SEED1       = 12'h038;
  localparam logic [11:0] ADDR_LIST_INFO   = 12'h03C;
  localparam logic [11:0] ADDR_SLTAB0      = 12'h400;
  localparam logic [11:0] ADDR_SLTAB1      = 12'h800;

  // The register checks read the first fifteen registers in one pass.
  // LIST_INFO is read on its own after each list, so that the earlier runs
  // keep their sequence of transfers.
  localparam int REGISTER_COUNT = 15;
  localparam logic [31:0] ID_VALUE = 32'h5343_4501;

  // register word indices
  localparam int REG_ID          = 0;
  localparam int REG_CTRL        = 1;
  localparam int REG_STATUS      = 2;
  localparam int REG_FRAME_COUNT = 3;
  localparam int REG_IRQ_STATUS  = 4;
  localparam int REG_IRQ_ENABLE  = 5;
  localparam int REG_FRAME_LEN   = 6;
  localparam int REG_WIN_POS     = 7;
  localparam int REG_FLOOR       = 8;
  localparam int REG_DETECT      = 9;
  localparam int REG_STOP        = 10;
  localparam int REG_PURSUIT     = 11;
  localparam int REG_TRACK       = 12;
  localparam int REG_SEED0       = 13;
  localparam int REG_SEED1       = 14;
  localparam int REG_LIST_INFO   = 15;

  // LIST_INFO fields
  localparam logic [31:0] LIST_INFO_MASK = 32'hFFFF_F11F;

  // reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 8;

  // window and limits
  localparam int WINDOW_SAMPLES     = 1024;
  localparam int LATENCY_LIMIT      = 6000;
  // BIST length in rising edges of clk that see rst_n high, which the bench
  // releases at a falling edge: mbist_done rises at the 6,435th
  localparam int BIST_MIN_CYCLES    = 6434;
  localparam int BIST_MAX_CYCLES    = 6437;

  // March C- schedule in elapsed cycles as above: the first access reaches
  // the macros in cycle 9, and each group takes ten operations a word over
  // its largest macro plus eight cycles to switch the BIST enables
  localparam int BIST_FIRST_OPERATION = 9;
  localparam int BIST_GROUP_SWITCH    = 8;

  // Every SRAM clock runs from cycle 4 until mbist_done. The wrapper's read
  // register and the compare put mbist_fail three cycles after the read of
  // a faulty cell, and one cycle either way is allowed.
  localparam int BIST_CLOCK_FIRST       = 4;
  localparam int BIST_FAIL_LATENCY_MIN  = 2;
  localparam int BIST_FAIL_LATENCY_MAX  = 4;

  // BIST groups in their order
  localparam int GROUP_HEADER = 0;
  localparam int GROUP_BANKS_A = 1;
  localparam int GROUP_BANKS_B = 2;
  localparam int GROUP_TABLES = 3;

  function automatic int bist_group_words(int group);
    return (group == GROUP_BANKS_A || group == GROUP_BANKS_B) ? 64 : 256;
  endfunction

  // elapsed cycle of the read of a word in March element 1 to 5
  // Element 0 writes once a word, elements 1 to 4 read and write, element 5
  // reads once, and elements 3 and 4 run downward.
  function automatic int bist_read_cycle(int group, int element, int word);
    int elapsed;
    int words;
    elapsed = BIST_FIRST_OPERATION;
    for (int earlier = 0; earlier < group; earlier++) elapsed += 10 * bist_group_words(earlier) + BIST_GROUP_SWITCH;
    words = bist_group_words(group);
    elapsed += words + 2 * words * (element - 1);
    if (element == 3 || element == 4) elapsed += 2 * (words - 1 - word);
    else if (element == 5) elapsed += word;
    else elapsed += 2 * word;
    return elapsed;
  endfunction

  // IRQ_STATUS bits
  localparam int IRQ_LIST_DONE = 0;
  localparam int IRQ_OVERRUN   = 1;
  localparam int IRQ_LOCK      = 2;
  localparam int IRQ_LOST      = 3;

  function automatic logic [31:0] register_mask(int index);
    case (index)
      REG_ID:          return 32'hFFFF_FFFF;
      REG_CTRL:        return 32'h0000_0001;
      REG_STATUS:      return 32'h0000_03FF;
      REG_FRAME_COUNT: return 32'h0000_FFFF;
      REG_IRQ_STATUS:  return 32'h0000_000F;
      REG_IRQ_ENABLE:  return 32'h0000_000F;
      REG_FRAME_LEN:   return 32'h0000_FFFF;
      REG_WIN_POS:     return 32'h0000_FFFF;
      REG_FLOOR:       return 32'h000F_FFFF;
      REG_DETECT:      return 32'h000F_FFFF;
      REG_STOP:        return 32'h000F_FFFF;
      REG_PURSUIT:     return 32'h0000_7F1F;
      REG_TRACK:       return 32'h000F_FFFF;
      REG_SEED0:       return 32'h0000_03FF;
      REG_SEED1:       return 32'h0000_03FF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      REG_ID:        return ID_VALUE;
      REG_FRAME_LEN: return 32'd4608;
      REG_DETECT:    return 32'h0000_1000;
      REG_STOP:      return 32'h0000_0100;
      REG_PURSUIT:   return 32'h0000_3710;
      REG_TRACK:     return 32'h0004_4020;
      REG_SEED0:     return 32'h0000_0001;
      REG_SEED1:     return 32'h0000_0001;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  // plain read-write registers
  function automatic bit register_rw(int index);
    return index == REG_CTRL || (index >= REG_IRQ_ENABLE && index <= REG_SEED1);
  endfunction

  function automatic bit is_table(logic [11:0] addr);
    return addr >= ADDR_SLTAB0 && addr <= 12'hBFF;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return int'(addr[11:2]) <= REG_LIST_INFO || is_table(addr);
  endfunction

  // table word index over both tables, 0 to 511
  function automatic int table_index(logic [11:0] addr);
    return (addr >= ADDR_SLTAB1 ? 256 : 0) + int'(addr[9:2]);
  endfunction

  function automatic logic [11:0] table_address(int index);
    return (index >= 256 ? ADDR_SLTAB1 : ADDR_SLTAB0) + 12'(4 * (index % 256));
  endfunction

  // track move: limit to the step, then round toward zero to a multiple of 4
  function automatic int track_move(int lag, int target, int step);
    int difference;
    difference = lag - target;
    if (difference > step) difference = step;
    if (difference < -step) difference = -step;
    return (difference / 4) * 4;
  endfunction

  function automatic int wrap_position(int position, int frame_length);
    int value;
    value = position % frame_length;
    if (value < 0) value += frame_length;
    return value;
  endfunction

  // SRAM macros as the bound watch sees them, in elaboration order
  localparam int SRAM_LIMIT = 16;
  int sram_count = 0;
  int sram_width [0:SRAM_LIMIT-1];
  int sram_depth [0:SRAM_LIMIT-1];
  string sram_name [0:SRAM_LIMIT-1];
  longint sram_edges [0:SRAM_LIMIT-1];
  longint sram_idle_edges [0:SRAM_LIMIT-1];
  longint sram_idle_total = 0;

  // functional writes into the sidelobe tables, the only 256 x 32 macros
  longint table_writes = 0;

  // one faulty cell, armed by the bench
  typedef enum int {FAULT_NONE, FAULT_STUCK_HIGH, FAULT_FIRST_RISE_LOST} fault_kind_t;
  fault_kind_t fault_kind = FAULT_NONE;
  int fault_macro = -1;
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_taken = 1'b0;

  // instance path of a macro from that of the watch inside its array
  function automatic string macro_path(string path);
    int dots;
    dots = 0;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") dots++;
      if (dots == 2) return path.substr(0, index - 1);
    end
    return path;
  endfunction

  function automatic int sram_register(int width, int depth, string path);
    int index;
    index = sram_count;
    if (index < SRAM_LIMIT) begin
      sram_width[index] = width;
      sram_depth[index] = depth;
      sram_name[index] = macro_path(path);
      sram_edges[index] = 0;
      sram_idle_edges[index] = 0;
    end
    sram_count++;
    return index;
  endfunction

  function automatic bit is_table_macro(int index);
    return sram_width[index] == 32 && sram_depth[index] == 256;
  endfunction

endpackage
