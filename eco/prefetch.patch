diff -ruN a/rtl/fru.v b/rtl/fru.v
--- a/rtl/fru.v
+++ b/rtl/fru.v
@@ -119,6 +119,9 @@
   // page allocation and links
   wire         page_available;
   wire [8:0]   page_number;
+  wire [2:0]   prefetch_held;
+  wire         prefetch_low;
+  wire         prefetch_high;
   wire         page_take;
   wire         link_write_valid;
   wire [8:0]   link_write_page;
@@ -288,6 +291,9 @@
     .lookup_tuple     (lookup_tuple),
     .page_available   (page_available),
     .page_number      (page_number),
+    .prefetch_held    (prefetch_held),
+    .prefetch_low     (prefetch_low),
+    .prefetch_high    (prefetch_high),
     .page_take        (page_take),
     .link_write_valid (link_write_valid),
     .link_write_page  (link_write_page),
@@ -360,7 +366,10 @@
     .free_slot_page      (free_slot_page),
     .free_slot_ready     (free_slot_ready),
     .pages_room          (pages_room),
-    .free_count          (free_count)
+    .free_count          (free_count),
+    .prefetch_held       (prefetch_held),
+    .prefetch_low        (prefetch_low),
+    .prefetch_high       (prefetch_high)
   );
 
   fru_retention u_retention (
diff -ruN a/rtl/fru_ingress.v b/rtl/fru_ingress.v
--- a/rtl/fru_ingress.v
+++ b/rtl/fru_ingress.v
@@ -32,6 +32,9 @@
   // pages and links
   input  wire         page_available,
   input  wire [8:0]   page_number,
+  input  wire [2:0]   prefetch_held,
+  input  wire         prefetch_low,
+  input  wire         prefetch_high,
   output wire         page_take,
   output wire         link_write_valid,
   output wire [8:0]   link_write_page,
@@ -107,17 +110,31 @@
     end
   end
 
-  // in_ready: shortages of pages or hold-queue room, and a restore about to
-  // apply, stop ingress only between packets
+  // in_ready: shortages of pages or hold-queue room, an empty page prefetch
+  // and a restore about to apply stop ingress only between packets
   wire in_packet_next = keep_beat ? !ends : in_packet;
   wire dropping_next  = (keep_beat && cut) || (dropping && !(accept && in_last));
   wire start_next     = !in_packet_next && !dropping_next;
+  wire start_room;
+
+  fru_page_check u_page_check (
+    .pages_room    (pages_room),
+    .prefetch_held (prefetch_held),
+    .prefetch_low  (prefetch_low),
+    .prefetch_high (prefetch_high),
+    .stage_valid   (s1_valid),
+    .stage_beat    (s1_beat[1:0]),
+    .ready         (in_ready),
+    .in_packet     (in_packet),
+    .beat_count    (beat_count[1:0]),
+    .start_room    (start_room)
+  );
 
   always @(posedge clk) begin
     if (!port_reset_n || reset) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= table_ready && egress_room && !table_starved && (!start_next || (pages_room && hold_room && !restore_ready));
+      in_ready <= table_ready && egress_room && !table_starved && (!start_next || (start_room && hold_room && !restore_ready));
     end
   end
 
diff -ruN a/rtl/fru_page_check.v b/rtl/fru_page_check.v
--- a/rtl/fru_page_check.v
+++ b/rtl/fru_page_check.v
@@ -0,0 +1,35 @@
+// ============================================================================
+// fru_page_check.v
+// Prefetched page check for packet starts
+// ============================================================================
+
+module fru_page_check (
+  input  wire       pages_room,
+  input  wire [2:0] prefetch_held,
+  input  wire       prefetch_low,
+  input  wire       prefetch_high,
+  input  wire       stage_valid,
+  input  wire [1:0] stage_beat,
+  input  wire       ready,
+  input  wire       in_packet,
+  input  wire [1:0] beat_count,
+  output wire       start_room
+);
+
+  // Pages that the prefetch can hand out in the next cycle: those held,
+  // those loading now, and one from a search that starts now. A search
+  // starts whenever none is loading and at most two pages are held
+  // (prefetch_low equals the search's pending flag). pages_room keeps a
+  // free page in the bitmap for it.
+  wire       search_now = !prefetch_low && (prefetch_held <= 3'd2);
+  wire [3:0] supply     = {1'b0, prefetch_held} + {3'd0, prefetch_low} + {3'd0, prefetch_high} + {3'd0, search_now};
+
+  // Pages taken before a first beat admitted in the next cycle takes its
+  // own: one in this cycle, and one in the next for a beat admitted now.
+  wire       take_now   = stage_valid && (stage_beat == 2'd0);
+  wire       take_next  = ready && (!in_packet || (beat_count == 2'd0));
+  wire [1:0] demand     = {1'b0, take_now} + {1'b0, take_next};
+
+  assign start_room = pages_room && (supply > {2'd0, demand});
+
+endmodule
diff -ruN a/rtl/fru_pages.v b/rtl/fru_pages.v
--- a/rtl/fru_pages.v
+++ b/rtl/fru_pages.v
@@ -34,7 +34,12 @@
   output wire        free_slot_ready,
 
   output reg         pages_room,
-  output reg  [9:0]  free_count
+  output reg  [9:0]  free_count,
+
+  // prefetch state for the ingress check
+  output wire [2:0]  prefetch_held,
+  output wire        prefetch_low,
+  output wire        prefetch_high
 );
 
   genvar p;
@@ -179,6 +184,10 @@
   assign page_available = (prefetch_count != 3'd0);
   assign page_number    = prefetch_flat[9*prefetch_get +: 9];
 
+  assign prefetch_held  = prefetch_count;
+  assign prefetch_low   = low_valid;
+  assign prefetch_high  = high_valid;
+
   // ==========================================================================
   // Free-page count and the room to start a packet
   // ==========================================================================
