// Lowest set bit, as a balanced tree

module pfe_first_set #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // The tree is built over a power of two, so that its leaves stand in index order.
  localparam int LEAVES = 1 << INDEX_BITS;

  logic [2*LEAVES-2:0]   node_found;
  logic [INDEX_BITS-1:0] node_index [2*LEAVES-1];

  // Leaves sit at nodes LEAVES-1 to 2*LEAVES-2, the root at node 0.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_found[LEAVES-1+leaf] = (leaf < WIDTH) ? request[leaf] : 1'b0;
      node_index[LEAVES-1+leaf] = INDEX_BITS'(leaf);
    end
    for (int node = LEAVES-2; node >= 0; node--) begin
      node_found[node] = node_found[2*node+1] | node_found[2*node+2];
      node_index[node] = node_found[2*node+1] ? node_index[2*node+1] : node_index[2*node+2];
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
