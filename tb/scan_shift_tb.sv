// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // CHAINS, SCAN_FLOPS and EXPECTED_LENGTH, written from the netlist
  `include "chains.svh"

  localparam int HALF_PERIOD_PS = 2500;
  localparam int LONGEST        = SCAN_FLOPS / CHAINS + (SCAN_FLOPS % CHAINS != 0);
  localparam int CYCLES         = 2 * LONGEST + 64;
  localparam int MIN_WINDOW     = 64;

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // both clock ports at 200 MHz, rising together
  logic clk     = 1'b0;
  logic clk_axi = 1'b0;

  always #HALF_PERIOD_PS begin
    clk     = ~clk;
    clk_axi = ~clk_axi;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // The scan flops have no reset, so both resets are held inactive.
  logic          rst_n       = 1'b1;
  logic          rst_axi_n   = 1'b1;
  logic          scan_en     = 1'b1;
  logic [31:0]   scan_in     = '0;
  wire  [31:0]   scan_out;

  wire           in_ready;
  wire           eg_valid;
  wire  [255:0]  eg_data;
  wire  [31:0]   eg_keep;
  wire           eg_last;
  wire  [5:0]    eg_engine;
  wire  [5:0]    eg_seq;
  wire           eg_replay;
  wire  [319:0]  tel_n_out;
  wire           axi_awready;
  wire           axi_wready;
  wire           axi_bvalid;
  wire  [1:0]    axi_bresp;
  wire           axi_arready;
  wire           axi_rvalid;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           irq;

  fru dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (256'd0),
    .in_keep     (32'd0),
    .in_last     (1'b0),
    .in_tuple    (104'd0),
    .eg_valid    (eg_valid),
    .eg_ready    (1'b0),
    .eg_data     (eg_data),
    .eg_keep     (eg_keep),
    .eg_last     (eg_last),
    .eg_engine   (eg_engine),
    .eg_seq      (eg_seq),
    .eg_replay   (eg_replay),
    .msg_ch0     (14'd0),
    .msg_ch1     (14'd0),
    .tel_s_in    (320'd0),
    .tel_n_out   (tel_n_out),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // PRBS31 per chain, each from its own seed, so that a chain that
  // reaches another chain's output is seen too
  logic [30:0] prbs [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Samples in which scan_out differs from the input DELAY cycles
  // earlier, complemented if INVERT. An unknown sample differs.
  function automatic int differences(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert))
        count++;
    return count;
  endfunction

  function automatic int unknowns(int chain, int first);
    int count = 0;
    for (int cycle = first; cycle < CYCLES; cycle++)
      if ($isunknown(seen[chain][cycle]))
        count++;
    return count;
  endfunction

  function automatic bit follows(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shift and check
  // ==========================================================================

  // Inputs change and outputs are sampled on the falling edge, half a
  // period from the rising edge that shifts, so a bit driven before
  // rising edge k is seen at scan_out after rising edge k + length - 1,
  // that is LENGTH samples later.
  initial begin
    automatic int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0019_660D);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = prbs[chain][30];
        scan_in[chain]     = prbs[chain][30];
        prbs[chain]        = prbs_next(prbs[chain]);
      end
    end

    $display("shifted %0d cycles of %0d ps into %0d chains, %0d scan flops",
             CYCLES, 2 * HALF_PERIOD_PS, CHAINS, SCAN_FLOPS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int   length          = EXPECTED_LENGTH[chain];
      automatic logic invert          = length[0];
      automatic int   unknown         = unknowns(chain, length);
      automatic int   wrong           = differences(chain, length, invert);
      automatic int   measured        = -1;
      automatic logic measured_invert = 1'b0;

      // delay and polarity at which the output follows the input
      for (int delay = 1; delay <= CYCLES - MIN_WINDOW && measured < 0; delay++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++)
          if (follows(chain, delay, polarity[0])) begin
            measured        = delay;
            measured_invert = polarity[0];
          end

      if (unknown == 0 && wrong == 0) begin
        $display("chain %2d  length %4d  measured %4d  %s  PASS", chain, length, measured,
                 invert ? "inverted" : "true    ");
      end else begin
        failures++;
        if (measured < 0)
          $display("chain %2d  length %4d  measured none      FAIL: %0d of %0d samples wrong, %0d unknown",
                   chain, length, wrong, CYCLES - length, unknown);
        else
          $display("chain %2d  length %4d  measured %4d  %s  FAIL: %0d of %0d samples wrong, %0d unknown",
                   chain, length, measured, measured_invert ? "inverted" : "true    ",
                   wrong, CYCLES - length, unknown);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flops", CHAINS, SCAN_FLOPS);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // a shift that never ends is a failure
  initial begin
    #(2 * HALF_PERIOD_PS * (CYCLES + 16));
    $error("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
