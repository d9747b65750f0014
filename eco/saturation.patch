diff --git a/rtl/mmse_ahb_regs.sv b/rtl/mmse_ahb_regs.sv
index d4f99ec..a0483f7 100644
--- a/rtl/mmse_ahb_regs.sv
+++ b/rtl/mmse_ahb_regs.sv
@@ -42,7 +42,8 @@ module mmse_ahb_regs
   localparam logic [2:0] LAST_KEPT_INDEX = 3'd6;
 
   localparam logic [3:0] LANES_FIELD = 4'(LANES);
-  localparam logic [31:0] ID_VALUE = {16'h53A7, 8'h00, LANES_FIELD, 4'h0};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h53A7, 8'h00, LANES_FIELD, REVISION};
 
   // Hold the bus with wait states until the synchronised reset has ended, so that
   // an access in the first cycles after fabric_rst_n rises is taken, not lost.
@@ -254,10 +255,14 @@ module mmse_ahb_regs
   logic clear_kept;
   logic clear_framing;
   logic clear_overflow;
+  logic saturated;
+  logic clear_saturated;
+  logic config_applied;
 
   assign clear_kept = write_status & hwdata[0];
   assign clear_framing = write_status & hwdata[1];
   assign clear_overflow = write_status & hwdata[2];
+  assign clear_saturated = write_status & hwdata[3];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -273,6 +278,27 @@ module mmse_ahb_regs
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= (saturated & ~clear_saturated) | (status_update & status_word.saturated_event);
+    end
+  end
+
+  // Take the core's report that its configuration is in effect only once the
+  // handshake of the last word has ended on this side too. Every status word
+  // that arrives after that was loaded after the core took the word.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      config_applied <= 1'b0;
+    end else if (config_load) begin
+      config_applied <= 1'b0;
+    end else if (status_update & ~config_request & ~config_ack_seen) begin
+      config_applied <= status_word.config_settled;
+    end
+  end
+
   // most recent kept group
   logic last_kept_load;
   logic last_kept_clk;
@@ -301,10 +327,12 @@ module mmse_ahb_regs
   // read data
   logic init_busy;
   logic config_pending;
+  logic config_in_effect;
   logic [31:0] read_word;
 
   assign init_busy = init_pending | (config_request & config_data.init);
   assign config_pending = config_dirty | init_pending | config_request;
+  assign config_in_effect = config_applied & ~config_pending & ~needs_config_seen;
 
   always_comb begin
     case (data_index)
@@ -313,7 +341,7 @@ module mmse_ahb_regs
       GROUP_COUNT_INDEX: read_word = {24'd0, group_count};
       SCALE_INDEX: read_word = {22'd0, uv_shift, x_shift, z_shift};
       INIT_DIAG_INDEX: read_word = {17'd0, init_diag};
-      STATUS_INDEX: read_word = {22'd0, config_pending, core_ready & ~needs_config_seen, 5'd0, overflow, framing, kept};
+      STATUS_INDEX: read_word = {21'd0, config_in_effect, config_pending, core_ready & ~needs_config_seen, 4'd0, saturated, overflow, framing, kept};
       LAST_KEPT_INDEX: read_word = {23'd0, last_kept_valid, last_kept_group};
       default: read_word = 32'd0;
     endcase
diff --git a/rtl/mmse_back_subst.sv b/rtl/mmse_back_subst.sv
index 560bceb..a13815c 100644
--- a/rtl/mmse_back_subst.sv
+++ b/rtl/mmse_back_subst.sv
@@ -27,7 +27,8 @@ module mmse_back_subst
   output logic [5:0]   result_write_address,
   output logic [127:0] result_write_data,
   output logic         done,
-  output logic [7:0]   done_group
+  output logic [7:0]   done_group,
+  output logic         saturated
 );
 
   localparam int LANE_VECTORS = VECTORS / LANES;
@@ -382,6 +383,7 @@ module mmse_back_subst
 
   // Lanes
   logic [LANES-1:0][127:0] lane_result;
+  logic [LANES-1:0]        lane_saturated;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     mmse_cmac_lane u_lane (
@@ -399,10 +401,13 @@ module mmse_back_subst
       .slot_coefficient1 (lane_slot[lane].coefficient1),
       .slot_shift        (lane_slot[lane].shift),
       .source_data       (source_data),
-      .result_data       (lane_result[lane])
+      .result_data       (lane_result[lane]),
+      .saturated         (lane_saturated[lane])
     );
   end
 
+  assign saturated = |lane_saturated;
+
   // Pick the lane whose batch ended in the previous slot
   logic         finish;
   logic         finish_pass;
diff --git a/rtl/mmse_cmac_lane.sv b/rtl/mmse_cmac_lane.sv
index 3b1e131..d55d992 100644
--- a/rtl/mmse_cmac_lane.sv
+++ b/rtl/mmse_cmac_lane.sv
@@ -15,7 +15,8 @@ module mmse_cmac_lane (
   input  logic [16:0]  slot_coefficient1,
   input  logic [4:0]   slot_shift,
   input  logic [127:0] source_data,
-  output logic [127:0] result_data
+  output logic [127:0] result_data,
+  output logic         saturated
 );
 
   // Work registers per vector and element: y, then the running sum, then the solution
@@ -29,6 +30,11 @@ module mmse_cmac_lane (
     return value[17] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  // Top bits of an 18-bit sum that does not fit 16 bits
+  function automatic logic clipped(input logic [2:0] top);
+    return top != 3'b000 && top != 3'b111;
+  endfunction
+
   function automatic logic [15:0] saturate_product(input logic [32:0] value);
     if (value[32:15] == {18{value[32]}}) begin
       return value[15:0];
@@ -221,6 +227,7 @@ module mmse_cmac_lane (
   logic signed [32:0] round_total0;
   logic signed [31:0] round_total1;
   logic [17:0]        round_sum;
+  logic               round_sum_clipped;
 
   mmse_clock_gate u_round_gate (
     .clk         (clk),
@@ -248,6 +255,7 @@ module mmse_cmac_lane (
     round_total0 <= total0;
     round_total1 <= total1;
     round_sum <= sum_imaginary ? work_imaginary[sum_vector][sum_row] : work_real[sum_vector][sum_row];
+    round_sum_clipped <= clipped(work_imaginary[sum_vector][sum_row][17:15]);
   end
 
   // Round and saturate
@@ -269,6 +277,22 @@ module mmse_cmac_lane (
   assign result0 = overflow0 ? limit0 : window0;
   assign result1 = overflow1 ? limit1 : window1;
 
+  // Saturation event of the slot. A scaling clips its row sum (the real part
+  // is in round_sum, since a scaling slot is never imaginary) or its result;
+  // a product counts only its full sum, because overflow1 of a product slot
+  // tests one partial product that is never used.
+  logic saturation;
+
+  assign saturation = round_scale ? (overflow0 | overflow1 | clipped(round_sum[17:15]) | round_sum_clipped) : overflow0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= round_valid & saturation;
+    end
+  end
+
   // Accumulate, with the saturated differences formed beside the adder so
   // that the overflow check stays off its carry chain
   logic [17:0] difference;
diff --git a/rtl/mmse_core_link.sv b/rtl/mmse_core_link.sv
index ca72f3e..1adb484 100644
--- a/rtl/mmse_core_link.sv
+++ b/rtl/mmse_core_link.sv
@@ -14,8 +14,10 @@ module mmse_core_link
   output logic       config_received,
   output config_t    config_word,
 
+  input  logic       config_waiting,
   input  logic       core_ready,
   input  logic       kept_event,
+  input  logic       saturated_event,
   input  logic       overflow_event,
   input  logic       framing_event,
   input  logic [7:0] kept_group,
@@ -68,6 +70,9 @@ module mmse_core_link
   logic framing_pending;
   logic overflow_pending;
   logic ready_sent;
+  logic saturated_pending;
+  logic config_settled;
+  logic settled_reported;
   logic status_load;
 
   mmse_sync u_status_ack_sync (
@@ -82,7 +87,14 @@ module mmse_core_link
     .q   (needs_status_seen)
   );
 
-  assign status_load = ~reset & ~status_request & ~status_ack_seen & (kept_pending | framing_pending | overflow_pending | (core_ready != ready_sent) | needs_status_seen);
+  // The word counts as applied only once the configuration handshake is idle
+  // again, so that every status word that reports it was loaded after the
+  // core took the word.
+  assign config_settled = ~config_waiting & ~config_received & ~config_ack & ~config_request_seen;
+
+  assign status_load = ~reset & ~status_request & ~status_ack_seen
+                     & (kept_pending | framing_pending | overflow_pending | saturated_pending
+                        | (core_ready != ready_sent) | (config_settled & ~settled_reported) | needs_status_seen);
 
   // The sent ready level resets to 1, so that the first transfer after a core reset tells the fabric that the core went down.
   always_ff @(posedge clk) begin
@@ -92,12 +104,16 @@ module mmse_core_link
       framing_pending <= 1'b0;
       overflow_pending <= 1'b0;
       ready_sent <= 1'b1;
+      saturated_pending <= 1'b0;
+      settled_reported <= 1'b0;
     end else begin
       status_request <= status_load | (status_request & ~status_ack_seen);
       kept_pending <= (kept_pending & ~status_load) | kept_event;
       framing_pending <= (framing_pending & ~status_load) | framing_event;
       overflow_pending <= (overflow_pending & ~status_load) | overflow_event;
       ready_sent <= status_load ? core_ready : ready_sent;
+      saturated_pending <= (saturated_pending & ~status_load) | saturated_event;
+      settled_reported <= config_settled & (settled_reported | status_load);
     end
   end
 
@@ -127,7 +143,7 @@ module mmse_core_link
   );
 
   always_ff @(posedge status_clk) begin
-    status_data <= {core_ready, kept_pending, framing_pending, overflow_pending, kept_pending, last_kept_group};
+    status_data <= {saturated_pending, config_settled, core_ready, kept_pending, framing_pending, overflow_pending, kept_pending, last_kept_group};
   end
 
 endmodule
diff --git a/rtl/mmse_forward_subst.sv b/rtl/mmse_forward_subst.sv
index 83dff83..c886034 100644
--- a/rtl/mmse_forward_subst.sv
+++ b/rtl/mmse_forward_subst.sv
@@ -27,7 +27,8 @@ module mmse_forward_subst
   output logic [5:0]   result_write_address,
   output logic [127:0] result_write_data,
   output logic         done,
-  output logic [7:0]   done_group
+  output logic [7:0]   done_group,
+  output logic         saturated
 );
 
   localparam int LANE_VECTORS = VECTORS / LANES;
@@ -382,6 +383,7 @@ module mmse_forward_subst
 
   // Lanes
   logic [LANES-1:0][127:0] lane_result;
+  logic [LANES-1:0]        lane_saturated;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     mmse_cmac_lane u_lane (
@@ -399,10 +401,13 @@ module mmse_forward_subst
       .slot_coefficient1 (lane_slot[lane].coefficient1),
       .slot_shift        (lane_slot[lane].shift),
       .source_data       (source_data),
-      .result_data       (lane_result[lane])
+      .result_data       (lane_result[lane]),
+      .saturated         (lane_saturated[lane])
     );
   end
 
+  assign saturated = |lane_saturated;
+
   // Pick the lane whose batch ended in the previous slot
   logic         finish;
   logic         finish_pass;
diff --git a/rtl/mmse_pkg.sv b/rtl/mmse_pkg.sv
index 09bc32d..4752d19 100644
--- a/rtl/mmse_pkg.sv
+++ b/rtl/mmse_pkg.sv
@@ -37,6 +37,8 @@ package mmse_pkg;
 
   // status word carried from the core to the fabric domain
   typedef struct packed {
+    logic       saturated_event;
+    logic       config_settled;
     logic       core_ready;
     logic       kept_event;
     logic       framing_event;
diff --git a/rtl/mmse_sequencer.sv b/rtl/mmse_sequencer.sv
index e31268f..6d2a785 100644
--- a/rtl/mmse_sequencer.sv
+++ b/rtl/mmse_sequencer.sv
@@ -9,6 +9,7 @@ module mmse_sequencer
 
   input  logic        config_received,
   input  config_t     config_word,
+  output logic        config_waiting,
   output logic        core_ready,
   output logic        kept_event,
   output logic        overflow_event,
@@ -122,6 +123,7 @@ module mmse_sequencer
                  | (pending_diag != init_diag);
 
   assign running = (phase == RUN) & ~pending_valid;
+  assign config_waiting = pending_valid | (phase == WAIT_CONFIG);
   assign accept_enable = running;
 
   always_comb begin
diff --git a/rtl/sezana_mmse.sv b/rtl/sezana_mmse.sv
index b4a94e5..29cc94d 100644
--- a/rtl/sezana_mmse.sv
+++ b/rtl/sezana_mmse.sv
@@ -272,6 +272,7 @@ module sezana_mmse
   // Passes finish in the order they start, so the done group numbers are left unread.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0] forward_done_group;
+  logic forward_saturated;
   /* verilator lint_on UNUSEDSIGNAL */
   logic forward_write;
   logic [5:0] forward_write_address;
@@ -302,7 +303,8 @@ module sezana_mmse
     .result_write_address (forward_write_address),
     .result_write_data    (forward_write_data),
     .done                 (forward_done),
-    .done_group           (forward_done_group)
+    .done_group           (forward_done_group),
+    .saturated            (forward_saturated)
   );
 
   // forward results ping-pong
@@ -331,6 +333,7 @@ module sezana_mmse
   logic back_done;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0] back_done_group;
+  logic back_saturated;
   /* verilator lint_on UNUSEDSIGNAL */
   logic back_write;
   logic [5:0] back_write_address;
@@ -361,7 +364,8 @@ module sezana_mmse
     .result_write_address (back_write_address),
     .result_write_data    (back_write_data),
     .done                 (back_done),
-    .done_group           (back_done_group)
+    .done_group           (back_done_group),
+    .saturated            (back_saturated)
   );
 
   // output ping-pong
@@ -415,6 +419,7 @@ module sezana_mmse
   logic core_ready;
   logic kept_event;
   logic overflow_event;
+  logic config_waiting;
   logic [7:0] kept_group;
 
   mmse_sequencer u_sequencer (
@@ -423,6 +428,7 @@ module sezana_mmse
     .scan_en                   (scan_en),
     .config_received           (config_received),
     .config_word               (config_word),
+    .config_waiting            (config_waiting),
     .core_ready                (core_ready),
     .kept_event                (kept_event),
     .overflow_event            (overflow_event),
@@ -501,8 +507,10 @@ module sezana_mmse
     .needs_config         (needs_config),
     .config_received      (config_received),
     .config_word          (config_word),
+    .config_waiting       (config_waiting),
     .core_ready           (core_ready),
     .kept_event           (kept_event),
+    .saturated_event      (forward_saturated | back_saturated),
     .overflow_event       (overflow_event),
     .framing_event        (framing_event),
     .kept_group           (kept_group),
