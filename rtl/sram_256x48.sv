// SRAM wrapper, 256 x 48

module sram_256x48 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        clk_on,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic        mem_clk;
  logic [47:0] mem_dout;
  logic        read_last;
  logic        read_clk;

  // open the gate for an access of either port
  clock_gate u_gate (
    .clk     (clk),
    .enable  (men | bist_men | clk_on),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  // Drive both clock pins from the one gated clock, because a change of A_BIST_EN
  // would otherwise select a clock in another state and give the array an edge.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (mem_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (mem_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // note a read of either port
  always_ff @(posedge clk) begin
    read_last <= (men & ren) | (bist_men & bist_ren);
  end

  // Register the output with nothing in front of it, because the macro's clock-to-output
  // leaves no room for logic in this cycle. The output changes only at a read, so the
  // register is clocked only in the cycle after one.
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_last),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout <= mem_dout;
  end

endmodule
