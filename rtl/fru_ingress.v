// ============================================================================
// fru_ingress.v
// West-edge registers, packet framing and live delay line
// ============================================================================

module fru_ingress (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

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

  always @(posedge clk) begin
    in_ready <= 1'b0;
  end
  assign lookup_valid = 1'b0;
  assign lookup_tuple = 104'd0;
  assign page_take = 1'b0;
  assign link_write_valid = 1'b0;
  assign link_write_page = 9'd0;
  assign link_write_data = 10'd0;
  assign store_valid = 1'b0;
  assign store_bank = 3'd0;
  assign store_row = 8'd0;
  assign store_data = 256'd0;
  assign live_valid = 1'b0;
  assign live_first = 1'b0;
  assign live_last = 1'b0;
  assign live_data = 256'd0;
  assign live_keep = 32'd0;
  assign live_page = 9'd0;
  assign live_length = 11'd0;
  assign packet_entered = 1'b0;
  assign oversize_event = 1'b0;

endmodule
