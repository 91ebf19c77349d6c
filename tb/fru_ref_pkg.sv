// ============================================================================
// fru_ref_pkg.sv
// Packet-level reference model of the FRU
// ============================================================================

package fru_ref_pkg;

  localparam int MAX_PACKETS = 40000;
  localparam int BUCKETS     = 4096;
  localparam int MAX_IDS     = 64;

  // --------------------------------------------------------------------------
  // Hash and packet contents
  // --------------------------------------------------------------------------

  function automatic logic [11:0] crc12(input logic [103:0] tuple);
    logic [11:0] crc;
    logic        feedback;
    crc = 12'd0;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[11] ^ tuple[i];
      crc      = {crc[10:0], 1'b0} ^ (feedback ? 12'h80F : 12'h000);
    end
    return crc;
  endfunction

  // Word 0 of the first beat carries the packet number, so the sink can tell
  // which packet a burst belongs to; every other byte is a hash of its place.
  function automatic logic [255:0] beat_data(input int id, input int beat);
    logic [255:0] data;
    logic [31:0]  x;
    for (int w = 0; w < 8; w++) begin
      x = (id * 32'h9E3779B1) ^ ((beat * 8 + w + 1) * 32'h85EBCA77);
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 13);
      data[32*w +: 32] = x;
    end
    if (beat == 0)
      data[31:0] = id;
    return data;
  endfunction

  function automatic logic [31:0] keep_of(input int bytes);
    logic [31:0] keep;
    keep = '0;
    for (int i = 0; i < 32; i++)
      if (i < bytes)
        keep[i] = 1'b1;
    return keep;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  // Packet states
  localparam int P_PLANNED  = 0;   // queued at the source
  localparam int P_INSIDE   = 1;   // accepted, no copy has left yet
  localparam int P_OUT      = 2;   // latest copy left, not acknowledged
  localparam int P_ACKED    = 3;   // latest copy acknowledged
  localparam int P_DROPPED  = 4;   // dropped because no engine was live

  class fru_ref;

    int engines;
    int errors;
    int cycle;

    // bucket table and the owners a packet may legally meet during a failover
    int          owner      [BUCKETS];
    logic [63:0] allowed    [BUCKETS];
    int          last_live  [BUCKETS];

    // engine state as the bench knows it
    bit dead        [MAX_IDS];     // stopped sending heartbeats and acks
    bit marked      [MAX_IDS];     // seen failed in FAILED_LO or FAILED_HI
    int marked_at   [MAX_IDS];
    int next_seq    [MAX_IDS];
    int unacked     [MAX_IDS];
    int most_unacked[MAX_IDS];
    int granted     [MAX_IDS];
    int slot_id     [MAX_IDS][64];

    // packets, numbered in the order they are queued at the source
    int            packets;
    logic [103:0]  p_tuple    [MAX_PACKETS];
    int            p_bucket   [MAX_PACKETS];
    int            p_beats    [MAX_PACKETS];
    int            p_last     [MAX_PACKETS];
    int            p_state    [MAX_PACKETS];
    int            p_holder   [MAX_PACKETS];
    int            p_seq      [MAX_PACKETS];
    bit            p_pending  [MAX_PACKETS];
    bit            p_live     [MAX_PACKETS];
    bit            p_nolive   [MAX_PACKETS];
    bit            p_counted  [MAX_PACKETS];
    int            p_copies   [MAX_PACKETS];
    int            p_in_cycle [MAX_PACKETS];

    // copies that must still be replayed, oldest first within each bucket
    int pending_list[$];

    int replays_seen;
    int held_pages;
    int max_latency;
    int live_packets;
    bit all_dead;

    function new(int engine_count);
      engines = engine_count;
      errors  = 0;
      packets = 0;
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: table back to b mod ENGINES, every engine live, packets lost
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int b = 0; b < BUCKETS; b++) begin
        owner[b]     = b % engines;
        allowed[b]   = 64'd1 << (b % engines);
        last_live[b] = -1;
      end
      for (int e = 0; e < MAX_IDS; e++) begin
        dead[e]      = 0;
        marked[e]    = 0;
        marked_at[e] = 0;
        next_seq[e]  = 0;
        unacked[e]   = 0;
        most_unacked[e] = 0;
        granted[e]   = 0;
        for (int s = 0; s < 64; s++)
          slot_id[e][s] = -1;
      end
      for (int i = 0; i < packets; i++) begin
        if (p_state[i] == P_PLANNED || p_state[i] == P_INSIDE || p_state[i] == P_OUT)
          p_state[i] = P_DROPPED;
        p_pending[i] = 0;
        p_counted[i] = 0;
      end
      pending_list.delete();
      replays_seen = 0;
      held_pages   = 0;
      all_dead     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    function int plan(logic [103:0] tuple, int beats, int last_bytes);
      int id;
      id = packets;
      if (id >= MAX_PACKETS) begin
        fail("packet table full");
        return 0;
      end
      packets++;
      p_tuple[id]    = tuple;
      p_bucket[id]   = crc12(tuple);
      p_beats[id]    = beats;
      p_last[id]     = last_bytes;
      p_state[id]    = P_PLANNED;
      p_holder[id]   = -1;
      p_seq[id]      = -1;
      p_pending[id]  = 0;
      p_live[id]     = 0;
      p_nolive[id]   = 0;
      p_counted[id]  = 0;
      p_copies[id]   = 0;
      p_in_cycle[id] = -1;
      return id;
    endfunction

    function int out_beats(int id);
      return (p_beats[id] > 64) ? 64 : p_beats[id];
    endfunction

    function int out_last_bytes(int id);
      return (p_beats[id] > 64) ? 32 : p_last[id];
    endfunction

    function int pages_of(int id);
      return (out_beats(id) + 3) / 4;
    endfunction

    function int out_length(int id);
      return 32 * (out_beats(id) - 1) + out_last_bytes(id);
    endfunction

    function void accepted(int id, int at_cycle);
      p_state[id]    = P_INSIDE;
      p_in_cycle[id] = at_cycle;
      if (all_dead)
        p_nolive[id] = 1;
    endfunction

    // Pages counted as held once the packet is wholly inside
    function void received(int id);
      if (p_state[id] != P_DROPPED && p_state[id] != P_ACKED && !p_nolive[id] && !p_counted[id]) begin
        held_pages += pages_of(id);
        p_counted[id] = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress side: checks made when a packet's first beat is taken
    // ------------------------------------------------------------------------

    // An older owed copy on the same engine is fine: it stays ahead in that
    // engine's window and is replayed again first.
    function bit pending_older(int id, int bucket, int engine);
      foreach (pending_list[i])
        if (p_bucket[pending_list[i]] == bucket && pending_list[i] < id && p_holder[pending_list[i]] != engine)
          return 1;
      return 0;
    endfunction

    function bit pending_elsewhere(int bucket, int engine);
      foreach (pending_list[i])
        if (p_bucket[pending_list[i]] == bucket && p_holder[pending_list[i]] != engine)
          return 1;
      return 0;
    endfunction

    function void drop_pending(int id);
      foreach (pending_list[i])
        if (pending_list[i] == id) begin
          pending_list.delete(i);
          return;
        end
    endfunction

    function void egress(int id, int engine, int seq, bit replay, int present_cycle, int take_cycle);
      int b;
      b = p_bucket[id];

      // sequence numbers unique and consecutive per engine
      if (engine >= engines)
        fail($sformatf("packet %0d sent to engine %0d, beyond ENGINES", id, engine));
      else if (seq != next_seq[engine])
        fail($sformatf("engine %0d: packet %0d has sequence %0d, expected %0d", engine, id, seq, next_seq[engine]));
      next_seq[engine] = (seq + 1) % 64;
      granted[engine]++;

      // window never holds more than 32 unacknowledged packets
      if (unacked[engine] >= 32)
        fail($sformatf("engine %0d granted packet %0d with 32 packets unacknowledged", engine, id));

      if (marked[engine] && present_cycle > marked_at[engine])
        fail($sformatf("packet %0d sent to engine %0d after it was seen failed", id, engine));

      if (!allowed[b][engine])
        fail($sformatf("packet %0d of bucket %03h sent to engine %0d, owner %0d", id, b, engine, owner[b]));

      if (p_state[id] == P_PLANNED || p_state[id] == P_DROPPED || p_state[id] == P_ACKED)
        fail($sformatf("packet %0d left in state %0d", id, p_state[id]));

      if (replay) begin
        // replays only of owed copies, oldest first within a bucket
        replays_seen++;
        if (!p_pending[id])
          fail($sformatf("packet %0d replayed although it was not owed (acknowledged or never sent)", id));
        else if (pending_older(id, b, engine))
          fail($sformatf("replay of packet %0d overtakes an older replay of bucket %03h", id, b));
        drop_pending(id);
        p_pending[id] = 0;
      end else begin
        // one live copy a packet, in arrival order within a bucket, never ahead of a replay
        if (p_live[id] || p_pending[id] || p_copies[id] != 0)
          fail($sformatf("packet %0d sent again without eg_replay", id));
        if (id < last_live[b])
          fail($sformatf("packet %0d of bucket %03h overtakes packet %0d", id, b, last_live[b]));
        else
          last_live[b] = id;
        if (pending_elsewhere(b, engine))
          fail($sformatf("new packet %0d of bucket %03h leaves before the bucket's replay", id, b));
        p_live[id] = 1;
        if (p_copies[id] == 0 && !p_nolive[id]) begin
          live_packets++;
          if (take_cycle - p_in_cycle[id] > max_latency)
            max_latency = take_cycle - p_in_cycle[id];
        end
      end

      if (p_holder[id] >= 0 && p_state[id] == P_OUT)
        unacked[p_holder[id]]--;
      p_copies[id]++;
      p_holder[id]  = engine;
      p_seq[id]     = seq;
      p_state[id]   = P_OUT;
      slot_id[engine][seq] = id;
      unacked[engine]++;
      if (unacked[engine] > most_unacked[engine])
        most_unacked[engine] = unacked[engine];
      if (dead[engine]) begin
        p_pending[id] = 1;
        pending_list.push_back(id);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Messages
    // ------------------------------------------------------------------------

    // The bench acknowledges only packets it has seen on the egress.
    function int ack(int engine, int seq);
      int id;
      id = slot_id[engine][seq];
      if (id < 0 || p_holder[id] != engine || p_seq[id] != seq || p_state[id] != P_OUT)
        return -1;
      p_state[id] = P_ACKED;
      unacked[engine]--;
      if (p_counted[id]) begin
        held_pages -= pages_of(id);
        p_counted[id] = 0;
      end
      return id;
    endfunction

    // Engine stops heartbeats and acknowledgments: its open copies are owed.
    function void kill(int engine);
      dead[engine] = 1;
      for (int i = 0; i < packets; i++)
        if (p_holder[i] == engine && p_state[i] == P_OUT && !p_pending[i]) begin
          p_pending[i] = 1;
          pending_list.push_back(i);
        end
      pending_list.sort();
      all_dead = 1;
      for (int e = 0; e < engines; e++)
        if (!dead[e])
          all_dead = 0;
      if (all_dead)
        for (int i = 0; i < packets; i++)
          if ((p_state[i] == P_INSIDE || p_state[i] == P_OUT) && !p_nolive[i]) begin
            p_nolive[i] = 1;
            if (p_counted[i]) begin
              held_pages -= pages_of(i);
              p_counted[i] = 0;
            end
          end
    endfunction

    // Remap scan of one failed engine with the round-robin rule
    function void scan(int failed);
      int pointer;
      int live_count;
      int candidate;
      live_count = 0;
      for (int e = 0; e < engines; e++)
        if (!marked[e])
          live_count++;
      if (live_count == 0)
        return;
      pointer = (failed + 1) % engines;
      for (int b = 0; b < BUCKETS; b++)
        if (owner[b] == failed) begin
          candidate = pointer;
          while (marked[candidate])
            candidate = (candidate + 1) % engines;
          owner[b]   = candidate;
          allowed[b] = allowed[b] | (64'd1 << candidate);
          pointer    = (candidate + 1) % engines;
        end
    endfunction

    // Engines seen failed in one poll, in increasing ID order (the marking
    // order when they were marked together; the poll is faster than an interval).
    function void seen_failed(logic [63:0] newly, int at_cycle);
      for (int e = 0; e < engines; e++)
        if (newly[e]) begin
          if (!dead[e])
            fail($sformatf("engine %0d marked failed while it sent heartbeats", e));
          marked[e]    = 1;
          marked_at[e] = at_cycle;
        end
      for (int e = 0; e < engines; e++)
        if (newly[e])
          scan(e);
    endfunction

    // Restore completed: the engine is live with an empty window, and every
    // engine still failed is scanned again.
    function void restored(int engine);
      dead[engine]     = 0;
      marked[engine]   = 0;
      next_seq[engine] = 0;
      unacked[engine]  = 0;
      all_dead         = 0;
      for (int s = 0; s < 64; s++)
        slot_id[engine][s] = -1;
      for (int e = 0; e < engines; e++)
        if (marked[e])
          scan(e);
    endfunction

    // Failover over: owners narrow to the table, owed copies must be gone
    // unless no engine was live.
    function void settle();
      for (int b = 0; b < BUCKETS; b++)
        allowed[b] = 64'd1 << owner[b];
      foreach (pending_list[i]) begin
        if (p_nolive[pending_list[i]]) begin
          p_state[pending_list[i]]   = P_DROPPED;
          p_pending[pending_list[i]] = 0;
        end else
          fail($sformatf("packet %0d of bucket %03h was never replayed", pending_list[i], p_bucket[pending_list[i]]));
      end
      pending_list.delete();
    endfunction

    // Packets that were still inside when no engine was live are dropped.
    function int count_nolive_drops();
      int n;
      n = 0;
      for (int i = 0; i < packets; i++)
        if (p_nolive[i] && p_state[i] != P_ACKED) begin
          n++;
          p_state[i] = P_DROPPED;
        end
      return n;
    endfunction

    function void clear_nolive();
      for (int i = 0; i < packets; i++)
        p_nolive[i] = 0;
      all_dead = 0;
    endfunction

    // Everything accepted has left and been acknowledged, or was dropped.
    function void final_check();
      int missing;
      missing = 0;
      for (int i = 0; i < packets; i++)
        if (p_state[i] == P_INSIDE || p_state[i] == P_OUT || p_pending[i]) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("packet %0d (bucket %03h, state %0d, holder %0d) never completed", i, p_bucket[i], p_state[i], p_holder[i]));
        end
      if (missing > 5)
        fail($sformatf("%0d packets never completed", missing));
    endfunction

  endclass

endpackage
