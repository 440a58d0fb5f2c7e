--- a/rtl/slice_request_sequencer.sv
+++ b/rtl/slice_request_sequencer.sv
@@ -97,26 +97,32 @@
   logic [6:0] row_count_next;
   logic       row_parity;
   logic       row_end;
+  logic       row_empty;
 
   assign row_count_next = row_count + 7'd1;
   assign row_end = wbeat_valid && row_beats != 7'd0 && row_count_next == row_beats;
   assign wbeat_parity = row_parity;
 
+  // a frame start that cuts a row short ends it too, so ROWS<k> counts that row
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       row_count <= '0;
       row_parity <= 1'b0;
       row_done <= 1'b0;
+      row_empty <= 1'b1;
     end else begin
-      row_done <= row_end && !frame_start;
+      row_done <= (row_end && !frame_start) || (frame_start && !row_empty);
       if (frame_start) begin
         row_count <= '0;
         row_parity <= 1'b0;
+        row_empty <= 1'b1;
       end else if (row_end) begin
         row_count <= '0;
         row_parity <= !row_parity;
+        row_empty <= 1'b1;
       end else if (wbeat_valid) begin
         row_count <= row_count_next;
+        row_empty <= 1'b0;
       end
     end
   end
--- a/tb/trembler_model.sv
+++ b/tb/trembler_model.sv
@@ -197,10 +197,11 @@
       row_beats = beats_per_row(FRAME_RESET, 0);
     endfunction
 
+    // a row that the frame start cuts short counts as done
     function void frame_start();
+      rows_done = row_writes != 0 ? 1 : 0;
       if (row_writes != 0) row++;
       row_writes = 0;
-      rows_done = 0;
       for (int c = 0; c < 256; c++) written_in_frame[c] = 0;
     endfunction
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -406,7 +406,9 @@
 above-left sample of a boundary column is undefined. Each
 column records the row of the write beat that last wrote it, and this decides
 the above-left rule at boundary columns. The count restarts at 0 after a frame start (``CONTROL.frame_start``)
-and after a core reset. Every superblock row must write every beat of its tile
+and after a core reset. A frame start that comes after some but not all beats
+of a row ends that row, which then counts in ``ROWS<k>`` as the first row of
+the new frame. Every superblock row must write every beat of its tile
 width exactly once. A slice whose *B*\ :sub:`k` is 0 never ends a row.
 ``CONTROL.frame_start`` must be written only while no engine transfer is
 accepted and not yet completed.
@@ -504,7 +506,8 @@
    * - 0x14 + 4\ *k*
      - ``ROWS<k>``
      - read
-     - 15:0 superblock rows completed by slice *k* since the frame start;
+     - 15:0 superblock rows completed by slice *k* since the frame start,
+       where a row that the frame start cut short counts as completed;
        22:16 beats per row *B*\ :sub:`k`
      - 0; *B*\ :sub:`k` from ``FRAME``
    * - 0x24
