module tweak_file #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0]            write_valid,
  input  logic [LANES-1:0][3:0]       write_index,
  input  logic [LANES-1:0][127:0]     write_data,

  input  logic [LANES-1:0][3:0]       load_index,
  input  logic [LANES-1:0][2:0]       load_block,
  output logic [LANES-1:0][127:0]     load_tweak,

  input  logic [LANES-1:0][3:0]       unload_index,
  input  logic [LANES-1:0][2:0]       unload_block,
  output logic [LANES-1:0][127:0]     unload_tweak
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0][127:0] entry;
  logic [ENTRIES-1:0]        entry_write;
  logic [ENTRIES-1:0][127:0] entry_data;

  // T * alpha^j for j = 0 to 3 on a FIPS-order vector. IEEE byte b sits at
  // [127-8b -: 8] and is byte b of a little-endian number.
  function automatic logic [127:0] multiply_alpha(input logic [127:0] t, input logic [1:0] j);
    logic [127:0] number;
    logic [127:0] shifted;
    logic [2:0]   top;
    logic [10:0]  carry;
    logic [127:0] result;
    for (int b = 0; b < 16; b++) begin
      number[8*b +: 8] = t[127-8*b -: 8];
    end
    shifted = number << j;
    top = number[127:125] >> (3 - j);
    carry = {8'b0, top} ^ {7'b0, top, 1'b0} ^ {6'b0, top, 2'b0} ^ {1'b0, top, 7'b0};
    shifted[10:0] = shifted[10:0] ^ carry;
    for (int b = 0; b < 16; b++) begin
      result[127-8*b -: 8] = shifted[8*b +: 8];
    end
    return result;
  endfunction

  // entry write select
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (write_valid[l] && write_index[l] == 4'(e)) begin
          entry_write[e] = 1'b1;
          entry_data[e]  = entry_data[e] | write_data[l];
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        entry[e] <= entry_data[e];
      end
    end
  end

  // read ports: entry mux, then the four wirings of alpha^j
  for (genvar l = 0; l < LANES; l++) begin : gen_read
    logic [127:0] load_entry;
    logic [127:0] unload_entry;
    logic [3:0][127:0] load_power;
    logic [3:0][127:0] unload_power;

    assign load_entry   = entry[load_index[l]];
    assign unload_entry = entry[unload_index[l]];

    for (genvar j = 0; j < 4; j++) begin : gen_power
      assign load_power[j]   = multiply_alpha(load_entry, 2'(j));
      assign unload_power[j] = multiply_alpha(unload_entry, 2'(j));
    end

    assign load_tweak[l]   = load_power[load_block[l][1:0]];
    assign unload_tweak[l] = unload_power[unload_block[l][1:0]];
  end

  // lanes write distinct entries
  for (genvar l = 0; l < LANES; l++) begin : gen_check
    for (genvar m = l + 1; m < LANES; m++) begin : gen_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(write_valid[l] && write_valid[m] && write_index[l] == write_index[m]));
    end
  end

endmodule
