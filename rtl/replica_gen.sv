// Replica chip window

module replica_gen #(
  parameter int LANES = 32
) (
  // runs only while the correlator steps, gated by the lane array
  input  logic           clk,
  input  logic [9:0]     seed,
  input  logic           load,
  output logic [LANES:0] window
);

  // Bit m of the window holds sequence bit a[(2t - LANES + 1 + m) mod 768] at
  // step t. Bit 1 of a chip means -1.

  // Return the seed bits whose parity gives sequence bit a[index]
  function automatic logic [9:0] chip_mask(input int index);
    logic [9:0][9:0] taps;
    logic [9:0]      feedback;
    for (int b = 0; b < 10; b++) begin
      taps[b] = 10'(1) << b;
    end
    for (int m = 0; m < index; m++) begin
      feedback = taps[0] ^ taps[3];
      for (int b = 0; b < 9; b++) begin
        taps[b] = taps[b + 1];
      end
      taps[9] = feedback;
    end
    return taps[0];
  endfunction

  logic [LANES:0] window_start;
  logic [9:0]     state_start;
  logic [9:0]     state;
  logic [9:0]     state_next;

  // Form the window of step 0 from the seed
  for (genvar m = 0; m <= LANES; m++) begin : g_window_start
    localparam logic [9:0] MASK = chip_mask((m + 768 - (LANES - 1)) % 768);
    assign window_start[m] = ^(seed & MASK);
  end

  // Form the state that yields a[2] and a[3] first
  for (genvar b = 0; b < 10; b++) begin : g_state_start
    localparam logic [9:0] MASK = chip_mask(b + 2);
    assign state_start[b] = ^(seed & MASK);
  end

  // Step the sequence by two: a[i] = a[i-10] ^ a[i-7]
  assign state_next = {state[1] ^ state[4], state[0] ^ state[3], state[9:2]};

  always_ff @(posedge clk) begin
    if (load) begin
      window <= window_start;
      state  <= state_start;
    end else begin
      window <= {state[1], state[0], window[LANES:2]};
      state  <= state_next;
    end
  end

endmodule
