// Pursuit peak search

module peak_compare (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,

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

  logic             cand_valid;
  logic             cand_first;
  logic [5:0]       cand_addr;
  logic [3:0][21:0] cand_mag;
  logic [3:0]       cand_eligible;
  logic [3:0][21:0] cand_i;
  logic [3:0][21:0] cand_q;

  logic        take_1_0;
  logic        take_2_0;
  logic        take_3_0;
  logic        take_2_1;
  logic        take_3_1;
  logic        take_3_2;
  logic [3:1]  wins;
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
  logic        best_clk;

  // register the candidates beside the compare
  // The slices are spread over the block, so their wires get a cycle of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
    end else begin
      cand_valid <= cmp_valid;
      cand_first <= cmp_first;
    end
  end

  always_ff @(posedge clk) begin
    cand_addr     <= cmp_addr;
    cand_mag      <= cmp_mag;
    cand_eligible <= cmp_eligible;
    cand_i        <= cmp_i;
    cand_q        <= cmp_q;
  end

  // compare every slice with every earlier one
  // A later slice wins only when strictly larger, so ties keep the lower lag. All six pairs are
  // compared side by side, so no compare waits for the choice of another.
  assign take_1_0 = prefer(cand_eligible[1], cand_mag[1], cand_eligible[0], cand_mag[0]);
  assign take_2_0 = prefer(cand_eligible[2], cand_mag[2], cand_eligible[0], cand_mag[0]);
  assign take_3_0 = prefer(cand_eligible[3], cand_mag[3], cand_eligible[0], cand_mag[0]);
  assign take_2_1 = prefer(cand_eligible[2], cand_mag[2], cand_eligible[1], cand_mag[1]);
  assign take_3_1 = prefer(cand_eligible[3], cand_mag[3], cand_eligible[1], cand_mag[1]);
  assign take_3_2 = prefer(cand_eligible[3], cand_mag[3], cand_eligible[2], cand_mag[2]);

  // pick the slice that wins over every earlier one and loses to no later one, else slice 0
  assign wins[1] =  take_1_0 & ~take_2_1 & ~take_3_1;
  assign wins[2] =  take_2_0 &  take_2_1 & ~take_3_2;
  assign wins[3] =  take_3_0 &  take_3_1 &  take_3_2;
  assign winner  = {wins[3] | wins[2], wins[3] | wins[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      four_valid <= 1'b0;
      four_first <= 1'b0;
    end else begin
      four_valid <= cand_valid;
      four_first <= cand_first;
    end
  end

  always_ff @(posedge clk) begin
    four_found <= |cand_eligible;
    four_mag   <= cand_mag[winner];
    four_lag   <= {cand_addr, winner};
    four_i     <= cand_i[winner];
    four_q     <= cand_q[winner];
  end

  // keep the running peak, earlier lags winning ties
  assign take_four = four_first | (four_found & (~best_found | (four_mag > best_mag)));

  // Clock the peak only when it moves. This gate hangs below the hub gate, which is shut
  // in reset, so the reset of best_found acts at an edge only once the pursuit runs,
  // as it did before, and reset plays no part in this enable.
  clock_gate u_gate_best (
    .clk     (clk),
    .enable  (four_valid & take_four),
    .test_en (test_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else begin
      best_found <= four_found;
    end
  end

  always_ff @(posedge best_clk) begin
    best_mag <= four_mag;
    best_lag <= four_lag;
    best_i   <= four_i;
    best_q   <= four_q;
  end

  assign best_mag20 = best_mag[21:2];

  function automatic logic prefer(input logic later_eligible, input logic [21:0] later_mag,
                                  input logic earlier_eligible, input logic [21:0] earlier_mag);
    return later_eligible & (~earlier_eligible | (later_mag > earlier_mag));
  endfunction

endmodule
