// Activity dump over one frame

module window_dump (
  input logic clk,
  input logic rst_n,
  input logic corr_start,
  input logic corr_done,
  input logic purs_start,
  input logic purs_done
);

  string file;
  int dump_frame;
  int frame = -1;
  bit dumping = 1'b0;
  bit enabled;

  initial enabled = $value$plusargs("dump_file=%s", file) && $value$plusargs("dump_frame=%d", dump_frame);

  // Print each phase edge and dump from one frame's correlation start to the next
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      frame = -1;
    end else begin
      if (corr_start === 1'b1) begin
        frame++;
        $display("WINDOW frame %0d correlation start %0.3f", frame, $realtime);
        if (enabled && frame == dump_frame) begin
          $dumpfile(file);
          $dumpvars(0, saluda_tb.dut);
          dumping = 1'b1;
          $display("DUMP on at %0.3f ns into %s", $realtime, file);
        end
        if (dumping && frame == dump_frame + 1) begin
          $dumpoff;
          $dumpflush;
          dumping = 1'b0;
          $display("DUMP off at %0.3f ns", $realtime);
        end
      end
      if (corr_done === 1'b1 && frame >= 0) $display("WINDOW frame %0d correlation end %0.3f", frame, $realtime);
      if (purs_start === 1'b1 && frame >= 0) $display("WINDOW frame %0d pursuit start %0.3f", frame, $realtime);
      if (purs_done === 1'b1 && frame >= 0) $display("WINDOW frame %0d pursuit end %0.3f", frame, $realtime);
    end
  end

endmodule

// The phase strobes are registers that keep their RTL names in the netlist.
bind saluda window_dump u_window_dump (
  .clk        (clk),
  .rst_n      (rst_n),
  .corr_start (\u_tracking.corr_start ),
  .corr_done  (\u_profile_writeback.corr_done ),
  .purs_start (\u_tracking.purs_start ),
  .purs_done  (\u_pursuit_ctrl.purs_done )
);
