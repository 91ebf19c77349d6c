// ============================================================================
// fru_regs.v
// AXI4-Lite registers, counters and interrupt
// ============================================================================

module fru_regs #(
  parameter ENGINES = 32
) (
  input  wire                 clk,
  input  wire                 core_reset,
  input  wire                 clk_axi,
  input  wire                 axi_reset,
  input  wire                 scan_en,

  input  wire                 axi_awvalid,
  output wire                 axi_awready,
  input  wire [11:0]          axi_awaddr,
  input  wire [2:0]           axi_awprot,
  input  wire                 axi_wvalid,
  output wire                 axi_wready,
  input  wire [31:0]          axi_wdata,
  input  wire [3:0]           axi_wstrb,
  output wire                 axi_bvalid,
  input  wire                 axi_bready,
  output wire [1:0]           axi_bresp,
  input  wire                 axi_arvalid,
  output wire                 axi_arready,
  input  wire [11:0]          axi_araddr,
  input  wire [2:0]           axi_arprot,
  output wire                 axi_rvalid,
  input  wire                 axi_rready,
  output wire [31:0]          axi_rdata,
  output wire [1:0]           axi_rresp,
  output wire                 irq,

  // configuration
  output wire                 hb_enable,
  output wire [23:0]          hb_interval,
  input  wire                 core_ready,

  // events
  input  wire                 oversize_event,
  input  wire                 nolive_drop_live,
  input  wire                 nolive_drop_retained,
  input  wire [1:0]           bad_message_count,
  input  wire [1:0]           ack_drop_count,
  input  wire                 grant_valid,
  input  wire [5:0]           grant_engine,
  input  wire                 grant_replay,
  input  wire                 hold_event,
  input  wire                 failed_event,
  input  wire                 restore_done_event,

  // state
  input  wire [ENGINES-1:0]   engine_failed,
  input  wire [2*ENGINES-1:0] miss_count,
  input  wire [6*ENGINES-1:0] window_tail,
  input  wire [6*ENGINES-1:0] window_head,
  input  wire [6*ENGINES-1:0] window_free,
  input  wire [3:0]           failover_state,
  input  wire [8:0]           hold_count,
  input  wire [9:0]           free_count,
  input  wire                 restore_pending,
  input  wire [5:0]           restore_pending_engine,
  output wire                 restore_request,
  output wire [5:0]           restore_request_engine
);

  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = 2'd0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = 32'd0;
  assign axi_rresp = 2'd0;
  assign irq = 1'b0;
  assign hb_enable = 1'b0;
  assign hb_interval = 24'd1024;
  assign restore_request = 1'b0;
  assign restore_request_engine = 6'd0;

endmodule
