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
  localparam logic [11:0] ADDR_SLTAB0      = 12'h400;
  localparam logic [11:0] ADDR_SLTAB1      = 12'h800;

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

  // reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 8;

  // window and limits
  localparam int WINDOW_SAMPLES     = 1024;
  localparam int LATENCY_LIMIT      = 6000;
  // BIST length from the release of rst_n: 6,434 cycles from the release of
  // the two-stage synchronizer, taken at a falling edge
  localparam int BIST_MIN_CYCLES    = 6434;
  localparam int BIST_MAX_CYCLES    = 6437;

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
    return int'(addr[11:2]) < REGISTER_COUNT || is_table(addr);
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

endpackage
