// APB slave

module apb_slave (
  input  logic        pclk,
  input  logic        prst_n,

  // APB port
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // handshake, request side
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_slverr,
  input  logic        core_down
);

  logic waiting;
  logic refuse;
  logic finish;

  // pass the transfer's fields to the handshake, which holds them
  assign req_write = apb_write;
  assign req_addr = apb_addr;
  assign req_wdata = apb_wdata;

  // Start on apb_sel alone, so that a transfer whose setup cycle fell inside the reset
  // synchronizer's delay still completes once from its access phase.
  assign req = apb_sel & ~apb_ready & ~waiting & ~core_down;

  // refuse at once while the core is in reset
  assign refuse = core_down & (waiting | (apb_sel & ~apb_ready));
  assign finish = refuse | (waiting & rsp);

  // track the transfer in flight
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= req | (waiting & ~finish);
    end
  end

  // Register the answer for one cycle. The read data crosses from the core here,
  // qualified by the handshake's synchronized acknowledge.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= finish;
      apb_slverr <= refuse | (waiting & rsp & rsp_slverr);
      apb_rdata <= (waiting & rsp & ~core_down) ? rsp_rdata : '0;
    end
  end

endmodule
