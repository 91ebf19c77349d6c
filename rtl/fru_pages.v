// ============================================================================
// fru_pages.v
// Free-page bitmap, page search, links and freeing
// ============================================================================

module fru_pages (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // allocation
  output wire        page_available,
  output wire [8:0]  page_number,
  input  wire        page_take,

  // links
  input  wire        link_write_valid,
  input  wire [8:0]  link_write_page,
  input  wire [9:0]  link_write_data,
  input  wire        link_read_valid,
  input  wire [8:0]  link_read_page,
  output wire        link_read_grant,
  output wire [8:0]  link_read_data,

  // packets to free, by start page
  input  wire        free_drop_valid,
  input  wire [8:0]  free_drop_page,
  output wire        free_drop_ready,
  input  wire        free_failover_valid,
  input  wire [8:0]  free_failover_page,
  output wire        free_failover_ready,
  input  wire        free_slot_valid,
  input  wire [8:0]  free_slot_page,
  output wire        free_slot_ready,

  output reg         pages_room,
  output reg  [9:0]  free_count
);

  genvar p;

  // ==========================================================================
  // Free-page bitmap and search: lowest free even and odd page together, so
  // the pages taken alternate between the two link macros
  // ==========================================================================

  reg  [511:0] bitmap;
  reg          found_pending;
  reg          low_valid;
  reg  [8:0]   low_page;
  reg          high_valid;
  reg  [8:0]   high_page;
  reg  [2:0]   prefetch_count;
  wire         freed_valid;
  wire [8:0]   freed_page;

  wire [255:0] even_free;
  wire [255:0] odd_free;
  wire         even_found;
  wire [7:0]   even_index;
  wire         odd_found;
  wire [7:0]   odd_index;

  generate
    for (p = 0; p < 256; p = p + 1) begin : g_parity
      assign even_free[p] = bitmap[2*p];
      assign odd_free[p]  = bitmap[2*p+1];
    end
  endgenerate

  fru_find_first #(.WIDTH(256), .INDEX(8)) u_even_first (
    .bits  (even_free),
    .found (even_found),
    .index (even_index)
  );

  fru_find_first #(.WIDTH(256), .INDEX(8)) u_odd_first (
    .bits  (odd_free),
    .found (odd_found),
    .index (odd_index)
  );

  // with one parity left, its page goes first
  wire       low_found  = even_found || odd_found;
  wire [8:0] low_index  = even_found ? {even_index, 1'b0} : {odd_index, 1'b1};
  wire       high_found = even_found && odd_found;
  wire [8:0] high_index = {odd_index, 1'b1};
  wire       search = !found_pending && (prefetch_count <= 3'd2) && low_found;

  always @(posedge clk) begin
    if (reset) begin
      found_pending <= 1'b0;
    end else begin
      found_pending <= search;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid  <= search;
      high_valid <= search && high_found;
    end
  end

  always @(posedge clk) begin
    if (search) begin
      low_page  <= low_index;
      high_page <= high_index;
    end
  end

  generate
    for (p = 0; p < 512; p = p + 1) begin : g_bitmap
      wire take_here = (low_valid && (low_page == p)) || (high_valid && (high_page == p));
      wire free_here = freed_valid && (freed_page == p);
      always @(posedge clk) begin
        if (reset) begin
          bitmap[p] <= 1'b1;
        end else if (take_here) begin
          bitmap[p] <= 1'b0;
        end else if (free_here) begin
          bitmap[p] <= 1'b1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Prefetched free pages
  // ==========================================================================

  wire [35:0] prefetch_flat;
  reg  [1:0] prefetch_put;
  reg  [1:0] prefetch_get;
  wire [1:0] prefetch_put_second = prefetch_put + 2'd1;

  genvar f;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_prefetch
      wire load_low  = low_valid && (prefetch_put == f);
      wire load_high = high_valid && (prefetch_put_second == f);
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(load_low || load_high), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [8:0] entry;
      always @(posedge entry_clk) begin
        entry <= load_low ? low_page : high_page;
      end
      assign prefetch_flat[9*f +: 9] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      prefetch_put <= 2'd0;
    end else begin
      prefetch_put <= prefetch_put + {1'b0, low_valid} + {1'b0, high_valid};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      prefetch_get <= 2'd0;
    end else if (page_take) begin
      prefetch_get <= prefetch_get + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      prefetch_count <= 3'd0;
    end else begin
      prefetch_count <= prefetch_count + {2'd0, low_valid} + {2'd0, high_valid} - {2'd0, page_take};
    end
  end

  assign page_available = (prefetch_count != 3'd0);
  assign page_number    = prefetch_flat[9*prefetch_get +: 9];

  // ==========================================================================
  // Free-page count and the room to start a packet
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      free_count <= 10'd512;
    end else begin
      free_count <= free_count + {9'd0, freed_valid} - {9'd0, page_take};
    end
  end

  // 16 pages for the next packet, 16 for the one in progress, 2 taken before the count shows them
  always @(posedge clk) begin
    if (reset) begin
      pages_room <= 1'b0;
    end else begin
      pages_room <= (free_count >= 10'd34);
    end
  end

  // ==========================================================================
  // Start pages of packets to free
  // ==========================================================================

  wire [35:0] start_flat;
  reg  [1:0] start_put;
  reg  [1:0] start_get;
  reg  [2:0] start_count;
  wire       start_room = (start_count != 3'd4);
  wire       start_pop;

  assign free_drop_ready     = start_room;
  assign free_failover_ready = start_room && !free_drop_valid;
  assign free_slot_ready     = start_room && !free_drop_valid && !free_failover_valid;

  wire       start_push = start_room && (free_drop_valid || free_failover_valid || free_slot_valid);
  wire [8:0] start_in   = free_drop_valid ? free_drop_page : (free_failover_valid ? free_failover_page : free_slot_page);

  generate
    for (f = 0; f < 4; f = f + 1) begin : g_start
      wire entry_clk;
      fru_clock_gate u_gate (.clk(clk), .enable(start_push && (start_put == f)), .scan_en(scan_en), .gated_clk(entry_clk));
      reg [8:0] entry;
      always @(posedge entry_clk) begin
        entry <= start_in;
      end
      assign start_flat[9*f +: 9] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      start_put <= 2'd0;
    end else if (start_push) begin
      start_put <= start_put + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      start_get <= 2'd0;
    end else if (start_pop) begin
      start_get <= start_get + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      start_count <= 3'd0;
    end else begin
      start_count <= start_count + {2'd0, start_push} - {2'd0, start_pop};
    end
  end

  // ==========================================================================
  // Link chase: two chains take turns, so one link is read a cycle while each
  // chain registers its link data before reading the next page
  // ==========================================================================

  wire [31:0] link_macro_read [0:1];
  reg         issued;
  reg         issued_chain;
  reg  [8:0]  issued_page;
  reg         link_valid;
  reg         link_chain;
  reg  [8:0]  link_page;
  reg  [9:0]  link_data;
  reg  [1:0]  held;
  reg  [8:0]  held_page [0:1];

  wire        start_ready = (start_count != 3'd0);
  wire [8:0]  start_head  = start_flat[9*start_get +: 9];
  wire        follow      = link_valid && !link_data[9];
  wire [1:0]  follow_here;
  wire [1:0]  busy;
  wire [1:0]  want;
  wire [1:0]  clear_to_read;
  wire [8:0]  chain_page [0:1];

  assign follow_here[0] = follow && !link_chain;
  assign follow_here[1] = follow && link_chain;
  assign busy[0] = held[0] || (issued && !issued_chain) || follow_here[0];
  assign busy[1] = held[1] || (issued && issued_chain) || follow_here[1];

  // one chain a cycle takes a new packet's start page
  wire        take_start = start_ready && (busy != 2'b11);
  wire        start_chain = !busy[0] ? 1'b0 : 1'b1;

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_chain
      wire start_here = take_start && (start_chain == c);
      assign want[c]       = follow_here[c] || held[c] || start_here;
      assign chain_page[c] = follow_here[c] ? link_data[8:0] : (held[c] ? held_page[c] : start_head);
      assign clear_to_read[c] = want[c] && !(link_write_valid && (link_write_page[0] == chain_page[c][0]));
    end
  endgenerate

  wire        chase_issue = clear_to_read[0] || clear_to_read[1];
  wire        issue_chain = !clear_to_read[0];
  wire [8:0]  chase_page  = issue_chain ? chain_page[1] : chain_page[0];

  assign start_pop   = take_start;
  assign freed_valid = link_valid;
  assign freed_page  = link_page;

  generate
    for (c = 0; c < 2; c = c + 1) begin : g_held
      wire wait_here = want[c] && !(chase_issue && (issue_chain == c));
      always @(posedge clk) begin
        if (reset) begin
          held[c] <= 1'b0;
        end else begin
          held[c] <= wait_here;
        end
      end
      always @(posedge clk) begin
        if (wait_here) begin
          held_page[c] <= chain_page[c];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      issued     <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      issued     <= chase_issue;
      link_valid <= issued;
    end
  end

  always @(posedge clk) begin
    if (chase_issue) begin
      issued_chain <= issue_chain;
      issued_page  <= chase_page;
    end
  end

  // data cycle: select the macro and register
  wire link_clk;
  fru_clock_gate u_link_gate (.clk(clk), .enable(issued), .scan_en(scan_en), .gated_clk(link_clk));

  always @(posedge link_clk) begin
    link_chain <= issued_chain;
    link_page  <= issued_page;
    link_data  <= link_macro_read[issued_page[0]][9:0];
  end

  // ==========================================================================
  // Link macros: link of page p in macro p[0], row p[8:1]
  // ==========================================================================

  reg reader_macro;

  assign link_read_grant = link_read_valid &&
                           !(link_write_valid && (link_write_page[0] == link_read_page[0])) &&
                           !(chase_issue && (chase_page[0] == link_read_page[0]));

  generate
    for (f = 0; f < 2; f = f + 1) begin : g_link
      wire       macro_write = link_write_valid && (link_write_page[0] == f);
      wire       macro_chase = chase_issue && (chase_page[0] == f);
      wire       macro_read  = link_read_grant && (link_read_page[0] == f);
      wire [7:0] macro_row   = macro_write ? link_write_page[8:1] : (macro_chase ? chase_page[8:1] : link_read_page[8:1]);
      fru_sram_256x32 u_link (
        .clk        (clk),
        .enable     (macro_write || macro_chase || macro_read),
        .write      (macro_write),
        .address    (macro_row),
        .write_data ({22'd0, link_write_data}),
        .read_data  (link_macro_read[f])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (link_read_grant) begin
      reader_macro <= link_read_page[0];
    end
  end

  assign link_read_data = link_macro_read[reader_macro][8:0];

endmodule
