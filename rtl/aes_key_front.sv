module aes_key_front
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [7:0]         rcon,
  input  logic [127:0]       key,
  input  logic [31:0]        sbox_input,
  output logic [127:0]       words,
  output sbox_front_t [3:0]  fronts
);

  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [31:0] w3;
  logic [31:0] constant;

  assign {w0, w1, w2, w3} = key;
  assign constant = {rcon, 24'h000000};

  // the S-box input arrives already mapped, from the previous step or from the load
  for (genvar k = 0; k < 4; k++) begin : g_sub
    assign fronts[k] = sbox_split(sbox_input[31 - 8*k -: 8]);
  end

  // words without the S-box term, which the second stage adds
  always_comb begin
    if (decrypt) begin
      words = {w0 ^ constant, w1 ^ w0, w2 ^ w1, w3 ^ w2};
    end else begin
      words = {w0 ^ constant, w0 ^ w1 ^ constant, w0 ^ w1 ^ w2 ^ constant, w0 ^ w1 ^ w2 ^ w3 ^ constant};
    end
  end

endmodule
