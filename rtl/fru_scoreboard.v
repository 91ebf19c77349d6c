// ============================================================================
// fru_scoreboard.v
// Engine windows, acknowledgments and descriptor macros
// ============================================================================

module fru_scoreboard #(
  parameter ENGINES = 28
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
  wire [5:0]  msg_seq [0:1];
  wire [1:0]  msg_known;
  wire [1:0]  msg_ack;

  assign msg_engine[0] = msg_q[0][11:6];
  assign msg_engine[1] = msg_q[1][11:6];
  assign msg_seq[0]    = msg_q[0][5:0];
  assign msg_seq[1]    = msg_q[1][5:0];
  assign msg_known[0]  = msg_present[0] && (msg_engine[0] < ENGINE_COUNT);
  assign msg_known[1]  = msg_present[1] && (msg_engine[1] < ENGINE_COUNT);
  assign msg_ack       = msg_known & ~msg_heartbeat;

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
  // Acknowledgment stage
  // ==========================================================================

  // An acknowledgment is judged in the cycle after the message register,
  // against head, tail and the failed flag as they stand in that cycle. The
  // verdict is registered, so the bitmap is set one cycle later. Only the
  // restore and the walk move a window backwards or past unacknowledged slots,
  // and both act on failed engines, whose acknowledgments are never taken.
  wire [E-1:0] taken_ch0;
  wire [E-1:0] taken_ch1;
  reg  [E-1:0] taken_ch0_q;
  reg  [E-1:0] taken_ch1_q;
  reg  [31:0]  slot_ch0_q;
  reg  [31:0]  slot_ch1_q;
  reg  [1:0]   ack_q;

  always @(posedge clk) begin
    if (reset) begin
      taken_ch0_q <= {E{1'b0}};
      taken_ch1_q <= {E{1'b0}};
      ack_q       <= 2'd0;
    end else begin
      taken_ch0_q <= taken_ch0;
      taken_ch1_q <= taken_ch1;
      ack_q       <= msg_ack;
    end
  end

  generate
    for (s = 0; s < 32; s = s + 1) begin : g_slot_decode
      always @(posedge clk) begin
        slot_ch0_q[s] <= (msg_seq[0][4:0] == s);
        slot_ch1_q[s] <= (msg_seq[1][4:0] == s);
      end
    end
  endgenerate

  // dropped acknowledgments
  wire dropped_ch0 = ack_q[0] && (taken_ch0_q == {E{1'b0}});
  wire dropped_ch1 = ack_q[1] && (taken_ch1_q == {E{1'b0}});

  always @(posedge clk) begin
    if (reset) begin
      ack_drop_count <= 2'd0;
    end else begin
      ack_drop_count <= {1'b0, dropped_ch0} + {1'b0, dropped_ch1};
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  wire [9*64-1:0] free_page_flat;
  wire [E-1:0]    grant_one;

  // Start pages are written one cycle after the grant, so the window's gate
  // enable comes straight from a flop. A slot's page is read only after the
  // head has passed the slot, several cycles after its acknowledgment.
  reg  [E-1:0]    page_write_q;
  reg  [8:0]      page_data_q;

  always @(posedge clk) begin
    if (reset) begin
      page_write_q <= {E{1'b0}};
    end else begin
      page_write_q <= grant_one;
    end
  end

  always @(posedge clk) begin
    page_data_q <= grant_page;
  end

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
      wire        skip_here    = walk_skip && (walk_engine == e);
      wire        ack_ch0      = msg_ack[0] && (msg_engine[0] == e) && !engine_failed[e];
      wire        ack_ch1      = msg_ack[1] && (msg_engine[1] == e) && !engine_failed[e];
      wire        advance      = (head != tail) && acked[head[4:0]];
      wire [5:0]  used         = tail - free;
      wire        free_move    = free_step[e] || skip_here;
      reg         room;

      // (seq - head) mod 64 < (tail - head) mod 64, as two compares
      wire        wrap         = (tail < head);
      wire        above_ch0    = (msg_seq[0] >= head);
      wire        above_ch1    = (msg_seq[1] >= head);
      wire        below_ch0    = (msg_seq[0] < tail);
      wire        below_ch1    = (msg_seq[1] < tail);
      wire        inside_ch0   = wrap ? (above_ch0 || below_ch0) : (above_ch0 && below_ch0);
      wire        inside_ch1   = wrap ? (above_ch1 || below_ch1) : (above_ch1 && below_ch1);

      assign taken_ch0[e]   = ack_ch0 && inside_ch0;
      assign taken_ch1[e]   = ack_ch1 && inside_ch1;
      assign window_room[e] = room;
      assign window_settled[e] = !advance;
      assign free_pending[e] = (free != head) && !(select_valid && (select_engine == e));
      assign grant_one[e]   = grant_here;
      assign window_tail[6*e+5:6*e] = tail;
      assign window_head[6*e+5:6*e] = head;
      assign window_free[6*e+5:6*e] = free;

      // tail
      wire tail_clk;
      fru_clock_gate u_tail_gate (.clk(clk), .enable(reset || restore_here || grant_here), .scan_en(scan_en), .gated_clk(tail_clk));
      always @(posedge tail_clk) begin
        if (reset || restore_here) begin
          tail <= 6'd0;
        end else begin
          tail <= tail + 6'd1;
        end
      end

      // room for a grant (tail - free < 32), registered from the next
      // pointers; a free pointer that moves always leaves room
      always @(posedge clk) begin
        if (reset || restore_here) begin
          room <= 1'b1;
        end else if (grant_here && !free_move) begin
          room <= (used < 6'd31);
        end else if (free_move && !grant_here) begin
          room <= 1'b1;
        end else begin
          room <= (used < 6'd32);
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

      // start pages, one gate for the window
      wire            page_clk;
      wire [9*32-1:0] slot_pages;
      wire [4:0]      written_slot = tail[4:0] - 5'd1;
      fru_clock_gate u_page_gate (.clk(clk), .enable(page_write_q[e]), .scan_en(scan_en), .gated_clk(page_clk));

      for (s = 0; s < 32; s = s + 1) begin : g_slot
        // acknowledgment bitmap; an allocated slot starts clear
        wire set_here   = (taken_ch0_q[e] && slot_ch0_q[s]) || (taken_ch1_q[e] && slot_ch1_q[s]);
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
            page <= page_data_q;
          end
        end
        assign slot_pages[9*s +: 9] = page;
      end

      // Start page at the free pointer, one cycle behind it. It is read only
      // for the selected engine, which was chosen while free != head. Then
      // its free pointer cannot have moved in the cycle before, because the
      // selected engine is masked from the choice, and its slot at free is
      // not written, because a slot is written before its acknowledgment can
      // move the head past it.
      reg [8:0] free_page;
      always @(posedge clk) begin
        free_page <= slot_pages[9*free[4:0] +: 9];
      end
      assign free_page_flat[9*e +: 9] = free_page;
    end

    for (e = E; e < 64; e = e + 1) begin : g_no_window
      assign free_page_flat[9*e +: 9] = 9'd0;
    end
  endgenerate

  // ==========================================================================
  // Slot freeing: pick an engine whose free pointer trails its head
  // ==========================================================================

  reg          spare_valid;
  reg  [8:0]   spare_page;
  wire [E-1:0] pending_upper;
  wire         upper_found;
  wire [5:0]   upper_index;
  wire         lower_found;
  wire [5:0]   lower_index;

  generate
    for (e = 0; e < E; e = e + 1) begin : g_pending
      if (e == 0) begin : g_first
        assign pending_upper[e] = 1'b0;
      end else begin : g_rest
        assign pending_upper[e] = free_pending[e] && (select_engine < e);
      end
      assign free_step[e] = select_advance && (select_engine == e);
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

  // The selection moves on while the spare register is empty, so it never
  // waits for free_slot_ready, which arrives late from the page unit.
  wire       select_advance = select_valid && !spare_valid;
  wire       select_load    = !select_valid || select_advance;
  wire [5:0] select_next    = upper_found ? upper_index : lower_index;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= lower_found;
    end
  end

  // Round robin from the engine after the last one chosen; the reset value
  // makes engine 0 the first choice.
  always @(posedge clk) begin
    if (reset) begin
      select_engine <= LAST_ENGINE;
    end else if (select_load && lower_found) begin
      select_engine <= select_next;
    end
  end

  // output register and its spare
  wire [8:0] select_page = free_page_flat[9*select_engine +: 9];
  wire       slot_taken  = free_slot_valid && free_slot_ready;
  wire       output_load = !free_slot_valid || slot_taken;
  wire       spare_load  = select_advance && !output_load;

  always @(posedge clk) begin
    if (reset) begin
      free_slot_valid <= 1'b0;
    end else if (output_load) begin
      free_slot_valid <= spare_valid || select_advance;
    end
  end

  always @(posedge clk) begin
    if (output_load) begin
      free_slot_page <= spare_valid ? spare_page : select_page;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (slot_taken) begin
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (spare_load) begin
      spare_page <= select_page;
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
