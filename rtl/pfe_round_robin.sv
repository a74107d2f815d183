// Round-robin first-set search

module pfe_round_robin #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] position,
  input  logic                  include_position,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  logic [LEAVES-1:0] above;
  logic [LEAVES-1:0] below;
  logic              above_found;
  logic              below_found;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] below_index;

  // Split the requests into those after the position and those up to it.
  always_comb begin
    above = '0;
    below = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index > int'(position)) begin
        above[bit_index] = request[bit_index];
      end else if (bit_index < int'(position) || include_position) begin
        below[bit_index] = request[bit_index];
      end
    end
  end

  pfe_first_set #(.WIDTH(LEAVES)) u_above (
    .request (above),
    .found   (above_found),
    .index   (above_index)
  );

  pfe_first_set #(.WIDTH(LEAVES)) u_below (
    .request (below),
    .found   (below_found),
    .index   (below_index)
  );

  assign found = above_found | below_found;
  assign index = above_found ? above_index : below_index;

endmodule
