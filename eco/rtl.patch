diff -ruN a/rtl/top/vce_ahb_regs.sv b/rtl/top/vce_ahb_regs.sv
--- a/rtl/top/vce_ahb_regs.sv
+++ b/rtl/top/vce_ahb_regs.sv
@@ -38,8 +38,9 @@
   localparam logic [2:0] OP_XP   = 3'd2;
   localparam logic [2:0] OP_TBL  = 3'd3;
   localparam logic [2:0] OP_READ = 3'd4;
+  localparam logic [2:0] OP_CLR  = 3'd5;
 
-  localparam logic [31:0] ID_VALUE = 32'h5643_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5643_4502;
 
   typedef enum logic [2:0] {
     ST_READY,
@@ -70,6 +71,7 @@
   logic        is_fab_rw;
   logic        is_dsp_wo;
   logic        is_dsp_ro;
+  logic        is_counter;
   logic [31:0] fab_read_value;
 
   // SEQ is taken as NONSEQ, so only htrans[1] is looked at.
@@ -77,6 +79,8 @@
   assign addr_word = ahb_haddr[8:2];
   assign addr_ok   = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && (ahb_haddr[15:9] == 7'd0);
 
+  assign is_counter = addr_word[6] && (addr_word[5:4] == 2'b00);
+
   always_comb begin
     is_fab    = 1'b0;
     is_fab_rw = 1'b0;
@@ -202,6 +206,11 @@
             end else if (is_dsp_ro && !ahb_hwrite) begin
               state         <= ST_SEND;
               ahb_hreadyout <= 1'b0;
+            end else if (is_counter && ahb_hwrite) begin
+              // A counter write clears the lane's four counters, and its data is not used.
+              cmd_op        <= OP_CLR;
+              state         <= ST_SEND;
+              ahb_hreadyout <= 1'b0;
             end
           end
         end
diff -ruN a/rtl/top/vce_status.sv b/rtl/top/vce_status.sv
--- a/rtl/top/vce_status.sv
+++ b/rtl/top/vce_status.sv
@@ -48,6 +48,7 @@
   localparam logic [2:0] OP_XP   = 3'd2;
   localparam logic [2:0] OP_TBL  = 3'd3;
   localparam logic [2:0] OP_READ = 3'd4;
+  localparam logic [2:0] OP_CLR  = 3'd5;
 
   // COMMAND DECODE
   logic [1:0] cmd_lane;
@@ -56,6 +57,8 @@
   logic       is_xp;
   logic       is_tbl;
   logic       is_read;
+  logic       is_clr;
+  logic [3:0] clear;
   logic       xp_busy;
   logic       xp_done;
   logic       xp_withdrawn;
@@ -65,6 +68,7 @@
   assign is_xp   = cmd_valid && (cmd_op == OP_XP);
   assign is_tbl  = cmd_valid && (cmd_op == OP_TBL);
   assign is_read = cmd_valid && (cmd_op == OP_READ);
+  assign is_clr  = cmd_valid && (cmd_op == OP_CLR);
 
   assign cmd_lane   = is_ctl ? cmd_arg[9:8] : cmd_arg[1:0];
   assign ctl_adapt  = cmd_arg[0];
@@ -75,8 +79,10 @@
   always_comb begin
     ctl_req  = 4'd0;
     load_req = 4'd0;
+    clear    = 4'd0;
     ctl_req[cmd_lane]  = is_ctl;
     load_req[cmd_lane] = is_kld;
+    clear[cmd_arg[3:2]] = is_clr;
   end
 
   assign stream_req = is_tbl ? cmd_arg[3:0] : 4'd0;
@@ -85,7 +91,8 @@
                   | (is_kld && load_taken[cmd_lane])
                   | (is_xp && !xp_busy)
                   | is_tbl
-                  | is_read;
+                  | is_read
+                  | is_clr;
 
   // READBACK
   always_ff @(posedge dsp_clk) begin
@@ -142,8 +149,9 @@
 
     assign error_sum = {1'b0, counter[lane][3]} + {24'd0, magnitude};
 
+    // A clear has priority over the event counted at its edge.
     always_ff @(posedge dsp_clk) begin
-      if (!dsp_rst_n) begin
+      if (!dsp_rst_n || clear[lane]) begin
         counter[lane][0] <= '0;
         counter[lane][1] <= '0;
         counter[lane][2] <= '0;
