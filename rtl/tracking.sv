// Frame tracking and sequencing

module tracking (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // samples and window capture
  input  logic        smp_strobe,
  output logic        cap_write,
  output logic        cap_buf,
  output logic [9:0]  cap_index,

  // configuration
  input  logic        cfg_enable,
  input  logic [15:0] cfg_frame_len,
  input  logic        cfg_win_pos_wr,
  input  logic [15:0] cfg_win_pos_wdata,
  input  logic [19:0] cfg_floor,
  input  logic [19:0] cfg_detect,
  input  logic [19:0] cfg_stop,
  input  logic [4:0]  cfg_tap_limit,
  input  logic [3:0]  cfg_sl_shift,
  input  logic [2:0]  cfg_alpha,
  input  logic [7:0]  cfg_target,
  input  logic [7:0]  cfg_step,
  input  logic [3:0]  cfg_miss_limit,
  input  logic [9:0]  cfg_seed0,
  input  logic [9:0]  cfg_seed1,

  // status and events
  output logic [15:0] trk_win_pos,
  output logic [15:0] trk_frame_count,
  output logic        trk_enabled,
  output logic        trk_track,
  output logic        trk_busy,
  output logic        trk_capturing,
  output logic [3:0]  trk_miss,
  output logic        ev_list_done,
  output logic        ev_overrun,
  output logic        ev_lock,
  output logic        ev_lost,

  // frame copies, stable from corr_start to the next corr_start
  output logic [9:0]  frm_seed,
  output logic        frm_table,
  output logic        frm_restart,
  output logic [6:0]  frm_shift,
  output logic [2:0]  frm_alpha,
  output logic [19:0] frm_floor,
  output logic [19:0] frm_stop,
  output logic [4:0]  frm_tap_limit,
  output logic [3:0]  frm_sl_shift,

  // correlation
  output logic        corr_start,
  output logic        corr_buf,
  input  logic        corr_done,

  // pursuit
  output logic        purs_start,
  input  logic        purs_done,
  input  logic [4:0]  list_count,
  input  logic [7:0]  tap0_lag,
  input  logic [19:0] tap0_mag20,

  // tap link
  output logic        list_start,
  output logic [63:0] hdr_word,
  input  logic        list_done
);

  typedef enum logic [1:0] {
    IDLE,
    CORR,
    PURS,
    LIST
  } phase_t;

  logic        enable_q;
  logic        enable_rise;
  logic        sample;
  logic [15:0] symbol_count;
  logic [15:0] symbol_next;
  logic [15:0] win_pos;

  logic        capturing;
  logic        capture_buf;
  logic [9:0]  capture_index;
  logic        next_buf;
  logic [1:0]  buf_busy;
  logic [15:0] capture_win_pos;
  logic [15:0] frame_count;

  logic        window_start;
  logic        capture_begin;
  logic        window_skip;
  logic        window_end;
  logic        frame_begin;
  logic        frame_discard;
  logic        abandon;

  phase_t      phase;
  logic        restart_flag;
  logic [6:0]  pending_shift;
  logic        overrun_flag;
  logic        track_mode;
  logic [3:0]  miss_count;

  logic [15:0] frm_number;
  logic [15:0] frm_win_pos;
  logic        frm_overrun;
  logic [19:0] frm_detect;
  logic [7:0]  frm_target;
  logic [7:0]  frm_step;
  logic [3:0]  frm_miss_limit;

  logic        detected;
  logic signed [8:0] lag_error;
  logic signed [8:0] step_limit;
  logic signed [8:0] move_limited;
  logic signed [8:0] move_rounded;

  logic        update_now;
  logic [6:0]  update_shift;
  logic [4:0]  miss_next;
  logic [3:0]  miss_limit_eff;
  logic        miss_reached;

  logic signed [16:0] win_offset;
  logic signed [17:0] win_sum;
  logic [15:0] win_sum_low;
  logic signed [17:0] win_sum_high;
  logic        win_pending;
  logic [15:0] win_moved;

  logic        do_search_step;
  logic        do_lock;
  logic        do_move;
  logic        do_hold;
  logic        do_miss;
  logic        do_lost;

  logic        sample_clk;
  logic        frame_clk;
  logic        update_clk;

  // detect samples and enable edges
  assign enable_rise = cfg_enable && !enable_q;
  assign sample      = smp_strobe && cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // Clock the counters, the window capture and the frame count once a sample, and
  // while disabled. Every gate here stays open in reset, so that the reset values also
  // load in a simulation whose reset is low from power-up and so has no falling edge.
  clock_gate u_gate_sample (
    .clk     (clk),
    .enable  (smp_strobe | ~cfg_enable | ~rst_n),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  // count symbols, held at zero while disabled
  assign symbol_next = symbol_count + 16'd1;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
    end else if (!cfg_enable) begin
      symbol_count <= 16'd0;
    end else if (sample) begin
      symbol_count <= (symbol_next >= cfg_frame_len) ? 16'd0 : symbol_next;
    end
  end

  // decide window start, skip and end for this sample
  assign window_start  = sample && !capturing && (symbol_count == win_pos);
  assign capture_begin = window_start && !buf_busy[next_buf];
  assign window_skip   = window_start && buf_busy[next_buf];
  assign window_end    = sample && capturing && (capture_index == 10'd1023);
  assign frame_begin   = window_end && (phase == IDLE);
  assign frame_discard = window_end && (phase != IDLE);
  assign abandon       = capturing && !cfg_enable;

  assign cap_write = capture_begin || (sample && capturing);
  assign cap_buf   = capturing ? capture_buf : next_buf;
  assign cap_index = capturing ? capture_index : 10'd0;

  // capture the window
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing       <= 1'b0;
      capture_buf     <= 1'b0;
      capture_index   <= 10'd0;
      next_buf        <= 1'b0;
      capture_win_pos <= 16'd0;
    end else if (abandon || window_end) begin
      capturing       <= 1'b0;
    end else if (capture_begin) begin
      capturing       <= 1'b1;
      capture_buf     <= next_buf;
      capture_index   <= 10'd1;
      next_buf        <= !next_buf;
      capture_win_pos <= win_pos;
    end else if (sample && capturing) begin
      capture_index   <= capture_index + 10'd1;
    end
  end

  // mark buffers busy from capture start to correlation end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (capture_begin && (next_buf == b[0])) begin
          buf_busy[b] <= 1'b1;
        end else if ((abandon || frame_discard) && (capture_buf == b[0])) begin
          buf_busy[b] <= 1'b0;
        end else if (corr_done && (phase == CORR) && (corr_buf == b[0])) begin
          buf_busy[b] <= 1'b0;
        end
      end
    end
  end

  // count frames, skipped and discarded ones too
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (window_skip || window_end) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // take the frame copies at the start of processing
  clock_gate u_gate_frame (
    .clk     (clk),
    .enable  (frame_begin | ~rst_n),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_seed       <= 10'd0;
      frm_table      <= 1'b0;
      frm_restart    <= 1'b0;
      frm_shift      <= 7'd0;
      frm_alpha      <= 3'd0;
      frm_floor      <= 20'd0;
      frm_stop       <= 20'd0;
      frm_tap_limit  <= 5'd0;
      frm_sl_shift   <= 4'd0;
      frm_number     <= 16'd0;
      frm_win_pos    <= 16'd0;
      frm_overrun    <= 1'b0;
      frm_detect     <= 20'd0;
      frm_target     <= 8'd0;
      frm_step       <= 8'd0;
      frm_miss_limit <= 4'd0;
      corr_buf       <= 1'b0;
    end else begin
      frm_seed       <= frame_count[0] ? cfg_seed1 : cfg_seed0;
      frm_table      <= frame_count[0];
      frm_restart    <= restart_flag;
      frm_shift      <= pending_shift;
      frm_alpha      <= cfg_alpha;
      frm_floor      <= cfg_floor;
      frm_stop       <= cfg_stop;
      frm_tap_limit  <= cfg_tap_limit;
      frm_sl_shift   <= cfg_sl_shift;
      frm_number     <= frame_count;
      frm_win_pos    <= capture_win_pos;
      frm_overrun    <= overrun_flag;
      frm_detect     <= cfg_detect;
      frm_target     <= cfg_target;
      frm_step       <= cfg_step;
      frm_miss_limit <= cfg_miss_limit;
      corr_buf       <= capture_buf;
    end
  end

  // sequence correlation, pursuit and tap list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      corr_start <= 1'b0;
      purs_start <= 1'b0;
    end else begin
      corr_start <= frame_begin;
      purs_start <= (phase == CORR) && corr_done;
      case (phase)
        IDLE: begin
          if (frame_begin) begin
            phase <= CORR;
          end
        end
        CORR: begin
          if (corr_done) begin
            phase <= PURS;
          end
        end
        PURS: begin
          if (purs_done) begin
            phase <= LIST;
          end
        end
        default: begin
          if (list_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // build the header word when the pursuit ends
  assign detected   = (list_count != 5'd0) && (tap0_mag20 >= frm_detect);
  assign update_now = (phase == PURS) && purs_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_start <= 1'b0;
    end else begin
      list_start <= update_now;
    end
  end

  clock_gate u_gate_update (
    .clk     (clk),
    .enable  (update_now | ~rst_n),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_word <= 64'd0;
    end else begin
      hdr_word <= {1'b0, 19'd0, frm_restart, frm_overrun, track_mode, detected, 3'd0,
                   list_count, frm_win_pos, frm_number};
    end
  end

  // note skips and discards for the next frame's header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (window_skip || frame_discard) begin
      overrun_flag <= 1'b1;
    end else if (frame_begin) begin
      overrun_flag <= 1'b0;
    end
  end

  // limit the lag error to the step, then round toward zero to a multiple of 4
  assign lag_error  = $signed({1'b0, tap0_lag}) - $signed({1'b0, frm_target});
  assign step_limit = $signed({1'b0, frm_step});

  always_comb begin
    if (lag_error > step_limit) begin
      move_limited = step_limit;
    end else if (lag_error < -step_limit) begin
      move_limited = -step_limit;
    end else begin
      move_limited = lag_error;
    end
    if (move_limited < 0) begin
      move_rounded = -((-move_limited) & ~9'sd3);
    end else begin
      move_rounded = move_limited & ~9'sd3;
    end
  end

  // decide the update when the pursuit ends
  assign miss_limit_eff = (frm_miss_limit == 4'd0) ? 4'd1 : frm_miss_limit;
  assign miss_next      = {1'b0, miss_count} + 5'd1;
  assign miss_reached   = miss_next >= {1'b0, miss_limit_eff};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      do_search_step <= 1'b0;
      do_lock        <= 1'b0;
      do_move        <= 1'b0;
      do_hold        <= 1'b0;
      do_miss        <= 1'b0;
      do_lost        <= 1'b0;
    end else begin
      do_search_step <= update_now && !track_mode && !detected;
      do_lock        <= update_now && !track_mode && detected;
      do_move        <= update_now && track_mode && detected && (move_rounded != 9'sd0);
      do_hold        <= update_now && track_mode && detected;
      do_miss        <= update_now && track_mode && !detected && !miss_reached;
      do_lost        <= update_now && track_mode && !detected && miss_reached;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_offset   <= 17'sd0;
      update_shift <= 7'd0;
    end else begin
      win_offset   <= track_mode ? {{8{move_rounded[8]}}, move_rounded} : 17'sd256;
      update_shift <= move_rounded[8:2];
    end
  end

  // Move the window position modulo the frame length over two cycles. A WIN_POS
  // write in either cycle cancels the move, so that the write always wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_sum     <= 18'sd0;
      win_pending <= 1'b0;
    end else begin
      win_sum     <= $signed({2'b00, win_pos}) + win_offset;
      win_pending <= (do_search_step || do_move) && !cfg_win_pos_wr;
    end
  end

  assign win_sum_low  = win_sum[15:0] + cfg_frame_len;
  assign win_sum_high = win_sum - $signed({2'b00, cfg_frame_len});

  always_comb begin
    if (win_sum < 0) begin
      win_moved = win_sum_low;
    end else if (win_sum_high >= 0) begin
      win_moved = win_sum_high[15:0];
    end else begin
      win_moved = win_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pos <= 16'd0;
    end else if (cfg_win_pos_wr) begin
      win_pos <= cfg_win_pos_wdata;
    end else if (win_pending) begin
      win_pos <= win_moved;
    end
  end

  // keep the mode and miss count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_mode <= 1'b0;
      miss_count <= 4'd0;
    end else if (enable_rise) begin
      track_mode <= 1'b0;
      miss_count <= 4'd0;
    end else if (do_lock) begin
      track_mode <= 1'b1;
      miss_count <= 4'd0;
    end else if (do_lost) begin
      track_mode <= 1'b0;
      miss_count <= 4'd0;
    end else if (do_hold) begin
      miss_count <= 4'd0;
    end else if (do_miss) begin
      miss_count <= miss_count + 4'd1;
    end
  end

  // restart flag and pending shift; anything that sets the flag clears the shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_flag  <= 1'b1;
      pending_shift <= 7'd0;
    end else if (enable_rise || cfg_win_pos_wr || do_search_step || do_lost) begin
      restart_flag  <= 1'b1;
      pending_shift <= 7'd0;
    end else if (do_move) begin
      pending_shift <= update_shift;
    end else if (frame_begin) begin
      restart_flag  <= 1'b0;
      pending_shift <= 7'd0;
    end
  end

  // report events and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_list_done <= 1'b0;
      ev_overrun   <= 1'b0;
      ev_lock      <= 1'b0;
      ev_lost      <= 1'b0;
    end else begin
      ev_list_done <= list_done;
      ev_overrun   <= window_skip || frame_discard;
      ev_lock      <= do_lock;
      ev_lost      <= do_lost;
    end
  end

  assign trk_win_pos     = win_pos;
  assign trk_frame_count = frame_count;
  assign trk_enabled     = enable_q;
  assign trk_track       = track_mode;
  assign trk_busy        = phase != IDLE;
  assign trk_capturing   = capturing;
  assign trk_miss        = miss_count;

endmodule
