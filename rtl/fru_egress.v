// ============================================================================
// fru_egress.v
// Egress FIFO, arbiter, sequence grant and east-edge registers
// ============================================================================

module fru_egress #(
  parameter ENGINES    = 32,
  parameter FIFO_DEPTH = 16
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  // live delay line
  input  wire                 live_valid,
  input  wire                 live_first,
  input  wire                 live_last,
  input  wire [255:0]         live_data,
  input  wire [31:0]          live_keep,
  input  wire [8:0]           live_page,
  input  wire [10:0]          live_length,
  input  wire                 owner_valid,
  input  wire [5:0]           owner_engine,
  input  wire                 owner_hold,
  input  wire [11:0]          owner_bucket,
  output reg                  egress_room,

  // egress stream
  output wire                 eg_valid,
  input  wire                 eg_ready,
  output wire [255:0]         eg_data,
  output wire [31:0]          eg_keep,
  output wire                 eg_last,
  output wire [5:0]           eg_engine,
  output wire [5:0]           eg_seq,
  output wire                 eg_replay,

  // engine state
  input  wire [ENGINES-1:0]   engine_failed,
  input  wire                 any_live,
  input  wire [ENGINES-1:0]   window_room,
  input  wire [6*ENGINES-1:0] window_tail,

  // grant and descriptor
  output wire                 grant_valid,
  output wire [5:0]           grant_engine,
  output wire [8:0]           grant_page,
  output wire                 grant_replay,
  output wire                 desc_write_valid,
  output wire [5:0]           desc_write_engine,
  output wire [4:0]           desc_write_slot,
  output wire [31:0]          desc_write_data,
  output wire                 desc_write_live,

  // retained packets from the failover unit
  input  wire                 retained_valid,
  input  wire [5:0]           retained_engine,
  input  wire                 retained_replay,
  input  wire [8:0]           retained_page,
  input  wire [10:0]          retained_length,
  input  wire [11:0]          retained_bucket,
  output wire                 retained_grant,
  output wire                 replay_start,
  output wire [8:0]           replay_page,
  output wire [10:0]          replay_length,
  input  wire                 replay_busy,
  input  wire                 beat_valid,
  input  wire [255:0]         beat_data,
  input  wire [31:0]          beat_keep,
  input  wire                 beat_last,
  output wire                 beat_pop,

  // hold queue and freeing
  output wire                 hold_push_valid,
  output wire [31:0]          hold_push_data,
  input  wire                 hold_space,
  output reg                  hold_in_flight,
  output wire                 free_drop_valid,
  output wire [8:0]           free_drop_page,
  input  wire                 free_drop_ready,
  output wire                 packet_completed,
  output wire                 nolive_drop_event
);

  assign eg_valid = 1'b0;
  assign eg_data = 256'd0;
  assign eg_keep = 32'd0;
  assign eg_last = 1'b0;
  assign eg_engine = 6'd0;
  assign eg_seq = 6'd0;
  assign eg_replay = 1'b0;
  assign grant_valid = 1'b0;
  assign grant_engine = 6'd0;
  assign grant_page = 9'd0;
  assign grant_replay = 1'b0;
  assign desc_write_valid = 1'b0;
  assign desc_write_engine = 6'd0;
  assign desc_write_slot = 5'd0;
  assign desc_write_data = 32'd0;
  assign desc_write_live = 1'b0;
  assign retained_grant = 1'b0;
  assign replay_start = 1'b0;
  assign replay_page = 9'd0;
  assign replay_length = 11'd0;
  assign beat_pop = 1'b0;
  assign hold_push_valid = 1'b0;
  assign hold_push_data = 32'd0;
  assign free_drop_valid = 1'b0;
  assign free_drop_page = 9'd0;
  assign packet_completed = 1'b0;
  assign nolive_drop_event = 1'b0;

  always @(posedge clk) begin
    egress_room <= 'd0;
    hold_in_flight <= 'd0;
  end

endmodule
