module find_first #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index
);

  // groups of eight keep the prefix logic two levels deep
  localparam int GROUP = (WIDTH >= 16 && WIDTH % 8 == 0) ? 8 : WIDTH;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_W = (GROUP > 1) ? $clog2(GROUP) : 1;
  localparam int GROUPS_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [GROUPS-1:0]              group_any;
  logic [GROUPS-1:0]              group_first;
  logic [GROUPS-1:0][GROUP-1:0]   inner_first;
  logic [GROUPS-1:0][GROUP_W-1:0] inner_index;
  logic [GROUPS_W-1:0]            group_index;
  logic [GROUP_W-1:0]             low_index;

  // each position checks all lower ones at once, so every term is a balanced tree
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] part;
      part = request[g*GROUP +: GROUP];
      group_any[g] = |part;
      for (int k = 0; k < GROUP; k++) begin
        inner_first[g][k] = part[k] && !(|(part & ((GROUP'(1) << k) - GROUP'(1))));
      end
      for (int b = 0; b < GROUP_W; b++) begin
        logic bit_set;
        bit_set = 1'b0;
        for (int k = 0; k < GROUP; k++) begin
          if (((k >> b) & 1) == 1) begin
            bit_set = bit_set || inner_first[g][k];
          end
        end
        inner_index[g][b] = bit_set;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !(|(group_any & ((GROUPS'(1) << g) - GROUPS'(1))));
    end
    for (int b = 0; b < GROUPS_W; b++) begin
      logic bit_set;
      bit_set = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (((g >> b) & 1) == 1) begin
          bit_set = bit_set || group_first[g];
        end
      end
      group_index[b] = bit_set;
    end
  end

  always_comb begin
    low_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      low_index = low_index | (group_first[g] ? inner_index[g] : '0);
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < GROUP; k++) begin
        grant[g*GROUP + k] = group_first[g] && inner_first[g][k];
      end
    end
  end

  assign found = |group_any;

  if (GROUPS > 1 && GROUP > 1) begin : gen_two_level
    assign index = {group_index, low_index};
  end else if (GROUPS > 1) begin : gen_groups
    assign index = group_index;
  end else begin : gen_one_level
    assign index = low_index;
  end

endmodule
