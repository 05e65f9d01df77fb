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
  logic [31:0] rotated_w3;
  logic [31:0] rotated_w2;

  assign {w0, w1, w2, w3} = key;
  assign constant = {rcon, 24'h000000};

  // forward: w[i] = w[i-4] ^ f(w[i-1]); backward: w[i-4] = w[i] ^ w[i-1],
  // so the S-box input of the backward step is w3 ^ w2 of the current key.
  // the input map is linear, so w2 is added after it and decrypt is needed
  // only late.
  assign rotated_w3 = {w3[23:0], w3[31:24]};
  assign rotated_w2 = {w2[23:0], w2[31:24]};

  for (genvar k = 0; k < 4; k++) begin : g_sub
    logic [7:0] mapped_w3;
    logic [7:0] mapped_w2;

    assign mapped_w3 = gf2_map(SBOX_ENC_IN, rotated_w3[31 - 8*k -: 8]);
    assign mapped_w2 = gf2_map(SBOX_ENC_IN, rotated_w2[31 - 8*k -: 8]);
    assign fronts[k] = sbox_split(mapped_w3 ^ (mapped_w2 & {8{decrypt}}));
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
