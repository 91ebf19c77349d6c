// ============================================================================
// fru_egress.v
// Egress FIFO, arbiter, sequence grant and east-edge registers
// ============================================================================

module fru_egress #(
  parameter ENGINES    = 28,
  parameter FIFO_DEPTH = 16
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 port_reset_n,

  // live delay line
  input  wire                 live_valid,
  input  wire                 live_first,
  input  wire                 live_last,
  input  wire [255:0]         live_data,
  input  wire [31:0]          live_keep,
  input  wire [8:0]           live_page,
  input  wire [10:0]          live_length,
  input  wire                 owner_valid,
  input  wire [5:0]           owner_engine,
  input  wire                 owner_hold,
  input  wire                 owner_honour,
  input  wire                 drain_active,
  input  wire                 scan_active,
  input  wire [11:0]          owner_bucket,
  output reg                  egress_room,

  // egress stream
  output wire                 eg_valid,
  input  wire                 eg_ready,
  output wire [255:0]         eg_data,
  output wire [31:0]          eg_keep,
  output wire                 eg_last,
  output wire [5:0]           eg_engine,
  output wire [5:0]           eg_seq,
  output wire                 eg_replay,

  // engine state
  input  wire [ENGINES-1:0]   engine_failed,
  input  wire                 any_live,
  input  wire [ENGINES-1:0]   window_room,
  input  wire [6*ENGINES-1:0] window_tail,

  // grant and descriptor
  output wire                 grant_valid,
  output wire [5:0]           grant_engine,
  output wire [8:0]           grant_page,
  output wire                 grant_replay,
  output wire                 desc_write_valid,
  output wire [5:0]           desc_write_engine,
  output wire [4:0]           desc_write_slot,
  output wire [31:0]          desc_write_data,
  output wire                 desc_write_live,

  // retained packets from the failover unit
  input  wire                 retained_valid,
  input  wire [5:0]           retained_engine,
  input  wire                 retained_replay,
  input  wire [8:0]           retained_page,
  input  wire [10:0]          retained_length,
  input  wire [11:0]          retained_bucket,
  output wire                 retained_grant,
  output wire                 replay_start,
  output wire [8:0]           replay_page,
  output wire [10:0]          replay_length,
  input  wire                 replay_busy,
  input  wire                 beat_valid,
  input  wire [255:0]         beat_data,
  input  wire [31:0]          beat_keep,
  input  wire                 beat_last,
  output wire                 beat_pop,

  // hold queue and freeing
  output wire                 hold_push_valid,
  output wire [31:0]          hold_push_data,
  input  wire                 hold_space,
  output reg                  hold_in_flight,
  output reg                  retained_pending,
  output wire                 free_drop_valid,
  output wire [8:0]           free_drop_page,
  input  wire                 free_drop_ready,
  output wire                 packet_completed,
  output wire                 nolive_drop_event
);

  localparam E          = ENGINES;
  localparam ENTRY      = 329;
  localparam REPLAY_DEPTH = 4;

  genvar n;

  wire [63:0] failed_wide = {{(64-E){1'b0}}, engine_failed};
  wire [63:0] room_wide   = {{(64-E){1'b0}}, window_room};

  // ==========================================================================
  // East-side input stage: liveness, draining and class
  // ==========================================================================

  reg          s5_valid;
  reg          s5_first;
  reg          s5_last;
  reg          s5_hold;
  reg          s5_owner_failed;
  reg          flagged_entered;
  reg          s5_honour;
  reg  [5:0]   s5_engine;
  reg  [11:0]  s5_bucket;
  reg  [8:0]   s5_page;
  reg  [10:0]  s5_length;
  reg  [255:0] s5_data;
  reg  [31:0]  s5_keep;

  always @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= live_valid;
    end
  end

  wire s5_clk;
  fru_clock_gate u_s5_gate (.clk(clk), .enable(live_valid), .scan_en(scan_en), .gated_clk(s5_clk));

  always @(posedge s5_clk) begin
    s5_first  <= live_first;
    s5_last   <= live_last;
    s5_page   <= live_page;
    s5_length <= live_length;
    s5_data   <= live_data;
    s5_keep   <= live_keep;
  end

  wire owner_clk;
  fru_clock_gate u_owner_gate (.clk(clk), .enable(owner_valid), .scan_en(scan_en), .gated_clk(owner_clk));

  always @(posedge owner_clk) begin
    s5_engine <= owner_engine;
    s5_bucket <= owner_bucket;
  end

  always @(posedge clk) begin
    if (reset) begin
      s5_hold         <= 1'b0;
      s5_honour       <= 1'b0;
      s5_owner_failed <= 1'b0;
    end else begin
      s5_hold         <= owner_valid && owner_hold;
      s5_honour       <= owner_valid && owner_honour;
      s5_owner_failed <= owner_valid && failed_wide[owner_engine];
    end
  end

  // The owner's liveness is looked up a cycle early, so a failure marked in that
  // cycle is missed here; such a packet entered before the failure, and the
  // FIFO head judges liveness again in any case.
  // A draining flag counts while the drain is active, or during the scan when
  // the row was behind the scan pointer or in its bypass at the read
  wire s5_draining = s5_hold && (drain_active || (scan_active && s5_honour));
  wire s5_flagged  = s5_valid && s5_first && (s5_draining || s5_owner_failed);

  // ==========================================================================
  // Egress FIFO
  // ==========================================================================

  // storage plus a registered head entry, which the first beat of an empty
  // FIFO enters directly
  wire [ENTRY*FIFO_DEPTH-1:0] fifo_flat;
  reg  [4:0]       fifo_put;
  reg  [4:0]       fifo_get;
  reg  [4:0]       fifo_count;
  reg  [4:0]       flagged_count;
  reg              head_valid;
  reg  [ENTRY-1:0] head_entry;
  wire             fifo_pop;
  wire             head_free     = !head_valid || fifo_pop;
  wire             storage_empty = (fifo_count == 5'd0);
  wire             head_from_storage = head_free && !storage_empty;
  wire             head_from_input   = head_free && storage_empty && s5_valid;
  wire             storage_write = s5_valid && !head_from_input;

  wire [ENTRY-1:0] fifo_in = {s5_flagged, s5_engine, s5_bucket, s5_page, s5_length, s5_first, s5_last, s5_keep, s5_data};

  generate
    // The entry at the put pointer takes every valid input beat, whether the
    // beat goes on into storage or straight to the head: that entry is free
    // (egress_room keeps the count at 15 or less), and the put pointer
    // advances only on storage_write. The gate's enable is thus registered
    // state only; the late pop reaches the pointers and not the gates, which
    // sit up the clock tree from their registers.
    for (n = 0; n < FIFO_DEPTH; n = n + 1) begin : g_fifo
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(s5_valid && (fifo_put[3:0] == n)), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [ENTRY-1:0] entry;
      always @(posedge entry_clk) begin
        entry <= fifo_in;
      end
      assign fifo_flat[ENTRY*n +: ENTRY] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      fifo_put <= 5'd0;
    end else if (storage_write) begin
      fifo_put <= fifo_put + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fifo_get <= 5'd0;
    end else if (head_from_storage) begin
      fifo_get <= fifo_get + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fifo_count <= 5'd0;
    end else begin
      fifo_count <= fifo_count + {4'd0, storage_write} - {4'd0, head_from_storage};
    end
  end

  // beats on their way: five stages and three acceptances behind a registered in_ready
  always @(posedge clk) begin
    if (reset) begin
      egress_room <= 1'b0;
    end else begin
      egress_room <= (fifo_count + {4'd0, head_valid} <= FIFO_DEPTH - 9);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_from_storage || head_from_input;
    end
  end

  wire head_clk;
  fru_clock_gate u_head_gate (.clk(clk), .enable(head_from_storage || head_from_input), .scan_en(scan_en), .gated_clk(head_clk));

  // the gate carries the late pop; the data select is registered state only
  always @(posedge head_clk) begin
    head_entry <= storage_empty ? fifo_in : fifo_flat[ENTRY*fifo_get[3:0] +: ENTRY];
  end
  wire [255:0]     head_data    = head_entry[255:0];
  wire [31:0]      head_keep    = head_entry[287:256];
  wire             head_last    = head_entry[288];
  wire             head_first   = head_entry[289];
  wire [10:0]      head_length  = head_entry[300:290];
  wire [8:0]       head_page    = head_entry[309:301];
  wire [11:0]      head_bucket  = head_entry[321:310];
  wire [5:0]       head_engine  = head_entry[327:322];
  wire             head_flagged = head_entry[328];

  // ==========================================================================
  // Replay buffer for beats read from the retention banks
  // ==========================================================================

  wire [289*REPLAY_DEPTH-1:0] replay_flat;
  reg  [1:0]   replay_put;
  reg  [1:0]   replay_get;
  reg  [2:0]   replay_count;

  generate
    for (n = 0; n < REPLAY_DEPTH; n = n + 1) begin : g_replay
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(beat_valid && (replay_put == n)), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [288:0] entry;
      always @(posedge entry_clk) begin
        entry <= {beat_last, beat_keep, beat_data};
      end
      assign replay_flat[289*n +: 289] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      replay_put <= 2'd0;
    end else if (beat_valid) begin
      replay_put <= replay_put + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      replay_get <= 2'd0;
    end else if (beat_pop) begin
      replay_get <= replay_get + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      replay_count <= 3'd0;
    end else begin
      replay_count <= replay_count + {2'd0, beat_valid} - {2'd0, beat_pop};
    end
  end

  wire [288:0] replay_head       = replay_flat[289*replay_get +: 289];
  wire         replay_head_valid = (replay_count != 3'd0);
  wire         replay_head_last  = replay_head[288];

  // ==========================================================================
  // Arbiter: retained packets first, then the packet at the FIFO head
  // ==========================================================================

  localparam [2:0] MODE_IDLE     = 3'd0;
  localparam [2:0] MODE_LIVE     = 3'd1;
  localparam [2:0] MODE_HOLD     = 3'd2;
  localparam [2:0] MODE_DROP     = 3'd3;
  localparam [2:0] MODE_RETAINED = 3'd4;

  reg  [2:0]   mode;
  reg  [5:0]   packet_engine;
  reg  [5:0]   packet_seq;
  reg          packet_replay;
  reg  [11:0]  packet_bucket;
  reg  [8:0]   packet_page;
  reg  [10:0]  packet_length;
  reg          packet_flagged;
  wire         out_full;

  wire         out_accept    = !out_full;
  wire [5:0]   head_tail     = window_tail[6*head_engine +: 6];
  wire [5:0]   retained_tail = window_tail[6*retained_engine +: 6];
  wire         head_failed   = failed_wide[head_engine];
  wire         head_start    = (mode == MODE_IDLE) && head_valid && head_first;
  wire         retained_go   = (mode == MODE_IDLE) && retained_valid && room_wide[retained_engine] &&
                               !replay_busy && out_accept;
  wire         start_hold    = head_start && !retained_go && (head_flagged || head_failed) && (!head_failed || any_live);
  wire         start_drop    = head_start && !retained_go && head_failed && !any_live;
  wire         start_live    = head_start && !retained_go && !head_flagged && !head_failed &&
                               room_wide[head_engine] && out_accept;
  wire [2:0]   mode_now      = start_hold ? MODE_HOLD : (start_drop ? MODE_DROP : (start_live ? MODE_LIVE : mode));

  // beats of the current packet
  wire         live_send     = (mode_now == MODE_LIVE) && head_valid && out_accept;
  wire         hold_beat     = (mode_now == MODE_HOLD) && head_valid && (!head_last || hold_space);
  wire         drop_beat     = (mode_now == MODE_DROP) && head_valid && (!head_last || free_drop_ready);
  wire         retained_send = (mode == MODE_RETAINED) && replay_head_valid && out_accept;
  wire         packet_end    = (live_send || hold_beat || drop_beat) && head_last;
  wire         retained_end  = retained_send && replay_head_last;

  assign fifo_pop = live_send || hold_beat || drop_beat;
  assign beat_pop = retained_send;

  always @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
    end else if (retained_go) begin
      mode <= MODE_RETAINED;
    end else if (packet_end || retained_end) begin
      mode <= MODE_IDLE;
    end else begin
      mode <= mode_now;
    end
  end

  wire packet_load = start_live || retained_go;
  wire packet_clk;
  fru_clock_gate u_packet_gate (.clk(clk), .enable(packet_load || head_start), .scan_en(scan_en), .gated_clk(packet_clk));

  always @(posedge packet_clk) begin
    packet_engine  <= retained_go ? retained_engine : head_engine;
    packet_seq     <= retained_go ? retained_tail : head_tail;
    packet_replay  <= retained_go && retained_replay;
    packet_bucket  <= retained_go ? retained_bucket : head_bucket;
    packet_page    <= retained_go ? retained_page : head_page;
    packet_length  <= retained_length;
    packet_flagged <= !retained_go && head_flagged;
  end

  assign grant_valid    = start_live || retained_go;
  assign grant_engine   = retained_go ? retained_engine : head_engine;
  assign grant_page     = retained_go ? retained_page : head_page;
  assign grant_replay   = retained_go && retained_replay;
  assign retained_grant = retained_go;
  assign replay_start   = retained_go;
  assign replay_page    = retained_page;
  assign replay_length  = retained_length;

  always @(posedge clk) begin
    if (reset) begin
      retained_pending <= 1'b0;
    end else if (retained_go) begin
      retained_pending <= 1'b1;
    end else if (retained_end) begin
      retained_pending <= 1'b0;
    end
  end

  // descriptor at the last beat, when the length is known
  wire [5:0] send_engine = start_live ? head_engine : packet_engine;
  wire [5:0] send_seq    = start_live ? head_tail : packet_seq;
  wire       live_end    = live_send && head_last;

  assign desc_write_valid  = live_end || retained_end;
  assign desc_write_engine = send_engine;
  assign desc_write_slot   = send_seq[4:0];
  assign desc_write_data   = retained_end ? {packet_bucket, packet_length, packet_page} :
                                            {(start_live ? head_bucket : packet_bucket), head_length, (start_live ? head_page : packet_page)};
  assign desc_write_live   = live_end;

  // hold push and drop at the last beat
  wire [11:0] held_bucket = start_hold ? head_bucket : packet_bucket;
  wire [8:0]  held_page   = (start_hold || start_drop) ? head_page : packet_page;
  wire        flagged_end = packet_end && (head_start ? head_flagged : packet_flagged) && (mode_now != MODE_LIVE);

  assign hold_push_valid   = hold_beat && head_last;
  assign hold_push_data    = {held_bucket, head_length, held_page};
  assign free_drop_valid   = (mode_now == MODE_DROP) && head_valid && head_last;
  assign free_drop_page    = held_page;
  assign packet_completed  = hold_push_valid || (drop_beat && head_last);
  assign nolive_drop_event = drop_beat && head_last;

  // hold-flagged packets between the input stage and their push; an entry is
  // counted the cycle after it enters, no earlier than it can leave
  always @(posedge clk) begin
    if (reset) begin
      flagged_entered <= 1'b0;
    end else begin
      flagged_entered <= s5_flagged;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      flagged_count <= 5'd0;
    end else begin
      flagged_count <= flagged_count + {4'd0, flagged_entered} - {4'd0, flagged_end};
    end
  end

  always @(*) begin
    hold_in_flight = (flagged_count != 5'd0) || s5_flagged || flagged_entered;
  end

  // ==========================================================================
  // East-edge output buffer: two entries read in turn
  // ==========================================================================

  // eg_ready reaches only the count and the read pointer; the entries
  // load on the push and drive the port through a mux on the pointer.
  // Held in one register stage, eg_ready had to reach 300 hold muxes
  // and missed setup by 35.8 ps at sign-off.

  // the beat's source follows the registered mode alone
  wire         from_replay = (mode == MODE_RETAINED);
  wire         push        = live_send || retained_send;
  wire [255:0] push_data   = from_replay ? replay_head[255:0] : head_data;
  wire [31:0]  push_keep   = from_replay ? replay_head[287:256] : head_keep;
  wire         push_last   = from_replay ? replay_head_last : head_last;
  wire [5:0]   push_engine = from_replay ? packet_engine : send_engine;
  wire [5:0]   push_seq    = from_replay ? packet_seq : send_seq;
  wire         push_replay = from_replay && packet_replay;

  // The read pointer is kept in 19 equal copies, one for each 16 bits
  // of the port, so that no select net fans out to all 302 port muxes.
  localparam READ_COPIES = 19;

  reg  [1:0]             out_count;
  reg                    out_write;
  reg  [READ_COPIES-1:0] out_read;
  wire                   pop = (out_count != 2'd0) && eg_ready;

  always @(posedge clk) begin
    if (!port_reset_n || reset) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read  <= {READ_COPIES{1'b0}};
    end else begin
      out_count <= out_count + {1'b0, push} - {1'b0, pop};
      out_write <= out_write ^ push;
      out_read  <= out_read ^ {READ_COPIES{pop}};
    end
  end

  assign out_full = (out_count == 2'd2);

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_out
      reg  [255:0] data;
      reg  [31:0]  keep;
      reg          last;
      reg  [5:0]   engine;
      reg  [5:0]   seq;
      reg          replay;

      wire data_clk;
      fru_clock_gate u_data_gate (.clk(clk), .enable(push && (out_write == k)), .scan_en(scan_en), .gated_clk(data_clk));

      always @(posedge data_clk) begin
        data <= push_data;
      end

      // the qualifiers of eg_data are known from reset on
      wire side_clk;
      fru_clock_gate u_side_gate (.clk(clk), .enable((push && (out_write == k)) || reset), .scan_en(scan_en), .gated_clk(side_clk));

      always @(posedge side_clk) begin
        if (reset) begin
          keep   <= 32'd0;
          last   <= 1'b0;
          engine <= 6'd0;
          seq    <= 6'd0;
          replay <= 1'b0;
        end else begin
          keep   <= push_keep;
          last   <= push_last;
          engine <= push_engine;
          seq    <= push_seq;
          replay <= push_replay;
        end
      end
    end
  endgenerate

  wire [301:0] entry_0 = {g_out[0].replay, g_out[0].seq, g_out[0].engine, g_out[0].last, g_out[0].keep, g_out[0].data};
  wire [301:0] entry_1 = {g_out[1].replay, g_out[1].seq, g_out[1].engine, g_out[1].last, g_out[1].keep, g_out[1].data};
  wire [301:0] port_entry;

  generate
    for (k = 0; k < 302; k = k + 1) begin : g_port
      assign port_entry[k] = out_read[k / 16] ? entry_1[k] : entry_0[k];
    end
  endgenerate

  assign eg_valid  = (out_count != 2'd0);
  assign eg_data   = port_entry[255:0];
  assign eg_keep   = port_entry[287:256];
  assign eg_last   = port_entry[288];
  assign eg_engine = port_entry[294:289];
  assign eg_seq    = port_entry[300:295];
  assign eg_replay = port_entry[301];

endmodule
