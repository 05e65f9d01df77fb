module lane_unload
  import mee_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  input  lane_tag_t     in_tag,
  output logic [3:0]    whiten_index,
  output logic [2:0]    whiten_block,
  input  logic [127:0]  whiten_tweak,
  output logic          tweak_valid,
  output logic [127:0]  tweak_value,
  output logic [3:0]    tweak_index,
  output logic [6:0]    tweak_entry,
  output logic          row_valid,
  output logic [255:0]  row_data,
  output logic [6:0]    row_entry,
  output logic          row_half,
  output logic          row_coming,
  input  logic          row_ready
);

  // the lane's output register feeds this unit directly, so T reaches the
  // tweak file at the edge after the last round and a block load one cycle
  // later can read it
  assign tweak_valid = in_valid & in_tag.is_tweak;
  assign tweak_value = in_data;
  assign tweak_index = in_tag.tf_index;
  assign tweak_entry = in_tag.entry;

  // output whitening with T_j and conversion to bus order
  logic          block_valid;
  logic          first_block;
  logic          second_block;
  logic [127:0]  whitened;

  assign whiten_index = in_tag.tf_index;
  assign whiten_block = {1'b0, in_tag.block};
  assign whitened = byte_swap128(in_data ^ whiten_tweak);

  assign block_valid = in_valid & ~in_tag.is_tweak;
  assign first_block = block_valid & ~in_tag.block[0];
  assign second_block = block_valid & in_tag.block[0];

  // staging row: the even block is kept in the low half until the odd block
  // of the pair arrives in the next cycle
  always_ff @(posedge clk) begin
    if (first_block) begin
      row_data[127:0] <= whitened;
      row_entry <= in_tag.entry;
      row_half <= in_tag.block[1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_block) begin
      row_data[255:128] <= whitened;
    end
  end

  // The odd block of a pair is on the lane output in the cycle after the even
  // one, so row_coming marks the row, with row_entry and row_half, a cycle
  // before row_valid rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_coming <= 1'b0;
    end else begin
      row_coming <= first_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (second_block) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  // a pair leaves the lane in consecutive cycles
  pair_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    second_block |-> $past(first_block) && row_entry == in_tag.entry && row_half == in_tag.block[1]);

  pair_complete : assert property (@(posedge clk) disable iff (rst !== 1'b0) first_block |=> second_block);

  coming_of_pair : assert property (@(posedge clk) disable iff (rst !== 1'b0) row_coming == second_block);

  // there is no back-pressure into the lane, so staging must take a row before
  // the next pair starts
  row_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) first_block |-> !row_valid || row_ready);

  // cycles since the last row, for the spacing check only
  logic [4:0] row_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_gap <= 5'd17;
    end else if (second_block) begin
      row_gap <= 5'd0;
    end else if (row_gap != 5'd17) begin
      row_gap <= row_gap + 5'd1;
    end
  end

  row_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0) second_block |-> row_gap == 5'd17);

endmodule
