module aes_round_front
  import mee_pkg::*;
(
  input  logic               decrypt,
  input  logic [127:0]       state,
  output sbox_middle_t [15:0] middle
);

  // the state arrives with its rows already shifted, so each S-box reads its
  // own byte
  for (genvar n = 0; n < 16; n++) begin : g_byte
    sbox_front_t front;

    aes_sbox_front u_sbox_front (
      .decrypt    (decrypt),
      .state_byte (state[127 - 8*n -: 8]),
      .front      (front)
    );

    assign middle[n].high = front.high;
    assign middle[n].sum = front.sum;
    assign middle[n].norm_inverse = gf4_inv(front.norm);
  end

endmodule
