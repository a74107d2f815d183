// Lowest set bit, as a balanced tree

module pfe_first_set #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [2*WIDTH-2:0]   node_found;
  logic [INDEX_BITS-1:0] node_index [2*WIDTH-1];

  // Leaves sit at nodes WIDTH-1 to 2*WIDTH-2, the root at node 0.
  always_comb begin
    for (int leaf = 0; leaf < WIDTH; leaf++) begin
      node_found[WIDTH-1+leaf] = request[leaf];
      node_index[WIDTH-1+leaf] = INDEX_BITS'(leaf);
    end
    for (int node = WIDTH-2; node >= 0; node--) begin
      node_found[node] = node_found[2*node+1] | node_found[2*node+2];
      node_index[node] = node_found[2*node+1] ? node_index[2*node+1] : node_index[2*node+2];
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
