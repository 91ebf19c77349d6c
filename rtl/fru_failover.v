// ============================================================================
// fru_failover.v
// Heartbeat monitor, remap scan, replay walk and release
// ============================================================================

module fru_failover #(
  parameter ENGINES = 28
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  // configuration
  input  wire                 hb_enable,
  input  wire [23:0]          hb_interval,

  // messages
  input  wire [1:0]           message_valid,
  input  wire [1:0]           message_heartbeat,
  input  wire [11:0]          message_engine,

  // engine state
  output wire [ENGINES-1:0]   engine_failed,
  output wire                 any_live,
  output wire [2*ENGINES-1:0] miss_count,

  // bucket table port
  output wire                 table_request,
  output wire                 table_write,
  output wire [7:0]           table_row,
  output wire [127:0]         table_write_data,
  input  wire                 table_grant,
  input  wire [127:0]         table_read_data,
  output wire                 bypass_valid,
  output wire [7:0]           bypass_row,
  output wire [127:0]         bypass_data,
  output wire                 scan_active,
  output wire [8:0]           scan_row,
  output reg                  drain_active,
  input  wire                 lookup_busy,
  input  wire                 lookup_active,
  input  wire                 hold_in_flight,
  input  wire                 retained_pending,
  input  wire                 desc_write_idle,

  // packets in flight
  input  wire                 packet_entered,
  input  wire                 packet_completed,
  input  wire                 desc_written_live,

  // windows
  input  wire [6*ENGINES-1:0] window_head,
  input  wire [6*ENGINES-1:0] window_tail,
  input  wire [6*ENGINES-1:0] window_free,
  input  wire [ENGINES-1:0]   window_settled,
  output wire                 walk_skip,
  output wire [5:0]           walk_engine,
  output wire                 restore_clear,
  output wire [5:0]           restore_engine,
  output wire                 desc_read_valid,
  output wire [5:0]           desc_read_engine,
  output wire [4:0]           desc_read_slot,
  input  wire                 desc_read_grant,
  input  wire [31:0]          desc_read_data,

  // retained packets to egress
  output wire                 retained_valid,
  output wire [5:0]           retained_engine,
  output wire                 retained_replay,
  output wire [8:0]           retained_page,
  output wire [10:0]          retained_length,
  output wire [11:0]          retained_bucket,
  input  wire                 retained_grant,

  // hold queue
  input  wire                 hold_push_valid,
  input  wire [31:0]          hold_push_data,
  output wire                 hold_space,
  output wire                 hold_room,
  output wire                 free_failover_valid,
  output wire [8:0]           free_failover_page,
  input  wire                 free_failover_ready,

  // registers and events
  input  wire                 restore_request,
  input  wire [5:0]           restore_request_engine,
  output wire                 restore_pending,
  output reg                  restore_ready,
  output wire [5:0]           restore_pending_engine,
  output wire                 failed_event,
  output wire                 restore_done_event,
  output wire                 nolive_drop_event,
  output wire                 hold_event,
  output wire [3:0]           failover_state,
  output wire [8:0]           hold_count
);

  localparam E      = ENGINES;
  localparam [5:0] LAST_ENGINE  = ENGINES[5:0] - 6'd1;
  localparam QBITS  = (E > 32) ? 6 : (E > 16) ? 5 : (E > 8) ? 4 : 3;
  localparam QDEPTH = 1 << QBITS;

  genvar e;

  // ==========================================================================
  // Heartbeat monitor
  // ==========================================================================

  reg  [23:0]  hb_timer;
  reg  [23:0]  hb_limit;
  reg  [E-1:0] failed;
  reg  [E-1:0] heard;
  reg  [1:0]   miss [0:E-1];

  wire [23:0]  interval_clamped = (hb_interval < 24'd16) ? 24'd16 : hb_interval;
  wire         interval_end = hb_enable && (hb_timer == hb_limit);

  always @(posedge clk) begin
    if (reset || !hb_enable || interval_end) begin
      hb_timer <= 24'd0;
    end else begin
      hb_timer <= hb_timer + 24'd1;
    end
  end

  // the interval is taken two cycles late, and applies from the next interval
  reg [23:0] interval_taken;
  reg [23:0] interval_limit;

  always @(posedge clk) begin
    interval_taken <= interval_clamped;
  end

  always @(posedge clk) begin
    interval_limit <= interval_taken - 24'd1;
  end

  always @(posedge clk) begin
    if (reset || !hb_enable || interval_end) begin
      hb_limit <= interval_limit;
    end
  end

  // restore target decode
  wire         restore_fire;
  reg          restore_apply;
  reg  [5:0]   restore_target;
  wire [E-1:0] newly_failed;
  wire [E-1:0] restore_onehot;

  generate
    for (e = 0; e < E; e = e + 1) begin : g_engine
      wire heartbeat_ch0 = message_valid[0] && message_heartbeat[0] && (message_engine[5:0] == e);
      wire heartbeat_ch1 = message_valid[1] && message_heartbeat[1] && (message_engine[11:6] == e);
      wire heartbeat_now = (heartbeat_ch0 || heartbeat_ch1) && !failed[e];
      wire heard_now     = heard[e] || heartbeat_now;
      wire restore_here  = restore_apply && (restore_target == e);

      assign newly_failed[e]   = interval_end && !failed[e] && !heard_now && (miss[e] == 2'd2);
      assign restore_onehot[e] = restore_here;

      always @(posedge clk) begin
        if (reset || !hb_enable || interval_end) begin
          heard[e] <= 1'b0;
        end else if (heartbeat_now) begin
          heard[e] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (reset || !hb_enable || restore_here) begin
          miss[e] <= 2'd0;
        end else if (interval_end && !failed[e]) begin
          miss[e] <= heard_now ? 2'd0 : miss[e] + 2'd1;
        end
      end

      always @(posedge clk) begin
        if (reset || restore_here) begin
          failed[e] <= 1'b0;
        end else if (newly_failed[e]) begin
          failed[e] <= 1'b1;
        end
      end

      assign miss_count[2*e+1:2*e] = miss[e];
    end
  endgenerate

  assign engine_failed = failed;
  assign any_live      = (~failed != {E{1'b0}});
  assign failed_event  = (newly_failed != {E{1'b0}});

  // ==========================================================================
  // Failure queue: batches enter in marking order, one engine a cycle
  // ==========================================================================

  reg  [E-1:0]     arrivals;
  reg  [E-1:0]     arrivals_next;
  wire [E-1:0]     requeue;
  wire [E-1:0]     batch_in = newly_failed | requeue;
  wire             arrival_found;
  wire [5:0]       arrival_index;
  reg              arrival_valid;
  reg  [5:0]       arrival_taken;
  wire [E-1:0]     arrival_onehot;

  // the lowest waiting engine is found in one cycle and queued in the next
  fru_find_first #(.WIDTH(E), .INDEX(6)) u_arrival_first (
    .bits  (arrivals),
    .found (arrival_found),
    .index (arrival_index)
  );

  always @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= !arrival_valid && arrival_found;
    end
  end

  always @(posedge clk) begin
    if (!arrival_valid) begin
      arrival_taken <= arrival_index;
    end
  end

  generate
    for (e = 0; e < E; e = e + 1) begin : g_arrival
      assign arrival_onehot[e] = arrival_valid && (arrival_taken == e);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      arrivals      <= {E{1'b0}};
      arrivals_next <= {E{1'b0}};
    end else if (arrivals != {E{1'b0}}) begin
      arrivals      <= arrivals & ~arrival_onehot;
      arrivals_next <= arrivals_next | batch_in;
    end else if (arrivals_next != {E{1'b0}}) begin
      arrivals      <= arrivals_next;
      arrivals_next <= batch_in;
    end else begin
      arrivals      <= batch_in;
      arrivals_next <= {E{1'b0}};
    end
  end

  wire [6*QDEPTH-1:0] queue_flat;
  reg  [QBITS:0]   queue_write;
  reg  [QBITS:0]   queue_read;
  wire             queue_empty = (queue_write == queue_read);
  wire [5:0]       queue_head  = queue_flat[6*queue_read[QBITS-1:0] +: 6];
  wire             queue_pop;

  genvar q;
  generate
    for (q = 0; q < QDEPTH; q = q + 1) begin : g_queue
      wire entry_load = arrival_valid && (queue_write[QBITS-1:0] == q);
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(entry_load), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [5:0] entry;
      always @(posedge entry_clk) begin
        entry <= arrival_taken;
      end
      assign queue_flat[6*q +: 6] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= {(QBITS+1){1'b0}};
    end else if (arrival_valid) begin
      queue_write <= queue_write + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_read <= {(QBITS+1){1'b0}};
    end else if (queue_pop) begin
      queue_read <= queue_read + 1'b1;
    end
  end

  wire failure_pending;

  // ==========================================================================
  // Remap scan
  // ==========================================================================

  localparam [2:0] SCAN_IDLE   = 3'd0;
  localparam [2:0] SCAN_READ   = 3'd1;
  localparam [2:0] SCAN_DATA   = 3'd2;
  localparam [2:0] SCAN_MODIFY = 3'd3;
  localparam [2:0] SCAN_WRITE  = 3'd4;
  localparam [2:0] SCAN_MATCH  = 3'd5;

  reg  [2:0]   scan_state;
  reg  [5:0]   scan_engine;
  reg  [5:0]   round_robin;
  reg  [E-1:0] scan_live;
  reg  [8:0]   scan_pointer;
  reg          scan_fresh;
  reg  [7:0]   work_row;
  reg  [127:0] work_data;
  reg          work_valid;
  wire         walk_quiet;

  wire         scan_start = (scan_state == SCAN_IDLE) && !queue_empty && walk_quiet;
  wire         scan_read_grant  = (scan_state == SCAN_READ) && table_grant;
  wire         scan_write_grant = (scan_state == SCAN_WRITE) && table_grant;
  wire         scan_done = scan_write_grant && scan_pointer[8];

  assign queue_pop = scan_start;

  // next live engine at or after the round-robin pointer
  wire [E-1:0] live_at_or_above;
  wire         upper_found;
  wire [5:0]   upper_index;
  wire         lower_found;
  wire [5:0]   lower_index;

  generate
    for (e = 0; e < E; e = e + 1) begin : g_round_robin
      assign live_at_or_above[e] = scan_live[e] && (e >= round_robin);
    end
  endgenerate

  fru_find_first #(.WIDTH(E), .INDEX(6)) u_upper_first (
    .bits  (live_at_or_above),
    .found (upper_found),
    .index (upper_index)
  );

  fru_find_first #(.WIDTH(E), .INDEX(6)) u_lower_first (
    .bits  (scan_live),
    .found (lower_found),
    .index (lower_index)
  );

  wire [5:0]  target_engine = upper_found ? upper_index : lower_index;
  wire [5:0]  target_next   = (target_engine == LAST_ENGINE) ? 6'd0 : target_engine + 6'd1;

  // buckets of the failed engine in the working row
  wire [15:0] byte_match;
  wire        match_found;
  wire [3:0]  match_index;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_match
      assign byte_match[i] = (work_data[8*i+5:8*i] == scan_engine) && lower_found;
    end
  endgenerate

  // buckets still to remap in the working row
  reg  [15:0] match_mask;
  wire [15:0] match_onehot;

  fru_find_first #(.WIDTH(16), .INDEX(4)) u_match_first (
    .bits  (match_mask),
    .found (match_found),
    .index (match_index)
  );

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_match_onehot
      assign match_onehot[i] = (match_index == i);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      match_mask <= 16'd0;
    end else if (scan_state == SCAN_MATCH) begin
      match_mask <= byte_match;
    end else if (scan_state == SCAN_MODIFY) begin
      match_mask <= match_mask & ~match_onehot;
    end
  end

  // stale draining flags are cleared when the scan starts without a drain
  wire [127:0] flag_clear;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_flag_clear
      assign flag_clear[8*i+7:8*i] = 8'hbf;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      scan_state <= SCAN_IDLE;
    end else begin
      case (scan_state)
        SCAN_IDLE:   scan_state <= scan_start ? SCAN_READ : SCAN_IDLE;
        SCAN_READ:   scan_state <= table_grant ? SCAN_DATA : SCAN_READ;
        SCAN_DATA:   scan_state <= SCAN_MATCH;
        SCAN_MATCH:  scan_state <= SCAN_MODIFY;
        SCAN_MODIFY: scan_state <= match_found ? SCAN_MODIFY : SCAN_WRITE;
        SCAN_WRITE:  scan_state <= table_grant ? (scan_pointer[8] ? SCAN_IDLE : SCAN_READ) : SCAN_WRITE;
        default:     scan_state <= SCAN_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      scan_pointer <= 9'd0;
    end else if (scan_start) begin
      scan_pointer <= 9'd0;
    end else if (scan_read_grant) begin
      scan_pointer <= scan_pointer + 9'd1;
    end
  end

  wire scan_setup_clk;
  fru_clock_gate u_scan_setup_gate (.clk(clk), .enable(scan_start), .scan_en(scan_en), .gated_clk(scan_setup_clk));

  always @(posedge scan_setup_clk) begin
    scan_engine <= queue_head;
    scan_live   <= ~failed;
    scan_fresh  <= !drain_active;
  end

  always @(posedge clk) begin
    if (reset) begin
      round_robin <= 6'd0;
    end else if (scan_start) begin
      round_robin <= (queue_head == LAST_ENGINE) ? 6'd0 : queue_head + 6'd1;
    end else if ((scan_state == SCAN_MODIFY) && match_found) begin
      round_robin <= target_next;
    end
  end

  always @(posedge clk) begin
    if (scan_read_grant) begin
      work_row <= scan_pointer[7:0];
    end
  end

  wire work_load = (scan_state == SCAN_DATA) || ((scan_state == SCAN_MODIFY) && match_found);
  wire work_clk;
  fru_clock_gate u_work_gate (.clk(clk), .enable(work_load), .scan_en(scan_en), .gated_clk(work_clk));

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_work
      wire remap_here = (scan_state == SCAN_MODIFY) && (match_index == i);
      wire [7:0] read_byte = table_read_data[8*i+7:8*i] & (scan_fresh ? flag_clear[8*i+7:8*i] : 8'hff);
      always @(posedge work_clk) begin
        if (scan_state == SCAN_DATA) begin
          work_data[8*i+7:8*i] <= read_byte;
        end else if (remap_here) begin
          work_data[8*i+7:8*i] <= {2'b01, target_engine};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      work_valid <= 1'b0;
    end else if (scan_state == SCAN_DATA) begin
      work_valid <= 1'b1;
    end else if (scan_write_grant) begin
      work_valid <= 1'b0;
    end
  end

  assign bypass_valid = work_valid;
  assign bypass_row   = work_row;
  assign bypass_data  = work_data;
  assign scan_active  = (scan_state != SCAN_IDLE);
  assign scan_row     = scan_pointer;

  // ==========================================================================
  // Walk stack: the newest scanned failure walks first
  // ==========================================================================

  wire [6*QDEPTH-1:0] stack_flat;
  reg  [QBITS:0] stack_count;
  wire           stack_pop;
  wire [QBITS-1:0] stack_top_index = stack_count[QBITS-1:0] - 1'b1;
  wire [5:0]     stack_top = stack_flat[6*stack_top_index +: 6];

  generate
    for (q = 0; q < QDEPTH; q = q + 1) begin : g_stack
      wire entry_load = scan_done && (stack_count[QBITS-1:0] == q);
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(entry_load), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [5:0] entry;
      always @(posedge entry_clk) begin
        entry <= scan_engine;
      end
      assign stack_flat[6*q +: 6] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      stack_count <= {(QBITS+1){1'b0}};
    end else if (scan_done) begin
      stack_count <= stack_count + 1'b1;
    end else if (stack_pop) begin
      stack_count <= stack_count - 1'b1;
    end
  end

  // ==========================================================================
  // Packets in flight when a failure is marked
  // ==========================================================================

  reg  [15:0] entered_count;
  reg  [15:0] completed_count;
  reg  [15:0] entered_snapshot;
  wire [15:0] completed_lead = completed_count - entered_snapshot;
  wire        entered_done = (completed_lead < 16'h8000);

  always @(posedge clk) begin
    if (reset) begin
      entered_count <= 16'd0;
    end else if (packet_entered) begin
      entered_count <= entered_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      completed_count <= 16'd0;
    end else begin
      completed_count <= completed_count + {15'd0, packet_completed} + {15'd0, desc_written_live};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      entered_snapshot <= 16'd0;
    end else if (failed_event) begin
      entered_snapshot <= entered_count;
    end
  end

  // ==========================================================================
  // Hold queue
  // ==========================================================================

  reg  [7:0]  hold_write;
  reg  [7:0]  hold_read;
  reg  [8:0]  hold_entries;
  reg         hold_room_q;
  wire        hold_fetch;
  wire        hold_pop;
  wire [31:0] hold_read_data;

  fru_sram_256x32 u_hold (
    .clk        (clk),
    .enable     (hold_push_valid || hold_fetch),
    .write      (hold_push_valid),
    .address    (hold_push_valid ? hold_write : hold_read),
    .write_data (hold_push_data),
    .read_data  (hold_read_data)
  );

  always @(posedge clk) begin
    if (reset) begin
      hold_write <= 8'd0;
    end else if (hold_push_valid) begin
      hold_write <= hold_write + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      hold_read <= 8'd0;
    end else if (hold_pop) begin
      hold_read <= hold_read + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      hold_entries <= 9'd0;
    end else begin
      hold_entries <= hold_entries + {8'd0, hold_push_valid} - {8'd0, hold_pop};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      hold_room_q <= 1'b0;
    end else begin
      hold_room_q <= (hold_entries <= 9'd224);
    end
  end

  assign hold_space = (hold_entries != 9'd256);
  assign hold_room  = hold_room_q;
  assign hold_count = hold_entries;
  assign hold_event = hold_push_valid;

  // ==========================================================================
  // Replay walk and hold-queue release
  // ==========================================================================

  localparam [3:0] RET_IDLE       = 4'd0;
  localparam [3:0] RET_CHECK      = 4'd1;
  localparam [3:0] RET_DESC       = 4'd2;
  localparam [3:0] RET_DESC_DATA  = 4'd3;
  localparam [3:0] RET_HOLD       = 4'd4;
  localparam [3:0] RET_HOLD_DATA  = 4'd5;
  localparam [3:0] RET_OWNER      = 4'd6;
  localparam [3:0] RET_OWNER_DATA = 4'd7;
  localparam [3:0] RET_DECIDE     = 4'd8;
  localparam [3:0] RET_OFFER      = 4'd9;
  localparam [3:0] RET_DROP       = 4'd10;
  localparam [3:0] RET_LOAD       = 4'd11;

  reg  [3:0]  ret_state;
  reg         ret_walk;
  reg  [5:0]  ret_engine;
  reg  [31:0] ret_desc;
  reg  [5:0]  ret_owner;

  // The walked window's pointers are taken one cycle late; a settled window
  // with its free pointer at its head cannot change in that cycle
  reg  [5:0]  walk_head;
  reg  [5:0]  walk_tail;
  reg  [5:0]  walk_free;
  reg         walk_settled;
  wire [63:0] failed_wide  = {{(64-E){1'b0}}, failed};
  wire [63:0] settled_wide = {{(64-E){1'b0}}, window_settled};

  always @(posedge clk) begin
    walk_head    <= window_head[6*ret_engine +: 6];
    walk_tail    <= window_tail[6*ret_engine +: 6];
    walk_free    <= window_free[6*ret_engine +: 6];
    walk_settled <= settled_wide[ret_engine];
  end
  wire        owner_failed = failed_wide[ret_owner];

  wire        abortable = (ret_state == RET_LOAD) || (ret_state == RET_CHECK) || (ret_state == RET_DESC) || (ret_state == RET_DESC_DATA) ||
                          (ret_state == RET_OWNER) || (ret_state == RET_OWNER_DATA) || (ret_state == RET_DECIDE) ||
                          (ret_state == RET_HOLD) || (ret_state == RET_HOLD_DATA);
  wire        offer_abort = (ret_state == RET_OFFER) && failure_pending;
  wire        abort = (abortable && failure_pending) || offer_abort;
  wire        walk_start = (ret_state == RET_IDLE) && !failure_pending && (stack_count != 0) &&
                           entered_done && !retained_pending && desc_write_idle;
  wire        release_start = (ret_state == RET_IDLE) && !failure_pending && (stack_count == 0) &&
                              (hold_entries != 9'd0) && !retained_pending && desc_write_idle;
  wire        walk_empty = walk_settled && (walk_head == walk_tail) && (walk_free == walk_head);
  wire        walk_ready = walk_settled && (walk_head != walk_tail) && (walk_free == walk_head);
  wire        offer_taken = (ret_state == RET_OFFER) && retained_grant;
  wire        drop_taken = (ret_state == RET_DROP) && free_failover_ready;
  wire        slot_done = (offer_taken || drop_taken) && ret_walk;

  assign walk_quiet = (ret_state == RET_IDLE) || abortable;
  assign hold_fetch = (ret_state == RET_HOLD) && !hold_push_valid && !failure_pending;
  assign hold_pop   = (offer_taken || drop_taken) && !ret_walk;
  assign stack_pop  = (ret_state == RET_CHECK) && !failure_pending && walk_empty;

  always @(posedge clk) begin
    if (reset) begin
      ret_state <= RET_IDLE;
    end else if (abort) begin
      ret_state <= RET_IDLE;
    end else begin
      case (ret_state)
        RET_IDLE:       ret_state <= walk_start ? RET_LOAD : (release_start ? RET_HOLD : RET_IDLE);
        RET_LOAD:       ret_state <= RET_CHECK;
        RET_CHECK:      ret_state <= walk_empty ? RET_IDLE : (walk_ready ? RET_DESC : RET_CHECK);
        RET_DESC:       ret_state <= desc_read_grant ? RET_DESC_DATA : RET_DESC;
        RET_DESC_DATA:  ret_state <= RET_OWNER;
        RET_HOLD:       ret_state <= hold_fetch ? RET_HOLD_DATA : RET_HOLD;
        RET_HOLD_DATA:  ret_state <= RET_OWNER;
        RET_OWNER:      ret_state <= table_grant ? RET_OWNER_DATA : RET_OWNER;
        RET_OWNER_DATA: ret_state <= RET_DECIDE;
        RET_DECIDE:     ret_state <= !owner_failed ? RET_OFFER : (any_live ? RET_IDLE : RET_DROP);
        RET_OFFER:      ret_state <= retained_grant ? RET_IDLE : RET_OFFER;
        RET_DROP:       ret_state <= free_failover_ready ? RET_IDLE : RET_DROP;
        default:        ret_state <= RET_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ret_walk <= 1'b0;
    end else if (walk_start) begin
      ret_walk <= 1'b1;
    end else if (release_start) begin
      ret_walk <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (walk_start) begin
      ret_engine <= stack_top;
    end
  end

  wire desc_load = (ret_state == RET_DESC_DATA) || (ret_state == RET_HOLD_DATA);
  wire desc_clk;
  fru_clock_gate u_desc_gate (.clk(clk), .enable(desc_load), .scan_en(scan_en), .gated_clk(desc_clk));

  always @(posedge desc_clk) begin
    ret_desc <= ret_walk ? desc_read_data : hold_read_data;
  end

  wire [5:0] owner_entry = table_read_data[8*ret_desc[23:20] +: 6];

  always @(posedge clk) begin
    if (ret_state == RET_OWNER_DATA) begin
      ret_owner <= owner_entry;
    end
  end

  assign desc_read_valid  = (ret_state == RET_DESC) && !failure_pending;
  assign desc_read_engine = ret_engine;
  assign desc_read_slot   = walk_head[4:0];

  assign walk_skip   = slot_done;
  assign walk_engine = ret_engine;

  assign retained_valid  = (ret_state == RET_OFFER) && !failure_pending;
  assign retained_engine = ret_owner;
  assign retained_replay = ret_walk;
  assign retained_page   = ret_desc[8:0];
  assign retained_length = ret_desc[19:9];
  assign retained_bucket = ret_desc[31:20];

  assign free_failover_valid = (ret_state == RET_DROP);
  assign free_failover_page  = ret_desc[8:0];
  assign nolive_drop_event   = drop_taken;

  // ==========================================================================
  // Bucket table port: the scan owns it while it runs
  // ==========================================================================

  wire scan_table = (scan_state == SCAN_READ) || (scan_state == SCAN_WRITE);
  wire owner_table = (ret_state == RET_OWNER) && !failure_pending;

  assign table_request    = scan_table || owner_table;
  assign table_write      = (scan_state == SCAN_WRITE);
  assign table_row        = (scan_state == SCAN_READ) ? scan_pointer[7:0] :
                            (scan_state == SCAN_WRITE) ? work_row : ret_desc[31:24];
  assign table_write_data = work_data;

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Registered: a failure marked in this cycle shows from the next, and a
  // grant in the marking cycle counts as made before the failure and is walked
  // with the window. It also stays up one cycle after the last scan ends.
  reg pending_q;

  always @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= !queue_empty || (arrivals != {E{1'b0}}) || (arrivals_next != {E{1'b0}}) ||
                   (batch_in != {E{1'b0}}) || (scan_state != SCAN_IDLE);
    end
  end

  assign failure_pending = pending_q;

  wire drain_idle = !failure_pending && (stack_count == 0) && (hold_entries == 9'd0) &&
                    (ret_state == RET_IDLE) && !hold_in_flight && !lookup_busy && !hold_push_valid;

  always @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
    end else if (scan_done) begin
      drain_active <= 1'b1;
    end else if (drain_idle) begin
      drain_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Restore
  // ==========================================================================

  reg        restore_waiting;
  reg [5:0]  restore_last;
  wire       request_live = restore_request && !failed_wide[restore_request_engine];
  wire       restore_quiet = restore_waiting && !failure_pending && (stack_count == 0) && (ret_state == RET_IDLE) &&
                             (hold_entries == 9'd0) && !drain_active;

  // The restore applies when no first beat is in the lookup stages and no
  // packet that saw a failed owner at its liveness check is still before its
  // hold push or drop. A packet taken in the firing cycle or later reaches
  // that check after the engine is marked live. Back-to-back traffic would
  // never leave such a gap, so ingress closes between packets meanwhile.
  assign restore_fire = restore_quiet && !lookup_active && !hold_in_flight;

  always @(posedge clk) begin
    if (reset) begin
      restore_ready <= 1'b0;
    end else begin
      restore_ready <= restore_quiet && !restore_fire;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      restore_waiting <= 1'b0;
    end else if (restore_request && !request_live) begin
      restore_waiting <= 1'b1;
    end else if (restore_fire) begin
      restore_waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      restore_target <= 6'd0;
    end else if (restore_request && !request_live) begin
      restore_target <= restore_request_engine;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      restore_last <= 6'd0;
    end else if (restore_request) begin
      restore_last <= restore_request_engine;
    end
  end

  reg [E-1:0] requeue_q;

  always @(posedge clk) begin
    if (reset) begin
      requeue_q <= {E{1'b0}};
    end else begin
      requeue_q <= restore_apply ? (failed & ~restore_onehot) : {E{1'b0}};
    end
  end

  assign requeue                = requeue_q;
  always @(posedge clk) begin
    if (reset) begin
      restore_apply <= 1'b0;
    end else begin
      restore_apply <= restore_fire;
    end
  end

  assign restore_clear          = restore_apply;
  assign restore_engine         = restore_target;
  assign restore_pending        = restore_waiting;
  assign restore_pending_engine = restore_last;
  assign restore_done_event     = restore_apply || request_live;

  assign failover_state = {(ret_state != RET_IDLE) && !ret_walk, drain_active, stack_count != 0, scan_active};

endmodule
