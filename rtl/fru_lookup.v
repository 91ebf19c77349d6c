// ============================================================================
// fru_lookup.v
// Tuple hash, bucket table and remap bypass
// ============================================================================

module fru_lookup #(
  parameter ENGINES = 32
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // lookup request
  input  wire         lookup_valid,
  input  wire [103:0] lookup_tuple,

  // result, aligned with the first beat in the delay line
  output reg          owner_valid,
  output reg  [5:0]   owner_engine,
  output reg          owner_hold,
  output reg  [11:0]  owner_bucket,
  output wire         lookup_busy,

  output reg          table_ready,
  output reg          table_starved,

  // table port for the failover unit
  input  wire         table_request,
  input  wire         table_write,
  input  wire [7:0]   table_row,
  input  wire [127:0] table_write_data,
  output wire         table_grant,
  output wire [127:0] table_read_data,

  // remap scan state
  input  wire         bypass_valid,
  input  wire [7:0]   bypass_row,
  input  wire [127:0] bypass_data,
  input  wire         scan_active,
  input  wire [8:0]   scan_row,
  input  wire         drain_active
);

  fru_sram_256x128 u_table (.clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(128'd0), .read_data(table_read_data));
  assign table_grant = 1'b0;
  assign lookup_busy = 1'b0;

  always @(posedge clk) begin
    owner_valid <= 'd0;
    owner_engine <= 'd0;
    owner_hold <= 'd0;
    owner_bucket <= 'd0;
    table_ready <= 'd0;
    table_starved <= 'd0;
  end

endmodule
