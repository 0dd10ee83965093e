// Memory BIST controller

module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_en,
  input  logic             mbist_en,
  output logic             mbist_done,
  output logic             mbist_fail,
  output logic             mbist_active,
  output logic             mbist_clk_on,

  // header store, 4 x 256x48
  output logic [3:0]       hs_bist_en,
  output logic             hs_bist_men,
  output logic             hs_bist_wen,
  output logic             hs_bist_ren,
  output logic [7:0]       hs_bist_addr,
  output logic [47:0]      hs_bist_din,
  input  logic [3:0][47:0] hs_bist_dout,

  // candidate banks set A, 4 x 64x64
  output logic [3:0]       ca_bist_en,
  output logic             ca_bist_men,
  output logic             ca_bist_wen,
  output logic             ca_bist_ren,
  output logic [5:0]       ca_bist_addr,
  output logic [63:0]      ca_bist_din,
  input  logic [3:0][63:0] ca_bist_dout,

  // candidate banks set B, 4 x 64x64
  output logic [3:0]       cb_bist_en,
  output logic             cb_bist_men,
  output logic             cb_bist_wen,
  output logic             cb_bist_ren,
  output logic [5:0]       cb_bist_addr,
  output logic [63:0]      cb_bist_din,
  input  logic [3:0][63:0] cb_bist_dout,

  // sidelobe tables, 2 x 256x32
  output logic [1:0]       slt_bist_en,
  output logic             slt_bist_men,
  output logic             slt_bist_wen,
  output logic             slt_bist_ren,
  output logic [7:0]       slt_bist_addr,
  output logic [31:0]      slt_bist_din,
  input  logic [1:0][31:0] slt_bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    DONE
  } state_t;

  localparam logic [1:0] GROUP_HS = 2'd0;
  localparam logic [1:0] GROUP_CA = 2'd1;
  localparam logic [1:0] GROUP_CB = 2'd2;
  localparam logic [1:0] GROUP_SLT = 2'd3;

  state_t     state;
  logic [1:0] group;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [1:0] count;

  logic       has_read;
  logic       has_write;
  logic       op_read;
  logic       op_write;
  logic       step_done;
  logic       going_down;
  logic [7:0] last_address;
  logic [7:0] end_address;
  logic       next_down;
  logic       element_done;

  logic [3:0] group_en;
  logic [3:0] group_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic [2:0] check;
  logic [2:0] expected;
  logic [3:0] mismatch;
  logic [3:0] group_bad;
  logic       bist_clk;

  // Clock the controller only with BIST enabled, which changes only in reset. Without
  // it every register but the unused expected-value pipe keeps its reset value anyway.
  // The gate stays open in reset, so that the reset values also load in a simulation
  // whose reset is low from power-up.
  clock_gate u_gate_bist (
    .clk     (clk),
    .enable  (mbist_en | ~rst_n),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  // march element operations: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign op_read = has_read & ~second;
  assign op_write = has_write & (second | ~has_read);
  assign step_done = ~has_read | ~has_write | second;

  // elements 3 and 4 run downward
  assign going_down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_address = ((group == GROUP_CA) | (group == GROUP_CB)) ? 8'd63 : 8'd255;
  assign end_address = going_down ? 8'd0 : last_address;
  assign element_done = step_done & (address == end_address);

  // sequence the groups and elements
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= GROUP_HS;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_en) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          second <= has_read & has_write & ~second;
          if (element_done) begin
            element <= element + 3'd1;
            address <= next_down ? last_address : 8'd0;
            if (element == 3'd5) begin
              state <= LEAVE;
            end
          end else if (step_done) begin
            address <= going_down ? address - 8'd1 : address + 8'd1;
          end
        end
        LEAVE: begin
          count <= count + 2'd1;
          element <= 3'd0;
          address <= 8'd0;
          if (count == 2'd3) begin
            group <= group + 2'd1;
            state <= (group == GROUP_SLT) ? DONE : ENTER;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Switch a group's A_BIST_EN in the middle of its ENTER and LEAVE steps, so
  // that the array sees no access for at least one edge before and after.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_en <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (group == g[1:0] && count == 2'd1 && state == ENTER) begin
          group_en[g] <= 1'b1;
        end
        if (group == g[1:0] && count == 2'd2 && state == LEAVE) begin
          group_en[g] <= 1'b0;
        end
      end
    end
  end

  // register the array accesses
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_men <= 4'd0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_men[g] <= (state == MARCH) & (group == g[1:0]);
      end
      bist_wen <= (state == MARCH) & op_write;
      bist_ren <= (state == MARCH) & op_read;
      bist_addr <= address;
      bist_data <= element[0];
    end
  end

  // Compare two cycles after the read reaches the macro, when the wrapper's
  // read register holds the word.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 3'd0;
      expected <= 3'd0;
    end else begin
      check <= {check[1:0], (state == MARCH) & op_read};
      expected <= {expected[1:0], ~element[0]};
    end
  end

  always_comb begin
    group_bad[GROUP_HS] = 1'b0;
    group_bad[GROUP_CA] = 1'b0;
    group_bad[GROUP_CB] = 1'b0;
    group_bad[GROUP_SLT] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      group_bad[GROUP_HS] = group_bad[GROUP_HS] | (|(hs_bist_dout[i] ^ {48{expected[2]}}));
      group_bad[GROUP_CA] = group_bad[GROUP_CA] | (|(ca_bist_dout[i] ^ {64{expected[2]}}));
      group_bad[GROUP_CB] = group_bad[GROUP_CB] | (|(cb_bist_dout[i] ^ {64{expected[2]}}));
    end
    for (int i = 0; i < 2; i++) begin
      group_bad[GROUP_SLT] = group_bad[GROUP_SLT] | (|(slt_bist_dout[i] ^ {32{expected[2]}}));
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        mismatch[g] <= check[2] & (group == g[1:0]) & group_bad[g];
      end
    end
  end

  // Report, held until the next reset. The reset clears the report ports at a
  // clock edge, since their receiver runs on its own reset.
  always_ff @(posedge bist_clk) begin
    if (!port_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= mbist_done | ((state == LEAVE) & (count == 2'd3) & (group == GROUP_SLT));
      mbist_fail <= mbist_fail | (|mismatch);
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
    end else begin
      mbist_active <= (mbist_active | ((state == IDLE) & mbist_en)) & ~((state == LEAVE) & (count == 2'd3) & (group == GROUP_SLT));
    end
  end

  // keep every macro clock running for the whole test
  assign mbist_clk_on = mbist_active;

  // fan the common controls out to the groups
  assign hs_bist_en = {4{group_en[GROUP_HS]}};
  assign ca_bist_en = {4{group_en[GROUP_CA]}};
  assign cb_bist_en = {4{group_en[GROUP_CB]}};
  assign slt_bist_en = {2{group_en[GROUP_SLT]}};

  assign hs_bist_men = group_men[GROUP_HS];
  assign ca_bist_men = group_men[GROUP_CA];
  assign cb_bist_men = group_men[GROUP_CB];
  assign slt_bist_men = group_men[GROUP_SLT];

  assign hs_bist_wen = bist_wen;
  assign ca_bist_wen = bist_wen;
  assign cb_bist_wen = bist_wen;
  assign slt_bist_wen = bist_wen;

  assign hs_bist_ren = bist_ren;
  assign ca_bist_ren = bist_ren;
  assign cb_bist_ren = bist_ren;
  assign slt_bist_ren = bist_ren;

  assign hs_bist_addr = bist_addr;
  assign ca_bist_addr = bist_addr[5:0];
  assign cb_bist_addr = bist_addr[5:0];
  assign slt_bist_addr = bist_addr;

  assign hs_bist_din = {48{bist_data}};
  assign ca_bist_din = {64{bist_data}};
  assign cb_bist_din = {64{bist_data}};
  assign slt_bist_din = {32{bist_data}};

  // The SRAM datasheet allows a change of A_BIST_EN only with both enables low
  // in the cycle before, the cycle of the change and the cycle after.
  a_hs_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    (hs_bist_en != $past(hs_bist_en)) |-> (!$past(hs_bist_men) && !hs_bist_men));
  a_hs_bist_after : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(hs_bist_en) != $past(hs_bist_en, 2)) |-> !hs_bist_men);
  a_ca_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    (ca_bist_en != $past(ca_bist_en)) |-> (!$past(ca_bist_men) && !ca_bist_men));
  a_ca_bist_after : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(ca_bist_en) != $past(ca_bist_en, 2)) |-> !ca_bist_men);
  a_cb_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    (cb_bist_en != $past(cb_bist_en)) |-> (!$past(cb_bist_men) && !cb_bist_men));
  a_cb_bist_after : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(cb_bist_en) != $past(cb_bist_en, 2)) |-> !cb_bist_men);
  a_slt_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    (slt_bist_en != $past(slt_bist_en)) |-> (!$past(slt_bist_men) && !slt_bist_men));
  a_slt_bist_after : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(slt_bist_en) != $past(slt_bist_en, 2)) |-> !slt_bist_men);

endmodule
