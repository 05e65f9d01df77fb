package mee_ref_pkg;

  // The heavy functions are kept as calls (no_inline_task). Inlined, with their loops unrolled, the
  // testbench grew to hundreds of megabytes of C++ and took twenty minutes to build.

  // s-boxes
  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };
  localparam logic [7:0] INV_SBOX [256] = '{
    8'h52, 8'h09, 8'h6a, 8'hd5, 8'h30, 8'h36, 8'ha5, 8'h38, 8'hbf, 8'h40, 8'ha3, 8'h9e, 8'h81, 8'hf3, 8'hd7, 8'hfb,
    8'h7c, 8'he3, 8'h39, 8'h82, 8'h9b, 8'h2f, 8'hff, 8'h87, 8'h34, 8'h8e, 8'h43, 8'h44, 8'hc4, 8'hde, 8'he9, 8'hcb,
    8'h54, 8'h7b, 8'h94, 8'h32, 8'ha6, 8'hc2, 8'h23, 8'h3d, 8'hee, 8'h4c, 8'h95, 8'h0b, 8'h42, 8'hfa, 8'hc3, 8'h4e,
    8'h08, 8'h2e, 8'ha1, 8'h66, 8'h28, 8'hd9, 8'h24, 8'hb2, 8'h76, 8'h5b, 8'ha2, 8'h49, 8'h6d, 8'h8b, 8'hd1, 8'h25,
    8'h72, 8'hf8, 8'hf6, 8'h64, 8'h86, 8'h68, 8'h98, 8'h16, 8'hd4, 8'ha4, 8'h5c, 8'hcc, 8'h5d, 8'h65, 8'hb6, 8'h92,
    8'h6c, 8'h70, 8'h48, 8'h50, 8'hfd, 8'hed, 8'hb9, 8'hda, 8'h5e, 8'h15, 8'h46, 8'h57, 8'ha7, 8'h8d, 8'h9d, 8'h84,
    8'h90, 8'hd8, 8'hab, 8'h00, 8'h8c, 8'hbc, 8'hd3, 8'h0a, 8'hf7, 8'he4, 8'h58, 8'h05, 8'hb8, 8'hb3, 8'h45, 8'h06,
    8'hd0, 8'h2c, 8'h1e, 8'h8f, 8'hca, 8'h3f, 8'h0f, 8'h02, 8'hc1, 8'haf, 8'hbd, 8'h03, 8'h01, 8'h13, 8'h8a, 8'h6b,
    8'h3a, 8'h91, 8'h11, 8'h41, 8'h4f, 8'h67, 8'hdc, 8'hea, 8'h97, 8'hf2, 8'hcf, 8'hce, 8'hf0, 8'hb4, 8'he6, 8'h73,
    8'h96, 8'hac, 8'h74, 8'h22, 8'he7, 8'had, 8'h35, 8'h85, 8'he2, 8'hf9, 8'h37, 8'he8, 8'h1c, 8'h75, 8'hdf, 8'h6e,
    8'h47, 8'hf1, 8'h1a, 8'h71, 8'h1d, 8'h29, 8'hc5, 8'h89, 8'h6f, 8'hb7, 8'h62, 8'h0e, 8'haa, 8'h18, 8'hbe, 8'h1b,
    8'hfc, 8'h56, 8'h3e, 8'h4b, 8'hc6, 8'hd2, 8'h79, 8'h20, 8'h9a, 8'hdb, 8'hc0, 8'hfe, 8'h78, 8'hcd, 8'h5a, 8'hf4,
    8'h1f, 8'hdd, 8'ha8, 8'h33, 8'h88, 8'h07, 8'hc7, 8'h31, 8'hb1, 8'h12, 8'h10, 8'h59, 8'h27, 8'h80, 8'hec, 8'h5f,
    8'h60, 8'h51, 8'h7f, 8'ha9, 8'h19, 8'hb5, 8'h4a, 8'h0d, 8'h2d, 8'he5, 8'h7a, 8'h9f, 8'h93, 8'hc9, 8'h9c, 8'hef,
    8'ha0, 8'he0, 8'h3b, 8'h4d, 8'hae, 8'h2a, 8'hf5, 8'hb0, 8'hc8, 8'heb, 8'hbb, 8'h3c, 8'h83, 8'h53, 8'h99, 8'h61,
    8'h17, 8'h2b, 8'h04, 8'h7e, 8'hba, 8'h77, 8'hd6, 8'h26, 8'he1, 8'h69, 8'h14, 8'h63, 8'h55, 8'h21, 8'h0c, 8'h7d
  };

  localparam logic [7:0] RCON [1:10] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1b, 8'h36};

  // byte order, with byte k of a block in bits [127-8k -: 8]

  function automatic logic [63:0] reverse_bytes_64(input logic [63:0] value);
    logic [63:0] result;
    for (int k = 0; k < 8; k++) begin
      result[8*k +: 8] = value[56-8*k +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] reverse_bytes_128(input logic [127:0] value);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = value[120-8*k +: 8];
    end
    return result;
  endfunction

  function automatic logic [511:0] reverse_bytes_512(input logic [511:0] value);
    logic [511:0] result;
    for (int k = 0; k < 64; k++) begin
      result[8*k +: 8] = value[504-8*k +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] line_block(input logic [511:0] line, input int j);
    return reverse_bytes_128(line[128*j +: 128]);
  endfunction

  function automatic logic [6:0] key_slot(input logic [39:0] line_addr);
    return line_addr[39:33];
  endfunction

  // field arithmetic of GF(2^8)

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product ^= power;
      end
      power = xtime(power);
    end
    return product;
  endfunction

  // round steps

  function automatic logic [127:0] sub_bytes(input logic [127:0] state);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = SBOX[state[8*k +: 8]];
    end
    return result;
  endfunction

  function automatic logic [127:0] inv_sub_bytes(input logic [127:0] state);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = INV_SBOX[state[8*k +: 8]];
    end
    return result;
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127-8*(row+4*column) -: 8] = state[127-8*(row+4*((column+row)%4)) -: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] inv_shift_rows(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127-8*(row+4*((column+row)%4)) -: 8] = state[127-8*(row+4*column) -: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column, input logic [31:0] coefficients);
    logic [31:0] result;
    for (int row = 0; row < 4; row++) begin
      result[31-8*row -: 8] = 8'h00;
      for (int term = 0; term < 4; term++) begin
        result[31-8*row -: 8] ^= gf8_mul(coefficients[31-8*term -: 8], column[31-8*((row+term)%4) -: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      result[127-32*column -: 32] = mix_column(state[127-32*column -: 32], 32'h02030101);
    end
    return result;
  endfunction

  function automatic logic [127:0] inv_mix_columns(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      result[127-32*column -: 32] = mix_column(state[127-32*column -: 32], 32'h0e0b0d09);
    end
    return result;
  endfunction

  // key schedule

  function automatic logic [31:0] sub_rot_word(input logic [31:0] word);
    logic [31:0] rotated;
    rotated = {word[23:0], word[31:24]};
    return {SBOX[rotated[31:24]], SBOX[rotated[23:16]], SBOX[rotated[15:8]], SBOX[rotated[7:0]]};
  endfunction

  function automatic logic [127:0] next_round_key(input logic [127:0] round_key, input int round_number);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    word0 = round_key[127:96] ^ sub_rot_word(round_key[31:0]) ^ {RCON[round_number], 24'h0};
    word1 = round_key[95:64] ^ word0;
    word2 = round_key[63:32] ^ word1;
    word3 = round_key[31:0] ^ word2;
    return {word0, word1, word2, word3};
  endfunction

  // round key round_number - 1 from round key round_number
  function automatic logic [127:0] previous_round_key(input logic [127:0] round_key, input int round_number);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    word3 = round_key[31:0] ^ round_key[63:32];
    word2 = round_key[63:32] ^ round_key[95:64];
    word1 = round_key[95:64] ^ round_key[127:96];
    word0 = round_key[127:96] ^ sub_rot_word(word3) ^ {RCON[round_number], 24'h0};
    return {word0, word1, word2, word3};
  endfunction

  function automatic logic [127:0] aes_round_key10(input logic [127:0] key);
    /* verilator no_inline_task */
    logic [127:0] round_key;
    round_key = key;
    for (int round_number = 1; round_number <= 10; round_number++) begin
      round_key = next_round_key(round_key, round_number);
    end
    return round_key;
  endfunction

  // cipher and equivalent inverse cipher

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    /* verilator no_inline_task */
    logic [127:0] round_key;
    logic [127:0] state;
    round_key = key;
    state = block ^ round_key;
    for (int round_number = 1; round_number <= 9; round_number++) begin
      round_key = next_round_key(round_key, round_number);
      state = mix_columns(shift_rows(sub_bytes(state))) ^ round_key;
    end
    round_key = next_round_key(round_key, 10);
    return shift_rows(sub_bytes(state)) ^ round_key;
  endfunction

  function automatic logic [127:0] aes_decrypt(input logic [127:0] dec_key, input logic [127:0] block);
    /* verilator no_inline_task */
    logic [127:0] round_key;
    logic [127:0] state;
    round_key = dec_key;
    state = block ^ round_key;
    for (int round_number = 9; round_number >= 1; round_number--) begin
      round_key = previous_round_key(round_key, round_number + 1);
      state = inv_mix_columns(inv_shift_rows(inv_sub_bytes(state))) ^ inv_mix_columns(round_key);
    end
    round_key = previous_round_key(round_key, 1);
    return inv_shift_rows(inv_sub_bytes(state)) ^ round_key;
  endfunction

  // xts tweak

  function automatic logic [127:0] tweak_block(input logic [11:0] srcid, input logic [39:0] line_addr);
    return reverse_bytes_128({76'h0, srcid, line_addr});
  endfunction

  function automatic logic [127:0] xts_mul_alpha(input logic [127:0] tweak);
    logic [127:0] value;
    value = reverse_bytes_128(tweak);
    value = {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
    return reverse_bytes_128(value);
  endfunction

  // T_0 to T_4 in [128j +: 128]
  function automatic logic [639:0] tweak_multiples(input logic [127:0] tweak_key, input logic [11:0] srcid,
                                                   input logic [39:0] line_addr);
    /* verilator no_inline_task */
    logic [639:0] multiples;
    multiples[127:0] = aes_encrypt(tweak_key, tweak_block(srcid, line_addr));
    for (int j = 1; j < 5; j++) begin
      multiples[128*j +: 128] = xts_mul_alpha(multiples[128*(j-1) +: 128]);
    end
    return multiples;
  endfunction

  // mac over GF(2^64), x^64 + x^4 + x^3 + x + 1

  function automatic logic [63:0] gf64_mul(input logic [63:0] a, input logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] product;
    product = 64'h0;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[bit_index]) begin
        product ^= a;
      end
    end
    return product;
  endfunction

  function automatic logic [63:0] tag_mask(input logic [127:0] t4);
    logic [127:0] value;
    value = reverse_bytes_128(t4);
    return value[63:0];
  endfunction

  function automatic logic [63:0] line_hash(input logic [511:0] ct_line, input logic [39:0] line_addr,
                                            input logic [63:0] hash_key);
    /* verilator no_inline_task */
    logic [63:0] hash_value;
    hash_value = 64'h0;
    for (int w = 0; w < 8; w++) begin
      hash_value = gf64_mul(hash_value ^ ct_line[64*w +: 64], hash_key);
    end
    return gf64_mul(hash_value ^ {24'h0, line_addr}, hash_key);
  endfunction

  function automatic logic [63:0] line_mac(input logic [511:0] ct_line, input logic [39:0] line_addr,
                                           input logic [63:0] hash_key, input logic [127:0] t4);
    return line_hash(ct_line, line_addr, hash_key) ^ tag_mask(t4);
  endfunction

  // line transformation

  function automatic void encrypt_line(input logic [511:0] pt_line, input logic [127:0] data_key,
                                       input logic [127:0] tweak_key, input logic [63:0] hash_key,
                                       input logic [11:0] srcid, input logic [39:0] line_addr,
                                       output logic [511:0] ct_line, output logic [63:0] tag);
    /* verilator no_inline_task */
    logic [639:0] tweaks;
    logic [127:0] tweak;
    tweaks = tweak_multiples(tweak_key, srcid, line_addr);
    for (int j = 0; j < 4; j++) begin
      tweak = tweaks[128*j +: 128];
      ct_line[128*j +: 128] = reverse_bytes_128(aes_encrypt(data_key, line_block(pt_line, j) ^ tweak) ^ tweak);
    end
    tag = line_mac(ct_line, line_addr, hash_key, tweaks[512 +: 128]);
  endfunction

  function automatic void decrypt_line(input logic [511:0] ct_line, input logic [127:0] dec_key,
                                       input logic [127:0] tweak_key, input logic [63:0] hash_key,
                                       input logic [11:0] srcid, input logic [39:0] line_addr,
                                       output logic [511:0] pt_line, output logic [63:0] tag);
    /* verilator no_inline_task */
    logic [639:0] tweaks;
    logic [127:0] tweak;
    tweaks = tweak_multiples(tweak_key, srcid, line_addr);
    for (int j = 0; j < 4; j++) begin
      tweak = tweaks[128*j +: 128];
      pt_line[128*j +: 128] = reverse_bytes_128(aes_decrypt(dec_key, line_block(ct_line, j) ^ tweak) ^ tweak);
    end
    tag = line_mac(ct_line, line_addr, hash_key, tweaks[512 +: 128]);
  endfunction

  // key table, KT i in [64i +: 64]

  function automatic logic [511:0] key_table_entry(input logic [127:0] data_key, input logic [127:0] tweak_key,
                                                   input logic [63:0] hash_key, input logic [11:0] owner,
                                                   input logic enable, input logic [7:0] version);
    logic [63:0] status;
    logic [127:0] dec_key;
    status = {32'h0, version, 7'h0, enable, 4'h0, owner};
    dec_key = aes_round_key10(data_key);
    return {status, hash_key, tweak_key[63:0], tweak_key[127:64], dec_key[63:0], dec_key[127:64],
            data_key[63:0], data_key[127:64]};
  endfunction

endpackage
