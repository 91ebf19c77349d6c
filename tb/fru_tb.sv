// ============================================================================
// fru_tb.sv
// Self-checking top-level testbench of the FRU
// ============================================================================

`timescale 1ns/1ps

module fru_tb;

  import fru_ref_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic clk_axi;
  int   cyc;

  // clk_axi toggles on every rising edge of clk, so it rises with every other one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.64;
    clk     = 1'b0;
    clk_axi = 1'b0;
    cyc     = 0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          rst_n;
  logic          rst_axi_n;
  logic          in_valid;
  wire           in_ready;
  logic [255:0]  in_data;
  logic [31:0]   in_keep;
  logic          in_last;
  logic [103:0]  in_tuple;
  wire           eg_valid;
  logic          eg_ready;
  wire  [255:0]  eg_data;
  wire  [31:0]   eg_keep;
  wire           eg_last;
  wire  [5:0]    eg_engine;
  wire  [5:0]    eg_seq;
  wire           eg_replay;
  logic [13:0]   msg_ch0;
  logic [13:0]   msg_ch1;
  logic [319:0]  tel_s_in;
  wire  [319:0]  tel_n_out;
  logic          axi_awvalid;
  wire           axi_awready;
  logic [11:0]   axi_awaddr;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  wire           axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  wire           axi_bvalid;
  logic          axi_bready;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid;
  wire           axi_arready;
  logic [11:0]   axi_araddr;
  logic [2:0]    axi_arprot;
  wire           axi_rvalid;
  logic          axi_rready;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           irq;
  logic          scan_en;
  logic [31:0]   scan_in;
  wire  [31:0]   scan_out;

  fru dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_last     (in_last),
    .in_tuple    (in_tuple),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .eg_keep     (eg_keep),
    .eg_last     (eg_last),
    .eg_engine   (eg_engine),
    .eg_seq      (eg_seq),
    .eg_replay   (eg_replay),
    .msg_ch0     (msg_ch0),
    .msg_ch1     (msg_ch1),
    .tel_s_in    (tel_s_in),
    .tel_n_out   (tel_n_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_PARAMS      = 12'h004;
  localparam logic [11:0] A_CONTROL     = 12'h008;
  localparam logic [11:0] A_HB_INTERVAL = 12'h00C;
  localparam logic [11:0] A_STATUS      = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] A_FAILED_LO   = 12'h018;
  localparam logic [11:0] A_FAILED_HI   = 12'h01C;
  localparam logic [11:0] A_RESTORE     = 12'h020;
  localparam logic [11:0] A_FAILOVER    = 12'h024;
  localparam logic [11:0] A_FREE_PAGES  = 12'h028;
  localparam logic [11:0] A_OVERSIZE    = 12'h030;
  localparam logic [11:0] A_NOLIVE      = 12'h034;
  localparam logic [11:0] A_BAD_MESSAGE = 12'h038;
  localparam logic [11:0] A_ACK_DROP    = 12'h03C;
  localparam logic [11:0] A_REPLAY      = 12'h040;
  localparam logic [11:0] A_HOLD        = 12'h044;
  localparam logic [11:0] A_PACKETS     = 12'h100;
  localparam logic [11:0] A_WINDOW      = 12'h200;

  localparam int S_ENGINE_FAILED = 0;
  localparam int S_OVERSIZE      = 1;
  localparam int S_NO_LIVE_DROP  = 2;
  localparam int S_BAD_MESSAGE   = 3;
  localparam int S_ACK_DROPPED   = 4;
  localparam int S_RESTORE_DONE  = 5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  fru_ref  model;
  string   test;
  int      engines;
  int      errors;
  int      watchdog_cycles;
  bit      finished;

  // source
  int      src_queue[$];
  int      src_id;
  int      src_beat;
  bit      src_busy;
  int      src_gap_pct;
  int      src_pause;
  int      src_idle;
  int      in_beats;
  int      tail_start;
  int      tail_end;

  // sink
  int      sink_ready_pct;
  bit      sink_hold;
  bit      sink_in_packet;
  int      sink_id;
  int      sink_beat;
  int      sink_engine;
  int      sink_seq;
  bit      sink_replay;
  int      sink_present;
  bit      eg_was_stalled;
  logic [301:0] eg_stalled_payload;
  int      eg_beats;
  int      last_eg_cycle;
  int      replay_seen_to[64];

  // engines as the bench plays them
  bit      agent_hb   [64];
  bit      agent_ack  [64];
  int      ack_min;
  int      ack_max;
  int      hb_gap;
  bit      hb_on;
  bit      hb_dual;
  bit      pair_acks;
  bit      ack_by_sequence;
  typedef struct {
    int engine;
    int seq;
    int due;
  } ack_t;
  ack_t    ack_queue[$];
  int      last_ack_cycle;
  logic [27:0] forced_messages[$];

  // cycles after rst_n falls in which the core is not yet in reset
  bit      core_was_running;
  int      core_grace_end;

  // telemetry history
  logic [319:0] tel_history[4];
  int      tel_checked_from;

  // register access
  bit      axi_lock;
  int      axi_stall_pct;
  int      ar_cycle;
  int      r_cycle;
  int      aw_cycle;
  int      w_cycle;
  int      b_cycle;

  // page bound tracking during a FREE_PAGES read
  bit      track_held;
  int      min_held;

  // failure poll
  int      restore_requested;
  bit      poll_on;
  bit      poll_busy;
  logic [63:0] seen_failed_mask;
  int      poll_hold_max;
  logic [3:0] failover_bits_seen;

  // CRC inverse for choosing tuples of a given bucket
  int      crc_inverse[4096];

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string text);
    if (model != null)
      model.fail(text);
    else begin
      errors++;
      $display("ERROR cycle %0d: %s", cyc, text);
    end
  endfunction

  function automatic int urange(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic logic [103:0] random_tuple();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Tuple whose CRC-12 is the bucket: the CRC is linear, so pick the upper
  // bits freely and solve for the lowest 12 bits.
  function automatic logic [103:0] tuple_for_bucket(int bucket);
    logic [103:0] tuple;
    logic [11:0]  upper_crc;
    tuple       = random_tuple();
    tuple[11:0] = 12'd0;
    upper_crc   = crc12(tuple);
    tuple[11:0] = crc_inverse[bucket ^ upper_crc];
    return tuple;
  endfunction

  function automatic int random_bucket_of(int engine);
    int b;
    for (int n = 0; n < 100000; n++) begin
      b = $urandom % 4096;
      if (model.owner[b] == engine)
        return b;
    end
    fail($sformatf("engine %0d owns no bucket", engine));
    return 0;
  endfunction

  // Bucket that the engine owned after rst_n
  function automatic int home_bucket_of(int engine);
    int b;
    do
      b = $urandom % 4096;
    while (b % engines != engine);
    return b;
  endfunction

  // Lowest engine at or after start that the model has live, with the next one live too
  function automatic int live_engine_from(int start, bit with_next);
    int e;
    for (int n = 0; n < engines; n++) begin
      e = (start + n) % engines;
      if (!model.dead[e] && !model.marked[e] && (!with_next || (e + 1 < engines && !model.dead[e + 1] && !model.marked[e + 1])))
        return e;
    end
    fail("no live engine to choose");
    return 0;
  endfunction

  function automatic logic [13:0] ack_message(int engine, int seq);
    return {1'b1, 1'b0, engine[5:0], seq[5:0]};
  endfunction

  function automatic logic [13:0] heartbeat_message(int engine);
    return {1'b1, 1'b1, engine[5:0], 6'd0};
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // ==========================================================================
  // Packet source
  // ==========================================================================

  function automatic int send(logic [103:0] tuple, int beats, int last_bytes);
    int id;
    id = model.plan(tuple, beats, last_bytes);
    src_queue.push_back(id);
    return id;
  endfunction

  function automatic int send_bucket(int bucket, int bytes);
    int beats;
    beats = (bytes + 31) / 32;
    return send(tuple_for_bucket(bucket), beats, bytes - 32 * (beats - 1));
  endfunction

  function automatic int random_bytes(int low, int high);
    return urange(low, high);
  endfunction

  task automatic drive_source();
    int            id;
    int            beat;
    logic [255:0]  data;
    logic [31:0]   keep;
    logic          last;
    if (!src_busy && src_idle > 0)
      src_idle--;
    else if (!src_busy && src_queue.size() > 0 && (src_gap_pct == 0 || urange(1, 100) > src_gap_pct)) begin
      src_id   = src_queue.pop_front();
      src_beat = 0;
      src_busy = 1;
    end
    if (src_busy) begin
      id   = src_id;
      beat = src_beat;
      data = beat_data(id, beat);
      last = (beat == model.p_beats[id] - 1);
      keep = last ? keep_of(model.p_last[id]) : 32'hFFFF_FFFF;
      if (last)
        for (int i = 0; i < 32; i++)
          if (!keep[i])
            data[8*i +: 8] = $urandom;
      in_valid <= 1'b1;
      in_data  <= data;
      in_keep  <= keep;
      in_last  <= last;
      in_tuple <= (beat == 0) ? model.p_tuple[id] : random_tuple();
    end else begin
      in_valid <= 1'b0;
      in_data  <= {8{$urandom}};
      in_keep  <= $urandom;
      in_last  <= $urandom;
      in_tuple <= random_tuple();
    end
  endtask

  task automatic sample_source();
    if (in_valid === 1'b1 && in_ready === 1'b1 && rst_n !== 1'b1 && cyc <= core_grace_end) begin
      src_busy = 0;
      return;
    end
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (rst_n !== 1'b1)
        fail("ingress beat accepted during rst_n");
      in_beats++;
      if (src_beat == 0)
        model.accepted(src_id, cyc);
      if (src_beat == 63)
        tail_start = cyc;
      if (src_beat == model.p_beats[src_id] - 1 && src_beat >= 64)
        tail_end = cyc;
      if (src_beat == model.p_beats[src_id] - 1) begin
        model.received(src_id);
        src_busy = 0;
        src_idle = src_pause;
      end else
        src_beat++;
    end
  endtask

  // ==========================================================================
  // Egress sink and scoreboard
  // ==========================================================================

  function automatic int identify(logic [31:0] word, logic [31:0] keep);
    logic [31:0] mask;
    mask = 0;
    for (int i = 0; i < 4; i++)
      if (keep[i])
        mask[8*i +: 8] = 8'hFF;
    if (mask == 32'hFFFF_FFFF)
      return (word < model.packets) ? int'(word) : -1;
    for (int i = 0; i < model.packets; i++)
      if ((model.p_state[i] == P_INSIDE || model.p_state[i] == P_OUT) && ((i & mask) == (word & mask)))
        return i;
    return -1;
  endfunction

  task automatic sample_sink();
    logic [255:0] expected;
    logic [31:0]  expected_keep;
    int           nbeats;

    if (eg_valid !== 1'b1 && eg_valid !== 1'b0 && rst_n === 1'b1 && cyc > 4)
      fail("eg_valid unknown");

    if (rst_n !== 1'b1 && cyc <= core_grace_end) begin
      sink_in_packet = 0;
      sink_present   = -1;
      eg_was_stalled = 0;
      return;
    end

    // payload held while stalled
    if (eg_was_stalled && rst_n === 1'b1) begin
      if (eg_valid !== 1'b1)
        fail("eg_valid fell before the beat was taken");
      else if ({eg_data, eg_keep, eg_last, eg_engine, eg_seq, eg_replay} !== eg_stalled_payload)
        fail("egress payload changed while eg_ready was low");
    end
    eg_was_stalled     = (eg_valid === 1'b1 && eg_ready === 1'b0);
    eg_stalled_payload = {eg_data, eg_keep, eg_last, eg_engine, eg_seq, eg_replay};

    if (eg_valid === 1'b1 && rst_n !== 1'b1)
      fail("eg_valid high during rst_n");

    if (eg_valid === 1'b1 && !sink_in_packet && sink_present < 0)
      sink_present = cyc - 1;

    if (!(eg_valid === 1'b1 && eg_ready === 1'b1))
      return;
    eg_beats++;
    last_eg_cycle = cyc;

    // first beat: identify the packet and check it against the model
    if (!sink_in_packet) begin
      sink_id = identify(eg_data[31:0], eg_keep);
      if (sink_id < 0) begin
        fail($sformatf("egress packet not recognised (word %08h, engine %0d, seq %0d)", eg_data[31:0], eg_engine, eg_seq));
        sink_present = -1;
        return;
      end
      sink_in_packet = 1;
      sink_beat      = 0;
      sink_engine    = eg_engine;
      sink_seq       = eg_seq;
      sink_replay    = eg_replay;
      model.cycle    = cyc;
      model.egress(sink_id, eg_engine, eg_seq, eg_replay, sink_present, cyc);
      if (eg_replay)
        replay_seen_to[eg_engine]++;
      sink_present = -1;
    end else if (eg_engine !== sink_engine[5:0] || eg_seq !== sink_seq[5:0] || eg_replay !== sink_replay)
      fail($sformatf("packet %0d: engine, sequence or eg_replay changed within the packet", sink_id));

    // data and keep of each beat
    nbeats        = model.out_beats(sink_id);
    expected      = beat_data(sink_id, sink_beat);
    expected_keep = (sink_beat == nbeats - 1) ? keep_of(model.out_last_bytes(sink_id)) : 32'hFFFF_FFFF;
    if (eg_keep !== expected_keep)
      fail($sformatf("packet %0d beat %0d: keep %08h, expected %08h", sink_id, sink_beat, eg_keep, expected_keep));
    for (int i = 0; i < 32; i++)
      if (expected_keep[i] && eg_data[8*i +: 8] !== expected[8*i +: 8]) begin
        fail($sformatf("packet %0d beat %0d: byte %0d is %02h, expected %02h", sink_id, sink_beat, i, eg_data[8*i +: 8], expected[8*i +: 8]));
        break;
      end
    if (eg_last !== (sink_beat == nbeats - 1))
      fail($sformatf("packet %0d: eg_last %0b on beat %0d of %0d", sink_id, eg_last, sink_beat, nbeats));

    // end of packet: the engine acknowledges it later
    if (eg_last === 1'b1 || sink_beat == nbeats - 1) begin
      sink_in_packet = 0;
      if (agent_ack[sink_engine] && !model.dead[sink_engine])
        ack_queue.push_back('{engine: sink_engine, seq: sink_seq, due: cyc + urange(ack_min, ack_max)});
    end else
      sink_beat++;
  endtask

  // ==========================================================================
  // Message channels: forced messages, heartbeats, acknowledgments
  // ==========================================================================

  task automatic drive_messages();
    logic [13:0] ch0;
    logic [13:0] ch1;
    logic [27:0] pair;
    int          hb_engine;
    int          first;
    ch0 = {1'b0, 13'($urandom)};
    ch1 = {1'b0, 13'($urandom)};

    if (forced_messages.size() > 0) begin
      pair = forced_messages.pop_front();
      msg_ch0 <= pair[13:0];
      msg_ch1 <= pair[27:14];
      return;
    end

    // both channels carry heartbeats, each engine every ENGINES/2 cycles
    if (hb_dual) begin
      hb_engine = 2 * (cyc % (engines / 2));
      msg_ch0 <= agent_hb[hb_engine] ? heartbeat_message(hb_engine) : 14'd0;
      msg_ch1 <= agent_hb[hb_engine + 1] ? heartbeat_message(hb_engine + 1) : 14'd0;
      return;
    end

    // heartbeat slot of each engine is fixed, so a dead engine leaves a gap
    if (hb_on && engines > 0 && (cyc % (engines * hb_gap)) % hb_gap == 0) begin
      hb_engine = (cyc % (engines * hb_gap)) / hb_gap;
      if (agent_hb[hb_engine])
        ch1 = heartbeat_message(hb_engine);
    end

    // due acknowledgments, one or two a cycle
    first = -1;
    for (int i = 0; i < ack_queue.size() && i < 64; i++) begin
      if (model.dead[ack_queue[i].engine] || !agent_ack[ack_queue[i].engine]) begin
        ack_queue.delete(i);
        i--;
        continue;
      end
      if (ack_queue[i].due > cyc)
        continue;

      // channel from bit 5 of the sequence number: every slot sees both channels
      if (ack_by_sequence) begin
        if (ack_queue[i].seq[5] ? ch1[13] : ch0[13])
          continue;
        if (ack_queue[i].seq[5])
          ch1 = ack_message(ack_queue[i].engine, ack_queue[i].seq);
        else
          ch0 = ack_message(ack_queue[i].engine, ack_queue[i].seq);
        last_ack_cycle = cyc;
        if (model.ack(ack_queue[i].engine, ack_queue[i].seq) < 0)
          fail($sformatf("bench acknowledged engine %0d sequence %0d twice", ack_queue[i].engine, ack_queue[i].seq));
        ack_queue.delete(i);
        i--;
        continue;
      end

      if (first < 0) begin
        first = ack_queue[i].engine;
        ch0   = ack_message(ack_queue[i].engine, ack_queue[i].seq);
        last_ack_cycle = cyc;
        if (model.ack(ack_queue[i].engine, ack_queue[i].seq) < 0)
          fail($sformatf("bench acknowledged engine %0d sequence %0d twice", ack_queue[i].engine, ack_queue[i].seq));
        ack_queue.delete(i);
        i--;
      end else if (ch1[13] == 1'b0 && (!pair_acks || ack_queue[i].engine == first)) begin
        ch1 = ack_message(ack_queue[i].engine, ack_queue[i].seq);
        if (model.ack(ack_queue[i].engine, ack_queue[i].seq) < 0)
          fail($sformatf("bench acknowledged engine %0d sequence %0d twice", ack_queue[i].engine, ack_queue[i].seq));
        ack_queue.delete(i);
        break;
      end
    end
    msg_ch0 <= ch0;
    msg_ch1 <= ch1;
  endtask

  // Wait until the queued forced messages have been driven
  task automatic force_message(logic [13:0] ch0, logic [13:0] ch1);
    forced_messages.push_back({ch1, ch0});
    while (forced_messages.size() > 0)
      @(negedge clk);
    last_ack_cycle = cyc;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Telemetry: exactly two cycles, every cycle, resets included
  // ==========================================================================

  task automatic telemetry_step();
    logic [319:0] value;
    if (cyc >= tel_checked_from && tel_n_out !== tel_history[(cyc - 3) % 4])
      fail("tel_n_out is not tel_s_in of two cycles before");
    value    = {10{$urandom}};
    tel_s_in <= value;
    tel_history[cyc % 4] = value;
  endtask

  // ==========================================================================
  // Per-cycle process: at each rising edge, see the handshakes it takes (every
  // output is registered) and drive the next cycle's inputs without a race
  // ==========================================================================

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (!finished)
      telemetry_step();
    if (model != null && !finished) begin
      model.cycle = cyc;

      // the core is still running in the first edges after rst_n falls
      if (rst_n === 1'b0 && core_was_running) begin
        core_grace_end   = cyc + 4;
        core_was_running = 0;
      end
      if (rst_n === 1'b1)
        core_was_running = 1;

      sample_source();
      sample_sink();
      if (track_held && model.held_pages < min_held)
        min_held = model.held_pages;

      drive_source();
      drive_messages();
      eg_ready <= !sink_hold && (sink_ready_pct >= 100 || urange(1, 100) <= sink_ready_pct);
      scan_in  <= $urandom;

      if (cyc > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog expired in test %s", cyc, test);
        $display("BENCH FAIL");
        finished = 1;
        $finish;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Negedge of clk inside the low phase of clk_axi: the next clk edge is a clk_axi edge
  task automatic axi_tick();
    do
      @(negedge clk);
    while (clk_axi !== 1'b0);
  endtask

  task automatic axi_acquire();
    while (axi_lock)
      @(negedge clk);
    axi_lock = 1;
  endtask

  // order: 0 AW and W together, 1 AW first, 2 W first
  task automatic axi_write_raw(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, output logic [1:0] response);
    bit         held;
    logic [1:0] held_response;
    bit aw_done;
    bit w_done;
    int guard;
    aw_done = 0;
    w_done  = 0;
    guard   = 0;
    axi_tick();
    if (order != 2) begin
      axi_awvalid = 1'b1;
      axi_awaddr  = address;
      axi_awprot  = $urandom;
    end
    if (order != 1) begin
      axi_wvalid = 1'b1;
      axi_wdata  = data;
      axi_wstrb  = strobe;
    end
    while (!(aw_done && w_done)) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done  = 1;
        aw_cycle = cyc + 1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done  = 1;
        w_cycle = cyc + 1;
      end
      axi_tick();
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      if (order == 1 && aw_done && !w_done && !axi_wvalid) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strobe;
      end
      if (order == 2 && w_done && !aw_done && !axi_awvalid) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
      end
      if (++guard > 2000) begin
        fail($sformatf("write to %03h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        response    = 2'bxx;
        return;
      end
    end
    guard = 0;
    held  = 0;
    forever begin
      // response held while the master stalls it
      if (held && (axi_bvalid !== 1'b1 || axi_bresp !== held_response))
        fail($sformatf("write response to %03h changed before it was taken", address));
      axi_bready = (axi_stall_pct == 0) || (urange(1, 100) > axi_stall_pct);
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        response = axi_bresp;
        b_cycle  = cyc + 1;
        break;
      end
      held          = (axi_bvalid === 1'b1);
      held_response = axi_bresp;
      axi_tick();
      if (++guard > 2000) begin
        fail($sformatf("write to %03h got no response", address));
        response = 2'bxx;
        return;
      end
    end
    axi_tick();
  endtask

  task automatic axi_read_raw(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit          held;
    logic [1:0]  held_response;
    logic [31:0] held_data;
    int guard;
    guard = 0;
    axi_tick();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_arprot  = $urandom;
    forever begin
      if (axi_arready === 1'b1)
        break;
      axi_tick();
      if (++guard > 2000) begin
        fail($sformatf("read of %03h not accepted", address));
        axi_arvalid = 1'b0;
        data        = 'x;
        response    = 2'bxx;
        return;
      end
    end
    ar_cycle = cyc + 1;
    axi_tick();
    axi_arvalid = 1'b0;
    guard       = 0;
    held        = 0;
    forever begin
      // data held while the master stalls it
      if (held && (axi_rvalid !== 1'b1 || axi_rresp !== held_response || axi_rdata !== held_data))
        fail($sformatf("read data of %03h changed before it was taken", address));
      axi_rready = (axi_stall_pct == 0) || (urange(1, 100) > axi_stall_pct);
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        data     = axi_rdata;
        response = axi_rresp;
        r_cycle  = cyc + 1;
        break;
      end
      held          = (axi_rvalid === 1'b1);
      held_response = axi_rresp;
      held_data     = axi_rdata;
      axi_tick();
      if (++guard > 2000) begin
        fail($sformatf("read of %03h got no data", address));
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    axi_tick();
  endtask

  // Second address offered right after the first is taken, before its data:
  // the slave holds one read in progress and must take the second only after it
  task automatic axi_read_pair(logic [11:0] first, logic [11:0] second, output logic [31:0] data[2], output logic [1:0] response[2]);
    int taken;
    int guard;
    bit second_taken;
    taken        = 0;
    guard        = 0;
    second_taken = 0;
    axi_tick();
    axi_arvalid = 1'b1;
    axi_araddr  = first;
    while (axi_arready !== 1'b1 && guard < 2000) begin
      guard++;
      axi_tick();
    end
    axi_tick();
    axi_araddr = second;
    axi_rready = 1'b1;
    while (taken < 2 && guard < 4000) begin
      guard++;
      if (axi_arvalid && axi_arready === 1'b1)
        second_taken = 1;
      if (axi_rvalid === 1'b1) begin
        data[taken]     = axi_rdata;
        response[taken] = axi_rresp;
        taken++;
      end
      axi_tick();
      if (second_taken)
        axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    if (taken < 2)
      fail($sformatf("pipelined reads of %03h and %03h: %0d responses", first, second, taken));
  endtask

  // Second write offered right after the first is taken, before its response
  task automatic axi_write_pair(logic [11:0] first, logic [31:0] first_data, logic [11:0] second, logic [31:0] second_data,
                                output logic [1:0] response[2]);
    int aw_taken;
    int w_taken;
    int b_taken;
    int guard;
    aw_taken = 0;
    w_taken  = 0;
    b_taken  = 0;
    guard    = 0;
    axi_tick();
    axi_awvalid = 1'b1;
    axi_awaddr  = first;
    axi_wvalid  = 1'b1;
    axi_wdata   = first_data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    while (b_taken < 2 && guard < 4000) begin
      guard++;
      if (axi_awvalid && axi_awready === 1'b1)
        aw_taken++;
      if (axi_wvalid && axi_wready === 1'b1)
        w_taken++;
      if (axi_bvalid === 1'b1) begin
        response[b_taken] = axi_bresp;
        b_taken++;
      end
      axi_tick();
      axi_awvalid = (aw_taken < 2);
      axi_wvalid  = (w_taken < 2);
      if (aw_taken == 1)
        axi_awaddr = second;
      if (w_taken == 1)
        axi_wdata = second_data;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (b_taken < 2)
      fail($sformatf("pipelined writes to %03h and %03h: %0d responses", first, second, b_taken));
  endtask

  // One process drives every queued access, so the handshake code exists once
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    bit          track;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int           axi_issued;
  int           axi_done;
  logic [31:0]  axi_result_data[16];
  logic [1:0]   axi_result_response[16];

  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, bit track,
                            output logic [31:0] result, output logic [1:0] response);
    int ticket;
    ticket = axi_issued;
    axi_issued++;
    axi_requests.push_back('{write: write, address: address, data: data, strobe: strobe, order: order, track: track});
    while (axi_done <= ticket)
      @(negedge clk);
    result   = axi_result_data[ticket % 16];
    response = axi_result_response[ticket % 16];
  endtask

  initial begin
    axi_request_t request;
    logic [31:0]  result;
    logic [1:0]   response;
    axi_issued = 0;
    axi_done   = 0;
    forever begin
      if (axi_requests.size() > 0 && !axi_lock) begin
        request  = axi_requests.pop_front();
        axi_lock = 1;
        if (request.track) begin
          min_held   = model.held_pages;
          track_held = 1;
        end
        result = 0;
        if (request.write)
          axi_write_raw(request.address, request.data, request.strobe, request.order, response);
        else
          axi_read_raw(request.address, result, response);
        track_held = 0;
        axi_lock   = 0;
        axi_result_data[axi_done % 16]     = result;
        axi_result_response[axi_done % 16] = response;
        axi_done++;
      end else
        @(negedge clk);
    end
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response, input logic [3:0] strobe = 4'hF, input int order = 0);
    logic [31:0] unused;
    axi_access(1, address, data, strobe, order, 0, unused, response);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(0, address, 0, 0, 0, 0, data, response);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %08h to %03h: response %0d", data, address, response));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %03h: response %0d", address, response));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic expect_write_error(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== SLVERR)
      fail($sformatf("write to %03h: response %0d, expected SLVERR", address, response));
  endtask

  task automatic expect_read_error(logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== SLVERR || data !== 32'd0)
      fail($sformatf("read of %03h: response %0d data %08h, expected SLVERR and 0", address, response, data));
  endtask

  // Free-page count against the pages the model knows are held over the read
  task automatic read_free_pages(output int free);
    logic [31:0] data;
    logic [1:0]  response;
    axi_access(0, A_FREE_PAGES, 0, 0, 0, 1, data, response);
    free = data[9:0];
    if (response !== OKAY)
      fail($sformatf("FREE_PAGES read: response %0d", response));
    else if (data[31:10] != 0 || free > 512 || free > 512 - min_held)
      fail($sformatf("FREE_PAGES reads %0d with at least %0d pages held", data, min_held));
  endtask

  // ==========================================================================
  // Failure poll: FAILED_LO/HI, FREE_PAGES and FAILOVER in turn
  // ==========================================================================

  task automatic poll_once();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] failover;
    logic [63:0] failed;
    int          free;
    read_ok(A_FAILED_LO, low);
    high = 0;
    if (engines > 32)
      read_ok(A_FAILED_HI, high);
    failed = {high, low};
    if ((failed & ~seen_failed_mask) != 0) begin
      model.cycle = cyc;
      model.seen_failed(failed & ~seen_failed_mask, r_cycle);
      seen_failed_mask = seen_failed_mask | failed;
    end
    if (restore_requested >= 0 && seen_failed_mask[restore_requested] && !failed[restore_requested])
      seen_failed_mask[restore_requested] = 1'b0;
    if ((seen_failed_mask & ~failed) != 0)
      fail($sformatf("FAILED went from %016h to %016h without a restore", seen_failed_mask, failed));
    read_free_pages(free);
    read_ok(A_FAILOVER, failover);
    failover_bits_seen = failover_bits_seen | failover[3:0];
    if (failover[24:16] > poll_hold_max)
      poll_hold_max = failover[24:16];
    if (failover[24:16] > 256)
      fail($sformatf("FAILOVER reports %0d hold-queue entries", failover[24:16]));
  endtask

  initial begin
    poll_on   = 0;
    poll_busy = 0;
    wait (model != null);
    forever begin
      if (poll_on && rst_n === 1'b1) begin
        poll_busy = 1;
        poll_once();
        poll_busy = 0;
      end
      else
        @(negedge clk);
    end
  end

  // Restore also clears the engine's bit in the poll's view
  task automatic note_restored(int engine);
    seen_failed_mask[engine] = 1'b0;
    restore_requested        = -1;
    model.restored(engine);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic reset_all(int core_cycles = 8, int axi_cycles = 4);
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    fork
      begin
        cycles(core_cycles);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles) axi_tick();
        rst_axi_n = 1'b1;
      end
    join
  endtask

  task automatic wait_ready(int limit = 2000);
    int start;
    start = cyc;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail("in_ready did not rise after reset");
        return;
      end
    end
  endtask

  task automatic engines_on();
    for (int e = 0; e < 64; e++) begin
      agent_hb[e]  = (e < engines);
      agent_ack[e] = (e < engines);
    end
  endtask

  // Stop an engine: no more heartbeats or acknowledgments from it
  task automatic kill(int engine);
    agent_hb[engine]  = 0;
    agent_ack[engine] = 0;
    model.cycle = cyc;
    model.kill(engine);
  endtask

  task automatic heartbeats(int interval, int gap);
    hb_gap = gap;
    hb_on  = 1;
    write_ok(A_HB_INTERVAL, interval);
    write_ok(A_CONTROL, 1);
  endtask

  // Source empty, every packet out and acknowledged or dropped, egress quiet
  task automatic do_wait_quiet(int limit);
    int start;
    bit busy;
    start = cyc;
    forever begin
      busy = src_busy || src_queue.size() > 0 || ack_queue.size() > 0 || sink_in_packet || (cyc - last_eg_cycle) < 40 || (cyc - last_ack_cycle) < 200;
      if (!busy)
        for (int i = 0; i < model.packets; i++)
          if ((model.p_state[i] == P_INSIDE || model.p_state[i] == P_OUT) && !model.p_nolive[i] &&
              (model.p_holder[i] < 0 || !model.dead[model.p_holder[i]])) begin
            busy = 1;
            break;
          end
      if (!busy)
        break;
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        break;
      end
    end
  endtask

  // Scan, walk, drain and release all idle, hold queue empty
  task automatic do_wait_failover_idle(int limit);
    logic [31:0] data;
    int start;
    start = cyc;
    forever begin
      read_ok(A_FAILOVER, data);
      if (data[3:0] == 0 && data[24:16] == 0)
        break;
      cycles(20);
      if (cyc - start > limit) begin
        fail($sformatf("failover still active after %0d cycles (FAILOVER %08h)", limit, data));
        break;
      end
    end
  endtask

  task automatic wait_seen_failed(int engine, int limit);
    int start;
    start = cyc;
    while (!model.marked[engine]) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("engine %0d not marked failed within %0d cycles", engine, limit));
        return;
      end
    end
  endtask

  // Idle block: pages all free, counters match what the ports showed
  // Pages come free at one a cycle after their acknowledgments, so a burst of
  // them settles within 200 cycles plus one a page.
  task automatic do_check_idle();
    int          free;
    int          start;
    logic [31:0] data;
    start = last_ack_cycle;
    read_free_pages(free);
    while (free != 512 && cyc - start < 200 + 512) begin
      cycles(20);
      read_free_pages(free);
    end
    if (free != 512)
      fail($sformatf("FREE_PAGES is %0d with the block idle", free));
    else if (cyc - start > 400)
      $display("idle: FREE_PAGES reached 512 %0d cycles after the last acknowledgment", cyc - start);
    for (int e = 0; e < engines; e++) begin
      read_ok(A_PACKETS + 4 * e, data);
      if (data != model.granted[e])
        fail($sformatf("PACKET_COUNT[%0d] is %0d, %0d packets seen", e, data, model.granted[e]));
      read_ok(A_WINDOW + 4 * e, data);
      if (!model.marked[e] && (data[5:0] != model.next_seq[e] || data[13:8] != data[5:0] || data[21:16] != data[5:0]))
        fail($sformatf("WINDOW[%0d] reads %08h with all %0d packets acknowledged", e, data, model.next_seq[e]));
      if (data[24] != model.marked[e])
        fail($sformatf("WINDOW[%0d] failed bit %0b, expected %0b", e, data[24], model.marked[e]));
    end
    read_ok(A_REPLAY, data);
    if (data != model.replays_seen)
      fail($sformatf("REPLAY_COUNT is %0d, %0d replays seen", data, model.replays_seen));
  endtask

  // Long procedures run in one process; tests queue them and wait
  localparam int PROCEDURE_CHECK_IDLE    = 0;
  localparam int PROCEDURE_WAIT_QUIET    = 1;
  localparam int PROCEDURE_FAILOVER_IDLE = 2;

  int procedure_code[$];
  int procedure_argument[$];
  int procedures_issued;
  int procedures_done;

  task automatic procedure(int code, int argument);
    int ticket;
    ticket = procedures_issued;
    procedures_issued++;
    procedure_code.push_back(code);
    procedure_argument.push_back(argument);
    while (procedures_done <= ticket)
      @(negedge clk);
  endtask

  initial begin
    int code;
    int argument;
    procedures_issued = 0;
    procedures_done   = 0;
    forever begin
      if (procedure_code.size() > 0) begin
        code     = procedure_code.pop_front();
        argument = procedure_argument.pop_front();
        case (code)
          PROCEDURE_CHECK_IDLE:    do_check_idle();
          PROCEDURE_WAIT_QUIET:    do_wait_quiet(argument);
          PROCEDURE_FAILOVER_IDLE: do_wait_failover_idle(argument);
          default:                 ;
        endcase
        procedures_done++;
      end else
        @(negedge clk);
    end
  end

  task automatic check_idle();
    procedure(PROCEDURE_CHECK_IDLE, 0);
  endtask

  task automatic wait_quiet(int limit);
    procedure(PROCEDURE_WAIT_QUIET, limit);
  endtask

  task automatic wait_failover_idle(int limit);
    procedure(PROCEDURE_FAILOVER_IDLE, limit);
  endtask

  // ==========================================================================
  // Workload generators
  // ==========================================================================

  bit gen_on;
  int gen_min_bytes;
  int gen_max_bytes;
  int gen_engine_limit;

  initial begin
    gen_on = 0;
    wait (model != null);
    forever begin
      @(negedge clk);
      while (gen_on && src_queue.size() < 4) begin
        int b;
        b = $urandom % 4096;
        if (gen_engine_limit > 0)
          while (model.owner[b] >= gen_engine_limit)
            b = $urandom % 4096;
        void'(send_bucket(b, random_bytes(gen_min_bytes, gen_max_bytes)));
      end
    end
  end

  // Back-to-back stream: one bucket, or 1-beat packets to random buckets that
  // mostly avoid one engine (every 50th packet goes to it)
  bit stream_on;
  int stream_bucket;
  int stream_avoid;
  int stream_count;

  initial begin
    stream_on = 0;
    stream_count = 0;
    wait (model != null);
    forever begin
      @(negedge clk);
      while (stream_on && src_queue.size() < 4) begin
        int b;
        stream_count++;
        if (stream_bucket >= 0)
          void'(send_bucket(stream_bucket, 64));
        else begin
          b = home_bucket_of(stream_avoid);
          if (stream_count % 50 != 0)
            do
              b = $urandom % 4096;
            while (model.owner[b] == stream_avoid);
          void'(send(tuple_for_bucket(b), 1, urange(4, 32)));
        end
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained mixed traffic, the power workload and the stated figures
  task automatic test_workload();
    int window_start;
    int window_in;
    int window_eg;
    int window;
    real percent;
    logic [31:0] data;
    heartbeats(1024, 8);
    ack_min       = 40;
    ack_max       = 240;
    gen_min_bytes = 64;
    gen_max_bytes = 2048;
    gen_on        = 1;
    cycles(1500);

    window       = 12000;
    window_start = cyc;
    window_in    = in_beats;
    window_eg    = eg_beats;
    cycles(window / 2);
    expect_read(A_STATUS, 0);
    read_ok(A_OVERSIZE, data);
    cycles(window - (cyc - window_start));
    window_in = in_beats - window_in;
    window_eg = eg_beats - window_eg;
    gen_on    = 0;

    percent = 100.0 * ((window_in < window_eg) ? window_in : window_eg) / window;
    $display("workload: %0d ingress and %0d egress beats in %0d cycles, %0d live packets", window_in, window_eg, window, model.live_packets);
    $display("FIGURE throughput_pct %0.2f", percent);
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (model.max_latency > 8)
      fail($sformatf("largest live latency %0d cycles, more than 8", model.max_latency));
    wait_quiet(20000);
    check_idle();
    expect_read(A_STATUS, 0);
    expect_read(A_HOLD, 0);
  endtask

  // Line rate on the worst packet sizes (DR-01, DR-11)
  task automatic line_rate_phase(string name, int bytes, int engine_limit, int length);
    int start_in;
    int start_eg;
    int start;
    gen_min_bytes    = bytes;
    gen_max_bytes    = bytes;
    gen_engine_limit = engine_limit;
    gen_on           = 1;
    cycles(600);
    start    = cyc;
    start_in = in_beats;
    start_eg = eg_beats;
    cycles(length);
    if (in_beats - start_in != cyc - start || eg_beats - start_eg != cyc - start)
      fail($sformatf("%s: %0d ingress and %0d egress beats in %0d cycles, not line rate", name, in_beats - start_in, eg_beats - start_eg, cyc - start));
    else
      $display("%s: line rate held for %0d cycles", name, cyc - start);
    gen_on = 0;
    wait_quiet(5000);
    gen_engine_limit = 0;
  endtask

  task automatic test_linerate();
    int start;
    int start_in;
    int latency;
    ack_min = 30;
    ack_max = 90;
    line_rate_phase("64-byte packets to engines 0 to 7", 64, 8, 4000);
    line_rate_phase("129-byte packets", 129, 0, 3000);

    // back-to-back 1-beat packets, below the rated sizes: neither rate nor
    // latency is required, but every packet needs its own page, one a cycle
    latency  = model.max_latency;
    start_in = in_beats;
    start    = cyc;
    gen_min_bytes = 4;
    gen_max_bytes = 32;
    gen_on        = 1;
    cycles(4000);
    gen_on = 0;
    $display("linerate: %0d 1-beat packets in %0d cycles", in_beats - start_in, cyc - start);
    wait_quiet(5000);
    check_idle();
    model.max_latency = latency;

    // every slot of every engine, used twice and acknowledged once on each channel
    ack_by_sequence = 1;
    for (int n = 0; n < 66 * engines; n++)
      void'(send_bucket(random_bucket_of(n % engines), 64));
    wait_quiet(20000);
    ack_by_sequence = 0;
    for (int e = 0; e < engines; e++)
      if (model.granted[e] < 66)
        fail($sformatf("engine %0d received only %0d packets", e, model.granted[e]));
    if (model.max_latency > 8)
      fail($sformatf("largest live latency %0d cycles, more than 8", model.max_latency));
    check_idle();
  endtask

  // Full windows, paired acknowledgments and page accounting (DR-02, DR-04)
  task automatic test_windows();
    logic [31:0] data;
    logic [31:0] window;
    int          drops;
    int          seq;
    int          ack_mark;
    string       outcome;
    int          free;
    int          id;
    ack_min        = 700;
    ack_max        = 900;
    pair_acks      = 1;
    src_gap_pct    = 10;
    sink_ready_pct = 85;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 200; n++)
        void'(send_bucket(random_bucket_of(n % 4), random_bytes(64, 200)));
      for (int n = 0; n < 12; n++) begin
        cycles(60);
        read_free_pages(free);
      end
      wait_quiet(20000);
      read_free_pages(free);
      if (free != 512)
        fail($sformatf("FREE_PAGES is %0d after round %0d", free, round));
    end
    pair_acks = 0;
    for (int e = 0; e < 4; e++)
      if (model.most_unacked[e] != 32)
        fail($sformatf("engine %0d had at most %0d packets open, the window never filled", e, model.most_unacked[e]));

    // two acknowledgments of one slot in one cycle count once and drop nothing
    agent_ack[5] = 0;
    id = send_bucket(random_bucket_of(5), 100);
    while (model.p_state[id] != P_OUT)
      @(negedge clk);
    cycles(20);
    force_message(ack_message(5, model.p_seq[id]), ack_message(5, model.p_seq[id]));
    void'(model.ack(5, model.p_seq[id]));
    cycles(30);
    expect_read(A_ACK_DROP, 0);

    // acknowledgment of a slot not yet allocated is dropped
    force_message(ack_message(5, model.next_seq[5]), 14'd0);
    cycles(30);
    expect_read(A_ACK_DROP, 1);
    expect_read(A_STATUS, 1 << S_ACK_DROPPED);

    // acknowledgment sent k cycles after the packet's first beat, around its grant:
    // either taken (head passes the slot) or dropped and counted, never both or neither
    drops = 1;
    for (int k = -4; k < 12; k++) begin
      seq = model.next_seq[5];
      if (k < 0) begin
        ack_mark = cyc;
        forced_messages.push_back({14'd0, ack_message(5, seq)});
        cycles(-k);
        id = send_bucket(random_bucket_of(5), 64);
      end else begin
        id = send_bucket(random_bucket_of(5), 64);
        cycles(k);
        ack_mark = cyc;
        forced_messages.push_back({14'd0, ack_message(5, seq)});
      end
      while (model.p_state[id] != P_OUT)
        @(negedge clk);
      cycles(30);
      read_ok(A_ACK_DROP, data);
      read_ok(A_WINDOW + 4 * 5, window);
      outcome = (data == drops) ? "taken" : "dropped";
      if (data == drops + 1 && window[13:8] == seq) begin
        drops++;
        force_message(ack_message(5, seq), 14'd0);
        void'(model.ack(5, seq));
      end else if (data == drops && window[13:8] == (seq + 1) % 64)
        void'(model.ack(5, seq));
      else
        fail($sformatf("acknowledgment %0d cycles after the first beat: ACK_DROP_COUNT %0d (was %0d), WINDOW[5] %08h", ack_mark + 2 - model.p_in_cycle[id], data, drops, window));
      $display("windows: acknowledgment on the channel %0d cycles after the first beat was %s", ack_mark + 2 - model.p_in_cycle[id], outcome);
      cycles(30);
    end
    agent_ack[5] = 1;
    check_idle();
    acknowledge_newest_first();
    check_idle();
  endtask

  // Every slot of every engine acknowledged newest first behind a full window,
  // eight engines at a time, each slot once on each channel: the head must
  // wait for the oldest slot and then pass all 32
  task automatic acknowledge_newest_first();
    int          count;
    int          base[8];
    int          start;
    int          seq;
    logic [13:0] message[2];
    logic [31:0] data;
    logic [31:0] drops;
    read_ok(A_ACK_DROP, drops);
    for (int group = 0; group < engines; group += 8) begin
      count = (engines - group < 8) ? engines - group : 8;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < count; i++) begin
          agent_ack[group + i] = 0;
          base[i] = model.next_seq[group + i];
        end
        for (int n = 0; n < 32; n++)
          for (int i = 0; i < count; i++)
            void'(send_bucket(random_bucket_of(group + i), 64));
        start = cyc;
        for (int i = 0; i < count; i++)
          while (model.next_seq[group + i] != (base[i] + 32) % 64 && cyc - start < 5000)
            @(negedge clk);
        cycles(20);

        for (int k = 31; k >= 0; k--) begin
          if (k == 0) begin
            while (forced_messages.size() > 0)
              @(negedge clk);
            cycles(20);
            for (int i = 0; i < count; i++) begin
              read_ok(A_WINDOW + 4 * (group + i), data);
              if (data[13:8] != base[i] || data[5:0] != (base[i] + 32) % 64)
                fail($sformatf("WINDOW[%0d] reads %08h with slots %0d to %0d acknowledged and %0d not",
                               group + i, data, (base[i] + 1) % 64, (base[i] + 31) % 64, base[i]));
            end
          end
          for (int i = 0; i < count; i += 2) begin
            message[0] = 14'd0;
            message[1] = 14'd0;
            for (int j = i; j < i + 2 && j < count; j++) begin
              seq = (base[j] + k) % 64;
              message[(j + round) % 2] = ack_message(group + j, seq);
              void'(model.ack(group + j, seq));
            end
            forced_messages.push_back({message[1], message[0]});
          end
        end
        while (forced_messages.size() > 0)
          @(negedge clk);
        last_ack_cycle = cyc;
        cycles(60);
        for (int i = 0; i < count; i++) begin
          read_ok(A_WINDOW + 4 * (group + i), data);
          if (data[13:8] != (base[i] + 32) % 64)
            fail($sformatf("WINDOW[%0d] reads %08h after all 32 slots were acknowledged newest first", group + i, data));
          agent_ack[group + i] = 1;
        end
      end
    end
    expect_read(A_ACK_DROP, drops);
  endtask

  // Replay and the ordering rule with a full window, partial acks and lookups during the scan
  task automatic test_failover();
    int failed;
    int interval;
    int base;
    int granted_before;
    int ids[$];
    logic [31:0] data;
    failed   = 3;
    interval = 3 * engines;
    heartbeats(interval, 1);
    write_ok(A_IRQ_ENABLE, 1 << S_ENGINE_FAILED);
    ack_min = 20;
    ack_max = 120;
    poll_on = 1;

    // background traffic
    gen_min_bytes = 64;
    gen_max_bytes = 600;
    gen_on        = 1;
    cycles(500);
    gen_on = 0;

    // the failing engine stops acknowledging; its window fills (DR-03)
    wait_quiet(5000);
    agent_ack[failed] = 0;
    base = model.next_seq[failed];
    granted_before = model.granted[failed];
    for (int n = 0; n < 40; n++)
      ids.push_back(send_bucket(random_bucket_of(failed), random_bytes(64, 300)));
    for (int n = 0; n < 40; n++)
      void'(send_bucket($urandom % 4096, random_bytes(64, 300)));
    while (model.granted[failed] < granted_before + 32)
      @(negedge clk);

    // acknowledgments out of order before the failure: head + 1, 2, 4 and 9
    foreach (ids[n])
      if (model.p_state[ids[n]] == P_OUT && model.p_holder[ids[n]] == failed && (((model.p_seq[ids[n]] - base + 64) % 64) inside {1, 2, 4, 9})) begin
        force_message(ack_message(failed, model.p_seq[ids[n]]), 14'd0);
        void'(model.ack(failed, model.p_seq[ids[n]]));
      end
    cycles(100);
    expect_read(A_WINDOW + 4 * failed, ((base << 8) | ((base + 32) % 64)), 32'h0000_3F3F);
    kill(failed);

    // lookups of the failed engine's rows while the scan runs (DR-05)
    wait_seen_failed(failed, 8 * interval);
    if (irq !== 1'b1)
      fail("irq low with ENGINE_FAILED enabled and set");
    for (int n = 0; n < 100; n++)
      void'(send_bucket(home_bucket_of(failed), random_bytes(32, 64)));

    // sweeps of the failed engine's rows in scan order, at three paces, so that
    // lookups overtake the scan pointer and meet a row in its read-modify-write
    for (int pace = 0; pace < 3; pace++)
      for (int b = failed; b < 4096; b += engines) begin
        void'(send_bucket(b, 64));
        for (int gap = 0; gap < pace; gap++)
          void'(send_bucket($urandom % 4096, 64));
      end
    gen_on = 1;
    cycles(1500);
    gen_on = 0;
    wait_quiet(30000);
    wait_failover_idle(20000);
    model.settle();

    // every former bucket of the failed engine goes where round-robin put it
    for (int b = 0; b < 4096; b++)
      if (b % engines == failed)
        void'(send_bucket(b, 64));
    wait_quiet(20000);
    check_idle();
    expect_read(A_STATUS, 1 << S_ENGINE_FAILED);
    read_ok(A_HOLD, data);
    $display("failover: %0d replays, %0d packets held", model.replays_seen, data);
    if (model.replays_seen < 28)
      fail($sformatf("only %0d replays for a full window", model.replays_seen));
    if (data == 0)
      fail("HOLD_COUNT is 0 after a failover under traffic");
    if (failover_bits_seen != 4'hF)
      fail($sformatf("FAILOVER showed only the activity bits %04b during the failover", failover_bits_seen));
    poll_on = 0;
  endtask

  // A replay target fails in the middle of the walk (DR-06); two engines fail at one interval end
  task automatic test_overlap();
    int first;
    int target;
    int owed;
    int pair;
    int interval;
    int start;
    first    = 5;
    interval = 3 * engines;
    src_gap_pct    = 15;
    sink_ready_pct = 80;
    axi_stall_pct  = 20;
    heartbeats(interval, 1);
    ack_min = 20;
    ack_max = 100;
    poll_on = 1;

    agent_ack[first] = 0;
    for (int n = 0; n < 32; n++)
      void'(send_bucket(random_bucket_of(first), 1024));
    gen_min_bytes = 64;
    gen_max_bytes = 512;
    gen_on        = 1;
    while (model.granted[first] < 32)
      @(negedge clk);
    kill(first);
    wait_seen_failed(first, 8 * interval);

    // kill the first engine that receives a replay, while the walk goes on
    start = cyc;
    target = -1;
    while (target < 0 && cyc - start < 20000) begin
      @(negedge clk);
      for (int e = 0; e < engines; e++)
        if (replay_seen_to[e] > 0 && e != first)
          target = e;
    end
    if (target < 0)
      fail("no replay seen");
    else begin
      $display("overlap: replay target %0d fails during the walk of engine %0d", target, first);
      kill(target);
      wait_seen_failed(target, 8 * interval);
      owed = 0;
      foreach (model.pending_list[i])
        if (model.p_holder[model.pending_list[i]] == first)
          owed++;
      if (owed == 0)
        fail("the first walk had ended before its replay target was marked failed");
      else
        $display("overlap: %0d replays of engine %0d still owed when engine %0d was seen failed", owed, first, target);
    end
    gen_on = 0;
    wait_quiet(40000);
    wait_failover_idle(20000);
    model.settle();

    // two engines at one interval end: stop both just after the later heartbeat slot
    gen_on = 1;
    pair = live_engine_from(11, 1);
    while ((cyc % engines) != pair + 1)
      @(negedge clk);
    kill(pair);
    kill(pair + 1);
    wait_seen_failed(pair, 8 * interval);
    wait_seen_failed(pair + 1, 8 * interval);
    if (model.marked_at[pair] != model.marked_at[pair + 1])
      $display("overlap: engines %0d and %0d were seen failed in different polls", pair, pair + 1);
    cycles(800);
    gen_on = 0;
    wait_quiet(40000);
    wait_failover_idle(20000);
    model.settle();
    for (int b = 0; b < 4096; b += 3)
      void'(send_bucket(b, 64));
    wait_quiet(20000);
    check_idle();
    poll_on = 0;
  endtask

  // Restore during failover; a packet still arriving while its engine fails under backpressure
  task automatic test_restore();
    int engine;
    int big;
    int interval;
    int start;
    logic [31:0] data;
    logic [1:0]  response;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 20;
    ack_max = 100;
    poll_on = 1;

    // a 2,048-byte packet granted on its first beat, egress stalled after ten beats
    engine = 7;
    big = send_bucket(random_bucket_of(engine), 2048);
    while (model.p_state[big] == P_PLANNED)
      @(negedge clk);
    kill(engine);
    while (!(sink_in_packet && sink_id == big && sink_beat >= 10))
      @(negedge clk);
    sink_hold = 1;
    wait_seen_failed(engine, 8 * interval);
    cycles(1500);
    sink_hold = 0;
    wait_quiet(20000);
    wait_failover_idle(20000);
    if (model.p_copies[big] != 2)
      fail($sformatf("the packet stalled at the failure left %0d times, expected live and replayed", model.p_copies[big]));
    model.settle();

    // restore while the engine's own failover runs
    engine = 3;
    write_ok(A_IRQ_ENABLE, 1 << S_ENGINE_FAILED);
    write_ok(A_STATUS, 32'h3F);
    agent_ack[engine] = 0;
    for (int n = 0; n < 32; n++)
      void'(send_bucket(random_bucket_of(engine), random_bytes(64, 512)));
    while (model.granted[engine] < 32)
      @(negedge clk);
    kill(engine);
    start = cyc;
    while (irq !== 1'b1 && cyc - start < 10 * interval)
      @(negedge clk);
    restore_requested = engine;
    write_ok(A_RESTORE, engine);
    agent_hb[engine] = 1;
    axi_write(A_RESTORE, engine, response);
    if (response !== SLVERR)
      fail("second RESTORE write while pending was not refused");
    read_ok(A_RESTORE, data);
    if (data[31] !== 1'b1 || data[5:0] != engine)
      fail($sformatf("RESTORE reads %08h during the failover", data));
    gen_min_bytes = 64;
    gen_max_bytes = 512;
    gen_on        = 1;
    cycles(1000);
    gen_on = 0;
    start  = cyc;
    do begin
      read_ok(A_RESTORE, data);
      if (cyc - start > 30000) begin
        fail("restore never completed");
        break;
      end
    end while (data[31]);
    if (!model.marked[engine])
      wait_seen_failed(engine, 100);
    note_restored(engine);
    agent_ack[engine] = 1;
    expect_read(A_STATUS, 1 << S_RESTORE_DONE, 1 << S_RESTORE_DONE);
    expect_read(A_WINDOW + 4 * engine, 0, 32'h013F_3F3F);
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();

    // the restored engine takes buckets from the next failure, from sequence 0
    kill(2);
    gen_on = 1;
    wait_seen_failed(2, 8 * interval);
    cycles(2000);
    gen_on = 0;
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();
    if (model.granted[3] == 0)
      fail("restored engine 3 received nothing after engine 2 failed");

    // restore of a live engine, and of an engine beyond ENGINES
    write_ok(A_STATUS, 1 << S_RESTORE_DONE);
    engine = live_engine_from(9, 0);
    write_ok(A_RESTORE, engine);
    cycles(40);
    expect_read(A_STATUS, 1 << S_RESTORE_DONE, 1 << S_RESTORE_DONE);
    expect_read(A_RESTORE, engine, 32'h8000_003F);
    if (engines < 64)
      expect_write_error(A_RESTORE, engines);
    check_idle();
    poll_on = 0;
  endtask

  // Page shortage from one engine's open packets, and a full hold queue
  task automatic test_shortage();
    int interval;
    int failed;
    int blocker;
    int start;
    int held;
    int hog;
    int big;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 20;
    ack_max = 80;
    poll_on = 1;

    // engine 3 holds 31 packets of 2,048 bytes and one of 64; engine 5 then gets 2,048 bytes
    failed = 3;
    agent_ack[failed] = 0;
    for (int n = 0; n < 31; n++)
      void'(send_bucket(random_bucket_of(failed), 2048));
    void'(send_bucket(random_bucket_of(failed), 64));
    void'(send_bucket(random_bucket_of(5), 2048));
    void'(send_bucket(random_bucket_of(6), 2048));
    cycles(3000);
    kill(failed);
    wait_seen_failed(failed, 8 * interval);
    wait_quiet(40000);
    wait_failover_idle(20000);
    model.settle();
    check_idle();

    // the tail of an oversize packet is taken while pages are short, since the packet has started
    hog = live_engine_from(12, 0);
    agent_ack[hog] = 0;
    for (int n = 0; n < 29; n++)
      void'(send_bucket(random_bucket_of(hog), 2048));
    big = send(tuple_for_bucket(random_bucket_of(hog)), 100, 32);
    start = cyc;
    while (model.p_state[big] == P_PLANNED && cyc - start < 20000)
      @(negedge clk);
    start = cyc;
    while ((src_busy && src_id == big) && cyc - start < 1000)
      @(negedge clk);
    if (src_busy && src_id == big)
      fail("the tail of an oversize packet stopped for lack of pages");
    else if (tail_end - tail_start != 100 - 64)
      fail($sformatf("the 36 tail beats of an oversize packet took %0d cycles after its 64th beat while pages were short", tail_end - tail_start));
    cycles(200);
    agent_ack[hog] = 1;
    for (int s = 0; s < 64; s++)
      if (model.slot_id[hog][s] >= 0 && model.p_state[model.slot_id[hog][s]] == P_OUT && model.p_holder[model.slot_id[hog][s]] == hog)
        ack_queue.push_back('{engine: hog, seq: s, due: cyc + 10});
    wait_quiet(20000);
    check_idle();

    // hold queue: the walk waits for a full window while new packets of the failed buckets pile up
    failed  = 9 % engines;
    poll_hold_max = 0;
    agent_ack[failed] = 0;
    blocker = (failed + 1) % engines;
    void'(send_bucket(failed, 64));
    for (int n = 0; n < 20; n++)
      void'(send_bucket(random_bucket_of(failed), 64));
    while (model.granted[failed] < 21)
      @(negedge clk);
    agent_ack[blocker] = 0;
    for (int n = 0; n < 32; n++)
      void'(send_bucket(random_bucket_of(blocker), 64));
    while (model.granted[blocker] < 32)
      @(negedge clk);
    kill(failed);
    wait_seen_failed(failed, 8 * interval);
    for (int n = 0; n < 300; n++)
      void'(send(tuple_for_bucket(failed + engines * (n % 100)), 2, 32));
    start = cyc;
    while (cyc - start < 3000)
      @(negedge clk);
    $display("shortage: hold queue reached %0d entries while the walk waited", poll_hold_max);
    if (poll_hold_max < 200)
      fail($sformatf("hold queue reached only %0d entries", poll_hold_max));
    agent_ack[blocker] = 1;
    for (int s = 0; s < 64; s++)
      if (model.slot_id[blocker][s] >= 0 && model.p_state[model.slot_id[blocker][s]] == P_OUT && model.p_holder[model.slot_id[blocker][s]] == blocker)
        ack_queue.push_back('{engine: blocker, seq: s, due: cyc + 10});
    wait_quiet(40000);
    wait_failover_idle(20000);
    model.settle();
    check_idle();
    parity_shortage();
  endtask

  // Acknowledgments that a held engine owes, queued at once
  task automatic acknowledge_owed(int engine);
    agent_ack[engine] = 1;
    for (int s = 0; s < 64; s++)
      if (model.slot_id[engine][s] >= 0 && model.p_state[model.slot_id[engine][s]] == P_OUT && model.p_holder[model.slot_id[engine][s]] == engine)
        ack_queue.push_back('{engine: engine, seq: s, due: cyc + 10});
  endtask

  // One page parity used up but for four pages. Free pages are searched as an
  // even and odd pair, so from rst_n on the pages taken alternate in parity.
  // Engines 0 to 3 hold 3-page packets that start on the parity, and 1-page
  // packets to the other engines take the pages in between. A burst of 1-beat
  // packets to an engine that then fails takes the last pages of the parity,
  // and the replay reads them back. Step 0 holds the even pages up to 254 once.
  //
  // Keep the bursts at 9 and 8 packets. Once a parity is used up the prefetch
  // gets one page every other cycle while a 1-beat packet takes one a cycle,
  // so two more packets in either burst (+parity_burst_extra=2) take a page
  // the prefetch does not have yet, and a replay carries another packet.
  task automatic parity_shortage();
    int interval;
    int extra;
    int burst;
    int parity;
    int held;
    int take;
    int victim;
    if (!$value$plusargs("parity_burst_extra=%d", extra))
      extra = 0;
    interval = 3 * engines;
    victim   = engines - 1;
    for (int step = 0; step < 3; step++) begin
      parity = (step == 2);
      held   = (step == 0) ? 64 : 126;
      burst  = ((step == 1) ? 9 : 8) + extra;

      // page count back to 0
      if (step != 1) begin
        poll_on = 0;
        while (poll_busy)
          @(negedge clk);
        core_reset_pulse();
        wait_ready();
        poll_on = 1;
        take = 0;
      end

      // two pages of the parity held in every three
      for (int e = 0; e < 4; e++)
        agent_ack[e] = 0;
      for (int count = 0; count < held; )
        if (take % 2 == parity) begin
          void'(send(tuple_for_bucket(random_bucket_of(count % 4)), 9, 32));
          take += 3;
          count++;
        end else begin
          void'(send(tuple_for_bucket(random_bucket_of(4 + take % (engines - 5))), 1, 32));
          take++;
        end
      while (src_busy || src_queue.size() > 0)
        @(negedge clk);
      cycles(300);

      // burst, then its replay
      if (step > 0) begin
        agent_ack[victim] = 0;
        for (int n = 0; n < burst; n++)
          void'(send(tuple_for_bucket(random_bucket_of(victim)), 1, 32));
        while (src_busy || src_queue.size() > 0)
          @(negedge clk);
        cycles(100);
        kill(victim);
        wait_seen_failed(victim, 8 * interval);
        cycles(500);
      end

      for (int e = 0; e < 4; e++)
        acknowledge_owed(e);
      wait_quiet(40000);
      wait_failover_idle(20000);
      model.settle();
      check_idle();
    end
    poll_on = 0;
  endtask

  // Oversize, missing in_last, short packets, bad IDs, stale and failed-engine acks
  task automatic test_errors();
    int          id;
    int          interval;
    logic [31:0] data;
    ack_min = 20;
    ack_max = 60;

    // packet rules (DR-07)
    void'(send_bucket(100, 64));
    void'(send(tuple_for_bucket(101), 70, 32));
    void'(send_bucket(102, 2048));
    void'(send(tuple_for_bucket(103), 64, 7));
    void'(send(tuple_for_bucket(104), 100, 5));
    void'(send(tuple_for_bucket(105), 1, 1));
    void'(send(tuple_for_bucket(106), 1, 32));
    void'(send_bucket(107, 65));
    wait_quiet(5000);
    expect_read(A_OVERSIZE, 2);
    expect_read(A_STATUS, 1 << S_OVERSIZE);
    check_idle();
    write_ok(A_STATUS, 1 << S_OVERSIZE);
    expect_read(A_STATUS, 0);

    // engine IDs at and beyond ENGINES
    force_message(ack_message(63, 0), heartbeat_message(engines));
    force_message(ack_message(engines, 1), 14'd0);
    cycles(20);
    expect_read(A_BAD_MESSAGE, 3);
    expect_read(A_STATUS, 1 << S_BAD_MESSAGE);
    expect_read(A_ACK_DROP, 0);

    // stale acknowledgment, and one ahead of the tail
    agent_ack[0] = 0;
    id = send_bucket(random_bucket_of(0), 64);
    while (model.p_state[id] != P_OUT)
      @(negedge clk);
    cycles(10);
    force_message(ack_message(0, model.p_seq[id]), 14'd0);
    void'(model.ack(0, model.p_seq[id]));
    cycles(30);
    force_message(ack_message(0, model.p_seq[id]), 14'd0);
    force_message(ack_message(0, (model.p_seq[id] + 5) % 64), 14'd0);
    cycles(20);
    expect_read(A_ACK_DROP, 2);
    agent_ack[0] = 1;

    // acknowledgment and heartbeat from a failed engine
    interval = 3 * engines;
    heartbeats(interval, 1);
    poll_on = 1;
    agent_ack[4] = 0;
    id = send_bucket(random_bucket_of(4), 64);
    while (model.p_state[id] != P_OUT)
      @(negedge clk);
    kill(4);
    wait_seen_failed(4, 8 * interval);
    force_message(ack_message(4, model.p_seq[id]), heartbeat_message(4));
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();
    expect_read(A_ACK_DROP, 3);
    expect_read(A_BAD_MESSAGE, 3);
    expect_read(A_STATUS, (1 << S_BAD_MESSAGE) | (1 << S_ACK_DROPPED) | (1 << S_ENGINE_FAILED));
    expect_read(A_WINDOW + 4 * 4, 32'h0100_0000, 32'h0100_0000);
    check_idle();
    poll_on = 0;
  endtask

  // No live engine: drops counted, pages freed, traffic back after a restore
  task automatic test_nolive();
    int          interval;
    int          start;
    int          drops;
    int          engine;
    int          granted_before;
    logic [31:0] data;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 200;
    ack_max = 400;
    poll_on = 1;
    gen_min_bytes = 64;
    gen_max_bytes = 400;
    gen_on        = 1;
    cycles(600);
    for (int e = 0; e < engines; e++)
      kill(e);
    start = cyc;
    while (seen_failed_mask != ((64'd1 << engines) - 1) && cyc - start < 10 * interval)
      @(negedge clk);
    if (seen_failed_mask != ((64'd1 << engines) - 1))
      fail("not every engine was marked failed");
    $display("nolive: every engine seen failed by cycle %0d", cyc);
    cycles(300);
    gen_on = 0;
    wait_quiet(10000);
    wait_failover_idle(60000);
    drops = model.count_nolive_drops();
    expect_read(A_NOLIVE, drops);
    expect_read(A_STATUS, 1 << S_NO_LIVE_DROP, 1 << S_NO_LIVE_DROP);
    model.settle();
    model.clear_nolive();
    check_idle();
    $display("nolive: %0d packets dropped by cycle %0d", drops, cyc);

    // restore one engine: every bucket moves to it
    engine = 6;
    restore_requested = engine;
    write_ok(A_RESTORE, engine);
    agent_hb[engine]  = 1;
    agent_ack[engine] = 1;
    start = cyc;
    do
      read_ok(A_RESTORE, data);
    while (data[31] && cyc - start < 20000);
    note_restored(engine);
    $display("nolive: engine %0d restored at cycle %0d", engine, cyc);
    wait_failover_idle(80000);
    $display("nolive: scans after the restore ended by cycle %0d", cyc);
    model.settle();
    ack_min = 20;
    ack_max = 60;
    granted_before = model.granted[engine];
    for (int n = 0; n < 60; n++)
      void'(send_bucket($urandom % 4096, 64));
    wait_quiet(20000);
    if (model.granted[engine] - granted_before != 60)
      fail($sformatf("restored engine %0d took %0d of 60 packets", engine, model.granted[engine] - granted_before));
    check_idle();
    poll_on = 0;
  endtask

  // rst_n alone in mid-traffic at its minimum length (DR-09 through it)
  task automatic core_reset_mid_traffic(int phase, bit during_failover);
    int          id;
    int          start;
    logic [31:0] data;
    logic [1:0]  response;
    gen_min_bytes = 64;
    gen_max_bytes = 2048;
    gen_on        = 1;
    cycles(urange(300, 700));
    if (during_failover) begin
      poll_on = 1;
      kill(8 % engines);
      wait_seen_failed(8 % engines, 30 * engines);
      cycles(urange(20, 300));
    end

    // assert for exactly 8 cycles in the chosen clk_axi phase; ports keep offering transfers
    gen_on  = 0;
    poll_on = 0;
    while (poll_busy || (cyc % 2) != phase)
      @(negedge clk);
    rst_n = 1'b0;
    model.reset_core();
    seen_failed_mask = 0;
    src_busy = 0;
    src_queue.delete();
    ack_queue.delete();
    sink_in_packet = 0;
    sink_present = -1;
    engines_on();
    id = -1;
    for (int n = 0; n < 8; n++) begin
      if (n == 5)
        id = send_bucket(777, 300);
      forced_messages.push_back({heartbeat_message(63), ack_message(engines, 0)});
      @(negedge clk);
      if (in_ready !== 1'b0 && cyc > core_grace_end)
        fail("in_ready high during rst_n");
    end
    rst_n = 1'b1;

    // first cycle after reset: a core register read and an AXI-domain read
    fork
      begin
        axi_read(A_FREE_PAGES, data, response);
        if (response !== SLVERR || data !== 0)
          fail($sformatf("FREE_PAGES read right after rst_n: response %0d data %08h, expected SLVERR", response, data));
        expect_read(A_HB_INTERVAL, 3 * engines);
      end
      begin
        cycles(7);
        force_message(ack_message(engines, 0), 14'd0);
      end
      begin
        start = cyc;
        while (in_ready !== 1'b1 && cyc - start < 2000)
          @(negedge clk);
        if (cyc - start < 256)
          fail($sformatf("in_ready rose %0d cycles after rst_n, before the table could be initialised", cyc - start));
      end
    join
    wait_quiet(20000);
    if (model.p_copies[id] != 1)
      fail("packet offered through the reset was not delivered once");
    cycles(4);
    force_message(ack_message(engines, 0), 14'd0);
    cycles(20);
    expect_read(A_BAD_MESSAGE, 2);
    expect_read(A_STATUS, 1 << S_BAD_MESSAGE);
    write_ok(A_STATUS, 32'h3F);
    expect_read(A_FAILED_LO, 0);
    expect_read(A_HB_INTERVAL, 3 * engines);
    expect_read(A_CONTROL, 1);
    check_idle();
  endtask

  task automatic test_reset_core();
    heartbeats(3 * engines, 1);
    ack_min = 20;
    ack_max = 200;
    core_reset_mid_traffic(0, 0);
    core_reset_mid_traffic(1, 0);
    core_reset_mid_traffic(urange(0, 1), 1);
    reset_entry_reads();
    reset_during_initialisation();
  endtask

  // From the second clk edge after rst_n is sampled low, the register
  // interface answers a core-register read itself, as fast as an AXI-domain
  // read. A read taken earlier may still go to the core and back.
  task automatic reset_entry_reads();
    logic [31:0] data;
    logic [1:0]  response;
    int          fall;
    int          latency;
    axi_read(A_ID, data, response);
    latency = r_cycle - ar_cycle;
    for (int offset = 0; offset < 8; offset++) begin
      axi_acquire();
      while ((cyc % 2) != offset % 2)
        @(negedge clk);
      fall = cyc + 1;
      fork
        core_reset_pulse();
        begin
          cycles(offset / 2);
          axi_read_raw(A_OVERSIZE, data, response);
        end
      join
      axi_lock = 0;
      if (ar_cycle - fall >= 2 && (r_cycle - ar_cycle != latency || response !== SLVERR || data !== 0))
        fail($sformatf("OVERSIZE_COUNT read taken %0d cycles after rst_n fell: %0d cycles, response %0d data %08h, expected %0d cycles, SLVERR and 0",
                       ar_cycle - fall, r_cycle - ar_cycle, response, data, latency));
      wait_ready();
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    model.reset_core();
    seen_failed_mask = 0;
    engines_on();
    cycles(8);
    rst_n = 1'b1;
  endtask

  // Core-register reads offered in each cycle around the end of rst_n complete
  // with SLVERR while the table initialises; a reset in the middle of the
  // initialisation starts it again, and every row reads b mod ENGINES after it
  task automatic reset_during_initialisation();
    logic [31:0] data;
    logic [1:0]  response;
    int          start;
    for (int offset = 0; offset < 16; offset++) begin
      while ((cyc % 2) != offset % 2)
        @(negedge clk);
      fork
        core_reset_pulse();
        begin
          cycles(6 + offset / 2);
          axi_read(A_FREE_PAGES, data, response);
        end
      join
      if (response !== SLVERR || data !== 0)
        fail($sformatf("FREE_PAGES read offered %0d cycles after rst_n fell: response %0d data %08h, expected SLVERR until the table is initialised",
                       6 + offset / 2, response, data));
      wait_ready();
    end

    core_reset_pulse();
    start = cyc;
    while (cyc - start < 100) begin
      @(negedge clk);
      if (in_ready !== 1'b0)
        fail("in_ready high during the table initialisation");
    end
    core_reset_pulse();
    start = cyc;
    while (in_ready !== 1'b1 && cyc - start < 2000)
      @(negedge clk);
    if (cyc - start < 256)
      fail($sformatf("in_ready rose %0d cycles after a reset in the middle of the table initialisation", cyc - start));
    for (int row = 0; row < 256; row++)
      void'(send_bucket(16 * row + urange(0, 15), 64));
    wait_quiet(20000);
    check_idle();
  endtask

  // rst_axi_n alone, both resets, random start, each cycle of a crossing
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0]  response;
    int          free;
    ack_min = 20;
    ack_max = 100;

    // known core state: OVERSIZE set and counted, engine 12 failed
    void'(send(tuple_for_bucket(5), 80, 32));
    heartbeats(3 * engines, 1);
    poll_on = 1;
    kill(12 % engines);
    wait_seen_failed(12 % engines, 30 * engines);
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();
    poll_on = 0;
    write_ok(A_IRQ_ENABLE, 32'h3F);

    // rst_axi_n alone in mid-traffic at its minimum length
    gen_min_bytes = 64;
    gen_max_bytes = 1024;
    gen_on        = 1;
    cycles(300);
    axi_acquire();
    axi_tick();
    rst_axi_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      axi_tick();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI port accepts or responds during rst_axi_n");
    end
    rst_axi_n = 1'b1;
    axi_read_raw(A_CONTROL, data, response);
    axi_lock = 0;
    if (response !== OKAY || data !== 0)
      fail($sformatf("CONTROL after rst_axi_n: response %0d data %08h", response, data));
    cycles(8);
    if (irq !== 1'b0)
      fail("irq high after rst_axi_n cleared IRQ_ENABLE");
    expect_read(A_HB_INTERVAL, 1024);
    expect_read(A_IRQ_ENABLE, 0);
    expect_read(A_OVERSIZE, 1);
    expect_read(A_STATUS, (1 << S_OVERSIZE) | (1 << S_ENGINE_FAILED));
    expect_read(A_FAILED_LO, 1 << (12 % engines));
    expect_read(A_RESTORE, 0, 32'h8000_0000);
    cycles(400);
    gen_on = 0;
    hb_on  = 0;
    wait_quiet(20000);

    // rst_axi_n at every clk_axi cycle of a core-register read, then a read right after
    for (int offset = 0; offset < 12; offset++) begin
      axi_acquire();
      fork
        axi_read_raw(A_OVERSIZE, data, response);
        begin
          axi_tick();
          repeat (offset) axi_tick();
          rst_axi_n = 1'b0;
        end
      join_any
      disable fork;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      repeat (4) axi_tick();
      rst_axi_n = 1'b1;
      axi_read_raw(A_OVERSIZE, data, response);
      axi_lock = 0;
      if (response !== OKAY || data !== 1)
        fail($sformatf("OVERSIZE_COUNT after rst_axi_n at offset %0d: response %0d data %0d", offset, response, data));
      expect_read(A_FAILED_LO, 1 << (12 % engines));
      expect_read(A_RESTORE, 0, 32'h8000_0000);
      expect_read(A_STATUS, (1 << S_OVERSIZE) | (1 << S_ENGINE_FAILED));
    end

    // rst_n at every clk cycle of a core-register write and read
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          axi_write(A_STATUS, 1 << S_OVERSIZE, response);
          if (response !== OKAY && response !== SLVERR)
            fail($sformatf("STATUS write across rst_n: response %0d", response));
          axi_read(A_OVERSIZE, data, response);
          if (!((response === OKAY && (data == 1 || data == 0)) || (response === SLVERR && data == 0)))
            fail($sformatf("OVERSIZE_COUNT read across rst_n: response %0d data %0d", response, data));
        end
        begin
          axi_tick();
          cycles(offset);
          rst_n = 1'b0;
          model.reset_core();
          seen_failed_mask = 0;
          engines_on();
          cycles(8);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      expect_read(A_OVERSIZE, 0);
      expect_read(A_STATUS, 0);
      expect_read(A_FAILED_LO, 0);
      void'(send(tuple_for_bucket(5), 80, 32));
      wait_quiet(5000);
      expect_read(A_OVERSIZE, 1);
    end

    // both resets together in mid-traffic, accesses in the first cycle after each
    for (int round = 0; round < 2; round++) begin
      gen_on = 1;
      cycles(urange(200, 500));
      gen_on = 0;
      while ((cyc % 2) != round)
        @(negedge clk);
      model.reset_core();
      src_busy = 0;
      src_queue.delete();
      ack_queue.delete();
      sink_in_packet = 0;
      sink_present = -1;
      axi_acquire();
      reset_all(8, 4);
      axi_read_raw(A_PARAMS, data, response);
      axi_lock = 0;
      if (response !== OKAY || data[7:0] != engines)
        fail($sformatf("PARAMS right after both resets: response %0d data %08h", response, data));
      wait_ready();
      expect_read(A_CONTROL, 0);
      check_idle();
    end
  endtask

  // Register map, access rules and interrupt
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    int          id;
    int          count_before;

    // reset values
    expect_read(A_ID, 32'h4652_5501);
    read_ok(A_PARAMS, data);
    if (data[11:8] != (engines + 7) / 8 || data[23:16] < 8 || data[31:24] != 0 || data[15:12] != 0)
      fail($sformatf("PARAMS reads %08h", data));
    expect_read(A_CONTROL, 0);
    expect_read(A_HB_INTERVAL, 1024);
    expect_read(A_STATUS, 0);
    expect_read(A_IRQ_ENABLE, 0);
    expect_read(A_FAILED_LO, 0);
    expect_read(A_FAILED_HI, 0);
    expect_read(A_RESTORE, 0);
    expect_read(A_FAILOVER, 0);
    expect_read(A_FREE_PAGES, 512);
    for (int a = 12'h030; a <= 12'h044; a += 4)
      expect_read(a, 0);
    for (int e = 0; e < engines; e++) begin
      expect_read(A_PACKETS + 4 * e, 0);
      expect_read(A_WINDOW + 4 * e, 0);
    end

    // unmapped addresses and read-only registers
    expect_read_error(12'h02C);
    expect_read_error(12'h048);
    expect_read_error(12'h0FC);
    expect_read_error(12'h300);
    expect_read_error(12'hFFC);
    if (engines < 64) begin
      expect_read_error(A_PACKETS + 4 * engines);
      expect_read_error(A_WINDOW + 4 * engines);
    end
    expect_write_error(12'h048, 32'hFFFF_FFFF);
    expect_write_error(A_ID, 0);
    expect_write_error(A_PARAMS, 0);
    expect_write_error(A_FREE_PAGES, 0);
    expect_write_error(A_FAILED_LO, 32'hFFFF_FFFF);
    expect_write_error(A_OVERSIZE, 5);
    expect_write_error(A_PACKETS, 5);
    expect_write_error(A_WINDOW, 5);
    expect_read(A_ID, 32'h4652_5501);
    expect_read(A_FREE_PAGES, 512);
    expect_read(A_OVERSIZE, 0);

    // write strobes, reserved bits, AW and W in either order
    write_ok(A_HB_INTERVAL, 32'h0012_3456);
    axi_write(A_HB_INTERVAL, 32'hFFAB_CDEF, response, 4'b0101);
    expect_read(A_HB_INTERVAL, 32'h00AB_34EF);
    axi_write(A_HB_INTERVAL, 32'h0000_0777, response, 4'hF, 1);
    expect_read(A_HB_INTERVAL, 32'h0000_0777);
    axi_write(A_HB_INTERVAL, 32'h0000_0888, response, 4'hF, 2);
    expect_read(A_HB_INTERVAL, 32'h0000_0888);
    write_ok(A_CONTROL, 32'hFFFF_FFFE);
    expect_read(A_CONTROL, 0);
    axi_write(A_CONTROL, 32'h0000_0001, response, 4'b1110);
    expect_read(A_CONTROL, 0);
    write_ok(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(A_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFBF);
    write_ok(A_IRQ_ENABLE, 0);

    // write and read of one address in the same cycle: old value; after the response: new
    for (int skew = 0; skew < 4; skew++) begin
      write_ok(A_HB_INTERVAL, 100 + skew);
      axi_acquire();
      fork
        axi_write_raw(A_HB_INTERVAL, 200 + skew, 4'hF, 0, response);
        begin
          repeat (skew) axi_tick();
          axi_read_raw(A_HB_INTERVAL, data, read_response);
        end
      join
      axi_lock = 0;
      if (ar_cycle <= ((aw_cycle > w_cycle) ? aw_cycle : w_cycle) && data != 100 + skew)
        fail($sformatf("read in the write's cycle returned %0d, expected the old value", data));
      if (ar_cycle > b_cycle && data != 200 + skew)
        fail($sformatf("read after the write's response returned %0d, expected the new value", data));
      if (data != 100 + skew && data != 200 + skew)
        fail($sformatf("read during a write returned %0d", data));
    end
    write_ok(A_HB_INTERVAL, 1024);

    // a second access offered while the first is in progress waits for it
    begin
      logic [31:0] pair_data[2];
      logic [1:0]  pair_response[2];
      axi_acquire();
      axi_read_pair(A_FREE_PAGES, A_ID, pair_data, pair_response);
      if (pair_response[0] !== OKAY || pair_data[0] !== 512 || pair_response[1] !== OKAY || pair_data[1] !== 32'h4652_5501)
        fail($sformatf("pipelined reads returned %08h (%0d) and %08h (%0d)", pair_data[0], pair_response[0], pair_data[1], pair_response[1]));
      axi_read_pair(A_ID, A_OVERSIZE, pair_data, pair_response);
      if (pair_response[0] !== OKAY || pair_data[0] !== 32'h4652_5501 || pair_response[1] !== OKAY || pair_data[1] !== 0)
        fail($sformatf("pipelined reads returned %08h (%0d) and %08h (%0d)", pair_data[0], pair_response[0], pair_data[1], pair_response[1]));
      axi_write_pair(A_HB_INTERVAL, 32'h0000_0321, A_IRQ_ENABLE, 32'h0000_0000, pair_response);
      if (pair_response[0] !== OKAY || pair_response[1] !== OKAY)
        fail("pipelined writes not both OKAY");
      axi_write_pair(A_STATUS, 32'h0000_0000, A_HB_INTERVAL, 32'h0000_0654, pair_response);
      if (pair_response[0] !== OKAY || pair_response[1] !== OKAY)
        fail("pipelined writes to STATUS and HB_INTERVAL not both OKAY");
      axi_lock = 0;
      expect_read(A_HB_INTERVAL, 32'h0000_0654);
      write_ok(A_HB_INTERVAL, 1024);
    end

    // counter reads during traffic stay within the packets seen
    ack_min = 20;
    ack_max = 60;
    gen_min_bytes = 64;
    gen_max_bytes = 256;
    gen_on = 1;
    for (int n = 0; n < 20; n++) begin
      count_before = model.granted[n % engines];
      read_ok(A_PACKETS + 4 * (n % engines), data);
      if (data > model.granted[n % engines] + 2 || data + 4 < count_before)
        fail($sformatf("PACKET_COUNT[%0d] read %0d while %0d to %0d packets were seen", n % engines, data, count_before, model.granted[n % engines]));
      cycles(urange(5, 40));
    end
    gen_on = 0;
    wait_quiet(10000);
    check_idle();

    // interrupt: STATUS event, enable, W1C, and set winning over a late clear
    if (irq !== 1'b0)
      fail("irq high with STATUS clear");
    id = send(tuple_for_bucket(9), 66, 32);
    wait_quiet(5000);
    expect_read(A_STATUS, 1 << S_OVERSIZE);
    cycles(20);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_ok(A_IRQ_ENABLE, 1 << S_ENGINE_FAILED);
    cycles(16);
    if (irq !== 1'b0)
      fail("irq high for a STATUS bit that is not enabled");
    write_ok(A_IRQ_ENABLE, 1 << S_OVERSIZE);
    cycles(16);
    if (irq !== 1'b1)
      fail("irq low with OVERSIZE set and enabled");
    write_ok(A_STATUS, 1 << S_ENGINE_FAILED);
    expect_read(A_STATUS, 1 << S_OVERSIZE);
    write_ok(A_STATUS, 0);
    expect_read(A_STATUS, 1 << S_OVERSIZE);
    write_ok(A_STATUS, 1 << S_OVERSIZE);
    cycles(16);
    if (irq !== 1'b0)
      fail("irq high after STATUS was cleared");
    expect_read(A_STATUS, 0);
    force_message(ack_message(63, 0), 14'd0);
    write_ok(A_IRQ_ENABLE, 1 << S_BAD_MESSAGE);
    cycles(16);
    if (irq !== 1'b1)
      fail("irq low with BAD_MESSAGE set and enabled");
    expect_read(A_BAD_MESSAGE, 1);
    write_ok(A_STATUS, 32'h3F);
    cycles(16);
    if (irq !== 1'b0)
      fail("irq high after STATUS was cleared");

    // irq follows each STATUS bit through its own enable
    axi_stall_pct = 30;
    void'(send(tuple_for_bucket(9), 66, 32));
    wait_quiet(5000);
    force_message(ack_message(63, 0), 14'd0);
    force_message(ack_message(1, (model.next_seq[1] + 7) % 64), 14'd0);
    write_ok(A_RESTORE, 1);
    cycles(40);
    read_ok(A_STATUS, data);
    if (data != ((1 << S_OVERSIZE) | (1 << S_BAD_MESSAGE) | (1 << S_ACK_DROPPED) | (1 << S_RESTORE_DONE)))
      fail($sformatf("STATUS reads %08h after oversize, bad ID, stale acknowledgment and restore", data));
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_ok(A_IRQ_ENABLE, 1 << bit_index);
      cycles(16);
      if (irq !== data[bit_index])
        fail($sformatf("irq is %b with only STATUS bit %0d enabled (STATUS %08h)", irq, bit_index, data));
    end
    write_ok(A_IRQ_ENABLE, 0);
    write_ok(A_STATUS, 32'h3F);
    expect_read(A_STATUS, 0);
    axi_stall_pct = 0;

    // heartbeat monitor: misses counted in WINDOW, cleared by heartbeats, held at 0 when disabled
    hb_gap = 1;
    hb_on  = 1;
    agent_hb[2] = 0;
    write_ok(A_HB_INTERVAL, 256);
    write_ok(A_CONTROL, 1);
    cycles(256 + 40);
    read_ok(A_WINDOW + 8, data);
    if (data[26:25] == 0)
      fail($sformatf("engine 2 sent no heartbeat for an interval; WINDOW[2] reads %08h", data));
    read_ok(A_WINDOW + 12, data);
    if (data[26:25] != 0)
      fail($sformatf("engine 3 sent heartbeats; WINDOW[3] reads %08h", data));
    agent_hb[2] = 1;
    cycles(2 * 256 + 40);
    expect_read(A_WINDOW + 8, 0, 32'h0700_0000);
    agent_hb[2] = 0;
    write_ok(A_CONTROL, 0);
    cycles(16 * engines);
    expect_read(A_WINDOW + 8, 0, 32'h0700_0000);
    expect_read(A_FAILED_LO, 0);
    agent_hb[2] = 1;

    // an interval below 16 acts as 16: heartbeats every 16 cycles keep every engine live
    if (engines <= 32 && engines % 2 == 0) begin
      hb_on   = 0;
      hb_dual = 1;
      write_ok(A_HB_INTERVAL, 3);
      cycles(engines);
      write_ok(A_CONTROL, 1);
      cycles(400);
      expect_read(A_FAILED_LO, 0);
      expect_read(A_STATUS, 0);
      write_ok(A_CONTROL, 0);
      cycles(20);
      hb_dual = 0;
      write_ok(A_HB_INTERVAL, 1024);
    end

    // RESTORE: live engine, beyond ENGINES, and a read of the last request
    write_ok(A_RESTORE, 4);
    cycles(40);
    expect_read(A_RESTORE, 4);
    expect_read(A_STATUS, 1 << S_RESTORE_DONE);
    if (engines < 64)
      expect_write_error(A_RESTORE, 63);
    expect_read(A_RESTORE, 4);
  endtask

  // ==========================================================================
  // Directed cases of the model counterexamples
  // ==========================================================================

  // Poll FAILED_LO until the engine shows, tell the model, return the read's cycle
  task automatic watch_failure(int engine, int limit, output int seen);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] failed;
    int          start;
    start = cyc;
    seen  = -1;
    forever begin
      read_ok(A_FAILED_LO, low);
      high = 0;
      if (engines > 32)
        read_ok(A_FAILED_HI, high);
      failed = {high, low};
      if ((failed & ~seen_failed_mask) != 0) begin
        model.cycle = cyc;
        model.seen_failed(failed & ~seen_failed_mask, r_cycle);
        seen_failed_mask = seen_failed_mask | failed;
      end
      if (failed[engine]) begin
        seen = r_cycle;
        return;
      end
      if (cyc - start > limit) begin
        fail($sformatf("engine %0d not marked failed within %0d cycles", engine, limit));
        return;
      end
    end
  endtask

  // Poll FAILOVER until none of the bits in the mask is set, return the read's cycle
  task automatic watch_failover(logic [3:0] mask, int limit, string what, output int done);
    logic [31:0] data;
    int          start;
    start = cyc;
    done  = -1;
    forever begin
      read_ok(A_FAILOVER, data);
      if ((data[3:0] & mask) == 0) begin
        done = r_cycle;
        return;
      end
      if (cyc - start > limit) begin
        fail($sformatf("%s still active %0d cycles on (FAILOVER %08h)", what, limit, data));
        return;
      end
    end
  endtask

  // A draining flag left in the table by an earlier drain, met by lookups in
  // the cycles before and after the next scan reads its row (F9)
  task automatic test_stale_flag();
    int          first;
    int          second;
    int          bucket;
    int          interval;
    int          seen;
    int          packets;
    logic [31:0] data;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 10;
    ack_max = 40;

    // the first failure moves bucket 2 of row 0 and its flag stays set after the drain
    first  = 2;
    bucket = first;
    kill(first);
    watch_failure(first, 8 * interval, seen);
    wait_failover_idle(20000);
    model.settle();
    second = (model.owner[bucket] == 7) ? 6 : 7;

    // back-to-back 64-byte packets of that bucket from before the second
    // failure until well after its scan, started without a drain, has read row 0
    packets = model.packets;
    stream_bucket = bucket;
    stream_on = 1;
    cycles(100);
    kill(second);
    watch_failure(second, 8 * interval, seen);
    cycles(300);
    stream_on = 0;
    packets = model.packets - packets;
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();

    // the stale flag is never honoured, so none of them is held
    read_ok(A_HOLD, data);
    $display("stale_flag: %0d packets of bucket %03h across the scan of engine %0d, %0d held", packets, bucket, second, data);
    if (data != 0)
      fail($sformatf("%0d packets of bucket %03h were held for a draining flag left from an earlier drain", data, bucket));
    check_idle();
  endtask

  // Lookups of the last row's remapped bucket in its read-modify-write while
  // the scan ends; the failed window is empty, so the walk and the drain end
  // as early as they can (F10)
  task automatic test_drain_end();
    int          failed;
    int          bucket;
    int          interval;
    int          seen;
    int          done;
    int          scan_cycles;
    int          stream_start;
    int          packets;
    int          held;
    logic [31:0] data;
    interval = 3 * engines;
    bucket   = 4095;
    failed   = bucket % engines;
    ack_min  = 10;
    ack_max  = 40;

    // scan time without traffic, from the failure seen in FAILED_LO to the scan bit clear
    heartbeats(interval, 1);
    kill(failed);
    watch_failure(failed, 8 * interval, seen);
    watch_failover(4'b0001, 20000, "remap scan", done);
    scan_cycles = done - seen;
    wait_failover_idle(20000);
    model.settle();
    restart();

    // again from the reset table, with back-to-back 64-byte packets of the bucket
    // from 150 cycles before the scan is expected to end until 40 cycles after
    heartbeats(interval, 1);
    kill(failed);
    watch_failure(failed, 8 * interval, seen);
    while (cyc < seen + scan_cycles - 150)
      @(negedge clk);
    packets       = model.packets;
    stream_start  = cyc;
    stream_bucket = bucket;
    stream_on     = 1;
    watch_failover(4'b0001, 20000, "remap scan", done);
    cycles(40);
    stream_on = 0;
    packets = model.packets - packets;
    if (done - stream_start < 40)
      fail($sformatf("the stream started only %0d cycles before the scan was seen ended", done - stream_start));
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();
    read_ok(A_HOLD, data);
    held = data;

    // once the drain has ended the bucket is live on its new owner
    void'(send_bucket(bucket, 64));
    wait_quiet(5000);
    expect_read(A_HOLD, held);
    $display("drain_end: scan of %0d cycles, stream of %0d packets from %0d cycles before its end, %0d held", scan_cycles, packets, done - stream_start, held);
    if (held != packets)
      fail($sformatf("%0d of %0d packets held, expected every one looked up between the failure and the drain end", held, packets));
    check_idle();
  endtask

  // Restore of a stranded engine while packets of its own bucket stream in:
  // none of them may be held once another goes live (F7b)
  task automatic test_restore_race();
    int          target;
    int          interval;
    int          start;
    int          drops;
    int          packets;
    logic [31:0] data;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 5;
    ack_max = 20;

    // every engine fails; the scans find no live engine and leave their buckets
    poll_on = 1;
    for (int e = 0; e < engines; e++)
      kill(e);
    start = cyc;
    while (seen_failed_mask != ((64'd1 << engines) - 1) && cyc - start < 10 * interval)
      @(negedge clk);
    if (seen_failed_mask != ((64'd1 << engines) - 1))
      fail("not every engine was marked failed");
    poll_on = 0;
    wait_failover_idle(60000);
    model.settle();

    // back-to-back 64-byte packets of the target's own bucket; those before
    // the restore are dropped, those after it go live in order
    target = 5;
    agent_hb[target]  = 1;
    agent_ack[target] = 1;
    packets       = model.packets;
    stream_bucket = target;
    stream_on     = 1;
    cycles(80);

    // packets until the restore is seen complete may be dropped or delivered
    note_restored(target);
    model.all_dead = 1;
    write_ok(A_RESTORE, target);

    // no scan, walk, release or drain is active, so the restore must complete
    // while the packets arrive; if it waits, two idle cycles between packets
    // let it through, and the first packet after it still must not be held
    start = cyc;
    do
      read_ok(A_RESTORE, data);
    while (data[31] && cyc - start < 1500);
    if (data[31]) begin
      fail("RESTORE still pending 1500 cycles after its write, with no scan, walk, release or drain active, while packets of the stranded engine's own bucket arrive back to back");
      src_pause = 2;
      do
        read_ok(A_RESTORE, data);
      while (data[31] && cyc - start < 5000);
    end
    if (data[31])
      fail("restore of a stranded engine never completed");
    cycles(20);
    model.all_dead = 0;
    cycles(200);
    stream_on = 0;
    src_pause = 0;
    packets = model.packets - packets;
    wait_quiet(20000);
    wait_failover_idle(60000);
    model.settle();
    drops = model.count_nolive_drops();
    expect_read(A_NOLIVE, drops);
    model.clear_nolive();
    read_ok(A_HOLD, data);
    $display("restore_race: %0d packets of bucket %03h, %0d dropped before the restore, %0d held", packets, target, drops, data);
    check_idle();
  endtask

  // One packet of a stranded engine's bucket taken two cycles after the
  // RESTORE write is still in the lookup stages when the failover is quiet.
  // The restore must wait for its lookup, so the packet is dropped with the
  // engine failed, or is taken after the restore and goes live; it is never
  // held.
  task automatic test_restore_lookup();
    int          target;
    int          interval;
    int          start;
    int          packet;
    int          drops;
    logic [31:0] data;
    interval = 3 * engines;
    target   = 5;
    ack_min  = 5;
    ack_max  = 20;

    // every engine silent before the timer starts, so all are marked at one
    // interval end and no scan finds a live engine
    for (int e = 0; e < engines; e++)
      kill(e);
    poll_on = 1;
    heartbeats(interval, 1);
    start = cyc;
    while (seen_failed_mask != ((64'd1 << engines) - 1) && cyc - start < 10 * interval)
      @(negedge clk);
    if (seen_failed_mask != ((64'd1 << engines) - 1))
      fail("not every engine was marked failed");
    poll_on = 0;
    wait_failover_idle(60000);
    model.settle();

    // restore with one packet of the target's own bucket behind the write
    agent_hb[target]  = 1;
    agent_ack[target] = 1;
    note_restored(target);
    model.all_dead = 1;
    axi_tick();
    fork
      write_ok(A_RESTORE, target);
      begin
        cycles(2);
        packet = send_bucket(target, 64);
      end
    join
    start = cyc;
    do
      read_ok(A_RESTORE, data);
    while (data[31] && cyc - start < 2000);
    if (data[31])
      fail($sformatf("restore of stranded engine %0d still pending 2000 cycles after its write", target));
    cycles(20);
    model.all_dead = 0;

    // dropped or live, never held
    wait_quiet(5000);
    cycles(100);
    read_ok(A_HOLD, data);
    if (data != 0)
      fail($sformatf("HOLD_COUNT is %0d after a restore with packet %0d of bucket %03h in the lookup stages", data, packet, target));
    drops = model.count_nolive_drops();
    expect_read(A_NOLIVE, drops);
    model.clear_nolive();
    $display("restore_lookup: packet %0d of bucket %03h taken at cycle %0d, %0d dropped, HOLD_COUNT %0d", packet, target,
             model.p_in_cycle[packet], drops, data);
  endtask

  // Back-to-back 1-beat packets while an engine fails: the remap scan and then
  // the walk must end while they last
  task automatic test_scan_starve();
    int          victim;
    int          interval;
    int          seen;
    int          scan_done;
    int          walk_done;
    int          packets;
    int          beats;
    interval = 3 * engines;
    heartbeats(interval, 1);
    ack_min = 10;
    ack_max = 40;

    // the failing engine holds twelve unacknowledged packets for its walk
    victim = 9 % engines;
    agent_ack[victim] = 0;
    for (int n = 0; n < 12; n++)
      void'(send_bucket(random_bucket_of(victim), 64));
    while (model.granted[victim] < 12)
      @(negedge clk);

    packets       = model.packets;
    beats         = in_beats;
    stream_bucket = -1;
    stream_avoid  = victim;
    stream_on     = 1;
    cycles(50);
    kill(victim);
    watch_failure(victim, 8 * interval, seen);
    watch_failover(4'b0001, 30000, "remap scan under 1-beat packets", scan_done);
    watch_failover(4'b0011, 30000, "replay walk under 1-beat packets", walk_done);
    stream_on = 0;
    packets = model.packets - packets;
    beats   = in_beats - beats;
    $display("scan_starve: scan ended %0d and walk %0d cycles after the failure was seen, %0d 1-beat packets in %0d ingress beats",
             scan_done - seen, walk_done - seen, packets, beats);
    wait_quiet(20000);
    wait_failover_idle(20000);
    model.settle();
    if (model.replays_seen < 12)
      fail($sformatf("%0d replays for 12 unacknowledged packets", model.replays_seen));
    check_idle();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":     begin watchdog_cycles = cyc + 60000;  test_workload();     end
      "linerate":     begin watchdog_cycles = cyc + 30000;  test_linerate();     end
      "windows":      begin watchdog_cycles = cyc + 50000;  test_windows();      end
      "failover":     begin watchdog_cycles = cyc + 80000;  test_failover();     end
      "overlap":      begin watchdog_cycles = cyc + 100000; test_overlap();      end
      "restore":      begin watchdog_cycles = cyc + 100000; test_restore();      end
      "shortage":     begin watchdog_cycles = cyc + 100000; test_shortage();     end
      "errors":       begin watchdog_cycles = cyc + 60000;  test_errors();       end
      "nolive":       begin watchdog_cycles = cyc + 150000; test_nolive();       end
      "reset_core":   begin watchdog_cycles = cyc + 80000;  test_reset_core();   end
      "reset_axi":    begin watchdog_cycles = cyc + 100000; test_reset_axi();    end
      "registers":    begin watchdog_cycles = cyc + 40000;  test_registers();    end
      "stale_flag":   begin watchdog_cycles = cyc + 40000;  test_stale_flag();   end
      "drain_end":    begin watchdog_cycles = cyc + 60000;  test_drain_end();    end
      "restore_race": begin watchdog_cycles = cyc + 150000; test_restore_race(); end
      "restore_lookup": begin watchdog_cycles = cyc + 100000; test_restore_lookup(); end
      "scan_starve":  begin watchdog_cycles = cyc + 60000;  test_scan_starve();  end
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Bench back to its start state, then both resets at their minimum lengths
  task automatic restart();
    gen_on = 0;
    poll_on = 0;
    while (poll_busy || axi_lock || axi_requests.size() > 0)
      @(negedge clk);
    hb_on            = 0;
    hb_dual          = 0;
    pair_acks        = 0;
    ack_by_sequence  = 0;
    src_gap_pct      = 0;
    src_pause        = 0;
    src_idle         = 0;
    sink_ready_pct   = 100;
    sink_hold        = 0;
    axi_stall_pct    = 0;
    ack_min          = 20;
    ack_max          = 60;
    gen_engine_limit = 0;
    restore_requested = -1;
    seen_failed_mask = 0;
    poll_hold_max    = 0;
    failover_bits_seen = 0;
    for (int e = 0; e < 64; e++)
      replay_seen_to[e] = 0;
    src_busy = 0;
    src_queue.delete();
    ack_queue.delete();
    forced_messages.delete();
    sink_in_packet = 0;
    sink_present   = -1;
    model.reset_core();
    reset_all(8, 4);
    engines_on();
    wait_ready();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          seed;
    string       tests[$];
    int          start;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    errors           = 0;
    finished         = 0;
    engines          = 0;
    watchdog_cycles  = 150000;
    src_busy         = 0;
    src_gap_pct      = 0;
    src_pause        = 0;
    src_idle         = 0;
    in_beats         = 0;
    eg_beats         = 0;
    sink_ready_pct   = 100;
    sink_hold        = 0;
    sink_in_packet   = 0;
    sink_present     = -1;
    eg_was_stalled   = 0;
    last_eg_cycle    = 0;
    last_ack_cycle   = 0;
    core_was_running = 0;
    core_grace_end   = 0;
    restore_requested = -1;
    ack_min          = 20;
    ack_max          = 60;
    hb_gap           = 1;
    hb_on            = 0;
    hb_dual          = 0;
    pair_acks        = 0;
    ack_by_sequence  = 0;
    axi_lock         = 0;
    axi_stall_pct    = 0;
    track_held       = 0;
    seen_failed_mask = 0;
    poll_hold_max    = 0;
    failover_bits_seen = 0;
    tel_checked_from = 4;
    gen_engine_limit = 0;
    for (int e = 0; e < 64; e++)
      replay_seen_to[e] = 0;
    for (int i = 0; i < 4096; i++)
      crc_inverse[crc12(104'(i))] = i;

    // quiet ports
    rst_n       = 1'b0;
    rst_axi_n   = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    in_keep     = '0;
    in_last     = 1'b0;
    in_tuple    = '0;
    eg_ready    = 1'b1;
    msg_ch0     = '0;
    msg_ch1     = '0;
    tel_s_in    = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    axi_rready  = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;
    for (int i = 0; i < 4; i++)
      tel_history[i] = '0;

    // random start: inputs wander before the first reset
    if (test == "reset_axi") begin
      rst_n     = 1'b1;
      rst_axi_n = 1'b1;
      repeat (urange(50, 200)) begin
        @(negedge clk);
        {in_valid, in_last} = $urandom;
        in_data   = {8{$urandom}};
        in_keep   = $urandom;
        in_tuple  = random_tuple();
        msg_ch0   = $urandom;
        msg_ch1   = $urandom;
        {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = $urandom;
        axi_awaddr = $urandom;
        axi_araddr = $urandom;
        axi_wdata  = $urandom;
        axi_wstrb  = $urandom;
      end
      @(negedge clk);
      in_valid    = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready  = 1'b1;
      axi_rready  = 1'b1;
      msg_ch0     = '0;
      msg_ch1     = '0;
    end

    // reset at the minimum lengths, then learn ENGINES from PARAMS
    reset_all(8, 4);
    axi_read_raw(A_PARAMS, data, response);
    engines = data[7:0];
    if (response !== OKAY || engines < 8 || engines > 40 || errors > 0) begin
      $display("ERROR: PARAMS reads %08h (response %0d)", data, response);
      $display("BENCH FAIL");
      $finish;
    end
    model = new(engines);
    engines_on();
    wait_ready();
    $display("test %s: ENGINES %0d", test, engines);

    // one run may chain several tests, each from both resets
    tests = {};
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[n]) begin
      if (n > 0)
        restart();
      $display("test %s: cycle %0d", tests[n], cyc);
      run_test(tests[n]);
      model.final_check();
    end

    finished = 1;
    $display("test %s: %0d cycles, %0d packets, %0d replays, %0d errors", test, cyc, model.packets, model.replays_seen, model.errors);
    $display("FIGURE cycles %0d", cyc);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
