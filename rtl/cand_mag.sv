// Candidate magnitude

module cand_mag (
  input  logic [21:0] res_i,
  input  logic [21:0] res_q,
  output logic [21:0] mag
);

  logic [21:0] abs_i;
  logic [21:0] abs_q;
  logic [21:0] larger;
  logic [21:0] smaller;

  // Take the magnitudes, where -2^21 gives 2^21 and still fits unsigned
  assign abs_i = res_i[21] ? 22'(-res_i) : res_i;
  assign abs_q = res_q[21] ? 22'(-res_q) : res_q;

  assign larger  = (abs_i >= abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i >= abs_q) ? abs_q : abs_i;

  // Add three eighths of the smaller part, each term truncated on its own
  assign mag = larger + (smaller >> 2) + (smaller >> 3);

endmodule
