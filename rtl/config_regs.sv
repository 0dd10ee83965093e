// Configuration and status registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        mbist_en,

  // register command from the handshake
  input  logic        apb_up,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        cmd_slverr,

  // settings
  output logic        cfg_enable,
  output logic [15:0] cfg_frame_len,
  output logic        cfg_win_pos_wr,
  output logic [15:0] cfg_win_pos_wdata,
  output logic [19:0] cfg_floor,
  output logic [19:0] cfg_detect,
  output logic [19:0] cfg_stop,
  output logic [4:0]  cfg_tap_limit,
  output logic [3:0]  cfg_sl_shift,
  output logic [2:0]  cfg_alpha,
  output logic [7:0]  cfg_target,
  output logic [7:0]  cfg_step,
  output logic [3:0]  cfg_miss_limit,
  output logic [9:0]  cfg_seed0,
  output logic [9:0]  cfg_seed1,

  // status from tracking
  input  logic [15:0] trk_win_pos,
  input  logic [15:0] trk_frame_count,
  input  logic        trk_enabled,
  input  logic        trk_track,
  input  logic        trk_busy,
  input  logic        trk_capturing,
  input  logic [3:0]  trk_miss,
  input  logic        ev_list_done,
  input  logic        ev_overrun,
  input  logic        ev_lock,
  input  logic        ev_lost,

  // memory BIST result
  input  logic        mbist_done,
  input  logic        mbist_fail,

  // the list being sent, and the cycle after its last transfer
  input  logic        list_done,
  input  logic [4:0]  list_taps,
  input  logic        list_detected,
  input  logic [19:0] list_peak,

  // sidelobe table access
  output logic        tbl_req,
  output logic        tbl_sel,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,

  output logic        irq_core
);

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] ADDR_FRAME_LEN   = 10'h006;
  localparam logic [9:0] ADDR_WIN_POS     = 10'h007;
  localparam logic [9:0] ADDR_FLOOR       = 10'h008;
  localparam logic [9:0] ADDR_DETECT      = 10'h009;
  localparam logic [9:0] ADDR_STOP        = 10'h00A;
  localparam logic [9:0] ADDR_PURSUIT     = 10'h00B;
  localparam logic [9:0] ADDR_TRACK       = 10'h00C;
  localparam logic [9:0] ADDR_SEED0       = 10'h00D;
  localparam logic [9:0] ADDR_SEED1       = 10'h00E;
  localparam logic [9:0] ADDR_LIST_INFO   = 10'h00F;

  localparam logic [31:0] BLOCK_ID = 32'h5343_4501;

  logic        ctrl_enable;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_events;
  logic        is_table;
  logic        is_register;
  logic        table_go;
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        reg_done;
  logic        reg_slverr;
  logic [31:0] reg_answer;
  logic [4:0]  info_taps;
  logic        info_detected;
  logic [19:0] info_peak;
  logic [19:0] list_peak_taken;
  logic [31:0] list_info;
  logic        command_enable;
  logic        command_clk;

  // decode
  assign is_table = cmd_addr[9] ^ cmd_addr[8];
  assign is_register = cmd_addr[9:4] == 6'd0;
  assign table_go = cmd_valid & is_table & ~mbist_en;
  assign reg_write = cmd_valid & cmd_write & is_register;

  // read multiplexer
  always_comb begin
    case (cmd_addr[3:0])
      ADDR_ID[3:0]:          reg_rdata = BLOCK_ID;
      ADDR_CTRL[3:0]:        reg_rdata = {31'd0, ctrl_enable};
      ADDR_STATUS[3:0]:      reg_rdata = {22'd0, mbist_fail, mbist_done, trk_miss, trk_capturing, trk_busy, trk_track, trk_enabled};
      ADDR_FRAME_COUNT[3:0]: reg_rdata = {16'd0, trk_frame_count};
      ADDR_IRQ_STATUS[3:0]:  reg_rdata = {28'd0, irq_status};
      ADDR_IRQ_ENABLE[3:0]:  reg_rdata = {28'd0, irq_enable};
      ADDR_FRAME_LEN[3:0]:   reg_rdata = {16'd0, cfg_frame_len};
      ADDR_WIN_POS[3:0]:     reg_rdata = {16'd0, trk_win_pos};
      ADDR_FLOOR[3:0]:       reg_rdata = {12'd0, cfg_floor};
      ADDR_DETECT[3:0]:      reg_rdata = {12'd0, cfg_detect};
      ADDR_STOP[3:0]:        reg_rdata = {12'd0, cfg_stop};
      ADDR_PURSUIT[3:0]:     reg_rdata = {17'd0, cfg_alpha, cfg_sl_shift, 3'd0, cfg_tap_limit};
      ADDR_TRACK[3:0]:       reg_rdata = {12'd0, cfg_miss_limit, cfg_step, cfg_target};
      ADDR_SEED0[3:0]:       reg_rdata = {22'd0, cfg_seed0};
      ADDR_SEED1[3:0]:       reg_rdata = {22'd0, cfg_seed1};
      ADDR_LIST_INFO[3:0]:   reg_rdata = list_info;
      default:               reg_rdata = '0;
    endcase
  end

  // Clock the command registers only around a command or a list's end.
  // The gate stays open in reset, so that the reset values also load in a simulation
  // whose reset is low from power-up and so has no falling edge.
  assign command_enable = cmd_valid | reg_done | list_done | ~rst_n;

  clock_gate u_gate_command (
    .clk     (clk),
    .enable  (command_enable),
    .test_en (test_en),
    .gclk    (command_clk)
  );

  // Answer registers and refusals one cycle after the command, from registers
  // beside the read multiplexer, because the handshake that takes the answer may
  // be placed far away. A table access answers when its table acknowledges.
  // Writes and refusals return zero. The answer returns to zero in the cycle after
  // it, which the gate still clocks through reg_done.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_slverr <= 1'b0;
      reg_answer <= '0;
    end else begin
      reg_done <= cmd_valid & ~table_go;
      reg_slverr <= cmd_valid & ~is_register & ~table_go;
      reg_answer <= (cmd_valid & is_register & ~cmd_write) ? reg_rdata : '0;
    end
  end

  assign cmd_done = reg_done | tbl_ack;
  assign cmd_slverr = reg_slverr;
  assign cmd_rdata = tbl_ack ? (cmd_write ? '0 : tbl_rdata) : reg_answer;

  // writable settings
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cfg_frame_len <= 16'd4608;
      cfg_floor <= 20'h00000;
      cfg_detect <= 20'h01000;
      cfg_stop <= 20'h00100;
      cfg_tap_limit <= 5'd16;
      cfg_sl_shift <= 4'd7;
      cfg_alpha <= 3'd3;
      cfg_target <= 8'd32;
      cfg_step <= 8'd64;
      cfg_miss_limit <= 4'd4;
      cfg_seed0 <= 10'd1;
      cfg_seed1 <= 10'd1;
    end else if (reg_write) begin
      case (cmd_addr[3:0])
        ADDR_CTRL[3:0]: begin
          ctrl_enable <= cmd_wdata[0];
        end
        ADDR_FRAME_LEN[3:0]: begin
          cfg_frame_len <= cmd_wdata[15:0];
        end
        ADDR_FLOOR[3:0]: begin
          cfg_floor <= cmd_wdata[19:0];
        end
        ADDR_DETECT[3:0]: begin
          cfg_detect <= cmd_wdata[19:0];
        end
        ADDR_STOP[3:0]: begin
          cfg_stop <= cmd_wdata[19:0];
        end
        ADDR_PURSUIT[3:0]: begin
          cfg_tap_limit <= cmd_wdata[4:0];
          cfg_sl_shift <= cmd_wdata[11:8];
          cfg_alpha <= cmd_wdata[14:12];
        end
        ADDR_TRACK[3:0]: begin
          cfg_target <= cmd_wdata[7:0];
          cfg_step <= cmd_wdata[15:8];
          cfg_miss_limit <= cmd_wdata[19:16];
        end
        ADDR_SEED0[3:0]: begin
          cfg_seed0 <= cmd_wdata[9:0];
        end
        ADDR_SEED1[3:0]: begin
          cfg_seed1 <= cmd_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Figures of the last list
  // The register loads one cycle after the last transfer, and the read takes the list's own figures
  // in that cycle, so LIST_INFO changes with the transfer while tap_ready, whose budget is short,
  // drives no enable. Tap 0's magnitude is held from an earlier frame when the list has no tap.
  assign list_peak_taken = (list_taps != 5'd0) ? list_peak : 20'd0;

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_taps <= 5'd0;
      info_detected <= 1'b0;
      info_peak <= 20'd0;
    end else if (list_done) begin
      info_taps <= list_taps;
      info_detected <= list_detected;
      info_peak <= list_peak_taken;
    end
  end

  assign list_info = list_done ? {list_peak_taken, 3'd0, list_detected, 3'd0, list_taps}
                               : {info_peak, 3'd0, info_detected, 3'd0, info_taps};

  // hold the core idle during memory BIST
  assign cfg_enable = ctrl_enable & ~mbist_en;

  // Register the window write pulse. Its data stays in the command register
  // until the next command, which needs a full round trip first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_win_pos_wr <= 1'b0;
    end else begin
      cfg_win_pos_wr <= reg_write & (cmd_addr[3:0] == ADDR_WIN_POS[3:0]);
    end
  end

  assign cfg_win_pos_wdata = cmd_wdata[15:0];

  // interrupt status, an event beats a clearing write
  assign irq_events = {ev_lost, ev_lock, ev_overrun, ev_list_done};

  always_comb begin
    irq_status_next = irq_status | irq_events;
    irq_enable_next = irq_enable;
    if (reg_write && cmd_addr[3:0] == ADDR_IRQ_STATUS[3:0]) begin
      irq_status_next = (irq_status & ~cmd_wdata[3:0]) | irq_events;
    end
    if (reg_write && cmd_addr[3:0] == ADDR_IRQ_ENABLE[3:0]) begin
      irq_enable_next = cmd_wdata[3:0];
    end
  end

  // Register the interrupt level, because it crosses to pclk and must come
  // from a single flip-flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_core <= |(irq_status_next & irq_enable_next);
    end
  end

  // Hold a table request until its table acknowledges, or until an APB reset
  // drops it. The address and data come straight from the command register,
  // which holds them meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= apb_up & (table_go | (tbl_req & ~tbl_ack));
    end
  end

  assign tbl_sel = cmd_addr[9];
  assign tbl_write = cmd_write;
  assign tbl_addr = cmd_addr[7:0];
  assign tbl_wdata = cmd_wdata;

endmodule
