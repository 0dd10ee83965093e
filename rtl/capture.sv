// Sample capture

module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // sample ports
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,

  // registered sample strobe to tracking
  output logic        smp_strobe,

  // window control from tracking, same cycle as smp_strobe
  input  logic        cap_write,
  input  logic        cap_buf,
  input  logic [9:0]  cap_index,

  // header store write port
  output logic        hs_wr_en,
  output logic        hs_wr_buf,
  output logic [8:0]  hs_wr_addr,
  output logic [47:0] hs_wr_data
);

  logic [23:0] sample;
  logic [23:0] even_sample;
  logic        sample_clk;
  logic        pair_clk;

  // register the sample ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_strobe <= 1'b0;
    end else begin
      smp_strobe <= smp_valid;
    end
  end

  clock_gate u_gate_sample (
    .clk     (clk),
    .enable  (smp_valid),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= {smp_q, smp_i};
  end

  // clock the pair registers for each captured sample
  clock_gate u_gate_pair (
    .clk     (clk),
    .enable  (cap_write),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  // hold the even sample of each pair
  always_ff @(posedge pair_clk) begin
    if (!cap_index[0]) begin
      even_sample <= sample;
    end
  end

  // write the pair on its odd sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_wr_en <= 1'b0;
    end else begin
      hs_wr_en <= cap_write && cap_index[0];
    end
  end

  always_ff @(posedge pair_clk) begin
    if (cap_index[0]) begin
      hs_wr_buf  <= cap_buf;
      hs_wr_addr <= cap_index[9:1];
      hs_wr_data <= {sample, even_sample};
    end
  end

endmodule
