// Tap list link

module tap_link (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  test_en,

  // list request from tracking
  input  logic                  list_start,
  input  logic [63:0]           hdr_word,
  output logic                  list_done,

  // tap list from the pursuit, stable while the list is sent
  input  logic [4:0]            list_count,
  input  logic [15:0][7:0]      list_lag,
  input  logic [15:0][23:0]     list_gain_i,
  input  logic [15:0][23:0]     list_gain_q,

  // link ports
  output logic [63:0]           tap_data,
  output logic                  tap_valid,
  output logic                  tap_last,
  input  logic                  tap_ready
);

  logic [3:0]  next_tap;
  logic        next_last;
  logic [63:0] tap_word;
  logic        link_clk;

  // Select the following tap word from the list ahead of the transfer, so that
  // tap_ready only drives the last select in front of the output registers.
  assign tap_word  = {1'b1, 7'd0, list_gain_q[next_tap], list_gain_i[next_tap], list_lag[next_tap]};
  assign next_last = ({1'b0, next_tap} + 5'd1) == list_count;

  // Clock the output registers only while a list is sent. The enable leaves tap_ready
  // out, because its port budget is short, and stays open in reset, so that the reset
  // values also load in a simulation whose reset is low from power-up.
  clock_gate u_gate_link (
    .clk     (clk),
    .enable  (list_start | tap_valid | ~port_rst_n),
    .test_en (test_en),
    .gclk    (link_clk)
  );

  // Drive the output registers. The reset clears them at a clock edge, since the
  // equalizer samples them on its own reset.
  always_ff @(posedge link_clk) begin
    if (!port_rst_n) begin
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
      tap_data  <= 64'd0;
      next_tap  <= 4'd0;
    end else if (list_start) begin
      tap_valid <= 1'b1;
      tap_last  <= list_count == 5'd0;
      tap_data  <= hdr_word;
      next_tap  <= 4'd0;
    end else if (tap_valid && tap_ready) begin
      if (tap_last) begin
        tap_valid <= 1'b0;
        tap_last  <= 1'b0;
      end else begin
        tap_last  <= next_last;
        tap_data  <= tap_word;
        next_tap  <= next_tap + 4'd1;
      end
    end
  end

  // signal the last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done <= 1'b0;
    end else begin
      list_done <= tap_valid && tap_ready && tap_last;
    end
  end

endmodule
