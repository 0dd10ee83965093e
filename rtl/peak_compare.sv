// Pursuit peak search

module peak_compare (
  input  logic            clk,
  input  logic            rst_n,

  // four candidates a cycle, lag 4 * addr + slice
  input  logic            cmp_valid,
  input  logic            cmp_first,
  input  logic [5:0]      cmp_addr,
  input  logic [3:0][21:0] cmp_mag,
  input  logic [3:0]      cmp_eligible,
  input  logic [3:0][21:0] cmp_i,
  input  logic [3:0][21:0] cmp_q,

  // peak of the pass so far
  output logic            best_found,
  output logic [19:0]     best_mag20,
  output logic [7:0]      best_lag,
  output logic [21:0]     best_i,
  output logic [21:0]     best_q
);

  logic        take_1;
  logic        take_3;
  logic        low_found;
  logic [21:0] low_mag;
  logic        high_found;
  logic [21:0] high_mag;
  logic        take_high;
  logic [1:0]  winner;

  logic        four_valid;
  logic        four_first;
  logic        four_found;
  logic [21:0] four_mag;
  logic [7:0]  four_lag;
  logic [21:0] four_i;
  logic [21:0] four_q;
  logic        take_four;
  logic [21:0] best_mag;

  // compare slices 0 and 1, and 2 and 3
  // A later slice wins only when strictly larger, so ties keep the lower lag.
  assign take_1     = cmp_eligible[1] & (~cmp_eligible[0] | (cmp_mag[1] > cmp_mag[0]));
  assign take_3     = cmp_eligible[3] & (~cmp_eligible[2] | (cmp_mag[3] > cmp_mag[2]));
  assign low_found  = cmp_eligible[0] | cmp_eligible[1];
  assign low_mag    = take_1 ? cmp_mag[1] : cmp_mag[0];
  assign high_found = cmp_eligible[2] | cmp_eligible[3];
  assign high_mag   = take_3 ? cmp_mag[3] : cmp_mag[2];

  // compare the two pairs
  assign take_high = high_found & (~low_found | (high_mag > low_mag));
  assign winner    = take_high ? {1'b1, take_3} : {1'b0, take_1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      four_valid <= 1'b0;
      four_first <= 1'b0;
    end else begin
      four_valid <= cmp_valid;
      four_first <= cmp_first;
    end
  end

  always_ff @(posedge clk) begin
    four_found <= low_found | high_found;
    four_mag   <= take_high ? high_mag : low_mag;
    four_lag   <= {cmp_addr, winner};
    four_i     <= cmp_i[winner];
    four_q     <= cmp_q[winner];
  end

  // keep the running peak, earlier lags winning ties
  assign take_four = four_first | (four_found & (~best_found | (four_mag > best_mag)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (four_valid && take_four) begin
      best_found <= four_found;
    end
  end

  always_ff @(posedge clk) begin
    if (four_valid && take_four) begin
      best_mag <= four_mag;
      best_lag <= four_lag;
      best_i   <= four_i;
      best_q   <= four_q;
    end
  end

  assign best_mag20 = best_mag[21:2];

endmodule
