diff -ruN '--exclude=build' '--exclude=__pycache__' clean/rtl/top/cnr_phase_table.sv patched/rtl/top/cnr_phase_table.sv
--- clean/rtl/top/cnr_phase_table.sv	2026-12-26 15:31:29.267351879 +0000
+++ patched/rtl/top/cnr_phase_table.sv	2026-12-26 15:31:33.933552392 +0000
@@ -17,7 +17,8 @@
   output logic                 ram_write,
   output logic [7:0]           ram_address,
   output logic [63:0]          ram_data,
-  output logic [3:0]           ram_mask
+  output logic [3:0]           ram_mask,
+  output logic                 table_loaded
 );
 
   localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
@@ -197,6 +198,17 @@
     ram_mask <= queue_upper[queue_head] ? 4'b1100 : 4'b0011;
   end
 
+  // Note the first table word completed since reset
+  // The write of lanes 2 and 3 completes a word. A word that reset cuts off
+  // in the queue never reaches the macro and does not count.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      table_loaded <= 1'b0;
+    end else if (ram_write && ram_mask[3]) begin
+      table_loaded <= 1'b1;
+    end
+  end
+
   // Mark each word for its engine as it leaves the read register
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN '--exclude=build' '--exclude=__pycache__' clean/rtl/top/cnr_scheduler.sv patched/rtl/top/cnr_scheduler.sv
--- clean/rtl/top/cnr_scheduler.sv	2026-12-26 15:31:29.267524943 +0000
+++ patched/rtl/top/cnr_scheduler.sv	2026-12-26 15:31:33.932821641 +0000
@@ -14,6 +14,7 @@
   output logic [5*ENGINES-1:0]   job_index,
   output logic                   job_rotate,
   input  logic                   rotator_enable,
+  input  logic                   table_loaded,
   input  logic [2:0]             blocks_written,
   input  logic                   block_read,
   input  logic [1:0]             load_lanes,
@@ -61,7 +62,7 @@
   // Release a pair of jobs in the cycle the engines are ready
   assign job_start  = available & (&job_ready);
   assign job_pass   = pass;
-  assign job_rotate = rotator_enable & (pass == 2'd1);
+  assign job_rotate = rotator_enable & table_loaded & (pass == 2'd1);
   assign index      = step_index(step, ENGINES);
 
   for (genvar engine = 0; engine < ENGINES; engine++) begin : indexes
diff -ruN '--exclude=build' '--exclude=__pycache__' clean/rtl/top/cnr_top.sv patched/rtl/top/cnr_top.sv
--- clean/rtl/top/cnr_top.sv	2026-12-26 15:31:29.267599854 +0000
+++ patched/rtl/top/cnr_top.sv	2026-12-26 15:31:33.932555733 +0000
@@ -40,6 +40,7 @@
   logic                   table_write_upper;
   logic [31:0]            table_write_data;
   logic                   table_write_room;
+  logic                   table_loaded;
 
   logic                   rotated_valid;
   logic [31:0]            rotated_sample;
@@ -192,6 +193,7 @@
     .job_index        (job_index),
     .job_rotate       (job_rotate),
     .rotator_enable   (rotator_enable),
+    .table_loaded     (table_loaded),
     .blocks_written   (blocks_written),
     .block_read       (block_read),
     .load_lanes       (load_lanes),
@@ -306,7 +308,8 @@
     .ram_write          (ram_write),
     .ram_address        (ram_address),
     .ram_data           (ram_data),
-    .ram_mask           (ram_mask)
+    .ram_mask           (ram_mask),
+    .table_loaded       (table_loaded)
   );
 
   cnr_phase_ram u_phase_ram (
