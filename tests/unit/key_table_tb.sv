module key_table_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         key_tweak_req = 1'b0;
  logic [6:0]   key_tweak_slot = '0;
  logic         key_tweak_rvalid;
  logic [127:0] key_tweak_rdata;
  logic         key_block_req = 1'b0;
  logic         key_block_decrypt = 1'b0;
  logic [6:0]   key_block_slot = '0;
  logic         key_block_rvalid;
  logic [127:0] key_block_rdata;
  logic         hash_req = 1'b0;
  logic [6:0]   hash_slot = '0;
  logic         hash_gnt;
  logic         hash_rvalid;
  logic [63:0]  hash_rdata;
  logic         check_req = 1'b0;
  logic [6:0]   check_slot = '0;
  logic         check_gnt;
  logic         check_rvalid;
  logic [31:0]  check_rdata;
  logic         check_busy = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = '0;
  logic [6:0]   cmd_slot = '0;
  logic [127:0] cmd_data_key = '0;
  logic [127:0] cmd_dec_key = '0;
  logic [127:0] cmd_tweak_key = '0;
  logic [63:0]  cmd_hash_key = '0;
  logic [11:0]  cmd_owner = '0;
  logic         cmd_enable = 1'b0;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic         slot_write_valid;
  logic [6:0]   slot_write_slot;
  logic         scrub_done;

  key_table dut (.*);

  always #5 clk = !clk;

  // reference slot contents: KT0 .. KT7 per slot, and whether KT0 .. KT6 were written
  logic [7:0][63:0] slot_words [128];
  logic             slot_known [128];

  // reads in flight, index 0 due in the current cycle
  typedef struct packed {
    logic         tweak;
    logic [127:0] tweak_data;
    logic         block;
    logic [127:0] block_data;
    logic         hash;
    logic [63:0]  hash_data;
    logic         check;
    logic [31:0]  check_data;
    logic         keys_known;
  } due_t;

  due_t due [2];

  int errors = 0;
  int cycle = 0;
  int key_reads = 0;
  int owner_checks = 0;
  int slot_writes = 0;
  int commands = 0;
  logic quiet_cycle;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [31:0] slot_info(input logic [6:0] slot);
    return slot_words[slot][7][31:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // checks before each edge, then the reference moves on with this cycle's accesses
  task automatic check_cycle();
    if (key_tweak_rvalid !== due[0].tweak || key_block_rvalid !== due[0].block ||
        hash_rvalid !== due[0].hash || check_rvalid !== due[0].check) begin
      fail($sformatf("rvalid %b%b%b%b want %b%b%b%b", key_tweak_rvalid, key_block_rvalid, hash_rvalid,
                     check_rvalid, due[0].tweak, due[0].block, due[0].hash, due[0].check));
    end
    if (due[0].tweak && due[0].keys_known && key_tweak_rdata !== due[0].tweak_data) begin
      fail($sformatf("tweak key %h want %h", key_tweak_rdata, due[0].tweak_data));
    end
    if (due[0].block && due[0].keys_known && key_block_rdata !== due[0].block_data) begin
      fail($sformatf("block key %h want %h", key_block_rdata, due[0].block_data));
    end
    if (due[0].hash && due[0].keys_known && hash_rdata !== due[0].hash_data) begin
      fail($sformatf("hash key %h want %h", hash_rdata, due[0].hash_data));
    end
    if (due[0].check && check_rdata !== due[0].check_data) begin
      fail($sformatf("owner word %h want %h", check_rdata, due[0].check_data));
    end
    if (hash_gnt !== hash_req || check_gnt !== check_req) begin
      fail("hash or owner-check request refused");
    end

    // a rewrite only in a cycle with no other request and no check in progress
    quiet_cycle = !key_tweak_req && !key_block_req && !hash_req && !check_req && !check_busy;
    if (slot_write_valid && !quiet_cycle) begin
      fail("slot rewritten in a cycle with another request or check_busy");
    end
    if (slot_write_valid && (!cmd_valid || cmd_slot !== slot_write_slot || cmd_op == 2'd3)) begin
      fail("slot_write event without a matching write command");
    end

    due[0] = due[1];
    due[1] = '0;
    if (key_tweak_req) begin
      due[1].tweak = 1'b1;
      due[1].tweak_data = {slot_words[key_tweak_slot][4], slot_words[key_tweak_slot][5]};
      key_reads++;
    end
    if (key_block_req) begin
      due[1].block = 1'b1;
      if (key_block_decrypt) begin
        due[1].block_data = {slot_words[key_block_slot][2], slot_words[key_block_slot][3]};
      end else begin
        due[1].block_data = {slot_words[key_block_slot][0], slot_words[key_block_slot][1]};
      end
      key_reads++;
    end
    if (hash_req) begin
      due[1].hash = 1'b1;
      due[1].hash_data = slot_words[hash_slot][6];
      key_reads++;
    end
    if (check_req) begin
      due[1].check = 1'b1;
      due[1].check_data = slot_info(check_slot);
      owner_checks++;
    end
    due[1].keys_known = (!key_tweak_req || slot_known[key_tweak_slot]) &&
                        (!key_block_req || slot_known[key_block_slot]) &&
                        (!hash_req || slot_known[hash_slot]);

    if (slot_write_valid) begin
      slot_writes++;
      if (cmd_op == 2'd1) begin
        slot_words[cmd_slot][0] = cmd_data_key[127:64];
        slot_words[cmd_slot][1] = cmd_data_key[63:0];
        slot_words[cmd_slot][2] = cmd_dec_key[127:64];
        slot_words[cmd_slot][3] = cmd_dec_key[63:0];
        slot_words[cmd_slot][4] = cmd_tweak_key[127:64];
        slot_words[cmd_slot][5] = cmd_tweak_key[63:0];
        slot_words[cmd_slot][6] = cmd_hash_key;
        slot_known[cmd_slot] = 1'b1;
      end
      slot_words[cmd_slot][7] = {32'd0, slot_words[cmd_slot][7][31:24] + 8'd1, 7'd0, cmd_enable, 4'd0, cmd_owner};
    end
  endtask

  task automatic step();
    @(negedge clk);
    check_cycle();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic quiet_clients();
    key_tweak_req = 1'b0;
    key_block_req = 1'b0;
    hash_req = 1'b0;
    check_req = 1'b0;
    check_busy = 1'b0;
  endtask

  task automatic load_command(input logic [1:0] op, input logic [6:0] slot);
    cmd_op = op;
    cmd_slot = slot;
    cmd_data_key = {random_word(), random_word()};
    cmd_dec_key = {random_word(), random_word()};
    cmd_tweak_key = {random_word(), random_word()};
    cmd_hash_key = random_word();
    cmd_owner = 12'($urandom);
    cmd_enable = 1'($urandom);
  endtask

  // one command with idle clients; returns the cycles to cmd_done
  task automatic run_command(input logic [1:0] op, input logic [6:0] slot, output int cycles);
    logic [31:0] want;
    load_command(op, slot);
    cmd_valid = 1'b1;
    cycles = 0;
    while (!cmd_done) begin
      step();
      cycles++;
      if (cycles > 50) begin
        fail("command never finished");
        break;
      end
    end
    want = slot_info(slot);
    if (cmd_rdata !== want) begin
      fail($sformatf("command %0d slot %0d: cmd_rdata %h want %h", op, slot, cmd_rdata, want));
    end
    step();
    cmd_valid = 1'b0;
    commands++;
  endtask

  task automatic reset_and_scrub(input bit with_checks);
    int cycles;
    int checks;
    rst = 1'b1;
    quiet_clients();
    cmd_valid = 1'b0;
    due[0] = '0;
    due[1] = '0;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int slot = 0; slot < 128; slot++) begin
      slot_words[slot][7] = '0;
    end
    cycles = 0;
    checks = 0;
    while (!scrub_done) begin
      check_req = with_checks && $urandom_range(0, 3) == 0;
      check_slot = 7'($urandom);
      checks += int'(check_req);
      step();
      cycles++;
      if (cycles > 1000) begin
        fail("scrub never finished");
        break;
      end
    end
    check_req = 1'b0;
    if (cycles != 128 + checks) begin
      fail($sformatf("scrub took %0d cycles with %0d owner checks", cycles, checks));
    end
    for (int slot = 0; slot < 128; slot++) begin
      check_req = 1'b1;
      check_slot = 7'(slot);
      step();
    end
    quiet_clients();
    step();
    step();
  endtask

  initial begin
    int cycles;
    int wait_cycles;
    logic [31:0] old_info;

    for (int slot = 0; slot < 128; slot++) begin
      slot_known[slot] = 1'b0;
      slot_words[slot] = '0;
    end
    due[0] = '0;
    due[1] = '0;

    // scrub after reset, with owner checks taking the port
    reset_and_scrub(1'b0);

    // full write, owner write and read of one slot
    run_command(2'd1, 7'd5, cycles);
    if (slot_info(7'd5)[31:24] != 8'd1) begin
      fail("version not 1 after the first write");
    end
    if (cycles != 3) begin
      fail($sformatf("quiet full write took %0d cycles", cycles));
    end
    run_command(2'd2, 7'd5, cycles);
    run_command(2'd3, 7'd5, cycles);
    if (cmd_rdata[31:24] != 8'd2) begin
      fail("version not 2 after two writes");
    end

    // key reads of the written slot
    key_tweak_req = 1'b1;
    key_tweak_slot = 7'd5;
    key_block_req = 1'b1;
    key_block_decrypt = 1'b1;
    key_block_slot = 7'd5;
    hash_req = 1'b1;
    hash_slot = 7'd5;
    step();
    key_block_decrypt = 1'b0;
    hash_req = 1'b0;
    key_tweak_req = 1'b0;
    step();
    quiet_clients();
    step();
    step();

    // the version wraps after 256 writes
    old_info = slot_info(7'd9);
    for (int write = 0; write < 256; write++) begin
      run_command(2'($urandom_range(1, 2)), 7'd9, cycles);
    end
    if (slot_info(7'd9)[31:24] != old_info[31:24]) begin
      fail("version did not wrap after 256 writes");
    end

    // a write waits for a quiet cycle and for check_busy low
    load_command(2'd1, 7'd20);
    cmd_valid = 1'b1;
    key_tweak_req = 1'b1;
    key_tweak_slot = 7'd20;
    wait_cycles = 0;
    for (int hold = 0; hold < 12; hold++) begin
      key_block_req = hold % 3 == 0;
      key_block_slot = 7'd20;
      hash_req = hold % 4 == 1;
      hash_slot = 7'd20;
      check_req = hold % 5 == 2;
      check_slot = 7'd20;
      key_tweak_req = hold < 6;
      check_busy = hold >= 6;
      step();
      if (slot_write_valid) begin
        fail("write made while other clients were busy");
      end
    end
    quiet_clients();
    while (!slot_write_valid) begin
      @(negedge clk);
      if (!slot_write_valid) begin
        step();
        wait_cycles++;
      end
      if (wait_cycles > 10) begin
        fail("write did not follow the busy period");
        break;
      end
    end
    if (wait_cycles != 0) begin
      fail($sformatf("write came %0d cycles after the clients went quiet", wait_cycles));
    end
    // the event marks the capture cycle: a read in the next cycle sees the new key
    step();
    key_tweak_req = 1'b1;
    key_tweak_slot = 7'd20;
    step();
    quiet_clients();
    while (!cmd_done) begin
      step();
    end
    step();
    cmd_valid = 1'b0;
    step();
    step();

    // random traffic: dispatch, tag unit, owner checks, check_busy and commands
    for (int round = 0; round < CYCLES; round++) begin
      key_tweak_req = $urandom_range(0, 99) < 30;
      key_tweak_slot = 7'($urandom_range(0, 15));
      key_block_req = $urandom_range(0, 99) < 30;
      key_block_decrypt = 1'($urandom);
      key_block_slot = 7'($urandom_range(0, 15));
      hash_req = $urandom_range(0, 99) < 15;
      hash_slot = 7'($urandom_range(0, 15));
      check_req = $urandom_range(0, 99) < 15;
      check_slot = 7'($urandom_range(0, 15));
      if (check_busy) begin
        check_busy = $urandom_range(0, 3) != 0;
      end else begin
        check_busy = $urandom_range(0, 19) == 0;
      end
      if (cmd_valid && cmd_done) begin
        if (cmd_rdata !== slot_info(cmd_slot)) begin
          fail($sformatf("command %0d: cmd_rdata %h want %h", cmd_op, cmd_rdata, slot_info(cmd_slot)));
        end
        commands++;
        step();
        cmd_valid = 1'b0;
      end else if (!cmd_valid && $urandom_range(0, 9) == 0) begin
        load_command(2'($urandom_range(1, 3)), 7'($urandom_range(0, 15)));
        cmd_valid = 1'b1;
        step();
      end else begin
        step();
      end
    end
    quiet_clients();
    while (cmd_valid) begin
      if (cmd_done) begin
        step();
        cmd_valid = 1'b0;
      end else begin
        step();
      end
    end
    step();
    step();

    // a second reset: KT7 is scrubbed, owner checks meanwhile win the port
    reset_and_scrub(1'b1);

    if (slot_writes < 300 || key_reads < 1000 || owner_checks < 1000) begin
      fail($sformatf("too little traffic: %0d writes, %0d key reads, %0d checks", slot_writes, key_reads, owner_checks));
    end
    if (errors == 0) begin
      $display("key_table_tb: %0d commands, %0d slot writes, %0d key reads, %0d owner checks",
               commands, slot_writes, key_reads, owner_checks);
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "key_table_tb failed");
    end
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $fatal(1, "key_table_tb timed out");
  end

endmodule
