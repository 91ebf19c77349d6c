diff -ruN a/rtl/fru.v b/rtl/fru.v
--- a/rtl/fru.v
+++ b/rtl/fru.v
@@ -147,6 +147,7 @@
   wire         owner_hold;
   wire         owner_honour;
   wire [11:0]  owner_bucket;
+  wire         owner_mismatch;
   wire         lookup_busy;
   wire         lookup_active;
   wire         packet_entered;
@@ -165,6 +166,7 @@
   wire         scan_active;
   wire [8:0]   scan_row;
   wire         drain_active;
+  wire         failure_pending;
 
   // page freeing
   wire         free_drop_valid;
@@ -194,6 +196,8 @@
   wire [6*E-1:0] window_tail;
   wire [6*E-1:0] window_head;
   wire [6*E-1:0] window_free;
+  wire [5:0]     spare_engine;
+  wire [5:0]     effective_spare;
 
   // grants and descriptors
   wire         grant_valid;
@@ -255,6 +259,7 @@
   wire         nolive_drop_live;
   wire         nolive_drop_retained;
   wire         hold_event;
+  wire         failover_mismatch;
   wire [3:0]   failover_state;
   wire [8:0]   hold_count;
 
@@ -313,6 +318,7 @@
     .owner_hold       (owner_hold),
     .owner_honour     (owner_honour),
     .owner_bucket     (owner_bucket),
+    .owner_mismatch   (owner_mismatch),
     .lookup_busy      (lookup_busy),
     .lookup_active    (lookup_active),
     .table_ready      (table_ready),
@@ -437,8 +443,10 @@
     .owner_engine      (owner_engine),
     .owner_hold        (owner_hold),
     .owner_honour      (owner_honour),
+    .owner_mismatch    (owner_mismatch),
     .drain_active      (drain_active),
     .scan_active       (scan_active),
+    .failure_pending   (failure_pending),
     .owner_bucket      (owner_bucket),
     .egress_room       (egress_room),
     .eg_valid          (eg_valid),
@@ -451,6 +459,7 @@
     .eg_replay         (eg_replay),
     .engine_failed     (engine_failed),
     .any_live          (any_live),
+    .effective_spare   (effective_spare),
     .window_room       (window_room),
     .window_tail       (window_tail),
     .grant_valid       (grant_valid),
@@ -502,6 +511,7 @@
     .engine_failed       (engine_failed),
     .any_live            (any_live),
     .miss_count          (miss_count),
+    .effective_spare     (effective_spare),
     .table_request       (table_request),
     .table_write         (table_write),
     .table_row           (table_row),
@@ -514,6 +524,7 @@
     .scan_active         (scan_active),
     .scan_row            (scan_row),
     .drain_active        (drain_active),
+    .failure_pending     (failure_pending),
     .lookup_busy         (lookup_busy),
     .lookup_active       (lookup_active),
     .hold_in_flight      (hold_in_flight),
@@ -558,6 +569,7 @@
     .restore_done_event  (restore_done_event),
     .nolive_drop_event   (nolive_drop_retained),
     .hold_event          (hold_event),
+    .mismatch_event      (failover_mismatch),
     .failover_state      (failover_state),
     .hold_count          (hold_count)
   );
@@ -591,6 +603,7 @@
     .irq                  (irq),
     .hb_enable            (hb_enable),
     .hb_interval          (hb_interval),
+    .spare_engine         (spare_engine),
     .core_ready           (table_ready),
     .oversize_event       (oversize_event),
     .nolive_drop_live     (nolive_drop_live),
@@ -603,6 +616,8 @@
     .hold_event           (hold_event),
     .failed_event         (failed_event),
     .restore_done_event   (restore_done_event),
+    .lookup_mismatch      (owner_mismatch),
+    .failover_mismatch    (failover_mismatch),
     .engine_failed        (engine_failed),
     .miss_count           (miss_count),
     .window_tail          (window_tail),
@@ -617,6 +632,13 @@
     .restore_request_engine (restore_request_engine)
   );
 
+  fru_spare #(.ENGINES(E)) u_spare (
+    .clk             (clk),
+    .engine_failed   (engine_failed),
+    .spare_engine    (spare_engine),
+    .effective_spare (effective_spare)
+  );
+
   fru_telemetry u_telemetry (
     .clk       (clk),
     .tel_s_in  (tel_s_in),
diff -ruN a/rtl/fru_egress.v b/rtl/fru_egress.v
--- a/rtl/fru_egress.v
+++ b/rtl/fru_egress.v
@@ -24,8 +24,10 @@
   input  wire [5:0]           owner_engine,
   input  wire                 owner_hold,
   input  wire                 owner_honour,
+  input  wire                 owner_mismatch,
   input  wire                 drain_active,
   input  wire                 scan_active,
+  input  wire                 failure_pending,
   input  wire [11:0]          owner_bucket,
   output reg                  egress_room,
 
@@ -42,6 +44,7 @@
   // engine state
   input  wire [ENGINES-1:0]   engine_failed,
   input  wire                 any_live,
+  input  wire [5:0]           effective_spare,
   input  wire [ENGINES-1:0]   window_room,
   input  wire [6*ENGINES-1:0] window_tail,
 
@@ -105,6 +108,7 @@
   reg          s5_last;
   reg          s5_hold;
   reg          s5_owner_failed;
+  reg          s5_mismatch;
   reg          flagged_entered;
   reg          s5_honour;
   reg  [5:0]   s5_engine;
@@ -137,8 +141,11 @@
   wire owner_clk;
   fru_clock_gate u_owner_gate (.clk(clk), .enable(owner_valid), .scan_en(scan_en), .gated_clk(owner_clk));
 
+  // A packet whose entry fails its parity check goes to the effective spare.
+  // That engine is failed only while no engine is live, so its liveness is
+  // taken from any_live and the steering stays off the owner's liveness mux.
   always @(posedge owner_clk) begin
-    s5_engine <= owner_engine;
+    s5_engine <= owner_mismatch ? effective_spare : owner_engine;
     s5_bucket <= owner_bucket;
   end
 
@@ -147,10 +154,12 @@
       s5_hold         <= 1'b0;
       s5_honour       <= 1'b0;
       s5_owner_failed <= 1'b0;
+      s5_mismatch     <= 1'b0;
     end else begin
       s5_hold         <= owner_valid && owner_hold;
       s5_honour       <= owner_valid && owner_honour;
-      s5_owner_failed <= owner_valid && failed_wide[owner_engine];
+      s5_owner_failed <= owner_valid && (owner_mismatch ? !any_live : failed_wide[owner_engine]);
+      s5_mismatch     <= owner_mismatch;
     end
   end
 
@@ -158,9 +167,12 @@
   // cycle is missed here; such a packet entered before the failure, and the
   // FIFO head judges liveness again in any case.
   // A draining flag counts while the drain is active, or during the scan when
-  // the row was behind the scan pointer or in its bypass at the read
+  // the row was behind the scan pointer or in its bypass at the read.
+  // A mismatch counts as a set flag from the cycle after a failure is marked
+  // until the drain ends, because the entry's real owner may be the one failed.
   wire s5_draining = s5_hold && (drain_active || (scan_active && s5_honour));
-  wire s5_flagged  = s5_valid && s5_first && (s5_draining || s5_owner_failed);
+  wire s5_parity_hold  = s5_mismatch && (failure_pending || drain_active);
+  wire s5_flagged  = s5_valid && s5_first && (s5_draining || s5_parity_hold || s5_owner_failed);
 
   // ==========================================================================
   // Egress FIFO
diff -ruN a/rtl/fru_failover.v b/rtl/fru_failover.v
--- a/rtl/fru_failover.v
+++ b/rtl/fru_failover.v
@@ -23,6 +23,7 @@
   output wire [ENGINES-1:0]   engine_failed,
   output wire                 any_live,
   output wire [2*ENGINES-1:0] miss_count,
+  input  wire [5:0]           effective_spare,
 
   // bucket table port
   output wire                 table_request,
@@ -37,6 +38,7 @@
   output wire                 scan_active,
   output wire [8:0]           scan_row,
   output reg                  drain_active,
+  output wire                 failure_pending,
   input  wire                 lookup_busy,
   input  wire                 lookup_active,
   input  wire                 hold_in_flight,
@@ -91,6 +93,7 @@
   output wire                 restore_done_event,
   output wire                 nolive_drop_event,
   output wire                 hold_event,
+  output wire                 mismatch_event,
   output wire [3:0]           failover_state,
   output wire [8:0]           hold_count
 );
@@ -285,8 +288,6 @@
     end
   end
 
-  wire failure_pending;
-
   // ==========================================================================
   // Remap scan
   // ==========================================================================
@@ -316,46 +317,62 @@
 
   assign queue_pop = scan_start;
 
-  // next live engine at or after the round-robin pointer
-  wire [E-1:0] live_at_or_above;
-  wire         upper_found;
-  wire [5:0]   upper_index;
-  wire         lower_found;
-  wire [5:0]   lower_index;
+  // Next live engine at or after the round-robin pointer. Engine e stands at
+  // bit 2e + parity(e) of the searched vectors, so bit 0 of the place found
+  // is the parity that the remap byte needs, with no stage after the search.
+  wire [2*E-1:0] live_at_or_above;
+  wire [2*E-1:0] live_spread;
+  wire           upper_found;
+  wire [6:0]     upper_place;
+  wire           lower_found;
+  wire [6:0]     lower_place;
 
   generate
     for (e = 0; e < E; e = e + 1) begin : g_round_robin
-      assign live_at_or_above[e] = scan_live[e] && (e >= round_robin);
+      localparam [5:0] ID  = e;
+      localparam       ODD = ^ID;
+      assign live_at_or_above[2*e+ODD]   = scan_live[e] && (e >= round_robin);
+      assign live_at_or_above[2*e+1-ODD] = 1'b0;
+      assign live_spread[2*e+ODD]        = scan_live[e];
+      assign live_spread[2*e+1-ODD]      = 1'b0;
     end
   endgenerate
 
-  fru_find_first #(.WIDTH(E), .INDEX(6)) u_upper_first (
+  fru_find_first #(.WIDTH(2*E), .INDEX(7)) u_upper_first (
     .bits  (live_at_or_above),
     .found (upper_found),
-    .index (upper_index)
+    .index (upper_place)
   );
 
-  fru_find_first #(.WIDTH(E), .INDEX(6)) u_lower_first (
-    .bits  (scan_live),
+  fru_find_first #(.WIDTH(2*E), .INDEX(7)) u_lower_first (
+    .bits  (live_spread),
     .found (lower_found),
-    .index (lower_index)
+    .index (lower_place)
   );
 
-  wire [5:0]  target_engine = upper_found ? upper_index : lower_index;
+  wire [6:0]  target_place  = upper_found ? upper_place : lower_place;
+  wire [5:0]  target_engine = target_place[6:1];
+  wire        target_parity = target_place[0];
   wire [5:0]  target_next   = (target_engine == LAST_ENGINE) ? 6'd0 : target_engine + 6'd1;
 
-  // buckets of the failed engine in the working row
+  // buckets of the failed engine in the working row, and entries that fail
+  // their parity check, which are given the spare in the same way
   wire [15:0] byte_match;
+  wire [15:0] byte_mismatch;
   wire        match_found;
   wire [3:0]  match_index;
 
   genvar i;
   generate
     for (i = 0; i < 16; i = i + 1) begin : g_match
-      assign byte_match[i] = (work_data[8*i+5:8*i] == scan_engine) && lower_found;
+      assign byte_mismatch[i] = ^work_data[8*i+7:8*i];
+      assign byte_match[i]    = ((work_data[8*i+5:8*i] == scan_engine) && lower_found) || byte_mismatch[i];
     end
   endgenerate
 
+  wire spare_here    = byte_mismatch[match_index];
+  wire scan_mismatch = (scan_state == SCAN_MATCH) && (byte_mismatch != 16'd0);
+
   // buckets still to remap in the working row
   reg  [15:0] match_mask;
   wire [15:0] match_onehot;
@@ -382,14 +399,6 @@
     end
   end
 
-  // stale draining flags are cleared when the scan starts without a drain
-  wire [127:0] flag_clear;
-  generate
-    for (i = 0; i < 16; i = i + 1) begin : g_flag_clear
-      assign flag_clear[8*i+7:8*i] = 8'hbf;
-    end
-  endgenerate
-
   always @(posedge clk) begin
     if (reset) begin
       scan_state <= SCAN_IDLE;
@@ -430,7 +439,7 @@
       round_robin <= 6'd0;
     end else if (scan_start) begin
       round_robin <= (queue_head == LAST_ENGINE) ? 6'd0 : queue_head + 6'd1;
-    end else if ((scan_state == SCAN_MODIFY) && match_found) begin
+    end else if ((scan_state == SCAN_MODIFY) && match_found && !spare_here) begin
       round_robin <= target_next;
     end
   end
@@ -445,15 +454,27 @@
   wire work_clk;
   fru_clock_gate u_work_gate (.clk(clk), .enable(work_load), .scan_en(scan_en), .gated_clk(work_clk));
 
+  // Parity is made here rather than at the table's write port, because the
+  // lookup also takes this register through the bypass and checks it.
+  wire [7:0] remap_byte  = {!target_parity, 1'b1, target_engine};
+  wire [7:0] spare_byte  = {~^effective_spare, 1'b1, effective_spare};
+  wire [7:0] modify_byte = spare_here ? spare_byte : remap_byte;
+
   generate
     for (i = 0; i < 16; i = i + 1) begin : g_work
       wire remap_here = (scan_state == SCAN_MODIFY) && (match_index == i);
-      wire [7:0] read_byte = table_read_data[8*i+7:8*i] & (scan_fresh ? flag_clear[8*i+7:8*i] : 8'hff);
+      wire [7:0] read_byte = table_read_data[8*i+7:8*i];
+
+      // Stale draining flags are cleared when the scan starts without a
+      // drain. Bit 7 follows the flag, so a bad entry stays bad.
+      wire       clear_flag = scan_fresh && read_byte[6];
+      wire [7:0] kept_byte  = {read_byte[7] ^ clear_flag, read_byte[6] && !clear_flag, read_byte[5:0]};
+
       always @(posedge work_clk) begin
         if (scan_state == SCAN_DATA) begin
-          work_data[8*i+7:8*i] <= read_byte;
+          work_data[8*i+7:8*i] <= kept_byte;
         end else if (remap_here) begin
-          work_data[8*i+7:8*i] <= {2'b01, target_engine};
+          work_data[8*i+7:8*i] <= modify_byte;
         end
       end
     end
@@ -622,6 +643,7 @@
   reg  [5:0]  ret_engine;
   reg  [31:0] ret_desc;
   reg  [5:0]  ret_owner;
+  reg  [1:0]  ret_flags;
 
   // The walked window's pointers are taken one cycle late; a settled window
   // with its free pointer at its head cannot change in that cycle
@@ -638,7 +660,12 @@
     walk_free    <= window_free[6*ret_engine +: 6];
     walk_settled <= settled_wide[ret_engine];
   end
-  wire        owner_failed = failed_wide[ret_owner];
+
+  // A mismatching owner read takes the spare, which is failed only while no
+  // engine is live. The check waits for the decide state, since the table's
+  // data cycle has no room for it.
+  wire        owner_mismatch = ^{ret_flags, ret_owner};
+  wire        owner_failed   = owner_mismatch ? !any_live : failed_wide[ret_owner];
 
   wire        abortable = (ret_state == RET_LOAD) || (ret_state == RET_CHECK) || (ret_state == RET_DESC) || (ret_state == RET_DESC_DATA) ||
                           (ret_state == RET_OWNER) || (ret_state == RET_OWNER_DATA) || (ret_state == RET_DECIDE) ||
@@ -708,14 +735,21 @@
     ret_desc <= ret_walk ? desc_read_data : hold_read_data;
   end
 
-  wire [5:0] owner_entry = table_read_data[8*ret_desc[23:20] +: 6];
+  wire [7:0] owner_entry = table_read_data[8*ret_desc[23:20] +: 8];
 
   always @(posedge clk) begin
     if (ret_state == RET_OWNER_DATA) begin
-      ret_owner <= owner_entry;
+      ret_owner <= owner_entry[5:0];
+      ret_flags <= owner_entry[7:6];
+    end else if ((ret_state == RET_DECIDE) && owner_mismatch) begin
+      ret_owner <= effective_spare;
     end
   end
 
+  wire walk_mismatch = (ret_state == RET_DECIDE) && owner_mismatch;
+
+  assign mismatch_event = scan_mismatch || walk_mismatch;
+
   assign desc_read_valid  = (ret_state == RET_DESC) && !failure_pending;
   assign desc_read_engine = ret_engine;
   assign desc_read_slot   = walk_head[4:0];
diff -ruN a/rtl/fru_lookup.v b/rtl/fru_lookup.v
--- a/rtl/fru_lookup.v
+++ b/rtl/fru_lookup.v
@@ -20,6 +20,7 @@
   output reg          owner_hold,
   output reg          owner_honour,
   output reg  [11:0]  owner_bucket,
+  output wire         owner_mismatch,
   output wire         lookup_busy,
   output wire         lookup_active,
 
@@ -106,12 +107,28 @@
   reg  [5:0]   init_base;
   wire [127:0] init_data;
 
+  // Parity of byte i for every row base, worked out at elaboration. Taken
+  // from init_base alone, it stays off the adders' path into the table.
+  function [63:0] init_parities;
+    input integer offset;
+    integer base;
+    integer engine;
+    begin
+      init_parities = 64'd0;
+      for (base = 0; base < ENGINES; base = base + 1) begin
+        engine = (base + offset) % ENGINES;
+        init_parities[base] = ^engine;
+      end
+    end
+  endfunction
+
   generate
     for (i = 0; i < 16; i = i + 1) begin : g_init
+      localparam [63:0] PARITIES = init_parities(i);
       wire [5:0] sum   = init_base + i;
       wire [5:0] once  = (sum >= ENGINE_COUNT) ? sum - ENGINE_COUNT : sum;
       wire [5:0] twice = (once >= ENGINE_COUNT) ? once - ENGINE_COUNT : once;
-      assign init_data[8*i+7:8*i] = {2'b00, twice};
+      assign init_data[8*i+7:8*i] = {PARITIES[init_base], 1'b0, twice};
     end
   endgenerate
 
@@ -191,7 +208,7 @@
   end
 
   // ==========================================================================
-  // Data cycle: byte select and remap bypass only
+  // Data cycle: byte select and remap bypass only, parity checked a cycle later
   // ==========================================================================
 
   reg        data_valid;
@@ -215,9 +232,9 @@
   end
 
   wire       bypass_hit  = bypass_valid && (bypass_row == data_bucket[11:4]);
-  wire [6:0] table_byte  = table_read_data[8*data_bucket[3:0] +: 7];
-  wire [6:0] bypass_byte = bypass_data[8*data_bucket[3:0] +: 7];
-  wire [6:0] entry       = bypass_hit ? bypass_byte : table_byte;
+  wire [7:0] table_byte  = table_read_data[8*data_bucket[3:0] +: 8];
+  wire [7:0] bypass_byte = bypass_data[8*data_bucket[3:0] +: 8];
+  wire [7:0] entry       = bypass_hit ? bypass_byte : table_byte;
   wire       honour      = bypass_hit || data_behind;
 
   always @(posedge clk) begin
@@ -241,11 +258,17 @@
   wire owner_clk;
   fru_clock_gate u_owner_gate (.clk(clk), .enable(data_valid), .scan_en(scan_en), .gated_clk(owner_clk));
 
+  reg owner_parity;
+
   always @(posedge owner_clk) begin
     owner_engine <= entry[5:0];
+    owner_parity <= entry[7];
     owner_bucket <= data_bucket;
   end
 
+  // owner_hold is the entry's bit 6 while owner_valid is set
+  assign owner_mismatch = owner_valid && (^{owner_parity, owner_hold, owner_engine});
+
   assign lookup_busy   = data_valid || owner_hold;
   assign lookup_active = lookup_valid || read_valid || data_valid || owner_valid;
 
diff -ruN a/rtl/fru_regs.v b/rtl/fru_regs.v
--- a/rtl/fru_regs.v
+++ b/rtl/fru_regs.v
@@ -43,6 +43,7 @@
   // configuration
   output wire                 hb_enable,
   output wire [23:0]          hb_interval,
+  output wire [5:0]           spare_engine,
   input  wire                 core_ready,
 
   // events
@@ -57,6 +58,8 @@
   input  wire                 hold_event,
   input  wire                 failed_event,
   input  wire                 restore_done_event,
+  input  wire                 lookup_mismatch,
+  input  wire                 failover_mismatch,
 
   // state
   input  wire [ENGINES-1:0]   engine_failed,
@@ -75,6 +78,7 @@
 
   localparam E          = ENGINES;
   localparam [5:0] ENGINE_COUNT = ENGINES[5:0];
+  localparam [5:0] LAST_ENGINE  = ENGINES[5:0] - 6'd1;
   localparam MACROS     = (E + 7) / 8;
   localparam FIFO_DEPTH = 16;
 
@@ -101,6 +105,7 @@
   localparam [9:0] WORD_ACK_DROP    = 10'h00f;
   localparam [9:0] WORD_REPLAY      = 10'h010;
   localparam [9:0] WORD_HOLD        = 10'h011;
+  localparam [9:0] WORD_SPARE       = 10'h020;
 
   // ==========================================================================
   // AXI domain: channels
@@ -127,7 +132,8 @@
   reg         read_request;
   reg         hb_enable_q;
   reg  [23:0] hb_interval_q;
-  reg  [5:0]  irq_enable;
+  reg  [5:0]  spare_engine_q;
+  reg  [6:0]  irq_enable;
   reg         irq_q;
 
   // core side, read here as levels
@@ -136,7 +142,7 @@
   reg         write_error;
   reg         read_error;
   reg  [31:0] read_value;
-  reg  [5:0]  status;
+  reg  [6:0]  status;
 
   wire        axi_idle_reset = axi_reset || !port_reset_axi_n;
   wire        read_done;
@@ -145,7 +151,9 @@
   wire        ar_take = axi_arvalid && ar_ready_q;
 
   // write decode
-  wire        write_axi_rw = (aw_word == WORD_CONTROL) || (aw_word == WORD_HB_INTERVAL) || (aw_word == WORD_IRQ_ENABLE);
+  wire        write_axi_rw = (aw_word == WORD_CONTROL) || (aw_word == WORD_HB_INTERVAL) || (aw_word == WORD_IRQ_ENABLE) ||
+                             (aw_word == WORD_SPARE);
+  wire        spare_bad    = (aw_word == WORD_SPARE) && w_strb[0] && (w_data[5:0] >= ENGINE_COUNT);
   wire        write_core   = (aw_word == WORD_STATUS) || (aw_word == WORD_RESTORE);
   wire        write_start  = aw_full && w_full && !b_valid && !write_busy;
   wire        write_local  = write_start && (!write_core || !core_ready);
@@ -231,7 +239,7 @@
     if (axi_reset) begin
       b_resp <= 2'd0;
     end else if (write_local) begin
-      b_resp <= write_axi_rw ? 2'd0 : 2'd2;
+      b_resp <= (write_axi_rw && !spare_bad) ? 2'd0 : 2'd2;
     end else if (write_back) begin
       b_resp <= write_error ? 2'd2 : 2'd0;
     end
@@ -259,9 +267,17 @@
 
   always @(posedge clk_axi) begin
     if (axi_reset) begin
-      irq_enable <= 6'd0;
+      spare_engine_q <= LAST_ENGINE;
+    end else if (write_local && (aw_word == WORD_SPARE) && w_strb[0] && !spare_bad) begin
+      spare_engine_q <= w_data[5:0];
+    end
+  end
+
+  always @(posedge clk_axi) begin
+    if (axi_reset) begin
+      irq_enable <= 7'd0;
     end else if (write_local && (aw_word == WORD_IRQ_ENABLE) && w_strb[0]) begin
-      irq_enable <= w_data[5:0];
+      irq_enable <= w_data[6:0];
     end
   end
 
@@ -269,17 +285,18 @@
     if (axi_reset) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= (status & irq_enable) != 6'd0;
+      irq_q <= (status & irq_enable) != 7'd0;
     end
   end
 
-  assign hb_enable   = hb_enable_q;
-  assign hb_interval = hb_interval_q;
-  assign irq         = irq_q;
+  assign hb_enable    = hb_enable_q;
+  assign hb_interval  = hb_interval_q;
+  assign spare_engine = spare_engine_q;
+  assign irq          = irq_q;
 
   // read decode
   wire        read_axi  = (ar_word == WORD_ID) || (ar_word == WORD_PARAMS) || (ar_word == WORD_CONTROL) ||
-                          (ar_word == WORD_HB_INTERVAL) || (ar_word == WORD_IRQ_ENABLE);
+                          (ar_word == WORD_HB_INTERVAL) || (ar_word == WORD_IRQ_ENABLE) || (ar_word == WORD_SPARE);
   wire        read_core_word;
   wire        read_start  = ar_full && !r_valid && !read_busy;
   wire        read_local  = read_start && (!read_core_word || !core_ready);
@@ -295,7 +312,8 @@
       WORD_PARAMS:      local_value = {8'd0, FIFO_DEPTH[7:0], 4'd0, MACROS[3:0], E[7:0]};
       WORD_CONTROL:     local_value = {31'd0, hb_enable_q};
       WORD_HB_INTERVAL: local_value = {8'd0, hb_interval_q};
-      WORD_IRQ_ENABLE:  local_value = {26'd0, irq_enable};
+      WORD_IRQ_ENABLE:  local_value = {25'd0, irq_enable};
+      WORD_SPARE:       local_value = {26'd0, spare_engine_q};
       default:          local_value = 32'd0;
     endcase
   end
@@ -393,6 +411,8 @@
   reg         hold_event_q;
   reg         failed_event_q;
   reg         restore_done_event_q;
+  reg         lookup_mismatch_q;
+  reg         failover_mismatch_q;
 
   always @(posedge clk) begin
     if (core_reset) begin
@@ -406,6 +426,8 @@
       hold_event_q           <= 1'b0;
       failed_event_q         <= 1'b0;
       restore_done_event_q   <= 1'b0;
+      lookup_mismatch_q      <= 1'b0;
+      failover_mismatch_q    <= 1'b0;
     end else begin
       oversize_event_q       <= oversize_event;
       nolive_drop_live_q     <= nolive_drop_live;
@@ -417,6 +439,8 @@
       hold_event_q           <= hold_event;
       failed_event_q         <= failed_event;
       restore_done_event_q   <= restore_done_event;
+      lookup_mismatch_q      <= lookup_mismatch;
+      failover_mismatch_q    <= failover_mismatch;
     end
   end
 
@@ -431,13 +455,14 @@
   wire        status_write = write_new && (aw_word == WORD_STATUS) && w_strb[0];
   wire        restore_write = write_new && (aw_word == WORD_RESTORE);
   wire        restore_bad = restore_pending || (w_data[5:0] >= ENGINE_COUNT);
-  wire [5:0]  status_clear = status_write ? w_data[5:0] : 6'd0;
-  wire [5:0]  status_set = {restore_done_event_q, ack_drop_count_q != 2'd0, bad_message_count_q != 2'd0,
+  wire [6:0]  status_clear = status_write ? w_data[6:0] : 7'd0;
+  wire [6:0]  status_set = {lookup_mismatch_q || failover_mismatch_q, restore_done_event_q,
+                            ack_drop_count_q != 2'd0, bad_message_count_q != 2'd0,
                             nolive_drop_live_q || nolive_drop_retained_q, oversize_event_q, failed_event_q};
 
   always @(posedge clk) begin
     if (core_reset) begin
-      status <= 6'd0;
+      status <= 7'd0;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -578,7 +603,7 @@
   always @(*) begin
     core_known = 1'b1;
     case (core_word)
-      WORD_STATUS:      core_value = {26'd0, status};
+      WORD_STATUS:      core_value = {25'd0, status};
       WORD_FAILED_LO:   core_value = failed_wide[31:0];
       WORD_FAILED_HI:   core_value = failed_wide[63:32];
       WORD_RESTORE:     core_value = {restore_pending, 25'd0, restore_pending_engine};
diff -ruN a/rtl/fru_spare.v b/rtl/fru_spare.v
--- a/rtl/fru_spare.v
+++ b/rtl/fru_spare.v
@@ -0,0 +1,66 @@
+// ============================================================================
+// fru_spare.v
+// Effective spare engine for parity mismatches
+// ============================================================================
+
+module fru_spare #(
+  parameter ENGINES = 28
+) (
+  input  wire               clk,
+  input  wire [ENGINES-1:0] engine_failed,
+  input  wire [5:0]         spare_engine,
+  output reg  [5:0]         effective_spare
+);
+
+  localparam E = ENGINES;
+
+  genvar e;
+
+  // The threshold is kept in flops, because SPARE_ENGINE changes only on a
+  // register write, and the compare in series with the search missed the
+  // period in synthesis by about 100 ps.
+  reg  [E-1:0] at_or_above;
+
+  generate
+    for (e = 0; e < E; e = e + 1) begin : g_above
+      always @(posedge clk) begin
+        at_or_above[e] <= (e >= spare_engine);
+      end
+    end
+  endgenerate
+
+  // first live engine at or after SPARE_ENGINE, cyclically
+  wire [E-1:0] live = ~engine_failed;
+  wire [E-1:0] live_at_or_above = live & at_or_above;
+  wire         upper_found;
+  wire [5:0]   upper_index;
+  wire         lower_found;
+  wire [5:0]   lower_index;
+
+  fru_find_first #(.WIDTH(E), .INDEX(6)) u_upper_first (
+    .bits  (live_at_or_above),
+    .found (upper_found),
+    .index (upper_index)
+  );
+
+  fru_find_first #(.WIDTH(E), .INDEX(6)) u_lower_first (
+    .bits  (live),
+    .found (lower_found),
+    .index (lower_index)
+  );
+
+  // Taken again in every cycle, so a failure or a restore shows one cycle
+  // later and a register write two. With no engine live it names
+  // SPARE_ENGINE, which is failed, and the packet is dropped like any other
+  // with a failed owner.
+  always @(posedge clk) begin
+    if (upper_found) begin
+      effective_spare <= upper_index;
+    end else if (lower_found) begin
+      effective_spare <= lower_index;
+    end else begin
+      effective_spare <= spare_engine;
+    end
+  end
+
+endmodule
