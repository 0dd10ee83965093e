// Soft-decision pass-through

module sd_pipe (
  input  logic         clk,
  input  logic [135:0] sd_in,
  output logic [135:0] sd_out
);

  logic [135:0] west_stage;

  // Leave both stages without reset, so that the bus keeps its fixed latency in every mode.
  always_ff @(posedge clk) begin
    west_stage <= sd_in;
    sd_out <= west_stage;
  end

endmodule
