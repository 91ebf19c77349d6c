// ============================================================================
// fru.v
// Engine-failover replay and flow re-homing unit
// ============================================================================

module fru #(
  parameter ENGINES = 28
) (
  input  wire         clk,
  input  wire         clk_axi,
  input  wire         rst_n,
  input  wire         rst_axi_n,

  // ingress stream
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  input  wire [31:0]  in_keep,
  input  wire         in_last,
  input  wire [103:0] in_tuple,

  // egress stream
  output wire         eg_valid,
  input  wire         eg_ready,
  output wire [255:0] eg_data,
  output wire [31:0]  eg_keep,
  output wire         eg_last,
  output wire [5:0]   eg_engine,
  output wire [5:0]   eg_seq,
  output wire         eg_replay,

  // acknowledgments and heartbeats
  input  wire [13:0]  msg_ch0,
  input  wire [13:0]  msg_ch1,

  // telemetry through-bus
  input  wire [319:0] tel_s_in,
  output wire [319:0] tel_n_out,

  // register interface
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire [2:0]   axi_awprot,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  input  wire [2:0]   axi_arprot,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,
  output wire         irq,

  // scan
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]  scan_out
);

  localparam E = ENGINES;

  // Chains are stitched in layout
  assign scan_out = 32'd0;

  // ==========================================================================
  // Reset trees
  // ==========================================================================

  wire core_reset_root;
  wire axi_reset_root;
  wire reset_ingress;
  wire reset_lookup;
  wire reset_pages;
  wire reset_retention;
  wire reset_scoreboard;
  wire reset_egress;
  wire reset_failover;
  wire reset_regs_core;
  wire reset_regs_axi;

  fru_reset_pipe #(.STAGES(1)) u_core_reset_root      (.clk(clk),     .reset_in(~rst_n),          .reset_out(core_reset_root));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_ingress   (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_ingress));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_lookup    (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_lookup));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_pages     (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_pages));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_retention (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_retention));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_scoreboard(.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_scoreboard));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_egress    (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_egress));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_failover  (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_failover));
  fru_reset_pipe #(.STAGES(2)) u_core_reset_regs      (.clk(clk),     .reset_in(core_reset_root), .reset_out(reset_regs_core));
  fru_reset_pipe #(.STAGES(2)) u_axi_reset_root       (.clk(clk_axi), .reset_in(~rst_axi_n),      .reset_out(axi_reset_root));
  fru_reset_pipe #(.STAGES(1)) u_axi_reset_regs       (.clk(clk_axi), .reset_in(axi_reset_root),  .reset_out(reset_regs_axi));

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // ingress credits
  wire         egress_room;
  wire         pages_room;
  wire         hold_room;
  wire         restore_ready;
  wire         table_ready;
  wire         table_starved;

  // lookup request
  wire         lookup_valid;
  wire [103:0] lookup_tuple;

  // page allocation and links
  wire         page_available;
  wire [8:0]   page_number;
  wire         page_take;
  wire         link_write_valid;
  wire [8:0]   link_write_page;
  wire [9:0]   link_write_data;
  wire         link_read_valid;
  wire [8:0]   link_read_page;
  wire         link_read_grant;
  wire [8:0]   link_read_data;

  // write bus
  wire         store_valid;
  wire [2:0]   store_bank;
  wire [7:0]   store_row;
  wire [255:0] store_data;

  // live delay line
  wire         live_valid;
  wire         live_first;
  wire         live_last;
  wire [255:0] live_data;
  wire [31:0]  live_keep;
  wire [8:0]   live_page;
  wire [10:0]  live_length;
  wire         owner_valid;
  wire [5:0]   owner_engine;
  wire         owner_hold;
  wire         owner_honour;
  wire [11:0]  owner_bucket;
  wire         lookup_busy;
  wire         lookup_active;
  wire         packet_entered;
  wire         oversize_event;

  // bucket table port
  wire         table_request;
  wire         table_write;
  wire [7:0]   table_row;
  wire [127:0] table_write_data;
  wire         table_grant;
  wire [127:0] table_read_data;
  wire         bypass_valid;
  wire [7:0]   bypass_row;
  wire [127:0] bypass_data;
  wire         scan_active;
  wire [8:0]   scan_row;
  wire         drain_active;

  // page freeing
  wire         free_drop_valid;
  wire [8:0]   free_drop_page;
  wire         free_drop_ready;
  wire         free_failover_valid;
  wire [8:0]   free_failover_page;
  wire         free_failover_ready;
  wire         free_slot_valid;
  wire [8:0]   free_slot_page;
  wire         free_slot_ready;
  wire [9:0]   free_count;

  // messages
  wire [1:0]   message_valid;
  wire [1:0]   message_heartbeat;
  wire [11:0]  message_engine;
  wire [1:0]   ack_drop_count;
  wire [1:0]   bad_message_count;

  // engine state
  wire [E-1:0]   engine_failed;
  wire           any_live;
  wire [2*E-1:0] miss_count;
  wire [E-1:0]   window_room;
  wire [E-1:0]   window_settled;
  wire [6*E-1:0] window_tail;
  wire [6*E-1:0] window_head;
  wire [6*E-1:0] window_free;

  // grants and descriptors
  wire         grant_valid;
  wire [5:0]   grant_engine;
  wire [8:0]   grant_page;
  wire         grant_replay;
  wire         desc_write_valid;
  wire [5:0]   desc_write_engine;
  wire [4:0]   desc_write_slot;
  wire [31:0]  desc_write_data;
  wire         desc_write_live;
  wire         desc_written_live;
  wire         desc_read_valid;
  wire [5:0]   desc_read_engine;
  wire [4:0]   desc_read_slot;
  wire         desc_read_grant;
  wire [31:0]  desc_read_data;
  wire         walk_skip;
  wire [5:0]   walk_engine;
  wire         restore_clear;
  wire [5:0]   restore_engine;

  // retained packets
  wire         retained_valid;
  wire [5:0]   retained_engine;
  wire         retained_replay;
  wire [8:0]   retained_page;
  wire [10:0]  retained_length;
  wire [11:0]  retained_bucket;
  wire         retained_grant;
  wire         replay_start;
  wire [8:0]   replay_page;
  wire [10:0]  replay_length;
  wire         replay_busy;
  wire         beat_valid;
  wire [255:0] beat_data;
  wire [31:0]  beat_keep;
  wire         beat_last;
  wire         beat_pop;

  // hold queue
  wire         hold_push_valid;
  wire [31:0]  hold_push_data;
  wire         hold_space;
  wire         hold_in_flight;
  wire         retained_pending;
  wire         desc_write_idle;
  wire         packet_completed;

  // registers and events
  wire         hb_enable;
  wire [23:0]  hb_interval;
  wire         restore_request;
  wire [5:0]   restore_request_engine;
  wire         restore_pending;
  wire [5:0]   restore_pending_engine;
  wire         failed_event;
  wire         restore_done_event;
  wire         nolive_drop_live;
  wire         nolive_drop_retained;
  wire         hold_event;
  wire [3:0]   failover_state;
  wire [8:0]   hold_count;

  // ==========================================================================
  // Units
  // ==========================================================================

  fru_ingress u_ingress (
    .clk              (clk),
    .reset            (reset_ingress),
    .scan_en          (scan_en),
    .port_reset_n     (rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_keep          (in_keep),
    .in_last          (in_last),
    .in_tuple         (in_tuple),
    .egress_room      (egress_room),
    .pages_room       (pages_room),
    .hold_room        (hold_room),
    .restore_ready    (restore_ready),
    .table_ready      (table_ready),
    .table_starved    (table_starved),
    .lookup_valid     (lookup_valid),
    .lookup_tuple     (lookup_tuple),
    .page_available   (page_available),
    .page_number      (page_number),
    .page_take        (page_take),
    .link_write_valid (link_write_valid),
    .link_write_page  (link_write_page),
    .link_write_data  (link_write_data),
    .store_valid      (store_valid),
    .store_bank       (store_bank),
    .store_row        (store_row),
    .store_data       (store_data),
    .live_valid       (live_valid),
    .live_first       (live_first),
    .live_last        (live_last),
    .live_data        (live_data),
    .live_keep        (live_keep),
    .live_page        (live_page),
    .live_length      (live_length),
    .packet_entered   (packet_entered),
    .oversize_event   (oversize_event)
  );

  fru_lookup #(.ENGINES(E)) u_lookup (
    .clk              (clk),
    .reset            (reset_lookup),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_tuple     (lookup_tuple),
    .owner_valid      (owner_valid),
    .owner_engine     (owner_engine),
    .owner_hold       (owner_hold),
    .owner_honour     (owner_honour),
    .owner_bucket     (owner_bucket),
    .lookup_busy      (lookup_busy),
    .lookup_active    (lookup_active),
    .table_ready      (table_ready),
    .table_starved    (table_starved),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .bypass_valid     (bypass_valid),
    .bypass_row       (bypass_row),
    .bypass_data      (bypass_data),
    .scan_active      (scan_active),
    .scan_row         (scan_row)
  );

  fru_pages u_pages (
    .clk                 (clk),
    .reset               (reset_pages),
    .scan_en             (scan_en),
    .page_available      (page_available),
    .page_number         (page_number),
    .page_take           (page_take),
    .link_write_valid    (link_write_valid),
    .link_write_page     (link_write_page),
    .link_write_data     (link_write_data),
    .link_read_valid     (link_read_valid),
    .link_read_page      (link_read_page),
    .link_read_grant     (link_read_grant),
    .link_read_data      (link_read_data),
    .free_drop_valid     (free_drop_valid),
    .free_drop_page      (free_drop_page),
    .free_drop_ready     (free_drop_ready),
    .free_failover_valid (free_failover_valid),
    .free_failover_page  (free_failover_page),
    .free_failover_ready (free_failover_ready),
    .free_slot_valid     (free_slot_valid),
    .free_slot_page      (free_slot_page),
    .free_slot_ready     (free_slot_ready),
    .pages_room          (pages_room),
    .free_count          (free_count)
  );

  fru_retention u_retention (
    .clk             (clk),
    .reset           (reset_retention),
    .scan_en         (scan_en),
    .store_valid     (store_valid),
    .store_bank      (store_bank),
    .store_row       (store_row),
    .store_data      (store_data),
    .replay_start    (replay_start),
    .replay_page     (replay_page),
    .replay_length   (replay_length),
    .replay_busy     (replay_busy),
    .link_read_valid (link_read_valid),
    .link_read_page  (link_read_page),
    .link_read_grant (link_read_grant),
    .link_read_data  (link_read_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_pop        (beat_pop)
  );

  fru_scoreboard #(.ENGINES(E)) u_scoreboard (
    .clk               (clk),
    .reset             (reset_scoreboard),
    .scan_en           (scan_en),
    .msg_ch0           (msg_ch0),
    .msg_ch1           (msg_ch1),
    .message_valid     (message_valid),
    .message_heartbeat (message_heartbeat),
    .message_engine    (message_engine),
    .ack_drop_count    (ack_drop_count),
    .bad_message_count (bad_message_count),
    .engine_failed     (engine_failed),
    .grant_valid       (grant_valid),
    .grant_engine      (grant_engine),
    .grant_page        (grant_page),
    .window_room       (window_room),
    .window_settled    (window_settled),
    .window_tail       (window_tail),
    .window_head       (window_head),
    .window_free       (window_free),
    .desc_write_valid  (desc_write_valid),
    .desc_write_engine (desc_write_engine),
    .desc_write_slot   (desc_write_slot),
    .desc_write_data   (desc_write_data),
    .desc_write_live   (desc_write_live),
    .desc_written_live (desc_written_live),
    .desc_write_idle   (desc_write_idle),
    .desc_read_valid   (desc_read_valid),
    .desc_read_engine  (desc_read_engine),
    .desc_read_slot    (desc_read_slot),
    .desc_read_grant   (desc_read_grant),
    .desc_read_data    (desc_read_data),
    .walk_skip         (walk_skip),
    .walk_engine       (walk_engine),
    .restore_clear     (restore_clear),
    .restore_engine    (restore_engine),
    .free_slot_valid   (free_slot_valid),
    .free_slot_page    (free_slot_page),
    .free_slot_ready   (free_slot_ready)
  );

  fru_egress #(.ENGINES(E)) u_egress (
    .clk               (clk),
    .reset             (reset_egress),
    .scan_en           (scan_en),
    .port_reset_n      (rst_n),
    .live_valid        (live_valid),
    .live_first        (live_first),
    .live_last         (live_last),
    .live_data         (live_data),
    .live_keep         (live_keep),
    .live_page         (live_page),
    .live_length       (live_length),
    .owner_valid       (owner_valid),
    .owner_engine      (owner_engine),
    .owner_hold        (owner_hold),
    .owner_honour      (owner_honour),
    .drain_active      (drain_active),
    .scan_active       (scan_active),
    .owner_bucket      (owner_bucket),
    .egress_room       (egress_room),
    .eg_valid          (eg_valid),
    .eg_ready          (eg_ready),
    .eg_data           (eg_data),
    .eg_keep           (eg_keep),
    .eg_last           (eg_last),
    .eg_engine         (eg_engine),
    .eg_seq            (eg_seq),
    .eg_replay         (eg_replay),
    .engine_failed     (engine_failed),
    .any_live          (any_live),
    .window_room       (window_room),
    .window_tail       (window_tail),
    .grant_valid       (grant_valid),
    .grant_engine      (grant_engine),
    .grant_page        (grant_page),
    .grant_replay      (grant_replay),
    .desc_write_valid  (desc_write_valid),
    .desc_write_engine (desc_write_engine),
    .desc_write_slot   (desc_write_slot),
    .desc_write_data   (desc_write_data),
    .desc_write_live   (desc_write_live),
    .retained_valid    (retained_valid),
    .retained_engine   (retained_engine),
    .retained_replay   (retained_replay),
    .retained_page     (retained_page),
    .retained_length   (retained_length),
    .retained_bucket   (retained_bucket),
    .retained_grant    (retained_grant),
    .replay_start      (replay_start),
    .replay_page       (replay_page),
    .replay_length     (replay_length),
    .replay_busy       (replay_busy),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_pop          (beat_pop),
    .hold_push_valid   (hold_push_valid),
    .hold_push_data    (hold_push_data),
    .hold_space        (hold_space),
    .hold_in_flight    (hold_in_flight),
    .retained_pending  (retained_pending),
    .free_drop_valid   (free_drop_valid),
    .free_drop_page    (free_drop_page),
    .free_drop_ready   (free_drop_ready),
    .packet_completed  (packet_completed),
    .nolive_drop_event (nolive_drop_live)
  );

  fru_failover #(.ENGINES(E)) u_failover (
    .clk                 (clk),
    .reset               (reset_failover),
    .scan_en             (scan_en),
    .hb_enable           (hb_enable),
    .hb_interval         (hb_interval),
    .message_valid       (message_valid),
    .message_heartbeat   (message_heartbeat),
    .message_engine      (message_engine),
    .engine_failed       (engine_failed),
    .any_live            (any_live),
    .miss_count          (miss_count),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_row           (table_row),
    .table_write_data    (table_write_data),
    .table_grant         (table_grant),
    .table_read_data     (table_read_data),
    .bypass_valid        (bypass_valid),
    .bypass_row          (bypass_row),
    .bypass_data         (bypass_data),
    .scan_active         (scan_active),
    .scan_row            (scan_row),
    .drain_active        (drain_active),
    .lookup_busy         (lookup_busy),
    .lookup_active       (lookup_active),
    .hold_in_flight      (hold_in_flight),
    .retained_pending    (retained_pending),
    .desc_write_idle     (desc_write_idle),
    .packet_entered      (packet_entered),
    .packet_completed    (packet_completed),
    .desc_written_live   (desc_written_live),
    .window_head         (window_head),
    .window_tail         (window_tail),
    .window_free         (window_free),
    .window_settled      (window_settled),
    .walk_skip           (walk_skip),
    .walk_engine         (walk_engine),
    .restore_clear       (restore_clear),
    .restore_engine      (restore_engine),
    .desc_read_valid     (desc_read_valid),
    .desc_read_engine    (desc_read_engine),
    .desc_read_slot      (desc_read_slot),
    .desc_read_grant     (desc_read_grant),
    .desc_read_data      (desc_read_data),
    .retained_valid      (retained_valid),
    .retained_engine     (retained_engine),
    .retained_replay     (retained_replay),
    .retained_page       (retained_page),
    .retained_length     (retained_length),
    .retained_bucket     (retained_bucket),
    .retained_grant      (retained_grant),
    .hold_push_valid     (hold_push_valid),
    .hold_push_data      (hold_push_data),
    .hold_space          (hold_space),
    .hold_room           (hold_room),
    .free_failover_valid (free_failover_valid),
    .free_failover_page  (free_failover_page),
    .free_failover_ready (free_failover_ready),
    .restore_request     (restore_request),
    .restore_request_engine (restore_request_engine),
    .restore_pending     (restore_pending),
    .restore_ready       (restore_ready),
    .restore_pending_engine (restore_pending_engine),
    .failed_event        (failed_event),
    .restore_done_event  (restore_done_event),
    .nolive_drop_event   (nolive_drop_retained),
    .hold_event          (hold_event),
    .failover_state      (failover_state),
    .hold_count          (hold_count)
  );

  fru_regs #(.ENGINES(E)) u_regs (
    .clk                  (clk),
    .core_reset           (reset_regs_core),
    .clk_axi              (clk_axi),
    .axi_reset            (reset_regs_axi),
    .scan_en              (scan_en),
    .port_reset_axi_n     (rst_axi_n),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .irq                  (irq),
    .hb_enable            (hb_enable),
    .hb_interval          (hb_interval),
    .core_ready           (table_ready),
    .oversize_event       (oversize_event),
    .nolive_drop_live     (nolive_drop_live),
    .nolive_drop_retained (nolive_drop_retained),
    .bad_message_count    (bad_message_count),
    .ack_drop_count       (ack_drop_count),
    .grant_valid          (grant_valid),
    .grant_engine         (grant_engine),
    .grant_replay         (grant_replay),
    .hold_event           (hold_event),
    .failed_event         (failed_event),
    .restore_done_event   (restore_done_event),
    .engine_failed        (engine_failed),
    .miss_count           (miss_count),
    .window_tail          (window_tail),
    .window_head          (window_head),
    .window_free          (window_free),
    .failover_state       (failover_state),
    .hold_count           (hold_count),
    .free_count           (free_count),
    .restore_pending      (restore_pending),
    .restore_pending_engine (restore_pending_engine),
    .restore_request      (restore_request),
    .restore_request_engine (restore_request_engine)
  );

  fru_telemetry u_telemetry (
    .clk       (clk),
    .tel_s_in  (tel_s_in),
    .tel_n_out (tel_n_out)
  );

endmodule
