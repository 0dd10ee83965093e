// Candidate magnitude

module cand_mag (
  // order stage
  input  logic [21:0] res_i,
  input  logic [21:0] res_q,
  output logic [21:0] larger,
  output logic [21:0] smaller,

  // sum stage, fed by the order stage directly or through a register
  input  logic [21:0] sum_larger,
  input  logic [21:0] sum_smaller,
  output logic [21:0] mag
);

  logic [21:0] abs_i;
  logic [21:0] abs_q;

  // Take the magnitudes, where -2^21 gives 2^21 and still fits unsigned
  assign abs_i = res_i[21] ? 22'(-res_i) : res_i;
  assign abs_q = res_q[21] ? 22'(-res_q) : res_q;

  assign larger  = (abs_i >= abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i >= abs_q) ? abs_q : abs_i;

  // Add three eighths of the smaller part, each term truncated on its own
  assign mag = sum_larger + (sum_smaller >> 2) + (sum_smaller >> 3);

endmodule
