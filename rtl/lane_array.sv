// Correlator lane array

module lane_array #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // frame sequencing
  input  logic             corr_start,
  input  logic             corr_buf,
  input  logic [9:0]       frm_seed,

  // header store read port
  output logic             hs_rd_en,
  output logic             hs_rd_buf,
  output logic [8:0]       hs_rd_addr,
  input  logic [47:0]      hs_rd_data,

  // drained results, four lags a cycle (valid, last and address lead the
  // data by one cycle)
  output logic             drain_valid,
  output logic             drain_last,
  output logic [5:0]       drain_addr,
  output logic [3:0][21:0] drain_i,
  output logic [3:0][21:0] drain_q
);

  localparam int PASSES       = (256 + LANES - 1) / LANES;
  localparam int GROUPS       = LANES / 4;
  localparam int FINAL_GROUPS = (256 - (PASSES - 1) * LANES) / 4;
  localparam logic [GROUPS-1:0] FULL_MASK  = '1;
  localparam logic [GROUPS-1:0] FINAL_MASK = GROUPS'((1 << FINAL_GROUPS) - 1);

  // Pass p reads the pilot block from window word 128 + p * LANES / 2, and
  // lane j of the pass computes lag p * LANES + j. Steps travel in stages:
  // read request (0), header store data (3), sum and difference (4), group
  // copy (5), accumulator (6).

  logic       running;
  logic [8:0] step;
  logic [6:0] pass_word;
  logic [8:0] read_addr;
  logic       read_buf;
  logic       pass_end;
  logic       final_pass;

  assign pass_end   = step == 9'd383;
  assign final_pass = pass_word == 7'((PASSES - 1) * LANES / 2);

  // Walk the passes back to back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      step      <= '0;
      pass_word <= '0;
      read_addr <= '0;
      read_buf  <= 1'b0;
    end else if (corr_start) begin
      running   <= 1'b1;
      step      <= '0;
      pass_word <= '0;
      read_addr <= 9'd128;
      read_buf  <= corr_buf;
    end else if (running) begin
      if (pass_end) begin
        running   <= !final_pass;
        step      <= '0;
        pass_word <= pass_word + 7'(LANES / 2);
        read_addr <= 9'd128 + 9'(pass_word) + 9'(LANES / 2);
      end else begin
        step      <= step + 9'd1;
        read_addr <= (read_addr == 9'd511) ? 9'd128 : read_addr + 9'd1;
      end
    end
  end

  assign hs_rd_en   = running;
  assign hs_rd_buf  = read_buf;
  assign hs_rd_addr = read_addr;

  // Carry the step flags down the stages
  logic [5:1] valid_stage;
  logic [4:1] first_stage;
  logic [5:1] last_stage;
  logic [5:1] final_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage  <= '0;
      final_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:1], running};
      first_stage <= {first_stage[3:1], step == 9'd0};
      last_stage  <= {last_stage[4:1], pass_end};
      final_stage <= {final_stage[4:1], final_pass};
    end
  end

  // Add and subtract the two samples of each word once for all lanes, so
  // that a lane needs one adder a step: it adds either value or its negation
  logic               feed_enable;
  logic               feed_clk;
  logic signed [12:0] feed_sum_i;
  logic signed [12:0] feed_diff_i;
  logic signed [12:0] feed_sum_q;
  logic signed [12:0] feed_diff_q;
  logic signed [11:0] even_i;
  logic signed [11:0] even_q;
  logic signed [11:0] odd_i;
  logic signed [11:0] odd_q;

  assign feed_enable = valid_stage[3] | valid_stage[4];

  clock_gate u_gate_feed (
    .clk     (clk),
    .enable  (feed_enable),
    .test_en (test_en),
    .gclk    (feed_clk)
  );

  assign even_i = hs_rd_data[11:0];
  assign even_q = hs_rd_data[23:12];
  assign odd_i  = hs_rd_data[35:24];
  assign odd_q  = hs_rd_data[47:36];

  always_ff @(posedge feed_clk) begin
    feed_sum_i  <= 13'(even_i) + 13'(odd_i);
    feed_diff_i <= 13'(even_i) - 13'(odd_i);
    feed_sum_q  <= 13'(even_q) + 13'(odd_q);
    feed_diff_q <= 13'(even_q) - 13'(odd_q);
  end

  // Chip window, restarted at every pass
  logic [LANES:0] window;

  replica_gen #(
    .LANES (LANES)
  ) u_replica (
    .clk    (feed_clk),
    .seed   (frm_seed),
    .load   (first_stage[4]),
    .window (window)
  );

  // Load the results at the step after a pass's last, then shift them down
  // four lanes a cycle so that lanes 0 to 3 present the next four lags
  logic              dump;
  logic              dump_final;
  logic [GROUPS-1:0] load_result;
  logic [GROUPS-1:0] drain_mask;
  logic              final_pass_drained;

  assign dump       = valid_stage[5] & last_stage[5];
  assign dump_final = final_stage[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_mask <= '0;
    end else if (load_result[0]) begin
      drain_mask <= (final_pass_drained ? FINAL_MASK : FULL_MASK) >> 1;
    end else begin
      drain_mask <= drain_mask >> 1;
    end
  end

  // Announce each drained word one cycle ahead of its data, so that the
  // writeback can fetch the previous average in time
  logic [5:0] drain_base;
  logic [3:0] drain_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid        <= 1'b0;
      drain_last         <= 1'b0;
      drain_addr         <= '0;
      drain_base         <= '0;
      drain_left         <= '0;
      final_pass_drained <= 1'b0;
    end else begin
      if (corr_start) begin
        drain_base <= '0;
      end else if (dump) begin
        drain_base <= drain_base + 6'(GROUPS);
      end
      if (dump) begin
        drain_valid        <= 1'b1;
        drain_last         <= dump_final && FINAL_GROUPS == 1;
        drain_addr         <= drain_base;
        drain_left         <= dump_final ? 4'(FINAL_GROUPS - 1) : 4'(GROUPS - 1);
        final_pass_drained <= dump_final;
      end else if (drain_valid) begin
        drain_valid <= drain_left != 4'd0;
        drain_last  <= final_pass_drained && drain_left == 4'd1;
        drain_addr  <= drain_addr + 6'd1;
        drain_left  <= drain_left - 4'd1;
      end
    end
  end

  // Group the lanes by four behind their own clock gates. Groups whose lags
  // reach 256 stay off in the final pass.
  logic [LANES-1:0][21:0] result_i;
  logic [LANES-1:0][21:0] result_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam bit ALWAYS_ACTIVE = g < FINAL_GROUPS;

    logic               active_copy;
    logic               active_step;
    logic               lane_clk;
    logic               result_clk;
    logic               load;
    logic               copy_first;
    logic signed [12:0] copy_sum_i;
    logic signed [12:0] copy_diff_i;
    logic signed [12:0] copy_sum_q;
    logic signed [12:0] copy_diff_q;

    assign active_copy = valid_stage[4] & (ALWAYS_ACTIVE | !final_stage[4]);
    assign active_step = valid_stage[5] & (ALWAYS_ACTIVE | !final_stage[5]);

    clock_gate u_gate_lane (
      .clk     (clk),
      .enable  (active_copy | active_step),
      .test_en (test_en),
      .gclk    (lane_clk)
    );

    clock_gate u_gate_result (
      .clk     (clk),
      .enable  (load_result[g] | drain_mask[g]),
      .test_en (test_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= active_step & dump;
      end
    end

    assign load_result[g] = load;

    // Copy the step for this group to keep the fanout local
    always_ff @(posedge lane_clk) begin
      copy_first  <= first_stage[4];
      copy_sum_i  <= feed_sum_i;
      copy_diff_i <= feed_diff_i;
      copy_sum_q  <= feed_sum_q;
      copy_diff_q <= feed_diff_q;
    end

    for (genvar n = 0; n < 4; n++) begin : g_lane
      localparam int J = 4 * g + n;

      logic [21:0] shift_in_i;
      logic [21:0] shift_in_q;

      if (J + 4 < LANES) begin : g_shift
        assign shift_in_i = result_i[J + 4];
        assign shift_in_q = result_q[J + 4];
      end else begin : g_top
        assign shift_in_i = '0;
        assign shift_in_q = '0;
      end

      corr_lane u_lane (
        .clk         (lane_clk),
        .result_clk  (result_clk),
        .first       (copy_first),
        .chip_even   (window[LANES - 1 - J]),
        .chip_odd    (window[LANES - J]),
        .sum_i       (copy_sum_i),
        .diff_i      (copy_diff_i),
        .sum_q       (copy_sum_q),
        .diff_q      (copy_diff_q),
        .load_result (load_result[g]),
        .shift_in_i  (shift_in_i),
        .shift_in_q  (shift_in_q),
        .result_i    (result_i[J]),
        .result_q    (result_q[J])
      );
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_drain
    assign drain_i[s] = result_i[s];
    assign drain_q[s] = result_q[s];
  end

endmodule
