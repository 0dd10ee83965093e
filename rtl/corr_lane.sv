// Correlator lane

module corr_lane (
  // group clock, on while the lane steps
  input  logic               clk,
  // result clock, on while the results load or shift
  input  logic               result_clk,

  // step controls and data, registered per group
  input  logic               first,
  input  logic               chip_even,
  input  logic               chip_odd,
  input  logic signed [12:0] sum_i,
  input  logic signed [12:0] diff_i,
  input  logic signed [12:0] sum_q,
  input  logic signed [12:0] diff_q,

  // result register, loaded from the accumulator or shifted down four lanes
  input  logic               load_result,
  input  logic [21:0]        shift_in_i,
  input  logic [21:0]        shift_in_q,
  output logic [21:0]        result_i,
  output logic [21:0]        result_q
);

  logic               equal;
  logic signed [12:0] pick_i;
  logic signed [12:0] pick_q;
  logic [21:0]        term_i;
  logic [21:0]        term_q;
  logic [21:0]        base_i;
  logic [21:0]        base_q;
  logic [21:0]        acc_i;
  logic [21:0]        acc_q;

  // Select r0 + r1 or r0 - r1, then negate with the even chip
  assign equal  = chip_even ~^ chip_odd;
  assign pick_i = equal ? sum_i : diff_i;
  assign pick_q = equal ? sum_q : diff_q;
  assign term_i = 22'(pick_i) ^ {22{chip_even}};
  assign term_q = 22'(pick_q) ^ {22{chip_even}};

  // Restart the sums on the first step of a pass
  assign base_i = first ? '0 : acc_i;
  assign base_q = first ? '0 : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= base_i + term_i + 22'(chip_even);
    acc_q <= base_q + term_q + 22'(chip_even);
  end

  always_ff @(posedge result_clk) begin
    result_i <= load_result ? acc_i : shift_in_i;
    result_q <= load_result ? acc_q : shift_in_q;
  end

endmodule
