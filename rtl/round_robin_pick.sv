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

  logic [INDEX_W-1:0] last;
  logic [WIDTH-1:0]   after;
  logic               upper_found;
  logic [WIDTH-1:0]   upper_grant;
  logic [INDEX_W-1:0] upper_index;
  logic [WIDTH-1:0]   lower_grant;
  logic [INDEX_W-1:0] lower_index;

  // positions after the last grant go first
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after[i] = INDEX_W'(i) > last;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '1;
    end else if (advance && found) begin
      last <= index;
    end
  end

endmodule
