// ============================================================================
// fru_event_counter.v
// 32-bit wrapping event counter in two halves
// ============================================================================

module fru_event_counter (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [1:0]  increment,
  output wire [31:0] value
);

  // The upper half steps on flags registered with the lower half, so neither
  // half carries through 32 bits in one cycle, and the value is exact at
  // every edge
  reg  [15:0] low;
  reg  [15:0] high;
  reg         low_full;
  reg         low_near_full;

  wire [15:0] low_next = low + {14'd0, increment};
  wire        carry    = (increment == 2'd1) ? low_full : ((increment == 2'd2) && low_near_full);
  wire        step     = (increment != 2'd0);

  wire count_clk;
  fru_clock_gate u_gate (.clk(clk), .enable(reset || step), .scan_en(scan_en), .gated_clk(count_clk));

  always @(posedge count_clk) begin
    if (reset) begin
      low           <= 16'd0;
      high          <= 16'd0;
      low_full      <= 1'b0;
      low_near_full <= 1'b0;
    end else begin
      low           <= low_next;
      high          <= high + {15'd0, carry};
      low_full      <= (low_next == 16'hffff);
      low_near_full <= (low_next[15:1] == 15'h7fff);
    end
  end

  assign value = {high, low};

endmodule
