// ============================================================================
// fru_failover.v
// Heartbeat monitor, remap scan, replay walk and release
// ============================================================================

module fru_failover #(
  parameter ENGINES = 32
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  // configuration
  input  wire                 hb_enable,
  input  wire [23:0]          hb_interval,

  // messages
  input  wire [1:0]           message_valid,
  input  wire [1:0]           message_heartbeat,
  input  wire [11:0]          message_engine,

  // engine state
  output wire [ENGINES-1:0]   engine_failed,
  output wire                 any_live,
  output wire [2*ENGINES-1:0] miss_count,

  // bucket table port
  output wire                 table_request,
  output wire                 table_write,
  output wire [7:0]           table_row,
  output wire [127:0]         table_write_data,
  input  wire                 table_grant,
  input  wire [127:0]         table_read_data,
  output wire                 bypass_valid,
  output wire [7:0]           bypass_row,
  output wire [127:0]         bypass_data,
  output wire                 scan_active,
  output wire [8:0]           scan_row,
  output wire                 drain_active,
  input  wire                 lookup_busy,
  input  wire                 hold_in_flight,

  // packets in flight
  input  wire                 packet_entered,
  input  wire                 packet_completed,
  input  wire                 desc_written_live,

  // windows
  input  wire [6*ENGINES-1:0] window_head,
  input  wire [6*ENGINES-1:0] window_tail,
  input  wire [6*ENGINES-1:0] window_free,
  input  wire [ENGINES-1:0]   window_settled,
  output wire                 walk_skip,
  output wire [5:0]           walk_engine,
  output wire                 restore_clear,
  output wire [5:0]           restore_engine,
  output wire                 desc_read_valid,
  output wire [5:0]           desc_read_engine,
  output wire [4:0]           desc_read_slot,
  input  wire                 desc_read_grant,
  input  wire [31:0]          desc_read_data,

  // retained packets to egress
  output wire                 retained_valid,
  output wire [5:0]           retained_engine,
  output wire                 retained_replay,
  output wire [8:0]           retained_page,
  output wire [10:0]          retained_length,
  output wire [11:0]          retained_bucket,
  input  wire                 retained_grant,

  // hold queue
  input  wire                 hold_push_valid,
  input  wire [31:0]          hold_push_data,
  output wire                 hold_space,
  output wire                 hold_room,
  output wire                 free_failover_valid,
  output wire [8:0]           free_failover_page,
  input  wire                 free_failover_ready,

  // registers and events
  input  wire                 restore_request,
  input  wire [5:0]           restore_request_engine,
  output wire                 restore_pending,
  output wire [5:0]           restore_pending_engine,
  output wire                 failed_event,
  output wire                 restore_done_event,
  output wire                 nolive_drop_event,
  output wire                 hold_event,
  output wire [3:0]           failover_state,
  output wire [8:0]           hold_count
);

  wire [31:0] hold_read;
  fru_sram_256x32 u_hold (.clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(32'd0), .read_data(hold_read));
  assign engine_failed = {ENGINES{1'b0}};
  assign any_live = 1'b1;
  assign miss_count = {2*ENGINES{1'b0}};
  assign table_request = 1'b0;
  assign table_write = 1'b0;
  assign table_row = 8'd0;
  assign table_write_data = 128'd0;
  assign bypass_valid = 1'b0;
  assign bypass_row = 8'd0;
  assign bypass_data = 128'd0;
  assign scan_active = 1'b0;
  assign scan_row = 9'd0;
  assign drain_active = 1'b0;
  assign walk_skip = 1'b0;
  assign walk_engine = 6'd0;
  assign restore_clear = 1'b0;
  assign restore_engine = 6'd0;
  assign desc_read_valid = 1'b0;
  assign desc_read_engine = 6'd0;
  assign desc_read_slot = 5'd0;
  assign retained_valid = 1'b0;
  assign retained_engine = 6'd0;
  assign retained_replay = 1'b0;
  assign retained_page = 9'd0;
  assign retained_length = 11'd0;
  assign retained_bucket = 12'd0;
  assign hold_space = 1'b1;
  assign hold_room = 1'b1;
  assign free_failover_valid = 1'b0;
  assign free_failover_page = 9'd0;
  assign restore_pending = 1'b0;
  assign restore_pending_engine = 6'd0;
  assign failed_event = 1'b0;
  assign restore_done_event = 1'b0;
  assign nolive_drop_event = 1'b0;
  assign hold_event = 1'b0;
  assign failover_state = 4'd0;
  assign hold_count = 9'd0;

endmodule
