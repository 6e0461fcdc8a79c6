// Index of the lowest set bit of a vector, as a two-level tree of eight-bit groups.
module rmp_first_set #(
  parameter int WIDTH       = 102,
  parameter int INDEX_BITS  = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP      = 8;
  localparam int GROUPS     = (WIDTH + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // GROUPS OF EIGHT
  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS-1:0]       group_found;
  logic [GROUPS-1:0][2:0]  group_index;

  assign padded = {{(GROUPS * GROUP - WIDTH){1'b0}}, bits};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = |padded[group*GROUP +: GROUP];
      group_index[group] = '0;
      for (int position = GROUP - 1; position >= 0; position--) begin
        if (padded[group*GROUP + position])
          group_index[group] = 3'(position);
      end
    end
  end

  // FIRST GROUP
  logic [GROUP_BITS-1:0] first_group;

  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group])
        first_group = GROUP_BITS'(group);
    end
  end

  assign found = |group_found;
  assign index = INDEX_BITS'({first_group, group_index[first_group]});

endmodule
