// ============================================================================
// fru_regs.v
// AXI4-Lite registers, counters and interrupt
// ============================================================================

module fru_regs #(
  parameter ENGINES = 28
) (
  input  wire                 clk,
  input  wire                 core_reset,
  input  wire                 clk_axi,
  input  wire                 axi_reset,
  input  wire                 scan_en,
  input  wire                 port_reset_axi_n,

  input  wire                 axi_awvalid,
  output wire                 axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]          axi_awaddr,
  input  wire [2:0]           axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 axi_wvalid,
  output wire                 axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]          axi_wdata,
  input  wire [3:0]           axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                 axi_bvalid,
  input  wire                 axi_bready,
  output wire [1:0]           axi_bresp,
  input  wire                 axi_arvalid,
  output wire                 axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]          axi_araddr,
  input  wire [2:0]           axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam E          = ENGINES;
  localparam [5:0] ENGINE_COUNT = ENGINES[5:0];
  localparam MACROS     = (E + 7) / 8;
  localparam FIFO_DEPTH = 16;

  genvar e;

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam [9:0] WORD_ID          = 10'h000;
  localparam [9:0] WORD_PARAMS      = 10'h001;
  localparam [9:0] WORD_CONTROL     = 10'h002;
  localparam [9:0] WORD_HB_INTERVAL = 10'h003;
  localparam [9:0] WORD_STATUS      = 10'h004;
  localparam [9:0] WORD_IRQ_ENABLE  = 10'h005;
  localparam [9:0] WORD_FAILED_LO   = 10'h006;
  localparam [9:0] WORD_FAILED_HI   = 10'h007;
  localparam [9:0] WORD_RESTORE     = 10'h008;
  localparam [9:0] WORD_FAILOVER    = 10'h009;
  localparam [9:0] WORD_FREE_PAGES  = 10'h00a;
  localparam [9:0] WORD_OVERSIZE    = 10'h00c;
  localparam [9:0] WORD_NOLIVE      = 10'h00d;
  localparam [9:0] WORD_BAD_MESSAGE = 10'h00e;
  localparam [9:0] WORD_ACK_DROP    = 10'h00f;
  localparam [9:0] WORD_REPLAY      = 10'h010;
  localparam [9:0] WORD_HOLD        = 10'h011;

  // ==========================================================================
  // AXI domain: channels
  // ==========================================================================

  reg         aw_full;
  reg  [9:0]  aw_word;
  reg         w_full;
  reg  [23:0] w_data;
  reg  [2:0]  w_strb;
  reg         ar_full;
  reg  [9:0]  ar_word;
  reg         aw_ready_q;
  reg         w_ready_q;
  reg         ar_ready_q;
  reg         b_valid;
  reg  [1:0]  b_resp;
  reg         r_valid;
  reg  [31:0] r_data;
  reg  [1:0]  r_resp;
  reg         write_busy;
  reg         read_busy;
  reg         write_request;
  reg         read_request;
  reg         hb_enable_q;
  reg  [23:0] hb_interval_q;
  reg  [5:0]  irq_enable;
  reg         irq_q;

  // core side, read here as levels
  reg         write_seen;
  reg         read_seen;
  reg         write_error;
  reg         read_error;
  reg  [31:0] read_value;
  reg  [5:0]  status;

  wire        axi_idle_reset = axi_reset || !port_reset_axi_n;
  wire        read_done;
  wire        aw_take = axi_awvalid && aw_ready_q;
  wire        w_take  = axi_wvalid && w_ready_q;
  wire        ar_take = axi_arvalid && ar_ready_q;

  // write decode
  wire        write_axi_rw = (aw_word == WORD_CONTROL) || (aw_word == WORD_HB_INTERVAL) || (aw_word == WORD_IRQ_ENABLE);
  wire        write_core   = (aw_word == WORD_STATUS) || (aw_word == WORD_RESTORE);
  wire        write_start  = aw_full && w_full && !b_valid && !write_busy;
  wire        write_local  = write_start && (!write_core || !core_ready);
  wire        write_remote = write_start && write_core && core_ready;
  wire        write_back   = write_busy && (write_request == write_seen);
  wire        write_done   = write_local || write_back;

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      aw_full <= 1'b0;
    end else if (aw_take) begin
      aw_full <= 1'b1;
    end else if (write_done) begin
      aw_full <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      w_full <= 1'b0;
    end else if (w_take) begin
      w_full <= 1'b1;
    end else if (write_done) begin
      w_full <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[11:2];
    end
  end

  wire w_clk;
  fru_clock_gate u_w_gate (.clk(clk_axi), .enable(w_take), .scan_en(scan_en), .gated_clk(w_clk));

  always @(posedge w_clk) begin
    w_data <= axi_wdata[23:0];
    w_strb <= axi_wstrb[2:0];
  end

  always @(posedge clk_axi) begin
    if (axi_idle_reset) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= !(aw_full || aw_take) || write_done;
      w_ready_q  <= !(w_full || w_take) || write_done;
      ar_ready_q <= !(ar_full || ar_take) || read_done;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      write_busy <= 1'b0;
    end else if (write_remote) begin
      write_busy <= 1'b1;
    end else if (write_back) begin
      write_busy <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      write_request <= 1'b0;
    end else if (write_remote) begin
      write_request <= !write_request;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_idle_reset) begin
      b_valid <= 1'b0;
    end else if (write_done) begin
      b_valid <= 1'b1;
    end else if (axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      b_resp <= 2'd0;
    end else if (write_local) begin
      b_resp <= write_axi_rw ? 2'd0 : 2'd2;
    end else if (write_back) begin
      b_resp <= write_error ? 2'd2 : 2'd0;
    end
  end

  // configuration registers
  wire [23:0] strobe_mask = {{8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  wire [23:0] hb_merged   = (hb_interval_q & ~strobe_mask[23:0]) | (w_data[23:0] & strobe_mask[23:0]);

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      hb_enable_q <= 1'b0;
    end else if (write_local && (aw_word == WORD_CONTROL) && w_strb[0]) begin
      hb_enable_q <= w_data[0];
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      hb_interval_q <= 24'd1024;
    end else if (write_local && (aw_word == WORD_HB_INTERVAL)) begin
      hb_interval_q <= hb_merged;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      irq_enable <= 6'd0;
    end else if (write_local && (aw_word == WORD_IRQ_ENABLE) && w_strb[0]) begin
      irq_enable <= w_data[5:0];
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (status & irq_enable) != 6'd0;
    end
  end

  assign hb_enable   = hb_enable_q;
  assign hb_interval = hb_interval_q;
  assign irq         = irq_q;

  // read decode
  wire        read_axi  = (ar_word == WORD_ID) || (ar_word == WORD_PARAMS) || (ar_word == WORD_CONTROL) ||
                          (ar_word == WORD_HB_INTERVAL) || (ar_word == WORD_IRQ_ENABLE);
  wire        read_core_word;
  wire        read_start  = ar_full && !r_valid && !read_busy;
  wire        read_local  = read_start && (!read_core_word || !core_ready);
  wire        read_remote = read_start && read_core_word && core_ready;
  wire        read_back   = read_busy && (read_request == read_seen);
  assign      read_done   = read_local || read_back;

  reg  [31:0] local_value;

  always @(*) begin
    case (ar_word)
      WORD_ID:          local_value = 32'h4652_5501;
      WORD_PARAMS:      local_value = {8'd0, FIFO_DEPTH[7:0], 4'd0, MACROS[3:0], E[7:0]};
      WORD_CONTROL:     local_value = {31'd0, hb_enable_q};
      WORD_HB_INTERVAL: local_value = {8'd0, hb_interval_q};
      WORD_IRQ_ENABLE:  local_value = {26'd0, irq_enable};
      default:          local_value = 32'd0;
    endcase
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      ar_full <= 1'b0;
    end else if (ar_take) begin
      ar_full <= 1'b1;
    end else if (read_done) begin
      ar_full <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (ar_take) begin
      ar_word <= axi_araddr[11:2];
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      read_busy <= 1'b0;
    end else if (read_remote) begin
      read_busy <= 1'b1;
    end else if (read_back) begin
      read_busy <= 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_reset) begin
      read_request <= 1'b0;
    end else if (read_remote) begin
      read_request <= !read_request;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_idle_reset) begin
      r_valid <= 1'b0;
    end else if (read_done) begin
      r_valid <= 1'b1;
    end else if (axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  wire r_clk;
  fru_clock_gate u_r_gate (.clk(clk_axi), .enable(axi_reset || read_done), .scan_en(scan_en), .gated_clk(r_clk));

  always @(posedge r_clk) begin
    if (axi_reset) begin
      r_data <= 32'd0;
      r_resp <= 2'd0;
    end else if (read_local) begin
      r_data <= local_value;
      r_resp <= read_axi ? 2'd0 : 2'd2;
    end else begin
      r_data <= read_value;
      r_resp <= read_error ? 2'd2 : 2'd0;
    end
  end

  assign axi_awready = aw_ready_q;
  assign axi_wready  = w_ready_q;
  assign axi_arready = ar_ready_q;
  assign axi_bvalid  = b_valid;
  assign axi_bresp   = b_resp;
  assign axi_rvalid  = r_valid;
  assign axi_rdata   = r_data;
  assign axi_rresp   = r_resp;

  // ==========================================================================
  // Core domain: status, counters and the register requests
  // ==========================================================================

  wire [31:0] oversize_counter;
  wire [31:0] nolive_counter;
  wire [31:0] bad_message_counter;
  wire [31:0] ack_drop_counter;
  wire [31:0] replay_counter;
  wire [31:0] hold_counter;
  wire [32*E-1:0] packet_flat;

  // events, registered once at the block's edge
  reg         oversize_event_q;
  reg         nolive_drop_live_q;
  reg         nolive_drop_retained_q;
  reg  [1:0]  bad_message_count_q;
  reg  [1:0]  ack_drop_count_q;
  reg         grant_valid_q;
  reg  [5:0]  grant_engine_q;
  reg         grant_replay_q;
  reg         hold_event_q;
  reg         failed_event_q;
  reg         restore_done_event_q;

  always @(posedge clk) begin
    if (core_reset) begin
      oversize_event_q       <= 1'b0;
      nolive_drop_live_q     <= 1'b0;
      nolive_drop_retained_q <= 1'b0;
      bad_message_count_q    <= 2'd0;
      ack_drop_count_q       <= 2'd0;
      grant_valid_q          <= 1'b0;
      grant_replay_q         <= 1'b0;
      hold_event_q           <= 1'b0;
      failed_event_q         <= 1'b0;
      restore_done_event_q   <= 1'b0;
    end else begin
      oversize_event_q       <= oversize_event;
      nolive_drop_live_q     <= nolive_drop_live;
      nolive_drop_retained_q <= nolive_drop_retained;
      bad_message_count_q    <= bad_message_count;
      ack_drop_count_q       <= ack_drop_count;
      grant_valid_q          <= grant_valid;
      grant_replay_q         <= grant_replay;
      hold_event_q           <= hold_event;
      failed_event_q         <= failed_event;
      restore_done_event_q   <= restore_done_event;
    end
  end

  always @(posedge clk) begin
    grant_engine_q <= grant_engine;
  end

  wire        write_new = (write_request != write_seen) && !axi_reset;
  reg  [1:0]  read_step;
  reg  [9:0]  core_word;
  wire        read_new  = (read_request != read_seen) && !axi_reset && (read_step == 2'd0);
  wire        status_write = write_new && (aw_word == WORD_STATUS) && w_strb[0];
  wire        restore_write = write_new && (aw_word == WORD_RESTORE);
  wire        restore_bad = restore_pending || (w_data[5:0] >= ENGINE_COUNT);
  wire [5:0]  status_clear = status_write ? w_data[5:0] : 6'd0;
  wire [5:0]  status_set = {restore_done_event_q, ack_drop_count_q != 2'd0, bad_message_count_q != 2'd0,
                            nolive_drop_live_q || nolive_drop_retained_q, oversize_event_q, failed_event_q};

  always @(posedge clk) begin
    if (core_reset) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  assign restore_request        = restore_write && !restore_bad && w_strb[0];
  assign restore_request_engine = w_data[5:0];

  // The copies follow the requests while either domain is in reset, so no
  // request is seen from a reset of one side alone
  wire quiet = core_reset || axi_reset;

  always @(posedge clk) begin
    if (quiet) begin
      write_seen <= write_request;
    end else if (write_new) begin
      write_seen <= write_request;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      write_error <= 1'b1;
    end else if (write_new) begin
      write_error <= restore_write && restore_bad && w_strb[0];
    end
  end

  // a core read takes three cycles: address, value, return
  always @(posedge clk) begin
    if (quiet) begin
      read_seen <= read_request;
    end else if (read_step == 2'd2) begin
      read_seen <= read_request;
    end
  end

  always @(posedge clk) begin
    if (quiet) begin
      read_step <= 2'd0;
    end else if (read_new) begin
      read_step <= 2'd1;
    end else if (read_step != 2'd0) begin
      read_step <= (read_step == 2'd1) ? 2'd2 : 2'd0;
    end
  end

  wire word_clk;
  fru_clock_gate u_word_gate (.clk(clk), .enable(read_new), .scan_en(scan_en), .gated_clk(word_clk));

  always @(posedge word_clk) begin
    core_word <= ar_word;
  end

  // counters
  fru_event_counter u_oversize_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment ({1'b0, oversize_event_q}),
    .value     (oversize_counter)
  );

  fru_event_counter u_nolive_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment ({1'b0, nolive_drop_live_q} + {1'b0, nolive_drop_retained_q}),
    .value     (nolive_counter)
  );

  fru_event_counter u_bad_message_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment (bad_message_count_q),
    .value     (bad_message_counter)
  );

  fru_event_counter u_ack_drop_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment (ack_drop_count_q),
    .value     (ack_drop_counter)
  );

  fru_event_counter u_replay_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment ({1'b0, grant_valid_q && grant_replay_q}),
    .value     (replay_counter)
  );

  fru_event_counter u_hold_counter (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .increment ({1'b0, hold_event_q}),
    .value     (hold_counter)
  );

  generate
    for (e = 0; e < E; e = e + 1) begin : g_packet_counter
      wire count_here = grant_valid_q && (grant_engine_q == e);
      fru_event_counter u_counter (
        .clk       (clk),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .increment ({1'b0, count_here}),
        .value     (packet_flat[32*e +: 32])
      );
    end
  endgenerate

  // read path
  wire [63:0] failed_wide = {{(64-E){1'b0}}, engine_failed};
  wire [5:0]  read_engine = core_word[5:0];
  wire        engine_word  = (core_word[5:0] < ENGINE_COUNT);
  wire        counter_word = (core_word[9:6] == 4'd1) && engine_word;
  wire        window_word  = (core_word[9:6] == 4'd2) && engine_word;
  wire [5:0]  window_tail_e = window_tail[6*read_engine +: 6];
  wire [5:0]  window_head_e = window_head[6*read_engine +: 6];
  wire [5:0]  window_free_e = window_free[6*read_engine +: 6];
  wire [1:0]  window_miss_e = miss_count[2*read_engine +: 2];

  reg  [31:0] core_value;
  reg         core_known;
  reg  [31:0] fixed_value;
  reg         fixed_known;
  reg  [31:0] table_value;
  reg         table_known;

  wire [31:0] engine_value = counter_word ? packet_flat[32*read_engine +: 32] :
                             {5'd0, window_miss_e, failed_wide[read_engine], 2'd0, window_free_e, 2'd0, window_head_e, 2'd0, window_tail_e};

  always @(*) begin
    core_known = 1'b1;
    case (core_word)
      WORD_STATUS:      core_value = {26'd0, status};
      WORD_FAILED_LO:   core_value = failed_wide[31:0];
      WORD_FAILED_HI:   core_value = failed_wide[63:32];
      WORD_RESTORE:     core_value = {restore_pending, 25'd0, restore_pending_engine};
      WORD_FAILOVER:    core_value = {7'd0, hold_count, 12'd0, failover_state};
      WORD_FREE_PAGES:  core_value = {22'd0, free_count};
      WORD_OVERSIZE:    core_value = oversize_counter;
      WORD_NOLIVE:      core_value = nolive_counter;
      WORD_BAD_MESSAGE: core_value = bad_message_counter;
      WORD_ACK_DROP:    core_value = ack_drop_counter;
      WORD_REPLAY:      core_value = replay_counter;
      WORD_HOLD:        core_value = hold_counter;
      default: begin
        core_known = 1'b0;
        core_value = 32'd0;
      end
    endcase
  end

  wire value_clk;
  fru_clock_gate u_value_gate (.clk(clk), .enable(read_step == 2'd1), .scan_en(scan_en), .gated_clk(value_clk));

  always @(posedge value_clk) begin
    fixed_value <= core_value;
    fixed_known <= core_known;
    table_value <= engine_value;
    table_known <= counter_word || window_word;
  end

  assign read_core_word = !read_axi;

  always @(posedge clk) begin
    if (core_reset) begin
      read_value <= 32'd0;
      read_error <= 1'b1;
    end else if (read_step == 2'd2) begin
      read_value <= table_known ? table_value : (fixed_known ? fixed_value : 32'd0);
      read_error <= !(table_known || fixed_known);
    end
  end

endmodule
