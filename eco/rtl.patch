--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -3,6 +3,11 @@
 // every access is answered exactly REG_RESPONSE_CYCLES after the request.
 // Status and event inputs are registered here first, which keeps the lanes
 // and the bonding logic off the read path.
+// Revision 0x7B04 adds CONTROL bit 3, counters_hold: while it is set, the
+// event capture registers take no event, so none of the seven counters
+// counts; a write still sets a counter. The hold gates the events where they
+// are captured, not inside the counters, which keeps the change to the
+// capture registers, the new control register and the read path.
 module port_regs
   import pcs_pkg::*;
 (
@@ -42,7 +47,13 @@
   input  logic        train_restart_step
 );
 
+  // Revision of the partition. pcs_pkg's PORT_ID_VALUE keeps release 1.2's
+  // value, since the package is also read by the top, which this revision
+  // leaves unchanged.
+  localparam logic [15:0] PORT_ID_REVISION = 16'h7B04;
+
   logic [10:0] status;
+  logic        counters_hold;
   logic [1:0]  cw_corrected_event;
   logic [1:0]  cw_uncorrectable_event;
   logic [2:0]  symbols_corrected_event;
@@ -83,13 +94,13 @@
       train_restart_event <= 1'b0;
     end else begin
       status <= {partner_fec_request, fec_applied, link_active, train_state, aligned, cw_lock, block_lock};
-      cw_corrected_event <= cw_corrected_step;
-      cw_uncorrectable_event <= cw_uncorrectable_step;
-      symbols_corrected_event <= symbols_corrected_step;
-      marker_mismatch_event <= marker_mismatch_step;
-      lock_loss_event <= lock_loss_step;
-      error_block_event <= error_block_step;
-      train_restart_event <= train_restart_step;
+      cw_corrected_event <= counters_hold ? '0 : cw_corrected_step;
+      cw_uncorrectable_event <= counters_hold ? '0 : cw_uncorrectable_step;
+      symbols_corrected_event <= counters_hold ? '0 : symbols_corrected_step;
+      marker_mismatch_event <= counters_hold ? '0 : marker_mismatch_step;
+      lock_loss_event <= counters_hold ? '0 : lock_loss_step;
+      error_block_event <= counters_hold ? 1'b0 : error_block_step;
+      train_restart_event <= counters_hold ? 1'b0 : train_restart_step;
     end
   end
 
@@ -109,6 +120,7 @@
     if (rst) begin
       port_enable <= 1'b1;
       fec_enable <= 1'b1;
+      counters_hold <= 1'b0;
       restart <= 1'b0;
       train_timeout <= 16'h0040;
     end else begin
@@ -116,6 +128,7 @@
       if (write_control) begin
         port_enable <= req_wdata[0];
         fec_enable <= req_wdata[1];
+        counters_hold <= req_wdata[3];
       end
       if (write_timeout) begin
         train_timeout <= req_wdata;
@@ -190,8 +203,8 @@
   // Read mux
   always_comb begin
     case (req_addr)
-      REG_ID: read_data = PORT_ID_VALUE;
-      REG_CONTROL: read_data = {14'h0000, fec_enable, port_enable};
+      REG_ID: read_data = PORT_ID_REVISION;
+      REG_CONTROL: read_data = {12'h000, counters_hold, 1'b0, fec_enable, port_enable};
       REG_STATUS: read_data = {5'b00000, status};
       REG_TRAIN_TIMEOUT: read_data = train_timeout;
       REG_CW_CORRECTED: read_data = cw_corrected_count;
