package mee_pkg;

  // lane operation tag
  typedef struct packed {
    logic       is_tweak;
    logic [6:0] entry;
    logic [3:0] tf_index;
    logic [1:0] block;
  } lane_tag_t;

  localparam int LANE_TAG_W = $bits(lane_tag_t);

  // mask places of the tag unit, reserved by dispatch at the tweak decision; a power of two
  // Four and five lanes need sixteen places to keep their line rate, since a place stays
  // reserved through the 23 cycles of the tweak's rounds.
  function automatic int mask_places(input int lanes);
    return (lanes > 3) ? 16 : 8;
  endfunction

  // FIPS 197 order has byte 0 in bits [127:120], bus order in bits [7:0].
  function automatic logic [127:0] byte_swap128(input logic [127:0] value);
    logic [127:0] swapped;
    for (int i = 0; i < 16; i++) begin
      swapped[8*i +: 8] = value[8*(15-i) +: 8];
    end
    return swapped;
  endfunction

  // GF(2) matrices on bytes: row i selects the input bits of output bit i
  typedef logic [7:0][7:0] gf2_matrix_t;

  function automatic logic [7:0] gf2_map(input gf2_matrix_t matrix, input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(matrix[i] & value);
    end
    return result;
  endfunction

  // GF(2^8) with x^8 + x^4 + x^3 + x + 1 ("Research on RFID security based on an
  // improved AES algorithm", section 3.1)
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ power;
      end
      power = xtime(power);
    end
    return product;
  endfunction

  // the map x -> first(second(x))
  function automatic gf2_matrix_t gf2_compose(input gf2_matrix_t first, input gf2_matrix_t second);
    gf2_matrix_t product;
    logic [7:0] column;
    logic [7:0] image;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        column[i] = second[i][j];
      end
      image = gf2_map(first, column);
      for (int i = 0; i < 8; i++) begin
        product[i][j] = image[i];
      end
    end
    return product;
  endfunction

  // the map x -> c * matrix(x), used to fold a constant multiplier into a byte map
  function automatic gf2_matrix_t gf2_scale(input logic [7:0] factor, input gf2_matrix_t matrix);
    gf2_matrix_t scaled;
    logic [7:0] column;
    logic [7:0] image;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        column[i] = matrix[i][j];
      end
      image = gf8_mul(factor, column);
      for (int i = 0; i < 8; i++) begin
        scaled[i][j] = image[i];
      end
    end
    return scaled;
  endfunction

  // ShiftRows and InvShiftRows; byte n is row n % 4 of column n / 4
  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] shifted;
    for (int n = 0; n < 16; n++) begin
      shifted[127 - 8*n -: 8] = state[127 - 8*(n % 4 + 4*((n / 4 + n % 4) % 4)) -: 8];
    end
    return shifted;
  endfunction

  function automatic logic [127:0] inv_shift_rows(input logic [127:0] state);
    logic [127:0] shifted;
    for (int n = 0; n < 16; n++) begin
      shifted[127 - 8*n -: 8] = state[127 - 8*(n % 4 + 4*((n / 4 + 4 - n % 4) % 4)) -: 8];
    end
    return shifted;
  endfunction

  // column mixing on one 32-bit word, row 0 in bits [31:24]
  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] s3;
    {s0, s1, s2, s3} = column;
    return {xtime(s0 ^ s1) ^ s1 ^ s2 ^ s3,
            xtime(s1 ^ s2) ^ s2 ^ s3 ^ s0,
            xtime(s2 ^ s3) ^ s3 ^ s0 ^ s1,
            xtime(s3 ^ s0) ^ s0 ^ s1 ^ s2};
  endfunction

  function automatic logic [31:0] inv_mix_column(input logic [31:0] column);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] s3;
    {s0, s1, s2, s3} = column;
    return {gf8_mul(8'h0e, s0) ^ gf8_mul(8'h0b, s1) ^ gf8_mul(8'h0d, s2) ^ gf8_mul(8'h09, s3),
            gf8_mul(8'h09, s0) ^ gf8_mul(8'h0e, s1) ^ gf8_mul(8'h0b, s2) ^ gf8_mul(8'h0d, s3),
            gf8_mul(8'h0d, s0) ^ gf8_mul(8'h09, s1) ^ gf8_mul(8'h0e, s2) ^ gf8_mul(8'h0b, s3),
            gf8_mul(8'h0b, s0) ^ gf8_mul(8'h0d, s1) ^ gf8_mul(8'h09, s2) ^ gf8_mul(8'h0e, s3)};
  endfunction

  function automatic logic [127:0] inv_mix_columns(input logic [127:0] state);
    logic [127:0] mixed;
    for (int c = 0; c < 4; c++) begin
      mixed[32*c +: 32] = inv_mix_column(state[32*c +: 32]);
    end
    return mixed;
  endfunction

  // round constant of key expansion step 1 to 10
  function automatic logic [7:0] aes_rcon(input logic [3:0] step);
    logic [7:0] rcon;
    unique case (step)
      4'd1:    rcon = 8'h01;
      4'd2:    rcon = 8'h02;
      4'd3:    rcon = 8'h04;
      4'd4:    rcon = 8'h08;
      4'd5:    rcon = 8'h10;
      4'd6:    rcon = 8'h20;
      4'd7:    rcon = 8'h40;
      4'd8:    rcon = 8'h80;
      4'd9:    rcon = 8'h1b;
      4'd10:   rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
    return rcon;
  endfunction

  // S-box in GF((2^4)^2): GF(2^4) with x^4 + x + 1, then y^2 + y + lambda with
  // lambda = {1000}. The isomorphism sends the AES generator x to {42}. Each side
  // of the shared inverse has one merged map a direction.
  localparam logic [3:0] SBOX_LAMBDA = 4'h8;

  localparam gf2_matrix_t SBOX_ENC_IN = {8'ha0, 8'h72, 8'hac, 8'hdc, 8'hc4, 8'hbc, 8'h8e, 8'h2d};
  localparam gf2_matrix_t SBOX_DEC_IN = {8'hc6, 8'hbe, 8'h71, 8'h86, 8'he9, 8'h3b, 8'hac, 8'h87};
  localparam logic [7:0] SBOX_DEC_IN_CONST = 8'h3e;
  localparam gf2_matrix_t SBOX_ENC_OUT = {8'hde, 8'h90, 8'ha6, 8'h07, 8'hf1, 8'h8b, 8'h45, 8'h11};
  localparam logic [7:0] SBOX_ENC_OUT_CONST = 8'h63;
  localparam gf2_matrix_t SBOX_DEC_OUT = {8'hd2, 8'h46, 8'h52, 8'h24, 8'h3c, 8'h9c, 8'h70, 8'hf3};

  function automatic logic [3:0] gf4_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] wide;
    wide = 7'h00;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        wide = wide ^ (7'(a) << i);
      end
    end
    return wide[3:0] ^ {wide[6], wide[5] ^ wide[6], wide[4] ^ wide[5], wide[4]};
  endfunction

  function automatic logic [3:0] gf4_square(input logic [3:0] a);
    return {a[3], a[1] ^ a[3], a[2], a[0] ^ a[2]};
  endfunction

  function automatic logic [3:0] gf4_inv(input logic [3:0] a);
    logic [3:0] inverse;
    unique case (a)
      4'h0:    inverse = 4'h0;
      4'h1:    inverse = 4'h1;
      4'h2:    inverse = 4'h9;
      4'h3:    inverse = 4'he;
      4'h4:    inverse = 4'hd;
      4'h5:    inverse = 4'hb;
      4'h6:    inverse = 4'h7;
      4'h7:    inverse = 4'h6;
      4'h8:    inverse = 4'hf;
      4'h9:    inverse = 4'h2;
      4'ha:    inverse = 4'hc;
      4'hb:    inverse = 4'h5;
      4'hc:    inverse = 4'ha;
      4'hd:    inverse = 4'h4;
      4'he:    inverse = 4'h3;
      default: inverse = 4'h8;
    endcase
    return inverse;
  endfunction

  // norm of high * y + low, the GF(2^4) value whose inverse gives the byte inverse
  function automatic logic [3:0] gf4_norm(input logic [3:0] high, input logic [3:0] low);
    return gf4_mul(SBOX_LAMBDA, gf4_square(high)) ^ gf4_mul(high, low) ^ gf4_square(low);
  endfunction

  // RotWord of the key schedule, byte 0 in bits [31:24]
  function automatic logic [31:0] rotate_word(input logic [31:0] word);
    return {word[23:0], word[31:24]};
  endfunction

  // S-box input map on each byte of a word
  function automatic logic [31:0] map_word(input logic [31:0] word);
    logic [31:0] mapped;
    for (int k = 0; k < 4; k++) begin
      mapped[8*k +: 8] = gf2_map(SBOX_ENC_IN, word[8*k +: 8]);
    end
    return mapped;
  endfunction

  // mapped S-box input of a key step from the key itself: rotated w3
  // forward, rotated w3 ^ w2 backward
  function automatic logic [31:0] key_sbox_input(input logic [127:0] key, input logic decrypt);
    return map_word(rotate_word(key[31:0] ^ (decrypt ? key[63:32] : 32'h00000000)));
  endfunction

  // halves of an S-box split at the GF(2^4) inverse
  typedef struct packed {
    logic [3:0] high;
    logic [3:0] sum;
    logic [3:0] norm;
  } sbox_front_t;

  typedef struct packed {
    logic [3:0] high;
    logic [3:0] sum;
    logic [3:0] norm_inverse;
  } sbox_middle_t;

  // one-hot round kind of the second stage
  typedef struct packed {
    logic encrypt;
    logic decrypt;
    logic encrypt_last;
    logic decrypt_last;
  } round_mode_t;

  // split of a mapped byte at the GF(2^4) inverse
  function automatic sbox_front_t sbox_split(input logic [7:0] mapped);
    sbox_front_t front;
    front.high = mapped[7:4];
    front.sum = mapped[7:4] ^ mapped[3:0];
    front.norm = gf4_norm(mapped[7:4], mapped[3:0]);
    return front;
  endfunction

  // composite-field inverse of the byte, high coefficient in bits [7:4]
  function automatic logic [7:0] sbox_inverse(input sbox_middle_t middle);
    return {gf4_mul(middle.high, middle.norm_inverse), gf4_mul(middle.sum, middle.norm_inverse)};
  endfunction

endpackage
