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
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -1,2 +1,4 @@
 tb/fru_ref_pkg.sv
 tb/fru_tb.sv
+tb/fru_page_watch.sv
+tb/fru_room_watch.sv
diff -ruN a/tb/fru_page_watch.sv b/tb/fru_page_watch.sv
--- a/tb/fru_page_watch.sv
+++ b/tb/fru_page_watch.sv
@@ -0,0 +1,172 @@
+// ============================================================================
+// fru_page_watch.sv
+// Page watch bound into fru_pages
+// ============================================================================
+
+// Checks the bitmap, the search, the prefetch and the pages handed out
+// against a shadow of its own, bound into fru_pages. fru_room_watch.sv
+// checks the ingress stage's page check. The project's page watch runs
+// (make eco2-watch) read both files. The
+// sign-off's bench reads fru_tb.sv alone, which may not reach inside the
+// design, and a flat netlist has no fru_pages; the testbench then says at
+// the start of each run that pages are judged at the ports only.
+module fru_page_watch (
+  input wire         clk,
+  input wire         reset,
+  input wire [511:0] bitmap,
+  input wire         found_pending,
+  input wire [2:0]   prefetch_count,
+  input wire         low_valid,
+  input wire [8:0]   low_page,
+  input wire         high_valid,
+  input wire [8:0]   high_page,
+  input wire         page_take,
+  input wire [8:0]   page_number,
+  input wire         freed_valid,
+  input wire [8:0]   freed_page
+);
+
+  localparam logic [511:0] EVEN = {256{2'b01}};
+
+  bit           armed;
+  bit           search_due;
+  bit           count_wrong;
+  logic [511:0] searched;
+  logic [511:0] free_pages;
+  bit           held [512];
+  int           taken_at [512];
+  int           prefetched [$];
+  int           page;
+  int           lowest_even;
+  int           lowest_odd;
+
+  initial begin
+    armed = 0;
+    fru_page_pkg::bound++;
+  end
+
+  function automatic int lowest(logic [511:0] bits, int parity);
+    for (int p = parity; p < 512; p += 2)
+      if (bits[p])
+        return p;
+    return -1;
+  endfunction
+
+  // A page entering the prefetch must be free in the bitmap and in the shadow
+  function automatic void check_load(int loaded);
+    if (!bitmap[loaded])
+      fru_page_pkg::report($sformatf("page %0d loaded into the prefetch while the bitmap marks it in use", loaded));
+    if (held[loaded])
+      fru_page_pkg::report($sformatf("page %0d loaded into the prefetch, handed out at cycle %0d and not freed", loaded, taken_at[loaded]));
+    foreach (prefetched[i])
+      if (prefetched[i] == loaded)
+        fru_page_pkg::report($sformatf("page %0d loaded into the prefetch twice", loaded));
+  endfunction
+
+  // Each negedge sees the values that the next rising edge acts on
+  always @(negedge clk) begin
+    if (reset === 1'b1) begin
+      armed       = 1;
+      search_due  = 0;
+      count_wrong = 0;
+      searched    = '1;
+      free_pages  = '1;
+      foreach (held[p])
+        held[p] = 0;
+      prefetched.delete();
+    end else if (armed) begin
+
+      // bitmap against the shadow; a wrong bit is reported once
+      if (bitmap !== free_pages) begin
+        for (page = 0; page < 512 && bitmap[page] === free_pages[page]; page++)
+          ;
+        if (free_pages[page])
+          fru_page_pkg::report($sformatf("bitmap marks page %0d in use, but it is neither prefetched nor handed out", page));
+        else
+          fru_page_pkg::report($sformatf("bitmap marks page %0d free, but it is %s", page, held[page] ? "handed out" : "prefetched"));
+        free_pages = bitmap;
+      end
+      if (prefetch_count != prefetched.size()) begin
+        if (!count_wrong)
+          fru_page_pkg::report($sformatf("prefetch count %0d with %0d pages prefetched", prefetch_count, prefetched.size()));
+        count_wrong = 1;
+      end else
+        count_wrong = 0;
+
+      // last cycle's search: the lowest free page of each parity in its bitmap
+      if (low_valid !== search_due)
+        fru_page_pkg::report(low_valid ? "search result without a search"
+                                       : $sformatf("no search with %0d pages prefetched and a free page in the bitmap", prefetched.size()));
+      if (low_valid) begin
+        lowest_even = lowest(searched, 0);
+        lowest_odd  = lowest(searched, 1);
+        if (low_page != ((lowest_even >= 0) ? lowest_even : lowest_odd))
+          fru_page_pkg::report($sformatf("search found page %0d, the lowest free page was %0d",
+                                         low_page, (lowest_even >= 0) ? lowest_even : lowest_odd));
+        if (high_valid !== (lowest_even >= 0 && lowest_odd >= 0))
+          fru_page_pkg::report($sformatf("search found %0d pages, the bitmap held free pages of %s",
+                                         1 + high_valid, (lowest_even >= 0 && lowest_odd >= 0) ? "both parities" : "one parity"));
+        else if (high_valid && high_page != lowest_odd)
+          fru_page_pkg::report($sformatf("search found odd page %0d, the lowest free odd page was %0d", high_page, lowest_odd));
+      end
+
+      // page handed out: the oldest prefetched one, not in use
+      if (page_take) begin
+        if (prefetched.size() == 0)
+          fru_page_pkg::report($sformatf("page %0d handed out with no page prefetched", page_number));
+        else if (page_number != prefetched[0])
+          fru_page_pkg::report($sformatf("page %0d handed out, page %0d was prefetched first", page_number, prefetched[0]));
+        if (held[page_number])
+          fru_page_pkg::report($sformatf("page %0d handed out twice: taken at cycle %0d and not freed", page_number, taken_at[page_number]));
+        if (prefetched.size() > 0)
+          void'(prefetched.pop_front());
+        held[page_number]     = 1;
+        taken_at[page_number] = fru_page_pkg::cycle;
+      end
+
+      // pages that the search loads at the next edge
+      if (low_valid) begin
+        check_load(low_page);
+        prefetched.push_back(low_page);
+        free_pages[low_page] = 1'b0;
+      end
+      if (high_valid) begin
+        check_load(high_page);
+        prefetched.push_back(high_page);
+        free_pages[high_page] = 1'b0;
+      end
+
+      // page freed; a load of the same page wins in the bitmap
+      if (freed_valid) begin
+        if (!held[freed_page])
+          fru_page_pkg::report($sformatf("page %0d freed while not handed out", freed_page));
+        held[freed_page] = 0;
+        if (!(low_valid && low_page == freed_page) && !(high_valid && high_page == freed_page))
+          free_pages[freed_page] = 1'b1;
+      end
+
+      search_due = !found_pending && prefetch_count <= 3'd2 && bitmap != '0;
+      searched   = bitmap;
+    end
+    fru_page_pkg::free_pages[0] = $countones(bitmap & EVEN);
+    fru_page_pkg::free_pages[1] = $countones(bitmap & ~EVEN);
+  end
+
+endmodule
+
+bind fru_pages fru_page_watch u_page_watch (
+  .clk            (clk),
+  .reset          (reset),
+  .bitmap         (bitmap),
+  .found_pending  (found_pending),
+  .prefetch_count (prefetch_count),
+  .low_valid      (low_valid),
+  .low_page       (low_page),
+  .high_valid     (high_valid),
+  .high_page      (high_page),
+  .page_take      (page_take),
+  .page_number    (page_number),
+  .freed_valid    (freed_valid),
+  .freed_page     (freed_page)
+);
+
diff -ruN a/tb/fru_room_watch.sv b/tb/fru_room_watch.sv
--- a/tb/fru_room_watch.sv
+++ b/tb/fru_room_watch.sv
@@ -0,0 +1,80 @@
+// ============================================================================
+// fru_room_watch.sv
+// Page check watch bound into fru_ingress
+// ============================================================================
+
+// The page check of the ingress stage against the specification's rule
+// ("FRU specification and plan", section 13): a packet may start only
+// while the pages that the prefetch can hand out in the next cycle
+// outnumber those taken before it. Supply counts the pages held, those
+// loading and one from a search that starts now (none loading and at most
+// two held); demand counts a first beat in the stage now and one admitted
+// now. The page terms are the page unit's outputs, which the page watch
+// (fru_page_watch.sv) holds against its shadow every cycle. The rule is judged on the
+// settled values at each falling edge.
+module fru_room_watch (
+  input wire       clk,
+  input wire       reset,
+  input wire       pages_room,
+  input wire [2:0] held,
+  input wire       loading_low,
+  input wire       loading_high,
+  input wire       stage_valid,
+  input wire [1:0] stage_beat,
+  input wire       ready,
+  input wire       in_packet,
+  input wire [1:0] beat_count,
+  input wire       start_room
+);
+
+  int  supply;
+  int  demand;
+  bit  expected;
+  int  wrong;
+  bit  armed;
+
+  initial begin
+    wrong = 0;
+    armed = 0;
+  end
+
+  // judged from the first reset on, as the page watch
+  always @(negedge clk) begin
+    if (reset === 1'b1)
+      armed = 1;
+    else if (armed) begin
+      supply = held;
+      if (loading_low)
+        supply += 1 + loading_high;
+      else if (held <= 2)
+        supply += 1;
+      demand = 0;
+      if (stage_valid && stage_beat == 0)
+        demand += 1;
+      if (ready && (!in_packet || beat_count == 0))
+        demand += 1;
+      expected = pages_room && supply > demand;
+      if (start_room !== expected && wrong < 20) begin
+        wrong++;
+        fru_page_pkg::report($sformatf("page check gives start_room %b, the rule %0b (supply %0d, demand %0d, pages_room %b)",
+                                       start_room, expected, supply, demand, pages_room));
+      end
+    end
+  end
+
+endmodule
+
+bind fru_ingress fru_room_watch u_room_watch (
+  .clk          (clk),
+  .reset        (reset),
+  .pages_room   (pages_room),
+  .held         (prefetch_held),
+  .loading_low  (prefetch_low),
+  .loading_high (prefetch_high),
+  .stage_valid  (s1_valid),
+  .stage_beat   (s1_beat[1:0]),
+  .ready        (in_ready),
+  .in_packet    (in_packet),
+  .beat_count   (beat_count[1:0]),
+  .start_room   (start_room)
+);
diff -ruN a/tb/fru_tb.sv b/tb/fru_tb.sv
--- a/tb/fru_tb.sv
+++ b/tb/fru_tb.sv
@@ -5,6 +5,22 @@
 
 `timescale 1ns/1ps
 
+// Page watch results, shared with the watch bound into fru_pages
+package fru_page_pkg;
+
+  int bound;
+  int cycle;
+  int errors;
+  int free_pages [2];
+
+  function automatic void report(string text);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR cycle %0d: %s", cycle, text);
+  endfunction
+
+endpackage
+
 module fru_tb;
 
   import fru_ref_pkg::*;
@@ -712,6 +728,7 @@
 
   always @(posedge clk) begin
     cyc = cyc + 1;
+    fru_page_pkg::cycle = cyc;
     if (!finished)
       telemetry_step();
     if (model != null && !finished) begin
@@ -2024,75 +2041,84 @@
   // packets to an engine that then fails takes the last pages of the parity,
   // and the replay reads them back. Step 0 holds the even pages up to 254 once.
   //
-  // Keep the bursts at 9 and 8 packets. Once a parity is used up the prefetch
-  // gets one page every other cycle while a 1-beat packet takes one a cycle,
-  // so two more packets in either burst (+parity_burst_extra=2) take a page
-  // the prefetch does not have yet, and a replay carries another packet.
+  // Once a parity is used up the search gains one page every other cycle while
+  // back-to-back 1-beat packets take one a cycle. Steps 1 and 3 send the
+  // shortest bursts that overran the prefetch of release 1.0 (11 packets with
+  // the even pages used up, 10 with the odd), steps 2 and 4 a full window.
   task automatic parity_shortage();
-    int interval;
     int extra;
-    int burst;
-    int parity;
-    int held;
     int take;
-    int victim;
+    int span;
+    int parity [5] = '{0, 0, 0, 1, 1};
+    int burst  [5] = '{0, 11, 32, 10, 32};
     if (!$value$plusargs("parity_burst_extra=%d", extra))
       extra = 0;
-    interval = 3 * engines;
-    victim   = engines - 1;
-    for (int step = 0; step < 3; step++) begin
-      parity = (step == 2);
-      held   = (step == 0) ? 64 : 126;
-      burst  = ((step == 1) ? 9 : 8) + extra;
-
-      // page count back to 0
+    for (int step = 0; step < 5; step++) begin
       if (step != 1) begin
-        poll_on = 0;
-        while (poll_busy)
-          @(negedge clk);
-        core_reset_pulse();
-        wait_ready();
-        poll_on = 1;
+        page_count_reset();
         take = 0;
       end
+      hold_parity(parity[step], (step == 0) ? 64 : 126, 4, take);
+      if (step > 0)
+        burst_replay(engines - 1, (burst[step] + extra > 32) ? 32 : burst[step] + extra, span);
+      release_holders(4);
+    end
+    poll_on = 0;
+  endtask
 
-      // two pages of the parity held in every three
-      for (int e = 0; e < 4; e++)
-        agent_ack[e] = 0;
-      for (int count = 0; count < held; )
-        if (take % 2 == parity) begin
-          void'(send(tuple_for_bucket(random_bucket_of(count % 4)), 9, 32));
-          take += 3;
-          count++;
-        end else begin
-          void'(send(tuple_for_bucket(random_bucket_of(4 + take % (engines - 5))), 1, 32));
-          take++;
-        end
-      while (src_busy || src_queue.size() > 0)
-        @(negedge clk);
-      cycles(300);
+  // Page count back to 0, with the poll stopped over the reset
+  task automatic page_count_reset();
+    poll_on = 0;
+    while (poll_busy)
+      @(negedge clk);
+    core_reset_pulse();
+    wait_ready();
+    poll_on = 1;
+  endtask
 
-      // burst, then its replay
-      if (step > 0) begin
-        agent_ack[victim] = 0;
-        for (int n = 0; n < burst; n++)
-          void'(send(tuple_for_bucket(random_bucket_of(victim)), 1, 32));
-        while (src_busy || src_queue.size() > 0)
-          @(negedge clk);
-        cycles(100);
-        kill(victim);
-        wait_seen_failed(victim, 8 * interval);
-        cycles(500);
+  // Two pages of the parity held in every three, by engines 0 to holders - 1.
+  // take counts the pages taken since rst_n.
+  task automatic hold_parity(int parity, int held, int holders, inout int take);
+    for (int e = 0; e < holders; e++)
+      agent_ack[e] = 0;
+    for (int count = 0; count < held; )
+      if (take % 2 == parity) begin
+        void'(send(tuple_for_bucket(random_bucket_of(count % holders)), 9, 32));
+        take += 3;
+        count++;
+      end else begin
+        void'(send(tuple_for_bucket(random_bucket_of(holders + take % (engines - holders - 1))), 1, 32));
+        take++;
       end
+    while (src_busy || src_queue.size() > 0)
+      @(negedge clk);
+    cycles(300);
+  endtask
 
-      for (int e = 0; e < 4; e++)
-        acknowledge_owed(e);
-      wait_quiet(40000);
-      wait_failover_idle(20000);
-      model.settle();
-      check_idle();
-    end
-    poll_on = 0;
+  // Back-to-back 1-beat packets to an engine that then fails, so the replay
+  // reads their pages back. span is the cycles from the first beat to the last.
+  task automatic burst_replay(int victim, int burst, output int span);
+    int first;
+    agent_ack[victim] = 0;
+    first = model.packets;
+    for (int n = 0; n < burst; n++)
+      void'(send(tuple_for_bucket(random_bucket_of(victim)), 1, 32));
+    while (src_busy || src_queue.size() > 0)
+      @(negedge clk);
+    span = model.p_in_cycle[model.packets - 1] - model.p_in_cycle[first] + 1;
+    cycles(100);
+    kill(victim);
+    wait_seen_failed(victim, 24 * engines);
+    cycles(500);
+  endtask
+
+  task automatic release_holders(int holders);
+    for (int e = 0; e < holders; e++)
+      acknowledge_owed(e);
+    wait_quiet(40000);
+    wait_failover_idle(20000);
+    model.settle();
+    check_idle();
   endtask
 
   // Oversize, missing in_last, short packets, bad IDs, stale and failed-engine acks
@@ -4009,6 +4035,225 @@
   endtask
 
   // ==========================================================================
+  // Page prefetch with one parity used up
+  // ==========================================================================
+
+  // Traffic of the rate windows: packets to engines from traffic_floor up,
+  // four deep at the source
+  bit traffic_on;
+  int traffic_floor;
+  int traffic_min_bytes;
+  int traffic_max_bytes;
+
+  initial begin
+    traffic_on = 0;
+    wait (model != null);
+    forever begin
+      @(negedge clk);
+      while (traffic_on && src_queue.size() < 4) begin
+        int b;
+        do
+          b = $urandom % 4096;
+        while (model.owner[b] < traffic_floor);
+        void'(send_bucket(b, random_bytes(traffic_min_bytes, traffic_max_bytes)));
+      end
+    end
+  end
+
+  // Choices of the random phase, from +prefetch_seed only
+  int unsigned mix_state;
+
+  function automatic int mix(int low, int high);
+    mix_state ^= mix_state << 13;
+    mix_state ^= mix_state >> 17;
+    mix_state ^= mix_state << 5;
+    return low + int'(mix_state % (high - low + 1));
+  endfunction
+
+  function automatic string parity_name(int parity);
+    return parity ? "odd" : "even";
+  endfunction
+
+  // The last free pages of the parity go to an engine that keeps them. The
+  // packets are 4 cycles apart, so the prefetch keeps up.
+  task automatic plug_parity(int engine);
+    agent_ack[engine] = 0;
+    src_pause = 3;
+    for (int n = 0; n < 12; n++)
+      void'(send(tuple_for_bucket(random_bucket_of(engine)), 1, 32));
+    while (src_busy || src_queue.size() > 0)
+      @(negedge clk);
+    src_pause = 0;
+    cycles(100);
+  endtask
+
+  // Share of cycles with a beat taken over 2,000 cycles of back-to-back
+  // packets, after 300 cycles to settle. Packets of 2 beats and more must
+  // take every cycle. Where the watch is bound, the parity must stay used up.
+  task automatic rate_window(int parity, string name, int min_bytes, int max_bytes, bit full);
+    int  start;
+    int  start_in;
+    int  beats;
+    int  most_free;
+    real percent;
+    traffic_min_bytes = min_bytes;
+    traffic_max_bytes = max_bytes;
+    traffic_on        = 1;
+    cycles(300);
+    start     = cyc;
+    start_in  = in_beats;
+    most_free = 0;
+    while (cyc - start < 2000) begin
+      @(negedge clk);
+      if (fru_page_pkg::free_pages[parity] > most_free)
+        most_free = fru_page_pkg::free_pages[parity];
+    end
+    beats   = in_beats - start_in;
+    percent = 100.0 * beats / (cyc - start);
+    traffic_on = 0;
+    $display("prefetch_rate: %s pages used up, %s: %0d beats in %0d cycles, %0.1f%%", parity_name(parity), name, beats, cyc - start, percent);
+    if (full && beats != cyc - start)
+      fail($sformatf("%s with the %s pages used up: a beat in %0.1f%% of cycles, not 100%%", name, parity_name(parity), percent));
+    if (fru_page_pkg::bound > 0 && most_free > 0)
+      fail($sformatf("%s: up to %0d %s pages free in the window, the parity was not used up", name, most_free, parity_name(parity)));
+    while (src_busy || src_queue.size() > 0)
+      @(negedge clk);
+  endtask
+
+  // Bursts of 1-beat packets from below the length that overran the prefetch
+  // of release 1.0 to a full window, for each parity used up, each replayed
+  task automatic test_prefetch();
+    int take;
+    int span;
+    int lengths [7] = '{8, 10, 11, 12, 16, 24, 32};
+    heartbeats(3 * engines, 1);
+    ack_min = 20;
+    ack_max = 60;
+    poll_on = 1;
+    for (int parity = 0; parity < 2; parity++)
+      foreach (lengths[i]) begin
+        page_count_reset();
+        take = 0;
+        hold_parity(parity, 126, 4, take);
+        burst_replay(engines - 1, lengths[i], span);
+        $display("prefetch: %s pages used up, %0d 1-beat packets taken in %0d cycles", parity_name(parity), lengths[i], span);
+        release_holders(4);
+      end
+    poll_on = 0;
+  endtask
+
+  // Share of cycles a source gets with one parity used up. Engines 0 to 3 and
+  // the plug on engine 4 hold the parity; the other engines acknowledge in
+  // time and egress never stalls.
+  task automatic test_prefetch_rate();
+    int take;
+    heartbeats(3 * engines, 1);
+    ack_min       = 20;
+    ack_max       = 60;
+    poll_on       = 1;
+    traffic_floor = 5;
+    for (int parity = 0; parity < 2; parity++) begin
+      page_count_reset();
+      take = 0;
+      hold_parity(parity, 126, 4, take);
+      plug_parity(4);
+      rate_window(parity, "64-byte packets", 64, 64, 1);
+      rate_window(parity, "129-byte packets", 129, 129, 1);
+      rate_window(parity, "65 to 2,048-byte packets", 65, 2048, 1);
+      rate_window(parity, "1- and 2-beat packets", 4, 64, 0);
+      rate_window(parity, "1-beat packets", 4, 32, 0);
+      release_holders(5);
+    end
+    poll_on = 0;
+  endtask
+
+  // Random 1-beat and 2-beat packets with one parity used up, in runs that
+  // are back to back or gapped. Engines 0 to 5 and the plug on engine 6 hold
+  // the parity; two more engines stop acknowledging and fail in turn, and
+  // their replays pass through the traffic.
+  task automatic test_prefetch_random();
+    int seed;
+    int take;
+    int holders;
+    int victim [2];
+    int victim_count [2];
+    int killed;
+    int start;
+    int start_in;
+    int run;
+    int engine;
+    int beats;
+    int sent [2];
+    holders = 6;
+    if (!$value$plusargs("prefetch_seed=%d", seed))
+      seed = 1;
+    mix_state = 32'h9E37_79B9 ^ seed;
+    $display("prefetch_random: seed %0d", seed);
+    if (engines < 12) begin
+      fail($sformatf("prefetch_random needs 12 engines, PARAMS gives %0d", engines));
+      return;
+    end
+    heartbeats(3 * engines, 1);
+    ack_min = 20;
+    ack_max = 60;
+    poll_on = 1;
+
+    for (int parity = 0; parity < 2; parity++) begin
+      page_count_reset();
+      take = 0;
+      hold_parity(parity, 126, holders, take);
+      plug_parity(holders);
+      victim       = '{engines - 1, engines - 2};
+      victim_count = '{0, 0};
+      sent         = '{0, 0};
+      agent_ack[victim[0]] = 0;
+      agent_ack[victim[1]] = 0;
+      killed   = 0;
+      start    = cyc;
+      start_in = in_beats;
+
+      // runs of packets; the first victim fails after 4,000 cycles, the second after 8,000
+      while (cyc - start < 12000) begin
+        src_gap_pct    = (mix(0, 2) == 0) ? mix(10, 50) : 0;
+        sink_ready_pct = (mix(0, 3) == 0) ? 90 : 100;
+        run = mix(1, 24);
+
+        // 1-beat packets carry 4 bytes or more: the sink tells packets apart by their first word
+        for (int n = 0; n < run; n++) begin
+          beats = mix(1, 2);
+          if (killed < 2 && victim_count[killed] < 24 && mix(0, 7) == 0) begin
+            engine = victim[killed];
+            victim_count[killed]++;
+          end else
+            engine = mix(holders + 1, engines - 3);
+          void'(send(tuple_for_bucket(random_bucket_of(engine)), beats, mix((beats == 1) ? 4 : 1, 32)));
+          sent[beats - 1]++;
+          while (src_queue.size() > 3)
+            @(negedge clk);
+        end
+        if (killed < 2 && cyc - start >= 4000 * (killed + 1)) begin
+          kill(victim[killed]);
+          killed++;
+        end
+      end
+      while (src_busy || src_queue.size() > 0)
+        @(negedge clk);
+      src_gap_pct    = 0;
+      sink_ready_pct = 100;
+      $display("prefetch_random: %s pages used up, %0d 1-beat and %0d 2-beat packets, %0d beats in %0d cycles, %0.1f%%",
+               parity_name(parity), sent[0], sent[1], in_beats - start_in, cyc - start, 100.0 * (in_beats - start_in) / (cyc - start));
+      for (int k = killed; k < 2; k++)
+        kill(victim[k]);
+      wait_seen_failed(victim[0], 24 * engines);
+      wait_seen_failed(victim[1], 24 * engines);
+      cycles(500);
+      release_holders(holders + 1);
+      $display("prefetch_random: %0d replays", model.replays_seen);
+    end
+    poll_on = 0;
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
 
@@ -4042,6 +4287,9 @@
       "parity_dr24":      begin watchdog_cycles = cyc + 80000; test_parity_dr24();      end
       "parity_failed_owner": begin watchdog_cycles = cyc + 40000; test_parity_failed_owner(); end
       "parity_nolive":    begin watchdog_cycles = cyc + 80000; test_parity_nolive();    end
+      "prefetch":         begin watchdog_cycles = cyc + 150000; test_prefetch();       end
+      "prefetch_rate":    begin watchdog_cycles = cyc + 100000; test_prefetch_rate();  end
+      "prefetch_random":  begin watchdog_cycles = cyc + 100000; test_prefetch_random(); end
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -4065,6 +4313,7 @@
     ack_min          = 20;
     ack_max          = 60;
     gen_engine_limit = 0;
+    traffic_on       = 0;
     restore_requested = -1;
     seen_failed_mask = 0;
     poll_hold_max    = 0;
@@ -4218,6 +4467,8 @@
     engines_on();
     wait_ready();
     $display("test %s: ENGINES %0d", test, engines);
+    if (fru_page_pkg::bound == 0)
+      $display("page watch: the design has no fru_pages, so pages are judged at the ports only");
 
     // one run may chain several tests, each from both resets
     tests = {};
@@ -4236,6 +4487,7 @@
     end
 
     finished = 1;
+    model.errors += fru_page_pkg::errors;
     $display("test %s: %0d cycles, %0d packets, %0d replays, %0d errors", test, cyc, model.packets, model.replays_seen, model.errors);
     $display("FIGURE cycles %0d", cyc);
     if (model.errors == 0)
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -21,9 +21,9 @@
 done
 
 # the runs of the parity change's configuration; a run may chain tests, each after both resets
-runs=(workload linerate windows,parity_registers failover,stale_flag,drain_end,scan_starve overlap,parity_dr23
+runs=(workload linerate,prefetch_rate windows,parity_registers failover,stale_flag,drain_end,scan_starve overlap,parity_dr23,prefetch
       restore,parity_dr24 shortage,parity_walk,parity_release,parity_failed_owner errors,registers,parity_lookup
-      nolive,parity_nolive reset_core,parity_scan reset_axi,parity_case5,parity_dr22 restore_race,restore_lookup)
+      nolive,parity_nolive reset_core,parity_scan reset_axi,parity_case5,parity_dr22 restore_race,restore_lookup,prefetch_random)
 [ $# -gt 0 ] && runs=("$@")
 
 verilator --binary --timing -j ${BENCH_JOBS:-4} ${BENCH_FLAGS:-} --top-module fru_tb -Wno-fatal -Wno-lint -Wno-style \
