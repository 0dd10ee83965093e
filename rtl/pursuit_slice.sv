// Pursuit slice

module pursuit_slice #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // pursuit control from pursuit_ctrl
  input  logic        busy,
  input  logic        read_b,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic        clear,
  input  logic [21:0] gain_i,
  input  logic [21:0] gain_q,
  input  logic [1:0]  pick_slice,
  input  logic        sl_on,
  input  logic [31:0] sl_word,
  input  logic [3:0]  frm_sl_shift,
  input  logic [19:0] frm_floor,

  // updated candidate to the peak compare
  output logic [21:0] cmp_mag,
  output logic        cmp_eligible,
  output logic [21:0] cmp_i,
  output logic [21:0] cmp_q,

  // profile writeback port
  input  logic        wb_a_wr_en,
  input  logic [5:0]  wb_a_wr_addr,
  input  logic [63:0] wb_a_wr_data,
  input  logic        wb_b_rd_en,
  input  logic [5:0]  wb_b_rd_addr,

  // bank read registers, also the BIST read data
  output logic [63:0] ca_dout,
  output logic [63:0] cb_dout,

  // memory BIST
  input  logic        mbist_clk_on,
  input  logic        ca_bist_en,
  input  logic        ca_bist_men,
  input  logic        ca_bist_wen,
  input  logic        ca_bist_ren,
  input  logic [5:0]  ca_bist_addr,
  input  logic [63:0] ca_bist_din,
  input  logic        cb_bist_en,
  input  logic        cb_bist_men,
  input  logic        cb_bist_wen,
  input  logic        cb_bist_ren,
  input  logic [5:0]  cb_bist_addr,
  input  logic [63:0] cb_bist_din
);

  logic        gclk;
  logic        owned;
  logic        read_b_q;

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [5:0]  a_addr;
  logic [63:0] a_din;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [5:0]  b_addr;
  logic [63:0] write_word;

  logic [1:0]  byte_index;
  logic        use_history;
  logic [31:0] sl_source;
  logic [31:0] sl_history;
  logic [7:0]  sl_value;

  logic [29:0] partial_sum_i;
  logic [29:0] partial_carry_i;
  logic [29:0] partial_sum_q;
  logic [29:0] partial_carry_q;
  logic [29:0] product_i;
  logic [29:0] product_q;
  logic [22:0] scaled_i;
  logic [22:0] scaled_q;

  logic [63:0] cand_word;
  logic [23:0] diff_i;
  logic [23:0] diff_q;
  logic [21:0] new_i;
  logic [21:0] new_q;
  logic [19:0] new_avg;
  logic        new_eligible;
  logic [21:0] new_larger;
  logic [21:0] new_smaller;
  logic [21:0] new_mag;

  // copy the bank selects beside the slice
  // Both change at most once a pass and at least three cycles before the next bank access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned    <= 1'b0;
      read_b_q <= 1'b0;
    end else begin
      owned    <= busy;
      read_b_q <= read_b;
    end
  end

  // gate the datapath outside the pursuit
  clock_gate u_gate (
    .clk     (clk),
    .enable  (owned),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // share the banks with the profile writeback
  assign a_men  = owned ? (read_b_q ? wr_en : rd_en) : wb_a_wr_en;
  assign a_wen  = owned ? read_b_q : 1'b1;
  assign a_ren  = owned & ~read_b_q;
  assign a_addr = owned ? (read_b_q ? wr_addr : rd_addr) : wb_a_wr_addr;
  assign a_din  = owned ? write_word : wb_a_wr_data;

  assign b_men  = owned ? (read_b_q ? rd_en : wr_en) : wb_b_rd_en;
  assign b_wen  = owned & ~read_b_q;
  assign b_ren  = ~owned | read_b_q;
  assign b_addr = owned ? (read_b_q ? rd_addr : wr_addr) : wb_b_rd_addr;

  // banks with the instance names that the floorplan looks for
  if (SLICE == 0) begin : g_banks
    sram_64x64 u_ca0 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (a_men), .wen (a_wen), .ren (a_ren), .addr (a_addr), .din (a_din), .dout (ca_dout),
      .bist_en (ca_bist_en), .bist_men (ca_bist_men), .bist_wen (ca_bist_wen), .bist_ren (ca_bist_ren),
      .bist_addr (ca_bist_addr), .bist_din (ca_bist_din)
    );
    sram_64x64 u_cb0 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (b_men), .wen (b_wen), .ren (b_ren), .addr (b_addr), .din (write_word), .dout (cb_dout),
      .bist_en (cb_bist_en), .bist_men (cb_bist_men), .bist_wen (cb_bist_wen), .bist_ren (cb_bist_ren),
      .bist_addr (cb_bist_addr), .bist_din (cb_bist_din)
    );
  end else if (SLICE == 1) begin : g_banks
    sram_64x64 u_ca1 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (a_men), .wen (a_wen), .ren (a_ren), .addr (a_addr), .din (a_din), .dout (ca_dout),
      .bist_en (ca_bist_en), .bist_men (ca_bist_men), .bist_wen (ca_bist_wen), .bist_ren (ca_bist_ren),
      .bist_addr (ca_bist_addr), .bist_din (ca_bist_din)
    );
    sram_64x64 u_cb1 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (b_men), .wen (b_wen), .ren (b_ren), .addr (b_addr), .din (write_word), .dout (cb_dout),
      .bist_en (cb_bist_en), .bist_men (cb_bist_men), .bist_wen (cb_bist_wen), .bist_ren (cb_bist_ren),
      .bist_addr (cb_bist_addr), .bist_din (cb_bist_din)
    );
  end else if (SLICE == 2) begin : g_banks
    sram_64x64 u_ca2 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (a_men), .wen (a_wen), .ren (a_ren), .addr (a_addr), .din (a_din), .dout (ca_dout),
      .bist_en (ca_bist_en), .bist_men (ca_bist_men), .bist_wen (ca_bist_wen), .bist_ren (ca_bist_ren),
      .bist_addr (ca_bist_addr), .bist_din (ca_bist_din)
    );
    sram_64x64 u_cb2 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (b_men), .wen (b_wen), .ren (b_ren), .addr (b_addr), .din (write_word), .dout (cb_dout),
      .bist_en (cb_bist_en), .bist_men (cb_bist_men), .bist_wen (cb_bist_wen), .bist_ren (cb_bist_ren),
      .bist_addr (cb_bist_addr), .bist_din (cb_bist_din)
    );
  end else begin : g_banks
    sram_64x64 u_ca3 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (a_men), .wen (a_wen), .ren (a_ren), .addr (a_addr), .din (a_din), .dout (ca_dout),
      .bist_en (ca_bist_en), .bist_men (ca_bist_men), .bist_wen (ca_bist_wen), .bist_ren (ca_bist_ren),
      .bist_addr (ca_bist_addr), .bist_din (ca_bist_din)
    );
    sram_64x64 u_cb3 (
      .clk (clk), .test_en (test_en), .clk_on (mbist_clk_on),
      .men (b_men), .wen (b_wen), .ren (b_ren), .addr (b_addr), .din (write_word), .dout (cb_dout),
      .bist_en (cb_bist_en), .bist_men (cb_bist_men), .bist_wen (cb_bist_wen), .bist_ren (cb_bist_ren),
      .bist_addr (cb_bist_addr), .bist_din (cb_bist_din)
    );
  end

  // select the sidelobe byte for d = k - kp
  // A borrow means d mod 4 wrapped, so the byte comes from the word read one cycle earlier.
  assign {use_history, byte_index} = 3'(SLICE) - {1'b0, pick_slice};
  assign sl_source = use_history ? sl_history : sl_word;

  always_ff @(posedge gclk) begin
    sl_history <= sl_word;
    sl_value   <= sl_on ? sl_source[8 * byte_index +: 8] : 8'd0;
  end

  // multiply the gain by the sidelobe value into carry-save form
  always_ff @(posedge gclk) begin
    {partial_carry_i, partial_sum_i} <= product_rows(gain_i, sl_value);
    {partial_carry_q, partial_sum_q} <= product_rows(gain_q, sl_value);
  end

  // add the carry-save words
  always_ff @(posedge gclk) begin
    product_i <= partial_sum_i + partial_carry_i;
    product_q <= partial_sum_q + partial_carry_q;
  end

  // scale and clamp to 23 bits
  // A clamped value still saturates the difference exactly as the full one would.
  always_ff @(posedge gclk) begin
    scaled_i <= clamp($signed(product_i) >>> frm_sl_shift);
    scaled_q <= clamp($signed(product_q) >>> frm_sl_shift);
  end

  // subtract from the residual read this cycle, clearing the previous pick
  assign cand_word = read_b_q ? cb_dout : ca_dout;
  assign diff_i    = 24'($signed(cand_word[21:0])) - 24'($signed(scaled_i));
  assign diff_q    = 24'($signed(cand_word[43:22])) - 24'($signed(scaled_q));

  always_ff @(posedge gclk) begin
    new_i        <= clear ? 22'd0 : saturate(diff_i);
    new_q        <= clear ? 22'd0 : saturate(diff_q);
    new_avg      <= cand_word[63:44];
    new_eligible <= cand_word[63:44] > frm_floor;
  end

  assign write_word = {new_avg, new_q, new_i};

  // take the magnitude of the new residual
  cand_mag u_mag (
    .res_i       (new_i),
    .res_q       (new_q),
    .larger      (new_larger),
    .smaller     (new_smaller),
    .sum_larger  (new_larger),
    .sum_smaller (new_smaller),
    .mag         (new_mag)
  );

  always_ff @(posedge gclk) begin
    cmp_mag      <= new_mag;
    cmp_eligible <= new_eligible;
    cmp_i        <= new_i;
    cmp_q        <= new_q;
  end

  // radix-4 Booth rows of gain * value, reduced to a sum and a carry word
  // Negative rows are complemented and their +1 goes in a row of its own.
  function automatic logic [59:0] product_rows(input logic [21:0] gain, input logic [7:0] value);
    logic [8:0]  digits;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [22:0] multiple;
    logic [29:0] rows [0:3];
    logic [29:0] signs;
    logic [59:0] first;
    logic [59:0] second;
    digits = {value, 1'b0};
    signs  = 30'd0;
    for (int j = 0; j < 4; j++) begin
      triple   = digits[2 * j +: 3];
      one      = triple[1] ^ triple[0];
      two      = (triple == 3'b011) || (triple == 3'b100);
      multiple = one ? {gain[21], gain} : (two ? {gain, 1'b0} : 23'd0);
      multiple = triple[2] ? ~multiple : multiple;
      rows[j]  = 30'($signed(multiple)) << (2 * j);
      signs[2 * j] = triple[2];
    end
    first  = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], signs, first[29:0]);
    return compress(second[29:0], second[59:30], first[59:30]);
  endfunction

  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [22:0] clamp(input logic [29:0] value);
    if (value[29:22] == {8{value[29]}}) begin
      return value[22:0];
    end
    return {value[29], {22{~value[29]}}};
  endfunction

  function automatic logic [21:0] saturate(input logic [23:0] value);
    if (value[23:21] == {3{value[23]}}) begin
      return value[21:0];
    end
    return {value[23], {21{~value[23]}}};
  endfunction

endmodule
