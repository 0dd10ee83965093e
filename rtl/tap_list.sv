// Pursuit tap list

module tap_list (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // picks from pursuit_ctrl, with lag and gain held for three cycles
  input  logic              clear,
  input  logic              pick,
  input  logic [7:0]        pick_lag,
  input  logic [21:0]       pick_i,
  input  logic [21:0]       pick_q,

  // list in order of first pick
  output logic [4:0]        list_count,
  output logic [15:0][7:0]  list_lag,
  output logic [15:0][23:0] list_gain_i,
  output logic [15:0][23:0] list_gain_q
);

  logic        merge;
  logic [15:0] hit;
  logic        found;
  logic [23:0] held_i;
  logic [23:0] held_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [23:0] sum_i_q;
  logic [23:0] sum_q_q;
  logic [15:0] load;
  logic [15:0] entry_clk;

  // find the entry that already holds the lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= 1'b0;
      hit   <= 16'd0;
    end else begin
      merge <= pick;
      for (int e = 0; e < 16; e++) begin
        hit[e] <= (5'(e) < list_count) && (list_lag[e] == pick_lag);
      end
    end
  end

  assign found = |hit;

  // add the new gain to the gain of the entry it hits
  // With no hit the held gain is zero, so a new entry takes the same sum.
  always_comb begin
    held_i = 24'd0;
    held_q = 24'd0;
    for (int e = 0; e < 16; e++) begin
      held_i = held_i | (list_gain_i[e] & {24{hit[e]}});
      held_q = held_q | (list_gain_q[e] & {24{hit[e]}});
    end
  end

  assign sum_i = add_saturate(held_i, 24'($signed(pick_i)));
  assign sum_q = add_saturate(held_q, 24'($signed(pick_q)));

  always_ff @(posedge clk) begin
    sum_i_q <= sum_i;
    sum_q_q <= sum_q;
  end

  // choose the hit entry, or the next free one, and count the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load       <= 16'd0;
      list_count <= 5'd0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        load[e] <= merge && (hit[e] || (!found && list_count == 5'(e)));
      end
      if (clear) begin
        list_count <= 5'd0;
      end else if (merge && !found) begin
        list_count <= list_count + 5'd1;
      end
    end
  end

  // write the chosen entry through its own clock gate
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [7:0]  lag;
    logic [23:0] gain_i;
    logic [23:0] gain_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .test_en (test_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      lag    <= pick_lag;
      gain_i <= sum_i_q;
      gain_q <= sum_q_q;
    end

    assign list_lag[e]    = lag;
    assign list_gain_i[e] = gain_i;
    assign list_gain_q[e] = gain_q;
  end

  function automatic logic [23:0] add_saturate(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] sum;
    sum = {a[23], a} + {b[23], b};
    if (sum[24] != sum[23]) begin
      return {sum[24], {23{~sum[24]}}};
    end
    return sum[23:0];
  endfunction

endmodule
