// ============================================================================
// fru_reset_x_tb.sv
// Control outputs known after minimum-length resets
// ============================================================================

`timescale 1ps/1ps

module fru_reset_x_tb;

  localparam int CLK_HALF_PS   = 320;
  localparam int CORE_RESET    = 8;
  localparam int AXI_RESET     = 4;
  localparam int IDLE_CYCLES   = 600;
  localparam int ACCESS_GUARD  = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_axi toggles on every rising edge of clk, so both rise together
  logic clk;
  logic clk_axi;

  initial begin
    clk     = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #CLK_HALF_PS;
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      #CLK_HALF_PS;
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
  // Control outputs
  // ==========================================================================

  wire [9:0] controls = {in_ready, eg_valid, eg_last, eg_replay, axi_awready, axi_wready,
                         axi_bvalid, axi_arready, axi_rvalid, irq};

  localparam string CONTROL_NAMES [10] = '{"in_ready", "eg_valid", "eg_last", "eg_replay", "axi_awready",
                                           "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "irq"};

  bit checking;
  int cycle;
  int unknown_count;
  int checked_cycles;
  int unknown_cycles [10];

  // Sampled at the falling edge of clk, half a cycle after the registers behind the ports change
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if ($isunknown(controls[9 - bit_index])) begin
          if (unknown_count < 20 || unknown_cycles[bit_index] == 0)
            $error("cycle %0d: %s is %b after reset", cycle, CONTROL_NAMES[bit_index], controls[9 - bit_index]);
          unknown_count++;
          unknown_cycles[bit_index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  int read_failures;

  task automatic clk_axi_edge();
    do
      @(negedge clk);
    while (clk_axi !== 1'b0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    clk_axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    guard = 0;
    while (axi_arready !== 1'b1) begin
      clk_axi_edge();
      if (++guard > ACCESS_GUARD) begin
        $error("read of %03h not accepted", address);
        read_failures++;
        axi_arvalid = 1'b0;
        return;
      end
    end
    clk_axi_edge();
    axi_arvalid = 1'b0;
    guard = 0;
    while (axi_rvalid !== 1'b1) begin
      clk_axi_edge();
      if (++guard > ACCESS_GUARD) begin
        $error("read of %03h got no data", address);
        read_failures++;
        return;
      end
    end
    data     = axi_rdata;
    response = axi_rresp;
    clk_axi_edge();
    $display("read %03h: data %08h response %0d", address, data, response);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [11:0] READ_ADDRESSES [6] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h028, 12'h040};

  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    checking       = 0;
    cycle          = 0;
    unknown_count  = 0;
    checked_cycles = 0;
    read_failures  = 0;

    // idle inputs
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

    // Both resets at their minimum length, released together
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET) @(posedge clk_axi);
        @(negedge clk);
        rst_axi_n = 1'b1;
      end
    join
    $display("cycle %0d: resets released", cycle);
    checking = 1;

    // Idle, past the bucket table initialisation
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("cycle %0d: %0d idle cycles checked", cycle, checked_cycles);

    foreach (READ_ADDRESSES[index])
      read_register(READ_ADDRESSES[index], data, response);

    repeat (50) @(negedge clk);
    checking = 0;
    @(negedge clk);

    $display("cycle %0d: %0d cycles checked, %0d unknown control values, %0d failed reads",
             cycle, checked_cycles, unknown_count, read_failures);
    foreach (CONTROL_NAMES[index])
      if (unknown_cycles[index] != 0)
        $display("  %-12s unknown in %0d cycles", CONTROL_NAMES[index], unknown_cycles[index]);
    if (unknown_count == 0 && read_failures == 0 && checked_cycles > IDLE_CYCLES) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((CORE_RESET + IDLE_CYCLES + 20 * ACCESS_GUARD) * 2 * CLK_HALF_PS);
    $error("RESET X FAIL: time limit reached");
    $finish;
  end

endmodule
