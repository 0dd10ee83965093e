// Register activity probe

// One register group: cycles in which its load condition is high and cycles in
// which its value changes, counted in the idle span and in the pursuit.
module activity_group #(
  parameter string NAME = "group",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             counting,
  input logic             idle_span,
  input logic             pursuit,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  longint idle_cycles = 0;
  longint idle_loads = 0;
  longint idle_changes = 0;
  longint pursuit_cycles = 0;
  longint pursuit_loads = 0;
  longint pursuit_changes = 0;
  logic [WIDTH-1:0] previous;
  bit started = 1'b0;

  // Sample between edges: the load applies at the next edge, a change came at the last one.
  always @(negedge clk) begin
    if (counting && started) begin
      if (idle_span) begin
        idle_cycles++;
        if (load === 1'b1) idle_loads++;
        if (value !== previous) idle_changes++;
      end
      if (pursuit) begin
        pursuit_cycles++;
        if (load === 1'b1) pursuit_loads++;
        if (value !== previous) pursuit_changes++;
      end
    end
    started = counting;
    previous = value;
  end

  final begin
    $display("ACTIVITY %s %0d %0d %0d %0d %0d %0d %0d", NAME, WIDTH, idle_cycles, idle_loads, idle_changes,
             pursuit_cycles, pursuit_loads, pursuit_changes);
  end

endmodule

module activity_probe (
  input logic clk,
  input logic pclk,
  input logic core_rst_n,
  input logic smp_valid,
  input logic corr_start,
  input logic purs_start,
  input logic purs_done
);

  logic counting;
  logic idle_span = 1'b0;
  logic pursuit = 1'b0;
  logic seen_pursuit = 1'b0;
  int   pursuits = 0;

  assign counting = core_rst_n === 1'b1;

  // Mark the span from a pursuit's end to the next correlation start, and the pursuit
  always @(negedge clk) begin
    if (!counting) begin
      idle_span = 1'b0;
      pursuit = 1'b0;
    end else begin
      if (corr_start === 1'b1) idle_span = 1'b0;
      if (purs_start === 1'b1) begin
        pursuit = 1'b1;
        pursuits++;
      end
      if (purs_done === 1'b1) begin
        pursuit = 1'b0;
        idle_span = 1'b1;
      end
    end
  end

  final $display("ACTIVITY_PURSUITS %0d", pursuits);

  /* verilator lint_on WIDTH */

  // capture
  activity_group #(.NAME("capture.sample"), .WIDTH(24)) count_capture_sample (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (smp_valid),
    .value (u_capture.sample)
  );

  activity_group #(.NAME("capture.pair"), .WIDTH(82)) count_capture_pair (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_capture.cap_write),
    .value ({u_capture.even_sample, u_capture.hs_wr_buf, u_capture.hs_wr_addr, u_capture.hs_wr_data})
  );

  // configuration and status
  activity_group #(.NAME("config.settings"), .WIDTH(129)) count_config_settings (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_config_regs.reg_write),
    .value ({u_config_regs.ctrl_enable, u_config_regs.cfg_frame_len, u_config_regs.cfg_floor,
             u_config_regs.cfg_detect, u_config_regs.cfg_stop, u_config_regs.cfg_tap_limit,
             u_config_regs.cfg_sl_shift, u_config_regs.cfg_alpha, u_config_regs.cfg_target,
             u_config_regs.cfg_step, u_config_regs.cfg_miss_limit, u_config_regs.cfg_seed0,
             u_config_regs.cfg_seed1})
  );

  activity_group #(.NAME("config.answer"), .WIDTH(34)) count_config_answer (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_config_regs.cmd_valid | u_config_regs.reg_done),
    .value ({u_config_regs.reg_done, u_config_regs.reg_slverr, u_config_regs.reg_answer})
  );

  activity_group #(.NAME("config.list_info"), .WIDTH(26)) count_config_list_info (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_config_regs.list_done),
    .value ({u_config_regs.info_taps, u_config_regs.info_detected, u_config_regs.info_peak})
  );

  activity_group #(.NAME("config.irq"), .WIDTH(11)) count_config_irq (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_config_regs.irq_status, u_config_regs.irq_enable, u_config_regs.irq_core,
             u_config_regs.cfg_win_pos_wr, u_config_regs.tbl_req})
  );

  // tracking
  activity_group #(.NAME("tracking.sample"), .WIDTH(61)) count_tracking_sample (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_tracking.smp_strobe | ~u_tracking.cfg_enable),
    .value ({u_tracking.symbol_count, u_tracking.capturing, u_tracking.capture_buf, u_tracking.capture_index,
             u_tracking.next_buf, u_tracking.capture_win_pos, u_tracking.frame_count})
  );

  activity_group #(.NAME("tracking.frame"), .WIDTH(146)) count_tracking_frame (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_tracking.frame_begin),
    .value ({u_tracking.frm_seed, u_tracking.frm_table, u_tracking.frm_restart, u_tracking.frm_shift,
             u_tracking.frm_alpha, u_tracking.frm_floor, u_tracking.frm_stop, u_tracking.frm_tap_limit,
             u_tracking.frm_sl_shift, u_tracking.frm_number, u_tracking.frm_win_pos, u_tracking.frm_track,
             u_tracking.frm_overrun, u_tracking.frm_detect, u_tracking.frm_target, u_tracking.frm_step,
             u_tracking.frm_miss_limit, u_tracking.corr_buf})
  );

  activity_group #(.NAME("tracking.update"), .WIDTH(88)) count_tracking_update (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_tracking.update_now),
    .value ({u_tracking.hdr_word, u_tracking.win_offset, u_tracking.update_shift})
  );

  activity_group #(.NAME("tracking.window"), .WIDTH(34)) count_tracking_window (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_tracking.win_sum, u_tracking.win_pos})
  );

  activity_group #(.NAME("tracking.other"), .WIDTH(33)) count_tracking_other (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_tracking.enable_q, u_tracking.buf_busy, u_tracking.phase, u_tracking.corr_start,
             u_tracking.purs_start, u_tracking.list_start, u_tracking.overrun_flag, u_tracking.do_search_step,
             u_tracking.do_lock, u_tracking.do_move, u_tracking.do_hold, u_tracking.do_miss, u_tracking.do_lost,
             u_tracking.win_pending, u_tracking.track_mode, u_tracking.miss_count, u_tracking.restart_flag,
             u_tracking.pending_shift, u_tracking.ev_list_done, u_tracking.ev_overrun, u_tracking.ev_lock,
             u_tracking.ev_lost})
  );

  // tap link
  activity_group #(.NAME("tap_link"), .WIDTH(70)) count_tap_link (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_tap_link.list_start | u_tap_link.tap_valid),
    .value ({u_tap_link.tap_data, u_tap_link.tap_valid, u_tap_link.tap_last, u_tap_link.next_tap})
  );

  // memory BIST
  activity_group #(.NAME("mbist_ctrl"), .WIDTH(51)) count_mbist (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_mbist_ctrl.mbist_en),
    .value ({u_mbist_ctrl.state, u_mbist_ctrl.group, u_mbist_ctrl.element, u_mbist_ctrl.second,
             u_mbist_ctrl.address, u_mbist_ctrl.count, u_mbist_ctrl.group_en, u_mbist_ctrl.group_men,
             u_mbist_ctrl.bist_wen, u_mbist_ctrl.bist_ren, u_mbist_ctrl.bist_addr, u_mbist_ctrl.bist_data,
             u_mbist_ctrl.check, u_mbist_ctrl.expected, u_mbist_ctrl.mismatch, u_mbist_ctrl.mbist_done,
             u_mbist_ctrl.mbist_fail, u_mbist_ctrl.mbist_active})
  );

  // chip window, under the feed gate
  activity_group #(.NAME("replica_gen"), .WIDTH(35)) count_replica (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_lane_array.feed_enable),
    .value ({u_lane_array.u_replica.window, u_lane_array.u_replica.state})
  );

  // pursuit hub
  activity_group #(.NAME("peak_compare.best"), .WIDTH(75)) count_peak_best (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_pursuit_ctrl.u_peak.four_valid & u_pursuit_ctrl.u_peak.take_four),
    .value ({u_pursuit_ctrl.u_peak.best_found, u_pursuit_ctrl.u_peak.best_mag, u_pursuit_ctrl.u_peak.best_lag,
             u_pursuit_ctrl.u_peak.best_i, u_pursuit_ctrl.u_peak.best_q})
  );

  activity_group #(.NAME("peak_compare.stages"), .WIDTH(353)) count_peak_stages (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_pursuit_ctrl.busy),
    .value ({u_pursuit_ctrl.u_peak.cand_valid, u_pursuit_ctrl.u_peak.cand_first, u_pursuit_ctrl.u_peak.cand_addr,
             u_pursuit_ctrl.u_peak.cand_mag, u_pursuit_ctrl.u_peak.cand_eligible, u_pursuit_ctrl.u_peak.cand_i,
             u_pursuit_ctrl.u_peak.cand_q, u_pursuit_ctrl.u_peak.four_valid, u_pursuit_ctrl.u_peak.four_first,
             u_pursuit_ctrl.u_peak.four_found, u_pursuit_ctrl.u_peak.four_mag, u_pursuit_ctrl.u_peak.four_lag,
             u_pursuit_ctrl.u_peak.four_i, u_pursuit_ctrl.u_peak.four_q})
  );

  activity_group #(.NAME("pursuit_ctrl.pick"), .WIDTH(72)) count_hub_pick (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_pursuit_ctrl.purs_start | u_pursuit_ctrl.decide),
    .value ({u_pursuit_ctrl.pick_lag, u_pursuit_ctrl.gain_i, u_pursuit_ctrl.gain_q, u_pursuit_ctrl.tap0_mag20})
  );

  activity_group #(.NAME("pursuit_ctrl.sequence"), .WIDTH(65)) count_hub_sequence (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_pursuit_ctrl.busy | u_pursuit_ctrl.purs_start),
    .value ({u_pursuit_ctrl.busy, u_pursuit_ctrl.running, u_pursuit_ctrl.step, u_pursuit_ctrl.pass,
             u_pursuit_ctrl.end_pipe, u_pursuit_ctrl.purs_done, u_pursuit_ctrl.pick_q, u_pursuit_ctrl.rd_en,
             u_pursuit_ctrl.rd_addr, u_pursuit_ctrl.pipe_en, u_pursuit_ctrl.pipe_addr[1], u_pursuit_ctrl.pipe_addr[2],
             u_pursuit_ctrl.pipe_addr[3], u_pursuit_ctrl.pipe_addr[4], u_pursuit_ctrl.clear, u_pursuit_ctrl.sl_rd_en,
             u_pursuit_ctrl.sl_addr})
  );

  activity_group #(.NAME("tap_list.control"), .WIDTH(86)) count_list_control (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_pursuit_ctrl.busy | u_pursuit_ctrl.purs_start),
    .value ({u_pursuit_ctrl.u_list.merge, u_pursuit_ctrl.u_list.hit, u_pursuit_ctrl.u_list.sum_i_q,
             u_pursuit_ctrl.u_list.sum_q_q, u_pursuit_ctrl.u_list.load, u_pursuit_ctrl.u_list.list_count})
  );

  activity_group #(.NAME("sidelobe_store"), .WIDTH(3)) count_sidelobe (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_pursuit_ctrl.u_sidelobe.served, u_pursuit_ctrl.u_sidelobe.grant_d1, u_pursuit_ctrl.u_sidelobe.tbl_ack})
  );

  // writeback flags on the free clock
  activity_group #(.NAME("profile_writeback.flags"), .WIDTH(30)) count_writeback_flags (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_profile_writeback.g_head[0].valid_fetch, u_profile_writeback.g_head[0].valid_input,
             u_profile_writeback.g_head[0].valid_order, u_profile_writeback.g_head[0].valid_average,
             u_profile_writeback.g_head[0].write_enable, u_profile_writeback.g_head[0].fetch_enable,
             u_profile_writeback.g_head[1].valid_fetch, u_profile_writeback.g_head[1].valid_input,
             u_profile_writeback.g_head[1].valid_order, u_profile_writeback.g_head[1].valid_average,
             u_profile_writeback.g_head[1].write_enable, u_profile_writeback.g_head[1].fetch_enable,
             u_profile_writeback.g_head[2].valid_fetch, u_profile_writeback.g_head[2].valid_input,
             u_profile_writeback.g_head[2].valid_order, u_profile_writeback.g_head[2].valid_average,
             u_profile_writeback.g_head[2].write_enable, u_profile_writeback.g_head[2].fetch_enable,
             u_profile_writeback.g_head[3].valid_fetch, u_profile_writeback.g_head[3].valid_input,
             u_profile_writeback.g_head[3].valid_order, u_profile_writeback.g_head[3].valid_average,
             u_profile_writeback.g_head[3].write_enable, u_profile_writeback.g_head[3].fetch_enable,
             u_profile_writeback.last_stage, u_profile_writeback.corr_done})
  );

  // handshake payload, core side
  activity_group #(.NAME("cdc_handshake.command"), .WIDTH(43)) count_cdc_command (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_cdc_handshake.req_new),
    .value ({u_cdc_handshake.cmd_write, u_cdc_handshake.cmd_addr, u_cdc_handshake.cmd_wdata})
  );

  activity_group #(.NAME("cdc_handshake.answer"), .WIDTH(33)) count_cdc_answer (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_cdc_handshake.answer & u_cdc_handshake.cmd_done),
    .value ({u_cdc_handshake.hold_rdata, u_cdc_handshake.hold_slverr})
  );

  // handshake payload, APB side, counted in pclk cycles
  activity_group #(.NAME("cdc_handshake.request@pclk"), .WIDTH(43)) count_cdc_request (
    .clk (pclk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (u_cdc_handshake.req),
    .value ({u_cdc_handshake.hold_write, u_cdc_handshake.hold_addr, u_cdc_handshake.hold_wdata})
  );

  // SRAM read registers, whose value changes only after a read of their macro
  activity_group #(.NAME("sram.header_store"), .WIDTH(192)) count_sram_header (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load ((u_header_store.u_hs0.men & u_header_store.u_hs0.ren) | (u_header_store.u_hs0.bist_men & u_header_store.u_hs0.bist_ren) |
           (u_header_store.u_hs1.men & u_header_store.u_hs1.ren) | (u_header_store.u_hs1.bist_men & u_header_store.u_hs1.bist_ren) |
           (u_header_store.u_hs2.men & u_header_store.u_hs2.ren) | (u_header_store.u_hs2.bist_men & u_header_store.u_hs2.bist_ren) |
           (u_header_store.u_hs3.men & u_header_store.u_hs3.ren) | (u_header_store.u_hs3.bist_men & u_header_store.u_hs3.bist_ren)),
    .value ({u_header_store.u_hs0.dout, u_header_store.u_hs1.dout, u_header_store.u_hs2.dout, u_header_store.u_hs3.dout})
  );

  activity_group #(.NAME("sram.set_a"), .WIDTH(256)) count_sram_set_a (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load ((u_pursuit_ctrl.g_slice[0].u_slice.a_men & u_pursuit_ctrl.g_slice[0].u_slice.a_ren) |
           (u_pursuit_ctrl.g_slice[0].u_slice.ca_bist_men & u_pursuit_ctrl.g_slice[0].u_slice.ca_bist_ren) |
           (u_pursuit_ctrl.g_slice[1].u_slice.a_men & u_pursuit_ctrl.g_slice[1].u_slice.a_ren) |
           (u_pursuit_ctrl.g_slice[1].u_slice.ca_bist_men & u_pursuit_ctrl.g_slice[1].u_slice.ca_bist_ren) |
           (u_pursuit_ctrl.g_slice[2].u_slice.a_men & u_pursuit_ctrl.g_slice[2].u_slice.a_ren) |
           (u_pursuit_ctrl.g_slice[2].u_slice.ca_bist_men & u_pursuit_ctrl.g_slice[2].u_slice.ca_bist_ren) |
           (u_pursuit_ctrl.g_slice[3].u_slice.a_men & u_pursuit_ctrl.g_slice[3].u_slice.a_ren) |
           (u_pursuit_ctrl.g_slice[3].u_slice.ca_bist_men & u_pursuit_ctrl.g_slice[3].u_slice.ca_bist_ren)),
    .value ({u_pursuit_ctrl.g_slice[0].u_slice.ca_dout,
             u_pursuit_ctrl.g_slice[1].u_slice.ca_dout,
             u_pursuit_ctrl.g_slice[2].u_slice.ca_dout,
             u_pursuit_ctrl.g_slice[3].u_slice.ca_dout})
  );

  activity_group #(.NAME("sram.set_b"), .WIDTH(256)) count_sram_set_b (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load ((u_pursuit_ctrl.g_slice[0].u_slice.b_men & u_pursuit_ctrl.g_slice[0].u_slice.b_ren) |
           (u_pursuit_ctrl.g_slice[0].u_slice.cb_bist_men & u_pursuit_ctrl.g_slice[0].u_slice.cb_bist_ren) |
           (u_pursuit_ctrl.g_slice[1].u_slice.b_men & u_pursuit_ctrl.g_slice[1].u_slice.b_ren) |
           (u_pursuit_ctrl.g_slice[1].u_slice.cb_bist_men & u_pursuit_ctrl.g_slice[1].u_slice.cb_bist_ren) |
           (u_pursuit_ctrl.g_slice[2].u_slice.b_men & u_pursuit_ctrl.g_slice[2].u_slice.b_ren) |
           (u_pursuit_ctrl.g_slice[2].u_slice.cb_bist_men & u_pursuit_ctrl.g_slice[2].u_slice.cb_bist_ren) |
           (u_pursuit_ctrl.g_slice[3].u_slice.b_men & u_pursuit_ctrl.g_slice[3].u_slice.b_ren) |
           (u_pursuit_ctrl.g_slice[3].u_slice.cb_bist_men & u_pursuit_ctrl.g_slice[3].u_slice.cb_bist_ren)),
    .value ({u_pursuit_ctrl.g_slice[0].u_slice.cb_dout,
             u_pursuit_ctrl.g_slice[1].u_slice.cb_dout,
             u_pursuit_ctrl.g_slice[2].u_slice.cb_dout,
             u_pursuit_ctrl.g_slice[3].u_slice.cb_dout})
  );

  activity_group #(.NAME("sram.tables"), .WIDTH(64)) count_sram_tables (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load ((u_pursuit_ctrl.u_sidelobe.u_slt0.men & u_pursuit_ctrl.u_sidelobe.u_slt0.ren) |
           (u_pursuit_ctrl.u_sidelobe.u_slt0.bist_men & u_pursuit_ctrl.u_sidelobe.u_slt0.bist_ren) |
           (u_pursuit_ctrl.u_sidelobe.u_slt1.men & u_pursuit_ctrl.u_sidelobe.u_slt1.ren) |
           (u_pursuit_ctrl.u_sidelobe.u_slt1.bist_men & u_pursuit_ctrl.u_sidelobe.u_slt1.bist_ren)),
    .value ({u_pursuit_ctrl.u_sidelobe.u_slt0.dout, u_pursuit_ctrl.u_sidelobe.u_slt1.dout})
  );

  // pass-through, which has no valid
  activity_group #(.NAME("sd_pipe"), .WIDTH(272)) count_sd_pipe (
    .clk (clk), .counting (counting), .idle_span (idle_span), .pursuit (pursuit),
    .load (1'b1),
    .value ({u_sd_pipe.west_stage, u_sd_pipe.sd_out})
  );

  /* verilator lint_off WIDTH */

endmodule

bind saluda activity_probe u_activity_probe (
  .clk        (clk),
  .pclk       (pclk),
  .core_rst_n (core_rst_n),
  .smp_valid  (smp_valid),
  .corr_start (corr_start),
  .purs_start (purs_start),
  .purs_done  (purs_done)
);
