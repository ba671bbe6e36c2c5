// Index of the lowest set bit, as a balanced tree of two-way choices.
module mcp_find_first #(
  parameter  int WIDTH      = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Node n has children 2n and 2n+1, and the leaves WIDTH to 2*WIDTH-1 are
  // the request bits, so the root is node 1.
  logic [2*WIDTH-1:1]    node_found;
  logic [INDEX_BITS-1:0] node_index [1:2*WIDTH-1];

  always_comb begin
    for (int leaf = 0; leaf < WIDTH; leaf++) begin
      node_found[WIDTH + leaf] = request[leaf];
      node_index[WIDTH + leaf] = '0;
    end
    for (int level = INDEX_BITS - 1; level >= 0; level--) begin
      for (int node = 1 << level; node < 2 << level; node++) begin
        node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
        if (node_found[2 * node]) begin
          node_index[node] = node_index[2 * node];
        end else begin
          node_index[node] = node_index[2 * node + 1] | INDEX_BITS'(WIDTH >> (level + 1));
        end
      end
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
