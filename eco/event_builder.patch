--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -27,6 +27,7 @@
   localparam int LOW_BITS = 23;
   localparam int ENTRY_BITS = 4 + LOW_BITS;
   localparam int COUNT_BITS = 11;
+  localparam int NUMBER_BITS = 12;
 
   // name queue
   logic [TRIGGER_DEPTH-1:0][BCID_BITS-1:0] names;
@@ -129,6 +130,7 @@
   logic [NUM_QUADRANTS-1:0]   overflow;
   logic [COUNT_BITS-1:0]      count;
   logic [COUNT_BITS-1:0]      marker_count;
+  logic [NUMBER_BITS-1:0]     number;
 
   logic                       advance;
   logic                       load;
@@ -161,7 +163,7 @@
       STAGE_HEADER: begin
         load = name_ready;
         name_pop = name_ready && advance;
-        word = {2'b10, 21'd0, names[name_read[NAME_BITS-1:0]]};
+        word = {2'b10, 9'd0, number, names[name_read[NAME_BITS-1:0]]};
       end
       STAGE_HITS: begin
         load = head_ready && !head_marker;
@@ -176,6 +178,18 @@
     endcase
   end
 
+  // Event number: the headers loaded on out_data since the main reset, modulo 4096. A header is
+  // loaded when its name is popped, and it is transferred before the next one is loaded, so each
+  // header carries the number of headers transferred before it. A refused name never reaches the
+  // name queue and takes no number.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      number <= '0;
+    end else if (name_pop) begin
+      number <= number + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage <= STAGE_HEADER;
