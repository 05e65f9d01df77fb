`timescale 1ns/1ps
`include "tb/mee_bench_pkg.sv"
`include "tb/mee_memory.sv"
`include "tb/mee_host.sv"
`include "tb/mee_apb.sv"

module mee_slice_tb;
  import mee_ref_pkg::*;
  import mee_bench_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_KEY_DATA = 12'h010;
  localparam logic [11:0] REG_KEY_DEC = 12'h020;
  localparam logic [11:0] REG_KEY_TWEAK = 12'h030;
  localparam logic [11:0] REG_KEY_HASH = 12'h040;
  localparam logic [11:0] REG_SLOT_CONFIG = 12'h048;
  localparam logic [11:0] REG_SLOT = 12'h04C;
  localparam logic [11:0] REG_COMMIT = 12'h080;
  localparam logic [11:0] REG_SLOT_INFO = 12'h084;
  localparam logic [11:0] REG_COUNTER = 12'h100;

  localparam int SOURCES = 4;
  localparam int DISABLED_SLOT = 5;
  localparam int SPARE_SLOT = 0;
  localparam int COMMIT_SLOT = 11;

  // minimum reset lengths, and the scrub of every slot's KT7 after a core reset
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SCRUB_CYCLES = 128;

  // sustained rate measure
  localparam int RATE_READS = 0;
  localparam int RATE_WRITES = 1;
  localparam int RATE_MIX = 2;
  localparam int RATE_BACKLOG = 32;
  localparam int RATE_HOLD = 144;
  localparam int RATE_REPEAT_MAX = 120;
  localparam int RATE_LINES_MAX = 3000;
  localparam int RATE_SETTLE = 1000;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [1:0]   host_req_opcode;
  logic [39:0]  host_req_addr;
  logic [11:0]  host_req_srcid;
  logic [15:0]  host_req_tag;
  logic         host_wdat_valid;
  logic         host_wdat_ready;
  logic [255:0] host_wdat_data;
  logic         host_wdat_last;
  logic         host_cpl_valid;
  logic         host_cpl_ready;
  logic [1:0]   host_cpl_opcode;
  logic [11:0]  host_cpl_srcid;
  logic [15:0]  host_cpl_tag;
  logic         host_cpl_poison;
  logic [255:0] host_cpl_data;
  logic         host_cpl_last;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [1:0]   mem_req_opcode;
  logic [39:0]  mem_req_addr;
  logic [11:0]  mem_req_srcid;
  logic [6:0]   mem_req_tag;
  logic         mem_wdat_valid;
  logic         mem_wdat_ready;
  logic [255:0] mem_wdat_data;
  logic         mem_wdat_last;
  logic [63:0]  mem_wdat_mac;
  logic         mem_cpl_valid;
  logic         mem_cpl_ready;
  logic [1:0]   mem_cpl_opcode;
  logic [6:0]   mem_cpl_tag;
  logic         mem_cpl_poison;
  logic [255:0] mem_cpl_data;
  logic         mem_cpl_last;
  logic [63:0]  mem_cpl_mac;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mee_slice dut (.*);

  mee_host u_host (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  mee_memory u_memory (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  mee_apb u_apb (.*);

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // run settings
  string  test = "workload";
  int     seed = 1;
  real    period_ns = 0.68;
  real    pclk_phase_ns;
  longint watchdog_cycles = 40000;
  int     lanes = 0;
  int     tag_count = 0;
  longint core_release_cycle = 0;
  realtime commit_span [int][longint];
  int     rate_lines_max = RATE_LINES_MAX;
  int     rate_settle = RATE_SETTLE;

  logic [11:0]  source_id [SOURCES] = '{12'h0A1, 12'h5C3, 12'hF00, 12'h123};
  int           source_slot [SOURCES][2] = '{'{3, 77}, '{17, 18}, '{42, 42}, '{100, 100}};
  logic [39:0]  written [SOURCES][$];
  logic [127:0] window_data_key;
  logic [127:0] window_tweak_key;
  logic [63:0]  window_hash_key;

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rate_lines=%d", rate_lines_max));
    void'($value$plusargs("rate_settle=%d", rate_settle));

    // the mixed case of the held-read run is the mask queue probe's draw of seed 3, which overflowed at four lanes
    if (test == "heldreads") begin
      seed = 3;
      void'($value$plusargs("held_seed=%d", seed));
    end

    // From a random state the reset synchronizers hold random values for two edges, so the slice's own assertions
    // are held off until the core reset has reached its logic.
    if (test == "resets") begin
      $assertoff;
    end

    void'($urandom(seed));
    pclk_phase_ns = real'($urandom_range(9999)) / 1000.0;
    core_clk = 1'b0;
    pclk = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        cycle++;
        core_clk = 1'b1;
        #(period_ns / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core_clk cycles", test, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // apb access helpers

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    u_apb.transfer(1, addr, data, rdata, error, aborted, waits);
    if (error || aborted) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, aborted %b", data, addr, error, aborted));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    u_apb.transfer(0, addr, '0, data, error, aborted, waits);
    if (error || aborted) begin
      fail($sformatf("APB read of %h: pslverr %b, aborted %b", addr, error, aborted));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
    end
  endtask

  task automatic write_window(logic [127:0] data_key, logic [127:0] tweak_key, logic [63:0] hash_key);
    logic [127:0] dec_key;
    dec_key = aes_round_key10(data_key);
    for (int word = 0; word < 4; word++) begin
      apb_write(REG_KEY_DATA + 12'(4 * word), data_key[127 - 32 * word -: 32]);
      apb_write(REG_KEY_DEC + 12'(4 * word), dec_key[127 - 32 * word -: 32]);
      apb_write(REG_KEY_TWEAK + 12'(4 * word), tweak_key[127 - 32 * word -: 32]);
    end
    apb_write(REG_KEY_HASH, hash_key[63:32]);
    apb_write(REG_KEY_HASH + 12'h4, hash_key[31:0]);
    window_data_key = data_key;
    window_tweak_key = tweak_key;
    window_hash_key = hash_key;
  endtask

  function automatic logic [31:0] slot_config(logic [11:0] owner, bit enable);
    return {15'h0, enable, 4'h0, owner};
  endfunction

  // commit 1 takes the window's keys, commit 2 only owner and enable
  task automatic commit_slot(int slot, logic [11:0] owner, bit enable, int mode);
    apb_write(REG_SLOT_CONFIG, slot_config(owner, enable));
    apb_write(REG_SLOT, 32'(slot));
    apb_write(REG_COMMIT, 32'(mode));
    if (mode == 1) begin
      set_slot(slot, window_data_key, window_tweak_key, window_hash_key, owner, enable);
    end else begin
      slot_owner[slot] = owner;
      slot_enable[slot] = enable;
    end
    slot_version[slot]++;
  endtask

  task automatic program_slot(int slot, logic [11:0] owner, bit enable);
    write_window({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom},
                 {$urandom, $urandom});
    commit_slot(slot, owner, enable, 1);
  endtask

  task automatic expect_slot_info(int slot, string what);
    apb_write(REG_SLOT, 32'(slot));
    apb_expect(REG_SLOT_INFO, {slot_version[slot], 7'h0, slot_enable[slot], 4'h0, slot_owner[slot]},
               $sformatf("%s: SLOT_INFO of slot %0d", what, slot));
  endtask

  task automatic check_counters(string what);
    logic [31:0] seen [7];
    string text;
    bit wrong;
    wrong = 0;
    text = "";
    for (int index = 0; index < 7; index++) begin
      apb_read(REG_COUNTER + 12'(4 * index), seen[index]);
      wrong |= seen[index] !== 32'(expected_count[index]);
      text = {text, $sformatf(" %0d/%0d", seen[index], expected_count[index])};
    end
    if (wrong) begin
      fail($sformatf("%s: error counters (read/expected, opcode to unexpected):%s", what, text));
    end
  endtask

  task automatic clear_counters();
    for (int index = 0; index < 7; index++) begin
      apb_write(REG_COUNTER + 12'(4 * index), 32'($urandom));
      expected_count[index] = 0;
    end
  endtask

  // requests

  function automatic logic [39:0] line_address(int slot, logic [11:0] key);
    return {7'(slot), 21'($urandom), key};
  endfunction

  function automatic request_t make_request(logic [1:0] opcode, logic [39:0] addr, logic [11:0] srcid);
    request_t request;
    tag_count++;
    request.opcode = opcode;
    request.addr = addr;
    request.srcid = srcid;
    request.tag = {4'(epoch), 12'(tag_count)};
    request.data = random_line();
    request.inject = INJECT_NONE;
    request.offer_cycle = 0;
    request.wrong_last = 0;
    request.data_cycle = 0;
    request.data_gap = -1;
    request.write_index = -1;
    return request;
  endfunction

  function automatic void send(logic [1:0] opcode, logic [39:0] addr, logic [11:0] srcid, int inject = INJECT_NONE);
    request_t request;
    request = make_request(opcode, addr, srcid);
    request.inject = inject;
    u_host.send(request);
  endfunction

  function automatic void random_traffic(int count, int read_percent, int reuse_percent);
    for (int index = 0; index < count; index++) begin
      int source;
      int slot;
      logic [39:0] addr;
      bit read;
      source = $urandom_range(SOURCES - 1);
      slot = source_slot[source][$urandom_range(1)];
      read = $urandom_range(99) < read_percent;
      if (written[source].size() > 0 && $urandom_range(99) < reuse_percent) begin
        addr = written[source][$urandom_range(written[source].size() - 1)];
      end else begin
        addr = line_address(slot, 12'($urandom));
      end
      if (!read) begin
        written[source].push_back(addr);
        if (written[source].size() > 48) begin
          void'(written[source].pop_front());
        end
      end
      send(read ? 2'b00 : 2'b01, addr, source_id[source]);
    end
  endfunction

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while (pending_completions() > 0 || !u_host.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d completions still outstanding after %0d cycles", what, pending_completions(), limit));
        return;
      end
    end
    if (pending_memory_ops() > 0) begin
      fail($sformatf("%s: %0d memory requests of accepted accesses were never sent", what, pending_memory_ops()));
    end
  endtask

  function automatic void note(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // resets

  task automatic core_reset_pulse(int length);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    core_rst_n = 1'b0;
    core_reset();
    repeat (length) @(posedge core_clk);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    core_rst_n = 1'b1;
    core_release_cycle = cycle + 1;
  endtask

  task automatic apb_reset_pulse(int length);
    presetn = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge pclk);
      u_apb.offer_in_reset(edge_count);
    end
    #(real'($urandom_range(8000, 500)) / 1000.0);
    u_apb.withdraw();
    presetn = 1'b1;
  endtask

  // host ready must rise within 140 cycles of the release
  task automatic wait_host_ready(string what);
    int waited;
    waited = 0;
    while (!(host_req_ready === 1'b1 && host_wdat_ready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s: host ready did not rise after core reset", what));
        return;
      end
    end
    cycles(1);
    if (u_host.req_ready_after_reset - core_release_cycle > 140 || u_host.wdat_ready_after_reset - core_release_cycle > 140) begin
      fail($sformatf("%s: host_req_ready rose %0d and host_wdat_ready %0d cycles after the core reset was released (limit 140)",
                     what, u_host.req_ready_after_reset - core_release_cycle,
                     u_host.wdat_ready_after_reset - core_release_cycle));
    end
  endtask

  task automatic start_run(bit program_slots);
    logic [31:0] id;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(period_ns * 0.37);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
      end
      begin
        repeat (5) @(posedge pclk);
        #1.3;
        presetn = 1'b1;
      end
    join
    core_reset();
    wait_host_ready("start");
    u_host.checks_on = 1;
    u_memory.checks_on = 1;
    u_apb.checks_on = 1;
    apb_read(REG_ID, id);
    if (id[31:8] !== 24'h4D4501) begin
      fail($sformatf("ID register reads %h, expected 4D4501xx", id));
    end
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("ID register gives %0d lanes, outside 2 to 5", lanes));
    end
    if (program_slots) begin
      program_sources();
    end
  endtask

  task automatic program_sources();
    for (int source = 0; source < SOURCES; source++) begin
      program_slot(source_slot[source][0], source_id[source], 1);
      if (source_slot[source][1] != source_slot[source][0]) begin
        program_slot(source_slot[source][1], source_id[source], 1);
      end
    end
    commit_slot(DISABLED_SLOT, source_id[1], 0, 2);
  endtask

  task automatic end_run();
    drain(20000, "end of run");
    check_counters("end of run");
    $display("completion waits: %0d checked, at most %0d completions of other entries after ready (limit %0d), at most %0d between successive completions of a source",
             u_host.ahead_checked, u_host.largest_ahead, COMPLETIONS_AHEAD_MAX, u_host.largest_between);
    if (failures == 0) begin
      $display("run %s, seed %0d: %0d requests, %0d lines completed, %0d cycles", test, seed, u_host.requests_taken,
               lines_completed, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  endtask

  // beat gaps

  function automatic void set_gaps(int percent, int shortest, int longest);
    u_memory.gap_percent = percent;
    u_memory.gap_min = shortest;
    u_memory.gap_max = longest;
    u_host.wdat_gap_percent = percent;
    u_host.wdat_gap_min = shortest;
    u_host.wdat_gap_max = longest;
  endfunction

  // a gap knob that leaves both beats back to back would pass every check unseen
  function automatic void expect_gaps(string what);
    $display("%s: %0d read answers with a gap between beats (%0d of 30 cycles or more, longest %0d), %0d write lines with a gap (%0d of 30 cycles or more)",
             what, u_memory.gaps_made, u_memory.long_gaps, u_memory.largest_gap, u_host.wdat_gaps_made,
             u_host.wdat_long_gaps);
    if (u_memory.long_gaps == 0 || u_host.wdat_long_gaps == 0) begin
      fail($sformatf("%s: no gap of 30 cycles or more between the beats of a read answer (%0d) or of host write data (%0d)",
                     what, u_memory.long_gaps, u_host.wdat_long_gaps));
    end
  endfunction

  task automatic gap_read(int gap, int inject, logic [39:0] addr, int source);
    u_memory.beat_gap[addr] = gap;
    send(2'b00, addr, source_id[source], inject);
    drain(3000, $sformatf("read with a gap of %0d cycles", gap));
    u_memory.beat_gap.delete(addr);
    if (u_memory.last_gap != gap) begin
      fail($sformatf("read of line %h: memory held its last beat %0d cycles, %0d intended", addr, u_memory.last_gap,
                     gap));
    end
  endtask

  task automatic gap_write(int gap, logic [39:0] addr, int source);
    request_t request;
    request = make_request(2'b01, addr, source_id[source]);
    request.data_gap = gap;
    u_host.send(request);
    drain(3000, $sformatf("write with a gap of %0d cycles", gap));
  endtask

  task automatic run_beatgap();
    logic [39:0] addr;
    int gaps [4];
    watchdog_cycles = 40000;
    start_run(1);
    gaps = '{20, 30, 60, 100};

    note("a good line whose last read beat memory holds back 60 cycles");
    gap_read(60, INJECT_NONE, line_address(source_slot[0][0], 12'($urandom)), 0);

    note("good lines with the last beat held 20, 30 and 100 cycles, and with none");
    gap_read(20, INJECT_NONE, line_address(source_slot[1][0], 12'($urandom)), 1);
    gap_read(30, INJECT_NONE, line_address(source_slot[2][0], 12'($urandom)), 2);
    gap_read(100, INJECT_NONE, line_address(source_slot[3][0], 12'($urandom)), 3);
    gap_read(0, INJECT_NONE, line_address(source_slot[0][1], 12'($urandom)), 0);

    note("a changed MAC or changed data, with the last beat held, fails the check");
    foreach (gaps[index]) begin
      gap_read(gaps[index], INJECT_MAC, line_address(source_slot[index][0], 12'($urandom)), index);
    end
    gap_read(60, INJECT_DATA, line_address(source_slot[1][1], 12'($urandom)), 1);
    gap_read(100, INJECT_DATA, line_address(source_slot[2][1], 12'($urandom)), 2);
    check_counters("lines with a held last beat");

    note("host write data with a gap between its beats, read back with and without a gap");
    foreach (gaps[index]) begin
      addr = line_address(source_slot[index][1], 12'($urandom));
      gap_write(gaps[index], addr, index);
      gap_read(gaps[index], INJECT_NONE, addr, index);
      gap_read(0, INJECT_NONE, addr, index);
    end

    note("mixed traffic with gaps of 1 to 100 cycles on half of the lines");
    set_gaps(50, 1, 100);
    random_traffic(160, 50, 30);
    drain(20000, "mixed traffic with beat gaps");
    set_gaps(0, 1, 100);
    expect_gaps("beatgap");
    end_run();
  endtask

  // workload

  // Each kind of traffic is a fixed pattern of sources, slots and kinds with a fixed memory latency, so the slice
  // settles into a state that repeats. Over whole repeats the completions give the rate exactly, with no noise of
  // the completion channel in it.
  function automatic void rate_traffic(int kind, int start, int count);
    for (int index = start; index < start + count; index++) begin
      int source;
      bit write;
      source = index % SOURCES;
      write = kind == RATE_WRITES || (kind == RATE_MIX && index % 2 == 1);
      send(write ? 2'b01 : 2'b00, {7'(source_slot[source][index / SOURCES % 2]), 21'(kind + 1), 12'(index)},
           source_id[source]);
    end
  endfunction

  // The shortest repeat of the completion times that holds over the last RATE_HOLD lines or more: every line
  // completes exactly span cycles after the line lines before it.
  function automatic bit find_repeat(int first, output int lines, output longint span, output int onset);
    int last;
    last = u_host.done_cycles.size() - 1;
    for (int repeat_lines = 1; repeat_lines <= RATE_REPEAT_MAX; repeat_lines++) begin
      int hold;
      bit steady;
      longint cycles_between;
      hold = 2 * repeat_lines > RATE_HOLD ? 2 * repeat_lines : RATE_HOLD;
      if (last - first < hold + repeat_lines) begin
        continue;
      end
      cycles_between = u_host.done_cycles[last] - u_host.done_cycles[last - repeat_lines];
      steady = 1;
      for (int index = last - repeat_lines; index > last - repeat_lines - hold; index--) begin
        if (u_host.done_cycles[index + repeat_lines] - u_host.done_cycles[index] != cycles_between) begin
          steady = 0;
          break;
        end
      end
      if (steady) begin
        onset = last - repeat_lines - hold + 1;
        while (onset > first &&
               u_host.done_cycles[onset - 1 + repeat_lines] - u_host.done_cycles[onset - 1] == cycles_between) begin
          onset--;
        end
        lines = repeat_lines;
        span = cycles_between;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic real mean_completion(int from, int to);
    real sum;
    sum = 0.0;
    for (int index = from; index <= to; index++) begin
      sum += real'(u_host.done_cycles[index]);
    end
    return sum / real'(to - from + 1);
  endfunction

  function automatic real completion_slope(int from, int to);
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;
    mean_index = real'(from + to) / 2.0;
    mean_cycle = mean_completion(from, to);
    covariance = 0.0;
    variance = 0.0;
    for (int index = from; index <= to; index++) begin
      covariance += (real'(index) - mean_index) * (real'(u_host.done_cycles[index]) - mean_cycle);
      variance += (real'(index) - mean_index) * (real'(index) - mean_index);
    end
    return covariance / variance;
  endfunction

  // Standard error of the slope, from the scatter of the completions about the fitted line, and the most that
  // completion noise of the largest deviation seen could move the slope in the worst arrangement.
  function automatic void slope_noise(int from, int to, real slope, output real standard_error,
                                      output real worst_shift, output real largest_deviation);
    real mean_index;
    real mean_cycle;
    real squares;
    real variance;
    real weights;
    mean_index = real'(from + to) / 2.0;
    mean_cycle = mean_completion(from, to);
    squares = 0.0;
    variance = 0.0;
    weights = 0.0;
    largest_deviation = 0.0;
    for (int index = from; index <= to; index++) begin
      real deviation;
      deviation = real'(u_host.done_cycles[index]) - mean_cycle - slope * (real'(index) - mean_index);
      squares += deviation * deviation;
      variance += (real'(index) - mean_index) * (real'(index) - mean_index);
      weights += real'(index) > mean_index ? real'(index) - mean_index : mean_index - real'(index);
      largest_deviation = deviation > largest_deviation ? deviation :
                          -deviation > largest_deviation ? -deviation : largest_deviation;
    end
    standard_error = $sqrt(squares / real'(to - from - 1) / variance);
    worst_shift = largest_deviation * weights / variance;
  endfunction

  // Lines are offered until their completion times repeat, or up to rate_lines_max, and only then does the
  // stream stop, so every completion used was made while the lanes had work waiting.
  task automatic measure_rate(int kind, output real line_cycles, output int from, output int to);
    string name;
    string profile;
    int first;
    int queued;
    int checked;
    bit found;
    int lines;
    longint span;
    int onset;
    real limit;
    name = kind == RATE_READS ? "reads alone" : kind == RATE_WRITES ? "writes alone" : "reads and writes mixed";
    limit = 50.0 / real'(lanes);
    drain(3000, $sformatf("before %s", name));
    first = u_host.done_cycles.size();
    queued = 0;
    checked = first;
    found = 0;
    while (!found && queued < rate_lines_max) begin
      if (u_host.requests.size() < RATE_BACKLOG) begin
        rate_traffic(kind, queued, RATE_BACKLOG);
        queued += RATE_BACKLOG;
      end
      @(posedge core_clk);
      if (u_host.done_cycles.size() >= checked + 16) begin
        checked = u_host.done_cycles.size();
        found = find_repeat(first, lines, span, onset);
      end
    end
    to = u_host.done_cycles.size() - 1;
    drain(20000, name);
    if (found) begin
      from = onset;
      line_cycles = real'(span) / real'(lines);
      $display("rate, %s: completions %0d to %0d repeat every %0d lines in %0d cycles: %0.4f cycles a line, exact (limit %0.4f); least-squares slope over them %0.4f",
               name, from - first, to - first, lines, span, line_cycles, limit, completion_slope(from, to));
      if (span * lanes > 50 * lines) begin
        fail($sformatf("sustained rate, %s: %0d lines in %0d cycles, %0.4f cycles a line, slower than 50 / %0d lanes",
                       name, lines, span, line_cycles, lanes));
      end
    end else begin
      int middle;
      real early;
      real late;
      real error_all;
      real error_early;
      real error_late;
      real shift;
      real deviation;
      real resolution;
      real drift_bound;

      // the stretch before from is left out while the tracker, the tweak file and the tag unit's queue fill
      from = first + rate_settle;
      middle = (from + to) / 2;
      line_cycles = completion_slope(from, to);
      early = completion_slope(from, middle);
      slope_noise(from, middle, early, error_early, shift, deviation);
      late = completion_slope(middle, to);
      slope_noise(middle, to, late, error_late, shift, deviation);
      slope_noise(from, to, line_cycles, error_all, shift, deviation);
      resolution = 3.0 * error_all;
      drift_bound = 3.0 * $sqrt(error_early * error_early + error_late * error_late);
      profile = "";
      for (int part = 0; part < 8; part++) begin
        profile = {profile, $sformatf(" %0.4f", completion_slope(first + (to - first) * part / 8,
                                                                first + (to - first) * (part + 1) / 8))};
      end
      $display("rate, %s: no repeat over %0d lines; least-squares slope over completions %0d to %0d: %0.4f cycles a line, standard error %0.4f, resolution %0.4f (limit %0.4f); halves %0.4f and %0.4f (standard errors %0.4f and %0.4f, bound %0.4f); largest deviation %0.1f cycles; slopes over eighths of the whole stream:%s",
               name, queued, from - first, to - first, line_cycles, error_all, resolution, limit, early, late,
               error_early, error_late, drift_bound, deviation, profile);
      if (line_cycles > limit + resolution) begin
        fail($sformatf("sustained rate, %s: slope %0.4f cycles a line, slower than 50 / %0d lanes by more than the resolution %0.4f",
                       name, line_cycles, lanes, resolution));
      end
      if (early - late > drift_bound || late - early > drift_bound) begin
        fail($sformatf("sustained rate, %s: no steady state in %0d lines, slopes %0.4f and %0.4f cycles a line over the two halves (bound %0.4f)",
                       name, queued, early, late, drift_bound));
      end
    end
  endtask

  task automatic run_workload();
    real line_cycles [3];
    real worst;
    int from [3];
    int to [3];
    watchdog_cycles = 30000 + 3 * longint'(rate_lines_max + 2 * RATE_BACKLOG) * 25;
    start_run(1);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.oldest_first = 1;
    worst = 0.0;
    for (int kind = RATE_READS; kind <= RATE_MIX; kind++) begin
      measure_rate(kind, line_cycles[kind], from[kind], to[kind]);
      worst = line_cycles[kind] > worst ? line_cycles[kind] : worst;
    end
    u_memory.oldest_first = 0;
    $display("FIGURE line_cycles %0.4f", worst);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE busy_start_ns %0.1f", u_host.done_times[from[RATE_MIX]]);
    $display("FIGURE busy_end_ns %0.1f", u_host.done_times[to[RATE_MIX]]);

    note("random traffic with beat gaps on the memory completion and host write-data channels");
    u_memory.latency_min = 4;
    u_memory.latency_max = 24;
    set_gaps(25, 1, 100);
    random_traffic(100, 50, 10);
    drain(20000, "workload with beat gaps");
    set_gaps(0, 1, 100);
    expect_gaps("workload");
    end_run();
  endtask

  // latency

  // Both stamps are transfer edges: the edge at which memory's last beat is taken and the edge at which the first
  // completion beat is taken. Memory sends the two beats back to back, which leaves the least time between the
  // last beat and the plaintext.
  task automatic run_latency();
    int worst;
    int latency;
    watchdog_cycles = 20000;
    start_run(1);
    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    worst = 0;
    for (int sample = 0; sample < 8; sample++) begin
      int source;
      logic [39:0] addr;
      source = sample % SOURCES;
      addr = line_address(source_slot[source][sample / SOURCES], 12'($urandom));
      if (sample % 2 == 1) begin
        send(2'b01, addr, source_id[source]);
        drain(2000, "latency write");
        cycles(60);
      end
      send(2'b00, addr, source_id[source]);
      drain(2000, "latency read");
      latency = int'(u_host.read_first_beat_cycle - u_memory.last_read_cycle);
      $display("read of line %h: last memory beat taken at cycle %0d (%0d cycles after the first), first completion beat taken at %0d: %0d cycles",
               addr, u_memory.last_read_cycle, u_memory.last_gap + 1, u_host.read_first_beat_cycle, latency);
      if (u_memory.last_gap != 0) begin
        fail($sformatf("read of line %h: the memory beats were not back to back (%0d idle cycles between them)", addr,
                       u_memory.last_gap));
      end
      if (u_host.read_first_beat_cycle <= u_memory.last_read_cycle) begin
        fail($sformatf("read of line %h: no completion beat after its last memory beat", addr));
      end else if (latency > 51) begin
        fail($sformatf("read of line %h: first completion beat taken %0d cycles after the last memory beat (limit 51)",
                       addr, latency));
      end
      if (latency > worst) begin
        worst = latency;
      end
      cycles(60);
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    end_run();
  endtask

  // order

  task automatic wait_for(string what, int limit, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: waited %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_cpl_valid(string what);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: no completion offered", what));
        return;
      end
    end while (host_cpl_valid !== 1'b1);
  endtask

  task automatic run_order();
    logic [39:0] line [4];
    logic [11:0] key;
    watchdog_cycles = 90000;
    start_run(1);

    note("reads A, B, C of one source, memory answers C and B first");
    for (int variant = 0; variant < 3; variant++) begin
      u_memory.hold_reads = 1;
      u_memory.hold_writes = 1;
      u_memory.newest_first = 1;
      for (int index = 0; index < 3; index++) begin
        line[index] = line_address(source_slot[0][index % 2], 12'($urandom));
        send(variant == 2 && index == 1 ? 2'b01 : 2'b00, line[index], source_id[0]);
      end
      if (variant == 1) begin
        send(2'b00, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
      end
      wait_for("three reads at memory", 3000, u_memory.reads_outstanding, variant == 1 ? 4 : variant == 2 ? 2 : 3);
      if (variant == 2) begin
        wait_for("write at memory", 3000, u_memory.writes_outstanding, 1);
      end
      cycles(20);
      u_memory.hold_reads = 0;
      u_memory.hold_writes = 0;
      drain(3000, "reads answered newest first");
      u_memory.newest_first = 0;
    end

    note("write then read, and read then write, of one line, with a slow memory");
    u_memory.latency_min = 30;
    u_memory.latency_max = 90;
    for (int round = 0; round < 6; round++) begin
      int source;
      source = round % SOURCES;
      line[0] = line_address(source_slot[source][round % 2], 12'($urandom));
      send(2'b01, line[0], source_id[source]);
      send(2'b00, line[0], source_id[source]);
      send(2'b01, line[0], source_id[source]);
      send(2'b01, line[0], source_id[source]);
      send(2'b00, line[0], source_id[source]);
      send(2'b00, line[0], source_id[(source + 1) % SOURCES]);
      send(2'b00, line[0], source_id[source]);
    end
    drain(8000, "same line in one source");

    note("two sources on one line key, different lines, serialized in request order");
    key = 12'($urandom);
    for (int round = 0; round < 3; round++) begin
      for (int source = 0; source < SOURCES; source++) begin
        line[source] = round == 0 ? line_address(source_slot[source][0], key) : line[source];
        send(2'((source + round) % 2), line[source], source_id[source]);
      end
    end
    u_memory.newest_first = 1;
    drain(8000, "one line key, four sources");
    u_memory.newest_first = 0;
    u_memory.latency_min = 4;
    u_memory.latency_max = 24;

    note("a line written by one owner and read after the slot moved to another");
    line[0] = line_address(source_slot[0][1], 12'($urandom));
    send(2'b01, line[0], source_id[0]);
    drain(2000, "write before the owner change");
    commit_slot(source_slot[0][1], source_id[2], 1, 2);
    send(2'b00, line[0], source_id[2]);
    send(2'b00, line[0], source_id[0]);
    send(2'b01, line_address(source_slot[0][1], 12'($urandom)), source_id[2]);
    drain(2000, "after the owner change");
    commit_slot(source_slot[0][1], source_id[0], 1, 2);
    send(2'b00, line[0], source_id[0]);
    drain(2000, "owner restored");

    note("a completion freeing an entry in the cycle a request of its source is taken");
    for (int offset = -3; offset <= 5; offset++) begin
      request_t request;
      longint seen;
      u_host.cpl_hold_until = cycle + 100000;
      send(2'b00, line_address(source_slot[3][0], 12'($urandom)), source_id[3]);
      wait_cpl_valid("completion held for the free and allocate case");
      seen = cycle;
      u_host.cpl_hold_until = seen + 2;
      request = make_request(offset % 2 == 0 ? 2'b00 : 2'b01, line_address(source_slot[3][0], 12'($urandom)),
                             source_id[3]);
      request.offer_cycle = seen + 3 + offset;
      u_host.send(request);
      send(2'b00, line_address(source_slot[3][0], 12'($urandom)), source_id[3]);
      send(2'b00, line_address(source_slot[3][0], 12'($urandom)), source_id[3]);
      drain(3000, $sformatf("free and allocate, offset %0d", offset));
    end

    note("three reads of one source, each taken as the previous one frees");
    u_host.cpl_ready_percent = 50;
    for (int round = 0; round < 24; round++) begin
      send(2'b00, line_address(source_slot[round % SOURCES][0], 12'($urandom)), source_id[round % SOURCES]);
      send(2'b00, line_address(source_slot[round % SOURCES][1], 12'($urandom)), source_id[round % SOURCES]);
      send(2'b01, line_address(source_slot[round % SOURCES][0], 12'($urandom)), source_id[round % SOURCES]);
    end
    drain(8000, "three per source");
    u_host.cpl_ready_percent = 100;

    note("write data with the wrong host_wdat_last is taken as the expected beat");
    for (int round = 0; round < 4; round++) begin
      request_t request;
      line[round] = line_address(source_slot[round][0], 12'($urandom));
      request = make_request(2'b01, line[round], source_id[round]);
      request.wrong_last = 1;
      u_host.send(request);
      send(2'b00, line[round], source_id[round]);
    end
    drain(3000, "wrong last flag");

    run_scenarios();

    note("pairs on one line over every entry, the first of each pair held at memory");
    line_pairs(0, 0, 0);
    line_pairs(1, 0, 0);
    line_pairs(0, 0, 1);
    line_pairs(0, 1, 0);
    line_pairs(0, 1, 1);
    note("chains on a few line keys over every entry, held at memory and answered in any order");
    line_chains(8);
    line_chains(5);

    note("mixed traffic with memory answering newest first");
    u_memory.newest_first = 1;
    random_traffic(120, 50, 40);
    drain(12000, "mixed order traffic");
    u_memory.newest_first = 0;
    end_run();
  endtask

  // Each pair is two requests to one line, the first held at memory. An idle slice gives out its entries lowest
  // first, so leaders and followers take alternate entries, and a filler request shifts them by one. Memory
  // answers newest first, so most followers wait while other accesses finish.
  task automatic line_pairs(int filler, bit first_write, bit second_write);
    int pairs;
    int writes;
    int source;
    logic [11:0] key;
    logic [39:0] x;
    drain(3000, "before the line pairs");
    pairs = first_write == second_write ? 32 - filler : 64 - filler;
    key = 12'($urandom);
    u_memory.hold_reads = 1;
    u_memory.hold_writes = 1;
    u_memory.newest_first = 1;
    for (int index = 0; index < filler; index++) begin
      source = index % SOURCES;
      send({1'b0, first_write}, line_address(source_slot[source][0], key + 12'(128 + index)), source_id[source]);
    end
    for (int index = 0; index < pairs; index++) begin
      source = index % SOURCES;
      x = line_address(source_slot[source][index / SOURCES % 2], key + 12'(index));
      send({1'b0, first_write}, x, source_id[source]);
      send({1'b0, second_write}, x, source_id[source]);
    end
    wait_requests_taken("line pairs");

    // every write is encrypted before the release, so that a follower let go too early reaches memory at once
    writes = (first_write ? pairs + filler : 0) + (second_write ? pairs : 0);
    cycles(40 + writes * 50 / lanes);
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    drain(8000, $sformatf("line pairs %s then %s, %0d filler", first_write ? "write" : "read",
                          second_write ? "write" : "read", filler));
    u_memory.newest_first = 0;
  endtask

  // 64 reads and 64 writes in random order on a few line keys fill the tracker while memory holds them, so that
  // every entry waits in a chain, and then memory answers in random order
  task automatic line_chains(int keys);
    int reads;
    int writes;
    int source;
    int key;
    bit write;
    logic [11:0] base;
    logic [39:0] line [8][SOURCES];
    drain(3000, "before the line chains");
    base = 12'($urandom);
    for (int index = 0; index < keys; index++) begin
      for (int owner = 0; owner < SOURCES; owner++) begin
        line[index][owner] = line_address(source_slot[owner][index % 2], base + 12'(index));
      end
    end
    u_memory.hold_reads = 1;
    u_memory.hold_writes = 1;
    reads = 0;
    writes = 0;
    while (reads + writes < 128) begin
      write = reads == 64 ? 1 : writes == 64 ? 0 : 1'($urandom);
      source = $urandom_range(SOURCES - 1);
      key = $urandom_range(keys - 1);
      send({1'b0, write}, line[key][source], source_id[source]);
      if (write) begin
        writes++;
      end else begin
        reads++;
      end
    end
    wait_requests_taken("line chains");
    cycles(40);
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    drain(12000, $sformatf("line chains on %0d keys", keys));
  endtask

  // counterexamples of the ordering models, one directed case each

  task automatic wait_requests_taken(string what);
    int waited;
    waited = 0;
    while (u_host.requests.size() > 0 || u_host.offering) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: requests not taken", what));
        return;
      end
    end
  endtask

  task automatic scenario_stale_write_in_line_chain();
    int slot;
    int first;
    logic [39:0] x;
    slot = source_slot[1][1];
    for (int delay = 0; delay < 3; delay++) begin
      x = line_address(slot, 12'($urandom));
      u_memory.hold_reads = 1;
      u_memory.hold_writes = 1;
      send(2'b00, x, source_id[1]);
      send(2'b01, x, source_id[1]);
      send(2'b01, x, source_id[1]);
      wait_requests_taken("line chain");
      first = serial - 2;
      wait_for("read of the chain at memory", 3000, u_memory.reads_outstanding, 1);
      cycles(15 * delay);
      rewrite_in_flight(slot);
      make_stale(first);
      commit_slot(slot, source_id[1], 1, 2);
      u_memory.hold_reads = 0;
      u_memory.hold_writes = 0;
      drain(3000, "stale write in a line chain");
      settle_unsure();
    end
  endtask

  task automatic scenario_write_then_read_same_line();
    logic [39:0] x;
    u_memory.reads_first = 1;
    for (int round = 0; round < 3; round++) begin
      x = line_address(source_slot[3][0], 12'($urandom));
      send(2'b01, x, source_id[3]);
      send(2'b00, x, source_id[3]);
    end
    drain(3000, "write then read of one line");
    u_memory.reads_first = 0;
  endtask

  task automatic scenario_read_then_write_same_line();
    logic [39:0] x;
    x = line_address(source_slot[1][0], 12'($urandom));
    u_memory.extra_latency[x] = 40;
    send(2'b00, x, source_id[1]);
    send(2'b01, x, source_id[1]);
    send(2'b00, x, source_id[1]);
    drain(3000, "read then write of one line");
    u_memory.extra_latency.delete(x);
  endtask

  // the owner check refuses the second source, so the owner reads the line twice around it
  task automatic scenario_reads_same_line_two_sources();
    logic [39:0] x;
    x = line_address(source_slot[0][0], 12'($urandom));
    u_memory.hold_reads = 1;
    u_memory.newest_first = 1;
    send(2'b00, x, source_id[0]);
    send(2'b00, x, source_id[1]);
    send(2'b00, x, source_id[0]);
    wait_for("first read at memory", 3000, u_memory.reads_outstanding, 1);
    cycles(30);
    u_memory.hold_reads = 0;
    drain(3000, "reads of one line from two sources");
    u_memory.newest_first = 0;
  endtask

  task automatic scenario_false_line_match();
    logic [11:0] key;
    logic [39:0] x;
    logic [39:0] z;
    key = 12'($urandom);
    x = line_address(source_slot[0][0], key);
    z = line_address(source_slot[0][1], key);
    u_memory.extra_latency[x] = 60;
    send(2'b01, z, source_id[0]);
    drain(2000, "line Z written");
    send(2'b01, x, source_id[0]);
    send(2'b00, z, source_id[0]);
    drain(3000, "false line match");
    u_memory.extra_latency.delete(x);
  endtask

  task automatic scenario_out_of_order_lines();
    u_memory.hold_reads = 1;
    u_memory.newest_first = 1;
    send(2'b00, line_address(source_slot[0][0], 12'($urandom)), source_id[0]);
    send(2'b00, line_address(source_slot[0][1], 12'($urandom)), source_id[0]);
    wait_for("two reads at memory", 3000, u_memory.reads_outstanding, 2);
    cycles(10);
    u_memory.hold_reads = 0;
    drain(3000, "lines answered out of order");
    u_memory.newest_first = 0;
  endtask

  task automatic scenario_refused_write_then_refused_read();
    request_t request;
    request = make_request(2'b01, line_address(DISABLED_SLOT, 12'($urandom)), source_id[1]);
    request.data_cycle = cycle + 50;
    u_host.send(request);
    send(2'b00, line_address(DISABLED_SLOT, 12'($urandom)), source_id[1]);
    drain(3000, "refused write then refused read");
  endtask

  task automatic scenario_free_and_allocate_same_cycle();
    for (int offset = -3; offset <= 4; offset++) begin
      request_t request;
      longint seen;
      u_host.cpl_hold_until = cycle + 100000;
      send(2'b00, line_address(DISABLED_SLOT, 12'($urandom)), source_id[1]);
      wait_cpl_valid("refused read held at the host");
      seen = cycle;
      u_host.cpl_hold_until = seen + 2;
      request = make_request(2'b01, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
      request.offer_cycle = seen + 3 + offset;
      u_host.send(request);
      drain(3000, $sformatf("free and allocate, offset %0d", offset));
    end
  endtask

  task automatic scenario_drop_and_allocate_same_cycle();
    int slot;
    logic [39:0] x;
    slot = source_slot[1][1];
    for (int offset = 0; offset <= 6; offset++) begin
      request_t request;
      x = line_address(slot, 12'($urandom));
      send(2'b01, x, source_id[1]);
      drain(2000, "line written before the dropped write");
      u_host.wdat_hold = 1;
      send(2'b01, x, source_id[1]);
      wait_requests_taken("write to be dropped");
      rewrite_in_flight(slot);
      make_stale(serial);
      commit_slot(slot, source_id[1], 1, 2);
      request = make_request(2'b00, x, source_id[1]);
      request.offer_cycle = cycle + offset;
      u_host.send(request);
      u_host.wdat_hold = 0;
      drain(3000, $sformatf("drop and allocate, offset %0d", offset));
    end
  endtask

  task automatic scenario_poisoned_write_takes_beats();
    request_t request;
    logic [39:0] x;
    send(2'b00, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
    request = make_request(2'b01, line_address(DISABLED_SLOT, 12'($urandom)), source_id[0]);
    request.data_cycle = cycle + 60;
    u_host.send(request);
    x = line_address(source_slot[2][0], 12'($urandom));
    send(2'b01, x, source_id[2]);
    drain(3000, "poisoned write takes its beats");
    send(2'b00, x, source_id[2]);
    drain(2000, "line written behind the poisoned write");
  endtask

  // a commit that moves the slot to another owner lands around the check and allocation of a write
  task automatic scenario_rewrite_at_allocation();
    int slot;
    logic [31:0] rdata;
    logic [31:0] seen [7];
    bit error;
    bit aborted;
    int waits;
    int poisoned;
    slot = source_slot[1][0];
    for (int offset = 0; offset <= 80; offset += 10) begin
      logic [31:0] tweak_word;
      tweak_word = $urandom;
      apb_write(REG_KEY_TWEAK, tweak_word);
      window_tweak_key[127:96] = tweak_word;
      apb_write(REG_SLOT_CONFIG, slot_config(source_id[2], 1));
      apb_write(REG_SLOT, 32'(slot));
      pclk_cycles(1);
      rewriting_slot = slot;
      fork
        u_apb.transfer(1, REG_COMMIT, 32'h1, rdata, error, aborted, waits);
        begin
          @(posedge apb_psel);
          cycles(offset);
          send(2'b01, line_address(slot, 12'($urandom)), source_id[1]);
        end
      join
      if (error || aborted) begin
        fail("rewrite at allocation: commit failed");
      end
      wait_requests_taken("write around the commit");
      rewriting_slot = -1;
      set_slot(slot, window_data_key, window_tweak_key, window_hash_key, source_id[2], 1);
      slot_version[slot]++;
      drain(3000, $sformatf("rewrite at allocation, offset %0d", offset));
      settle_unsure();
      commit_slot(slot, source_id[1], 1, 2);
    end

    // a refused write counts as owner, a stale one as stale, and the bench saw only poison
    for (int index = 0; index < 7; index++) begin
      apb_read(REG_COUNTER + 12'(4 * index), seen[index]);
    end
    poisoned = expected_count[CAUSE_OWNER] + expected_count[CAUSE_STALE];
    if (seen[CAUSE_OWNER] + seen[CAUSE_STALE] != poisoned) begin
      fail($sformatf("rewrite at allocation: owner and stale counters %0d and %0d, %0d poisoned completions seen",
                     seen[CAUSE_OWNER], seen[CAUSE_STALE], poisoned));
    end
    expected_count[CAUSE_OWNER] = seen[CAUSE_OWNER];
    expected_count[CAUSE_STALE] = seen[CAUSE_STALE];
  endtask

  task automatic run_scenario(string name);
    note($sformatf("scenario %s", name));
    case (name)
      "stale_write_in_line_chain": scenario_stale_write_in_line_chain();
      "write_then_read_same_line": scenario_write_then_read_same_line();
      "read_then_write_same_line": scenario_read_then_write_same_line();
      "reads_same_line_two_sources": scenario_reads_same_line_two_sources();
      "false_line_match": scenario_false_line_match();
      "out_of_order_lines": scenario_out_of_order_lines();
      "refused_write_then_refused_read": scenario_refused_write_then_refused_read();
      "free_and_allocate_same_cycle": scenario_free_and_allocate_same_cycle();
      "drop_and_allocate_same_cycle": scenario_drop_and_allocate_same_cycle();
      "poisoned_write_takes_beats": scenario_poisoned_write_takes_beats();
      "rewrite_at_allocation": scenario_rewrite_at_allocation();
      default: fail($sformatf("ordering-model scenario %s has no directed case in this bench", name));
    endcase
  endtask

  // every scenario of the list runs, and one that the bench does not know fails
  task automatic run_scenarios();
    string names [$];
    string text;
    int file;
    names = '{"stale_write_in_line_chain", "write_then_read_same_line", "read_then_write_same_line",
              "reads_same_line_two_sources", "false_line_match", "out_of_order_lines",
              "refused_write_then_refused_read", "free_and_allocate_same_cycle", "drop_and_allocate_same_cycle",
              "poisoned_write_takes_beats", "rewrite_at_allocation"};
    file = $fopen("tests/cases/order_scenarios.txt", "r");
    if (file != 0) begin
      while ($fgets(text, file) > 0) begin
        int colon;
        string name;
        colon = -1;
        for (int index = 0; index < text.len(); index++) begin
          if (colon < 0 && text[index] == ":") begin
            colon = index;
          end
        end
        if (colon > 0) begin
          bit known;
          name = text.substr(0, colon - 1);
          known = 0;
          foreach (names[index]) begin
            known |= names[index] == name;
          end
          if (!known) begin
            names.push_back(name);
          end
        end
      end
      $fclose(file);
    end
    foreach (names[index]) begin
      run_scenario(names[index]);
    end
    check_counters("ordering-model scenarios");
  endtask
  // poison

  function automatic void make_sure(int serial_number);
    foreach (expected_cpl[source]) begin
      for (int index = 0; index < expected_cpl[source].size(); index++) begin
        if (expected_cpl[source][index].serial == serial_number) begin
          expected_cpl[source][index].maybe_stale = 0;
        end
      end
    end
  endfunction

  task automatic stale_case(int mode);
    int slot;
    int source;
    int read_ready;
    int write_ready;
    int read_stale;
    int write_stale;
    logic [39:0] line [4];
    request_t request;
    source = 2;
    slot = source_slot[source][0];
    for (int index = 0; index < 4; index++) begin
      line[index] = line_address(slot, 12'($urandom));
    end

    note("a read whose plaintext waits for the host");
    u_host.cpl_hold_until = cycle + 1000000;
    send(2'b00, line[0], source_id[source]);
    wait_cpl_valid("read held at the host");
    read_ready = serial;

    note("a write sent to memory, its acknowledge held");
    u_memory.hold_reads = 1;
    u_memory.hold_writes = 1;
    send(2'b01, line[1], source_id[source]);
    wait_for("write data at memory", 3000, u_memory.write_lines_seen, u_memory.write_lines_seen + 1);
    write_ready = serial;

    note("a read whose data memory holds back");
    send(2'b00, line[2], source_id[source]);
    wait_for("read at memory", 3000, u_memory.reads_outstanding, 1);
    read_stale = serial;

    note("a write whose data the host holds back");
    u_host.wdat_hold = 1;
    send(2'b01, line[3], source_id[source]);
    wait_for("write taken", 3000, u_host.writes_taken, u_host.writes_taken + 1);
    write_stale = serial;
    cycles(30);

    rewrite_in_flight(slot);
    make_sure(read_ready);
    make_sure(write_ready);
    make_stale(read_stale, mode == 1 ? CAUSE_MAC : CAUSE_STALE);
    make_stale(write_stale);
    if (mode == 1) begin
      write_window({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom},
                   {$urandom, $urandom});
    end
    commit_slot(slot, source_id[source], 1, mode);

    u_host.wdat_hold = 0;
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    u_host.cpl_hold_until = 0;
    drain(3000, "stale");
    expect_slot_info(slot, "stale");

    note("accesses after the commit use the new keys and owner");
    send(2'b01, line[0], source_id[source]);
    send(2'b00, line[0], source_id[source]);
    send(2'b00, line[1], source_id[source]);
    drain(3000, "after the stale commit");
    commit_slot(slot, source_id[3], 1, 2);
    send(2'b00, line[0], source_id[source]);
    send(2'b01, line[0], source_id[source]);
    drain(3000, "owner moved");
    commit_slot(slot, source_id[source], 1, 2);
  endtask

  // Every read and write entry is taken by one source and slot before the commit. Without keys, the reads wait for
  // memory and the writes for their data, and all of them turn stale. With keys, the reads wait for the host and
  // the writes for their acknowledge, and none of them does.
  task automatic commit_over_tracker(bit keys_read);
    int slot;
    int source;
    int first;
    int waited;
    logic [39:0] line [64];
    logic [11:0] key;
    source = 2;
    slot = source_slot[source][0];
    key = 12'($urandom);
    drain(3000, "before the commit over the tracker");
    first = serial + 1;
    if (keys_read) begin
      u_host.cpl_hold_until = cycle + 1000000;
      u_memory.hold_writes = 1;
    end else begin
      u_memory.hold_reads = 1;
    end
    for (int index = 0; index < 64; index++) begin
      line[index] = line_address(slot, key + 12'(index));
      send(2'b00, line[index], source_id[source]);
    end
    if (keys_read) begin
      for (int index = 0; index < 64; index++) begin
        send(2'b01, line_address(slot, key + 12'(64 + index)), source_id[source]);
      end
      wait_requests_taken("reads and writes of the tracker");
      wait_for("writes at memory", 8000, u_memory.write_lines_seen, u_memory.write_lines_seen + 64);
      waited = 0;
      while (pending_memory_ops() > 0 || u_memory.reads_outstanding > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 8000) begin
          fail("commit over the tracker: reads not answered");
          break;
        end
      end
      // 64 lines at 50 / LANES cycles each, with room to spare
      cycles(64 * 50 / lanes + 400);
    end else begin
      wait_requests_taken("reads of the tracker");
      wait_for("reads at memory", 3000, u_memory.reads_outstanding, 64);
      u_host.wdat_hold = 1;
      for (int index = 0; index < 64; index++) begin
        send(2'b01, line_address(slot, key + 12'(64 + index)), source_id[source]);
      end
      wait_requests_taken("writes of the tracker");
      cycles(30);
    end
    rewrite_in_flight(slot);
    for (int number = first; number <= serial; number++) begin
      if (keys_read) begin
        make_sure(number);
      end else begin
        make_stale(number);
      end
    end
    commit_slot(slot, source_id[source], 1, 2);
    u_host.cpl_hold_until = 0;
    u_host.wdat_hold = 0;
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    drain(12000, keys_read ? "commit over a tracker with keys" : "commit over a tracker without keys");
    settle_unsure();
    expect_slot_info(slot, "commit over the tracker");
    for (int index = 0; index < 4; index++) begin
      send(2'b00, line[index], source_id[source]);
    end
    drain(2000, "reads after the commit over the tracker");
  endtask

  // A request held on mem_req is not outstanding yet, so a completion with its tag is dropped and counted, and
  // the access waits for its own answer. A read of the written line follows the write, and must stay back until
  // memory has answered the write.
  task automatic stray_before_send(bit write);
    logic [39:0] addr;
    logic [6:0] tag;
    logic [31:0] count;
    int completed;
    int waited;
    string what;
    what = write ? "write" : "read";
    drain(3000, $sformatf("before the stray completion of a %s", what));
    addr = line_address(source_slot[1][0], 12'($urandom));
    u_memory.req_ready_percent = 0;
    send(write ? 2'b01 : 2'b00, addr, source_id[1]);
    waited = 0;
    while (!(mem_req_valid === 1'b1 && mem_req_opcode === {1'b0, write})) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("stray %s case: no memory request offered", what));
        break;
      end
    end
    tag = mem_req_tag;
    completed = lines_completed;
    if (write) begin
      send(2'b00, addr, source_id[1]);
    end
    u_memory.add_spurious(write ? 2'b01 : 2'b00, tag);
    expected_count[COUNT_UNEXPECTED]++;
    wait_for($sformatf("stray completion of the %s", what), 3000, u_memory.spurious_sent, u_memory.spurious_sent + 1);
    cycles(100);
    if (lines_completed != completed || host_cpl_valid === 1'b1) begin
      fail($sformatf("%s of line %h completed on a completion with its tag %h before memory took its request", what,
                     addr, tag));
    end
    apb_read(REG_COUNTER + 12'(4 * COUNT_UNEXPECTED), count);
    if (count !== 32'(expected_count[COUNT_UNEXPECTED])) begin
      fail($sformatf("stray completion with tag %h for a %s held on mem_req: CNT_UNEXPECTED reads %0d, expected %0d",
                     tag, what, count, expected_count[COUNT_UNEXPECTED]));
    end
    if (mem_req_valid !== 1'b1 || mem_req_tag !== tag) begin
      fail($sformatf("stray %s case: the request with tag %h was withdrawn", what, tag));
    end

    // the real request goes out once and is answered; a write's answer is held for a while
    u_memory.hold_writes = 1;
    u_memory.req_ready_percent = 100;
    if (write) begin
      wait_for("write at memory", 3000, u_memory.writes_outstanding, 1);
      cycles(150);
      if (u_memory.reads_outstanding != 0) begin
        fail($sformatf("a read of line %h was sent while the older write to it was outstanding at memory", addr));
      end
    end
    u_memory.hold_writes = 0;
    drain(3000, $sformatf("%s after a stray completion", what));
    if (write) begin
      send(2'b00, addr, source_id[1]);
      drain(2000, "line read back after a stray acknowledge");
    end
    apb_read(REG_COUNTER + 12'(4 * COUNT_UNEXPECTED), count);
    if (count !== 32'(expected_count[COUNT_UNEXPECTED])) begin
      fail($sformatf("%s answered after a stray completion: CNT_UNEXPECTED reads %0d, expected %0d", what, count,
                     expected_count[COUNT_UNEXPECTED]));
    end
  endtask

  task automatic run_poison();
    logic [39:0] line [8];
    request_t request;
    int tag;
    watchdog_cycles = 70000;
    start_run(1);

    note("opcode, between good accesses of the same source");
    line[0] = line_address(source_slot[0][0], 12'($urandom));
    send(2'b01, line[0], source_id[0]);
    send(2'b10, line[0], source_id[0]);
    send(2'b00, line[0], source_id[0]);
    send(2'b11, line[0], source_id[0]);
    send(2'b00, line[0], source_id[0]);
    drain(3000, "opcode");
    check_counters("opcode");

    note("disabled slot");
    line[1] = line_address(DISABLED_SLOT, 12'($urandom));
    send(2'b00, line[1], source_id[1]);
    send(2'b01, line[1], source_id[1]);
    send(2'b00, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
    drain(3000, "disabled");
    check_counters("disabled");

    note("owner");
    send(2'b00, line[0], source_id[1]);
    send(2'b01, line[0], source_id[1]);
    send(2'b00, line[0], source_id[0]);
    drain(3000, "owner");
    check_counters("owner");

    note("memory poison on read data and on a write acknowledge");
    line[2] = line_address(source_slot[0][1], 12'($urandom));
    send(2'b01, line[2], source_id[0]);
    send(2'b00, line[2], source_id[0], INJECT_POISON);
    send(2'b00, line[2], source_id[0], INJECT_POISON_FIRST);
    send(2'b00, line[2], source_id[0], INJECT_POISON_LAST);
    send(2'b01, line[2], source_id[0], INJECT_POISON);
    send(2'b00, line[2], source_id[0]);
    drain(3000, "memory poison");
    check_counters("memory poison");
    note("MAC mismatch from a changed tag and from changed data");
    send(2'b00, line[2], source_id[0], INJECT_MAC);
    send(2'b00, line[2], source_id[0], INJECT_DATA);
    send(2'b00, line[2], source_id[0]);
    drain(3000, "MAC mismatch");
    check_counters("MAC mismatch");

    note("stale, with owner and enable only, then with new keys");
    stale_case(2);
    check_counters("stale, commit 2");
    stale_case(1);
    check_counters("stale, commit 1");

    note("a commit over every read and write entry, none of which has read its keys");
    commit_over_tracker(0);
    check_counters("commit over a tracker without keys");
    note("a commit over every read and write entry, all of which have read their keys");
    commit_over_tracker(1);
    check_counters("commit over a tracker with keys");

    note("poisoned writes take their two beats, late, ahead of good writes");
    for (int round = 0; round < 3; round++) begin
      logic [1:0] opcode;
      logic [39:0] addr;
      logic [11:0] srcid;
      opcode = round == 0 ? 2'b11 : 2'b01;
      addr = round == 1 ? line_address(DISABLED_SLOT, 12'($urandom)) : line_address(source_slot[0][0], 12'($urandom));
      srcid = round == 2 ? source_id[2] : source_id[round == 1 ? 1 : 0];
      request = make_request(opcode, addr, srcid);
      request.data_cycle = cycle + 60;
      u_host.send(request);
      line[3 + round] = line_address(source_slot[3][0], 12'($urandom));
      send(2'b01, line[3 + round], source_id[3]);
      send(2'b01, line_address(source_slot[0][0], 12'($urandom)), source_id[0]);
    end
    for (int round = 0; round < 3; round++) begin
      send(2'b00, line[3 + round], source_id[3]);
    end
    drain(3000, "poisoned writes");
    check_counters("poisoned writes");

    note("a MAC mismatch behind a burst of writes");
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 24; index++) begin
        send(2'b01, line_address(source_slot[0][index % 2], 12'($urandom)), source_id[0]);
      end
      send(2'b00, line[0], source_id[0], round == 0 ? INJECT_MAC : INJECT_DATA);
      send(2'b00, line_address(source_slot[1][0], 12'($urandom)), source_id[1], round == 0 ? INJECT_DATA : INJECT_MAC);
      send(2'b00, line[0], source_id[0]);
    end
    drain(5000, "MAC mismatch behind writes");
    check_counters("MAC mismatch behind writes");

    note("unexpected memory completions");
    u_memory.add_spurious(2'b01, 7'h45);
    u_memory.add_spurious(2'b00, 7'h05);
    expected_count[COUNT_UNEXPECTED] += 2;
    cycles(20);
    u_memory.hold_writes = 1;
    u_memory.hold_reads = 1;
    send(2'b01, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
    send(2'b00, line_address(source_slot[1][1], 12'($urandom)), source_id[1]);
    wait_for("write at memory", 3000, u_memory.write_lines_seen, u_memory.write_lines_seen + 1);
    wait_for("read at memory", 3000, u_memory.reads_outstanding, 1);
    tag = u_memory.any_pending(1);
    u_memory.add_spurious(2'b00, 7'(tag));
    tag = u_memory.any_pending(0);
    u_memory.add_spurious(2'b01, 7'(tag));
    expected_count[COUNT_UNEXPECTED] += 2;
    cycles(20);
    u_memory.hold_writes = 0;
    u_memory.hold_reads = 0;
    drain(3000, "unexpected completions");
    check_counters("unexpected completions");

    note("a stray completion for a request that memory has not taken yet");
    stray_before_send(1);
    stray_before_send(0);
    check_counters("stray completions before the send");

    note("reads that memory poisoned free their entries while the lanes are busy, and other reads take them");
    u_memory.latency_min = 4;
    u_memory.latency_max = 40;
    u_host.cpl_ready_percent = 70;
    for (int index = 0; index < 160; index++) begin
      int source;
      bit read;
      source = $urandom_range(SOURCES - 1);
      read = $urandom_range(99) < 65;
      send(read ? 2'b00 : 2'b01, line_address(source_slot[source][$urandom_range(1)], 12'($urandom)), source_id[source],
           read && $urandom_range(99) < 35 ? $urandom_range(INJECT_POISON_LAST, INJECT_POISON) : INJECT_NONE);
    end
    drain(12000, "reads poisoned by memory among busy lanes");
    u_host.cpl_ready_percent = 100;
    u_memory.latency_max = 16;
    check_counters("reads poisoned by memory among busy lanes");
    note("every read entry reused after reads that memory poisoned");
    for (int index = 0; index < 72; index++) begin
      send(2'b00, line_address(source_slot[index % SOURCES][index % 2], 12'($urandom)), source_id[index % SOURCES]);
    end
    drain(4000, "entries reused after memory poison");

    note("mixed traffic with every memory fault");
    for (int index = 0; index < 120; index++) begin
      int source;
      logic [39:0] addr;
      source = $urandom_range(SOURCES - 1);
      addr = line_address(source_slot[source][$urandom_range(1)], 12'($urandom));
      send(2'($urandom_range(3) == 0 ? 2'b10 : 2'($urandom_range(1))), addr,
           $urandom_range(9) == 0 ? source_id[(source + 1) % SOURCES] : source_id[source],
           $urandom_range(3) == 0 ? $urandom_range(5) : INJECT_NONE);
    end
    drain(8000, "mixed poison");
    end_run();
  endtask

  // apb

  task automatic expect_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] expected, bit error,
                                 int most_waits, string what);
    logic [31:0] rdata;
    bit seen_error;
    bit aborted;
    int waits;
    u_apb.transfer(write, addr, wdata, rdata, seen_error, aborted, waits);
    if (aborted || seen_error !== error || (!write && rdata !== expected) || (most_waits >= 0 && waits > most_waits)) begin
      fail($sformatf("%s: %s of %h gave data %h, pslverr %b after %0d wait states; expected data %h, pslverr %b",
                     what, write ? "write" : "read", addr, rdata, seen_error, waits, expected, error));
    end
  endtask

  task automatic run_apb();
    logic [11:0] reserved [$];
    logic [31:0] value;
    logic [39:0] line [4];
    int slot;
    int stream_end;
    watchdog_cycles = 130000;
    start_run(0);

    note("local registers answer after exactly one wait state");
    expect_transfer(0, REG_ID, '0, {16'h4D45, 8'h01, 8'(lanes)}, 0, 1, "ID");
    expect_transfer(0, REG_ID | 12'h3, '0, {16'h4D45, 8'h01, 8'(lanes)}, 0, 1, "ID, low address bits");
    expect_transfer(0, REG_STATUS, '0, 32'h0, 0, 1, "STATUS idle");
    for (int word = 0; word < 14; word++) begin
      logic [11:0] addr;
      addr = word < 12 ? REG_KEY_DATA + 12'(4 * word) : REG_KEY_HASH + 12'(4 * (word - 12));
      expect_transfer(1, addr, $urandom, '0, 0, 1, "key write");
      expect_transfer(0, addr, '0, 32'h0, 0, 1, "key registers read as zero");
    end
    value = $urandom;
    expect_transfer(1, REG_SLOT_CONFIG, value, '0, 0, 1, "SLOT_CONFIG write");
    expect_transfer(0, REG_SLOT_CONFIG, '0, value & 32'h0001_0FFF, 0, 1, "SLOT_CONFIG read");
    value = $urandom;
    expect_transfer(1, REG_SLOT | 12'h2, value, '0, 0, 1, "SLOT write");
    expect_transfer(0, REG_SLOT, '0, value & 32'h7F, 0, 1, "SLOT read");

    note("reserved addresses");
    reserved = '{12'h008, 12'h00C, 12'h050, 12'h07C, 12'h088, 12'h0FC, 12'h11C, 12'h120, 12'h200, 12'h7FC, 12'h800,
                 12'hFFC};
    apb_write(REG_SLOT_CONFIG, slot_config(12'h5A5, 1));
    apb_write(REG_SLOT, 32'h11);
    foreach (reserved[index]) begin
      expect_transfer(0, reserved[index] | 12'(index % 4), '0, 32'h0, 1, -1, "reserved read");
      expect_transfer(1, reserved[index], $urandom, '0, 1, -1, "reserved write");
    end
    note("read-only registers refuse writes, COMMIT reads as zero");
    expect_transfer(1, REG_ID, $urandom, '0, 1, -1, "write to ID");
    expect_transfer(1, REG_STATUS, $urandom, '0, 1, -1, "write to STATUS");
    expect_transfer(1, REG_SLOT_INFO, $urandom, '0, 1, -1, "write to SLOT_INFO");
    expect_transfer(0, REG_COMMIT, '0, 32'h0, 0, -1, "read of COMMIT");
    expect_transfer(0, REG_ID, '0, {16'h4D45, 8'h01, 8'(lanes)}, 0, 1, "ID after a write");
    expect_slot_info(17, "SLOT_INFO after a write to it");
    apb_write(REG_SLOT, 32'h11);
    apb_expect(REG_SLOT_CONFIG, slot_config(12'h5A5, 1), "SLOT_CONFIG after reserved writes");
    apb_expect(REG_SLOT, 32'h11, "SLOT after reserved writes");
    check_counters("after reset");

    note("commit 1 and 2, checked through the data path");
    program_sources();
    for (int source = 0; source < SOURCES; source++) begin
      expect_slot_info(source_slot[source][0], "commit 1");
    end
    expect_slot_info(DISABLED_SLOT, "commit 2 of a disabled slot");
    slot = source_slot[0][0];
    for (int index = 0; index < 4; index++) begin
      line[index] = line_address(slot, 12'($urandom));
      send(2'b01, line[index], source_id[0]);
      send(2'b00, line[index], source_id[0]);
    end
    drain(3000, "commit 1 data");
    commit_slot(slot, source_id[1], 1, 2);
    expect_slot_info(slot, "commit 2");
    send(2'b00, line[0], source_id[0]);
    send(2'b00, line[1], source_id[1]);
    line[2] = line_address(slot, 12'($urandom));
    send(2'b01, line[2], source_id[1]);
    send(2'b00, line[2], source_id[1]);
    drain(3000, "commit 2 keeps the keys");
    commit_slot(slot, source_id[0], 1, 2);

    note("commit values other than 1 and 2");
    apb_write(REG_SLOT, 32'(slot));
    for (int index = 0; index < 4; index++) begin
      logic [31:0] bad;
      bad = index == 0 ? 32'h0 : index == 1 ? 32'h3 : index == 2 ? 32'hFFFF_FFFF : 32'h101;
      expect_transfer(1, REG_COMMIT, bad, '0, 1, -1, "commit with another value");
    end
    expect_slot_info(slot, "no commit");

    note("counters count, saturate and clear");
    send(2'b10, line[0], source_id[0]);
    send(2'b00, line_address(DISABLED_SLOT, 12'h0), source_id[1]);
    send(2'b00, line[0], source_id[3]);
    send(2'b00, line[0], source_id[0], INJECT_POISON);
    send(2'b00, line[0], source_id[0], INJECT_MAC);
    u_memory.add_spurious(2'b01, 7'h7F);
    expected_count[COUNT_UNEXPECTED]++;
    drain(3000, "one of each");
    check_counters("one of each");

    // the stream of unexpected answers runs on while the version wraps
    stream_end = u_memory.spurious_sent + 65540;
    for (int index = 0; index < 65540; index++) begin
      u_memory.add_spurious(2'b01, 7'h7E);
    end
    for (int index = 0; index < 200; index++) begin
      send(2'b10, line[0], source_id[0]);
    end
    note("the version wraps at 256");
    for (int round = 0; round < 256; round++) begin
      if (round == 0) begin
        apb_write(REG_SLOT_CONFIG, slot_config(12'h3C3, 0));
        apb_write(REG_SLOT, 32'(SPARE_SLOT));
      end
      apb_write(REG_COMMIT, round % 3 == 0 ? 32'h1 : 32'h2);
      slot_version[SPARE_SLOT]++;
      slot_owner[SPARE_SLOT] = 12'h3C3;
      slot_enable[SPARE_SLOT] = 0;
      if (round == 254) begin
        apb_expect(REG_SLOT_INFO, {8'hFF, 7'h0, 1'b0, 4'h0, 12'h3C3}, "version 255");
      end
    end
    expect_slot_info(SPARE_SLOT, "version wrapped");

    wait_for("unexpected answers", 70000, u_memory.spurious_sent, stream_end);
    expected_count[COUNT_UNEXPECTED] = 16'hFFFF;
    drain(3000, "saturation");
    check_counters("saturated");
    clear_counters();
    check_counters("cleared");
    for (int index = 0; index < 7; index++) begin
      count_after_clear(index, line[0]);
    end
    check_counters("counting after a clear");

    note("a window write waits while a commit pending across a core reset and an APB reset is carried out");
    for (int delay = 20; delay <= 160; delay += 35) begin
      window_case(delay);
    end
    end_run();
  endtask

  // A write clears a counter once, so events that follow the clear, with no other core access in between, count
  // from zero. Stale events need a commit, which is itself a core access, so the accesses are made stale first
  // and complete after the clear.
  task automatic count_after_clear(int index, logic [39:0] owned);
    logic [31:0] first;
    logic [31:0] second;
    int slot;
    slot = source_slot[2][0];
    if (index == CAUSE_STALE) begin
      logic [11:0] key;
      key = 12'($urandom);
      u_memory.hold_reads = 1;
      for (int event_count = 0; event_count < 3; event_count++) begin
        send(2'b00, line_address(slot, key + 12'(event_count)), source_id[2]);
      end
      wait_requests_taken("reads to turn stale");
      wait_for("stale reads at memory", 3000, u_memory.reads_outstanding, 3);
      rewrite_in_flight(slot);
      for (int number = serial - 2; number <= serial; number++) begin
        make_stale(number);
      end
      commit_slot(slot, source_id[2], 1, 2);
    end
    apb_write(REG_COUNTER + 12'(4 * index), 32'($urandom));
    expected_count[index] = 0;
    for (int event_count = 0; event_count < 3; event_count++) begin
      case (index)
        CAUSE_OPCODE: send(2'b10, owned, source_id[0]);
        CAUSE_DISABLED: send(2'b00, line_address(DISABLED_SLOT, 12'($urandom)), source_id[1]);
        CAUSE_OWNER: send(2'b00, owned, source_id[3]);
        CAUSE_MEMORY: send(2'b00, owned, source_id[0], INJECT_POISON);
        CAUSE_MAC: send(2'b00, owned, source_id[0], INJECT_MAC);
        COUNT_UNEXPECTED: begin
          u_memory.add_spurious(2'b01, 7'h7D);
          expected_count[COUNT_UNEXPECTED]++;
        end
        default: ;
      endcase
    end
    u_memory.hold_reads = 0;
    if (index == COUNT_UNEXPECTED) begin
      wait_for("unexpected answers after the clear", 3000, u_memory.spurious_sent, u_memory.spurious_sent + 3);
      cycles(10);
    end
    drain(3000, $sformatf("events after clearing counter %0d", index));
    apb_read(REG_COUNTER + 12'(4 * index), first);
    apb_read(REG_COUNTER + 12'(4 * index), second);
    if (first !== 32'(expected_count[index]) || second !== first) begin
      fail($sformatf("counter %0d cleared, then %0d events: read %0d, then %0d", index, expected_count[index], first,
                     second));
    end
  endtask

  // A commit waits in the crossing while the core is in reset. The core sees it once out of reset and holds it
  // through the scrub, an APB reset abandons the transfer meanwhile, and a key write that follows must wait
  // until the commit is over, so that the commit sees the window as it was.
  task automatic window_case(int delay);
    logic [127:0] data_key;
    logic [31:0] rdata;
    logic [31:0] info;
    bit error;
    bit aborted;
    int waits;
    int slot;
    logic [39:0] addr;
    slot = 9;
    drain(3000, "before the window case");
    write_window({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom},
                 {$urandom, $urandom});
    apb_write(REG_SLOT_CONFIG, slot_config(source_id[3], 1));
    apb_write(REG_SLOT, 32'(slot));
    data_key = window_data_key;
    core_rst_n = 1'b0;
    core_reset();
    fork
      u_apb.transfer(1, REG_COMMIT, 32'h1, rdata, error, aborted, waits);
      begin
        pclk_cycles(4);
        #(period_ns * 0.4);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
        cycles(delay);
        apb_reset_pulse(APB_RESET_CYCLES);
      end
    join
    if (!aborted) begin
      $display("window case: the commit completed before the APB reset (%0d wait states)", waits);
    end
    u_apb.transfer(1, REG_KEY_DATA, ~data_key[127:96], rdata, error, aborted, waits);
    if (error || aborted) begin
      fail("window case: key write after the APB reset failed");
    end
    $display("window case: key write after the APB reset took %0d wait states", waits);
    window_data_key[127:96] = ~data_key[127:96];
    wait_host_ready("window case");
    apb_expect(REG_SLOT, 32'h0, "SLOT after the APB reset");
    apb_expect(REG_SLOT_CONFIG, 32'h0, "SLOT_CONFIG after the APB reset");
    apb_expect(REG_STATUS, 32'h0, "STATUS after the APB reset");
    apb_expect(REG_SLOT_INFO, 32'h0, "SLOT_INFO of slot 0 after the APB reset");
    apb_write(REG_SLOT, 32'(slot));
    apb_read(REG_SLOT_INFO, info);
    if (info == {8'h1, 7'h0, 1'b1, 4'h0, source_id[3]}) begin
      $display("window case, APB reset %0d cycles after the core reset: the commit was carried out after the scrub",
               delay);
      set_slot(slot, data_key, window_tweak_key, window_hash_key, source_id[3], 1);
      slot_version[slot] = 8'h1;
      addr = line_address(slot, 12'($urandom));
      send(2'b01, addr, source_id[3]);
      send(2'b00, addr, source_id[3]);
      drain(3000, "window case traffic");
    end else if (info != 32'h0) begin
      fail($sformatf("window case: SLOT_INFO of slot %0d reads %h, expected the commit (%h) or nothing", slot, info,
                     {8'h1, 7'h0, 1'b1, 4'h0, source_id[3]}));
    end else begin
      $display("window case, APB reset %0d cycles after the core reset: the commit was dropped", delay);
      slot_version[slot] = 8'h0;
    end
  endtask

  // resets

  // the APB reset lands at a given point of a commit's crossing; the commit happens entirely or not at all
  task automatic apb_reset_step(real offset_ns);
    logic [11:0] owner;
    logic [31:0] rdata;
    logic [31:0] info;
    bit error;
    bit aborted;
    bit commit_aborted;
    int waits;
    owner = 12'($urandom);
    apb_write(REG_SLOT, 32'(SPARE_SLOT));
    apb_write(REG_SLOT_CONFIG, slot_config(owner, 1));
    pclk_cycles(1);
    fork
      u_apb.transfer(1, REG_COMMIT, 32'h2, rdata, error, commit_aborted, waits);
      begin
        @(posedge apb_psel);
        #(offset_ns);
        apb_reset_pulse(APB_RESET_CYCLES);
      end
    join
    if (error) begin
      fail("APB reset step: commit refused");
    end

    // the first transfer after the reset
    u_apb.transfer(0, REG_SLOT_INFO, '0, info, error, aborted, waits);
    if (error || aborted) begin
      fail("APB reset step: SLOT_INFO read right after the APB reset failed");
    end
    if (info == {slot_version[SPARE_SLOT] + 8'h1, 7'h0, 1'b1, 4'h0, owner}) begin
      slot_version[SPARE_SLOT]++;
      slot_owner[SPARE_SLOT] = owner;
      slot_enable[SPARE_SLOT] = 1;
    end else if (commit_aborted && info == {slot_version[SPARE_SLOT], 7'h0, slot_enable[SPARE_SLOT], 4'h0,
                                      slot_owner[SPARE_SLOT]}) begin
      // dropped
    end else begin
      fail($sformatf("APB reset %0.2f ns into a commit: SLOT_INFO reads %h, expected %h (carried out) or %h (dropped)",
                     offset_ns, info, {slot_version[SPARE_SLOT] + 8'h1, 7'h0, 1'b1, 4'h0, owner},
                     {slot_version[SPARE_SLOT], 7'h0, slot_enable[SPARE_SLOT], 4'h0, slot_owner[SPARE_SLOT]}));
    end
    apb_expect(REG_SLOT_CONFIG, 32'h0, "SLOT_CONFIG after an APB reset");
    apb_expect(REG_STATUS, 32'h0, "STATUS after an APB reset");
  endtask

  // Times reached by different sums of the clock periods differ in their last bits, so they are compared to a
  // picosecond.
  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.001 && second - first < 0.001;
  endfunction

  // phase of a time against core_clk, in picoseconds
  function automatic longint core_phase(realtime at);
    longint period;
    period = longint'(period_ns * 500.0) * 2;
    return longint'(at * 1000.0) % period;
  endfunction

  // The bench is deterministic, so a COMMIT of one mode that starts at one phase of pclk against core_clk always
  // takes the same time when nothing disturbs it. That span is measured once for every phase met, and the swept
  // reset is judged against the time at which its transfer would have completed.
  task automatic commit_reference(int mode, logic [11:0] owner, output realtime start, output realtime would_end);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    longint phase;
    for (int attempt = 0; attempt <= 64; attempt++) begin
      @(posedge pclk);
      #0.1;
      start = $realtime - 0.1 + 10.0;
      phase = core_phase(start);
      if (commit_span.exists(mode) && commit_span[mode].exists(phase)) begin
        would_end = start + commit_span[mode][phase];
        return;
      end
      if (attempt == 64) begin
        break;
      end
      u_apb.transfer(1, REG_COMMIT, 32'(mode), rdata, error, aborted, waits);
      if (error || aborted || !same_time(u_apb.start_time, start)) begin
        fail($sformatf("undisturbed COMMIT %0d: pslverr %b, aborted %b, started at %0.3f ns for %0.3f", mode, error,
                       aborted, u_apb.start_time, start));
      end
      commit_span[mode][phase] = u_apb.end_time - u_apb.start_time;
      slot_version[COMMIT_SLOT]++;
      slot_owner[COMMIT_SLOT] = owner;
      slot_enable[COMMIT_SLOT] = 1;
    end
    fail($sformatf("undisturbed COMMIT %0d: no phase met twice in 64 transfers", mode));
    would_end = start;
  endtask

  // The core reset is asserted in a given core cycle of a commit's handshake, counted from the setup cycle, and
  // judged against the time at which the same COMMIT completes undisturbed. A commit still pending at the assertion
  // is carried out after the scrub, and its transfer completes after that, except that within three pclk cycles
  // and four core cycles of the end the transfer may complete first. A reset within four core cycles after the end
  // may or may not carry the commit out again. A later one leaves the slot as the scrub made it. A read of the slot
  // offered in reset is taken as host_req_ready rises, and is served under the commit whenever it was carried out.
  task automatic commit_core_reset(int offset, int mode, logic [11:0] owner, output realtime past_completion,
                                  output int outcome);
    logic [31:0] rdata;
    logic [31:0] info;
    logic [31:0] committed;
    bit error;
    bit aborted;
    int waits;
    int stale_before;
    int failures_before;
    realtime start;
    realtime would_end;
    realtime asserted;
    realtime released;
    realtime completed;
    realtime lead;
    request_t request;
    string what;
    what = $sformatf("core reset %0d cycles into COMMIT %0d", offset, mode);
    commit_reference(mode, owner, start, would_end);
    stale_before = stale_seen;
    fork
      u_apb.transfer(1, REG_COMMIT, 32'(mode), rdata, error, aborted, waits);
      begin
        @(posedge apb_psel);
        cycles(offset);
        #(period_ns * 0.3);
        core_rst_n = 1'b0;
        asserted = $realtime;
        core_reset();
        lead = would_end - asserted;
        outcome = lead >= 30.0 + 4.0 * period_ns ? 0 : lead > 0.0 ? 1 : -lead < 4.0 * period_ns ? 2 : 3;
        if (outcome <= 2) begin
          set_slot(COMMIT_SLOT, window_data_key, window_tweak_key, window_hash_key, owner, 1);
        end
        rewriting_slot = outcome == 2 ? COMMIT_SLOT : -1;
        cycles(3);
        request = make_request(2'b00, line_address(COMMIT_SLOT, 12'($urandom)), owner);
        u_host.send(request);
        cycles(CORE_RESET_CYCLES - 3);
        #(period_ns * 0.4);
        core_rst_n = 1'b1;
        released = $realtime;
        core_release_cycle = cycle + 1;
      end
    join
    completed = u_apb.end_time;
    past_completion = asserted - completed;
    if (error || aborted) begin
      fail($sformatf("%s: pslverr %b, aborted %b", what, error, aborted));
    end
    if (!same_time(u_apb.start_time, start)) begin
      fail($sformatf("%s: the transfer started at %0.3f ns, not at the measured phase (%0.3f ns)", what,
                     u_apb.start_time, start));
    end
    failures_before = failures;
    wait_host_ready(what);
    rewriting_slot = -1;
    if (u_host.take_after_reset != u_host.req_ready_after_reset) begin
      fail($sformatf("%s: the read offered in reset was taken at cycle %0d, host_req_ready rose at %0d", what,
                     u_host.take_after_reset, u_host.req_ready_after_reset));
    end
    apb_read(REG_SLOT_INFO, info);
    drain(3000, what);
    if (outcome <= 1 && failures != failures_before) begin
      fail($sformatf("%s: the first read of the slot after the scrub was not served under the commit", what));
    end
    committed = {8'h01, 7'h0, 1'b1, 4'h0, owner};
    $display("%s: setup at %0.3f ns, reset %0.3f ns later, undisturbed completion %0.3f ns later, completion %0.3f ns later, release %0.3f ns later; SLOT_INFO %h",
             what, start, asserted - start, would_end - start, completed - start, released - start, info);
    case (outcome)
      0, 1: begin
        if (completed <= asserted) begin
          fail($sformatf("%s: the transfer completed at %0.3f ns, before the reset at %0.3f ns, though the undisturbed one completes at %0.3f ns",
                         what, completed, asserted, would_end));
        end
        if (info !== committed) begin
          fail($sformatf("%s, %0.2f ns before the transfer would complete (completed %0.2f ns after the assertion): SLOT_INFO of slot %0d reads %h, expected %h (carried out after the scrub)",
                         what, lead, completed - asserted, COMMIT_SLOT, info, committed));
        end
        if (outcome == 0 && completed < released + real'(SCRUB_CYCLES) * period_ns) begin
          fail($sformatf("%s, %0.2f ns before the transfer would complete: it completed %0.1f ns after the release, before the %0d-cycle scrub could end",
                         what, lead, completed - released, SCRUB_CYCLES));
        end
      end
      2: begin
        if (!same_time(completed, would_end)) begin
          fail($sformatf("%s: the transfer completed at %0.3f ns, the undisturbed one at %0.3f ns", what, completed,
                         would_end));
        end
        if (info !== committed && info !== 32'h0) begin
          fail($sformatf("%s, %0.2f ns after the transfer completed: SLOT_INFO of slot %0d reads %h, expected %h or 0",
                         what, -lead, COMMIT_SLOT, info, committed));
        end

        // the read was taken either way; a commit carried out again serves it, a scrubbed slot refuses it
        if (info === committed && stale_seen != stale_before) begin
          fail($sformatf("%s: the commit was carried out again after the scrub, but the first read of the slot was refused",
                         what));
        end
        if (info === 32'h0) begin
          if (stale_seen != stale_before + 1) begin
            fail($sformatf("%s: the scrubbed slot served the first read", what));
          end
          expected_count[CAUSE_STALE]--;
          count_error(CAUSE_DISABLED);
          set_slot(COMMIT_SLOT, window_data_key, window_tweak_key, window_hash_key, '0, 0);
        end
      end
      default: begin
        if (!same_time(completed, would_end)) begin
          fail($sformatf("%s: the transfer completed at %0.3f ns, the undisturbed one at %0.3f ns", what, completed,
                         would_end));
        end
        if (info !== 32'h0) begin
          fail($sformatf("%s, %0.2f ns after the transfer completed: SLOT_INFO of slot %0d reads %h, expected 0 (wiped by the scrub)",
                         what, -lead, COMMIT_SLOT, info));
        end
      end
    endcase
    if (info === committed) begin
      slot_version[COMMIT_SLOT] = 8'h01;
      slot_owner[COMMIT_SLOT] = owner;
      slot_enable[COMMIT_SLOT] = 1;
    end
  endtask

  // The APB reset lands in a given pclk cycle of a commit's handshake. The commit is carried out with the values it
  // was given or not at all, and no other slot changes. A transfer that completed before the reset was carried out.
  task automatic commit_apb_reset(int offset, bit core_reset_first, int alignment, int mode,
                                 output realtime past_completion);
    logic [31:0] rdata;
    logic [31:0] info;
    logic [31:0] committed;
    logic [31:0] unchanged;
    logic [11:0] owner;
    bit error;
    bit aborted;
    int waits;
    realtime asserted;
    string what;
    what = core_reset_first ? $sformatf("APB reset %0d pclk cycles after a core reset (asserted %0d core cycles after a pclk edge) that held COMMIT %0d",
                                        offset, alignment, mode) :
                              $sformatf("APB reset %0d pclk cycles into COMMIT %0d", offset, mode);
    owner = 12'($urandom);
    apb_write(REG_SLOT_CONFIG, slot_config(owner, 1));
    apb_write(REG_SLOT, 32'(COMMIT_SLOT));
    committed = {slot_version[COMMIT_SLOT] + 8'h01, 7'h0, 1'b1, 4'h0, owner};
    unchanged = {slot_version[COMMIT_SLOT], 7'h0, slot_enable[COMMIT_SLOT], 4'h0, slot_owner[COMMIT_SLOT]};
    pclk_cycles(1);
    fork
      u_apb.transfer(1, REG_COMMIT, 32'(mode), rdata, error, aborted, waits);
      begin
        @(posedge apb_psel);
        if (core_reset_first) begin
          if (alignment >= 0) begin
            @(posedge pclk);
            cycles(alignment);
          end else begin
            cycles(2);
          end
          core_rst_n = 1'b0;
          core_reset();
          committed[31:24] = 8'h01;
          unchanged = 32'h0;
          cycles(CORE_RESET_CYCLES);
          #(period_ns * 0.4);
          core_rst_n = 1'b1;
          core_release_cycle = cycle + 1;
        end
        pclk_cycles(offset);
        #(1.0);
        asserted = $realtime;
        apb_reset_pulse(APB_RESET_CYCLES);
      end
    join
    past_completion = aborted ? -1.0 : asserted - u_apb.end_time;
    if (error) begin
      fail($sformatf("%s: pslverr", what));
    end
    if (core_reset_first) begin
      wait_host_ready(what);
    end
    apb_write(REG_SLOT, 32'(COMMIT_SLOT));
    apb_read(REG_SLOT_INFO, info);
    if (info !== committed && (info !== unchanged || !aborted)) begin
      fail($sformatf("%s: SLOT_INFO of slot %0d reads %h, expected %h (carried out)%s", what, COMMIT_SLOT, info,
                     committed, aborted ? $sformatf(" or %h (not carried out)", unchanged) : ""));
    end
    if (info === committed) begin
      slot_version[COMMIT_SLOT] = committed[31:24];
      slot_owner[COMMIT_SLOT] = owner;
      slot_enable[COMMIT_SLOT] = 1;
    end
    apb_write(REG_SLOT, 32'(SPARE_SLOT));
    apb_expect(REG_SLOT_INFO, {slot_version[SPARE_SLOT], 7'h0, slot_enable[SPARE_SLOT], 4'h0, slot_owner[SPARE_SLOT]},
               $sformatf("%s: slot %0d untouched", what, SPARE_SLOT));
  endtask

  // Each reset at its minimum length, asserted in every cycle of a commit's handshake from the setup cycle until
  // three pclk cycles past the completion
  task automatic commit_reset_sweeps();
    realtime past_completion;
    int outcome;
    int count [4];
    int offset;
    drain(3000, "before the commit and reset sweeps");
    write_window({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom},
                 {$urandom, $urandom});

    note("APB reset in each pclk cycle of a commit's handshake");
    offset = 0;
    do begin
      commit_apb_reset(offset, 0, -1, 1 + offset % 2, past_completion);
      offset++;
    end while (past_completion < 30.0 && offset < 40);

    note("APB reset in each pclk cycle of a commit held through a core reset and its scrub");
    offset = 0;
    do begin
      commit_apb_reset(offset, 1, -1, 1 + offset % 2, past_completion);
      offset++;
    end while (past_completion < 30.0 && offset < 40);

    // The scrub ends about 131 core cycles after the release, and an APB reset clears the request and the slot
    // fields at the third pclk edge after its assertion. The core reset is moved across a pclk period, so that
    // this edge falls in each core cycle around the end of the scrub.
    note("APB reset at the end of the scrub of a core reset that held a commit");
    for (int alignment = 0; alignment < 15; alignment += 2) begin
      for (offset = 5; offset <= 7; offset++) begin
        commit_apb_reset(offset, 1, alignment, 1 + offset % 2, past_completion);
      end
    end

    note("core reset in each core cycle of a commit's handshake");
    commit_slot(COMMIT_SLOT, source_id[3], 1, 1);
    count = '{0, 0, 0, 0};
    offset = 0;
    do begin
      commit_core_reset(offset, 1 + offset % 2, source_id[3], past_completion, outcome);
      count[outcome]++;
      if (offset % 8 == 7) begin
        apb_write(REG_SLOT, 32'(SPARE_SLOT));
        apb_expect(REG_SLOT_INFO, 32'h0, $sformatf("core reset %0d cycles into a commit: slot %0d untouched", offset,
                                                   SPARE_SLOT));
        apb_write(REG_SLOT, 32'(COMMIT_SLOT));
      end
      offset++;
    end while (past_completion < 6.0 && offset < 400);
    $display("core reset in %0d core cycles of a commit: %0d pending, %0d in the last stretch, %0d just after the transfer, %0d after",
             offset, count[0], count[1], count[2], count[3]);
  endtask

  task automatic enable_sources();
    for (int source = 0; source < SOURCES; source++) begin
      for (int index = 0; index < 2; index++) begin
        if (index == 0 || source_slot[source][1] != source_slot[source][0]) begin
          commit_slot(source_slot[source][index], source_id[source], 1, 2);
        end
      end
    end
  endtask

  // a read and a write to slots enabled before the reset, offered during it and taken as ready rises
  task automatic offer_in_reset();
    request_t request;
    cycles(3);
    request = make_request(2'b00, line_address(source_slot[0][0], 12'($urandom)), source_id[0]);
    u_host.send(request);
    request = make_request(2'b01, line_address(source_slot[1][0], 12'($urandom)), source_id[1]);
    u_host.send(request);
  endtask

  task automatic check_first_request(string what);
    wait_host_ready(what);
    cycles(1);
    if (u_host.take_after_reset != u_host.req_ready_after_reset) begin
      fail($sformatf("%s: the request offered in reset was taken at cycle %0d, ready rose at %0d", what,
                     u_host.take_after_reset, u_host.req_ready_after_reset));
    end
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    watchdog_cycles = 200000;

    note("from a random state, both resets at their minimum length, a request and an APB access right after");
    core_reset();
    u_memory.tempt = 1;
    fork
      begin
        offer_in_reset();
        cycles(CORE_RESET_CYCLES - 3);
        $asserton;
        #(period_ns * 0.3);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
      end
      begin
        pclk_cycles(APB_RESET_CYCLES);
        #2.1;
        presetn = 1'b1;
        u_apb.transfer(0, REG_ID, '0, rdata, error, aborted, waits);
        if (error || aborted || rdata[31:8] !== 24'h4D4501) begin
          fail($sformatf("first APB read after the APB reset: %h, pslverr %b", rdata, error));
        end
      end
    join
    check_first_request("first reset");
    u_host.checks_on = 1;
    u_memory.checks_on = 1;
    u_apb.checks_on = 1;
    apb_read(REG_ID, rdata);
    lanes = int'(rdata[7:0]);
    drain(2000, "first reset");
    check_counters("first reset");
    program_sources();

    note("core reset alone in mid-traffic");
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    random_traffic(160, 50, 30);
    cycles(500);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      offer_in_reset();
    join
    check_first_request("core reset in traffic");
    drain(3000, "core reset in traffic");
    expect_slot_info(source_slot[0][0], "KT7 cleared by the core reset");
    check_counters("core reset in traffic");

    note("keys survive the core reset: lines written before it read back once the slots are enabled again");
    enable_sources();
    random_traffic(100, 70, 70);
    drain(8000, "after the core reset");

    note("APB reset alone at points of a commit's crossing, with the core busy");
    random_traffic(180, 50, 30);
    for (int step = 0; step < 8; step++) begin
      apb_reset_step(10.0 * real'(step) + period_ns * real'($urandom_range(13)));
    end
    for (int step = 0; step < 15; step++) begin
      apb_reset_step(20.0 + period_ns * real'(step));
    end
    drain(12000, "traffic through APB resets");

    note("the window is kept through an APB reset: commit it to a slot again and use it");
    apb_write(REG_SLOT_CONFIG, slot_config(source_id[3], 1));
    apb_write(REG_SLOT, 32'(SPARE_SLOT));
    apb_write(REG_COMMIT, 32'h1);
    set_slot(SPARE_SLOT, window_data_key, window_tweak_key, window_hash_key, source_id[3], 1);
    slot_version[SPARE_SLOT]++;
    for (int index = 0; index < 4; index++) begin
      logic [39:0] addr;
      addr = line_address(SPARE_SLOT, 12'($urandom));
      send(2'b01, addr, source_id[3]);
      send(2'b00, addr, source_id[3]);
    end
    drain(3000, "window kept");

    commit_reset_sweeps();
    check_counters("core reset steps");

    note("both resets together in mid-traffic, with a counter read in the crossing");
    enable_sources();
    random_traffic(160, 50, 30);
    cycles(400);
    pclk_cycles(1);
    fork
      u_apb.transfer(0, REG_COUNTER + 12'h10, '0, rdata, error, aborted, waits);
      begin
        @(posedge apb_psel);
        pclk_cycles(1);
        #1.7;
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          apb_reset_pulse(APB_RESET_CYCLES);
          offer_in_reset();
        join
      end
    join
    expect_transfer(0, REG_SLOT, '0, 32'h0, 0, -1, "first APB access after both resets");
    check_first_request("both resets");
    drain(3000, "both resets");
    expect_slot_info(source_slot[1][0], "both resets");
    check_counters("both resets");
    enable_sources();
    random_traffic(100, 60, 60);
    u_memory.tempt = 0;
    end_run();
  endtask

  // idle

  task automatic run_idle();
    request_t request;
    logic [39:0] addr;
    realtime idle_start;
    watchdog_cycles = 30000;
    start_run(1);
    random_traffic(200, 50, 20);
    drain(8000, "traffic before idle");
    cycles(100);

    note("all hosts parked");
    idle_start = $realtime;
    for (int index = 0; index < 4000; index++) begin
      @(posedge core_clk);
      if (host_cpl_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_wdat_valid !== 1'b0) begin
        fail("an output channel became valid while the block was idle");
      end
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    note("a host request wakes the block");
    addr = written[0].size() > 0 ? written[0][0] : line_address(source_slot[0][0], 12'h1);
    send(2'b00, addr, source_id[0]);
    drain(2000, "wake by a request");
    cycles(600);

    note("write data ahead of its request wakes the block");
    addr = line_address(source_slot[1][0], 12'($urandom));
    request = make_request(2'b01, addr, source_id[1]);
    request.offer_cycle = cycle + 80;
    u_host.send(request);
    drain(2000, "wake by write data");
    cycles(600);
    send(2'b00, addr, source_id[1]);
    drain(2000, "read after the early data");
    cycles(600);

    note("an APB access wakes the block");
    apb_expect(REG_COUNTER, 32'h0, "wake by APB");
    commit_slot(source_slot[2][0], source_id[2], 1, 2);
    expect_slot_info(source_slot[2][0], "wake by APB");
    send(2'b00, line_address(source_slot[2][0], 12'($urandom)), source_id[2]);
    drain(2000, "after the APB wake");
    end_run();
  endtask

  // back-pressure

  task automatic run_backpressure();
    int stalled;
    watchdog_cycles = 40000;
    u_host.limit_checks = 1;
    start_run(1);

    note("write data waits for its request while memory holds mem_req_ready low");
    u_memory.req_ready_percent = 0;
    for (int index = 0; index < 3; index++) begin
      send(2'b01, line_address(source_slot[index][0], 12'($urandom)), source_id[index]);
    end
    cycles(120);
    u_memory.req_ready_percent = 100;
    drain(2000, "write data behind a stalled request");

    note("64 reads outstanding with writes in flight, then the read tracker full");
    u_memory.hold_reads = 1;
    u_memory.hold_writes = 1;
    for (int index = 0; index < 16; index++) begin
      send(2'b01, line_address(source_slot[index % SOURCES][0], 12'(index)), source_id[index % SOURCES]);
    end
    wait_for("writes at memory", 3000, u_memory.write_lines_seen, 16);
    for (int index = 0; index < 72; index++) begin
      send(2'b00, line_address(source_slot[index % SOURCES][1], 12'(256 + index)), source_id[index % SOURCES]);
    end
    wait_for("64 reads at memory", 3000, u_memory.reads_outstanding, 64);
    stalled = 0;
    for (int index = 0; index < 200; index++) begin
      @(posedge core_clk);
      stalled += host_req_valid === 1'b1 && host_req_ready !== 1'b1 ? 1 : 0;
    end
    if (u_memory.peak_reads_with_writes != 64 || stalled < 150) begin
      fail($sformatf("reads at memory with writes in flight: %0d, request stalled %0d of 200 cycles",
                     u_memory.peak_reads_with_writes, stalled));
    end
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    drain(6000, "64 reads");

    // Answers in reverse order keep many lines between their first memory beat and their plaintext at once, which
    // is what brings every tweak-file entry into use. Writes sent meanwhile take entries among them.
    note("64 reads held at memory and answered newest first, with writes arriving meanwhile");
    u_memory.hold_reads = 1;
    u_memory.newest_first = 1;
    for (int index = 0; index < 64; index++) begin
      send(2'b00, line_address(source_slot[index % SOURCES][0], 12'(1024 + index)), source_id[index % SOURCES]);
    end
    wait_for("64 reads at memory", 3000, u_memory.reads_outstanding, 64);
    cycles(20);
    u_memory.hold_reads = 0;
    for (int index = 0; index < 32; index++) begin
      send(2'b01, line_address(source_slot[index % SOURCES][1], 12'(1152 + index)), source_id[index % SOURCES]);
    end
    drain(6000, "64 reads answered newest first");
    u_memory.newest_first = 0;

    note("64 writes outstanding");
    u_memory.hold_writes = 1;
    for (int index = 0; index < 72; index++) begin
      send(2'b01, line_address(source_slot[index % SOURCES][0], 12'(512 + index)), source_id[index % SOURCES]);
    end
    wait_for("64 writes at memory", 4000, u_memory.writes_outstanding, 64);
    cycles(200);
    if (u_memory.peak_writes != 64) begin
      fail($sformatf("%0d writes reached memory", u_memory.peak_writes));
    end
    u_memory.hold_writes = 0;
    drain(6000, "64 writes");

    note("random stalls everywhere and a slow memory");
    u_memory.req_ready_percent = 60;
    u_memory.wdat_ready_percent = 55;
    u_memory.latency_min = 20;
    u_memory.latency_max = 260;
    u_host.cpl_ready_percent = 45;
    u_host.req_valid_percent = 70;
    u_host.wdat_valid_percent = 60;
    set_gaps(30, 1, 100);
    random_traffic(180, 55, 30);
    drain(25000, "random stalls");
    set_gaps(0, 1, 100);
    expect_gaps("random stalls");
    u_host.cpl_ready_percent = 100;
    u_host.req_valid_percent = 100;
    u_host.wdat_valid_percent = 100;
    end_run();
  endtask

  // completion fairness

  task automatic wait_memory_answered(string what, int limit);
    int waited;
    waited = 0;
    while (pending_memory_ops() > 0 || u_memory.reads_outstanding > 0 || u_memory.writes_outstanding > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: memory requests still unanswered after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Every entry of a kind is taken, the last one by the last source, and the host holds its ready low until all are
  // ready. Entries are given out lowest first, so each source's next access lies just above its last one, and a
  // rotating pick passes every other entry once before the last one. Reads of five sources keep coming meanwhile
  // and take the freed entries, which lie behind the pick.
  task automatic full_tracker(bit writes, logic [11:0] owner [6], int slot [6]);
    int total;
    int beats;
    total = writes ? 128 : 64;
    beats = u_host.cpl_beats;
    u_host.cpl_hold_until = cycle + 1000000;
    for (int index = 0; index < total; index++) begin
      int source;
      source = index == total - 1 ? 5 : index % 5;
      send(index < 64 ? 2'b00 : 2'b01, line_address(slot[source], 12'($urandom)), owner[source]);
    end
    wait_requests_taken("full tracker");
    wait_memory_answered("full tracker", 8000);
    cycles(int'(READ_READY_CYCLES) + 1);
    if (host_cpl_valid !== 1'b1 || u_host.cpl_beats != beats) begin
      fail("full tracker: no completion offered, or one taken, while the host held its ready low");
    end
    for (int index = 0; index < 128; index++) begin
      send(2'b00, line_address(slot[index % 5], 12'($urandom)), owner[index % 5]);
    end
    u_host.largest_ahead = 0;
    u_host.cpl_ready_percent = 30;
    u_host.cpl_hold_until = 0;
    drain(20000, "reads streaming behind a full tracker");
    $display("%0d entries held, then opened: at most %0d completions of other entries after ready (limit %0d)", total,
             u_host.largest_ahead, COMPLETIONS_AHEAD_MAX);
  endtask

  // Two sources more than the other runs use, so that six compete. Under a fixed-priority pick the last
  // source's access in the highest entry, or its writes behind a stream of reads, wait without bound.
  task automatic run_fairness();
    logic [11:0] owner [6];
    int slot [6];
    int reads;
    watchdog_cycles = 90000;
    start_run(1);
    for (int source = 0; source < 6; source++) begin
      owner[source] = source < SOURCES ? source_id[source] : source == 4 ? 12'h2B4 : 12'h7E9;
      slot[source] = source < SOURCES ? source_slot[source][0] : source == 4 ? 61 : 62;
    end
    program_slot(slot[4], owner[4], 1);
    program_slot(slot[5], owner[5], 1);

    note("64 reads of six sources held at the host until all are ready, the last in the highest read entry");
    full_tracker(0, owner, slot);
    note("64 reads and 64 writes of six sources held at the host, the last write in the highest entry");
    full_tracker(1, owner, slot);

    note("continuous traffic, five sources reading and one writing, the host taking completions at 5 percent");
    u_host.largest_ahead = 0;
    u_host.largest_between = 0;
    u_host.cpl_ready_percent = 5;
    reads = 0;
    for (int index = 0; index < 200; index++) begin
      int source;
      source = $urandom_range(5);
      send(source == 5 ? 2'b01 : 2'b00, line_address(slot[source], 12'($urandom)), owner[source]);
      reads += source == 5 ? 0 : 1;
    end
    drain(60000, "continuous traffic of six sources");
    u_host.cpl_ready_percent = 100;
    $display("continuous traffic, %0d reads and %0d writes: at most %0d completions of other entries after ready (limit %0d), at most %0d between successive completions of a source",
             reads, 200 - reads, u_host.largest_ahead, COMPLETIONS_AHEAD_MAX, u_host.largest_between);
    end_run();
  endtask


  // mask queue stress: reads held at memory and then answered back to back, in rounds

  int maskq_reads = 0;
  int maskq_writes = 0;

  function automatic void maskq_read(int index);
    int source;
    maskq_reads++;
    source = index % SOURCES;
    send(2'b00, line_address(source_slot[source][(index / SOURCES) % 2], 12'(index)), source_id[source]);
  endfunction

  function automatic void maskq_write(int index);
    int source;
    maskq_writes++;
    source = index % SOURCES;
    send(2'b01, line_address(source_slot[source][(index / SOURCES) % 2], 12'(index)), source_id[source]);
  endfunction

  // With settle set, each round ends on held_settle and a hang ends the rounds; otherwise on a drain.
  task automatic maskq_rounds(string what, int held, int rounds, int pre, int on_cycles, int off_cycles, int reads_after,
                              int writes_after, int writes_before, int read_percent, int delay, int first, int pause,
                              bit settle, output bit hung);
    int next_key = 0;
    hung = 0;
    for (int round = 0; round < rounds && !hung; round++) begin
      note($sformatf("round %0d: %0d requests held at memory", round, held));
      u_memory.hold_reads = 1;
      u_memory.hold_writes = 1;
      for (int index = 0; index < writes_before; index++) begin
        maskq_write(next_key++);
      end
      for (int index = 0; index < held; index++) begin
        if ($urandom_range(99) < read_percent) begin
          maskq_read(next_key++);
        end else begin
          maskq_write(next_key++);
        end
      end
      wait_for("requests at memory", 20000, u_memory.requests_seen, next_key);
      cycles(pre);

      note("release");
      u_memory.hold_writes = 0;
      if (delay == 0) begin
        for (int index = 0; index < reads_after; index++) begin
          maskq_read(next_key++);
        end
      end
      for (int index = 0; index < writes_after; index++) begin
        maskq_write(next_key++);
      end

      // with a delay, the writes go first and the reads are answered after it
      if (delay > 0) begin
        cycles(delay);
        for (int index = 0; index < reads_after; index++) begin
          maskq_read(next_key++);
        end
      end
      if (first > 0) begin
        int target;
        target = u_memory.reads_answered + first;
        u_memory.hold_reads = 0;
        while (u_memory.reads_answered < target) begin
          @(posedge core_clk);
        end
        u_memory.hold_reads = 1;
        note($sformatf("%0d reads answered, memory pauses %0d cycles", first, pause));
        cycles(pause);
      end
      if (off_cycles == 0) begin
        u_memory.hold_reads = 0;
      end else begin
        while (u_memory.reads_outstanding > 0 || !u_host.idle()) begin
          u_memory.hold_reads = 0;
          cycles(on_cycles);
          u_memory.hold_reads = 1;
          cycles(off_cycles);
        end
        u_memory.hold_reads = 0;
      end
      if (settle) begin
        held_settle($sformatf("%s, round %0d", what, round), maskq_reads, maskq_writes, hung);
      end else begin
        drain(40000, $sformatf("round %0d", round));
      end
    end
  endtask

  task automatic run_maskq();
    int held = 64;
    int order = 0;
    int latency = 4;
    int rounds = 3;
    int pre = 20;
    int on_cycles = 0;
    int off_cycles = 0;
    int reads_after = 0;
    int writes_after = 0;
    int writes_before = 0;
    int read_percent = 100;
    int delay = 0;
    int first = 0;
    int pause = 0;
    bit hung;
    void'($value$plusargs("mq_held=%d", held));
    void'($value$plusargs("mq_order=%d", order));
    void'($value$plusargs("mq_latency=%d", latency));
    void'($value$plusargs("mq_rounds=%d", rounds));
    void'($value$plusargs("mq_pre=%d", pre));
    void'($value$plusargs("mq_on=%d", on_cycles));
    void'($value$plusargs("mq_off=%d", off_cycles));
    void'($value$plusargs("mq_reads_after=%d", reads_after));
    void'($value$plusargs("mq_writes_after=%d", writes_after));
    void'($value$plusargs("mq_writes_before=%d", writes_before));
    void'($value$plusargs("mq_read_percent=%d", read_percent));
    void'($value$plusargs("mq_delay=%d", delay));
    void'($value$plusargs("mq_first=%d", first));
    void'($value$plusargs("mq_pause=%d", pause));
    watchdog_cycles = 400000;
    start_run(1);
    u_memory.latency_min = latency;
    u_memory.latency_max = latency;
    u_memory.oldest_first = order == 1;
    u_memory.newest_first = order == 2;
    $display("maskq: lanes %0d, held %0d, order %0d, latency %0d, rounds %0d, pre %0d, on %0d, off %0d, reads after %0d, writes after %0d, writes before %0d, read percent %0d, delay %0d, first %0d, pause %0d",
             lanes, held, order, latency, rounds, pre, on_cycles, off_cycles, reads_after, writes_after,
             writes_before, read_percent, delay, first, pause);
    maskq_rounds("maskq", held, rounds, pre, on_cycles, off_cycles, reads_after, writes_after, writes_before, read_percent,
                 delay, first, pause, 0, hung);
    // the queue monitor reads the tag unit's inside, so only the probe's own build binds it
`ifdef MEE_MASK_PROBE
    $display("FIGURE mask_peak %0d", dut.u_mask_probe.peak);
    $display("FIGURE mask_waiting_peak %0d", dut.u_mask_probe.backlog_peak);
    $display("FIGURE mask_overflows %0d", dut.u_mask_probe.overflows);
`endif
    end_run();
  endtask

  // held reads: memory holds a full read tracker, answers a few of the reads, pauses and then answers back to back
  // while more requests stream in

  localparam int HELD_SLOTS = 8;
  localparam int HELD_READS = 64;

  // No completion for this long while one is due counts as a hang. It is more than twice the cipher work of a
  // full read tracker at two lanes (64 lines at 25 cycles), the most that the newest-first answers can put
  // ahead of a source's oldest read.
  localparam int HELD_STALL_CYCLES = 4000;

  int          held_slot [HELD_SLOTS] = '{3, 17, 42, 77, 100, 18, 61, 62};
  logic [11:0] held_owner [HELD_SLOTS] = '{12'h0A1, 12'h5C3, 12'hF00, 12'h123, 12'h2B4, 12'h7E9, 12'h3D6, 12'h888};
  int          held_key = 0;
  int          held_longest_stall = 0;
  string       held_hangs [$];

  function automatic request_t held_request(bit write, int index);
    int place;
    place = index % HELD_SLOTS;
    return make_request(write ? 2'b01 : 2'b00, line_address(held_slot[place], 12'(held_key++)), held_owner[place]);
  endfunction

  function automatic void held_send(bit write, int index);
    u_host.send(held_request(write, index));
  endfunction

  function automatic int held_left(bit write);
    int count;
    count = write ? writes_in_flight : reads_in_flight;
    foreach (u_host.requests[index]) begin
      count += u_host.requests[index].opcode[0] == write ? 1 : 0;
    end
    count += u_host.offering && u_host.offered.opcode[0] == write ? 1 : 0;
    return count;
  endfunction

  task automatic held_settle(string what, int reads, int writes, output bit hung);
    longint progress;
    int beats;
    hung = 0;
    progress = cycle;
    beats = u_host.cpl_beats;
    while (pending_completions() > 0 || !u_host.idle()) begin
      @(posedge core_clk);
      if (u_host.cpl_beats != beats) begin
        beats = u_host.cpl_beats;
        held_longest_stall = int'(cycle - progress) > held_longest_stall ? int'(cycle - progress) : held_longest_stall;
        progress = cycle;
      end
      if (cycle - progress >= HELD_STALL_CYCLES) begin
        held_hangs.push_back($sformatf("%s: %0d reads and %0d writes taken by the slice never completed and %0d reads and %0d writes were never taken, of %0d reads and %0d writes; no completion since cycle %0d, memory holds %0d unanswered",
                       what, reads_in_flight, writes_in_flight, held_left(0) - reads_in_flight,
                       held_left(1) - writes_in_flight, reads, writes, progress,
                       u_memory.reads_outstanding + u_memory.writes_outstanding));
        $display("cycle %0d: hang, %s", cycle, held_hangs[$]);
        hung = 1;
        return;
      end
    end
    if (pending_memory_ops() > 0 || u_memory.reads_outstanding > 0 || u_memory.writes_outstanding > 0) begin
      fail($sformatf("%s: every access completed, but %0d memory requests were never sent and %0d reads and %0d writes were never answered",
                     what, pending_memory_ops(), u_memory.reads_outstanding, u_memory.writes_outstanding));
    end
    $display("%s: %0d reads and %0d writes completed, longest stretch without a completion %0d cycles (limit %0d)",
             what, reads, writes, held_longest_stall, HELD_STALL_CYCLES);
  endtask

  task automatic held_after(string what);
    logic [39:0] addr;
    addr = line_address(held_slot[1], 12'(held_key++));
    send(2'b01, addr, held_owner[1]);
    send(2'b00, addr, held_owner[1]);
    drain(2000, $sformatf("%s: a write and a read of its line afterwards", what));
  endtask

  // the next case starts from a core reset, so that it meets the slice in the same state whatever came before
  task automatic held_reset();
    u_memory.hold_reads = 0;
    u_memory.hold_writes = 0;
    u_memory.release_requests = 0;
    u_memory.batch_reads = -1;
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_host_ready("held reads reset");
    for (int place = 0; place < HELD_SLOTS; place++) begin
      program_slot(held_slot[place], held_owner[place], 1);
    end
  endtask

  task automatic held_reads(int first, int pause, int after, int latency);
    request_t request;
    bit hung;
    note($sformatf("%0d reads held at memory, %0d answered, a pause of %0d cycles, then the rest answered back to back with %0d more reads",
                   HELD_READS, first, pause, after));
    held_longest_stall = 0;
    u_memory.latency_min = latency;
    u_memory.latency_max = latency;
    u_memory.oldest_first = 1;
    u_memory.newest_first = 0;
    u_memory.hold_reads = 1;
    u_memory.release_requests = u_memory.requests_seen + HELD_READS;
    u_memory.batch_reads = first;
    u_memory.batch_pause = pause;
    for (int index = 0; index < HELD_READS; index++) begin
      held_send(0, index);
    end
    wait_for("held reads answered", 6000, u_memory.reads_answered, u_memory.reads_answered + first);
    cycles(1);

    // the host offers the next reads in the cycle that the memory answers again
    for (int index = 0; index < after; index++) begin
      request = held_request(0, HELD_READS + index);
      request.offer_cycle = u_memory.resume_cycle + 1;
      u_host.send(request);
    end
    $display("held reads: released at cycle %0d, %0d answers ended at %0d, answers again and %0d reads offered from %0d",
             u_memory.release_cycle, first, u_memory.batch_end_cycle, after, u_memory.resume_cycle);
    held_settle("held reads", HELD_READS + after, 0, hung);
    if (!hung) begin
      held_after("held reads");
    end
  endtask

  // The mixed case comes first, on the random stream of the seed that the run is pinned to (see the clocks).
  task automatic run_heldreads();
    int first = 9;
    int pause = 33;
    int after = 127;
    int latency = 0;
    bit hung;
    void'($value$plusargs("held_first=%d", first));
    void'($value$plusargs("held_pause=%d", pause));
    void'($value$plusargs("held_after=%d", after));
    void'($value$plusargs("held_latency=%d", latency));
    watchdog_cycles = 60000;
    start_run(1);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.newest_first = 1;
    note("mixed: 8 writes and 64 requests of 70 percent reads held, then answered newest first with 64 reads and 16 writes more");
    held_longest_stall = 0;
    maskq_rounds("mixed", 64, 1, 0, 0, 0, 64, 16, 8, 70, 0, 0, 0, 1, hung);
    if (!hung) begin
      held_after("mixed");
    end
    u_memory.newest_first = 0;
    held_reset();
    held_reads(first, pause, after, latency);

    // hangs fail only after both cases, so that the first does not hide the second
    foreach (held_hangs[index]) begin
      fail(held_hangs[index]);
    end
    end_run();
  endtask

  // One process a run. The simulator compiles each process as one function, and one function holding every
  // run took the compiler over half an hour.
  initial begin
    #0.001;
    if (test == "workload") begin
      run_workload();
    end
  end

  initial begin
    #0.001;
    if (test == "latency") begin
      run_latency();
    end
  end

  initial begin
    #0.001;
    if (test == "order") begin
      run_order();
    end
  end

  initial begin
    #0.001;
    if (test == "poison") begin
      run_poison();
    end
  end

  initial begin
    #0.001;
    if (test == "apb") begin
      run_apb();
    end
  end

  initial begin
    #0.001;
    if (test == "resets") begin
      run_resets();
    end
  end

  initial begin
    #0.001;
    if (test == "idle") begin
      run_idle();
    end
  end

  initial begin
    #0.001;
    if (test == "backpressure") begin
      run_backpressure();
    end
  end

  initial begin
    #0.001;
    if (test == "beatgap") begin
      run_beatgap();
    end
  end

  initial begin
    #0.001;
    if (test == "fairness") begin
      run_fairness();
    end
  end

  initial begin
    #0.001;
    if (test == "maskq") begin
      run_maskq();
    end
  end

  initial begin
    #0.001;
    if (test == "heldreads") begin
      run_heldreads();
    end
  end

  initial begin
    #0.001;
    if (!(test inside {"workload", "latency", "order", "poison", "apb", "resets", "idle", "backpressure", "beatgap", "fairness", "maskq", "heldreads"})) begin
      $display("BENCH FAIL: no run named %s", test);
      $finish;
    end
  end

endmodule
