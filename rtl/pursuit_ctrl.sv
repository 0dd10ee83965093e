// Matching pursuit controller

module pursuit_ctrl (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  // sequencing with tracking
  input  logic                   purs_start,
  output logic                   purs_done,

  // frame copies
  input  logic                   frm_table,
  input  logic [19:0]            frm_floor,
  input  logic [19:0]            frm_stop,
  input  logic [4:0]             frm_tap_limit,
  input  logic [3:0]             frm_sl_shift,

  // profile writeback port, one per slice
  input  logic [3:0]             wb_a_wr_en,
  input  logic [3:0][5:0]        wb_a_wr_addr,
  input  logic [3:0][63:0]       wb_a_wr_data,
  input  logic [3:0]             wb_b_rd_en,
  input  logic [3:0][5:0]        wb_b_rd_addr,
  output logic [3:0][63:0]       wb_b_rd_data,

  // tap list, stable from purs_done to the next purs_start
  output logic [4:0]             list_count,
  output logic [15:0][7:0]       list_lag,
  output logic [15:0][23:0]      list_gain_i,
  output logic [15:0][23:0]      list_gain_q,
  output logic [19:0]            tap0_mag20,

  // sidelobe table access from config_regs
  input  logic                   tbl_req,
  input  logic                   tbl_sel,
  input  logic                   tbl_write,
  input  logic [7:0]             tbl_addr,
  input  logic [31:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [31:0]            tbl_rdata,

  // memory BIST
  input  logic                   mbist_clk_on,
  input  logic [3:0]             ca_bist_en,
  input  logic                   ca_bist_men,
  input  logic                   ca_bist_wen,
  input  logic                   ca_bist_ren,
  input  logic [5:0]             ca_bist_addr,
  input  logic [63:0]            ca_bist_din,
  output logic [3:0][63:0]       ca_bist_dout,
  input  logic [3:0]             cb_bist_en,
  input  logic                   cb_bist_men,
  input  logic                   cb_bist_wen,
  input  logic                   cb_bist_ren,
  input  logic [5:0]             cb_bist_addr,
  input  logic [63:0]            cb_bist_din,
  output logic [3:0][63:0]       cb_bist_dout,
  input  logic [1:0]             slt_bist_en,
  input  logic                   slt_bist_men,
  input  logic                   slt_bist_wen,
  input  logic                   slt_bist_ren,
  input  logic [7:0]             slt_bist_addr,
  input  logic [31:0]            slt_bist_din,
  output logic [1:0][31:0]       slt_bist_dout
);

  // a pass: table reads from the previous decision to step 63, bank reads at 4..67, decision at 74
  localparam logic [6:0] LAST_STEP = 7'd74;
  localparam logic [6:0] BEFORE_READ_STEP = 7'd3;
  localparam logic [6:0] LAST_TABLE_STEP = 7'd63;

  logic        hub_clk;
  logic        sequence_clk;
  logic        pick_clk;
  logic        busy;
  logic        running;
  logic [6:0]  step;
  logic [3:0]  pass;
  logic        update_on;
  logic [4:0]  limit;
  logic        decide;
  logic        pick;
  logic        finish;

  logic        rd_en;
  logic [5:0]  rd_addr;
  logic [4:1]  pipe_en;
  logic [5:0]  pipe_addr [1:4];
  logic [3:0]  clear;

  logic        sl_rd_en;
  logic [6:0]  sl_addr;
  logic        table_read;
  logic [6:0]  table_addr;
  logic [31:0] sl_word;

  logic        pick_q;
  logic [7:0]  pick_lag;
  logic [21:0] gain_i;
  logic [21:0] gain_q;
  logic [3:1]  end_pipe;

  logic [3:0][21:0] cmp_mag;
  logic [3:0]       cmp_eligible;
  logic [3:0][21:0] cmp_i;
  logic [3:0][21:0] cmp_q;
  logic [3:0][63:0] cb_dout;

  logic        best_found;
  logic [19:0] best_mag20;
  logic [7:0]  best_lag;
  logic [21:0] best_i;
  logic [21:0] best_q;

  // gate the peak search outside the pursuit
  clock_gate u_hub_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (test_en),
    .gclk    (hub_clk)
  );

  // decide at the end of each pass
  assign limit     = (frm_tap_limit > 5'd16) ? 5'd16 : frm_tap_limit;
  assign update_on = pass != 4'd0;
  assign decide    = running && (step == LAST_STEP);
  assign pick      = best_found && (best_mag20 >= frm_stop) && (limit != 5'd0);
  assign finish    = !pick || ({1'b0, pass} + 5'd1 == limit);

  // Clock the pass sequence and the bank and table reads only in the pursuit. These
  // registers all hold still once busy falls. The gates stay open in reset, so that the
  // reset values also load in a simulation whose reset is low from power-up.
  clock_gate u_gate_sequence (
    .clk     (clk),
    .enable  (busy | purs_start | ~rst_n),
    .test_en (test_en),
    .gclk    (sequence_clk)
  );

  // sequence the passes
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      running   <= 1'b0;
      step      <= 7'd0;
      pass      <= 4'd0;
      end_pipe  <= 3'd0;
      purs_done <= 1'b0;
    end else begin
      end_pipe  <= {end_pipe[2:1], decide && finish};
      purs_done <= end_pipe[3];
      if (purs_start) begin
        busy    <= 1'b1;
        running <= 1'b1;
        step    <= 7'd0;
        pass    <= 4'd0;
      end else if (decide) begin
        running <= !finish;
        step    <= 7'd0;
        pass    <= finish ? pass : pass + 4'd1;
      end else if (running) begin
        step    <= step + 7'd1;
      end else if (purs_done) begin
        busy    <= 1'b0;
      end
    end
  end

  // take the pick and its gain for the next pass
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= 1'b0;
    end else begin
      pick_q <= decide && pick;
    end
  end

  // Clock the pick at each decision and clear it at the start. The enable leaves out the
  // stop compare, which would put a deep cone in front of the gate.
  clock_gate u_gate_pick (
    .clk     (clk),
    .enable  (purs_start | decide | ~rst_n),
    .test_en (test_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_lag   <= 8'd0;
      gain_i     <= 22'd0;
      gain_q     <= 22'd0;
      tap0_mag20 <= 20'd0;
    end else begin
      if (purs_start) begin
        pick_lag <= 8'd0;
        gain_i   <= 22'd0;
        gain_q   <= 22'd0;
      end else if (pick) begin
        pick_lag <= best_lag;
        gain_i   <= best_i;
        gain_q   <= best_q;
      end
      if (!purs_start && pick && !update_on) begin
        tap0_mag20 <= best_mag20;
      end
    end
  end

  // read the banks, one candidate a cycle per slice
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= 6'd0;
      pipe_en <= 4'd0;
    end else begin
      if (running && step == BEFORE_READ_STEP) begin
        rd_en <= 1'b1;
      end else if (rd_addr == 6'd63) begin
        rd_en <= 1'b0;
      end
      if (rd_en) begin
        rd_addr <= rd_addr + 6'd1;
      end
      pipe_en <= {pipe_en[3:1], rd_en};
    end
  end

  always_ff @(posedge sequence_clk) begin
    pipe_addr[1] <= rd_addr;
    for (int k = 2; k <= 4; k++) begin
      pipe_addr[k] <= pipe_addr[k - 1];
    end
  end

  // clear the previous pick as its lag passes the subtract stage
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        clear[s] <= update_on && pipe_en[1] && (pipe_addr[1] == pick_lag[7:2]) && (pick_lag[1:0] == 2'(s));
      end
    end
  end

  // read the sidelobe words for the next pass
  // Word 63 - u comes first, so the address starts at the inverse of the pick's bank address. That word
  // is read in the decision cycle itself, straight from the peak, which gives the slices the cycle that
  // their product register takes.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_rd_en <= 1'b0;
      sl_addr  <= 7'd0;
    end else if (decide) begin
      sl_rd_en <= !finish;
      sl_addr  <= {1'b0, ~best_lag[7:2]} + 7'd1;
    end else if (sl_rd_en) begin
      sl_rd_en <= step != LAST_TABLE_STEP;
      sl_addr  <= sl_addr + 7'd1;
    end
  end

  assign table_read = (decide && !finish) || sl_rd_en;
  assign table_addr = decide ? {1'b0, ~best_lag[7:2]} : sl_addr;

  sidelobe_store u_sidelobe (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .busy          (busy),
    .frm_table     (frm_table),
    .rd_en         (table_read),
    .rd_addr       (table_addr),
    .sl_word       (sl_word),
    .tbl_req       (tbl_req),
    .tbl_sel       (tbl_sel),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .mbist_clk_on  (mbist_clk_on),
    .slt_bist_en   (slt_bist_en),
    .slt_bist_men  (slt_bist_men),
    .slt_bist_wen  (slt_bist_wen),
    .slt_bist_ren  (slt_bist_ren),
    .slt_bist_addr (slt_bist_addr),
    .slt_bist_din  (slt_bist_din),
    .slt_bist_dout (slt_bist_dout)
  );

  // slices, slice s holding lags 4a + s at bank address a
  for (genvar s = 0; s < 4; s++) begin : g_slice
    pursuit_slice #(
      .SLICE (s)
    ) u_slice (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .busy         (busy),
      .read_b       (pass[0]),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .wr_en        (pipe_en[3]),
      .wr_addr      (pipe_addr[3]),
      .clear        (clear[s]),
      .gain_i       (gain_i),
      .gain_q       (gain_q),
      .pick_slice   (pick_lag[1:0]),
      .sl_on        (update_on),
      .sl_word      (sl_word),
      .frm_sl_shift (frm_sl_shift),
      .frm_floor    (frm_floor),
      .cmp_mag      (cmp_mag[s]),
      .cmp_eligible (cmp_eligible[s]),
      .cmp_i        (cmp_i[s]),
      .cmp_q        (cmp_q[s]),
      .wb_a_wr_en   (wb_a_wr_en[s]),
      .wb_a_wr_addr (wb_a_wr_addr[s]),
      .wb_a_wr_data (wb_a_wr_data[s]),
      .wb_b_rd_en   (wb_b_rd_en[s]),
      .wb_b_rd_addr (wb_b_rd_addr[s]),
      .ca_dout      (ca_bist_dout[s]),
      .cb_dout      (cb_dout[s]),
      .mbist_clk_on (mbist_clk_on),
      .ca_bist_en   (ca_bist_en[s]),
      .ca_bist_men  (ca_bist_men),
      .ca_bist_wen  (ca_bist_wen),
      .ca_bist_ren  (ca_bist_ren),
      .ca_bist_addr (ca_bist_addr),
      .ca_bist_din  (ca_bist_din),
      .cb_bist_en   (cb_bist_en[s]),
      .cb_bist_men  (cb_bist_men),
      .cb_bist_wen  (cb_bist_wen),
      .cb_bist_ren  (cb_bist_ren),
      .cb_bist_addr (cb_bist_addr),
      .cb_bist_din  (cb_bist_din)
    );
  end

  assign wb_b_rd_data = cb_dout;
  assign cb_bist_dout = cb_dout;

  // find the pass's peak
  peak_compare u_peak (
    .clk          (hub_clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .cmp_valid    (pipe_en[4]),
    .cmp_first    (pipe_en[4] && pipe_addr[4] == 6'd0),
    .cmp_addr     (pipe_addr[4]),
    .cmp_mag      (cmp_mag),
    .cmp_eligible (cmp_eligible),
    .cmp_i        (cmp_i),
    .cmp_q        (cmp_q),
    .best_found   (best_found),
    .best_mag20   (best_mag20),
    .best_lag     (best_lag),
    .best_i       (best_i),
    .best_q       (best_q)
  );

  // keep the tap list
  tap_list u_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .clear       (purs_start),
    .pick        (pick_q),
    .pick_lag    (pick_lag),
    .pick_i      (gain_i),
    .pick_q      (gain_q),
    .list_count  (list_count),
    .list_lag    (list_lag),
    .list_gain_i (list_gain_i),
    .list_gain_q (list_gain_q)
  );

  // bound the loop to 12 cycles from a pass's last bank read to the next pass's first
  // Once a second pass has begun, every window of 12 cycles up to the decision holds a read:
  // rd_en now, pipe_en 1 to 4 cycles ago, and their past values 5 to 11 cycles ago.
  assert property (@(posedge clk) disable iff (!rst_n)
    (running && update_on) |-> (rd_en || (|pipe_en) || (|$past(pipe_en, 4)) || (|$past(pipe_en[3:1], 8))));

endmodule
