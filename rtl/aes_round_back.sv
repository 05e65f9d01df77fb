module aes_round_back
  import mee_pkg::*;
(
  input  round_mode_t         mode,
  input  sbox_middle_t [15:0] middle,
  input  logic [127:0]        round_key,
  input  logic [127:0]        mixed_key,
  output logic [127:0]        state,
  output logic [127:0]        final_state
);

  // output maps with the column mixing coefficients folded in, so that each
  // result bit is one xor tree over the inverses of its column
  localparam gf2_matrix_t ENC_X1 = SBOX_ENC_OUT;
  localparam gf2_matrix_t ENC_X2 = gf2_scale(8'h02, SBOX_ENC_OUT);
  localparam gf2_matrix_t ENC_X3 = gf2_scale(8'h03, SBOX_ENC_OUT);
  localparam gf2_matrix_t DEC_X1 = SBOX_DEC_OUT;
  localparam gf2_matrix_t DEC_X9 = gf2_scale(8'h09, SBOX_DEC_OUT);
  localparam gf2_matrix_t DEC_XB = gf2_scale(8'h0b, SBOX_DEC_OUT);
  localparam gf2_matrix_t DEC_XD = gf2_scale(8'h0d, SBOX_DEC_OUT);
  localparam gf2_matrix_t DEC_XE = gf2_scale(8'h0e, SBOX_DEC_OUT);

  // the round key enters each direction's xor tree before the select, and a
  // last round has its own short path to the output register, so the loop
  // ends in a two-way select
  logic [127:0] enc_next;
  logic [127:0] dec_next;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [3:0][7:0] inverse;

    for (genvar r = 0; r < 4; r++) begin : g_inverse
      assign inverse[r] = sbox_inverse(middle[4*c + r]);
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
      localparam int N = 4*c + r;

      logic [7:0] enc_mixed;
      logic [7:0] dec_mixed;
      logic [7:0] enc_last;
      logic [7:0] dec_last;

      assign enc_mixed = gf2_map(ENC_X2, inverse[r])
                       ^ gf2_map(ENC_X3, inverse[(r+1) % 4])
                       ^ gf2_map(ENC_X1, inverse[(r+2) % 4])
                       ^ gf2_map(ENC_X1, inverse[(r+3) % 4])
                       ^ SBOX_ENC_OUT_CONST
                       ^ round_key[127 - 8*N -: 8];
      assign dec_mixed = gf2_map(DEC_XE, inverse[r])
                       ^ gf2_map(DEC_XB, inverse[(r+1) % 4])
                       ^ gf2_map(DEC_XD, inverse[(r+2) % 4])
                       ^ gf2_map(DEC_X9, inverse[(r+3) % 4])
                       ^ mixed_key[127 - 8*N -: 8];
      assign enc_last = gf2_map(ENC_X1, inverse[r]) ^ SBOX_ENC_OUT_CONST ^ round_key[127 - 8*N -: 8];
      assign dec_last = gf2_map(DEC_X1, inverse[r]) ^ round_key[127 - 8*N -: 8];

      assign enc_next[127 - 8*N -: 8] = enc_mixed;
      assign dec_next[127 - 8*N -: 8] = dec_mixed;
      assign final_state[127 - 8*N -: 8] = ({8{mode.encrypt_last}} & enc_last)
                                         | ({8{mode.decrypt_last}} & dec_last);
    end
  end

  // ShiftRows and InvShiftRows of the next round move whole bytes, so they
  // are wired in here, ahead of its S-box ("Design of an encryption chip based
  // on the Advanced Encryption Standard (AES) algorithm", section 2.3.4)
  assign state = ({128{mode.encrypt}} & shift_rows(enc_next))
               | ({128{mode.decrypt}} & inv_shift_rows(dec_next));

endmodule
