diff -ruN a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
--- a/rtl/top/apb_regs.sv	2026-12-28 21:15:58.765720120 +0000
+++ b/rtl/top/apb_regs.sv	2026-12-28 21:15:58.772774205 +0000
@@ -57,7 +57,7 @@
   localparam logic [11:0] OFFSET_LOOKUP_COUNT   = 12'h01C;
   localparam logic [11:0] OFFSET_MISS_COUNT     = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4841_5A01;
+  localparam logic [31:0] ID_VALUE = 32'h4841_5A02;
 
   // Crossing in both directions
   logic         request_toggle;
diff -ruN a/rtl/top/dma_port.sv b/rtl/top/dma_port.sv
--- a/rtl/top/dma_port.sv	2026-12-28 21:15:58.765907104 +0000
+++ b/rtl/top/dma_port.sv	2026-12-28 21:15:58.776418193 +0000
@@ -30,6 +30,7 @@
   output logic                lookup_write,
   output logic                lookup_trusted,
   output logic                lookup_blocked,
+  output logic                lookup_retry,
   output logic                lookup_locked,
   output logic [EPOCH_W-1:0]  lookup_epoch,
   input  logic                lookup_take,
@@ -40,6 +41,15 @@
   output logic [IFACE_W-1:0]  route_iface,
   output logic                route_parity,
 
+  // In-flight limit check
+  input  logic [2:0]               limit_near,
+  input  logic [1:0]               pending_valid,
+  input  logic [1:0][IFACE_W-1:0]  pending_iface,
+  output logic                     limit_valid,
+  input  logic                     other_valid,
+  input  logic [IFACE_W-1:0]       other_iface,
+  output logic                     refuse_event,
+
   // Response from the merge
   input  logic                merge_valid,
   output logic                merge_ready,
@@ -145,10 +155,12 @@
   // A request may wait here for queue space, but its state and epoch are taken from
   // the table in the cycle after its handshake and travel with it.
 
-  localparam int VERDICT_W = 2 + EPOCH_W;
+  localparam int VERDICT_W = 3 + EPOCH_W;
 
+  logic                 check_valid;
   logic                 check_trusted;
   logic                 check_blocked;
+  logic                 check_refused;
   logic                 check_locked;
   logic [VERDICT_W-1:0] check_verdict;
   logic [VERDICT_W-1:0] entry_verdict;
@@ -162,7 +174,30 @@
 
   assign check_blocked = (check_state == TDISP_ERROR) || (check_trusted && check_state != TDISP_RUN);
   assign check_locked  = (check_state == TDISP_LOCKED) || (check_state == TDISP_RUN);
-  assign check_verdict = {check_blocked, check_locked, check_epoch};
+  assign check_verdict = {check_refused, check_blocked, check_locked, check_epoch};
+
+  // In-flight limit
+  // A routing could take the current-epoch count past 4,095 when count + ahead + 1
+  // exceeds 4,095. ahead counts this interface's routings that the counter has not
+  // yet taken (both route_valid registers) and the other port's request of this
+  // interface in this cycle unless it is BLOCKED, whatever its own outcome, so the
+  // two checks never wait for each other. limit_near is {count >= 4,092, count[1:0]}.
+  logic [1:0] pending_hit;
+  logic       other_hit;
+  logic [1:0] ahead;
+  logic       entry_wait;
+
+  assign check_valid = entry_fresh || skid_fresh;
+  assign limit_valid = check_valid && !check_blocked;
+
+  for (genvar j = 0; j < 2; j++) begin : g_pending
+    assign pending_hit[j] = pending_valid[j] && pending_iface[j] == check_iface;
+  end
+
+  assign other_hit     = other_valid && other_iface == check_iface;
+  assign ahead         = 2'(pending_hit[0]) + 2'(pending_hit[1]) + 2'(other_hit);
+  assign check_refused = !check_blocked && limit_near[2] &&
+                         ({1'b0, limit_near[1:0]} + {1'b0, ahead} >= 3'd3);
 
   assign entry_verdict = entry_fresh ? check_verdict : entry_held;
   assign skid_verdict  = skid_fresh ? check_verdict : skid_held;
@@ -172,16 +207,30 @@
     skid_held  <= skid_verdict;
   end
 
-  assign lookup_valid = entry_valid;
+  // A fresh request whose interface reads 4,092 or more is offered one cycle
+  // later, with its registered verdict. The refusal then stays off the router's
+  // take path, which ends at the queue entries' clock gate enables.
+  assign entry_wait   = entry_fresh && limit_near[2];
+  assign lookup_valid = entry_valid && !entry_wait;
+  assign lookup_retry = !entry_fresh && entry_held[VERDICT_W-1];
   assign {lookup_iface, lookup_vpn, lookup_tag, lookup_write, lookup_trusted} = entry_request;
-  assign {lookup_blocked, lookup_locked, lookup_epoch} = entry_verdict;
+  assign {lookup_blocked, lookup_locked, lookup_epoch} = entry_verdict[VERDICT_W-2:0];
 
   // In-flight count from the check, by the epoch given there
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       route_valid <= 1'b0;
     end else begin
-      route_valid <= (entry_fresh || skid_fresh) && !check_blocked;
+      route_valid <= check_valid && !check_blocked && !check_refused;
+    end
+  end
+
+  // Refusal event for ERR_FLAGS[0]
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refuse_event <= 1'b0;
+    end else begin
+      refuse_event <= check_valid && check_refused;
     end
   end
 
diff -ruN a/rtl/top/hazel_atc.sv b/rtl/top/hazel_atc.sv
--- a/rtl/top/hazel_atc.sv	2026-12-28 21:15:58.765960023 +0000
+++ b/rtl/top/hazel_atc.sv	2026-12-28 21:16:46.744213953 +0000
@@ -5,7 +5,7 @@
 module hazel_atc
   import atc_pkg::*;
 #(
-  // Extra spine stations per bus. The hit latency allows LOOKUP_STAGES plus RESPONSE_STAGES of 2 at most.
+  // Extra spine stations per bus. The hit latency allows LOOKUP_STAGES plus RESPONSE_STAGES of 1 at most.
   parameter int LOOKUP_STAGES   = 0,
   parameter int RESPONSE_STAGES = 0,
   parameter int WALK_STAGES     = 0
@@ -83,7 +83,7 @@
   output logic [1:0]  tdisp_status,
   output logic        tdisp_done_valid,
   input  logic        tdisp_done_ready,
-  output logic [5:0]  tdisp_done_iface,
+  output logic [63:0] tdisp_done_mask,
 
   // APB4
   input  logic        pclk,
@@ -159,6 +159,7 @@
   logic [1:0]                          lookup_write;
   logic [1:0]                          lookup_trusted;
   logic [1:0]                          lookup_blocked;
+  logic [1:0]                          lookup_retry;
   logic [1:0]                          lookup_locked;
   logic [1:0][EPOCH_W-1:0]             lookup_epoch;
   logic [1:0]                          lookup_take;
@@ -171,6 +172,13 @@
   logic [1:0][IFACE_W-1:0]             local_iface;
   logic [1:0][EPOCH_W-1:0]             local_epoch;
   logic [1:0]                          local_pop;
+  logic [1:0]                          local_retry;
+
+  // In-flight limit check
+  logic [1:0][2:0]                     limit_near;
+  logic [1:0]                          limit_valid;
+  logic [1:0]                          refuse_event;
+  logic                                overflow_flag;
 
   // Merge and response check
   logic [1:0]                          merge_valid;
@@ -334,6 +342,7 @@
     .lookup_write   (lookup_write[0]),
     .lookup_trusted (lookup_trusted[0]),
     .lookup_blocked (lookup_blocked[0]),
+    .lookup_retry   (lookup_retry[0]),
     .lookup_locked  (lookup_locked[0]),
     .lookup_epoch   (lookup_epoch[0]),
     .lookup_take    (lookup_take[0]),
@@ -341,6 +350,13 @@
     .route_valid    (route_valid[0]),
     .route_iface    (route_iface[0]),
     .route_parity   (route_parity[0]),
+    .limit_near     (limit_near[0]),
+    .pending_valid  (route_valid),
+    .pending_iface  (route_iface),
+    .limit_valid    (limit_valid[0]),
+    .other_valid    (limit_valid[1]),
+    .other_iface    (check_iface[1]),
+    .refuse_event   (refuse_event[0]),
     .merge_valid    (merge_valid[0]),
     .merge_ready    (merge_ready[0]),
     .merge_tag      (merge_tag[0]),
@@ -393,6 +409,7 @@
     .lookup_write   (lookup_write[1]),
     .lookup_trusted (lookup_trusted[1]),
     .lookup_blocked (lookup_blocked[1]),
+    .lookup_retry   (lookup_retry[1]),
     .lookup_locked  (lookup_locked[1]),
     .lookup_epoch   (lookup_epoch[1]),
     .lookup_take    (lookup_take[1]),
@@ -400,6 +417,13 @@
     .route_valid    (route_valid[1]),
     .route_iface    (route_iface[1]),
     .route_parity   (route_parity[1]),
+    .limit_near     (limit_near[1]),
+    .pending_valid  (route_valid),
+    .pending_iface  (route_iface),
+    .limit_valid    (limit_valid[1]),
+    .other_valid    (limit_valid[0]),
+    .other_iface    (check_iface[0]),
+    .refuse_event   (refuse_event[1]),
     .merge_valid    (merge_valid[1]),
     .merge_ready    (merge_ready[1]),
     .merge_tag      (merge_tag[1]),
@@ -447,6 +471,7 @@
     .lookup_write   (lookup_write),
     .lookup_trusted (lookup_trusted),
     .lookup_blocked (lookup_blocked),
+    .lookup_retry   (lookup_retry),
     .lookup_locked  (lookup_locked),
     .lookup_epoch   (lookup_epoch),
     .lookup_take    (lookup_take),
@@ -455,6 +480,7 @@
     .local_iface    (local_iface),
     .local_epoch    (local_epoch),
     .local_pop      (local_pop),
+    .local_retry    (local_retry),
     .slice_valid    (spine_lkp_valid),
     .slice_port     (spine_lkp_port),
     .slice_tag      (spine_lkp_tag),
@@ -483,6 +509,7 @@
     .local_tag    (local_tag),
     .local_iface  (local_iface),
     .local_epoch  (local_epoch),
+    .local_retry  (local_retry),
     .local_pop    (local_pop),
     .merge_valid  (merge_valid),
     .merge_ready  (merge_ready),
@@ -552,10 +579,15 @@
     .previous_zero  (previous_zero),
     .overflow_event (overflow_event),
     .orphan_event   (orphan_event),
+    .check_iface    (check_iface),
+    .limit_near     (limit_near),
     .read_iface     (read_iface),
     .read_count     (read_count)
   );
 
+  // Refusals join the counters' overflow event on its way to ERR_FLAGS[0]
+  assign overflow_flag = overflow_event || refuse_event[0] || refuse_event[1];
+
   inval_ctrl u_inval_ctrl (
     .clk              (clk),
     .rst_n            (core_rst_n),
@@ -572,7 +604,7 @@
     .done_clear       (done_clear),
     .tdisp_done_valid (tdisp_done_valid),
     .tdisp_done_ready (tdisp_done_ready),
-    .tdisp_done_iface (tdisp_done_iface),
+    .tdisp_done_mask  (tdisp_done_mask),
     .read_iface       (read_iface),
     .read_walked      (read_walked)
   );
@@ -635,7 +667,7 @@
     .err_uncorrectable (spine_err_uncorrectable),
     .err_parity        (spine_err_parity),
     .err_idle_fill     (spine_err_idle_fill),
-    .overflow_event    (overflow_event),
+    .overflow_event    (overflow_flag),
     .orphan_event      (orphan_event),
     .cfg_inject        (spine_inject),
     .read_iface        (read_iface),
diff -ruN a/rtl/top/inflight_ctr.sv b/rtl/top/inflight_ctr.sv
--- a/rtl/top/inflight_ctr.sv	2026-12-28 21:15:58.766045895 +0000
+++ b/rtl/top/inflight_ctr.sv	2026-12-28 21:15:58.777068229 +0000
@@ -36,6 +36,10 @@
   output logic                                overflow_event,
   output logic                                orphan_event,
 
+  // Near-limit read for each port's state check
+  input  logic [1:0][IFACE_W-1:0]             check_iface,
+  output logic [1:0][2:0]                     limit_near,
+
   // Register read, both counters of one interface by epoch parity
   input  logic [IFACE_W-1:0]                  read_iface,
   output logic [1:0][COUNT_W-1:0]             read_count
@@ -213,6 +217,29 @@
     end
   end
 
+  // ==========================================================================
+  // Near-limit read for the state check
+  // ==========================================================================
+
+  // {count >= 4,092, count[1:0]} of each interface's current-epoch counter
+  logic [NUM_IFACES-1:0][2:0] near;
+
+  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_near
+    logic [COUNT_W-1:0] current;
+
+    assign current = epoch_table[i][0] ? count[i][1] : count[i][0];
+    assign near[i] = {&current[COUNT_W-1:2], current[1:0]};
+  end
+
+  for (genvar p = 0; p < 2; p++) begin : g_limit
+    always_comb begin
+      limit_near[p] = '0;
+      for (int i = 0; i < NUM_IFACES; i++) begin
+        limit_near[p] = limit_near[p] | ({3{check_iface[p] == IFACE_W'(i)}} & near[i]);
+      end
+    end
+  end
+
   always_comb begin
     read_count = '0;
     for (int i = 0; i < NUM_IFACES; i++) begin
diff -ruN a/rtl/top/inval_ctrl.sv b/rtl/top/inval_ctrl.sv
--- a/rtl/top/inval_ctrl.sv	2026-12-28 21:15:58.766119505 +0000
+++ b/rtl/top/inval_ctrl.sv	2026-12-28 21:16:46.743496864 +0000
@@ -30,7 +30,7 @@
   // Done report on the TDISP port
   output logic                                 tdisp_done_valid,
   input  logic                                 tdisp_done_ready,
-  output logic [IFACE_W-1:0]                   tdisp_done_iface,
+  output logic [NUM_IFACES-1:0]                tdisp_done_mask,
 
   // Register read
   input  logic [IFACE_W-1:0]                   read_iface,
@@ -119,42 +119,32 @@
   // ==========================================================================
   // Done report output register
   // ==========================================================================
+  // A report carries every interface whose flag is set, one bit each, so the
+  // dones of one cycle leave in one report. The register loads whenever it is
+  // empty or its report is taken; a done of an interface whose bit is in the
+  // register is covered by that report.
 
-  logic                valid;
-  logic [IFACE_W-1:0]  first_iface;
+  logic  valid;
+  logic  load;
 
-  always_comb begin
-    logic found;
-    first_iface = '0;
-    found       = 1'b0;
-    for (int i = 0; i < NUM_IFACES; i++) begin
-      if (report[i] && !found) begin
-        first_iface = IFACE_W'(i);
-        found       = 1'b1;
-      end
-    end
-  end
+  assign load = !valid || tdisp_done_ready;
 
-  // One report at a time, with one flag per interface, so reports never queue up.
-  // A done of the interface already in the output register is covered by that report.
   for (genvar i = 0; i < NUM_IFACES; i++) begin : g_taken
-    assign report_taken[i] = !valid && report[i] && first_iface == IFACE_W'(i);
-    assign report_held[i]  = valid && tdisp_done_iface == IFACE_W'(i);
+    assign report_taken[i] = load && report[i];
+    assign report_held[i]  = valid && tdisp_done_mask[i];
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= 1'b0;
-    end else if (!valid) begin
+    end else if (load) begin
       valid <= report != '0;
-    end else if (tdisp_done_ready) begin
-      valid <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!valid) begin
-      tdisp_done_iface <= first_iface;
+    if (load) begin
+      tdisp_done_mask <= report;
     end
   end
 
diff -ruN a/rtl/top/req_router.sv b/rtl/top/req_router.sv
--- a/rtl/top/req_router.sv	2026-12-28 21:15:58.766159370 +0000
+++ b/rtl/top/req_router.sv	2026-12-28 21:15:58.777243596 +0000
@@ -17,12 +17,14 @@
   input  logic [1:0]                          lookup_write,
   input  logic [1:0]                          lookup_trusted,
   input  logic [1:0]                          lookup_blocked,
+  input  logic [1:0]                          lookup_retry,
   input  logic [1:0]                          lookup_locked,
   input  logic [1:0][EPOCH_W-1:0]             lookup_epoch,
   output logic [1:0]                          lookup_take,
 
-  // Local answers for blocked requests
+  // Local answers: BLOCKED, or RETRY at the in-flight limit
   output logic [1:0]                          local_valid,
+  output logic [1:0]                          local_retry,
   output logic [1:0][TAG_W-1:0]               local_tag,
   output logic [1:0][IFACE_W-1:0]             local_iface,
   output logic [1:0][EPOCH_W-1:0]             local_epoch,
@@ -64,6 +66,7 @@
   logic [1:0][NUM_SLICES-1:0]               queue_full;
   logic [1:0][NUM_SLICES-1:0][ROUTE_W-1:0]  queue_head;
   logic [1:0]                               local_push;
+  logic [1:0]                               local_answer;
   logic [1:0]                               local_full;
   logic [1:0][LOCAL_W-1:0]                  local_head;
 
@@ -71,16 +74,18 @@
 
     assign target[p] = slice_of(lookup_iface[p], lookup_vpn[p]);
 
-    assign space[p]       = lookup_blocked[p] ? !local_full[p] : !queue_full[p][target[p]];
+    // A BLOCKED request and one refused at the in-flight limit are both answered locally
+    assign local_answer[p] = lookup_blocked[p] || lookup_retry[p];
+    assign space[p]       = local_answer[p] ? !local_full[p] : !queue_full[p][target[p]];
     assign lookup_take[p] = lookup_valid[p] && space[p];
-    assign local_push[p]  = lookup_take[p] && lookup_blocked[p];
+    assign local_push[p]  = lookup_take[p] && local_answer[p];
 
     assign route_entry[p] = {lookup_tag[p], lookup_iface[p], lookup_vpn[p], lookup_epoch[p],
                              lookup_trusted[p], lookup_write[p], lookup_locked[p]};
 
     for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
 
-      assign queue_push[p][s] = lookup_take[p] && !lookup_blocked[p] && target[p] == 2'(s);
+      assign queue_push[p][s] = lookup_take[p] && !local_answer[p] && target[p] == 2'(s);
 
       spine_fifo #(
         .WIDTH (ROUTE_W),
@@ -91,27 +96,32 @@
         .scan_en    (scan_en),
         .push       (queue_push[p][s]),
         .push_data  (route_entry[p]),
+        .push_status(1'b0),
         .pop        (queue_pop[p][s]),
         .head_valid (queue_valid[p][s]),
         .head_data  (queue_head[p][s]),
+        .head_status(),
         .full       (queue_full[p][s])
       );
 
     end
 
-    // Local answer queue
+    // Local answer queue, with the answer's status bit beside each entry
     spine_fifo #(
-      .WIDTH (LOCAL_W),
-      .DEPTH (LOCAL_QUEUE_DEPTH)
+      .WIDTH  (LOCAL_W),
+      .DEPTH  (LOCAL_QUEUE_DEPTH),
+      .STATUS (1'b1)
     ) u_local (
       .clk        (clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .push       (local_push[p]),
       .push_data  ({lookup_tag[p], lookup_iface[p], lookup_epoch[p]}),
+      .push_status(lookup_retry[p]),
       .pop        (local_pop[p]),
       .head_valid (local_valid[p]),
       .head_data  (local_head[p]),
+      .head_status(local_retry[p]),
       .full       (local_full[p])
     );
 
diff -ruN a/rtl/top/rsp_merge.sv b/rtl/top/rsp_merge.sv
--- a/rtl/top/rsp_merge.sv	2026-12-28 21:15:58.766236088 +0000
+++ b/rtl/top/rsp_merge.sv	2026-12-28 21:15:58.777406802 +0000
@@ -24,6 +24,7 @@
   input  logic [1:0][TAG_W-1:0]                local_tag,
   input  logic [1:0][IFACE_W-1:0]              local_iface,
   input  logic [1:0][EPOCH_W-1:0]              local_epoch,
+  input  logic [1:0]                           local_retry,
   output logic [1:0]                           local_pop,
 
   // Merged responses to the ports
@@ -67,9 +68,11 @@
         .scan_en    (scan_en),
         .push       (slice_valid[s] && slice_port[s] == 1'(p)),
         .push_data  (slice_response[s]),
+        .push_status(1'b0),
         .pop        (buffer_pop[p][s]),
         .head_valid (buffer_valid[p][s]),
         .head_data  (buffer_head[p][s]),
+        .head_status(),
         .full       ()
       );
 
@@ -102,8 +105,9 @@
 
     assign request = {local_valid[p], buffer_valid[p]};
 
+    // A local answer is BLOCKED, or RETRY for a request refused at the in-flight limit
     assign source[LOCAL] = {local_tag[p], {PPN_W{1'b0}}, local_iface[p],
-                            local_epoch[p], STATUS_BLOCKED};
+                            local_epoch[p], local_retry[p] ? STATUS_RETRY : STATUS_BLOCKED};
 
     for (genvar s = 0; s < NUM_SLICES; s++) begin : g_source
       assign source[s] = buffer_head[p][s];
diff -ruN a/rtl/top/spine_fifo.sv b/rtl/top/spine_fifo.sv
--- a/rtl/top/spine_fifo.sv	2026-12-28 21:15:58.766308198 +0000
+++ b/rtl/top/spine_fifo.sv	2026-12-28 21:15:58.777564492 +0000
@@ -3,8 +3,10 @@
 // ============================================================================
 
 module spine_fifo #(
-  parameter int WIDTH = 8,
-  parameter int DEPTH = 4
+  parameter int WIDTH  = 8,
+  parameter int DEPTH  = 4,
+  // One status bit beside each entry, on the entry's own clock
+  parameter bit STATUS = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -12,10 +14,12 @@
 
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
+  input  logic             push_status,
   input  logic             pop,
 
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
+  output logic             head_status,
   output logic             full
 );
 
@@ -30,6 +34,7 @@
   logic [COUNT_W-1:0]          count;
   logic [COUNT_W-1:0]          count_next;
   logic [DEPTH-1:0][WIDTH-1:0] entries;
+  logic [DEPTH-1:0]            statuses;
 
   // ==========================================================================
   // Pointers and occupancy
@@ -86,6 +91,19 @@
 
     assign entries[i] = entry_data;
 
+    // The status bit is written by the same gated clock as its entry
+    if (STATUS) begin : g_status
+      logic entry_status;
+
+      always_ff @(posedge entry_clk) begin
+        entry_status <= push_status;
+      end
+
+      assign statuses[i] = entry_status;
+    end else begin : g_no_status
+      assign statuses[i] = 1'b0;
+    end
+
   end
 
   // Head select
@@ -96,4 +114,6 @@
     end
   end
 
+  assign head_status = (read_pointer & statuses) != '0;
+
 endmodule
diff -ruN a/rtl/top/walk_arb.sv b/rtl/top/walk_arb.sv
--- a/rtl/top/walk_arb.sv	2026-12-28 21:15:58.766517195 +0000
+++ b/rtl/top/walk_arb.sv	2026-12-28 21:15:58.777713265 +0000
@@ -70,9 +70,11 @@
       .scan_en    (scan_en),
       .push       (miss_valid[s]),
       .push_data  ({miss_entry[s], miss_iface[s], miss_vpn[s], miss_trusted[s], miss_write[s]}),
+      .push_status(1'b0),
       .pop        (queue_pop[s]),
       .head_valid (queue_valid[s]),
       .head_data  (queue_head[s]),
+      .head_status(),
       .full       ()
     );
 
