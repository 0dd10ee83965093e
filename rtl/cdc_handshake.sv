// APB to core toggle handshake

module cdc_handshake (
  // APB half
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_reset_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp,
  output logic [31:0] rsp_rdata,
  output logic        rsp_slverr,
  output logic        core_down,

  // core half
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_reset_n,
  output logic        apb_up,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_slverr,

  // opens the gates for scan
  input  logic        test_en
);

  // APB half state
  logic        req_toggle;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_up_pclk;
  logic        ack_sync;
  logic        ack_stage3;
  logic        ack_seen;
  logic        request_clk;

  // core half state
  logic        ack_toggle;
  logic [31:0] hold_rdata;
  logic        hold_slverr;
  logic        apb_up_clk;
  logic        req_sync;
  logic        req_stage3;
  logic        req_seen;
  logic        req_new;
  logic        busy;
  logic        answer;
  logic        answer_done;
  logic        command_clk;
  logic        answer_clk;

  // APB half

  // See the core reset in pclk. The chain has no reset of its own, so that it shows
  // the core's state at once when the APB reset releases.
  sync_2ff u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_up_pclk)
  );

  assign core_down = ~core_up_pclk;

  // bring the acknowledge toggle over in three stages
  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ack_stage3 <= 1'b0;
    end else begin
      ack_stage3 <= ack_sync;
    end
  end

  // toggle the request, cleared while the core is in reset
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else if (core_down) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      req_toggle <= req_toggle ^ req;
      ack_seen <= ack_stage3;
    end
  end

  // The acknowledge's third stage lags the reset's second, so an acknowledge that a
  // core reset drops to zero always meets the clear and is never taken as an answer.
  assign rsp = (ack_stage3 ^ ack_seen) & ~core_down;

  // hold the request fields while it is outstanding
  clock_gate u_gate_request (
    .clk     (pclk),
    .enable  (req),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    hold_write <= req_write;
    hold_addr <= req_addr;
    hold_wdata <= req_wdata;
  end

  // the answer crosses as held data
  assign rsp_rdata = hold_rdata;
  assign rsp_slverr = hold_slverr;

  // core half

  // see the APB reset in clk
  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_reset_n),
    .q     (apb_up_clk)
  );

  // bring the request toggle over in three stages
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_stage3 <= 1'b0;
    end else begin
      req_stage3 <= req_sync;
    end
  end

  // Take a new request only when the registers are free. An APB reset drops the
  // request in progress, and the registers withdraw a table access not yet granted.
  assign req_new = (req_stage3 ^ req_seen) & ~busy & apb_up_clk;
  assign apb_up = apb_up_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      cmd_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      req_seen <= apb_up_clk & (req_seen ^ req_new);
      cmd_valid <= req_new;
      busy <= apb_up_clk & (req_new | (busy & ~cmd_done));
    end
  end

  // Copy the held request fields once the toggle has settled. The gate's enable is the
  // qualifier of this crossing.
  clock_gate u_gate_command (
    .clk     (clk),
    .enable  (req_new),
    .test_en (test_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_write <= hold_write;
    cmd_addr <= hold_addr;
    cmd_wdata <= hold_wdata;
  end

  // answer unless an APB reset came in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!apb_up_clk) begin
      answer <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      answer <= req_new | (answer & ~cmd_done);
      ack_toggle <= ack_toggle ^ answer_done;
    end
  end

  // hold the answer while it crosses
  assign answer_done = answer & cmd_done;

  clock_gate u_gate_answer (
    .clk     (clk),
    .enable  (answer_done),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hold_rdata <= cmd_rdata;
    hold_slverr <= cmd_slverr;
  end

endmodule
