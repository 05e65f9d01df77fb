module round_robin_pick #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic               found,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index
);

  logic               moved;
  logic               last_upper;
  logic [INDEX_W-1:0] last_upper_index;
  logic [INDEX_W-1:0] last_lower_index;
  logic [INDEX_W-1:0] last;
  logic [WIDTH-1:0]   after;
  logic               upper_found;
  logic [WIDTH-1:0]   upper_grant;
  logic [INDEX_W-1:0] upper_index;
  logic [WIDTH-1:0]   lower_grant;
  logic [INDEX_W-1:0] lower_index;

  // Positions after the last grant go first. The mask follows the grant one
  // cycle later to keep it off the pick path, so a pick in the very next cycle
  // still sees the mask of the grant before. Both halves of the grant are
  // kept, and the choice between them is made in that later cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      moved <= 1'b0;
    end else begin
      moved <= advance && found;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && found) begin
      last_upper <= upper_found;
      last_upper_index <= upper_index;
      last_lower_index <= lower_index;
    end
  end

  assign last = last_upper ? last_upper_index : last_lower_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '0;
    end else if (moved) begin
      for (int i = 0; i < WIDTH; i++) begin
        after[i] <= INDEX_W'(i) > last;
      end
    end
  end

  find_first #(.WIDTH(WIDTH)) u_upper (
    .request (request & after),
    .found   (upper_found),
    .grant   (upper_grant),
    .index   (upper_index)
  );

  find_first #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .found   (found),
    .grant   (lower_grant),
    .index   (lower_index)
  );

  assign grant = upper_found ? upper_grant : lower_grant;
  assign index = upper_found ? upper_index : lower_index;

endmodule
