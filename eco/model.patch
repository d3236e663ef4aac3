--- a/model/framing.py
+++ b/model/framing.py
@@ -195,8 +195,10 @@
 
 # Registers and configuration packets
 
-PORT_ID_VALUE = 0x7B03
+PORT_ID_VALUE = 0x7B04
 CONTROL_RESET = 0x0003
+CONTROL_FIELDS = 0x000B
+COUNTERS_HOLD = 0x0008
 TRAIN_TIMEOUT_RESET = 0x0040
 
 PORT_COUNTERS = {
@@ -241,20 +243,27 @@
         if address == 0x00:
             return PORT_ID_VALUE, 0
         if address == 0x01:
-            return self.control & 0x3, 0
+            return self.control & CONTROL_FIELDS, 0
         if address == 0x02:
             return self.status, 0
         if address == 0x03:
             return self.train_timeout, 0
         return 0, 0
 
+    def count(self, name, amount=1):
+        """Events for one counter. The port's counters take none while
+        CONTROL.counters_hold is set, and the top's own always count."""
+        if name in PORT_COUNTERS.values() and self.control & COUNTERS_HOLD:
+            return
+        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)
+
     def write(self, address, data):
         if address in TOP_COUNTERS:
             self.counters[TOP_COUNTERS[address]] = data & 0xFFFF
         elif address in PORT_COUNTERS:
             self.counters[PORT_COUNTERS[address]] = data & 0xFFFF
         elif address == 0x01:
-            self.control = data & 0x3
+            self.control = data & CONTROL_FIELDS
         elif address == 0x03:
             self.train_timeout = data & 0xFFFF
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -386,6 +386,8 @@
     read(0x13, 0x000F)
     write(0x01, 0x0003, 0x0010)
     read(0x01, 0x0011)
+    write(0x01, 0x000B, 0x0012)
+    read(0x01, 0x0013)
 
     path = framing.TxPath()
     for words in requests:
