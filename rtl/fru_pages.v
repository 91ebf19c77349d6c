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
  output wire [9:0]  link_read_data,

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

  wire [31:0] link_read [0:1];
  fru_sram_256x32 u_link0 (.clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(32'd0), .read_data(link_read[0]));
  fru_sram_256x32 u_link1 (.clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(32'd0), .read_data(link_read[1]));
  assign page_available = 1'b0;
  assign page_number = 9'd0;
  assign link_read_grant = 1'b0;
  assign link_read_data = 10'd0;
  assign free_drop_ready = 1'b0;
  assign free_failover_ready = 1'b0;
  assign free_slot_ready = 1'b0;

  always @(posedge clk) begin
    pages_room <= 'd0;
    free_count <= 'd0;
  end

endmodule
