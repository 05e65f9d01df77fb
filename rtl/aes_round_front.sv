module aes_round_front
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [127:0]       state,
  output sbox_middle_t [15:0] middle
);

  // ShiftRows and InvShiftRows move whole bytes, so they are applied ahead of
  // the S-box ("Design of an encryption chip based on the Advanced Encryption
  // Standard (AES) algorithm", section 2.3.4). byte n of the state is row n % 4
  // of column n / 4.
  for (genvar n = 0; n < 16; n++) begin : g_byte
    localparam int ROW = n % 4;
    localparam int COLUMN = n / 4;
    localparam int ENC_SOURCE = ROW + 4 * ((COLUMN + ROW) % 4);
    localparam int DEC_SOURCE = ROW + 4 * ((COLUMN + 4 - ROW) % 4);

    sbox_front_t front;

    aes_sbox_front u_sbox_front (
      .decrypt  (decrypt),
      .enc_byte (state[127 - 8*ENC_SOURCE -: 8]),
      .dec_byte (state[127 - 8*DEC_SOURCE -: 8]),
      .front    (front)
    );

    assign middle[n].high = front.high;
    assign middle[n].sum = front.sum;
    assign middle[n].norm_inverse = gf4_inv(front.norm);
  end

endmodule
