// Sidelobe tables

module sidelobe_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // pursuit reads of the frame's table
  input  logic             busy,
  input  logic             frm_table,
  input  logic             rd_en,
  input  logic [6:0]       rd_addr,
  output logic [31:0]      sl_word,

  // firmware access from config_regs
  input  logic             tbl_req,
  input  logic             tbl_sel,
  input  logic             tbl_write,
  input  logic [7:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [31:0]      tbl_rdata,

  // memory BIST
  input  logic             mbist_clk_on,
  input  logic [1:0]       slt_bist_en,
  input  logic             slt_bist_men,
  input  logic             slt_bist_wen,
  input  logic             slt_bist_ren,
  input  logic [7:0]       slt_bist_addr,
  input  logic [31:0]      slt_bist_din,
  output logic [1:0][31:0] slt_bist_dout
);

  logic       served;
  logic       grant;
  logic       grant_d1;
  logic [1:0] access;
  logic [1:0] men;
  logic [1:0] wen;
  logic [1:0][7:0] addr;
  logic [1:0][31:0] dout;

  // hold firmware access to the table in use until the pursuit ends
  // The served flag stops a request from being granted again while it waits for its ack.
  assign grant = tbl_req & ~served & ~(busy & (tbl_sel == frm_table));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served   <= 1'b0;
      grant_d1 <= 1'b0;
      tbl_ack  <= 1'b0;
    end else begin
      served   <= tbl_req & (served | grant);
      grant_d1 <= grant;
      tbl_ack  <= grant_d1;
    end
  end

  assign tbl_rdata = tbl_sel ? dout[1] : dout[0];

  // steer each table between firmware and pursuit
  assign access[0] = grant & ~tbl_sel;
  assign access[1] = grant & tbl_sel;
  assign men[0]    = access[0] | (rd_en & ~frm_table);
  assign men[1]    = access[1] | (rd_en & frm_table);
  assign wen[0]    = access[0] & tbl_write;
  assign wen[1]    = access[1] & tbl_write;
  assign addr[0]   = access[0] ? tbl_addr : {1'b0, rd_addr};
  assign addr[1]   = access[1] ? tbl_addr : {1'b0, rd_addr};

  sram_256x32 u_slt0 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (~wen[0]),
    .addr      (addr[0]),
    .din       (tbl_wdata),
    .dout      (dout[0]),
    .bist_en   (slt_bist_en[0]),
    .bist_men  (slt_bist_men),
    .bist_wen  (slt_bist_wen),
    .bist_ren  (slt_bist_ren),
    .bist_addr (slt_bist_addr),
    .bist_din  (slt_bist_din)
  );

  sram_256x32 u_slt1 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (~wen[1]),
    .addr      (addr[1]),
    .din       (tbl_wdata),
    .dout      (dout[1]),
    .bist_en   (slt_bist_en[1]),
    .bist_men  (slt_bist_men),
    .bist_wen  (slt_bist_wen),
    .bist_ren  (slt_bist_ren),
    .bist_addr (slt_bist_addr),
    .bist_din  (slt_bist_din)
  );

  // return the frame's table to the slices and both to the BIST
  assign sl_word       = frm_table ? dout[1] : dout[0];
  assign slt_bist_dout = dout;

endmodule
