--- a/rtl/ozona_deskew.sv
+++ b/rtl/ozona_deskew.sv
@@ -21,6 +21,7 @@
   input  logic [57:0]                   qtr_cycle,
   input  ozona_pkg::fe_group_t [2:0]    fe_group,
   input  ozona_pkg::acq_config_t        acq_config,
+  input  logic [2:0]                    queue_clear,
   output ozona_pkg::merge_word_t [8:0]  merge_word,
   output ozona_pkg::merge_start_t       merge_start,
   output logic                          merge_lost,
@@ -92,6 +93,8 @@
     logic [6:0]         ram_raddr;
     logic [63:0]        ram_rdata;
     logic               push;
+    logic               row_high;
+    logic               clear_edge;
     deskew_event_t      push_event;
     logic [WIDTH-1:0]   push_entry;
     logic [1:0]         pop_count;
@@ -114,7 +117,8 @@
       .ram_wmask  (ram_wmask),
       .push_valid (push),
       .push_event (push_event),
-      .row_sync   (row_sync[trio])
+      .row_sync   (row_sync[trio]),
+      .row_high   (row_high)
     );
 
     ozona_deskew_ram u_ram (
@@ -140,11 +144,22 @@
       .rst_qtr    (rst_qtr),
       .flush      (queue_flush),
       .pop_count  (pop_count),
+      .clear      (queue_clear[trio]),
+      .clear_edge (clear_edge),
       .head_valid (head_valid),
       .head_entry (head_entry),
       .overflow   (queue_overflow[trio])
     );
 
+    // The queue takes a clear where clear_edge is high, which is the middle clk_half edge of
+    // a clk_qtr cycle. The half-slot phase restarts with the time base, and after restarts in
+    // two clk_qtr cycles in a row clear_edge is high at one clk_qtr edge, so the check rests
+    // in the cycle after a restart.
+    assign clear_edge = !row_high;
+
+    clear_edge_phase: assert property (@(posedge clk_qtr) disable iff (rst_qtr) restart_qtr || !clear_edge)
+      else $error("event queue clear_edge high at a clk_qtr edge");
+
     assign push_entry = push_event[$bits(deskew_event_t)-1 -: WIDTH];
 
     always_comb begin
--- a/rtl/ozona_deskew_writer.sv
+++ b/rtl/ozona_deskew_writer.sv
@@ -18,7 +18,8 @@
   output logic [63:0]                    ram_wmask,
   output logic                           push_valid,
   output ozona_pkg::deskew_event_t       push_event,
-  output logic                           row_sync
+  output logic                           row_sync,
+  output logic                           row_high
 );
 
   import ozona_pkg::*;
@@ -110,6 +111,7 @@
   assign value = {value_odd, value_even};
   assign code_error = {error_odd, error_even};
   assign base_slot = stage2_high ? low_count : 2'd0;
+  assign row_high = stage2_high;
   assign slot[0] = base_slot;
   assign slot[1] = base_slot + 2'(stage2_word[0]);
 
--- a/rtl/ozona_event_queue.sv
+++ b/rtl/ozona_event_queue.sv
@@ -17,6 +17,8 @@
   input  logic                  rst_qtr,
   input  logic                  flush,
   input  logic [1:0]            pop_count,
+  input  logic                  clear,
+  input  logic                  clear_edge,
   output logic [1:0]            head_valid,
   output logic [1:0][WIDTH-1:0] head_entry,
   output logic                  overflow
@@ -51,13 +53,19 @@
   // largest delay of 100 rows, and dense code errors can fill the queue.
 
   // A one-cycle drop pulse loaded at a clk_qtr edge would be gone before the next one, so the
-  // flag stays set until reset. The register read mux samples it at a clk_qtr edge, a
-  // single-cycle path from clk_half, and needs no clk_qtr copy.
+  // flag stays set until a write of 1 clears it. The register read mux samples it at a clk_qtr
+  // edge, a single-cycle path from clk_half, and needs no clk_qtr copy.
+  //
+  // The clear is a clk_qtr register's output and lasts a whole clk_qtr cycle, which holds two
+  // clk_half edges. It acts only at the middle one, where clear_edge is high, so a drop at
+  // either edge of that cycle sets the flag again and no drop is lost.
   always_ff @(posedge clk_half) begin
     if (rst_half) begin
       overflow <= 1'b0;
     end else if (push && full) begin
       overflow <= 1'b1;
+    end else if (clear && clear_edge) begin
+      overflow <= 1'b0;
     end
   end
 
--- a/rtl/ozona_registers.sv
+++ b/rtl/ozona_registers.sv
@@ -22,6 +22,7 @@
   output ozona_pkg::matcher_config_t [MATCHERS-1:0] matcher_config,
   output ozona_pkg::rec_config_t               rec_config,
   output logic                                 loss_clear,
+  output logic [2:0]                           queue_clear,
   // status
   input  ozona_pkg::deskew_status_t            deskew_status,
   input  ozona_pkg::trig_event_t               trig_event,
@@ -44,7 +45,7 @@
 
   import ozona_pkg::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4F5A_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h4F5A_0102;
   localparam logic [1:0] BANK_HELD = 2'd3;
 
   // register addresses (word index below 0x80)
@@ -256,6 +257,8 @@
   // status registers
   logic        read_trig_info;
   logic        read_overflow;
+  logic        status_write;
+  logic [4:0]  status_clear;
   logic        read_sync_loss;
   logic        read_realign;
 
@@ -264,6 +267,11 @@
   assign read_sync_loss = base_read && (base_index == INDEX_SYNC_LOSS);
   assign read_realign = base_read && (base_index == INDEX_REALIGN);
 
+  // DESKEW_STATUS bits 29:25 are write-1-to-clear. A set in the same cycle wins.
+  assign status_write = base_write && (base_index == INDEX_DESKEW_STATUS);
+  assign status_clear = status_write ? access_data[29:25] : 5'd0;
+  assign queue_clear = status_clear[4:2];
+
   logic        out_of_range;
   logic        align_error;
   logic        info_valid;
@@ -313,9 +321,13 @@
     end else begin
       if (deskew_status.out_of_range) begin
         out_of_range <= 1'b1;
+      end else if (status_clear[0]) begin
+        out_of_range <= 1'b0;
       end
       if (deskew_status.align_error) begin
         align_error <= 1'b1;
+      end else if (status_clear[1]) begin
+        align_error <= 1'b0;
       end
 
       if (read_trig_info) begin
--- a/rtl/ozona_trg.sv
+++ b/rtl/ozona_trg.sv
@@ -143,6 +143,7 @@
   fe_group_t [2:0]       fe_group;
   logic [2:0][7:0]       loss_count;
   logic                  loss_clear;
+  logic [2:0]            queue_clear;
   merge_word_t [8:0]     merge_word;
   merge_start_t          merge_start;
   logic                  merge_lost;
@@ -182,6 +183,7 @@
     .qtr_cycle     (qtr_cycle),
     .fe_group      (fe_group),
     .acq_config    (acq_config),
+    .queue_clear   (queue_clear),
     .merge_word    (merge_word),
     .merge_start   (merge_start),
     .merge_lost    (merge_lost),
@@ -276,6 +278,7 @@
     .matcher_config   (matcher_config),
     .rec_config       (rec_config),
     .loss_clear       (loss_clear),
+    .queue_clear      (queue_clear),
     .deskew_status    (deskew_status),
     .trig_event       (trig_event),
     .trig_disarm      (trig_disarm),
