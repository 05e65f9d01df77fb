module apb_tb;

  localparam int LANES = 3;
  localparam int CORE_HALF = 340;
  localparam int APB_HALF = 5000;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;
  logic core_prst;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         access_valid;
  logic [1:0]   access_op;
  logic [2:0]   access_counter;
  logic         access_clear;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_idle;
  logic         access_held;
  logic [127:0] window_data_key;
  logic [127:0] window_dec_key;
  logic [127:0] window_tweak_key;
  logic [63:0]  window_hash_key;
  logic [11:0]  window_owner;
  logic         window_enable;
  logic [6:0]   window_slot;

  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [6:0]   cmd_slot;
  logic [127:0] cmd_data_key;
  logic [127:0] cmd_dec_key;
  logic [127:0] cmd_tweak_key;
  logic [63:0]  cmd_hash_key;
  logic [11:0]  cmd_owner;
  logic         cmd_enable;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic         scrub_done;
  logic         cpl_error_valid = 1'b0;
  logic [2:0]   cpl_error_cause = '0;
  logic         unexpected_valid = 1'b0;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst       (rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst       (prst)
  );

  reset_sync u_apb_reset_core (
    .clk       (core_clk),
    .raw_rst_n (presetn),
    .rst       (core_prst)
  );

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .access_valid     (access_valid),
    .access_op        (access_op),
    .access_counter   (access_counter),
    .access_clear     (access_clear),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_idle      (access_idle),
    .window_data_key  (window_data_key),
    .window_dec_key   (window_dec_key),
    .window_tweak_key (window_tweak_key),
    .window_hash_key  (window_hash_key),
    .window_owner     (window_owner),
    .window_enable    (window_enable),
    .window_slot      (window_slot)
  );

  apb_cdc u_apb_cdc (
    .clk              (core_clk),
    .rst              (rst),
    .core_prst        (core_prst),
    .pclk             (pclk),
    .prst             (prst),
    .access_valid     (access_valid),
    .access_op        (access_op),
    .access_counter   (access_counter),
    .access_clear     (access_clear),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_idle      (access_idle),
    .access_held      (access_held),
    .window_data_key  (window_data_key),
    .window_dec_key   (window_dec_key),
    .window_tweak_key (window_tweak_key),
    .window_hash_key  (window_hash_key),
    .window_owner     (window_owner),
    .window_enable    (window_enable),
    .window_slot      (window_slot),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_slot         (cmd_slot),
    .cmd_data_key     (cmd_data_key),
    .cmd_dec_key      (cmd_dec_key),
    .cmd_tweak_key    (cmd_tweak_key),
    .cmd_hash_key     (cmd_hash_key),
    .cmd_owner        (cmd_owner),
    .cmd_enable       (cmd_enable),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .scrub_done       (scrub_done),
    .cpl_error_valid  (cpl_error_valid),
    .cpl_error_cause  (cpl_error_cause),
    .unexpected_valid (unexpected_valid)
  );

  // clocks with a random phase between them
  initial begin
    #($urandom_range(1, 2 * CORE_HALF));
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #($urandom_range(1, 2 * APB_HALF));
    forever #(APB_HALF) pclk = !pclk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // behavioural key table: scrub after reset, commands answered after a delay
  logic [31:0]  kt7 [128];
  int           scrub_count;
  int           responder_delay = 0;
  int           command_wait;
  logic         command_busy;
  int           command_closing;
  logic [1:0]   seen_op;
  logic [6:0]   seen_slot;
  logic [127:0] seen_data_key;
  logic [127:0] seen_dec_key;
  logic [127:0] seen_tweak_key;
  logic [63:0]  seen_hash_key;
  logic [11:0]  seen_owner;
  logic         seen_enable;
  int           commits_done = 0;
  int           commands_seen = 0;
  logic [127:0] last_data_key;
  logic [127:0] last_dec_key;
  logic [127:0] last_tweak_key;
  logic [63:0]  last_hash_key;

  always @(posedge core_clk) begin
    if (rst) begin
      scrub_done <= 1'b0;
      scrub_count = 0;
      cmd_done <= 1'b0;
      command_busy = 1'b0;
      command_closing = 0;
      for (int slot = 0; slot < 128; slot++) begin
        kt7[slot] = '0;
      end
    end else begin
      if (!scrub_done) begin
        scrub_count++;
        if (scrub_count == 128) begin
          scrub_done <= 1'b1;
        end
      end
      cmd_done <= 1'b0;
      // cmd_valid falls at the edge after the cmd_done cycle
      if (command_closing == 2) begin
        command_closing = 1;
      end else if (command_closing == 1) begin
        command_closing = 0;
        if (cmd_valid) begin
          fail("cmd_valid still high after cmd_done");
        end
      end else if (command_busy) begin
        if (!cmd_valid || cmd_op !== seen_op || cmd_slot !== seen_slot || cmd_data_key !== seen_data_key ||
            cmd_dec_key !== seen_dec_key || cmd_tweak_key !== seen_tweak_key ||
            cmd_hash_key !== seen_hash_key || cmd_owner !== seen_owner || cmd_enable !== seen_enable) begin
          fail("command changed before cmd_done");
        end
        if (command_wait == 0) begin
          if (seen_op == 2'd1 || seen_op == 2'd2) begin
            kt7[seen_slot] = {kt7[seen_slot][31:24] + 8'd1, 7'd0, seen_enable, 4'd0, seen_owner};
            commits_done++;
            last_data_key = seen_data_key;
            last_dec_key = seen_dec_key;
            last_tweak_key = seen_tweak_key;
            last_hash_key = seen_hash_key;
          end
          cmd_rdata <= kt7[seen_slot];
          cmd_done <= 1'b1;
          command_busy = 1'b0;
          command_closing = 2;
        end else begin
          command_wait--;
        end
      end else if (cmd_valid) begin
        if (!scrub_done) begin
          fail("command before the scrub ended");
        end
        commands_seen++;
        command_busy = 1'b1;
        command_wait = responder_delay > 0 ? responder_delay : $urandom_range(0, 20);
        seen_op = cmd_op;
        seen_slot = cmd_slot;
        seen_data_key = cmd_data_key;
        seen_dec_key = cmd_dec_key;
        seen_tweak_key = cmd_tweak_key;
        seen_hash_key = cmd_hash_key;
        seen_owner = cmd_owner;
        seen_enable = cmd_enable;
      end
    end
  end

  // error events and their reference counts
  int unsigned counts [7];

  task automatic clear_counts();
    for (int index = 0; index < 7; index++) begin
      counts[index] = 0;
    end
  endtask

  task automatic send_events(input int number, input int only_index);
    for (int event_number = 0; event_number < number; event_number++) begin
      int index;
      index = only_index >= 0 ? only_index : $urandom_range(0, 7);
      @(posedge core_clk);
      #1;
      // index 7 sends the unused causes 6 and 7, which count nowhere
      cpl_error_valid = index != 6;
      cpl_error_cause = index < 6 ? 3'(index) : 3'($urandom_range(6, 7));
      unexpected_valid = index == 6;
      if (index < 7 && counts[index] < 16'hFFFF) begin
        counts[index]++;
      end
    end
    @(posedge core_clk);
    #1;
    cpl_error_valid = 1'b0;
    unexpected_valid = 1'b0;
  endtask

  // APB master: one transfer, sampled before each rising edge
  logic [31:0] read_value;
  logic        read_error;
  int          wait_states;
  bit          aborted;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    aborted = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_value = apb_prdata;
        read_error = apb_pslverr;
        break;
      end
      wait_states++;
      if (wait_states > 2000) begin
        fail($sformatf("transfer to %h never answered", address));
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic want_error);
    transfer(1'b0, address, 32'h0);
    if (aborted) begin
      return;
    end
    if (read_value !== want || read_error !== want_error) begin
      fail($sformatf("read %h: %h err %b, want %h err %b", address, read_value, read_error, want, want_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    transfer(1'b1, address, data);
    if (aborted) begin
      return;
    end
    if (read_error !== want_error || read_value !== 32'h0) begin
      fail($sformatf("write %h: err %b data %h, want err %b", address, read_error, read_value, want_error));
    end
  endtask

  task automatic expect_one_wait(input string what);
    if (wait_states != 1) begin
      fail($sformatf("%s took %0d wait states", what, wait_states));
    end
  endtask

  // window contents as software wrote them
  logic [127:0] data_key;
  logic [127:0] dec_key;
  logic [127:0] tweak_key;
  logic [63:0]  hash_key;

  task automatic write_window();
    data_key = {$urandom, $urandom, $urandom, $urandom};
    dec_key = {$urandom, $urandom, $urandom, $urandom};
    tweak_key = {$urandom, $urandom, $urandom, $urandom};
    hash_key = {$urandom, $urandom};
    for (int index = 0; index < 4; index++) begin
      expect_write(12'h010 + 12'(4 * index), data_key[127 - 32 * index -: 32], 1'b0);
      if (index > 0) begin
        expect_one_wait("key window write");
      end
      expect_write(12'h020 + 12'(4 * index), dec_key[127 - 32 * index -: 32], 1'b0);
      expect_write(12'h030 + 12'(4 * index), tweak_key[127 - 32 * index -: 32], 1'b0);
    end
    expect_write(12'h040, hash_key[63:32], 1'b0);
    expect_write(12'h044, hash_key[31:0], 1'b0);
  endtask

  task automatic check_last_commit();
    if (last_data_key !== data_key || last_dec_key !== dec_key || last_tweak_key !== tweak_key ||
        last_hash_key !== hash_key) begin
      fail("commit carried keys other than the window's");
    end
  endtask

  task automatic read_counters();
    for (int index = 0; index < 7; index++) begin
      expect_read(12'h100 + 12'(4 * index), counts[index], 1'b0);
    end
  endtask

  task automatic wait_scrub();
    while (!scrub_done) begin
      @(posedge core_clk);
    end
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  int commits_before;
  int commits_aborted = 0;
  int commands_before;
  logic [31:0] info;

  initial begin
    // both resets at their minimum length, released apart
    clear_counts();
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge pclk);
    #($urandom_range(0, 3000));
    presetn = 1'b1;
    #($urandom_range(0, 3000));
    core_rst_n = 1'b1;
    @(posedge pclk);
    #1;

    // local registers answer at once, even during the scrub
    expect_read(12'h000, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    expect_read(12'h000, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    expect_one_wait("ID read");
    expect_read(12'h003, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    expect_one_wait("STATUS read");

    // a counter read in the scrub waits for its end
    expect_read(12'h100, 32'h0, 1'b0);
    if (!scrub_done) begin
      fail("core access answered before the scrub ended");
    end

    // key window: write-only, read as zero
    write_window();
    for (int address = 'h010; address < 'h048; address += 4) begin
      expect_read(12'(address), 32'h0, 1'b0);
      expect_one_wait("key read");
    end

    // slot selection
    expect_write(12'h048, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h048, 32'h0001_0FFF, 1'b0);
    expect_one_wait("SLOT_CONFIG read");
    expect_write(12'h04C, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h04C, 32'h0000_007F, 1'b0);
    expect_write(12'h048, 32'h0001_0ABC, 1'b0);
    expect_write(12'h04C, 32'd77, 1'b0);

    // commits and slot information
    expect_write(12'h080, 32'd1, 1'b0);
    if (wait_states < 3) begin
      fail("commit answered without the core side");
    end
    check_last_commit();
    expect_read(12'h084, 32'h0101_0ABC, 1'b0);
    expect_write(12'h048, 32'h0000_0123, 1'b0);
    expect_write(12'h080, 32'd2, 1'b0);
    expect_read(12'h084, 32'h0200_0123, 1'b0);
    expect_read(12'h080, 32'h0, 1'b0);

    // refused values and writes to read-only registers
    commands_before = commands_seen;
    expect_write(12'h080, 32'd0, 1'b1);
    expect_write(12'h080, 32'd3, 1'b1);
    expect_write(12'h080, 32'h1_0001, 1'b1);
    expect_write(12'h000, 32'd1, 1'b1);
    expect_write(12'h004, 32'd1, 1'b1);
    expect_write(12'h084, 32'd1, 1'b1);
    if (commands_seen != commands_before) begin
      fail("a refused write reached the key table");
    end
    expect_read(12'h000, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    expect_read(12'h084, 32'h0200_0123, 1'b0);

    // every other address is refused
    for (int address = 0; address < 4096; address += 4) begin
      logic mapped;
      mapped = address <= 'h004 || (address >= 'h010 && address <= 'h04C) ||
               address == 'h080 || address == 'h084 || (address >= 'h100 && address <= 'h118);
      if (!mapped) begin
        expect_read(12'(address), 32'h0, 1'b1);
        expect_one_wait("refused read");
        if (address % 64 == 8) begin
          expect_write(12'(address), 32'hFFFF_FFFF, 1'b1);
        end
      end
    end
    if (commands_seen != commands_before + 1) begin
      fail("refused accesses reached the key table");
    end

    // counters count, saturate and clear
    send_events(400, -1);
    read_counters();
    expect_write(12'h108, 32'h0, 1'b0);
    counts[2] = 0;
    read_counters();
    send_events(70000, 4);
    send_events(50, -1);
    read_counters();
    for (int index = 0; index < 7; index++) begin
      expect_write(12'h100 + 12'(4 * index), 32'h1234, 1'b0);
      counts[index] = 0;
    end
    read_counters();

    // APB reset in the middle of a commit that the core side has seen: the
    // commit is carried out, and the window waits for it
    responder_delay = 400;
    write_window();
    expect_write(12'h048, 32'h0001_0055, 1'b0);
    expect_write(12'h04C, 32'd9, 1'b0);
    commits_before = commits_done;
    fork
      transfer(1'b1, 12'h080, 32'd1);
      begin
        while (!cmd_valid) begin
          @(posedge core_clk);
        end
        apb_reset_pulse();
      end
    join
    if (!aborted) begin
      fail("commit finished through an APB reset");
    end
    expect_read(12'h004, 32'h1, 1'b0);
    expect_read(12'h048, 32'h0, 1'b0);
    expect_read(12'h04C, 32'h0, 1'b0);
    expect_write(12'h010, 32'hDEAD_BEEF, 1'b0);
    if (commits_done != commits_before + 1) begin
      fail("window written before the abandoned commit ended");
    end
    check_last_commit();
    data_key[127:96] = 32'hDEAD_BEEF;
    expect_read(12'h004, 32'h0, 1'b0);
    responder_delay = 0;
    expect_write(12'h04C, 32'd9, 1'b0);
    expect_read(12'h084, 32'h0101_0055, 1'b0);

    // APB reset during a counter read and during each cycle of a commit
    send_events(30, -1);
    fork
      expect_read(12'h114, 32'h0, 1'b0);
      apb_reset_pulse();
    join
    read_counters();
    for (int delay = 0; delay < 40; delay++) begin
      write_window();
      expect_write(12'h048, 32'h0001_0000 | 32'(delay), 1'b0);
      expect_write(12'h04C, 32'd30, 1'b0);
      info = 32'hx;
      commits_before = commits_done;
      commands_before = commands_seen;
      fork
        transfer(1'b1, 12'h080, 32'd1);
        begin
          repeat (1 + delay / 4) @(posedge pclk);
          #(1000 * (delay % 4) + 500);
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #1;
          presetn = 1'b1;
        end
      join
      // the commit happened exactly when the core side saw it
      expect_write(12'h04C, 32'd30, 1'b0);
      if (commits_done - commits_before != commands_seen - commands_before) begin
        fail("commit seen by the core side but not carried out");
      end
      commits_aborted += 1 - (commits_done - commits_before);
      transfer(1'b0, 12'h084, 32'h0);
      if (commits_done != commits_before && read_value[15:0] !== 16'(32'h0001_0000 | delay)) begin
        fail($sformatf("commit after an APB reset carried %h", read_value));
      end
    end

    // core reset in the middle of a commit: carried out after the scrub
    responder_delay = 200;
    write_window();
    expect_write(12'h048, 32'h0001_0777, 1'b0);
    expect_write(12'h04C, 32'd100, 1'b0);
    commits_before = commits_done;
    fork
      transfer(1'b1, 12'h080, 32'd1);
      begin
        while (!cmd_valid) begin
          @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);
        core_reset_pulse();
      end
    join
    responder_delay = 0;
    if (aborted || read_error) begin
      fail("commit across a core reset not answered");
    end
    if (commits_done != commits_before + 1) begin
      fail("commit across a core reset not carried out once");
    end
    check_last_commit();
    clear_counts();
    read_counters();
    expect_read(12'h084, 32'h0101_0777, 1'b0);

    // core reset while a slot read waits: answered from the scrubbed table
    send_events(10, -1);
    fork
      begin
        responder_delay = 300;
        expect_read(12'h084, 32'h0, 1'b0);
      end
      begin
        while (!cmd_valid) begin
          @(posedge core_clk);
        end
        core_reset_pulse();
      end
    join
    responder_delay = 0;
    clear_counts();
    if (!scrub_done) begin
      fail("slot read answered before the scrub");
    end
    core_reset_pulse();
    expect_read(12'h000, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    expect_one_wait("ID read after a core reset");
    expect_read(12'h10C, 32'h0, 1'b0);

    // APB access in the first cycle after an APB reset
    apb_reset_pulse();
    expect_read(12'h000, {16'h4D45, 8'h01, 8'(LANES)}, 1'b0);
    apb_reset_pulse();
    expect_write(12'h04C, 32'd3, 1'b0);
    expect_read(12'h04C, 32'd3, 1'b0);

    // a commit made while the core side is in reset and dropped by an APB
    // reset before the core reset ends is never carried out
    commands_before = commands_seen;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    fork
      transfer(1'b1, 12'h080, 32'd2);
      begin
        repeat (3) @(posedge pclk);
        apb_reset_pulse();
      end
    join
    if (!aborted) begin
      fail("commit finished while the core side was in reset");
    end
    repeat (2) @(posedge pclk);
    #1;
    core_rst_n = 1'b1;
    wait_scrub();
    repeat (20) @(posedge pclk);
    if (commands_seen != commands_before) begin
      fail("commit dropped by an APB reset reached the key table");
    end
    expect_read(12'h004, 32'h0, 1'b0);

    // both resets together
    fork
      apb_reset_pulse();
      core_reset_pulse();
    join
    expect_read(12'h048, 32'h0, 1'b0);
    expect_read(12'h084, 32'h0, 1'b0);
    read_counters();

    if (errors == 0) begin
      $display("apb_tb: finished at %0t ps", $time);
      $display("apb_tb: %0d commits carried out, %0d commands seen, %0d commits dropped by an APB reset",
               commits_done, commands_seen, commits_aborted);
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "apb_tb failed");
    end
  end

  initial begin
    #200ms;
    $display("FAIL: watchdog");
    $fatal(1, "apb_tb timed out");
  end

endmodule
