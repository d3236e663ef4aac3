--- a/rtl/common/pcs_pkg.sv
+++ b/rtl/common/pcs_pkg.sv
@@ -61,7 +61,7 @@
   localparam logic [7:0] REG_LOCK_LOSS = 8'h08;
   localparam logic [7:0] REG_ERROR_BLOCKS = 8'h09;
   localparam logic [7:0] REG_TRAIN_RESTARTS = 8'h0A;
-  localparam logic [15:0] PORT_ID_VALUE = 16'h7B04;
+  localparam logic [15:0] PORT_ID_VALUE = 16'h7B05;
 
   // Top register map, answered by pcs_top itself
   localparam logic [7:0] REG_RX_HEC_ERRORS = 8'h10;
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -43,6 +43,7 @@
 );
 
   logic [10:0] status;
+  logic        lock_lost;
   logic        counters_hold;
   logic [1:0]  cw_corrected_event;
   logic [1:0]  cw_uncorrectable_event;
@@ -52,6 +53,7 @@
   logic        error_block_event;
   logic        train_restart_event;
 
+  logic        read_status;
   logic        write_control;
   logic        write_timeout;
   logic        write_cw_corrected;
@@ -96,6 +98,19 @@
     end
   end
 
+  // Lock loss flag. It is set by any loss of block or codeword lock, held or
+  // not, and cleared by a read of STATUS. A loss in the cycle of the clearing
+  // read sets it again, so the next read returns 1 and no loss goes unseen.
+  assign read_status = req_valid && !req_write && (req_addr == REG_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= (lock_loss_step != '0) || (lock_lost && !read_status);
+    end
+  end
+
   // Write decode
   assign write_control = req_valid && req_write && (req_addr == REG_CONTROL);
   assign write_timeout = req_valid && req_write && (req_addr == REG_TRAIN_TIMEOUT);
@@ -202,7 +217,7 @@
     case (req_addr)
       REG_ID: read_data = {PORT_ID_VALUE[15:8], revision};
       REG_CONTROL: read_data = {12'h000, counters_hold, 1'b0, fec_enable, port_enable};
-      REG_STATUS: read_data = {5'b00000, status};
+      REG_STATUS: read_data = {4'b0000, lock_lost, status};
       REG_TRAIN_TIMEOUT: read_data = train_timeout;
       REG_CW_CORRECTED: read_data = cw_corrected_count;
       REG_CW_UNCORRECTABLE: read_data = cw_uncorrectable_count;
