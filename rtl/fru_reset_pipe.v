// ============================================================================
// fru_reset_pipe.v
// Pipelined synchronous reset distribution stage
// ============================================================================

module fru_reset_pipe #(
  parameter STAGES = 1
) (
  input  wire clk,
  input  wire reset_in,
  output wire reset_out
);

  reg [STAGES-1:0] stage;

  generate
    if (STAGES == 1) begin : g_single
      always @(posedge clk) begin
        stage <= reset_in;
      end
    end else begin : g_chain
      always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_in};
      end
    end
  endgenerate

  assign reset_out = stage[STAGES-1];

endmodule
