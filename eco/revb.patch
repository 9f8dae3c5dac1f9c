Revision B RTL: equal maxima advance both windows, and the sticky overflow status

diff -ruN a/kmb_regs.sv b/kmb_regs.sv
--- a/kmb_regs.sv
+++ b/kmb_regs.sv
@@ -23,7 +23,9 @@
   input  logic        status_busy,
   input  logic        status_halted,
   input  logic [15:0] done_gray,
-  input  logic        core_reset
+  input  logic        core_reset,
+  input  logic        overflow_request,
+  output logic        overflow_acknowledge
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4B4D_4201;
@@ -43,6 +45,8 @@
   logic        ctrl_irq_enable_next;
   logic        status_done;
   logic        status_done_next;
+  logic        status_overflow;
+  logic        status_overflow_next;
   logic [15:0] done_count;
   logic [15:0] done_seen;
   logic [15:0] done_new;
@@ -105,20 +109,30 @@
   // Let a new completion win over a write of one in the same cycle
   assign status_done_next = chunk_event | (status_done & ~(status_write_strobe & ahb_hwdata[2]));
 
+  // Hold an overflow while the request is up, and clear it on a write of one after that
+  assign status_overflow_next = overflow_request | (status_overflow & ~(status_write_strobe & ahb_hwdata[3]));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ctrl_halt <= 1'b0;
       ctrl_irq_enable <= 1'b0;
       status_done <= 1'b0;
+      status_overflow <= 1'b0;
       irq <= 1'b0;
     end else begin
       ctrl_halt <= ctrl_halt_next;
       ctrl_irq_enable <= ctrl_irq_enable_next;
       status_done <= status_done_next;
-      irq <= status_done_next & ctrl_irq_enable_next;
+      status_overflow <= status_overflow_next;
+      irq <= (status_done_next & ctrl_irq_enable_next) | status_overflow_next;
     end
   end
 
+  // Return the acknowledge from a spare flop, which has no reset
+  always_ff @(posedge clk) begin
+    overflow_acknowledge <= overflow_request;
+  end
+
   // Count completed chunks
   kmb_clock_gate u_chunks_gate (
     .clk     (clk),
@@ -151,6 +165,12 @@
     if (read_chunks) begin
       ahb_hrdata[15:0] = chunks;
     end
+
+    // OR the overflow bit onto the finished read bus, as the metal change does
+    ahb_hrdata[3] = ahb_hrdata[3] | (status_read_select & status_overflow);
+
+    // OR the overflow bit onto the finished read bus, as the metal change does
+    ahb_hrdata[3] = ahb_hrdata[3] | (status_read_select & status_overflow);
   end
 
 endmodule
diff -ruN a/kmb_revb_tie.sv b/kmb_revb_tie.sv
--- a/kmb_revb_tie.sv
+++ b/kmb_revb_tie.sv
@@ -4,9 +4,9 @@
   output logic tie
 );
 
-  // Kept tie-low cell: the revision B metal change moves this net to a spare tie-high
-  TIELOx1_ASAP7_75t_R u_tie (
-    .L (tie)
+  // Revision B: the enable net is driven by a spare tie-high cell
+  TIEHIx1_ASAP7_75t_R u_tie (
+    .H (tie)
   );
 
 endmodule
diff -ruN a/kmb_status.sv b/kmb_status.sv
--- a/kmb_status.sv
+++ b/kmb_status.sv
@@ -12,7 +12,11 @@
   output logic        status_halted,
 
   output logic [15:0] done_gray,
-  output logic        reset_flag
+  output logic        reset_flag,
+
+  input  logic        overflow_event,
+  output logic        overflow_request,
+  input  logic        overflow_acknowledge
 );
 
   // The core holds at most 22 chunks: a partition's compaction holds the
@@ -31,17 +35,23 @@
   logic [15:0]            done_count;
   logic [15:0]            done_count_next;
   logic [FLAG_CYCLES-1:0] reset_history;
+  logic                   overflow_request_next;
 
   // Count chunks between their first ingest beat and their last egress beat
   assign held_next = held + HELD_BITS'(chunk_start) - HELD_BITS'(chunk_done);
 
+  // Raise the overflow request on any overflow and drop it on the acknowledge
+  assign overflow_request_next = overflow_event | (overflow_request & ~overflow_acknowledge);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held <= '0;
+      overflow_request <= 1'b0;
       status_busy <= 1'b0;
       status_halted <= 1'b0;
     end else begin
       held <= held_next;
+      overflow_request <= overflow_request_next;
       status_busy <= held_next != '0;
       status_halted <= halted;
     end
diff -ruN a/kmb_top.sv b/kmb_top.sv
--- a/kmb_top.sv
+++ b/kmb_top.sv
@@ -50,10 +50,7 @@
   logic                              chunk_start;
   logic                              chunk_done;
 
-  // Keep the overflow net for the revision B metal change
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic                   overflow_event;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic [3:0]                        bcast_valid;
   logic [3:0]                        bcast_last;
@@ -78,6 +75,10 @@
   logic [15:0]                       fabric_done_gray;
   logic                              core_reset_flag;
   logic                              fabric_core_reset;
+  logic                              core_overflow_request;
+  logic                              fabric_overflow_request;
+  logic                              fabric_overflow_acknowledge;
+  logic                              core_overflow_acknowledge;
 
   // Synchronize the core reset
   kmb_reset_sync #(
@@ -233,15 +234,18 @@
 
   // Core side of status
   kmb_status u_status (
-    .clk               (core_clk),
-    .rst_n             (rst_n),
-    .chunk_start       (chunk_start),
-    .chunk_done        (chunk_done),
-    .halted            (halted),
-    .status_busy       (core_busy),
-    .status_halted     (core_halted),
-    .done_gray         (core_done_gray),
-    .reset_flag        (core_reset_flag)
+    .clk                  (core_clk),
+    .rst_n                (rst_n),
+    .chunk_start          (chunk_start),
+    .chunk_done           (chunk_done),
+    .halted               (halted),
+    .status_busy          (core_busy),
+    .status_halted        (core_halted),
+    .done_gray            (core_done_gray),
+    .reset_flag           (core_reset_flag),
+    .overflow_event       (overflow_event),
+    .overflow_request     (core_overflow_request),
+    .overflow_acknowledge (core_overflow_acknowledge)
   );
 
   // Cross the halt control into the core, through the core's reset too,
@@ -289,27 +293,50 @@
     .q     (fabric_core_reset)
   );
 
+  // Cross the overflow request and its acknowledge, four-phase
+  kmb_sync #(
+    .WIDTH      (1),
+    .RESETTABLE (1'b0)
+  ) u_sync_overflow_request (
+    .clk   (fabric_clk),
+    .rst_n (fabric_rst_n),
+    .d     (core_overflow_request),
+    .q     (fabric_overflow_request)
+  );
+
+  kmb_sync #(
+    .WIDTH      (1),
+    .RESETTABLE (1'b0)
+  ) u_sync_overflow_acknowledge (
+    .clk   (core_clk),
+    .rst_n (rst_n),
+    .d     (fabric_overflow_acknowledge),
+    .q     (core_overflow_acknowledge)
+  );
+
   // Register file
   kmb_regs u_regs (
-    .clk               (fabric_clk),
-    .rst_n             (fabric_rst_n),
-    .scan_en           (scan_en),
-    .ahb_hsel          (ahb_hsel),
-    .ahb_haddr         (ahb_haddr),
-    .ahb_htrans        (ahb_htrans),
-    .ahb_hwrite        (ahb_hwrite),
-    .ahb_hsize         (ahb_hsize),
-    .ahb_hwdata        (ahb_hwdata),
-    .ahb_hready        (ahb_hready),
-    .ahb_hreadyout     (ahb_hreadyout),
-    .ahb_hresp         (ahb_hresp),
-    .ahb_hrdata        (ahb_hrdata),
-    .irq               (irq),
-    .ctrl_halt         (ctrl_halt),
-    .status_busy       (fabric_busy),
-    .status_halted     (fabric_halted),
-    .done_gray         (fabric_done_gray),
-    .core_reset        (fabric_core_reset)
+    .clk                  (fabric_clk),
+    .rst_n                (fabric_rst_n),
+    .scan_en              (scan_en),
+    .ahb_hsel             (ahb_hsel),
+    .ahb_haddr            (ahb_haddr),
+    .ahb_htrans           (ahb_htrans),
+    .ahb_hwrite           (ahb_hwrite),
+    .ahb_hsize            (ahb_hsize),
+    .ahb_hwdata           (ahb_hwdata),
+    .ahb_hready           (ahb_hready),
+    .ahb_hreadyout        (ahb_hreadyout),
+    .ahb_hresp            (ahb_hresp),
+    .ahb_hrdata           (ahb_hrdata),
+    .irq                  (irq),
+    .ctrl_halt            (ctrl_halt),
+    .status_busy          (fabric_busy),
+    .status_halted        (fabric_halted),
+    .done_gray            (fabric_done_gray),
+    .core_reset           (fabric_core_reset),
+    .overflow_request     (fabric_overflow_request),
+    .overflow_acknowledge (fabric_overflow_acknowledge)
   );
 
 endmodule
