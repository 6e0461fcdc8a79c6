// Lowest set bit of a vector, found by a binary tree so the depth grows with the log of the width.
module rmp_sequencer_first #(
  parameter int WIDTH      = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SIZE = 1 << INDEX_BITS;

  // Heap order: node 1 is the root, nodes i have children 2i and 2i+1, and
  // the leaves SIZE to 2*SIZE-1 hold the input bits.
  logic [2*SIZE-1:1]                 node_found;
  logic [2*SIZE-1:1][INDEX_BITS-1:0] node_index;

  // LEAVES
  assign node_found[SIZE +: SIZE] = SIZE'(bits);
  assign node_index[SIZE +: SIZE] = '0;

  // MERGE LEVELS
  // A node takes its low child's index if that child has a set bit, else
  // its high child's with the level's bit added.
  for (genvar level = 1; level <= INDEX_BITS; level++) begin : g_level
    for (genvar node = SIZE >> level; node < (SIZE >> (level - 1)); node++) begin : g_node
      assign node_found[node] = node_found[2*node] | node_found[2*node+1];
      assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1] | INDEX_BITS'(1 << (level - 1));
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
