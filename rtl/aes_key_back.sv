module aes_key_back
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [127:0]       words,
  input  sbox_front_t [3:0]  fronts,
  output logic [127:0]       key,
  output logic [31:0]        sbox_input,
  output logic [127:0]       mixed_key
);

  // the next step's S-box input map is linear, so it is applied here to the
  // words and to the S-box output separately, and the next step starts at the
  // split
  localparam gf2_matrix_t OUT_IN = gf2_compose(SBOX_ENC_IN, SBOX_ENC_OUT);
  localparam logic [7:0] OUT_IN_CONST = gf2_map(SBOX_ENC_IN, SBOX_ENC_OUT_CONST);

  // output maps with the InvMixColumns coefficients folded in
  localparam gf2_matrix_t OUT_XE = gf2_scale(8'h0e, SBOX_ENC_OUT);
  localparam gf2_matrix_t OUT_XB = gf2_scale(8'h0b, SBOX_ENC_OUT);
  localparam gf2_matrix_t OUT_XD = gf2_scale(8'h0d, SBOX_ENC_OUT);
  localparam gf2_matrix_t OUT_X9 = gf2_scale(8'h09, SBOX_ENC_OUT);

  logic [31:0] substituted;
  logic [31:0] forward_term;
  logic [31:0] mapped_substituted;
  logic [31:0] mixed_substituted;
  logic [3:0][7:0] inverse;

  for (genvar k = 0; k < 4; k++) begin : g_sub
    sbox_middle_t middle;

    assign middle.high = fronts[k].high;
    assign middle.sum = fronts[k].sum;
    assign middle.norm_inverse = gf4_inv(fronts[k].norm);
    assign inverse[k] = sbox_inverse(middle);
    assign substituted[31 - 8*k -: 8] = gf2_map(SBOX_ENC_OUT, inverse[k]) ^ SBOX_ENC_OUT_CONST;
    assign mapped_substituted[31 - 8*k -: 8] = gf2_map(OUT_IN, inverse[k]) ^ OUT_IN_CONST;
    assign mixed_substituted[31 - 8*k -: 8] = gf2_map(OUT_XE, inverse[k])
                                            ^ gf2_map(OUT_XB, inverse[(k+1) % 4])
                                            ^ gf2_map(OUT_XD, inverse[(k+2) % 4])
                                            ^ gf2_map(OUT_X9, inverse[(k+3) % 4])
                                            ^ SBOX_ENC_OUT_CONST;
  end

  // the backward step adds the S-box word to the first word only
  assign forward_term = decrypt ? 32'h00000000 : substituted;
  assign key = words ^ {substituted, forward_term, forward_term, forward_term};

  // InvMixColumns of the backward key, which the equivalent inverse cipher
  // adds in its middle rounds. it is made here so that the second stage adds
  // it from flops; a forward step leaves it unused.
  assign mixed_key = inv_mix_columns(words) ^ {mixed_substituted, 96'd0};

  // S-box input of the next step: rotated w3 forward, rotated w3 ^ w2
  // backward. forward, w3 of the next key is words[31:0] ^ substituted.
  logic [31:0] rotated_words;
  logic [31:0] rotated_substituted;

  assign rotated_words = decrypt ? rotate_word(words[31:0] ^ words[63:32]) : rotate_word(words[31:0]);
  assign rotated_substituted = rotate_word(mapped_substituted);
  assign sbox_input = map_word(rotated_words) ^ (decrypt ? 32'h00000000 : rotated_substituted);

endmodule
