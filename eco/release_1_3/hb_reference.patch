--- a/tb/hb_reference.sv
+++ b/tb/hb_reference.sv
@@ -131,6 +131,11 @@
     bit timing_check;
     int timing_margin;
 
+    // every trailer before its crossing is age_bound crossings old, where age_check is set
+    bit age_check;
+    int age_bound;
+    longint greatest_event_age;
+
     // event being received
     bit in_event;
     name_t current;
@@ -183,6 +188,9 @@
       allow_late = 0;
       timing_check = 0;
       timing_margin = 64;
+      age_check = 0;
+      age_bound = 0;
+      greatest_event_age = 0;
       in_event = 0;
       last_quadrant = 0;
       previous_stall = 0;
@@ -537,6 +545,13 @@
           end
         end
       end
+      if ((current_edge - edge_of_slot(current.slot)) / 2 > greatest_event_age) begin
+        greatest_event_age = (current_edge - edge_of_slot(current.slot)) / 2;
+      end
+      if (age_check && current_edge > edge_of_slot(current.slot + age_bound) + current.ready_low_edges + timing_margin) begin
+        error($sformatf("trailer of crossing %0d (slot %0d) at edge %0d, %0d crossings after it, past the age bound of %0d",
+                        current.crossing, current.slot, current_edge, (current_edge - edge_of_slot(current.slot)) / 2, age_bound));
+      end
       if (!current.late_allowed && current_edge < decided) begin
         error($sformatf("trailer of crossing %0d at edge %0d, before the crossing is %0d crossings old (edge %0d)",
                         current.crossing, current_edge, current.latency + 2, decided));
