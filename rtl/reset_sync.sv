// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_edge
);

  logic meta;
  logic released;
  logic edge_meta;
  logic edge_held;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The output ports' registers take the reset as a synchronous clear from this
  // copy, which follows the port both ways after two edges. They then change only
  // at a clock edge, as their receivers, on their own resets, expect.
  always_ff @(posedge clk) begin
    edge_meta <= rst_n_in;
    edge_held <= edge_meta;
  end

  // hand the tester the raw reset
  assign rst_n_out = test_mode ? rst_n_in : released;
  assign rst_n_edge = test_mode ? rst_n_in : edge_held;

endmodule
