// ============================================================================
// fru_lookup.v
// Tuple hash, bucket table and remap bypass
// ============================================================================

module fru_lookup #(
  parameter ENGINES = 28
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
  output reg          owner_honour,
  output reg  [11:0]  owner_bucket,
  output wire         lookup_busy,
  output wire         lookup_active,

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
  input  wire [8:0]   scan_row
);

  localparam [5:0] ENGINE_COUNT = ENGINES[5:0];

  genvar i;

  // ==========================================================================
  // Hash: CRC-12, polynomial 0x80F, most significant tuple bit first
  // ==========================================================================

  // The CRC is linear, so each bucket bit is the parity of a fixed set of tuple
  // bits; the sets are worked out at elaboration and built as balanced trees
  function [103:0] crc_sources;
    input [3:0] target;
    integer source;
    integer step;
    reg [11:0] state;
    reg        feedback;
    begin
      for (source = 0; source < 104; source = source + 1) begin
        state = 12'd0;
        for (step = 103; step >= 0; step = step - 1) begin
          feedback = state[11] ^ (step == source);
          state = {state[10:0], 1'b0} ^ (feedback ? 12'h80f : 12'h000);
        end
        crc_sources[source] = state[target];
      end
    end
  endfunction

  wire [11:0] crc;

  generate
    for (i = 0; i < 12; i = i + 1) begin : g_crc
      localparam [103:0] SOURCES = crc_sources(i[3:0]);
      assign crc[i] = ^(lookup_tuple & SOURCES);
    end
  endgenerate

  reg         read_valid;
  reg  [11:0] read_bucket;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  wire read_clk;
  fru_clock_gate u_read_gate (.clk(clk), .enable(lookup_valid), .scan_en(scan_en), .gated_clk(read_clk));

  always @(posedge read_clk) begin
    read_bucket <= crc;
  end

  // ==========================================================================
  // Table initialisation after reset: bucket b to engine b mod ENGINES
  // ==========================================================================

  reg          init_active;
  reg  [7:0]   init_row;
  reg  [5:0]   init_base;
  wire [127:0] init_data;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_init
      wire [5:0] sum   = init_base + i;
      wire [5:0] once  = (sum >= ENGINE_COUNT) ? sum - ENGINE_COUNT : sum;
      wire [5:0] twice = (once >= ENGINE_COUNT) ? once - ENGINE_COUNT : once;
      assign init_data[8*i+7:8*i] = {2'b00, twice};
    end
  endgenerate

  wire [5:0] base_sum   = init_base + 6'd16;
  wire [5:0] base_once  = (base_sum >= ENGINE_COUNT) ? base_sum - ENGINE_COUNT : base_sum;
  wire [5:0] base_twice = (base_once >= ENGINE_COUNT) ? base_once - ENGINE_COUNT : base_once;

  always @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
    end else if (init_row == 8'd255) begin
      init_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      init_row <= 8'd0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      init_base <= 6'd0;
    end else if (init_active) begin
      init_base <= base_twice;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= !init_active;
    end
  end

  // ==========================================================================
  // Table port: initialisation, then lookups, then the failover unit
  // ==========================================================================

  wire       lookup_read = read_valid && !init_active;
  wire [7:0] port_row    = init_active ? init_row : (lookup_read ? read_bucket[11:4] : table_row);

  assign table_grant = table_request && !init_active && !read_valid;

  fru_sram_256x128 u_table (
    .clk        (clk),
    .enable     (init_active || lookup_read || table_grant),
    .write      (init_active || (table_grant && table_write)),
    .address    (port_row),
    .write_data (init_active ? init_data : table_write_data),
    .read_data  (table_read_data)
  );

  // other users wait at most a few packets: in_ready drops for a cycle after 8
  reg [2:0] wait_cycles;

  always @(posedge clk) begin
    if (reset) begin
      wait_cycles <= 3'd0;
    end else if (!table_request || table_grant) begin
      wait_cycles <= 3'd0;
    end else if (wait_cycles != 3'd7) begin
      wait_cycles <= wait_cycles + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      table_starved <= 1'b0;
    end else begin
      table_starved <= (wait_cycles == 3'd7) && table_request && !table_grant;
    end
  end

  // ==========================================================================
  // Data cycle: byte select and remap bypass only
  // ==========================================================================

  reg        data_valid;
  reg [11:0] data_bucket;
  reg        data_behind;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= lookup_read;
    end
  end

  wire data_clk;
  fru_clock_gate u_data_gate (.clk(clk), .enable(lookup_read), .scan_en(scan_en), .gated_clk(data_clk));

  always @(posedge data_clk) begin
    data_bucket <= read_bucket;
    data_behind <= scan_active && ({1'b0, read_bucket[11:4]} < scan_row);
  end

  wire       bypass_hit  = bypass_valid && (bypass_row == data_bucket[11:4]);
  wire [6:0] table_byte  = table_read_data[8*data_bucket[3:0] +: 7];
  wire [6:0] bypass_byte = bypass_data[8*data_bucket[3:0] +: 7];
  wire [6:0] entry       = bypass_hit ? bypass_byte : table_byte;
  wire       honour      = bypass_hit || data_behind;

  always @(posedge clk) begin
    if (reset) begin
      owner_valid <= 1'b0;
    end else begin
      owner_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      owner_hold   <= 1'b0;
      owner_honour <= 1'b0;
    end else begin
      owner_hold   <= data_valid && entry[6];
      owner_honour <= data_valid && honour;
    end
  end

  wire owner_clk;
  fru_clock_gate u_owner_gate (.clk(clk), .enable(data_valid), .scan_en(scan_en), .gated_clk(owner_clk));

  always @(posedge owner_clk) begin
    owner_engine <= entry[5:0];
    owner_bucket <= data_bucket;
  end

  assign lookup_busy   = data_valid || owner_hold;
  assign lookup_active = lookup_valid || read_valid || data_valid || owner_valid;

endmodule
