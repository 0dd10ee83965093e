// Saluda-SCE top level

module saluda #(
  parameter int LANES = 24,
  parameter int SCAN_CHAINS = 16
) (
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // samples from the front end
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,
  input  logic                   smp_valid,

  // tap list to the equalizer
  output logic [63:0]            tap_data,
  output logic                   tap_valid,
  output logic                   tap_last,
  input  logic                   tap_ready,

  // soft-decision pass-through
  input  logic [135:0]           sd_in,
  output logic [135:0]           sd_out,

  // APB configuration port
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,
  output logic                   irq,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // Each synchronized reset also feeds the other domain's synchronizer as data,
  // which clears that half of the handshake.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_port_rst_n;

  // APB transfer across the clocks
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp;
  logic [31:0] rsp_rdata;
  logic        rsp_slverr;
  logic        core_down;
  logic        apb_up;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_slverr;
  logic        irq_core;

  // settings
  logic        cfg_enable;
  logic [15:0] cfg_frame_len;
  logic        cfg_win_pos_wr;
  logic [15:0] cfg_win_pos_wdata;
  logic [19:0] cfg_floor;
  logic [19:0] cfg_detect;
  logic [19:0] cfg_stop;
  logic [4:0]  cfg_tap_limit;
  logic [3:0]  cfg_sl_shift;
  logic [2:0]  cfg_alpha;
  logic [7:0]  cfg_target;
  logic [7:0]  cfg_step;
  logic [3:0]  cfg_miss_limit;
  logic [9:0]  cfg_seed0;
  logic [9:0]  cfg_seed1;

  // status and events
  logic [15:0] trk_win_pos;
  logic [15:0] trk_frame_count;
  logic        trk_enabled;
  logic        trk_track;
  logic        trk_busy;
  logic        trk_capturing;
  logic [3:0]  trk_miss;
  logic        ev_list_done;
  logic        ev_overrun;
  logic        ev_lock;
  logic        ev_lost;

  // sidelobe table access
  logic        tbl_req;
  logic        tbl_sel;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  // window capture
  logic        smp_strobe;
  logic        cap_write;
  logic        cap_buf;
  logic [9:0]  cap_index;
  logic        hs_wr_en;
  logic        hs_wr_buf;
  logic [8:0]  hs_wr_addr;
  logic [47:0] hs_wr_data;
  logic        hs_rd_en;
  logic        hs_rd_buf;
  logic [8:0]  hs_rd_addr;
  logic [47:0] hs_rd_data;

  // frame copies
  logic [9:0]  frm_seed;
  logic        frm_table;
  logic        frm_restart;
  logic [6:0]  frm_shift;
  logic [2:0]  frm_alpha;
  logic [19:0] frm_floor;
  logic [19:0] frm_stop;
  logic [4:0]  frm_tap_limit;
  logic [3:0]  frm_sl_shift;

  // sequencing
  logic        corr_start;
  logic        corr_buf;
  logic        corr_done;
  logic        purs_start;
  logic        purs_done;
  logic        list_start;
  logic [63:0] hdr_word;
  logic        list_done;

  // profile drain and writeback
  logic             drain_valid;
  logic             drain_last;
  logic [5:0]       drain_addr;
  logic [3:0][21:0] drain_i;
  logic [3:0][21:0] drain_q;
  logic [3:0]       wb_a_wr_en;
  logic [3:0][5:0]  wb_a_wr_addr;
  logic [3:0][63:0] wb_a_wr_data;
  logic [3:0]       wb_b_rd_en;
  logic [3:0][5:0]  wb_b_rd_addr;
  logic [3:0][63:0] wb_b_rd_data;

  // tap list
  logic [4:0]        list_count;
  logic [15:0][7:0]  list_lag;
  logic [15:0][23:0] list_gain_i;
  logic [15:0][23:0] list_gain_q;
  logic [19:0]       tap0_mag20;

  // memory BIST
  logic             mbist_active;
  logic             mbist_clk_on;
  logic [3:0]       hs_bist_en;
  logic             hs_bist_men;
  logic             hs_bist_wen;
  logic             hs_bist_ren;
  logic [7:0]       hs_bist_addr;
  logic [47:0]      hs_bist_din;
  logic [3:0][47:0] hs_bist_dout;
  logic [3:0]       ca_bist_en;
  logic             ca_bist_men;
  logic             ca_bist_wen;
  logic             ca_bist_ren;
  logic [5:0]       ca_bist_addr;
  logic [63:0]      ca_bist_din;
  logic [3:0][63:0] ca_bist_dout;
  logic [3:0]       cb_bist_en;
  logic             cb_bist_men;
  logic             cb_bist_wen;
  logic             cb_bist_ren;
  logic [5:0]       cb_bist_addr;
  logic [63:0]      cb_bist_din;
  logic [3:0][63:0] cb_bist_dout;
  logic [1:0]       slt_bist_en;
  logic             slt_bist_men;
  logic             slt_bist_wen;
  logic             slt_bist_ren;
  logic [7:0]       slt_bist_addr;
  logic [31:0]      slt_bist_din;
  logic [1:0][31:0] slt_bist_dout;

  // synchronize the resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_edge (core_port_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .rst_n_edge ()
  );

  // APB slave and handshake
  apb_slave u_apb_slave (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr[11:2]),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp        (rsp),
    .rsp_rdata  (rsp_rdata),
    .rsp_slverr (rsp_slverr),
    .core_down  (core_down)
  );

  cdc_handshake u_cdc_handshake (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .core_reset_n (core_rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp          (rsp),
    .rsp_rdata    (rsp_rdata),
    .rsp_slverr   (rsp_slverr),
    .core_down    (core_down),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .apb_reset_n  (apb_rst_n),
    .apb_up       (apb_up),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .cmd_slverr   (cmd_slverr),
    .test_en      (scan_en)
  );

  // registers
  config_regs u_config_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .mbist_en          (mbist_en),
    .apb_up            (apb_up),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_wdata         (cmd_wdata),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata),
    .cmd_slverr        (cmd_slverr),
    .cfg_enable        (cfg_enable),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_win_pos_wr    (cfg_win_pos_wr),
    .cfg_win_pos_wdata (cfg_win_pos_wdata),
    .cfg_floor         (cfg_floor),
    .cfg_detect        (cfg_detect),
    .cfg_stop          (cfg_stop),
    .cfg_tap_limit     (cfg_tap_limit),
    .cfg_sl_shift      (cfg_sl_shift),
    .cfg_alpha         (cfg_alpha),
    .cfg_target        (cfg_target),
    .cfg_step          (cfg_step),
    .cfg_miss_limit    (cfg_miss_limit),
    .cfg_seed0         (cfg_seed0),
    .cfg_seed1         (cfg_seed1),
    .trk_win_pos       (trk_win_pos),
    .trk_frame_count   (trk_frame_count),
    .trk_enabled       (trk_enabled),
    .trk_track         (trk_track),
    .trk_busy          (trk_busy),
    .trk_capturing     (trk_capturing),
    .trk_miss          (trk_miss),
    .ev_list_done      (ev_list_done),
    .ev_overrun        (ev_overrun),
    .ev_lock           (ev_lock),
    .ev_lost           (ev_lost),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .list_done         (list_done),
    .list_taps         (hdr_word[36:32]),
    .list_detected     (hdr_word[40]),
    .list_peak         (tap0_mag20),
    .tbl_req           (tbl_req),
    .tbl_sel           (tbl_sel),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .irq_core          (irq_core)
  );

  // carry the interrupt into pclk
  sync_2ff u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  // sample input and window capture
  capture u_capture (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_strobe (smp_strobe),
    .cap_write  (cap_write),
    .cap_buf    (cap_buf),
    .cap_index  (cap_index),
    .hs_wr_en   (hs_wr_en),
    .hs_wr_buf  (hs_wr_buf),
    .hs_wr_addr (hs_wr_addr),
    .hs_wr_data (hs_wr_data)
  );

  header_store u_header_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .hs_wr_en     (hs_wr_en),
    .hs_wr_buf    (hs_wr_buf),
    .hs_wr_addr   (hs_wr_addr),
    .hs_wr_data   (hs_wr_data),
    .hs_rd_en     (hs_rd_en),
    .hs_rd_buf    (hs_rd_buf),
    .hs_rd_addr   (hs_rd_addr),
    .hs_rd_data   (hs_rd_data),
    .mbist_clk_on (mbist_clk_on),
    .hs_bist_en   (hs_bist_en),
    .hs_bist_men  (hs_bist_men),
    .hs_bist_wen  (hs_bist_wen),
    .hs_bist_ren  (hs_bist_ren),
    .hs_bist_addr (hs_bist_addr),
    .hs_bist_din  (hs_bist_din),
    .hs_bist_dout (hs_bist_dout)
  );

  // frame tracking and sequencing
  tracking u_tracking (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .smp_strobe        (smp_strobe),
    .cap_write         (cap_write),
    .cap_buf           (cap_buf),
    .cap_index         (cap_index),
    .cfg_enable        (cfg_enable),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_win_pos_wr    (cfg_win_pos_wr),
    .cfg_win_pos_wdata (cfg_win_pos_wdata),
    .cfg_floor         (cfg_floor),
    .cfg_detect        (cfg_detect),
    .cfg_stop          (cfg_stop),
    .cfg_tap_limit     (cfg_tap_limit),
    .cfg_sl_shift      (cfg_sl_shift),
    .cfg_alpha         (cfg_alpha),
    .cfg_target        (cfg_target),
    .cfg_step          (cfg_step),
    .cfg_miss_limit    (cfg_miss_limit),
    .cfg_seed0         (cfg_seed0),
    .cfg_seed1         (cfg_seed1),
    .trk_win_pos       (trk_win_pos),
    .trk_frame_count   (trk_frame_count),
    .trk_enabled       (trk_enabled),
    .trk_track         (trk_track),
    .trk_busy          (trk_busy),
    .trk_capturing     (trk_capturing),
    .trk_miss          (trk_miss),
    .ev_list_done      (ev_list_done),
    .ev_overrun        (ev_overrun),
    .ev_lock           (ev_lock),
    .ev_lost           (ev_lost),
    .frm_seed          (frm_seed),
    .frm_table         (frm_table),
    .frm_restart       (frm_restart),
    .frm_shift         (frm_shift),
    .frm_alpha         (frm_alpha),
    .frm_floor         (frm_floor),
    .frm_stop          (frm_stop),
    .frm_tap_limit     (frm_tap_limit),
    .frm_sl_shift      (frm_sl_shift),
    .corr_start        (corr_start),
    .corr_buf          (corr_buf),
    .corr_done         (corr_done),
    .purs_start        (purs_start),
    .purs_done         (purs_done),
    .list_count        (list_count),
    .tap0_lag          (list_lag[0]),
    .tap0_mag20        (tap0_mag20),
    .list_start        (list_start),
    .hdr_word          (hdr_word),
    .list_done         (list_done)
  );

  // correlator
  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .corr_start  (corr_start),
    .corr_buf    (corr_buf),
    .frm_seed    (frm_seed),
    .hs_rd_en    (hs_rd_en),
    .hs_rd_buf   (hs_rd_buf),
    .hs_rd_addr  (hs_rd_addr),
    .hs_rd_data  (hs_rd_data),
    .drain_valid (drain_valid),
    .drain_last  (drain_last),
    .drain_addr  (drain_addr),
    .drain_i     (drain_i),
    .drain_q     (drain_q)
  );

  profile_writeback u_profile_writeback (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_last   (drain_last),
    .drain_addr   (drain_addr),
    .drain_i      (drain_i),
    .drain_q      (drain_q),
    .frm_restart  (frm_restart),
    .frm_shift    (frm_shift),
    .frm_alpha    (frm_alpha),
    .wb_a_wr_en   (wb_a_wr_en),
    .wb_a_wr_addr (wb_a_wr_addr),
    .wb_a_wr_data (wb_a_wr_data),
    .wb_b_rd_en   (wb_b_rd_en),
    .wb_b_rd_addr (wb_b_rd_addr),
    .wb_b_rd_data (wb_b_rd_data),
    .corr_done    (corr_done)
  );

  // matching pursuit, candidate banks and sidelobe tables
  pursuit_ctrl u_pursuit_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .purs_start    (purs_start),
    .purs_done     (purs_done),
    .frm_table     (frm_table),
    .frm_floor     (frm_floor),
    .frm_stop      (frm_stop),
    .frm_tap_limit (frm_tap_limit),
    .frm_sl_shift  (frm_sl_shift),
    .wb_a_wr_en    (wb_a_wr_en),
    .wb_a_wr_addr  (wb_a_wr_addr),
    .wb_a_wr_data  (wb_a_wr_data),
    .wb_b_rd_en    (wb_b_rd_en),
    .wb_b_rd_addr  (wb_b_rd_addr),
    .wb_b_rd_data  (wb_b_rd_data),
    .list_count    (list_count),
    .list_lag      (list_lag),
    .list_gain_i   (list_gain_i),
    .list_gain_q   (list_gain_q),
    .tap0_mag20    (tap0_mag20),
    .tbl_req       (tbl_req),
    .tbl_sel       (tbl_sel),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .mbist_clk_on  (mbist_clk_on),
    .ca_bist_en    (ca_bist_en),
    .ca_bist_men   (ca_bist_men),
    .ca_bist_wen   (ca_bist_wen),
    .ca_bist_ren   (ca_bist_ren),
    .ca_bist_addr  (ca_bist_addr),
    .ca_bist_din   (ca_bist_din),
    .ca_bist_dout  (ca_bist_dout),
    .cb_bist_en    (cb_bist_en),
    .cb_bist_men   (cb_bist_men),
    .cb_bist_wen   (cb_bist_wen),
    .cb_bist_ren   (cb_bist_ren),
    .cb_bist_addr  (cb_bist_addr),
    .cb_bist_din   (cb_bist_din),
    .cb_bist_dout  (cb_bist_dout),
    .slt_bist_en   (slt_bist_en),
    .slt_bist_men  (slt_bist_men),
    .slt_bist_wen  (slt_bist_wen),
    .slt_bist_ren  (slt_bist_ren),
    .slt_bist_addr (slt_bist_addr),
    .slt_bist_din  (slt_bist_din),
    .slt_bist_dout (slt_bist_dout)
  );

  // tap list out
  tap_link u_tap_link (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .test_en     (scan_en),
    .list_start  (list_start),
    .hdr_word    (hdr_word),
    .list_done   (list_done),
    .list_count  (list_count),
    .list_lag    (list_lag),
    .list_gain_i (list_gain_i),
    .list_gain_q (list_gain_q),
    .tap_data    (tap_data),
    .tap_valid   (tap_valid),
    .tap_last    (tap_last),
    .tap_ready   (tap_ready)
  );

  // memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .test_en       (scan_en),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_active  (mbist_active),
    .mbist_clk_on  (mbist_clk_on),
    .hs_bist_en    (hs_bist_en),
    .hs_bist_men   (hs_bist_men),
    .hs_bist_wen   (hs_bist_wen),
    .hs_bist_ren   (hs_bist_ren),
    .hs_bist_addr  (hs_bist_addr),
    .hs_bist_din   (hs_bist_din),
    .hs_bist_dout  (hs_bist_dout),
    .ca_bist_en    (ca_bist_en),
    .ca_bist_men   (ca_bist_men),
    .ca_bist_wen   (ca_bist_wen),
    .ca_bist_ren   (ca_bist_ren),
    .ca_bist_addr  (ca_bist_addr),
    .ca_bist_din   (ca_bist_din),
    .ca_bist_dout  (ca_bist_dout),
    .cb_bist_en    (cb_bist_en),
    .cb_bist_men   (cb_bist_men),
    .cb_bist_wen   (cb_bist_wen),
    .cb_bist_ren   (cb_bist_ren),
    .cb_bist_addr  (cb_bist_addr),
    .cb_bist_din   (cb_bist_din),
    .cb_bist_dout  (cb_bist_dout),
    .slt_bist_en   (slt_bist_en),
    .slt_bist_men  (slt_bist_men),
    .slt_bist_wen  (slt_bist_wen),
    .slt_bist_ren  (slt_bist_ren),
    .slt_bist_addr (slt_bist_addr),
    .slt_bist_din  (slt_bist_din),
    .slt_bist_dout (slt_bist_dout)
  );

  // soft-decision pass-through
  sd_pipe u_sd_pipe (
    .clk    (clk),
    .sd_in  (sd_in),
    .sd_out (sd_out)
  );

  // Leave these inputs unread. Address bits 1:0 are ignored, the slave starts a
  // transfer on apb_sel, the registers hold the core idle during BIST, and the scan
  // inputs are connected when the chains are stitched.
  logic unused_inputs;
  assign unused_inputs = ^{apb_enable, apb_addr[1:0], scan_in, mbist_active};

  // Tie the scan outputs low. The chains are stitched into the netlist after
  // synthesis and replace this.
  assign scan_out = '0;

endmodule
