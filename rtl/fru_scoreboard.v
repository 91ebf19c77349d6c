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

  localparam MACROS = (ENGINES + 7) / 8;
  wire [31:0] desc_read [0:MACROS-1];
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_desc
      fru_sram_256x32 u_desc (.clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(32'd0), .read_data(desc_read[m]));
    end
  endgenerate
  assign window_room = {ENGINES{1'b0}};
  assign window_settled = {ENGINES{1'b0}};
  assign window_tail = {6*ENGINES{1'b0}};
  assign window_head = {6*ENGINES{1'b0}};
  assign window_free = {6*ENGINES{1'b0}};
  assign desc_read_grant = 1'b0;
  assign desc_read_data = desc_read[0];

  always @(posedge clk) begin
    message_valid <= 'd0;
    message_heartbeat <= 'd0;
    message_engine <= 'd0;
    ack_drop_count <= 'd0;
    bad_message_count <= 'd0;
    desc_written_live <= 'd0;
    free_slot_valid <= 'd0;
    free_slot_page <= 'd0;
  end

endmodule
