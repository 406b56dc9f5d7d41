Register slave after a fabric reset, and STATUS[1]. The slave leaves reset
four fab_clk edges after fab_rst_n rises; a transfer sampled before then
ended OKAY with no effect, and now ends with ERROR. A STATUS read right
behind a LANE_CTL write read STATUS[1] as 0, since the write's command was
counted only from the end of its data phase. The state register still
resets to ST_READY, so that synthesis keeps its reset state, and the
response registers carry an ERROR begun in reset.
diff -ruN a/rtl/top/vce_ahb_regs.sv b/rtl/top/vce_ahb_regs.sv
--- a/rtl/top/vce_ahb_regs.sv
+++ b/rtl/top/vce_ahb_regs.sv
@@ -102,17 +102,20 @@
     end
   end
 
-  // A read right behind a write to the same register sees the new value.
+  // A read right behind a write to the same register sees the new value, and
+  // a read of STATUS right behind a LANE_CTL write sees its command.
   logic bypass;
+  logic ctl_landing;
 
-  assign bypass = write_pending && (word == addr_word[5:0]);
+  assign bypass      = write_pending && (word == addr_word[5:0]);
+  assign ctl_landing = write_pending && (word[3:2] == 2'b01);
 
   always_comb begin
     fab_read_value = '0;
     case (addr_word[3:0])
       4'h0: fab_read_value = ID_VALUE;
       4'h1: fab_read_value = {20'd0, 4'd4, 2'd0, 6'(NUM_COEFFS)};
-      4'h2: fab_read_value = {30'd0, (busy | (ctl_pending != 4'd0)), !fab_dsp_rst_n};
+      4'h2: fab_read_value = {30'd0, (busy | (ctl_pending != 4'd0) | ctl_landing), !fab_dsp_rst_n};
       4'h4, 4'h5, 4'h6, 4'h7: fab_read_value = {24'd0, step[addr_word[1:0]], 3'd0, adapt[addr_word[1:0]]};
       4'h8: fab_read_value = kld_data_lo;
       4'h9: fab_read_value = kld_data_hi;
@@ -160,16 +163,33 @@
   assign launch_data = {kld_data_hi, kld_data_lo};
 
   // TRANSFER STATE
+  // The slave leaves reset some fab_clk edges after fab_rst_n rises, and a
+  // transfer that arrives before then is refused with ERROR. Only the bus
+  // response runs in reset, so nothing behind the slave sees the transfer.
+  // The state register resets to ST_READY, and the response registers alone
+  // carry such an ERROR: HREADYOUT low with HRESP high is its first cycle.
+  logic error_first;
+
+  assign error_first = !ahb_hreadyout && ahb_hresp;
+
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       state         <= ST_READY;
-      ahb_hreadyout <= 1'b1;
-      ahb_hresp     <= 1'b0;
       ahb_hrdata    <= '0;
       word          <= '0;
       write_pending <= 1'b0;
       cmd_op        <= OP_READ;
       cmd_arg       <= '0;
+      if (error_first) begin
+        ahb_hreadyout <= 1'b1;
+        ahb_hresp     <= 1'b1;
+      end else if (accept) begin
+        ahb_hreadyout <= 1'b0;
+        ahb_hresp     <= 1'b1;
+      end else begin
+        ahb_hreadyout <= 1'b1;
+        ahb_hresp     <= 1'b0;
+      end
     end else begin
       write_pending <= 1'b0;
 
@@ -178,7 +198,10 @@
           ahb_hreadyout <= 1'b1;
           ahb_hresp     <= 1'b0;
           state         <= ST_READY;
-          if (accept) begin
+          if (error_first) begin
+            // second cycle of an ERROR begun in reset
+            ahb_hresp <= 1'b1;
+          end else if (accept) begin
             word       <= addr_word[5:0];
             cmd_op     <= OP_READ;
             cmd_arg    <= {13'd0, addr_word};
