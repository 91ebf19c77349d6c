// ============================================================================
// fru_retention.v
// Retention buffer banks, write bus and replay reader
// ============================================================================

module fru_retention #(
  parameter REPLAY_DEPTH = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // write bus from ingress
  input  wire         store_valid,
  input  wire [2:0]   store_bank,
  input  wire [7:0]   store_row,
  input  wire [255:0] store_data,

  // packet to read back
  input  wire         replay_start,
  input  wire [8:0]   replay_page,
  input  wire [10:0]  replay_length,
  output wire         replay_busy,

  // page links
  output wire         link_read_valid,
  output wire [8:0]   link_read_page,
  input  wire         link_read_grant,
  input  wire [8:0]   link_read_data,

  // beats to egress
  output reg          beat_valid,
  output wire [255:0] beat_data,
  output reg  [31:0]  beat_keep,
  output reg          beat_last,
  input  wire         beat_pop
);

  // --------------------------------------------------------------------------
  // Reader state
  // --------------------------------------------------------------------------

  reg         busy;
  reg  [8:0]  page;
  reg  [8:0]  next_page;
  reg         next_valid;
  reg         link_wanted;
  reg         link_waiting;
  reg  [5:0]  beat;
  reg  [5:0]  last_beat;
  reg  [4:0]  last_bytes;
  reg  [2:0]  credits;

  wire        page_step = (beat[1:0] == 2'd0) && (beat != 6'd0);
  wire        can_issue = busy && (credits != 3'd0) && (!page_step || next_valid);
  wire [8:0]  issue_page = page_step ? next_page : page;
  wire [2:0]  fetch_bank = {issue_page[0], beat[1:0]};
  wire        store_conflict = store_valid && (store_bank == fetch_bank);
  wire        fetch = can_issue && !store_conflict;
  wire        fetch_last = (beat == last_beat);
  wire [5:0]  beat_plus_four = beat + 6'd4;
  wire        more_pages = (beat_plus_four <= last_beat) && (last_beat >= 6'd4);

  assign replay_busy     = busy;
  assign link_read_valid = busy && link_wanted && !next_valid && !link_waiting;
  assign link_read_page  = page;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (replay_start) begin
      busy <= 1'b1;
    end else if (fetch && fetch_last) begin
      busy <= 1'b0;
    end
  end

  wire page_clk;
  fru_clock_gate u_page_gate (.clk(clk), .enable(replay_start || (fetch && page_step)), .scan_en(scan_en), .gated_clk(page_clk));

  always @(posedge page_clk) begin
    page <= replay_start ? replay_page : next_page;
  end

  wire length_clk;
  fru_clock_gate u_length_gate (.clk(clk), .enable(replay_start), .scan_en(scan_en), .gated_clk(length_clk));

  always @(posedge length_clk) begin
    last_beat  <= replay_length[10:5];
    last_bytes <= replay_length[4:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      beat <= 6'd0;
    end else if (replay_start) begin
      beat <= 6'd0;
    end else if (fetch) begin
      beat <= beat + 6'd1;
    end
  end

  // next page from the link of the current page
  always @(posedge clk) begin
    if (reset) begin
      link_wanted <= 1'b0;
    end else if (replay_start) begin
      link_wanted <= (replay_length[10:5] >= 6'd4);
    end else if (fetch && page_step) begin
      link_wanted <= more_pages;
    end else if (link_read_valid && link_read_grant) begin
      link_wanted <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      link_waiting <= 1'b0;
    end else begin
      link_waiting <= link_read_valid && link_read_grant;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (replay_start || (fetch && page_step)) begin
      next_valid <= 1'b0;
    end else if (link_waiting) begin
      next_valid <= 1'b1;
    end
  end

  wire next_clk;
  fru_clock_gate u_next_gate (.clk(clk), .enable(link_waiting), .scan_en(scan_en), .gated_clk(next_clk));

  always @(posedge next_clk) begin
    next_page <= link_read_data;
  end

  // egress buffer credits
  always @(posedge clk) begin
    if (reset) begin
      credits <= REPLAY_DEPTH[2:0];
    end else begin
      credits <= credits - {2'd0, fetch} + {2'd0, beat_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Banks: bank {page[0], beat[1:0]}, row page[8:1]; a write wins the bank
  // --------------------------------------------------------------------------

  wire [255:0] bank_read [0:7];
  reg  [2:0]   read_bank;

  genvar b;
  genvar m;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire       bank_store = store_valid && (store_bank == b);
      wire       bank_fetch = fetch && (fetch_bank == b);
      wire [7:0] bank_row   = bank_store ? store_row : issue_page[8:1];
      for (m = 0; m < 4; m = m + 1) begin : g_slice
        fru_sram_256x64 u_sram (
          .clk        (clk),
          .enable     (bank_store || bank_fetch),
          .write      (bank_store),
          .address    (bank_row),
          .write_data (store_data[64*m+63:64*m]),
          .read_data  (bank_read[b][64*m+63:64*m])
        );
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  wire [31:0] last_keep = 32'hffff_ffff >> (5'd31 - last_bytes);

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fetch;
    end
  end

  wire fetch_clk;
  fru_clock_gate u_fetch_gate (.clk(clk), .enable(fetch), .scan_en(scan_en), .gated_clk(fetch_clk));

  always @(posedge fetch_clk) begin
    read_bank <= fetch_bank;
    beat_last <= fetch_last;
    beat_keep <= fetch_last ? last_keep : 32'hffff_ffff;
  end

  assign beat_data = bank_read[read_bank];

endmodule
