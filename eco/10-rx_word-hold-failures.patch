Release 1.2: rx_word holds the close and the failure of a failed control word
until the next control word, so that a short burst and a failed pair write one
write FIFO entry between them (microarchitecture document, Entry rate).

--- a/rtl/rx_word.sv
+++ b/rtl/rx_word.sv
@@ -115,6 +115,7 @@
   logic        pair_now;
   logic        spacing_now;
   logic        control_good_now;
+  logic        held_fail_now;
   logic        dip4_entry_now;
 
   // Per-word decode
@@ -173,6 +174,7 @@
     pair_now = 1'b0;
     spacing_now = 1'b0;
     control_good_now = 1'b0;
+    held_fail_now = 1'b0;
 
     word = 16'd0;
     high_k = 1'b0;
@@ -203,7 +205,7 @@
         close_vbytes_now = {pack_count, 1'b0};
       end
 
-      // Write a held close as its idle control word stated it
+      // Write a held close as its control word stated or failed it
       if (close_held) begin
         data_valid_now = held_data_valid;
         close_now = 1'b1;
@@ -273,7 +275,8 @@
             spacing_now = 1'b1;
           end
 
-          // Write the close that the previous idle control word held
+          // Write what the previous control word held
+          // dip4_fail_written tells whether that word failed DIP-4.
           if (close_held) begin
             data_valid_now = held_data_valid;
             data_now = pack_data_next;
@@ -282,44 +285,57 @@
             close_vbytes_now = held_vbytes;
             close_error_now = held_error;
             burst_error_now = held_burst_error;
+            held_fail_now = dip4_fail_written;
           end
 
           // Close the previous burst with its last packed word
-          // The held copy takes the close that the control word states. It is
-          // loaded whatever DIP-4 says, to keep the check off its inputs, and
-          // used only after a good idle control word.
           if (burst_open) begin
             held_data_valid_next = pack_held_next | (pack_count_next != 2'd0);
-            held_eop_next = eops != 2'b00;
-            held_error_next = eops == 2'b01;
-            if (eops == 2'b00) begin
-              held_vbytes_next = 3'd0;
-            end else if (eops == 2'b11) begin
-              held_vbytes_next = {pack_count_next, 1'b0} - 3'd1;
-            end else begin
+            if (control_fail) begin
+              held_eop_next = 1'b1;
+              held_error_next = 1'b1;
               held_vbytes_next = {pack_count_next, 1'b0};
+            end else begin
+              held_eop_next = eops != 2'b00;
+              held_error_next = eops == 2'b01;
+              if (eops == 2'b00) begin
+                held_vbytes_next = 3'd0;
+              end else if (eops == 2'b11) begin
+                held_vbytes_next = {pack_count_next, 1'b0} - 3'd1;
+              end else begin
+                held_vbytes_next = {pack_count_next, 1'b0};
+              end
             end
-            held_burst_error_next = size_break | block_break;
+            held_burst_error_next = format_break;
 
             data_valid_now = held_data_valid_next;
             data_now = pack_data_next;
             close_now = 1'b1;
+            close_eop_now = held_eop_next;
+            close_error_now = held_error_next;
+            close_vbytes_now = held_vbytes_next;
             burst_error_now = format_break;
-            if (control_fail) begin
-              close_eop_now = 1'b1;
-              close_error_now = 1'b1;
-              close_vbytes_now = {pack_count_next, 1'b0};
-            end else begin
-              close_eop_now = held_eop_next;
-              close_error_now = held_error_next;
-              close_vbytes_now = held_vbytes_next;
-            end
           end
 
-          // Hold the close at a good idle control word
-          // The next control word writes it, so that the open after an idle pair
-          // shares its entry instead of taking one of its own.
-          if (burst_open & ~control_fail & ~word[15]) begin
+          // Hold a failure that has nothing to write with
+          // The first failed control word after a good one, with no burst open
+          // and nothing held, holds an empty close that carries its failure.
+          // The buffer ignores a close with no burst active.
+          if (control_fail & ~burst_open & ~close_held & ~dip4_fail_written) begin
+            held_data_valid_next = 1'b0;
+            held_eop_next = 1'b0;
+            held_error_next = 1'b0;
+            held_vbytes_next = 3'd0;
+            held_burst_error_next = 1'b0;
+          end
+
+          // Hold the close at an idle or failed control word
+          // The next control word writes it, so that the open after the pair
+          // shares its entry instead of taking one of its own. A failure is
+          // held too, since a failed pair after a short burst would otherwise
+          // add an entry that the write side has no time for.
+          if ((burst_open & (control_fail | ~word[15]))
+              | (control_fail & ~close_held & ~dip4_fail_written)) begin
             close_held_next = 1'b1;
             data_valid_now = 1'b0;
             close_now = 1'b0;
@@ -414,11 +430,12 @@
     end
   end
 
-  // Skip the entry of a failed control word that follows a failed one
-  // Nothing opens between the two, so the buffer has marked every open packet
-  // at the first one's entry. Without the skip, failed idle pairs back to back
-  // write an entry every lane cycle, twice what the write FIFO retires.
-  assign dip4_entry_now = dip4_fail_now & (~dip4_fail_written | lock_lost);
+  // Write a lock loss at once
+  // A failed control word writes its failure with the next control word's
+  // entry, or with the close that it writes itself. One that follows a failed
+  // one writes none of its own, since nothing opens between the two and the
+  // buffer marks every open packet at the first one's entry.
+  assign dip4_entry_now = lock_lost;
 
   // Remember a written failure until a good control word
   always_ff @(posedge clk or negedge rst_n) begin
@@ -510,7 +527,7 @@
       entry_close <= close_now;
       entry_close_eop <= close_eop_now;
       entry_close_error <= close_error_now;
-      entry_dip4_fail <= dip4_fail_now;
+      entry_dip4_fail <= dip4_fail_now | held_fail_now;
       entry_burst_error <= burst_error_now;
       entry_open <= open_now;
       status_byte_valid <= status_valid_now;
@@ -520,8 +537,18 @@
     end
   end
 
+  // Keep the word of a close that a failed control word holds
+  // The words of the burst dropped after a failed payload control word go
+  // through the pack, so the held close takes its word from the entry
+  // register, which keeps it from the failed word's cycle until the close is
+  // written. The hold comes from registers, off the DIP-4 check's path.
+  always_ff @(posedge clk) begin
+    if (~(close_held & dip4_fail_written)) begin
+      entry_data <= data_now;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    entry_data <= data_now;
     entry_close_vbytes <= close_vbytes_now;
     entry_channel <= channel_now;
     entry_sop <= sop_now;
