module aes_sbox_front
  import mee_pkg::*;
(
  input  logic        decrypt,
  input  logic [7:0]  state_byte,
  output sbox_front_t front
);

  // SubBytes and InvSubBytes share the inverse after their own input maps
  // ("Research on RFID security based on an improved AES algorithm", section 3.3)
  logic [7:0] enc_mapped;
  logic [7:0] dec_mapped;
  logic [7:0] mapped;

  assign enc_mapped = gf2_map(SBOX_ENC_IN, state_byte);
  assign dec_mapped = gf2_map(SBOX_DEC_IN, state_byte) ^ SBOX_DEC_IN_CONST;
  assign mapped = decrypt ? dec_mapped : enc_mapped;

  assign front = sbox_split(mapped);

endmodule
