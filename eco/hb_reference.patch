--- a/tb/hb_reference.sv
+++ b/tb/hb_reference.sv
@@ -9,6 +9,7 @@
   localparam realtime TRANSFER_TIME_NS = 3000.0;
   localparam realtime HANDSHAKE_NS = 600.0;
   localparam realtime FRAME_PASS_NS = 1500.0;
+  localparam int EVENT_NUMBERS = 4096;
 
   typedef enum int {
     WORD_HIT = 0,
@@ -112,6 +113,12 @@
     history_t ignored_history[$];
     history_t sent_history[$];
 
+    // event number of the next header, and that of the last one
+    int event_number;
+    int last_number;
+    longint headers_checked;
+    longint number_wraps;
+
     // stored hits by slot
     logic [24:0] hits[longint][$];
     bit [3:0] overflow_slots[longint];
@@ -167,6 +174,10 @@
       names_refused = 0;
       bcid_resets_ignored = 0;
       events_sent = 0;
+      event_number = 0;
+      last_number = -1;
+      headers_checked = 0;
+      number_wraps = 0;
       allow_overflow = '0;
       allow_truncation = 0;
       allow_late = 0;
@@ -299,6 +310,7 @@
       names_refused = 0;
       bcid_resets_ignored = 0;
       events_sent = 0;
+      event_number = 0;
       push_history(refused_history, now, 0);
       push_history(ignored_history, now, 0);
       push_history(sent_history, now, 0);
@@ -417,9 +429,20 @@
         return;
       end
       current = outstanding[0];
-      if (word[29:9] != 0) begin
+      if (word[29:21] != 0) begin
         error($sformatf("header %08x has reserved bits set", word));
       end
+
+      // each header transferred takes the next number, a refused name takes none
+      if (int'(word[20:9]) != event_number) begin
+        error($sformatf("header of crossing %0d carries event number %0d, expected %0d", word[8:0], word[20:9], event_number));
+      end
+      last_number = int'(word[20:9]);
+      headers_checked++;
+      if (event_number == EVENT_NUMBERS - 1) begin
+        number_wraps++;
+      end
+      event_number = (event_number + 1) % EVENT_NUMBERS;
       if (int'(word[8:0]) != current.crossing) begin
         error($sformatf("header names crossing %0d, the next accepted name is %0d", word[8:0], current.crossing));
       end
