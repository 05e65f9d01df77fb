module dispatch_tb;

  import mee_pkg::*;

  localparam int LANES = 3;
  localparam int OP_CYCLES = 20;
  localparam int MASK_PLACES = mask_places(LANES);

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic [LANES-1:0]                 load_valid;
  logic [LANES-1:0]                 load_decrypt;
  logic [LANES-1:0][127:0]          load_data;
  logic [LANES-1:0][127:0]          load_key;
  logic [LANES-1:0][LANE_TAG_W-1:0] load_tag;
  logic [LANES-1:0]                 load_tweak_enable;
  logic [LANES-1:0][3:0]            load_index;
  logic [LANES-1:0][2:0]            load_block;
  logic [LANES-1:0]                 tweak_valid;
  logic [LANES-1:0][3:0]            tweak_index;
  logic [LANES-1:0][6:0]            tweak_entry;
  logic                             mask_taken;
  logic [LANES-1:0]                 row_valid;
  logic [LANES-1:0]                 row_ready;
  logic [LANES-1:0][6:0]            row_entry;
  logic [LANES-1:0]                 row_half;
  logic                             key_tweak_req;
  logic [6:0]                       key_tweak_slot;
  logic                             key_tweak_rvalid;
  logic [127:0]                     key_tweak_rdata;
  logic                             key_block_req;
  logic                             key_block_decrypt;
  logic [6:0]                       key_block_slot;
  logic                             key_block_rvalid;
  logic [127:0]                     key_block_rdata;
  logic [3:0]                       stage_req;
  logic [3:0][5:0]                  stage_addr;
  logic [3:0]                       stage_gnt;
  logic [3:0]                       stage_rvalid;
  logic [3:0][255:0]                stage_rdata;
  logic                             arrival_valid;
  logic [5:0]                       arrival_index;
  logic                             push_valid;
  logic [5:0]                       push_index;
  logic                             pair_ready_valid;
  logic [5:0]                       pair_ready_index;
  logic [63:0]                      pair_ready;
  logic [6:0]                       arrival_slot;
  logic                             query_load;
  logic [6:0]                       query_next;
  logic [6:0]                       query_slot;
  logic                             value_valid;
  logic [6:0]                       value_entry;
  logic [11:0]                      value_srcid;
  logic [39:0]                      value_addr;
  logic                             tweak_key_valid;
  logic [6:0]                       tweak_key_entry;
  logic                             block_key_valid;
  logic [6:0]                       block_key_entry;
  logic                             block_key_row;
  logic [LANES-1:0]                 wake_lane;
  logic                             wake_tweak_file;

  dispatch #(.LANES(LANES)) u_dut (.*);

  // line table of the tracker
  logic [11:0] entry_srcid [128];
  logic [39:0] entry_addr [128];

  initial begin
    for (int e = 0; e < 128; e++) begin
      entry_srcid[e] = 12'h100 + 12'(e * 37);
      entry_addr[e] = {7'(e * 5 + 3), 33'h1_2345_0000 + 33'(e * 64'h1_0001)};
    end
  end

  assign arrival_slot = entry_addr[{1'b0, arrival_index}][39:33];

  // the tracker's copy of the queue head, loaded from query_next
  logic [6:0] query_held;

  always @(posedge clk) begin
    if (query_load) begin
      query_held <= query_next;
    end
  end

  assign query_slot = entry_addr[query_held][39:33];

  // the slot lookup must name the head whenever a refill can read it
  always @(posedge clk) begin
    if (!rst && !u_dut.queue_empty && query_held !== u_dut.query_entry) begin
      $error("tracker's copy of the queue head is %0h at %0d, head is %0h", query_held, cycle, u_dut.query_entry);
      errors++;
    end
  end

  // the field read is asked a cycle ahead, and its result is registered
  logic       value_read;
  logic [6:0] value_read_entry;

  always @(posedge clk) begin
    value_read <= value_valid;
    if (value_valid) begin
      value_read_entry <= value_entry;
    end
    if (value_read) begin
      value_srcid <= entry_srcid[value_read_entry];
      value_addr <= entry_addr[value_read_entry];
    end
  end

  // key table and staging contents
  function automatic logic [127:0] tweak_key_of(input logic [6:0] slot);
    return {4{25'h1abcdef, slot}};
  endfunction

  function automatic logic [127:0] block_key_of(input logic [6:0] slot, input logic decrypt);
    return {4{24'h5a5a5a, decrypt, slot}};
  endfunction

  function automatic logic [255:0] row_of(input int bank, input logic [5:0] index);
    logic [255:0] row;
    for (int w = 0; w < 8; w++) begin
      row[32*w +: 32] = {8'(bank), 8'(index), 8'(w), 8'hc3};
    end
    return row;
  endfunction

  logic [1:0]       tweak_pipe;
  logic [1:0][6:0]  tweak_slot_pipe;
  logic [1:0]       block_pipe;
  logic [1:0][6:0]  block_slot_pipe;
  logic [1:0]       block_decrypt_pipe;
  logic [1:0][3:0]  stage_pipe;
  logic [1:0][3:0][5:0] stage_addr_pipe;

  assign stage_gnt = stage_req;

  always @(posedge clk) begin
    tweak_pipe <= {tweak_pipe[0], key_tweak_req};
    tweak_slot_pipe <= {tweak_slot_pipe[0], key_tweak_slot};
    block_pipe <= {block_pipe[0], key_block_req};
    block_slot_pipe <= {block_slot_pipe[0], key_block_slot};
    block_decrypt_pipe <= {block_decrypt_pipe[0], key_block_decrypt};
    stage_pipe <= {stage_pipe[0], stage_req};
    stage_addr_pipe <= {stage_addr_pipe[0], stage_addr};
  end

  assign key_tweak_rvalid = tweak_pipe[1];
  assign key_tweak_rdata = tweak_pipe[1] ? tweak_key_of(tweak_slot_pipe[1]) : 'x;
  assign key_block_rvalid = block_pipe[1];
  assign key_block_rdata = block_pipe[1] ? block_key_of(block_slot_pipe[1], block_decrypt_pipe[1]) : 'x;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stage_rvalid[b] = stage_pipe[1][b];
      stage_rdata[b] = stage_pipe[1][b] ? row_of(b, stage_addr_pipe[1][b]) : 'x;
    end
  end

  // expected values of a load
  function automatic logic [127:0] tweak_block_of(input logic [6:0] entry);
    return byte_swap128({76'd0, entry_srcid[entry], entry_addr[entry]});
  endfunction

  function automatic logic [127:0] data_block_of(input logic [6:0] entry, input logic [1:0] block);
    logic [255:0] row;
    row = row_of({entry[6], block[1]}, entry[5:0]);
    return byte_swap128(block[0] ? row[255:128] : row[127:0]);
  endfunction

  // line bookkeeping
  int  line_state [128];     // 0 idle, 1 waiting, 2 tweak issued, 3 done
  int  line_ready_cycle [128];
  int  tweak_load_cycle [128];
  int  tweak_key_count [128];
  int  block_key_count [128][2];
  int  rows_done [128];
  int  tf_line [16];
  bit  tf_written [16];
  int  lines_done = 0;
  int  lines_started = 0;

  // lanes and unload
  // results by the cycle they leave the lane, and rows waiting for staging
  bit        out_pending [LANES][64];
  lane_tag_t out_tag [LANES][64];
  lane_tag_t row_tag [LANES][8];
  int        row_cycle [LANES][8];
  int        row_head [LANES];
  int        row_tail [LANES];
  int  lane_last_load [LANES][2];
  int  lane_first_loads [LANES][512];
  int  lane_turns [LANES];
  int  lane_loads_in_turn [LANES];
  int  single_tweaks = 0;
  int  single_cycle [64];
  int  single_count = 0;
  int  tweak_pairs = 0;
  int  block_pairs = 0;
  int  grant_percent = 100;
  int  last_waiting = 0;

  always @(posedge clk) begin
    if (u_dut.head0.valid || u_dut.queue_count != 0) begin
      last_waiting <= cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (load_valid[l]) begin
          lane_tag_t tag;
          int slot;
          tag = lane_tag_t'(load_tag[l]);
          slot = cycle % 2;
          if (lane_last_load[l][slot] > cycle - OP_CYCLES) begin
            $error("lane %0d slot %0d loaded at %0d, previous load at %0d", l, slot, cycle, lane_last_load[l][slot]);
            errors++;
          end
          lane_last_load[l][slot] = cycle;
          if (lane_last_load[l][1 - slot] == cycle - 1 && lane_loads_in_turn[l] == 1) begin
            lane_loads_in_turn[l] = 2;
          end else begin
            lane_loads_in_turn[l] = 1;
            if (lane_turns[l] < 512) begin
              lane_first_loads[l][lane_turns[l]] = cycle;
              lane_turns[l]++;
            end
          end
          out_pending[l][(cycle + OP_CYCLES + 1) % 64] = 1'b1;
          out_tag[l][(cycle + OP_CYCLES + 1) % 64] = tag;
          if (tag.is_tweak) begin
            if (load_data[l] !== tweak_block_of(tag.entry) || load_key[l] !== tweak_key_of(entry_addr[tag.entry][39:33])
                || load_decrypt[l] || load_tweak_enable[l]) begin
              $error("tweak load of entry %0h at %0d has wrong data, key or flags", tag.entry, cycle);
              errors++;
            end
            if (line_state[tag.entry] != 2) begin
              $error("tweak load of entry %0h in state %0d", tag.entry, line_state[tag.entry]);
              errors++;
            end
            tweak_load_cycle[tag.entry] = cycle;
            if (tf_line[tag.tf_index] != int'(tag.entry)) begin
              $error("tweak of entry %0h into tweak-file entry %0d held by %0h", tag.entry, tag.tf_index, tf_line[tag.tf_index]);
              errors++;
            end
          end else begin
            if (load_data[l] !== data_block_of(tag.entry, tag.block)
                || load_key[l] !== block_key_of(entry_addr[tag.entry][39:33], !tag.entry[6])
                || load_decrypt[l] !== !tag.entry[6] || !load_tweak_enable[l]
                || load_index[l] != tag.tf_index || load_block[l] != {1'b0, tag.block}) begin
              $error("block %0d load of entry %0h at %0d has wrong data, key or flags", tag.block, tag.entry, cycle);
              errors++;
            end
            if (tf_line[tag.tf_index] != int'(tag.entry) || !tf_written[tag.tf_index]) begin
              $error("block load of entry %0h reads tweak-file entry %0d before its T", tag.entry, tag.tf_index);
              errors++;
            end
            if (cycle < tweak_load_cycle[tag.entry] + 22) begin
              $error("block load of entry %0h at %0d, tweak loaded at %0d", tag.entry, cycle, tweak_load_cycle[tag.entry]);
              errors++;
            end
          end
        end
      end
    end
  end

  // mask queue of the tag unit, one mask taken a cycle unless its port is held
  int masks_waiting = 0;
  int mask_hold = 0;
  int masks_peak = 0;

  always @(posedge clk) begin
    if (rst) begin
      masks_waiting = 0;
      mask_taken <= 1'b0;
    end else begin
      mask_taken <= masks_waiting > 0 && mask_hold == 0;
      masks_waiting = masks_waiting - int'(masks_waiting > 0 && mask_hold == 0) + $countones(tweak_valid);
      if (mask_hold > 0) mask_hold--;
      if (masks_waiting > masks_peak) masks_peak = masks_waiting;
      if (masks_waiting > MASK_PLACES) begin
        $error("mask queue holds %0d masks, more than its %0d places", masks_waiting, MASK_PLACES);
        errors++;
      end
    end
  end

  // tweak results and rows
  always @(posedge clk) begin
    tweak_valid <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (row_valid[l] && row_ready[l]) begin
        lane_tag_t done_tag;
        done_tag = row_tag[l][row_head[l] % 8];
        row_head[l]++;
        rows_done[done_tag.entry]++;
        if (rows_done[done_tag.entry] == 2) begin
          line_state[done_tag.entry] = 3;
          lines_done++;
          for (int e = 0; e < 16; e++) begin
            if (tf_line[e] == int'(done_tag.entry)) begin
              tf_line[e] = -1;
            end
          end
        end
      end
      if (out_pending[l][(cycle + 1) % 64]) begin
        lane_tag_t out;
        out = out_tag[l][(cycle + 1) % 64];
        out_pending[l][(cycle + 1) % 64] = 1'b0;
        if (out.is_tweak) begin
          tweak_valid[l] <= 1'b1;
          tweak_index[l] <= out.tf_index;
          tweak_entry[l] <= out.entry;
          tf_written[out.tf_index] = 1'b1;
        end else if (out.block[0]) begin
          row_tag[l][row_tail[l] % 8] = out;
          row_cycle[l][row_tail[l] % 8] = cycle + 3;
          row_tail[l]++;
        end
      end
      if (row_tail[l] != row_head[l] && row_cycle[l][row_head[l] % 8] <= cycle + 1) begin
        row_valid[l] <= 1'b1;
        row_entry[l] <= row_tag[l][row_head[l] % 8].entry;
        row_half[l] <= row_tag[l][row_head[l] % 8].block[1];
      end else begin
        row_valid[l] <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      row_ready[l] <= ($urandom_range(99) < grant_percent);
    end
  end




  // tweak-file allocation as seen at the decisions
  always @(posedge clk) begin
    if (!rst && u_dut.tweak_decide) begin
      if (tf_line[u_dut.tf_next0] != -1) begin
        $error("tweak-file entry %0d allocated while held", u_dut.tf_next0);
        errors++;
      end
      tf_line[u_dut.tf_next0] = u_dut.cand0.entry;
      tf_written[u_dut.tf_next0] = 1'b0;
      line_state[u_dut.cand0.entry] = 2;
      lines_started++;
      if (u_dut.tweak_two) begin
        tf_line[u_dut.tf_next1] = u_dut.cand1.entry;
        tf_written[u_dut.tf_next1] = 1'b0;
        line_state[u_dut.cand1.entry] = 2;
        lines_started++;
        tweak_pairs++;
      end else begin
        single_tweaks++;
        if (single_count < 64) begin
          single_cycle[single_count] = cycle;
          single_count++;
        end
      end
    end
    if (!rst && u_dut.block_decide) begin
      block_pairs++;
    end
  end

  // key-read events
  always @(posedge clk) begin
    if (!rst) begin
      if (tweak_key_valid != key_tweak_req || block_key_valid != key_block_req) begin
        $error("key event and key request differ at %0d", cycle);
        errors++;
      end
      if (tweak_key_valid) begin
        tweak_key_count[tweak_key_entry]++;
        if (key_tweak_slot != entry_addr[tweak_key_entry][39:33]) begin
          $error("tweak key of entry %0h read from slot %0d", tweak_key_entry, key_tweak_slot);
          errors++;
        end
      end
      if (block_key_valid) begin
        block_key_count[block_key_entry][block_key_row]++;
        if (key_block_slot != entry_addr[block_key_entry][39:33] || key_block_decrypt != !block_key_entry[6]) begin
          $error("block key of entry %0h read wrongly", block_key_entry);
          errors++;
        end
      end
    end
  end

  // tracker side: pairs of a read open a few cycles after its arrival
  int pair_open_cycle [64];

  // the tag unit's take is shown in the cycle before the level rises
  always @(posedge clk) begin
    pair_ready_valid <= 1'b0;
    for (int r = 0; r < 64; r++) begin
      if (pair_open_cycle[r] == cycle + 2) begin
        pair_ready_valid <= 1'b1;
        pair_ready_index <= 6'(r);
      end
      if (pair_open_cycle[r] == cycle + 1) begin
        pair_ready[r] <= 1'b1;
      end else if (pair_open_cycle[r] < 0 || pair_open_cycle[r] > cycle + 1) begin
        pair_ready[r] <= 1'b0;
      end
    end
  end

  task automatic arrive(input int index, input int open_delay);
    @(negedge clk);
    arrival_valid = 1'b1;
    arrival_index = 6'(index);
    line_state[index] = 1;
    line_ready_cycle[index] = cycle;
    pair_open_cycle[index] = cycle + 2 + open_delay;
    @(negedge clk);
    arrival_valid = 1'b0;
  endtask

  task automatic push_write(input int index);
    @(negedge clk);
    push_valid = 1'b1;
    push_index = 6'(index);
    line_state[64 + index] = 1;
    @(negedge clk);
    push_valid = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (lines_done < lines_started || u_dut.head0.valid || u_dut.queue_count != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("dispatch did not drain in %0d cycles", limit);
        errors++;
        break;
      end
    end
    repeat (5) @(posedge clk);
  endtask

  function automatic void reset_lines();
    for (int e = 0; e < 128; e++) begin
      line_state[e] = 0;
      rows_done[e] = 0;
      tweak_key_count[e] = 0;
      block_key_count[e][0] = 0;
      block_key_count[e][1] = 0;
      tweak_load_cycle[e] = -100;
    end
    for (int r = 0; r < 64; r++) begin
      pair_open_cycle[r] = -1;
    end
  endfunction

  function automatic void check_keys(input string name);
    for (int e = 0; e < 128; e++) begin
      if (line_state[e] == 3 && (tweak_key_count[e] != 1 || block_key_count[e][0] != 1 || block_key_count[e][1] != 1)) begin
        $error("%s: entry %0h made %0d tweak and %0d/%0d block key reads", name, e,
               tweak_key_count[e], block_key_count[e][0], block_key_count[e][1]);
        errors++;
      end
      if (line_state[e] == 1 || line_state[e] == 2) begin
        $error("%s: entry %0h never finished", name, e);
        errors++;
      end
    end
  endfunction

  initial begin
    int first_load;
    int arrival_cycle;
    int turn_gaps;
    int turn_slips;
    int window_start;
    int window_end;
    int pair_start;
    int saturated_lines;
    int saturated_cycles;

    arrival_valid = 1'b0;
    arrival_index = '0;
    push_valid = 1'b0;
    push_index = '0;
    for (int e = 0; e < 16; e++) begin
      tf_line[e] = -1;
      tf_written[e] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_last_load[l][0] = -100;
      lane_last_load[l][1] = -100;
      lane_loads_in_turn[l] = 0;
      lane_turns[l] = 0;
      row_head[l] = 0;
      row_tail[l] = 0;
      for (int k = 0; k < 64; k++) begin
        out_pending[l][k] = 1'b0;
      end
    end
    reset_lines();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // arrival bypass: tweak key read in the arrival cycle, tweak loaded two edges later
    @(negedge clk);
    arrival_cycle = cycle;
    arrival_valid = 1'b1;
    arrival_index = 6'd5;
    line_state[5] = 1;
    pair_open_cycle[5] = cycle + 4;
    #1;
    if (!key_tweak_req || key_tweak_slot != entry_addr[5][39:33] || tweak_key_entry != 7'd5) begin
      $error("bypass: no tweak key read in the arrival cycle");
      errors++;
    end
    @(negedge clk);
    arrival_valid = 1'b0;
    first_load = -1;
    for (int k = 0; k < 40 && first_load < 0; k++) begin
      if (|load_valid) begin
        first_load = cycle;
      end else begin
        @(negedge clk);
      end
    end
    if (first_load != arrival_cycle + 2) begin
      $error("bypass: tweak loaded in cycle %0d, arrival in cycle %0d", first_load, arrival_cycle);
      errors++;
    end
    for (int k = 0; k < 40 && !key_block_req; k++) begin
      @(negedge clk);
    end
    if (cycle != first_load + 20) begin
      $error("bypass: first pair decided in cycle %0d, tweak loaded in cycle %0d", cycle, first_load);
      errors++;
    end
    $display("bypass: arrival in cycle %0d, tweak load %0d, pair 0 decision %0d", arrival_cycle, first_load, cycle);
    wait_idle(200);
    check_keys("bypass");

    // tweak pairing: three reads take one lane each, then two writes wait for a lane and share it
    reset_lines();
    tweak_pairs = 0;
    single_tweaks = 0;
    for (int r = 10; r < 13; r++) begin
      arrive(r, 3);
      @(negedge clk);
    end
    push_write(1);
    push_write(2);
    wait_idle(300);
    check_keys("pairing");
    if (tweak_pairs != 1 || single_tweaks != 3) begin
      $error("pairing: %0d tweak pairs and %0d single tweaks, expected 1 and 3", tweak_pairs, single_tweaks);
      errors++;
    end
    $display("pairing: %0d tweak pairs, %0d single tweaks", tweak_pairs, single_tweaks);

    // saturation: 64 writes and 60 reads, reads arriving every other cycle
    reset_lines();
    tweak_pairs = 0;
    single_tweaks = 0;
    block_pairs = 0;
    single_count = 0;
    grant_percent = 90;
    for (int l = 0; l < LANES; l++) begin
      lane_turns[l] = 0;
    end
    pair_start = cycle;
    fork
      begin
        for (int w = 0; w < 64; w++) begin
          push_write(w);
        end
      end
      begin
        repeat (40) @(negedge clk);
        for (int r = 0; r < 60; r++) begin
          arrive(r, 3 + (r % 5));
        end
      end
    join
    wait_idle(4000);
    check_keys("saturation");
    $display("saturation: %0d lines, %0d tweak pairs, %0d single tweaks, %0d block pairs, %0d cycles",
             lines_done, tweak_pairs, single_tweaks, block_pairs, cycle - pair_start);

    // every lane turns exactly every 20 cycles while lines wait; the window
    // leaves out the start and the drain
    window_start = pair_start + 150;
    window_end = last_waiting - 40;
    turn_gaps = 0;
    turn_slips = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 1; k < lane_turns[l]; k++) begin
        if (lane_first_loads[l][k - 1] >= window_start && lane_first_loads[l][k] <= window_end) begin
          turn_gaps++;
          if (lane_first_loads[l][k] - lane_first_loads[l][k - 1] != OP_CYCLES) begin
            turn_slips++;
            $display("lane %0d: turn at %0d after %0d", l, lane_first_loads[l][k], lane_first_loads[l][k - 1]);
          end
        end
      end
    end
    saturated_cycles = window_end - window_start;
    saturated_lines = 0;
    $display("saturation: %0d turn gaps in cycles %0d to %0d, %0d not 20 cycles", turn_gaps, window_start, window_end, turn_slips);
    if (turn_gaps < LANES * saturated_cycles / OP_CYCLES - 2 * LANES || turn_slips != 0) begin
      $error("saturation: lanes do not turn every %0d cycles", OP_CYCLES);
      errors++;
    end

    // every turn of the window loads both slots
    for (int k = 0; k < single_count; k++) begin
      if (single_cycle[k] >= window_start && single_cycle[k] <= window_end) begin
        $error("saturation: single tweak turn in cycle %0d", single_cycle[k]);
        errors++;
      end
    end
    $display("saturation: %0d single tweak turns, all outside the window", single_count);

    // mask places: the tag unit takes no mask for 150 cycles while lines arrive, so the
    // tweak decisions must stop once every place is owed
    reset_lines();
    masks_peak = 0;
    mask_hold = 150;
    fork
      begin
        for (int w = 0; w < 32; w++) begin
          push_write(w);
        end
      end
      begin
        for (int r = 0; r < 32; r++) begin
          arrive(r, 3 + (r % 5));
        end
      end
    join
    wait_idle(4000);
    check_keys("mask places");
    if (masks_peak != MASK_PLACES) begin
      $error("mask places: at most %0d masks waiting, expected all %0d places filled", masks_peak, MASK_PLACES);
      errors++;
    end
    $display("mask places: at most %0d masks waiting", masks_peak);

    $display("dispatch_tb: %0d errors", errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("0 passed, 1 failed");
    $fatal(1, "timeout");
  end

endmodule
