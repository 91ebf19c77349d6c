// ============================================================================
// fru_find_first.v
// Lowest set bit, as a binary tree
// ============================================================================

module fru_find_first #(
  parameter WIDTH = 16,
  parameter INDEX = 4
) (
  input  wire [WIDTH-1:0] bits,
  output wire             found,
  output wire [INDEX-1:0] index
);

  localparam SIZE = 1 << INDEX;

  // Heap order: node k has children 2k and 2k+1, leaves from SIZE up
  wire [2*SIZE-1:1]           node_valid;
  wire [2*SIZE*INDEX-1:INDEX] node_index;

  genvar leaf;
  generate
    for (leaf = 0; leaf < SIZE; leaf = leaf + 1) begin : g_leaf
      if (leaf < WIDTH) begin : g_used
        assign node_valid[SIZE+leaf] = bits[leaf];
      end else begin : g_pad
        assign node_valid[SIZE+leaf] = 1'b0;
      end
      assign node_index[(SIZE+leaf)*INDEX +: INDEX] = {INDEX{1'b0}};
    end
  endgenerate

  genvar depth;
  genvar place;
  generate
    for (depth = 0; depth < INDEX; depth = depth + 1) begin : g_depth
      for (place = 0; place < (1 << depth); place = place + 1) begin : g_node
        localparam NODE  = (1 << depth) + place;
        localparam LEFT  = 2 * NODE;
        localparam RIGHT = 2 * NODE + 1;
        localparam [INDEX-1:0] HALF = SIZE >> (depth + 1);
        wire             left_valid  = node_valid[LEFT];
        wire             right_valid = node_valid[RIGHT];
        wire [INDEX-1:0] left_index  = node_index[LEFT*INDEX +: INDEX];
        wire [INDEX-1:0] right_index = node_index[RIGHT*INDEX +: INDEX];
        assign node_valid[NODE] = left_valid | right_valid;
        assign node_index[NODE*INDEX +: INDEX] = left_valid ? left_index : (right_index | HALF);
      end
    end
  endgenerate

  assign found = node_valid[1];
  assign index = node_index[INDEX +: INDEX];

endmodule
