// ============================================================================
// fru_ingress.v
// West-edge registers, packet framing and live delay line
// ============================================================================

module fru_ingress (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         port_reset_n,

  // ingress stream
  input  wire         in_valid,
  output reg          in_ready,
  input  wire [255:0] in_data,
  input  wire [31:0]  in_keep,
  input  wire         in_last,
  input  wire [103:0] in_tuple,

  // credits
  input  wire         egress_room,
  input  wire         pages_room,
  input  wire         hold_room,
  input  wire         restore_ready,
  input  wire         table_ready,
  input  wire         table_starved,

  // lookup request
  output wire         lookup_valid,
  output wire [103:0] lookup_tuple,

  // pages and links
  input  wire         page_available,
  input  wire [8:0]   page_number,
  output wire         page_take,
  output wire         link_write_valid,
  output wire [8:0]   link_write_page,
  output wire [9:0]   link_write_data,

  // write bus
  output wire         store_valid,
  output wire [2:0]   store_bank,
  output wire [7:0]   store_row,
  output wire [255:0] store_data,

  // live delay line
  output wire         live_valid,
  output wire         live_first,
  output wire         live_last,
  output wire [255:0] live_data,
  output wire [31:0]  live_keep,
  output wire [8:0]   live_page,
  output wire [10:0]  live_length,

  output wire         packet_entered,
  output wire         oversize_event
);

  // ==========================================================================
  // West-edge registers and framing
  // ==========================================================================

  reg          in_packet;
  reg          dropping;
  reg  [5:0]   beat_count;

  reg          s1_valid;
  reg          s1_first;
  reg          s1_last;
  reg          s1_cut;
  reg  [5:0]   s1_beat;
  reg  [255:0] s1_data;
  reg  [31:0]  s1_keep;
  reg  [103:0] s1_tuple;
  reg          s1_entered;

  wire         accept     = in_valid && in_ready;
  wire         keep_beat  = accept && !dropping;
  wire         first_beat = !in_packet;
  wire [5:0]   beat_index = first_beat ? 6'd0 : beat_count;
  wire         cut        = (beat_index == 6'd63) && !in_last;
  wire         ends       = in_last || cut;

  always @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (keep_beat) begin
      in_packet <= !ends;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
    end else if (keep_beat && cut) begin
      dropping <= 1'b1;
    end else if (accept && dropping && in_last) begin
      dropping <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_count <= 6'd0;
    end else if (keep_beat) begin
      beat_count <= ends ? 6'd0 : beat_index + 6'd1;
    end
  end

  // in_ready: shortages of pages or hold-queue room, and a restore about to
  // apply, stop ingress only between packets
  wire in_packet_next = keep_beat ? !ends : in_packet;
  wire dropping_next  = (keep_beat && cut) || (dropping && !(accept && in_last));
  wire start_next     = !in_packet_next && !dropping_next;

  always @(posedge clk) begin
    if (!port_reset_n || reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= table_ready && egress_room && !table_starved && (!start_next || (pages_room && hold_room && !restore_ready));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      s1_valid   <= 1'b0;
      s1_entered <= 1'b0;
    end else begin
      s1_valid   <= keep_beat;
      s1_entered <= keep_beat && first_beat;
    end
  end

  wire s1_clk;
  fru_clock_gate u_s1_gate (.clk(clk), .enable(keep_beat), .scan_en(scan_en), .gated_clk(s1_clk));

  always @(posedge s1_clk) begin
    s1_first <= first_beat;
    s1_last  <= ends;
    s1_cut   <= cut;
    s1_beat  <= beat_index;
    s1_data  <= in_data;
    s1_keep  <= in_keep;
  end

  wire tuple_clk;
  fru_clock_gate u_tuple_gate (.clk(clk), .enable(keep_beat && first_beat), .scan_en(scan_en), .gated_clk(tuple_clk));

  always @(posedge tuple_clk) begin
    s1_tuple <= in_tuple;
  end

  assign lookup_valid   = s1_valid && s1_first;
  assign lookup_tuple   = s1_tuple;
  assign packet_entered = s1_entered;
  assign oversize_event = s1_valid && s1_cut;

  // ==========================================================================
  // Cycle 1: pages and length
  // ==========================================================================

  reg  [8:0]   current_page;
  reg  [8:0]   start_page;

  wire         new_page   = s1_valid && (s1_beat[1:0] == 2'd0);
  wire [8:0]   beat_page  = new_page ? page_number : current_page;
  wire [8:0]   first_page = s1_first ? page_number : start_page;

  // bytes minus one of a contiguous keep
  wire [4:0]   last_bytes;
  assign last_bytes[4] = s1_keep[16];
  assign last_bytes[3] = s1_keep[8] ^ s1_keep[16] ^ s1_keep[24];
  assign last_bytes[2] = s1_keep[4] ^ s1_keep[8] ^ s1_keep[12] ^ s1_keep[16] ^ s1_keep[20] ^ s1_keep[24] ^ s1_keep[28];
  assign last_bytes[1] = ^{s1_keep[30], s1_keep[28], s1_keep[26], s1_keep[24], s1_keep[22], s1_keep[20], s1_keep[18], s1_keep[16],
                           s1_keep[14], s1_keep[12], s1_keep[10], s1_keep[8], s1_keep[6], s1_keep[4], s1_keep[2]};
  assign last_bytes[0] = ^s1_keep[31:1];

  assign page_take = new_page;

  // prefetched page present whenever one is taken, once reset has been seen
  reg reset_seen;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset && new_page) begin
      assert (page_available);
    end
  end

  always @(posedge clk) begin
    if (new_page) begin
      current_page <= page_number;
    end
  end

  always @(posedge clk) begin
    if (s1_valid && s1_first) begin
      start_page <= page_number;
    end
  end

  reg          s2_valid;
  reg          s2_first;
  reg          s2_last;
  reg          s2_link;
  reg  [1:0]   s2_beat;
  reg  [8:0]   s2_page;
  reg  [8:0]   s2_previous;
  reg  [8:0]   s2_start;
  reg  [10:0]  s2_length;
  reg  [255:0] s2_data;
  reg  [31:0]  s2_keep;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_link  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_link  <= new_page && !s1_first;
    end
  end

  wire s2_clk;
  fru_clock_gate u_s2_gate (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(s2_clk));

  always @(posedge s2_clk) begin
    s2_first    <= s1_first;
    s2_last     <= s1_last;
    s2_beat     <= s1_beat[1:0];
    s2_page     <= beat_page;
    s2_previous <= current_page;
    s2_start    <= first_page;
    s2_length   <= {s1_beat, s1_cut ? 5'd31 : last_bytes};
    s2_data     <= s1_data;
    s2_keep     <= s1_keep;
  end

  // ==========================================================================
  // Cycle 2: write bus and page links
  // ==========================================================================

  assign store_valid = s2_valid;
  assign store_bank  = {s2_page[0], s2_beat[1:0]};
  assign store_row   = s2_page[8:1];
  assign store_data  = s2_data;

  reg          s3_valid;
  reg          s3_first;
  reg          s3_last;
  reg  [8:0]   s3_page;
  reg  [8:0]   s3_start;
  reg  [10:0]  s3_length;
  reg  [255:0] s3_data;
  reg  [31:0]  s3_keep;

  always @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  wire s3_clk;
  fru_clock_gate u_s3_gate (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(s3_clk));

  always @(posedge s3_clk) begin
    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_page   <= s2_page;
    s3_start  <= s2_start;
    s3_length <= s2_length;
    s3_data   <= s2_data;
    s3_keep   <= s2_keep;
  end

  // next-page link in cycle 2, last-page mark in cycle 3: they never meet
  wire mark_last = s3_valid && s3_last;

  assign link_write_valid = s2_link || mark_last;
  assign link_write_page  = s2_link ? s2_previous : s3_page;
  assign link_write_data  = s2_link ? {1'b0, s2_page} : {1'b1, 9'd0};

  // ==========================================================================
  // Cycle 3: delay line towards the east side
  // ==========================================================================

  reg          s4_valid;
  reg          s4_first;
  reg          s4_last;
  reg  [8:0]   s4_start;
  reg  [10:0]  s4_length;
  reg  [255:0] s4_data;
  reg  [31:0]  s4_keep;

  always @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  wire s4_clk;
  fru_clock_gate u_s4_gate (.clk(clk), .enable(s3_valid), .scan_en(scan_en), .gated_clk(s4_clk));

  always @(posedge s4_clk) begin
    s4_first  <= s3_first;
    s4_last   <= s3_last;
    s4_start  <= s3_start;
    s4_length <= s3_length;
    s4_data   <= s3_data;
    s4_keep   <= s3_keep;
  end

  assign live_valid  = s4_valid;
  assign live_first  = s4_first;
  assign live_last   = s4_last;
  assign live_data   = s4_data;
  assign live_keep   = s4_keep;
  assign live_page   = s4_start;
  assign live_length = s4_length;

endmodule
