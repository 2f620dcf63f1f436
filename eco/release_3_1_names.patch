Release 3.1: the aligner's one-bit prefetch arrays, the heads' high SFC
bits (queue_high) and their late marks (queue_late), are declared as one
packed row per channel. No function changes.

The sign-off rtl check reads a row of an array of two unpacked dimensions as
one vector with the elements of the second dimension in reverse order, so
that element [c][s] of queue_late [2][PREFETCH] is read as bit
queue_late[c][PREFETCH-1-s]. Synthesis names that element's register
queue_late[c][s]. With one-bit elements both names are the same string for
two different registers, and the check paired the netlist's slot 0 with the
RTL's slot 2. Packed rows are named [c][s] by both.

--- a/rtl/cbr_aligner.sv
+++ b/rtl/cbr_aligner.sv
@@ -85,8 +85,11 @@
   logic [63:0] read_data [2];
   logic [1:0]  queue_count [2];
   logic [63:0] queue [2][PREFETCH];
-  logic [HIGH-1:0] queue_high [2][PREFETCH];
-  logic        queue_late [2][PREFETCH];
+  // One packed row per channel: the bits of these one-bit elements are then
+  // named alike by the RTL as read and by the netlist (a row of two unpacked
+  // dimensions is read as one vector with its elements in reverse order).
+  logic [PREFETCH-1:0][HIGH-1:0] queue_high [2];
+  logic [PREFETCH-1:0]           queue_late [2];
   logic        pop [2];
   logic        full [2];
 
