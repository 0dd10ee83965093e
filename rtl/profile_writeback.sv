// Profile writeback

module profile_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // drained results from the lane array (valid, last and address lead the
  // data by one cycle)
  input  logic             drain_valid,
  input  logic             drain_last,
  input  logic [5:0]       drain_addr,
  input  logic [3:0][21:0] drain_i,
  input  logic [3:0][21:0] drain_q,

  // frame copies
  input  logic             frm_restart,
  input  logic [6:0]       frm_shift,
  input  logic [2:0]       frm_alpha,

  // candidate banks, one head per slice
  output logic [3:0]       wb_a_wr_en,
  output logic [3:0][5:0]  wb_a_wr_addr,
  output logic [3:0][63:0] wb_a_wr_data,
  output logic [3:0]       wb_b_rd_en,
  output logic [3:0][5:0]  wb_b_rd_addr,
  input  logic [3:0][63:0] wb_b_rd_data,

  output logic             corr_done
);

  // The previous average of lag k sits in set B at bank word k/4 + frm_shift.
  // A word outside the bank, or a restart, takes the magnitude instead.
  logic [7:0] prev_word;
  logic       fresh;

  assign prev_word = 8'(drain_addr) + 8'(signed'(frm_shift));
  assign fresh     = frm_restart | (prev_word[7:6] != 2'b00);

  for (genvar s = 0; s < 4; s++) begin : g_head
    logic               head_enable;
    logic               head_clk;
    logic               valid_fetch;
    logic               valid_input;
    logic               valid_order;
    logic               valid_average;
    logic               fresh_fetch;
    logic               fresh_input;
    logic               fresh_order;
    logic               fresh_average;
    logic [5:0]         addr_fetch;
    logic [5:0]         addr_input;
    logic [5:0]         addr_order;
    logic [5:0]         addr_average;
    logic [21:0]        input_i;
    logic [21:0]        input_q;
    logic [21:0]        order_i;
    logic [21:0]        order_q;
    logic [21:0]        average_i;
    logic [21:0]        average_q;
    logic [21:0]        larger;
    logic [21:0]        smaller;
    logic [21:0]        order_larger;
    logic [21:0]        order_smaller;
    logic [21:0]        mag;
    logic [19:0]        mag20;
    logic [19:0]        prev;
    logic signed [20:0] error;
    logic signed [20:0] step;
    logic [19:0]        average;
    logic               fetch_enable;
    logic [5:0]         fetch_addr;
    logic               write_enable;
    logic [5:0]         write_addr;
    logic [63:0]        write_data;

    assign head_enable = drain_valid | valid_fetch | valid_input | valid_order | valid_average | write_enable;

    clock_gate u_gate_head (
      .clk     (clk),
      .enable  (head_enable),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    // Fetch the previous average while the data is on its way. The enables
    // stay on the free clock because a reset held low from power-up has no
    // falling edge in simulation, and a flop behind a shut gate would keep
    // its start value.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_fetch     <= 1'b0;
        valid_input     <= 1'b0;
        valid_order     <= 1'b0;
        valid_average   <= 1'b0;
        write_enable    <= 1'b0;
        fetch_enable    <= 1'b0;
      end else begin
        valid_fetch     <= drain_valid;
        valid_input     <= valid_fetch;
        valid_order     <= valid_input;
        valid_average   <= valid_order;
        write_enable    <= valid_average;
        fetch_enable    <= drain_valid & !fresh;
      end
    end

    always_ff @(posedge head_clk) begin
      fresh_fetch       <= fresh;
      addr_fetch        <= drain_addr;
      fetch_addr        <= prev_word[5:0];
      fresh_input       <= fresh_fetch;
      addr_input        <= addr_fetch;
      input_i           <= drain_i[s];
      input_q           <= drain_q[s];
      fresh_order       <= fresh_input;
      addr_order        <= addr_input;
      order_i           <= input_i;
      order_q           <= input_q;
      order_larger      <= larger;
      order_smaller     <= smaller;
      fresh_average     <= fresh_order;
      addr_average      <= addr_order;
      average_i         <= order_i;
      average_q         <= order_q;
      mag20             <= 20'(mag >> 2);
      write_addr        <= addr_average;
      write_data        <= {average, average_q, average_i};
    end

    // Register the previous average beside the head, because the bank that
    // returns it sits with its pursuit slice.
    always_ff @(posedge head_clk) begin
      prev <= wb_b_rd_data[s][63:44];
    end

    // Split the magnitude at the ordered pair
    cand_mag u_mag (
      .res_i       (input_i),
      .res_q       (input_q),
      .larger      (larger),
      .smaller     (smaller),
      .sum_larger  (order_larger),
      .sum_smaller (order_smaller),
      .mag         (mag)
    );

    // Move the average toward the magnitude by 2^-alpha of the difference
    assign error   = signed'({1'b0, mag20}) - signed'({1'b0, prev});
    assign step    = error >>> frm_alpha;
    assign average = fresh_average ? mag20 : 20'(prev + step);

    assign wb_b_rd_en[s]   = fetch_enable;
    assign wb_b_rd_addr[s] = fetch_addr;
    assign wb_a_wr_en[s]   = write_enable;
    assign wb_a_wr_addr[s] = write_addr;
    assign wb_a_wr_data[s] = write_data;
  end

  // Report the end in the cycle after the profile's final write
  logic [4:0] last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stage <= '0;
      corr_done  <= 1'b0;
    end else begin
      last_stage <= {last_stage[3:0], drain_last};
      corr_done  <= last_stage[4];
    end
  end

endmodule
