diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index f946666..26211ef 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -48,6 +48,12 @@ module config_regs (
   input  logic        mbist_done,
   input  logic        mbist_fail,
 
+  // the list being sent, and the cycle after its last transfer
+  input  logic        list_done,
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
 
@@ -93,10 +100,15 @@ module config_regs (
   logic        reg_done;
   logic        reg_slverr;
   logic [31:0] reg_answer;
+  logic [4:0]  info_taps;
+  logic        info_detected;
+  logic [19:0] info_peak;
+  logic [19:0] list_peak_taken;
+  logic [31:0] list_info;
 
   // decode
   assign is_table = cmd_addr[9] ^ cmd_addr[8];
-  assign is_register = (cmd_addr[9:4] == 6'd0) & (cmd_addr[3:0] != 4'hF);
+  assign is_register = cmd_addr[9:4] == 6'd0;
   assign table_go = cmd_valid & is_table & ~mbist_en;
   assign reg_write = cmd_valid & cmd_write & is_register;
 
@@ -118,6 +130,7 @@ module config_regs (
       ADDR_TRACK[3:0]:       reg_rdata = {12'd0, cfg_miss_limit, cfg_step, cfg_target};
       ADDR_SEED0[3:0]:       reg_rdata = {22'd0, cfg_seed0};
       ADDR_SEED1[3:0]:       reg_rdata = {22'd0, cfg_seed1};
+      ADDR_LIST_INFO[3:0]:   reg_rdata = list_info;
       default:               reg_rdata = '0;
     endcase
   end
@@ -197,6 +210,27 @@ module config_regs (
     end
   end
 
+  // Figures of the last list
+  // The register loads one cycle after the last transfer, and the read takes the list's own figures
+  // in that cycle, so LIST_INFO changes with the transfer while tap_ready, whose budget is short,
+  // drives no enable. Tap 0's magnitude is held from an earlier frame when the list has no tap.
+  assign list_peak_taken = (list_taps != 5'd0) ? list_peak : 20'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      info_taps <= 5'd0;
+      info_detected <= 1'b0;
+      info_peak <= 20'd0;
+    end else if (list_done) begin
+      info_taps <= list_taps;
+      info_detected <= list_detected;
+      info_peak <= list_peak_taken;
+    end
+  end
+
+  assign list_info = list_done ? {list_peak_taken, 3'd0, list_detected, 3'd0, list_taps}
+                               : {info_peak, 3'd0, info_detected, 3'd0, info_taps};
+
   // hold the core idle during memory BIST
   assign cfg_enable = ctrl_enable & ~mbist_en;
 
diff --git a/rtl/saluda.sv b/rtl/saluda.sv
index c3ba260..fa4494d 100644
--- a/rtl/saluda.sv
+++ b/rtl/saluda.sv
@@ -297,6 +297,10 @@ module saluda #(
     .ev_lost           (ev_lost),
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
+    .list_done         (list_done),
+    .list_taps         (hdr_word[36:32]),
+    .list_detected     (hdr_word[40]),
+    .list_peak         (tap0_mag20),
     .tbl_req           (tbl_req),
     .tbl_sel           (tbl_sel),
     .tbl_write         (tbl_write),
