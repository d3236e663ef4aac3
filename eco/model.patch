diff -ru a/model/framing.py b/model/framing.py
--- a/model/framing.py
+++ b/model/framing.py
@@ -195,10 +195,11 @@
 
 # Registers and configuration packets
 
-PORT_ID_VALUE = 0x7B04
+PORT_ID_VALUE = 0x7B05
 CONTROL_RESET = 0x0003
 CONTROL_FIELDS = 0x000B
 COUNTERS_HOLD = 0x0008
+STATUS_LOCK_LOST = 0x0800
 TRAIN_TIMEOUT_RESET = 0x0040
 
 PORT_COUNTERS = {
@@ -222,14 +223,18 @@
 class Registers:
     """The port's and the top's registers as one configuration packet sees them.
 
-    STATUS and the counters hold whatever the caller sets, since the model
-    does not run the port's state machines alongside the register path.
+    STATUS bits 10:0 and the counters hold whatever the caller sets, since
+    the model does not run the port's state machines alongside the register
+    path. STATUS bit 11 (lock_lost) is set by every loss of lock given to
+    count(), held or not, and cleared by a read of STATUS. A loss in the same
+    cycle as that read is given after it, so the next read reports it.
     """
 
     def __init__(self):
         self.control = CONTROL_RESET
         self.train_timeout = TRAIN_TIMEOUT_RESET
         self.status = 0
+        self.lock_lost = False
         self.counters = {name: 0 for name in list(PORT_COUNTERS.values()) + list(TOP_COUNTERS.values())}
 
     def read(self, address):
@@ -245,7 +250,9 @@
         if address == 0x01:
             return self.control & CONTROL_FIELDS, 0
         if address == 0x02:
-            return self.status, 0
+            value = (self.status & ~STATUS_LOCK_LOST) | (STATUS_LOCK_LOST if self.lock_lost else 0)
+            self.lock_lost = False
+            return value, 0
         if address == 0x03:
             return self.train_timeout, 0
         return 0, 0
@@ -253,6 +260,8 @@
     def count(self, name, amount=1):
         """Events for one counter. The port's counters take none while
         CONTROL.counters_hold is set, and the top's own always count."""
+        if name == "lock_loss" and amount > 0:
+            self.lock_lost = True
         if name in PORT_COUNTERS.values() and self.control & COUNTERS_HOLD:
             return
         self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)
