Register slave after a fabric reset, and STATUS[1]. The slave leaves reset
four fab_clk edges after fab_rst_n rises; a transfer sampled before then
ended OKAY with no effect, and now ends with ERROR. A STATUS read right
behind a LANE_CTL write read STATUS[1] as 0, since the write's command was
counted only from the end of its data phase. The state register keeps its
binary code, since its reset branch is no longer a constant.
diff -ruN a/rtl/top/vce_ahb_regs.sv b/rtl/top/vce_ahb_regs.sv
--- a/rtl/top/vce_ahb_regs.sv
+++ b/rtl/top/vce_ahb_regs.sv
@@ -52,6 +52,10 @@
     ST_ACK
   } state_t;
 
+  // Kept in its binary code. The reset branch depends on the bus, so there is
+  // no reset state, and a recoded one-hot register could power up in a code
+  // that the RTL does not have.
+  (* fsm_encoding = "none" *)
   state_t      state;
   logic [5:0]  word;              // registered haddr[7:2]
   logic        write_pending;     // fabric write in its last data-phase cycle
@@ -102,17 +106,20 @@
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
@@ -160,16 +167,29 @@
   assign launch_data = {kld_data_hi, kld_data_lo};
 
   // TRANSFER STATE
+  // The slave leaves reset some fab_clk edges after fab_rst_n rises, and a
+  // transfer that arrives before then is refused with ERROR. Only the bus
+  // response runs in reset, so nothing behind the slave sees the transfer.
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      state         <= ST_READY;
-      ahb_hreadyout <= 1'b1;
-      ahb_hresp     <= 1'b0;
       ahb_hrdata    <= '0;
       word          <= '0;
       write_pending <= 1'b0;
       cmd_op        <= OP_READ;
       cmd_arg       <= '0;
+      if (state == ST_ERROR1) begin
+        state         <= ST_ERROR2;
+        ahb_hreadyout <= 1'b1;
+        ahb_hresp     <= 1'b1;
+      end else if (accept) begin
+        state         <= ST_ERROR1;
+        ahb_hreadyout <= 1'b0;
+        ahb_hresp     <= 1'b1;
+      end else begin
+        state         <= ST_READY;
+        ahb_hreadyout <= 1'b1;
+        ahb_hresp     <= 1'b0;
+      end
     end else begin
       write_pending <= 1'b0;
 
