// ============================================================================
// access_count.sv
// Access count of every SRAM wrapper, for the power estimate of the
// gated macro clocks (specification, section 14.6)
// ============================================================================

// Bound into each wrapper beside the bench; counts the clock's rising edges
// and those with the access enable high, and prints both at the end of the
// run. It reads only the wrapper's ports.
module lp_access_count (
  input wire clk,
  input wire enable,
  input wire write
);

  longint cycles   = 0;
  longint accesses = 0;
  longint writes   = 0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (enable === 1'b1) accesses = accesses + 1;
    if (enable === 1'b1 && write === 1'b1) writes = writes + 1;
  end

  final $display("ACCESS %m cycles %0d accesses %0d writes %0d", cycles, accesses, writes);

endmodule

bind fru_sram_256x64  lp_access_count u_count (.clk(clk), .enable(enable), .write(write));
bind fru_sram_256x32  lp_access_count u_count (.clk(clk), .enable(enable), .write(write));
bind fru_sram_256x128 lp_access_count u_count (.clk(clk), .enable(enable), .write(write));
