--- a/rtl/hit_arbiter.sv
+++ b/rtl/hit_arbiter.sv
@@ -105,16 +105,17 @@
     end
   end
 
-  // oldest crossing, with the one after it kept in its own register for the compare
+  // Oldest crossing, with the one after it kept in its own register for the compare. With
+  // every fifo empty and the matcher too far behind for the jump, it still steps toward the
+  // matcher's limit, so that it never stands 512 crossings behind the current one. The room
+  // flags are cleared by a reset or restart, which blocks the step in the cycle after them.
   always_comb begin
     oldest_next = oldest;
     if (restart) begin
       oldest_next = restart_crossing;
     end else if (ready && !take_oldest) begin
-      if (head_valid == '0) begin
-        if (jump_room) begin
-          oldest_next = crossing;
-        end
+      if (head_valid == '0 && jump_room) begin
+        oldest_next = crossing;
       end else if (oldest_room) begin
         oldest_next = oldest + 1'b1;
       end
