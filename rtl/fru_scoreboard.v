// ============================================================================
// fru_scoreboard.v
// Engine windows, acknowledgments and descriptor macros
// ============================================================================

module fru_scoreboard #(
  parameter ENGINES = 32
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  // message channels
  input  wire [13:0]          msg_ch0,
  input  wire [13:0]          msg_ch1,
  output reg  [1:0]           message_valid,
  output reg  [1:0]           message_heartbeat,
  output reg  [11:0]          message_engine,
  output reg  [1:0]           ack_drop_count,
  output reg  [1:0]           bad_message_count,
  input  wire [ENGINES-1:0]   engine_failed,

  // allocation at the egress grant
  input  wire                 grant_valid,
  input  wire [5:0]           grant_engine,
  input  wire [8:0]           grant_page,

  // window state
  output wire [ENGINES-1:0]   window_room,
  output wire [ENGINES-1:0]   window_settled,
  output wire [6*ENGINES-1:0] window_tail,
  output wire [6*ENGINES-1:0] window_head,
  output wire [6*ENGINES-1:0] window_free,

  // descriptors
  input  wire                 desc_write_valid,
  input  wire [5:0]           desc_write_engine,
  input  wire [4:0]           desc_write_slot,
  input  wire [31:0]          desc_write_data,
  input  wire                 desc_write_live,
  output reg                  desc_written_live,
  output wire                 desc_write_idle,
  input  wire                 desc_read_valid,
  input  wire [5:0]           desc_read_engine,
  input  wire [4:0]           desc_read_slot,
  output wire                 desc_read_grant,
  output wire [31:0]          desc_read_data,

  // walk and restore
  input  wire                 walk_skip,
  input  wire [5:0]           walk_engine,
  input  wire                 restore_clear,
  input  wire [5:0]           restore_engine,

  // slots to free
  output reg                  free_slot_valid,
  output reg  [8:0]           free_slot_page,
  input  wire                 free_slot_ready
);

  localparam E      = ENGINES;
  localparam [5:0] ENGINE_COUNT = ENGINES[5:0];
  localparam [5:0] LAST_ENGINE  = ENGINE_COUNT - 6'd1;
  localparam MACROS = (E + 7) / 8;

  genvar e;
  genvar s;

  // ==========================================================================
  // Message registers at the east edge
  // ==========================================================================

  reg  [13:0] msg_q [0:1];

  always @(posedge clk) begin
    if (reset) begin
      msg_q[0] <= 14'd0;
      msg_q[1] <= 14'd0;
    end else begin
      msg_q[0] <= msg_ch0;
      msg_q[1] <= msg_ch1;
    end
  end

  wire [1:0]  msg_present = {msg_q[1][13], msg_q[0][13]};
  wire [1:0]  msg_heartbeat = {msg_q[1][12], msg_q[0][12]};
  wire [5:0]  msg_engine [0:1];
  wire [1:0]  msg_known;
  wire [1:0]  msg_ack;

  assign msg_engine[0] = msg_q[0][11:6];
  assign msg_engine[1] = msg_q[1][11:6];
  assign msg_known[0]  = msg_present[0] && (msg_engine[0] < ENGINE_COUNT);
  assign msg_known[1]  = msg_present[1] && (msg_engine[1] < ENGINE_COUNT);
  assign msg_ack       = msg_known & ~msg_heartbeat;

  // acknowledgments decoded to one engine bit each, judged in the next cycle
  reg  [E-1:0] ack_one_ch0;
  reg  [E-1:0] ack_one_ch1;
  reg  [1:0]   ack_present;
  reg  [5:0]   ack_seq [0:1];

  genvar d;
  generate
    for (d = 0; d < E; d = d + 1) begin : g_decode
      always @(posedge clk) begin
        if (reset) begin
          ack_one_ch0[d] <= 1'b0;
          ack_one_ch1[d] <= 1'b0;
        end else begin
          ack_one_ch0[d] <= msg_ack[0] && (msg_engine[0] == d);
          ack_one_ch1[d] <= msg_ack[1] && (msg_engine[1] == d);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      ack_present <= 2'd0;
    end else begin
      ack_present <= msg_ack;
    end
  end

  always @(posedge clk) begin
    ack_seq[0] <= msg_q[0][5:0];
    ack_seq[1] <= msg_q[1][5:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      message_valid     <= 2'd0;
      message_heartbeat <= 2'd0;
      message_engine    <= 12'd0;
    end else begin
      message_valid     <= msg_known;
      message_heartbeat <= msg_heartbeat;
      message_engine    <= {msg_engine[1], msg_engine[0]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bad_message_count <= 2'd0;
    end else begin
      bad_message_count <= {1'b0, msg_present[0] && !msg_known[0]} + {1'b0, msg_present[1] && !msg_known[1]};
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  wire [9*E-1:0] candidate_flat;

  // grants, one cycle late, for the start pages
  reg          grant_late;
  reg  [5:0]   grant_late_engine;
  reg  [8:0]   grant_late_page;

  always @(posedge clk) begin
    if (reset) begin
      grant_late <= 1'b0;
    end else begin
      grant_late <= grant_valid;
    end
  end

  wire grant_late_clk;
  fru_clock_gate u_grant_late_gate (.clk(clk), .enable(grant_valid), .scan_en(scan_en), .gated_clk(grant_late_clk));

  always @(posedge grant_late_clk) begin
    grant_late_engine <= grant_engine;
    grant_late_page   <= grant_page;
  end

  wire [E-1:0] taken_ch0;
  wire [E-1:0] taken_ch1;
  wire [E-1:0] free_step;
  wire [E-1:0] free_pending;
  reg          select_valid;
  reg  [5:0]   select_engine;

  generate
    for (e = 0; e < E; e = e + 1) begin : g_window
      reg  [5:0]  tail;
      reg  [5:0]  head;
      reg  [5:0]  free;
      reg  [31:0] acked;
      wire        restore_here = restore_clear && (restore_engine == e);
      wire        grant_here   = grant_valid && (grant_engine == e);
      wire        written_here = grant_late && (grant_late_engine == e);
      wire [4:0]  written_slot = tail[4:0] - 5'd1;
      wire        skip_here    = walk_skip && (walk_engine == e);
      wire [5:0]  span         = tail - head;
      wire [5:0]  offset_ch0   = ack_seq[0] - head;
      wire [5:0]  offset_ch1   = ack_seq[1] - head;
      wire        ack_ch0      = ack_one_ch0[e] && !engine_failed[e];
      wire        ack_ch1      = ack_one_ch1[e] && !engine_failed[e];
      wire        advance      = (head != tail) && acked[head[4:0]];
      wire [5:0]  used         = tail - free;

      assign taken_ch0[e]   = ack_ch0 && (offset_ch0 < span);
      assign taken_ch1[e]   = ack_ch1 && (offset_ch1 < span);
      // room is registered; a grant in this cycle needs one slot more
      reg room;
      always @(posedge clk) begin
        if (reset || restore_here) begin
          room <= 1'b1;
        end else begin
          room <= grant_here ? (used < 6'd31) : (used < 6'd32);
        end
      end
      assign window_room[e] = room;
      assign window_settled[e] = !advance;
      assign free_pending[e] = (free != head) && !(select_valid && (select_engine == e));
      assign window_tail[6*e+5:6*e] = tail;
      assign window_head[6*e+5:6*e] = head;
      assign window_free[6*e+5:6*e] = free;

      // tail, counted every cycle so that the grant only feeds an adder
      always @(posedge clk) begin
        if (reset || restore_here) begin
          tail <= 6'd0;
        end else begin
          tail <= tail + {5'd0, grant_here};
        end
      end

      // head
      wire head_clk;
      fru_clock_gate u_head_gate (.clk(clk), .enable(reset || restore_here || advance || skip_here), .scan_en(scan_en), .gated_clk(head_clk));
      always @(posedge head_clk) begin
        if (reset || restore_here) begin
          head <= 6'd0;
        end else begin
          head <= head + 6'd1;
        end
      end

      // free pointer
      wire free_clk;
      fru_clock_gate u_free_gate (.clk(clk), .enable(reset || restore_here || free_step[e] || skip_here), .scan_en(scan_en), .gated_clk(free_clk));
      always @(posedge free_clk) begin
        if (reset || restore_here) begin
          free <= 6'd0;
        end else begin
          free <= free + 6'd1;
        end
      end

      // start pages, written the cycle after the grant (the slot is then tail - 1);
      // the slot cannot reach the free pointer before then
      wire [9*32-1:0] slot_pages;
      wire            page_clk;
      fru_clock_gate u_page_gate (.clk(clk), .enable(written_here), .scan_en(scan_en), .gated_clk(page_clk));

      // acknowledgment bitmap; an allocated slot starts clear
      for (s = 0; s < 32; s = s + 1) begin : g_slot
        wire set_here   = (taken_ch0[e] && (ack_seq[0][4:0] == s)) || (taken_ch1[e] && (ack_seq[1][4:0] == s));
        wire clear_here = reset || restore_here || (grant_here && (tail[4:0] == s));
        always @(posedge clk) begin
          if (clear_here) begin
            acked[s] <= 1'b0;
          end else if (set_here) begin
            acked[s] <= 1'b1;
          end
        end

        reg [8:0] page;
        always @(posedge page_clk) begin
          if (written_slot == s) begin
            page <= grant_late_page;
          end
        end
        assign slot_pages[9*s +: 9] = page;
      end

      // start page of the slot at the free pointer, one cycle behind it
      reg [8:0] candidate;
      always @(posedge clk) begin
        candidate <= slot_pages[9*free[4:0] +: 9];
      end
      assign candidate_flat[9*e +: 9] = candidate;
    end
  endgenerate

  // dropped acknowledgments, counted a cycle after the judgement
  reg [1:0] judged;
  reg [1:0] judged_taken;

  always @(posedge clk) begin
    if (reset) begin
      judged       <= 2'd0;
      judged_taken <= 2'd0;
    end else begin
      judged       <= ack_present;
      judged_taken <= {taken_ch1 != {E{1'b0}}, taken_ch0 != {E{1'b0}}};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ack_drop_count <= 2'd0;
    end else begin
      ack_drop_count <= {1'b0, judged[0] && !judged_taken[0]} + {1'b0, judged[1] && !judged_taken[1]};
    end
  end

  // ==========================================================================
  // Slot freeing: pick an engine whose free pointer trails its head
  // ==========================================================================

  reg  [5:0]   free_turn;
  wire [E-1:0] pending_upper;
  wire         upper_found;
  wire [5:0]   upper_index;
  wire         lower_found;
  wire [5:0]   lower_index;

  generate
    for (e = 0; e < E; e = e + 1) begin : g_pending
      assign pending_upper[e] = free_pending[e] && (e >= free_turn);
      assign free_step[e]     = select_valid && (select_engine == e) && (!free_slot_valid || free_slot_ready);
    end
  endgenerate

  fru_find_first #(.WIDTH(E), .INDEX(6)) u_upper_first (
    .bits  (pending_upper),
    .found (upper_found),
    .index (upper_index)
  );

  fru_find_first #(.WIDTH(E), .INDEX(6)) u_lower_first (
    .bits  (free_pending),
    .found (lower_found),
    .index (lower_index)
  );

  wire       select_advance = select_valid && (!free_slot_valid || free_slot_ready);
  wire       select_load    = !select_valid || select_advance;
  wire [5:0] select_next    = upper_found ? upper_index : lower_index;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= lower_found;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      select_engine <= 6'd0;
    end else if (select_load && lower_found) begin
      select_engine <= select_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_turn <= 6'd0;
    end else if (select_load && lower_found) begin
      free_turn <= (select_next == LAST_ENGINE) ? 6'd0 : select_next + 6'd1;
    end
  end


  always @(posedge clk) begin
    if (reset) begin
      free_slot_valid <= 1'b0;
    end else if (select_advance) begin
      free_slot_valid <= 1'b1;
    end else if (free_slot_ready) begin
      free_slot_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (select_advance) begin
      free_slot_page <= candidate_flat[9*select_engine +: 9];
    end
  end

  // ==========================================================================
  // Descriptor macros: engine e in macro e/8, row {e[2:0], slot}
  // ==========================================================================

  wire [4*44-1:0] write_flat;
  reg  [2:0]  write_put;
  reg  [2:0]  write_get;
  reg  [MACROS-1:0] last_was_write;
  reg  [2:0]  read_macro;
  wire [32*8-1:0] desc_macro_read;

  wire [7:0]  last_wide     = {{(8-MACROS){1'b0}}, last_was_write};
  wire        write_pending = (write_put != write_get);
  wire [43:0] write_entry   = write_flat[44*write_get[1:0] +: 44];
  wire [5:0]  write_engine  = write_entry[43:38];
  wire [2:0]  write_macro   = write_engine[5:3];
  wire [2:0]  request_macro = desc_read_engine[5:3];
  wire        read_wins     = desc_read_valid && (request_macro == write_macro) && last_wide[write_macro];
  wire        write_go      = write_pending && !read_wins;

  assign desc_read_grant = desc_read_valid && !(write_go && (request_macro == write_macro));
  assign desc_write_idle = !write_pending;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_write_fifo
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(desc_write_valid && (write_put[1:0] == w)), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [43:0] entry;
      always @(posedge entry_clk) begin
        entry <= {desc_write_engine, desc_write_slot, desc_write_data, desc_write_live};
      end
      assign write_flat[44*w +: 44] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      write_put <= 3'd0;
    end else if (desc_write_valid) begin
      write_put <= write_put + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_get <= 3'd0;
    end else if (write_go) begin
      write_get <= write_get + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      desc_written_live <= 1'b0;
    end else begin
      desc_written_live <= write_go && write_entry[0];
    end
  end

  generate
    for (w = MACROS; w < 8; w = w + 1) begin : g_no_desc
      assign desc_macro_read[32*w +: 32] = 32'd0;
    end
  endgenerate

  generate
    for (w = 0; w < MACROS; w = w + 1) begin : g_desc
      wire macro_write = write_go && (write_macro == w);
      wire macro_read  = desc_read_grant && (request_macro == w);
      wire [7:0] macro_row = macro_write ? {write_engine[2:0], write_entry[37:33]} : {desc_read_engine[2:0], desc_read_slot};

      always @(posedge clk) begin
        if (reset) begin
          last_was_write[w] <= 1'b0;
        end else if (macro_write || macro_read) begin
          last_was_write[w] <= macro_write;
        end
      end

      fru_sram_256x32 u_desc (
        .clk        (clk),
        .enable     (macro_write || macro_read),
        .write      (macro_write),
        .address    (macro_row),
        .write_data (write_entry[32:1]),
        .read_data  (desc_macro_read[32*w +: 32])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (desc_read_grant) begin
      read_macro <= request_macro;
    end
  end

  assign desc_read_data = desc_macro_read[32*read_macro +: 32];

endmodule
