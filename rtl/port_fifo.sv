module port_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,
  input  logic             held_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] slot_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign out_valid = (count != 2'd0);
  assign out_data = slot_data[read_pointer];

  // port registers: written straight from the port
  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      slot_data[0] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && write_pointer) begin
      slot_data[1] <= in_data;
    end
  end

  // ready is registered, so it promises room for one more transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= accept && ((count_next + 2'(held_next)) <= 2'd1);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

endmodule
