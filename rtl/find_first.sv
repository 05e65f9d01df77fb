module find_first #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index
);

  // Positions in groups of eight and groups in sets of four. Each level
  // checks only the lower members of its own set, so no prefix chain forms
  // over the whole width.
  localparam int GROUP = (WIDTH >= 16 && WIDTH % 8 == 0) ? 8 : WIDTH;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int SET = (GROUPS >= 8 && GROUPS % 4 == 0) ? 4 : GROUPS;
  localparam int SETS = GROUPS / SET;
  localparam int GROUP_W = (GROUP > 1) ? $clog2(GROUP) : 1;

  logic [GROUPS-1:0]              group_any;
  logic [GROUPS-1:0]              first_in_set;
  logic [GROUPS-1:0]              group_first;
  logic [GROUPS-1:0][GROUP-1:0]   inner_first;
  logic [GROUPS-1:0][GROUP_W-1:0] inner_index;
  logic [SETS-1:0]                set_any;
  logic [SETS-1:0]                set_first;
  logic [SETS-1:0][INDEX_W-1:0]   set_index;

  // within a group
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

  // groups within a set, and sets
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      logic [SET-1:0] members;
      members = group_any[s*SET +: SET];
      set_any[s] = |members;
      for (int j = 0; j < SET; j++) begin
        first_in_set[s*SET + j] = members[j] && !(|(members & ((SET'(1) << j) - SET'(1))));
      end
    end
    for (int s = 0; s < SETS; s++) begin
      set_first[s] = set_any[s] && !(|(set_any & ((SETS'(1) << s) - SETS'(1))));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = set_first[g / SET] && first_in_set[g];
    end
  end

  // the index within each set is formed beside the set choice
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_index[s] = INDEX_W'(s * SET * GROUP);
      for (int j = 0; j < SET; j++) begin
        if (GROUP > 1) begin
          set_index[s] = set_index[s] | (first_in_set[s*SET + j]
            ? (INDEX_W'(j * GROUP) | INDEX_W'(inner_index[s*SET + j])) : '0);
        end else begin
          set_index[s] = set_index[s] | (first_in_set[s*SET + j] ? INDEX_W'(j) : '0);
        end
      end
    end
    index = '0;
    for (int s = 0; s < SETS; s++) begin
      index = index | (set_first[s] ? set_index[s] : '0);
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < GROUP; k++) begin
        grant[g*GROUP + k] = group_first[g] && inner_first[g][k];
      end
    end
  end

  assign found = |set_any;

endmodule
