Revision B RTL: equal maxima advance both windows, and the sticky overflow status

diff -ruN a/kmb_regs.sv b/kmb_regs.sv
--- a/kmb_regs.sv	2026-12-23 03:19:40.184367320 +0000
+++ b/kmb_regs.sv	2026-12-23 03:19:40.348244321 +0000
@@ -23,7 +23,9 @@
   input  logic        status_busy,
   input  logic        status_halted,
   input  logic        chunk_request,
-  output logic        chunk_acknowledge
+  output logic        chunk_acknowledge,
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
   logic        chunk_event;
   logic        chunks_clk;
   logic [15:0] chunks;
@@ -87,22 +91,32 @@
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
       chunk_acknowledge <= 1'b0;
       irq <= 1'b0;
     end else begin
       ctrl_halt <= ctrl_halt_next;
       ctrl_irq_enable <= ctrl_irq_enable_next;
       status_done <= status_done_next;
+      status_overflow <= status_overflow_next;
       chunk_acknowledge <= chunk_request;
-      irq <= status_done_next & ctrl_irq_enable_next;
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
@@ -135,6 +149,9 @@
     if (read_chunks) begin
       ahb_hrdata[15:0] = chunks;
     end
+
+    // OR the overflow bit onto the finished read bus, as the metal change does
+    ahb_hrdata[3] = ahb_hrdata[3] | (status_read_select & status_overflow);
   end
 
 endmodule
diff -ruN a/kmb_revb_tie.sv b/kmb_revb_tie.sv
--- a/kmb_revb_tie.sv	2026-12-23 03:19:40.184451668 +0000
+++ b/kmb_revb_tie.sv	2026-12-23 03:19:40.344694635 +0000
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
--- a/kmb_status.sv	2026-12-23 03:19:40.184625013 +0000
+++ b/kmb_status.sv	2026-12-23 03:19:40.346856940 +0000
@@ -12,7 +12,11 @@
   output logic status_halted,
 
   output logic chunk_request,
-  input  logic chunk_acknowledge
+  input  logic chunk_acknowledge,
+
+  input  logic overflow_event,
+  output logic overflow_request,
+  input  logic overflow_acknowledge
 );
 
   localparam int COUNT_BITS = 4;
@@ -24,6 +28,7 @@
   logic [COUNT_BITS-1:0] pending_next;
   logic                  launch;
   logic                  request_next;
+  logic                  overflow_request_next;
 
   // Count chunks between their first ingest beat and their last egress beat
   always_comb begin
@@ -56,18 +61,23 @@
     end
   end
 
+  // Raise the overflow request on any overflow and drop it on the acknowledge
+  assign overflow_request_next = overflow_event | (overflow_request & ~overflow_acknowledge);
+
   // Hold the crossing levels in flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held <= '0;
       pending <= '0;
       chunk_request <= 1'b0;
+      overflow_request <= 1'b0;
       status_busy <= 1'b0;
       status_halted <= 1'b0;
     end else begin
       held <= held_next;
       pending <= pending_next;
       chunk_request <= request_next;
+      overflow_request <= overflow_request_next;
       status_busy <= held_next != '0;
       status_halted <= halted;
     end
diff -ruN a/kmb_sync.sv b/kmb_sync.sv
--- a/kmb_sync.sv	2026-12-23 03:19:40.184664678 +0000
+++ b/kmb_sync.sv	2026-12-23 03:19:40.345406550 +0000
@@ -2,7 +2,8 @@
 
 module kmb_sync #(
   parameter int WIDTH = 1,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter bit RESETTABLE = 1'b1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,11 +14,25 @@
   logic [WIDTH-1:0] sync_stage1;
   logic [WIDTH-1:0] sync_stage2;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      sync_stage1 <= RESET_VALUE;
-      sync_stage2 <= RESET_VALUE;
-    end else begin
+  // Spare flops have no reset, so the revision B stages run through resets
+  if (RESETTABLE) begin : g_reset
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        sync_stage1 <= RESET_VALUE;
+        sync_stage2 <= RESET_VALUE;
+      end else begin
+        sync_stage1 <= d;
+        sync_stage2 <= sync_stage1;
+      end
+    end
+  end else begin : g_free
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic unused_reset;
+    /* verilator lint_on UNUSEDSIGNAL */
+
+    assign unused_reset = rst_n;
+
+    always_ff @(posedge clk) begin
       sync_stage1 <= d;
       sync_stage2 <= sync_stage1;
     end
diff -ruN a/kmb_top.sv b/kmb_top.sv
--- a/kmb_top.sv	2026-12-23 03:19:40.184705464 +0000
+++ b/kmb_top.sv	2026-12-23 03:19:45.097150128 +0000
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
   logic                              fabric_request;
   logic                              fabric_acknowledge;
   logic                              core_acknowledge;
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
-    .chunk_request     (core_request),
-    .chunk_acknowledge (core_acknowledge)
+    .clk                  (core_clk),
+    .rst_n                (rst_n),
+    .chunk_start          (chunk_start),
+    .chunk_done           (chunk_done),
+    .halted               (halted),
+    .status_busy          (core_busy),
+    .status_halted        (core_halted),
+    .chunk_request        (core_request),
+    .chunk_acknowledge    (core_acknowledge),
+    .overflow_event       (overflow_event),
+    .overflow_request     (core_overflow_request),
+    .overflow_acknowledge (core_overflow_acknowledge)
   );
 
   // Cross the halt control into the core
@@ -288,27 +292,50 @@
     .q     (core_acknowledge)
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
-    .chunk_request     (fabric_request),
-    .chunk_acknowledge (fabric_acknowledge)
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
+    .chunk_request        (fabric_request),
+    .chunk_acknowledge    (fabric_acknowledge),
+    .overflow_request     (fabric_overflow_request),
+    .overflow_acknowledge (fabric_overflow_acknowledge)
   );
 
 endmodule
