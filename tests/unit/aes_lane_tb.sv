module aes_lane_tb;

  localparam int TAG_W = 16;
  localparam int LATENCY = 21;
  localparam int TURNOVER = 20;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               load_valid = 1'b0;
  logic               load_decrypt = 1'b0;
  logic [127:0]       load_data = '0;
  logic [127:0]       load_tweak = '0;
  logic [127:0]       load_key = '0;
  logic [TAG_W-1:0]   load_tag = '0;
  logic               out_valid;
  logic [127:0]       out_data;
  logic [TAG_W-1:0]   out_tag;
  logic [1:0]         busy;

  aes_lane #(.TAG_W(TAG_W)) dut (.*);

  always #5 clk = ~clk;

  // behavioural AES-128 after FIPS 197, independent of the lane's field arithmetic
  byte unsigned sbox [256];
  byte unsigned inv_sbox [256];

  function automatic byte unsigned mul(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = (a << 1) ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      byte unsigned inverse = 0;
      byte unsigned s;
      for (int y = 1; y < 256; y++) begin
        if (mul(byte'(x), byte'(y)) == 1) inverse = byte'(y);
      end
      s = 8'h63;
      for (int i = 0; i < 8; i++) begin
        s[i] ^= inverse[i] ^ inverse[(i+4)%8] ^ inverse[(i+5)%8] ^ inverse[(i+6)%8] ^ inverse[(i+7)%8];
      end
      sbox[x] = s;
      inv_sbox[s] = byte'(x);
    end
  endfunction

  typedef logic [127:0] block_t;

  function automatic byte unsigned get(block_t b, int n);
    return b[127 - 8*n -: 8];
  endfunction

  function automatic block_t put(block_t b, int n, byte unsigned v);
    b[127 - 8*n -: 8] = v;
    return b;
  endfunction

  function automatic void expand(block_t key, output block_t round_keys [11]);
    logic [31:0] w [44];
    byte unsigned rcon = 1;
    for (int i = 0; i < 4; i++) w[i] = key[127 - 32*i -: 32];
    for (int i = 4; i < 44; i++) begin
      logic [31:0] t = w[i-1];
      if (i % 4 == 0) begin
        t = {t[23:0], t[31:24]};
        t = {sbox[t[31:24]], sbox[t[23:16]], sbox[t[15:8]], sbox[t[7:0]]};
        t[31:24] ^= rcon;
        rcon = mul(rcon, 8'h02);
      end
      w[i] = w[i-4] ^ t;
    end
    for (int r = 0; r < 11; r++) round_keys[r] = {w[4*r], w[4*r+1], w[4*r+2], w[4*r+3]};
  endfunction

  function automatic block_t mix(block_t s, bit inverse);
    block_t result;
    byte unsigned c [4];
    if (inverse) c = '{8'h0e, 8'h0b, 8'h0d, 8'h09};
    else c = '{8'h02, 8'h03, 8'h01, 8'h01};
    for (int col = 0; col < 4; col++) begin
      for (int row = 0; row < 4; row++) begin
        byte unsigned v = 0;
        for (int k = 0; k < 4; k++) v ^= mul(c[(k - row + 4) % 4], get(s, 4*col + k));
        result = put(result, 4*col + row, v);
      end
    end
    return result;
  endfunction

  function automatic block_t shift(block_t s, bit inverse);
    block_t result;
    for (int col = 0; col < 4; col++) begin
      for (int row = 0; row < 4; row++) begin
        int source = inverse ? (col - row + 4) % 4 : (col + row) % 4;
        result = put(result, 4*col + row, get(s, 4*source + row));
      end
    end
    return result;
  endfunction

  function automatic block_t substitute(block_t s, bit inverse);
    for (int n = 0; n < 16; n++) s = put(s, n, inverse ? inv_sbox[get(s, n)] : sbox[get(s, n)]);
    return s;
  endfunction

  function automatic block_t encrypt(block_t key, block_t text);
    block_t rk [11];
    block_t s;
    expand(key, rk);
    s = text ^ rk[0];
    for (int r = 1; r <= 10; r++) begin
      s = shift(substitute(s, 0), 0);
      if (r != 10) s = mix(s, 0);
      s ^= rk[r];
    end
    return s;
  endfunction

  // straightforward inverse cipher, not the equivalent one the lane uses
  function automatic block_t decrypt(block_t key, block_t text);
    block_t rk [11];
    block_t s;
    expand(key, rk);
    s = text ^ rk[10];
    for (int r = 9; r >= 0; r--) begin
      s = substitute(shift(s, 1), 1);
      s ^= rk[r];
      if (r != 0) s = mix(s, 1);
    end
    return s;
  endfunction

  function automatic block_t last_round_key(block_t key);
    block_t rk [11];
    expand(key, rk);
    return rk[10];
  endfunction

  // scoreboard
  typedef struct {
    block_t expected;
    longint due;
  } pending_t;

  pending_t pending [int];
  longint cycle = 0;
  longint reset_end;
  longint last_load [2] = '{-100, -100};
  longint previous_load [2] = '{-100, -100};
  int errors = 0;
  int checked = 0;
  int wrong = 0;
  int next_tag = 0;
  int busy_cycles = 0;
  int full_cycles = 0;
  bit sustained = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // outputs and busy are sampled mid-cycle
  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        automatic bit expected_busy = (cycle > last_load[s] && cycle <= last_load[s] + longint'(TURNOVER))
                                   || (cycle > previous_load[s] && cycle <= previous_load[s] + longint'(TURNOVER));
        if (busy[s] !== expected_busy) fail($sformatf("busy[%0d] is %b", s, busy[s]));
      end
      if (sustained) begin
        busy_cycles++;
        if (busy == 2'b11) full_cycles++;
      end
      if (out_valid === 1'b1) begin
        if (!pending.exists(int'(out_tag))) begin
          fail($sformatf("unexpected output tag %0d", out_tag));
        end else begin
          if (pending[int'(out_tag)].due != cycle) fail($sformatf("tag %0d out at cycle %0d, due %0d", out_tag, cycle, pending[int'(out_tag)].due));
          if (out_data !== pending[int'(out_tag)].expected) wrong++;
          if (out_data !== pending[int'(out_tag)].expected) fail($sformatf("tag %0d got %032h expected %032h", out_tag, out_data, pending[int'(out_tag)].expected));
          pending.delete(int'(out_tag));
          checked++;
        end
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end
    end
  end

  function automatic int slot_now();
    return int'((cycle - reset_end) % 2);
  endfunction

  function automatic bit slot_free();
    return cycle >= last_load[slot_now()] + longint'(TURNOVER);
  endfunction

  // drive one load in the current cycle; returns after the clock edge
  task automatic load(bit inverse, block_t key, block_t data, block_t tweak, block_t expected);
    int slot = slot_now();
    if (!slot_free()) fail("testbench loaded a busy slot");
    load_valid = 1'b1;
    load_decrypt = inverse;
    load_key = inverse ? last_round_key(key) : key;
    load_data = data;
    load_tweak = tweak;
    load_tag = TAG_W'(next_tag);
    pending[next_tag] = '{expected: expected, due: cycle + longint'(LATENCY)};
    previous_load[slot] = last_load[slot];
    last_load[slot] = cycle;
    next_tag++;
    @(posedge clk);
    #1;
    load_valid = 1'b0;
    load_decrypt = 1'bx;
    load_key = 'x;
    load_data = 'x;
    load_tweak = 'x;
    load_tag = 'x;
  endtask

  task automatic idle();
    @(posedge clk);
    #1;
  endtask

  task automatic random_load();
    block_t key = {$urandom, $urandom, $urandom, $urandom};
    block_t data = {$urandom, $urandom, $urandom, $urandom};
    block_t tweak = {$urandom, $urandom, $urandom, $urandom};
    bit inverse = 1'($urandom);
    block_t expected = inverse ? decrypt(key, data ^ tweak) : encrypt(key, data ^ tweak);
    load(inverse, key, data, tweak, expected);
  endtask

  // a reset drops the operations in flight and restarts the phase
  task automatic reset_lane();
    rst = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    reset_end = cycle;
    pending.delete();
    last_load = '{-100, -100};
    previous_load = '{-100, -100};
  endtask

  task automatic drain();
    repeat (LATENCY + 2) idle();
  endtask

  localparam block_t FIPS_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam block_t FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam block_t FIPS_CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam block_t FIPS_LAST_KEY = 128'h13111d7fe3944a17f307a78b4d2b30c5;

  initial begin
    automatic int seed = 1;
    automatic int count = 200;
    automatic int gap_percent = 30;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    void'($urandom(seed));
    build_sbox();

    if (encrypt(FIPS_KEY, FIPS_PLAIN) != FIPS_CIPHER || last_round_key(FIPS_KEY) != FIPS_LAST_KEY
        || decrypt(FIPS_KEY, FIPS_CIPHER) != FIPS_PLAIN) begin
      fail("reference model disagrees with FIPS 197 appendix C.1");
    end

    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    reset_end = cycle;

    // FIPS 197 appendix C.1, both directions, one in each slot
    load(1'b0, FIPS_KEY, FIPS_PLAIN, '0, FIPS_CIPHER);
    load(1'b1, FIPS_KEY, FIPS_CIPHER, '0, FIPS_PLAIN);
    drain();
    if (checked != 2) fail("FIPS 197 vectors did not complete");

    // sustained turnover: each slot takes a new operation every 20 cycles
    sustained = 1'b1;
    for (int i = 0; i < count; ) begin
      if (slot_free()) begin
        random_load();
        i++;
      end else begin
        idle();
      end
      if (i == count - 2) sustained = 1'b0;
    end
    sustained = 1'b0;
    if (full_cycles < busy_cycles - 2*TURNOVER) fail($sformatf("both slots busy in only %0d of %0d cycles", full_cycles, busy_cycles));
    drain();

    // random idle gaps between loads
    for (int i = 0; i < count; ) begin
      if (slot_free() && $urandom_range(99) >= gap_percent) begin
        random_load();
        i++;
      end else begin
        idle();
      end
    end
    drain();

    // reset in sustained traffic, then loads from the first cycle after it
    for (int i = 0; i < 30; i++) begin
      if (slot_free()) random_load();
      else idle();
    end
    reset_lane();
    for (int i = 0; i < 40; ) begin
      if (slot_free()) begin
        random_load();
        i++;
      end else begin
        idle();
      end
    end
    drain();

    if (pending.size() != 0) fail($sformatf("%0d operations never completed", pending.size()));

    if (errors == 0) $display("PASS aes_lane_tb: %0d operations checked, both slots busy in %0d of %0d sustained cycles", checked, full_cycles, busy_cycles);
    else $display("FAIL aes_lane_tb: %0d errors in %0d operations", errors, checked);
    $display("aes_lane_tb: %0d passed, %0d failed", checked - wrong, wrong + pending.size());
    if (errors != 0) $fatal(1, "aes_lane_tb failed");
    $finish;
  end

endmodule
