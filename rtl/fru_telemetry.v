// ============================================================================
// fru_telemetry.v
// Two-stage telemetry through-bus pipeline
// ============================================================================

module fru_telemetry (
  input  wire         clk,
  input  wire [319:0] tel_s_in,
  output wire [319:0] tel_n_out
);

  // South band stage, then north band stage; no reset, no enable
  reg [319:0] south_stage;
  reg [319:0] north_stage;

  always @(posedge clk) begin
    south_stage <= tel_s_in;
  end

  always @(posedge clk) begin
    north_stage <= south_stage;
  end

  assign tel_n_out = north_stage;

endmodule
