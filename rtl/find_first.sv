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

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic seen;
      group_any[g] = |request[g*GROUP +: GROUP];
      seen = 1'b0;
      inner_index[g] = '0;
      for (int k = 0; k < GROUP; k++) begin
        inner_first[g][k] = request[g*GROUP + k] && !seen;
        seen = seen || request[g*GROUP + k];
        if (inner_first[g][k]) begin
          inner_index[g] = GROUP_W'(k);
        end
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
      if (group_first[g]) begin
        group_index = GROUPS_W'(g);
      end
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
