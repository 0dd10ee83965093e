// Phase window probe

module phase_probe (
  input logic clk,
  input logic rst_n,
  input logic corr_start,
  input logic corr_done,
  input logic purs_start,
  input logic purs_done
);

  longint cycle = 0;
  bit released = 1'b0;
  int frame = -1;
  longint corr_begin;
  longint purs_begin;
  real release_time;
  real corr_time;
  real purs_time;

  // count clk cycles from the release of the rst_n port
  always @(posedge clk) begin
    if (released) cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !released) begin
      released = 1'b1;
      release_time = $realtime;
    end
    if (rst_n !== 1'b1 && released) begin
      $display("PROBE core reset at cycle %0d, counting again from its release", cycle);
      released = 1'b0;
      cycle = 0;
    end
    if (released) begin
      if (corr_start === 1'b1) begin
        frame++;
        corr_begin = cycle;
        corr_time = $realtime - release_time;
      end
      if (corr_done === 1'b1 && frame >= 0)
        $display("PROBE correlation frame %0d cycles %0d to %0d (%0d), %0.1f to %0.1f ns after the release",
                 frame, corr_begin, cycle, cycle - corr_begin, corr_time, $realtime - release_time);
      if (purs_start === 1'b1) begin
        purs_begin = cycle;
        purs_time = $realtime - release_time;
      end
      if (purs_done === 1'b1 && frame >= 0)
        $display("PROBE pursuit frame %0d cycles %0d to %0d (%0d), %0.1f to %0.1f ns after the release",
                 frame, purs_begin, cycle, cycle - purs_begin, purs_time, $realtime - release_time);
    end
  end

endmodule

bind saluda phase_probe u_phase_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .corr_start (corr_start),
  .corr_done  (corr_done),
  .purs_start (purs_start),
  .purs_done  (purs_done)
);
