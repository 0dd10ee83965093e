// Header store

module header_store (
  input  logic             clk,
  // the reset also disables the access assertion below
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             test_en,

  // write port from capture
  input  logic             hs_wr_en,
  input  logic             hs_wr_buf,
  input  logic [8:0]       hs_wr_addr,
  input  logic [47:0]      hs_wr_data,

  // read port from the lane array, data 3 cycles after hs_rd_en
  input  logic             hs_rd_en,
  input  logic             hs_rd_buf,
  input  logic [8:0]       hs_rd_addr,
  output logic [47:0]      hs_rd_data,

  // memory BIST
  input  logic             mbist_clk_on,
  input  logic [3:0]       hs_bist_en,
  input  logic             hs_bist_men,
  input  logic             hs_bist_wen,
  input  logic             hs_bist_ren,
  input  logic [7:0]       hs_bist_addr,
  input  logic [47:0]      hs_bist_din,
  output logic [3:0][47:0] hs_bist_dout
);

  logic [3:0]       write_select;
  logic [3:0]       read_select;
  logic [3:0][7:0]  macro_addr;
  logic [3:0][47:0] macro_dout;

  logic       read_valid_1;
  logic       read_valid_2;
  logic [1:0] read_macro_1;
  logic [1:0] read_macro_2;
  logic       read_clk;

  // decode buffer and half into a macro
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_select[m] = hs_wr_en && (hs_wr_buf == m[1]) && (hs_wr_addr[8] == m[0]);
      read_select[m]  = hs_rd_en && (hs_rd_buf == m[1]) && (hs_rd_addr[8] == m[0]);
      macro_addr[m]   = write_select[m] ? hs_wr_addr[7:0] : hs_rd_addr[7:0];
    end
  end

  // macros u_hs0 to u_hs3, buffer b in u_hs{2b} and u_hs{2b+1}
  sram_256x48 u_hs0 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (write_select[0] || read_select[0]),
    .wen       (write_select[0]),
    .ren       (read_select[0]),
    .addr      (macro_addr[0]),
    .din       (hs_wr_data),
    .dout      (macro_dout[0]),
    .bist_en   (hs_bist_en[0]),
    .bist_men  (hs_bist_men),
    .bist_wen  (hs_bist_wen),
    .bist_ren  (hs_bist_ren),
    .bist_addr (hs_bist_addr),
    .bist_din  (hs_bist_din)
  );

  sram_256x48 u_hs1 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (write_select[1] || read_select[1]),
    .wen       (write_select[1]),
    .ren       (read_select[1]),
    .addr      (macro_addr[1]),
    .din       (hs_wr_data),
    .dout      (macro_dout[1]),
    .bist_en   (hs_bist_en[1]),
    .bist_men  (hs_bist_men),
    .bist_wen  (hs_bist_wen),
    .bist_ren  (hs_bist_ren),
    .bist_addr (hs_bist_addr),
    .bist_din  (hs_bist_din)
  );

  sram_256x48 u_hs2 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (write_select[2] || read_select[2]),
    .wen       (write_select[2]),
    .ren       (read_select[2]),
    .addr      (macro_addr[2]),
    .din       (hs_wr_data),
    .dout      (macro_dout[2]),
    .bist_en   (hs_bist_en[2]),
    .bist_men  (hs_bist_men),
    .bist_wen  (hs_bist_wen),
    .bist_ren  (hs_bist_ren),
    .bist_addr (hs_bist_addr),
    .bist_din  (hs_bist_din)
  );

  sram_256x48 u_hs3 (
    .clk       (clk),
    .test_en   (test_en),
    .clk_on    (mbist_clk_on),
    .men       (write_select[3] || read_select[3]),
    .wen       (write_select[3]),
    .ren       (read_select[3]),
    .addr      (macro_addr[3]),
    .din       (hs_wr_data),
    .dout      (macro_dout[3]),
    .bist_en   (hs_bist_en[3]),
    .bist_men  (hs_bist_men),
    .bist_wen  (hs_bist_wen),
    .bist_ren  (hs_bist_ren),
    .bist_addr (hs_bist_addr),
    .bist_din  (hs_bist_din)
  );

  assign hs_bist_dout = macro_dout;

  // track which macro answers two cycles on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_macro_1 <= 2'd0;
      read_macro_2 <= 2'd0;
    end else begin
      read_valid_1 <= hs_rd_en;
      read_valid_2 <= read_valid_1;
      read_macro_1 <= {hs_rd_buf, hs_rd_addr[8]};
      read_macro_2 <= read_macro_1;
    end
  end

  // select and register the read word
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_valid_2),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hs_rd_data <= macro_dout[read_macro_2];
  end

  // capture and correlation never share a macro
  assert property (@(posedge clk) disable iff (!rst_n) (write_select & read_select) == 4'd0);

endmodule
