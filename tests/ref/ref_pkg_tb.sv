module ref_pkg_tb;
  import mee_ref_pkg::*;

  localparam int MAX_LINES = 4096;

  int failures = 0;
  int checks = 0;

  task automatic expect_equal(input string name, input logic [511:0] got, input logic [511:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL  %s\n      got      %h\n      expected %h", name, got, expected);
    end
  endtask

  // S-box from its definition
  function automatic logic [7:0] gf8_inverse(input logic [7:0] value);
    logic [7:0] result;
    result = 8'h01;
    for (int k = 0; k < 254; k++) begin
      result = gf8_mul(result, value);
    end
    return result;
  endfunction

  function automatic logic [7:0] sbox_by_definition(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = gf8_inverse(value);
    result = 8'h63;
    for (int k = 0; k < 8; k++) begin
      result[k] ^= inverse[k] ^ inverse[(k+4)%8] ^ inverse[(k+5)%8] ^ inverse[(k+6)%8] ^ inverse[(k+7)%8];
    end
    return result;
  endfunction

  task automatic check_tables();
    int faults = 0;
    for (int value = 0; value < 256; value++) begin
      if (SBOX[value] !== sbox_by_definition(8'(value)) || INV_SBOX[SBOX[value]] !== 8'(value)) begin
        faults++;
      end
    end
    expect_equal("S-box and inverse S-box tables, faults", 512'(faults), 512'h0);
  endtask

  task automatic check_aes(input string name, input logic [127:0] key, input logic [127:0] plaintext,
                           input logic [127:0] ciphertext, input logic [127:0] round_key10);
    expect_equal({name, " cipher"}, 512'(aes_encrypt(key, plaintext)), 512'(ciphertext));
    expect_equal({name, " round key 10"}, 512'(aes_round_key10(key)), 512'(round_key10));
    expect_equal({name, " equivalent inverse cipher"}, 512'(aes_decrypt(round_key10, ciphertext)), 512'(plaintext));
  endtask

  // published byte strings are written byte 0 first
  task automatic check_xts(input string name, input logic [127:0] data_key, input logic [127:0] tweak_key,
                           input logic [39:0] data_unit, input logic [511:0] plaintext,
                           input logic [511:0] ciphertext, input int length);
    logic [511:0] pt_line;
    logic [511:0] ct_line;
    logic [511:0] back_line;
    logic [511:0] keep;
    logic [63:0] tag;
    keep = ~512'h0 << (8 * (64 - length));
    pt_line = reverse_bytes_512(plaintext);
    encrypt_line(pt_line, data_key, tweak_key, 64'h0, 12'h0, data_unit, ct_line, tag);
    expect_equal({name, " encrypt"}, reverse_bytes_512(ct_line) & keep, ciphertext);
    decrypt_line(ct_line, aes_round_key10(data_key), tweak_key, 64'h0, 12'h0, data_unit, back_line, tag);
    expect_equal({name, " decrypt"}, back_line, pt_line);
  endtask

  task automatic check_gf64();
    expect_equal("gf64 x * x^63", 512'(gf64_mul(64'h2, 64'h8000_0000_0000_0000)), 512'h1b);
    expect_equal("gf64 x^63 * x^63", 512'(gf64_mul(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000)),
                 512'hc000_0000_0000_005a);
    expect_equal("gf64 (x^63 + 1) * x", 512'(gf64_mul(64'h8000_0000_0000_0001, 64'h2)), 512'h19);
    expect_equal("gf64 x^32 * x^32", 512'(gf64_mul(64'h1_0000_0000, 64'h1_0000_0000)), 512'h1b);
    expect_equal("gf64 (x + 1)^2", 512'(gf64_mul(64'h3, 64'h3)), 512'h5);
  endtask

  task automatic check_key_table();
    logic [511:0] entry;
    entry = key_table_entry(128'h000102030405060708090a0b0c0d0e0f, 128'h27182818284590452353602874713526,
                            64'h9e3779b97f4a7c15, 12'h05a, 1'b1, 8'h03);
    expect_equal("key table entry", entry,
                 {64'h0000_0000_0301_005a, 64'h9e3779b97f4a7c15, 64'h2353602874713526, 64'h2718281828459045,
                  64'hf307a78b4d2b30c5, 64'h13111d7fe3944a17, 64'h08090a0b0c0d0e0f, 64'h0001020304050607});
  endtask

  task automatic check_lines(input string path);
    logic [511:0] words [0:4*MAX_LINES];
    logic [511:0] ct_line;
    logic [511:0] pt_line;
    logic [63:0] tag;
    logic [639:0] tweaks;
    int handle;
    int count;
    int line_failures;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "vector file %s not found", path);
    end
    $fclose(handle);
    $readmemh(path, words);
    count = int'(words[0]);
    if (count < 1 || count > MAX_LINES) begin
      $fatal(1, "vector file %s holds a count of %0d lines", path, count);
    end

    line_failures = failures;
    for (int n = 0; n < count; n++) begin
      logic [511:0] expected_pt;
      logic [511:0] expected_ct;
      logic [127:0] data_key;
      logic [127:0] dec_key;
      logic [127:0] tweak_key;
      logic [63:0] hash_key;
      logic [63:0] expected_tag;
      logic [127:0] expected_t0;
      logic [63:0] expected_mask;
      logic [11:0] srcid;
      logic [39:0] line_addr;
      string name;

      expected_pt = words[1 + 4*n];
      expected_ct = words[2 + 4*n];
      {data_key, dec_key, tweak_key, hash_key, expected_tag} = words[3 + 4*n];
      expected_t0 = words[4 + 4*n][511:384];
      expected_mask = words[4 + 4*n][383:320];
      srcid = words[4 + 4*n][51:40];
      line_addr = words[4 + 4*n][39:0];
      name = $sformatf("line %0d", n);

      expect_equal({name, " round key 10"}, 512'(aes_round_key10(data_key)), 512'(dec_key));
      tweaks = tweak_multiples(tweak_key, srcid, line_addr);
      expect_equal({name, " T_0"}, 512'(tweaks[127:0]), 512'(expected_t0));
      expect_equal({name, " mask"}, 512'(tag_mask(tweaks[639:512])), 512'(expected_mask));
      encrypt_line(expected_pt, data_key, tweak_key, hash_key, srcid, line_addr, ct_line, tag);
      expect_equal({name, " ciphertext"}, ct_line, expected_ct);
      expect_equal({name, " write tag"}, 512'(tag), 512'(expected_tag));
      decrypt_line(expected_ct, dec_key, tweak_key, hash_key, srcid, line_addr, pt_line, tag);
      expect_equal({name, " plaintext"}, pt_line, expected_pt);
      expect_equal({name, " read tag"}, 512'(tag), 512'(expected_tag));
    end
    $display("%0d lines from %s, %0d mismatches", count, path, failures - line_failures);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/ref/lines.hex";
    end

    check_tables();

    check_aes("FIPS 197 C.1", 128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
              128'h69c4e0d86a7b0430d8cdb78070b4c55a, 128'h13111d7fe3944a17f307a78b4d2b30c5);
    check_aes("FIPS 197 B", 128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
              128'h3925841d02dc09fbdc118597196a0b32, 128'hd014f9a8c9ee2589e13f0cc8b6630ca6);

    check_xts("IEEE 1619 vector 1", 128'h0, 128'h0, 40'h0, 512'h0,
              {256'h917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e, 256'h0}, 32);
    check_xts("IEEE 1619 vector 2", {16{8'h11}}, {16{8'h22}}, 40'h33_3333_3333, {{32{8'h44}}, 256'h0},
              {256'hc454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0, 256'h0}, 32);
    check_xts("IEEE 1619 vector 3", 128'hfffefdfcfbfaf9f8f7f6f5f4f3f2f1f0, {16{8'h22}}, 40'h33_3333_3333,
              {{32{8'h44}}, 256'h0},
              {256'haf85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89, 256'h0}, 32);
    check_xts("IEEE 1619 vector 4, bytes 0 to 63", 128'h27182818284590452353602874713526,
              128'h31415926535897932384626433832795, 40'h0,
              512'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f202122232425262728292a2b2c2d2e2f303132333435363738393a3b3c3d3e3f,
              512'h27a7479befa1d476489f308cd4cfa6e2a96e4bbe3208ff25287dd3819616e89cc78cf7f5e543445f8333d8fa7f56000005279fa5d8b5e4ad40e736ddb4d35412,
              64);

    check_gf64();
    check_key_table();
    check_lines(path);

    if (failures != 0) begin
      $fatal(1, "%0d of %0d checks failed", failures, checks);
    end
    $display("all %0d checks passed", checks);
    $finish;
  end
endmodule
