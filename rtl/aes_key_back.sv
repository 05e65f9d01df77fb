module aes_key_back
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [127:0]       words,
  input  sbox_front_t [3:0]  fronts,
  output logic [127:0]       key
);

  logic [31:0] substituted;
  logic [31:0] forward_term;

  for (genvar k = 0; k < 4; k++) begin : g_sub
    sbox_middle_t middle;

    assign middle.high = fronts[k].high;
    assign middle.sum = fronts[k].sum;
    assign middle.norm_inverse = gf4_inv(fronts[k].norm);
    assign substituted[31 - 8*k -: 8] = gf2_map(SBOX_ENC_OUT, sbox_inverse(middle)) ^ SBOX_ENC_OUT_CONST;
  end

  // the backward step adds the S-box word to the first word only
  assign forward_term = decrypt ? 32'h00000000 : substituted;
  assign key = words ^ {substituted, forward_term, forward_term, forward_term};

endmodule
