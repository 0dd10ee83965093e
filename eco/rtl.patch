diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index f946666..aae7972 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -48,6 +48,12 @@ module config_regs (
   input  logic        mbist_done,
   input  logic        mbist_fail,
 
+  // the list being sent, for LIST_INFO
+  input  logic        list_xfer,
+  input  logic [4:0]  list_taps,
+  input  logic        list_detected,
+  input  logic [19:0] list_peak,
+
   // sidelobe table access
   output logic        tbl_req,
   output logic        tbl_sel,
@@ -76,6 +82,7 @@ module config_regs (
   localparam logic [9:0] ADDR_TRACK       = 10'h00C;
   localparam logic [9:0] ADDR_SEED0       = 10'h00D;
   localparam logic [9:0] ADDR_SEED1       = 10'h00E;
+  localparam logic [9:0] ADDR_LIST_INFO   = 10'h00F;
 
   localparam logic [31:0] BLOCK_ID = 32'h5343_4501;
 
@@ -93,10 +100,13 @@ module config_regs (
   logic        reg_done;
   logic        reg_slverr;
   logic [31:0] reg_answer;
+  logic [4:0]  info_taps;
+  logic        info_detected;
+  logic [19:0] info_peak;
 
   // decode
   assign is_table = cmd_addr[9] ^ cmd_addr[8];
-  assign is_register = (cmd_addr[9:4] == 6'd0) & (cmd_addr[3:0] != 4'hF);
+  assign is_register = cmd_addr[9:4] == 6'd0;
   assign table_go = cmd_valid & is_table & ~mbist_en;
   assign reg_write = cmd_valid & cmd_write & is_register;
 
@@ -118,6 +128,7 @@ module config_regs (
       ADDR_TRACK[3:0]:       reg_rdata = {12'd0, cfg_miss_limit, cfg_step, cfg_target};
       ADDR_SEED0[3:0]:       reg_rdata = {22'd0, cfg_seed0};
       ADDR_SEED1[3:0]:       reg_rdata = {22'd0, cfg_seed1};
+      ADDR_LIST_INFO[3:0]:   reg_rdata = {info_peak, 3'd0, info_detected, 3'd0, info_taps};
       default:               reg_rdata = '0;
     endcase
   end
@@ -197,6 +208,20 @@ module config_regs (
     end
   end
 
+  // Figures of the last list, taken in the cycle of its last transfer. Tap 0's
+  // magnitude is held from an earlier frame when the list has no tap.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      info_taps <= 5'd0;
+      info_detected <= 1'b0;
+      info_peak <= 20'd0;
+    end else if (list_xfer) begin
+      info_taps <= list_taps;
+      info_detected <= list_detected;
+      info_peak <= (list_taps != 5'd0) ? list_peak : 20'd0;
+    end
+  end
+
   // hold the core idle during memory BIST
   assign cfg_enable = ctrl_enable & ~mbist_en;
 
diff --git a/rtl/saluda.sv b/rtl/saluda.sv
index c3ba260..8a6703e 100644
--- a/rtl/saluda.sv
+++ b/rtl/saluda.sv
@@ -144,6 +144,7 @@ module saluda #(
   logic        list_start;
   logic [63:0] hdr_word;
   logic        list_done;
+  logic        last_xfer;
 
   // profile drain and writeback
   logic             drain_valid;
@@ -297,6 +298,10 @@ module saluda #(
     .ev_lost           (ev_lost),
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
+    .list_xfer         (last_xfer),
+    .list_taps         (hdr_word[36:32]),
+    .list_detected     (hdr_word[40]),
+    .list_peak         (tap0_mag20),
     .tbl_req           (tbl_req),
     .tbl_sel           (tbl_sel),
     .tbl_write         (tbl_write),
@@ -513,6 +518,7 @@ module saluda #(
     .list_start  (list_start),
     .hdr_word    (hdr_word),
     .list_done   (list_done),
+    .last_xfer   (last_xfer),
     .list_count  (list_count),
     .list_lag    (list_lag),
     .list_gain_i (list_gain_i),
diff --git a/rtl/tap_link.sv b/rtl/tap_link.sv
index 8ab8db9..410bb87 100644
--- a/rtl/tap_link.sv
+++ b/rtl/tap_link.sv
@@ -8,6 +8,7 @@ module tap_link (
   input  logic                  list_start,
   input  logic [63:0]           hdr_word,
   output logic                  list_done,
+  output logic                  last_xfer,
 
   // tap list from the pursuit, stable while the list is sent
   input  logic [4:0]            list_count,
@@ -55,6 +56,9 @@ module tap_link (
     end
   end
 
+  // the cycle in which a list's last word is transferred
+  assign last_xfer = tap_valid && tap_ready && tap_last;
+
   // signal the last transfer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
