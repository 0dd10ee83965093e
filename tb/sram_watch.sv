// SRAM watch for the testbench

// The watch sits inside the kit model's array, whose module name is the same
// in the RTL, in flattened RTL and in netlists. It reaches inside the design,
// which the main bench must not, so it is a file of its own that the sign-off
// compiles into a second bench. A run with +sram_watch fails without it.
module sram_watch #(
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input logic                  clk,
  input logic                  men,
  input logic                  wen,
  input logic [ADDR_WIDTH-1:0] addr,
  input logic [WIDTH-1:0]      din,
  input logic [WIDTH-1:0]      mask,
  input logic                  bist_en,
  input logic                  bist_men,
  input logic                  bist_wen,
  input logic [ADDR_WIDTH-1:0] bist_addr,
  input logic [WIDTH-1:0]      bist_din,
  input logic [WIDTH-1:0]      bist_mask
);

  import saluda_tb_pkg::*;

  int index;
  bit rise_lost = 1'b0;

  initial index = sram_register(WIDTH, 2 ** ADDR_WIDTH, $sformatf("%m"));

  // a write of 1 into the faulty cell while it holds 0
  function automatic bit first_rise(logic enable, logic write, logic [ADDR_WIDTH-1:0] at, logic [WIDTH-1:0] data,
                                    logic [WIDTH-1:0] bits);
    return enable === 1'b1 && write === 1'b1 && at == fault_word && bits[fault_bit] === 1'b1 && data[fault_bit] === 1'b1
           && SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] === 1'b0;
  endfunction

  // count clock edges, edges with neither port enabled, and table writes
  always @(posedge clk) begin
    sram_edges[index]++;
    if (men !== 1'b1 && bist_men !== 1'b1) begin
      sram_idle_edges[index]++;
      sram_idle_total++;
    end
    if (bist_en === 1'b0 && men === 1'b1 && wen === 1'b1 && is_table_macro(index)) table_writes++;
    if (fault_kind == FAULT_FIRST_RISE_LOST && index == fault_macro && !fault_taken)
      rise_lost = bist_en === 1'b1 ? first_rise(bist_men, bist_wen, bist_addr, bist_din, bist_mask)
                                   : first_rise(men, wen, addr, din, mask);
  end

  // Apply the faulty cell at the falling edge, after the array's own update.
  always @(negedge clk) begin
    if (fault_kind == FAULT_STUCK_HIGH && index == fault_macro)
      SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = 1'b1;
    if (rise_lost) begin
      SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = 1'b0;
      fault_taken = 1'b1;
      rise_lost = 1'b0;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_watch #(
  .WIDTH      (P_DATA_WIDTH),
  .ADDR_WIDTH (P_ADDR_WIDTH)
) u_sram_watch (
  .clk       (CLK_MUX),
  .men       (A_MEN),
  .wen       (A_WEN),
  .addr      (A_ADDR),
  .din       (A_DIN),
  .mask      (A_BM),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_mask (A_BIST_BM)
);
