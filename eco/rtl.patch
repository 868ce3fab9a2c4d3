diff -ruN a/rtl/ozona_deskew.sv b/rtl/ozona_deskew.sv
--- a/rtl/ozona_deskew.sv	2026-12-21 03:09:43.627637308 +0000
+++ b/rtl/ozona_deskew.sv	2026-12-21 03:09:33.596402660 +0000
@@ -75,6 +75,8 @@
     .queue_flush  (queue_flush)
   );
 
+  logic [2:0] queue_overflow;
+
   // Per trio: writer, register file, event queue, row reader. Trio 0's sync phase gives the
   // packet's fine position; the other trios' queues leave it out, since only their sync rows
   // matter.
@@ -139,7 +141,8 @@
       .flush      (queue_flush),
       .pop_count  (pop_count),
       .head_valid (head_valid),
-      .head_entry (head_entry)
+      .head_entry (head_entry),
+      .overflow   (queue_overflow[trio])
     );
 
     assign push_entry = push_event[$bits(deskew_event_t)-1 -: WIDTH];
@@ -186,5 +189,6 @@
   assign deskew_status.out_of_range = out_of_range;
   assign deskew_status.align_error = align_error;
   assign deskew_status.delay = status_delay;
+  assign deskew_status.queue_overflow = queue_overflow;
 
 endmodule
diff -ruN a/rtl/ozona_event_queue.sv b/rtl/ozona_event_queue.sv
--- a/rtl/ozona_event_queue.sv	2026-12-21 03:09:43.627770728 +0000
+++ b/rtl/ozona_event_queue.sv	2026-12-21 03:09:38.286321043 +0000
@@ -18,7 +18,8 @@
   input  logic                  flush,
   input  logic [1:0]            pop_count,
   output logic [1:0]            head_valid,
-  output logic [1:0][WIDTH-1:0] head_entry
+  output logic [1:0][WIDTH-1:0] head_entry,
+  output logic                  overflow
 );
 
   localparam int INDEX_BITS = $clog2(DEPTH);
@@ -45,16 +46,25 @@
     end
   end
 
-  // A full queue drops the newest entry, and the packets it belongs to are then lost. The
-  // shortest packets back to back put about 57 entries in flight at the largest delay of 100
-  // rows, and 32 entries lost packets from 60 rows on.
-  queue_not_full: assert property (@(posedge clk_half) disable iff (rst_half) !(push && full))
-    else $error("deskew event queue full, an entry was dropped");
+  // A full queue drops the newest entry, and the packet it belongs to may then be lost or
+  // recorded wrongly. The shortest packets back to back put about 57 entries in flight at the
+  // largest delay of 100 rows, and dense code errors can fill the queue.
+
+  // A one-cycle drop pulse loaded at a clk_qtr edge would be gone before the next one, so the
+  // flag stays set until reset. The register read mux samples it at a clk_qtr edge, a
+  // single-cycle path from clk_half, and needs no clk_qtr copy.
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      overflow <= 1'b0;
+    end else if (push && full) begin
+      overflow <= 1'b1;
+    end
+  end
 
   // Read side. The two heads are clk_qtr registers, loaded for the cycle's read pointer
   // after this cycle's pops. An entry of own cycle k is in the queue from the clk_half edge
-  // in the middle of clk_qtr cycle k + 4, so the heads show it by cycle k + 5, ahead of its
-  // read in cycle k + 6 or later. Entries alternate between two banks, so each head comes
+  // in the middle of clk_qtr cycle k + 5 at the latest, so the heads show it by cycle k + 6,
+  // the cycle of its earliest read. Entries alternate between two banks, so each head comes
   // from one bank.
   logic [INDEX_BITS:0]   next_read;
   logic [INDEX_BITS-1:0] even_index;
diff -ruN a/rtl/ozona_pkg.sv b/rtl/ozona_pkg.sv
--- a/rtl/ozona_pkg.sv	2026-12-21 03:09:43.628287427 +0000
+++ b/rtl/ozona_pkg.sv	2026-12-21 03:09:33.594161737 +0000
@@ -95,6 +95,7 @@
 
   // deskew status
   typedef struct packed {
+    logic [TRIOS-1:0]      queue_overflow;
     logic                  locked;
     logic                  out_of_range;
     logic                  align_error;
diff -ruN a/rtl/ozona_registers.sv b/rtl/ozona_registers.sv
--- a/rtl/ozona_registers.sv	2026-12-21 03:09:43.628691004 +0000
+++ b/rtl/ozona_registers.sv	2026-12-21 03:09:33.597551475 +0000
@@ -44,7 +44,7 @@
 
   import ozona_pkg::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4F5A_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4F5A_0101;
   localparam logic [1:0] BANK_HELD = 2'd3;
 
   // register addresses (word index below 0x80)
@@ -379,6 +379,7 @@
         base_data[24] = deskew_status.locked;
         base_data[25] = out_of_range;
         base_data[26] = align_error;
+        base_data[29:27] = deskew_status.queue_overflow;
       end
       INDEX_ACQ_QUIET: base_data[7:0] = acq_quiet;
       INDEX_TRIG_CTRL: base_data[2:0] = {trig_sequence, trig_rearm, trig_enable};
