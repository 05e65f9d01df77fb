module aes_key_front
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [7:0]         rcon,
  input  logic [127:0]       key,
  output logic [127:0]       words,
  output sbox_front_t [3:0]  fronts
);

  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [31:0] w3;
  logic [31:0] constant;
  logic [31:0] source;
  logic [31:0] rotated;

  assign {w0, w1, w2, w3} = key;
  assign constant = {rcon, 24'h000000};

  // forward: w[i] = w[i-4] ^ f(w[i-1]); backward: w[i-4] = w[i] ^ w[i-1],
  // so the S-box input of the backward step is w3 ^ w2 of the current key
  assign source = w3 ^ (w2 & {32{decrypt}});
  assign rotated = {source[23:0], source[31:24]};

  for (genvar k = 0; k < 4; k++) begin : g_sub
    aes_sbox_front u_sbox_front (
      .decrypt  (1'b0),
      .enc_byte (rotated[31 - 8*k -: 8]),
      .dec_byte (8'h00),
      .front    (fronts[k])
    );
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
