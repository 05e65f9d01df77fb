module lane_unload_tb;
  import mee_pkg::*;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          in_valid = 1'b0;
  logic [127:0]  in_data = '0;
  lane_tag_t     in_tag = '0;
  logic [3:0]    whiten_index;
  logic [2:0]    whiten_block;
  logic [127:0]  whiten_tweak;
  logic          tweak_valid;
  logic [127:0]  tweak_value;
  logic [3:0]    tweak_index;
  logic [6:0]    tweak_entry;
  logic          row_valid;
  logic [255:0]  row_data;
  logic [6:0]    row_entry;
  logic          row_half;
  logic          row_coming;
  logic          row_ready = 1'b0;

  lane_unload dut (.*);

  always #5 clk = ~clk;

  // tweak file stand-in: T_j of every entry, read combinationally
  logic [127:0] tweak_table [16][8];

  assign whiten_tweak = tweak_table[whiten_index][whiten_block];

  typedef struct {
    bit            is_tweak;
    logic [127:0]  value;
    logic [3:0]    index;
    logic [6:0]    entry;
    logic [255:0]  row;
    bit            half;
  } expect_t;

  expect_t tweaks [$];
  expect_t rows [$];
  int errors = 0;
  int passed = 0;
  int ready_wait = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // staging grants a row after a random wait
  always @(negedge clk) begin
    if (!rst) begin
      if (tweak_valid) begin
        if (tweaks.size() == 0) begin
          fail("unexpected tweak");
        end else begin
          automatic expect_t e = tweaks.pop_front();
          if (tweak_value !== e.value || tweak_index !== e.index || tweak_entry !== e.entry) fail("tweak mismatch");
          else passed++;
        end
      end
      if (row_valid && ready_wait == 0) begin
        if (rows.size() == 0) begin
          fail("unexpected row");
        end else begin
          automatic expect_t e = rows.pop_front();
          if (row_data !== e.row || row_entry !== e.entry || row_half !== e.half) fail($sformatf("row mismatch %h", row_data));
          else passed++;
        end
        row_ready = 1'b1;
      end else begin
        row_ready = 1'b0;
        if (row_valid) ready_wait--;
      end
    end
  end

  task automatic send(bit is_tweak, logic [6:0] entry, logic [3:0] index, logic [1:0] block, logic [127:0] data);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_data = data;
    in_tag = '{is_tweak: is_tweak, entry: entry, tf_index: index, block: block};
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_data = 'x;
    in_tag = 'x;
  endtask

  task automatic send_pair(logic [6:0] entry, logic [3:0] index, bit half, logic [127:0] even, logic [127:0] odd);
    expect_t e;
    e.entry = entry;
    e.half = half;
    e.row = {byte_swap128(odd ^ tweak_table[index][{1'b0, half, 1'b1}]), byte_swap128(even ^ tweak_table[index][{1'b0, half, 1'b0}])};
    rows.push_back(e);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_data = even;
    in_tag = '{is_tweak: 1'b0, entry: entry, tf_index: index, block: {half, 1'b0}};
    @(posedge clk);
    #1;
    in_data = odd;
    in_tag.block = {half, 1'b1};
    if (row_coming !== 1'b1 || row_valid !== 1'b0 || row_entry !== entry || row_half !== half)
      fail("row not announced with its entry in the cycle of its second block");
    @(posedge clk);
    #1;
    if (row_coming !== 1'b0) fail("row_coming held past the second block");
    if (row_valid !== 1'b1) fail("row not offered in the cycle after its second block");
    in_valid = 1'b0;
    in_data = 'x;
    in_tag = 'x;
  endtask

  initial begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) tweak_table[i][j] = {$urandom, $urandom, $urandom, $urandom};
    end
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // known bytes: with zero tweaks, FIPS byte 0 of each block lands in the lowest byte of its half
    tweak_table[3][0] = '0;
    tweak_table[3][1] = '0;
    send_pair(7'd5, 4'd3, 1'b0, 128'h00112233445566778899aabbccddeeff, 128'h0f0e0d0c0b0a09080706050403020100);
    if (rows[0].row !== 256'h000102030405060708090a0b0c0d0e0f_ffeeddccbbaa99887766554433221100) fail("byte order");
    repeat (20) @(posedge clk);

    for (int n = 0; n < 100; n++) begin
      automatic logic [6:0] entry = 7'($urandom);
      automatic logic [3:0] index = 4'($urandom);
      expect_t t;
      // a tweak pair of two lines, then the four blocks of a line as two rows
      for (int k = 0; k < 2; k++) begin
        t.is_tweak = 1'b1;
        t.value = {$urandom, $urandom, $urandom, $urandom};
        t.index = index + 4'(k);
        t.entry = entry + 7'(k);
        tweaks.push_back(t);
        send(1'b1, t.entry, t.index, 2'(k), t.value);
      end
      ready_wait = $urandom_range(12);
      send_pair(entry, index, 1'b0, {$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom});
      repeat (16) @(posedge clk);
      ready_wait = $urandom_range(12);
      send_pair(entry, index, 1'b1, {$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom});
      repeat (16 + $urandom_range(4)) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (tweaks.size() != 0 || rows.size() != 0) fail("results missing");
    if (errors == 0) $display("PASS lane_unload_tb: %0d results checked", passed);
    else $display("FAIL lane_unload_tb: %0d errors", errors);
    $display("lane_unload_tb: %0d passed, %0d failed", passed, errors);
    if (errors != 0) $fatal(1, "lane_unload_tb failed");
    $finish;
  end

endmodule
