module tracker_tb;

  localparam int LANES = 3;
  localparam int REQUESTS = 1024;
  localparam int NEVER = 32'h7fffffff;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic                  alloc_valid;
  logic                  alloc_is_write;
  logic [1:0]            alloc_opcode;
  logic [11:0]           alloc_srcid;
  logic [15:0]           alloc_tag;
  logic [39:0]           alloc_addr;
  logic [2:0]            alloc_cause;
  logic                  read_free;
  logic                  write_free;
  logic [5:0]            read_next;
  logic [5:0]            write_next;
  logic                  wdata_done_valid;
  logic [5:0]            wdata_done_index;
  logic                  cpl_valid;
  logic [6:0]            cpl_entry;
  logic [1:0]            cpl_opcode;
  logic [11:0]           cpl_srcid;
  logic [15:0]           cpl_tag;
  logic                  cpl_poison;
  logic [2:0]            cpl_cause;
  logic                  cpl_ready;
  logic [63:0]           row1_staged;
  logic                  free_valid;
  logic [6:0]            free_entry;
  logic                  send_valid;
  logic [6:0]            send_entry;
  logic [39:0]           send_addr;
  logic [11:0]           send_srcid;
  logic                  send_ready;
  logic                  issued_valid;
  logic [6:0]            issued_entry;
  logic [127:0]          outstanding;
  logic                  arrival_valid;
  logic [5:0]            arrival_index;
  logic                  read_staged_valid;
  logic [5:0]            read_staged_index;
  logic                  read_poison;
  logic                  write_ack_valid;
  logic [5:0]            write_ack_index;
  logic                  write_ack_poison;
  logic                  job_valid;
  logic [6:0]            job_entry;
  logic [6:0]            job_slot;
  logic [39:0]           job_addr;
  logic                  job_ready;
  logic                  key_read_valid;
  logic [6:0]            key_read_entry;
  logic                  xor_done_valid;
  logic [6:0]            xor_done_entry;
  logic                  xor_done_zero;
  logic                  xor_done_is_hash;
  logic                  slot_write_valid;
  logic [6:0]            slot_write_slot;
  logic [LANES-1:0]      row_valid;
  logic [LANES-1:0]      row_ready;
  logic [LANES-1:0][6:0] row_entry;
  logic [LANES-1:0]      row_half;
  logic [LANES-1:0]      row_coming;
  logic                  push_valid;
  logic [5:0]            push_index;
  logic                  pair_ready_valid;
  logic [5:0]            pair_ready_index;
  logic [63:0]           pair_ready;
  logic [6:0]            arrival_slot;
  logic                  query_load;
  logic [6:0]            query_next;
  logic [6:0]            query_slot;
  logic                  value_valid;
  logic [6:0]            value_entry;
  logic [11:0]           value_srcid;
  logic [39:0]           value_addr;
  logic                  tweak_key_valid;
  logic [6:0]            tweak_key_entry;
  logic                  block_key_valid;
  logic [6:0]            block_key_entry;
  logic                  block_key_row;
  logic                  tracker_busy;
  logic                  wake_staging;
  logic                  wake_mem_if;
  logic                  wake_tag_unit;

  tracker #(.LANES(LANES)) u_dut (.*);

  assign query_load = 1'b0;
  assign query_next = 7'd0;

  // requests in host order
  int          request_count = 0;
  logic [11:0] req_src [REQUESTS];
  logic [39:0] req_addr [REQUESTS];
  logic [15:0] req_tag [REQUESTS];
  logic [1:0]  req_opcode [REQUESTS];
  bit          req_write [REQUESTS];
  int          req_check [REQUESTS];
  bit          req_memory_poison [REQUESTS];
  bit          req_mac_bad [REQUESTS];
  bit          req_stale [REQUESTS];
  int          req_delay [REQUESTS];
  int          req_data_delay [REQUESTS];
  int          req_entry [REQUESTS];
  int          req_keys [REQUESTS];
  bit          req_sent [REQUESTS];
  bit          req_memory_done [REQUESTS];
  bit          req_data_done [REQUESTS];
  bit          req_completed [REQUESTS];
  bit          req_freed [REQUESTS];
  int          req_row1_late [REQUESTS];
  int          completed_count = 0;
  int          cause_count [7];
  int          line_waits = 0;
  int          live_count = 0;
  int          live_peak = 0;

  function automatic bit failed(input int s);
    return req_check[s] != 0;
  endfunction

  function automatic int expected_cause(input int s);
    if (req_check[s] != 0) begin
      return req_check[s] - 1;
    end else if (req_memory_poison[s] && req_sent[s]) begin
      return 3;
    end else if (req_mac_bad[s] && !req_write[s]) begin
      return 4;
    end else if (req_stale[s]) begin
      return 5;
    end
    return -1;
  endfunction

  // entry models
  int entry_seq [128];
  int due_arrival [128];
  int due_staged [128];
  int due_ack [128];
  int due_data [128];
  int due_tweak_key [128];
  int due_pair_key [128][2];
  int due_row [128][2];
  int due_hash_key [128];
  int due_hash_xor [128];
  int due_mask_xor [128];
  int tweak_key_cycle [128];
  int xor_count [128];
  bit job_seen [128];
  bit row_done [128][2];
  bit entry_waited [128];
  int row0_cycle [128];
  int prompt_offers = 0;
  int pair_level_due = -1;
  bit drop_meets_admit = 1'b0;
  bit offer_seen = 1'b0;

  function automatic void clear_entry(input int e);
    entry_seq[e] = -1;
    due_arrival[e] = NEVER;
    due_staged[e] = NEVER;
    due_ack[e] = NEVER;
    due_data[e] = NEVER;
    due_tweak_key[e] = NEVER;
    due_pair_key[e][0] = NEVER;
    due_pair_key[e][1] = NEVER;
    due_row[e][0] = NEVER;
    due_row[e][1] = NEVER;
    due_hash_key[e] = NEVER;
    due_hash_xor[e] = NEVER;
    due_mask_xor[e] = NEVER;
    tweak_key_cycle[e] = NEVER;
    xor_count[e] = 0;
    job_seen[e] = 1'b0;
    entry_waited[e] = 1'b0;
    row0_cycle[e] = NEVER;
    row_done[e][0] = 1'b0;
    row_done[e][1] = 1'b0;
  endfunction

  function automatic int pick_due(ref int due [128]);
    int best;
    best = -1;
    for (int e = 0; e < 128; e++) begin
      if (due[e] <= cycle && (best < 0 || due[e] < due[best])) begin
        best = e;
      end
    end
    return best;
  endfunction

  function automatic int jitter(input int low, input int high);
    return low + $urandom_range(high - low);
  endfunction

  // knobs
  int  send_ready_percent = 70;
  int  job_ready_percent = 80;
  int  cpl_ready_percent = 80;
  int  hold_free = -1;
  bit  manual_free_valid = 1'b0;
  logic [6:0] manual_free_entry;
  int  pending_slot_write = -1;
  int  next_slot_write = -1;

  // events of a cycle, driven at the falling edge
  logic       model_free_valid;
  logic [6:0] model_free_entry;

  assign free_valid = model_free_valid || manual_free_valid;
  assign free_entry = manual_free_valid ? manual_free_entry : model_free_entry;

  bit row_next [2] = '{1'b0, 1'b0};
  int egress_entry = -1;
  int egress_due = NEVER;
  bit egress_needs_row1 = 1'b0;

  always @(negedge clk) begin
    int e;
    arrival_valid <= 1'b0;
    read_staged_valid <= 1'b0;
    write_ack_valid <= 1'b0;
    wdata_done_valid <= 1'b0;
    tweak_key_valid <= 1'b0;
    block_key_valid <= 1'b0;
    key_read_valid <= 1'b0;
    xor_done_valid <= 1'b0;
    row_valid <= '0;
    row_coming <= '0;
    row_ready <= '1;
    model_free_valid <= 1'b0;
    send_ready <= ($urandom_range(99) < send_ready_percent);
    job_ready <= ($urandom_range(99) < job_ready_percent);
    cpl_ready <= (egress_entry < 0) && ($urandom_range(99) < cpl_ready_percent);

    if (!rst) begin
      // memory
      e = pick_due(due_arrival);
      if (e >= 0) begin
        arrival_valid <= 1'b1;
        arrival_index <= 6'(e);
        due_arrival[e] = NEVER;
        due_staged[e] = cycle + 2;
        due_tweak_key[e] = cycle + jitter(0, 3);
        if (!outstanding[e]) begin
          $error("arrival of entry %0d that is not outstanding", e);
          errors++;
        end
      end
      e = pick_due(due_staged);
      if (e >= 0) begin
        read_staged_valid <= 1'b1;
        read_staged_index <= 6'(e);
        read_poison <= req_memory_poison[entry_seq[e]];
        due_staged[e] = NEVER;
        req_memory_done[entry_seq[e]] = 1'b1;
      end
      e = pick_due(due_ack);
      if (e >= 0) begin
        write_ack_valid <= 1'b1;
        write_ack_index <= 6'(e - 64);
        write_ack_poison <= req_memory_poison[entry_seq[e]];
        due_ack[e] = NEVER;
        req_memory_done[entry_seq[e]] = 1'b1;
      end

      // host write data
      e = pick_due(due_data);
      if (e >= 0) begin
        wdata_done_valid <= 1'b1;
        wdata_done_index <= 6'(e - 64);
        due_data[e] = NEVER;
        req_data_done[entry_seq[e]] = 1'b1;
      end

      // cipher work: key reads, rows, hash and mask
      e = pick_due(due_tweak_key);
      if (e >= 0) begin
        tweak_key_valid <= 1'b1;
        tweak_key_entry <= 7'(e);
        due_tweak_key[e] = NEVER;
        tweak_key_cycle[e] = cycle;
        if (e < 64) begin
          due_mask_xor[e] = cycle + jitter(22, 26);
        end else begin
          due_pair_key[e][0] = cycle + jitter(21, 24);
          due_pair_key[e][1] = due_pair_key[e][0] + jitter(1, 3);
        end
      end
      begin
        int best;
        int row;
        best = -1;
        row = 0;
        for (int x = 0; x < 128; x++) begin
          for (int r = 0; r < 2; r++) begin
            if (due_pair_key[x][r] <= cycle && best < 0) begin
              best = x;
              row = r;
            end
          end
        end
        if (best >= 0) begin
          block_key_valid <= 1'b1;
          block_key_entry <= 7'(best);
          block_key_row <= 1'(row);
          due_pair_key[best][row] = NEVER;
          due_row[best][row] = cycle + jitter(24, 27) + (row == 1 ? req_row1_late[entry_seq[best]] : 0);
        end
      end
      // a row is announced by row_coming a cycle before row_valid, as the lane unload does
      for (int r = 0; r < 2; r++) begin
        int best;
        best = -1;
        if (row_next[r]) begin
          row_valid[r] <= 1'b1;
          row_next[r] = 1'b0;
        end else begin
          for (int x = 0; x < 128; x++) begin
            if (due_row[x][r] <= cycle && best < 0) begin
              best = x;
            end
          end
        end
        if (best >= 0) begin
          row_coming[r] <= 1'b1;
          row_next[r] = 1'b1;
          row_entry[r] <= 7'(best);
          row_half[r] <= 1'(r);
          due_row[best][r] = NEVER;
          row_done[best][r] = 1'b1;
          if (r == 0) begin
            row0_cycle[best] = cycle;
          end
        end
      end
      e = pick_due(due_hash_key);
      if (e >= 0) begin
        key_read_valid <= 1'b1;
        key_read_entry <= 7'(e);
        due_hash_key[e] = NEVER;
      end
      begin
        int hash_pick;
        int mask_pick;
        hash_pick = pick_due(due_hash_xor);
        mask_pick = pick_due(due_mask_xor);
        if (hash_pick >= 0 && (mask_pick < 0 || $urandom_range(1) == 0)) begin
          e = hash_pick;
          due_hash_xor[e] = NEVER;
          xor_done_is_hash <= 1'b1;
        end else if (mask_pick >= 0) begin
          e = mask_pick;
          due_mask_xor[e] = NEVER;
          xor_done_is_hash <= 1'b0;
        end else begin
          e = -1;
        end
        if (e >= 0) begin
          xor_count[e]++;
          xor_done_valid <= 1'b1;
          xor_done_entry <= 7'(e);
          xor_done_zero <= (xor_count[e] == 2) ? !req_mac_bad[entry_seq[e]] : 1'b0;
        end
      end

      // completion egress: the last beat frees the entry
      if (egress_entry >= 0 && egress_due <= cycle && (!egress_needs_row1 || row1_staged[egress_entry])) begin
        if (hold_free == egress_entry) begin
          hold_free = -2;
        end else if (hold_free != -2) begin
          if (egress_entry < 64 && !failed(entry_seq[egress_entry])
              && (!row_done[egress_entry][0] || !row_done[egress_entry][1])) begin
            $error("read entry %0d freed with a plaintext row still to come", egress_entry);
            errors++;
          end
          model_free_valid <= 1'b1;
          model_free_entry <= 7'(egress_entry);
          req_freed[entry_seq[egress_entry]] = 1'b1;
          egress_entry = -1;
        end
      end
    end
  end

  // dispatch's field reads, asked a cycle ahead in a quarter of the cycles,
  // with the result registered
  logic [11:0] value_srcid_due [2];
  logic [39:0] value_addr_due [2];
  bit          value_due [2] = '{1'b0, 1'b0};
  int          value_reads = 0;

  always @(negedge clk) begin
    int e;
    #1;
    value_valid <= 1'b0;
    e = $urandom_range(127);
    if (!rst && $urandom_range(3) == 0 && entry_seq[e] >= 0 && u_dut.valid[e]) begin
      value_valid <= 1'b1;
      value_entry <= 7'(e);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (value_due[1] && (value_srcid != value_srcid_due[1] || value_addr != value_addr_due[1])) begin
        $error("field read returned the wrong fields");
        errors++;
      end
      value_due[1] = value_due[0];
      value_srcid_due[1] = value_srcid_due[0];
      value_addr_due[1] = value_addr_due[0];
      value_due[0] = value_valid;
      if (value_valid) begin
        value_srcid_due[0] = req_src[entry_seq[value_entry]];
        value_addr_due[0] = req_addr[entry_seq[value_entry]];
        value_reads++;
      end
    end
  end

  // a key-table rewrite, in any cycle once the key table holds the command's slot
  always @(negedge clk) begin
    #1;
    slot_write_valid <= 1'b0;
    if (!rst && pending_slot_write >= 0) begin
      if (slot_write_slot == 7'(pending_slot_write)) begin
        slot_write_valid <= 1'b1;
        pending_slot_write = -1;
      end else begin
        slot_write_slot <= 7'(pending_slot_write);
      end
    end else if (!rst && next_slot_write >= 0) begin
      slot_write_slot <= 7'(next_slot_write);
    end
  end

  // a request sent is taken by memory at once: a cycle in the request register, and the transfer shown a cycle later
  logic       issue_stage;
  logic [6:0] issue_entry;

  always @(posedge clk) begin
    if (rst) begin
      issue_stage <= 1'b0;
      issued_valid <= 1'b0;
    end else begin
      issue_stage <= send_valid && send_ready;
      issued_valid <= issue_stage;
    end
    issue_entry <= send_entry;
    issued_entry <= issue_entry;
  end

  // handshakes and outputs, seen at the rising edge
  always @(posedge clk) begin
    if (!rst) begin
      // a rewrite marks what has not read all its keys before this cycle
      if (slot_write_valid) begin
        for (int x = 0; x < 128; x++) begin
          int s;
          s = entry_seq[x];
          if (s >= 0 && !req_completed[s] && !failed(s) && req_keys[s] < 4
              && req_addr[s][39:33] == slot_write_slot) begin
            req_stale[s] = 1'b1;
          end
        end
      end
      if (tweak_key_valid) begin
        req_keys[entry_seq[tweak_key_entry]]++;
      end
      if (block_key_valid) begin
        req_keys[entry_seq[block_key_entry]]++;
      end
      if (key_read_valid) begin
        req_keys[entry_seq[key_read_entry]]++;
      end

      if (alloc_valid) begin
        int s;
        int e;
        s = int'(alloc_tag);
        e = alloc_is_write ? 64 + int'(write_next) : int'(read_next);
        if (entry_seq[e] >= 0 && !req_freed[entry_seq[e]]) begin
          $error("entry %0d allocated while request %0d holds it", e, entry_seq[e]);
          errors++;
        end
        clear_entry(e);
        entry_seq[e] = s;
        if (slot_write_valid && slot_write_slot == alloc_addr[39:33] && req_check[s] == 0) begin
          req_stale[s] = 1'b1;
        end
        live_count++;
        if (live_count > live_peak) begin
          live_peak = live_count;
        end
        req_entry[s] = e;
        if (req_write[s]) begin
          due_data[e] = cycle + req_data_delay[s];
        end
      end

      if (free_valid) begin
        entry_seq[free_entry] = -1;
        live_count--;
      end

      if (send_valid && send_ready) begin
        int s;
        s = entry_seq[send_entry];
        if (s < 0 || req_sent[s] || failed(s) || (req_write[s] && req_stale[s])) begin
          $error("entry %0d sent wrongly (request %0d)", send_entry, s);
          errors++;
        end else begin
          if (send_addr != req_addr[s] || send_srcid != req_src[s]) begin
            $error("request %0d sent with wrong address or source", s);
            errors++;
          end
          // every older request to the line has been answered by memory
          for (int o = 0; o < s; o++) begin
            if (req_addr[o][11:0] == req_addr[s][11:0] && !failed(o) && !req_memory_done[o]
                && !(req_write[o] && req_stale[o])) begin
              $error("request %0d sent while older request %0d to its line is not answered", s, o);
              errors++;
            end
          end
          req_sent[s] = 1'b1;
          if (entry_waited[send_entry]) begin
            line_waits++;
          end
          if (req_write[s]) begin
            if (xor_count[send_entry] == 0) begin
              $error("write %0d sent before its tag", s);
              errors++;
            end
            due_ack[send_entry] = cycle + ((req_delay[s] >= 0) ? req_delay[s] : jitter(4, 80));
          end else begin
            due_arrival[send_entry] = cycle + ((req_delay[s] >= 0) ? req_delay[s] : jitter(4, 80));
          end
        end
      end

      if (job_valid && job_ready) begin
        int s;
        s = entry_seq[job_entry];
        if (s < 0 || job_seen[job_entry] || failed(s)
            || (job_entry < 64 && !req_memory_done[s])
            || (job_entry >= 64 && !(row_done[job_entry][0] && row_done[job_entry][1]))) begin
          $error("tag job for entry %0d (request %0d) out of turn", job_entry, s);
          errors++;
        end
        if (job_addr != req_addr[s] || job_slot != req_addr[s][39:33]) begin
          $error("tag job for request %0d has the wrong address", s);
          errors++;
        end
        job_seen[job_entry] = 1'b1;
        due_hash_key[job_entry] = cycle + jitter(1, 3);
        due_hash_xor[job_entry] = cycle + jitter(10, 14);
      end

      if (push_valid) begin
        int e;
        int s;
        e = 64 + int'(push_index);
        s = entry_seq[e];
        if (s < 0 || failed(s) || !req_data_done[s]) begin
          $error("tweak push for entry %0d out of turn", e);
          errors++;
        end
        due_tweak_key[e] = cycle + jitter(0, 3);
      end

      // the take is shown in its cycle, and the level follows in the next
      if (pair_level_due >= 0 && !pair_ready[pair_level_due]) begin
        $error("pairs of read entry %0d not open after its tag job", pair_level_due);
        errors++;
      end
      pair_level_due = -1;

      if (pair_ready_valid) begin
        int e;
        int start;
        e = int'(pair_ready_index);
        if (!job_seen[e] || pair_ready[e] || !(job_valid && job_ready && job_entry == 7'(e))) begin
          $error("pairs of read entry %0d opened out of turn with its tag job", e);
          errors++;
        end
        pair_level_due = e;
        start = (tweak_key_cycle[e] == NEVER) ? cycle + 24 : tweak_key_cycle[e] + 20;
        if (start < cycle) begin
          start = cycle;
        end
        due_pair_key[e][0] = start + jitter(1, 3);
        due_pair_key[e][1] = due_pair_key[e][0] + jitter(1, 3);
      end

      if (u_dut.drop_now && u_dut.admit_valid) begin
        drop_meets_admit = 1'b1;
        if (u_dut.line_link_any && u_dut.line_link_id == {1'b1, u_dut.write_done_index}) begin
          $error("a read entered in the drop cycle is linked to the dropped write");
          errors++;
        end
      end

      // a read whose row 0 came last is offered two cycles after row_coming, a cycle after the row's write
      if (cpl_valid && !offer_seen && cpl_entry < 64 && row0_cycle[cpl_entry] == cycle - 2) begin
        prompt_offers++;
      end
      offer_seen = cpl_valid && !cpl_ready;

      if (cpl_valid && cpl_ready) begin
        int s;
        s = entry_seq[cpl_entry];
        if (s < 0 || req_completed[s]) begin
          $error("completion of entry %0d with no request", cpl_entry);
          errors++;
        end else begin
          int cause;
          cause = expected_cause(s);
          if (cpl_opcode != req_opcode[s] || cpl_srcid != req_src[s] || cpl_tag != req_tag[s]) begin
            $error("completion of request %0d has wrong fields", s);
            errors++;
          end
          if (cpl_poison != (cause >= 0) || (cause >= 0 && int'(cpl_cause) != cause)) begin
            $error("request %0d completed with poison %0d cause %0d, expected cause %0d", s, cpl_poison, cpl_cause, cause);
            errors++;
          end
          for (int o = 0; o < s; o++) begin
            if (req_src[o] == req_src[s] && !req_freed[o]) begin
              $error("request %0d of source %0h completed before older request %0d left", s, req_src[s], o);
              errors++;
            end
          end
          if (req_write[s] && !req_data_done[s]) begin
            $error("write %0d completed before its data beats were taken", s);
            errors++;
          end
          if (!req_write[s] && !failed(s) && (!req_memory_done[s] || xor_count[cpl_entry] != 2 || req_keys[s] != 4)) begin
            $error("read %0d completed before its check and key reads", s);
            errors++;
          end
          req_completed[s] = 1'b1;
          completed_count++;
          cause_count[cause + 1]++;
          egress_entry = int'(cpl_entry);
          egress_due = cycle + (req_write[s] ? jitter(1, 2) : jitter(2, 4));
          egress_needs_row1 = !req_write[s] && !cpl_poison;
        end
      end
    end
  end


  // entries that waited on a line link at some point
  always @(posedge clk) begin
    for (int e = 0; e < 128; e++) begin
      if (u_dut.valid[e] && u_dut.line_linked[e]) begin
        entry_waited[e] = 1'b1;
      end
    end
  end

  task automatic dump_open();
    for (int o = 0; o < request_count; o++) begin
      if (!req_completed[o]) begin
        int e;
        e = req_entry[o];
        $display("  request %0d entry %0d src %0h line %03h write %0d check %0d sent %0d mem %0d stale %0d keys %0d ready %0d olink %0d/%0d llink %0d/%0d",
                 o, e, req_src[o], req_addr[o][11:0], req_write[o], req_check[o], req_sent[o], req_memory_done[o], req_stale[o],
                 req_keys[o], u_dut.ready[e], u_dut.order_linked[e], u_dut.order_link[e], u_dut.line_linked[e], u_dut.line_link[e]);
      end
    end
  endtask

  // host requests
  task automatic enter(input int src, input logic [39:0] addr, input bit write, input int check,
                       input int delay, input int data_delay, input bit memory_poison, input bit mac_bad,
                       output int s);
    s = request_count;
    request_count++;
    req_src[s] = 12'(src);
    req_addr[s] = addr;
    req_tag[s] = 16'(s);
    req_write[s] = write;
    req_opcode[s] = (check == 1) ? {1'b1, write} : {1'b0, write};
    req_check[s] = check;
    req_delay[s] = delay;
    req_data_delay[s] = data_delay;
    req_memory_poison[s] = memory_poison;
    req_mac_bad[s] = mac_bad;
    req_stale[s] = 1'b0;
    req_keys[s] = 0;
    req_sent[s] = 1'b0;
    req_memory_done[s] = 1'b0;
    req_data_done[s] = 1'b0;
    req_completed[s] = 1'b0;
    req_freed[s] = 1'b0;
    req_row1_late[s] = 0;
  endtask

  // drives the allocation for one cycle from the current falling edge
  task automatic allocate(input int s);
    alloc_valid = 1'b1;
    alloc_is_write = req_write[s];
    alloc_opcode = req_opcode[s];
    alloc_srcid = req_src[s];
    alloc_tag = 16'(s);
    alloc_addr = req_addr[s];
    alloc_cause = 3'(req_check[s]);
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  task automatic request(input int src, input logic [39:0] addr, input bit write, input int check,
                         input int delay, input int data_delay, input bit memory_poison, input bit mac_bad,
                         output int s);
    enter(src, addr, write, check, delay, data_delay, memory_poison, mac_bad, s);
    @(negedge clk);
    begin
      int waited;
      waited = 0;
      while (!(write ? write_free : read_free)) begin
        @(negedge clk);
        waited++;
        if (waited == 5000) begin
          dump_open();
          $error("no free entry for 5000 cycles");
          errors++;
        end
      end
    end
    allocate(s);
  endtask

  function automatic logic [39:0] line_of(input int slot, input int key, input int upper);
    return {7'(slot), 21'(upper), 12'(key)};
  endfunction

  task automatic wait_done(input string name, input int limit);
    int start;
    start = cycle;
    while (completed_count < request_count || egress_entry >= 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        $error("%s: %0d of %0d requests completed after %0d cycles", name, completed_count, request_count, limit);
        errors++;
        for (int s = 0; s < request_count; s++) begin
          if (!req_completed[s]) begin
            $display("  request %0d entry %0d src %0h write %0d sent %0d mem %0d stale %0d keys %0d",
                     s, req_entry[s], req_src[s], req_write[s], req_sent[s], req_memory_done[s], req_stale[s], req_keys[s]);
          end
        end
        break;
      end
    end
    repeat (4) @(negedge clk);
    $display("%s: %0d requests completed by cycle %0d", name, completed_count, cycle);
  endtask

  initial begin
    int s;
    int a;
    int b;
    int c;
    int w;
    int r;
    int ready_cycle;

    alloc_valid = 1'b0;
    alloc_is_write = 1'b0;
    alloc_opcode = '0;
    alloc_srcid = '0;
    alloc_tag = '0;
    alloc_addr = '0;
    alloc_cause = '0;
    for (int e = 0; e < 128; e++) begin
      clear_entry(e);
    end
    for (int k = 0; k < 7; k++) begin
      cause_count[k] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // per-source order: memory answers C, then B, then A
    request(1, line_of(3, 12'h010, 1), 0, 0, 90, 0, 0, 0, a);
    request(1, line_of(3, 12'h020, 1), 0, 0, 50, 0, 0, 0, b);
    request(1, line_of(3, 12'h030, 1), 0, 0, 5, 0, 0, 0, c);
    while (!u_dut.ready[req_entry[c]]) begin
      @(negedge clk);
    end
    if (req_completed[a] || !u_dut.order_linked[req_entry[c]]) begin
      $error("order: the youngest read was ready after the oldest completed, or unlinked");
      errors++;
    end
    wait_done("order", 600);
    if (prompt_offers == 0) begin
      $error("order: no read was offered two cycles after its row 0");
      errors++;
    end

    // same-cycle free and allocation: the new entry is never linked to the freed one
    request(2, line_of(4, 12'h040, 1), 0, 0, 10, 0, 0, 0, a);
    while (!(cpl_valid && entry_seq[cpl_entry] == a)) begin
      @(negedge clk);
    end
    hold_free = req_entry[a];
    while (hold_free != -2) begin
      @(negedge clk);
    end
    enter(2, line_of(4, 12'h050, 1), 0, 0, 10, 0, 0, 0, s);
    manual_free_valid = 1'b1;
    manual_free_entry = 7'(req_entry[a]);
    req_freed[a] = 1'b1;
    allocate(s);
    manual_free_valid = 1'b0;
    egress_entry = -1;
    hold_free = -1;
    wait_done("free and allocation in one cycle", 400);

    // allocation in the cycle after the free, when the tracker handles it
    request(2, line_of(4, 12'h060, 1), 0, 0, 10, 0, 0, 0, a);
    while (!(cpl_valid && entry_seq[cpl_entry] == a)) begin
      @(negedge clk);
    end
    hold_free = req_entry[a];
    while (hold_free != -2) begin
      @(negedge clk);
    end
    manual_free_valid = 1'b1;
    manual_free_entry = 7'(req_entry[a]);
    req_freed[a] = 1'b1;
    @(negedge clk);
    manual_free_valid = 1'b0;
    egress_entry = -1;
    hold_free = -1;
    request(2, line_of(4, 12'h070, 1), 0, 0, 10, 0, 0, 0, b);
    request(2, line_of(4, 12'h080, 1), 0, 0, 10, 0, 0, 0, c);
    wait_done("allocation after the free", 400);

    // same line: a write and then a read of one line, and two reads of another
    request(3, line_of(5, 12'h111, 2), 1, 0, 80, 3, 0, 0, w);
    request(4, line_of(5, 12'h111, 2), 0, 0, 5, 0, 0, 0, r);
    request(5, line_of(5, 12'h222, 3), 0, 0, 70, 0, 0, 0, a);
    request(6, line_of(6, 12'h222, 4), 0, 0, 5, 0, 0, 0, b);
    wait_done("same line", 800);

    // stale: a write of slot 9 before its key reads, and a read of slot 9 with all its keys
    request(7, line_of(9, 12'h300, 1), 0, 0, 5, 0, 0, 0, r);
    while (req_keys[r] < 4) begin
      @(negedge clk);
    end
    request(8, line_of(9, 12'h310, 1), 1, 0, 10, 20, 0, 0, w);
    pending_slot_write = 9;
    @(negedge clk);
    wait_done("stale", 800);
    if (!req_stale[w] || req_stale[r] || req_sent[w]) begin
      $error("stale: write stale %0d sent %0d, read stale %0d", req_stale[w], req_sent[w], req_stale[r]);
      errors++;
    end

    // a stale write keeps its place in the line chain
    request(9, line_of(10, 12'h400, 1), 0, 0, 120, 0, 0, 0, a);
    request(10, line_of(10, 12'h400, 2), 1, 0, 10, 3, 0, 0, w);
    pending_slot_write = 10;
    request(11, line_of(11, 12'h400, 3), 0, 0, 5, 0, 0, 0, b);
    wait_done("stale write in a line chain", 800);

    // a stale write dropped in the cycle a read of its line is entered: the read is not linked to it
    request(14, line_of(15, 12'h600, 1), 1, 0, 10, 30, 0, 0, w);
    pending_slot_write = 15;
    enter(14, line_of(16, 12'h600, 2), 0, 0, 5, 0, 0, 0, r);
    @(negedge clk);
    while (!u_dut.drop_found) begin
      @(negedge clk);
    end
    allocate(r);
    repeat (2) @(negedge clk);
    if (!drop_meets_admit) begin
      $error("drop and entry: the stale write was not dropped in the cycle the read was entered");
      errors++;
    end
    wait_done("drop and entry in one cycle", 800);

    // a slot rewrite in the allocation cycle marks the new entry
    next_slot_write = 17;
    enter(16, line_of(17, 12'h700, 1), 1, 0, 10, 5, 0, 0, w);
    @(negedge clk);
    pending_slot_write = 17;
    allocate(w);
    wait_done("rewrite in the allocation cycle", 800);
    if (!req_stale[w] || req_sent[w]) begin
      $error("rewrite in the allocation cycle: write stale %0d sent %0d", req_stale[w], req_sent[w]);
      errors++;
    end

    // a read poisoned by memory, with its second plaintext row late: its entry waits for the row
    enter(18, line_of(18, 12'h7a0, 1), 0, 0, 10, 0, 1, 0, r);
    req_row1_late[r] = 40;
    @(negedge clk);
    allocate(r);
    enter(18, line_of(18, 12'h7b0, 1), 0, 0, 10, 0, 0, 1, a);
    req_row1_late[a] = 40;
    @(negedge clk);
    allocate(a);
    wait_done("poisoned reads with a late row", 800);

    // poisoned write: its completion waits for its data beats
    request(12, line_of(12, 12'h500, 1), 1, 3, 10, 60, 0, 0, w);
    request(12, line_of(12, 12'h510, 1), 0, 2, 10, 0, 0, 0, r);
    request(12, line_of(12, 12'h520, 1), 0, 1, 10, 0, 0, 0, a);
    request(13, line_of(13, 12'h530, 1), 0, 0, 10, 0, 1, 1, b);
    request(13, line_of(13, 12'h540, 1), 0, 0, 10, 0, 0, 1, c);
    request(13, line_of(13, 12'h550, 1), 1, 0, 10, 5, 1, 0, s);
    wait_done("poison", 800);

    // random traffic: few sources, lines and slots so that everything collides
    for (int k = 0; k < 600; k++) begin
      int src;
      bit write;
      int check;
      src = $urandom_range(5);
      write = $urandom_range(2) == 0;
      check = ($urandom_range(19) == 0) ? 1 + $urandom_range(2) : 0;
      request(src, line_of(20 + $urandom_range(3), $urandom_range(5), $urandom_range(3)), write, check,
              -1, jitter(3, 30), $urandom_range(24) == 0, $urandom_range(19) == 0, s);
      if ($urandom_range(39) == 0) begin
        pending_slot_write = 20 + $urandom_range(3);
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end
    wait_done("random", 20000);
    $display("random: causes clean %0d opcode %0d disabled %0d owner %0d memory %0d mac %0d stale %0d",
             cause_count[0], cause_count[1], cause_count[2], cause_count[3], cause_count[4], cause_count[5], cause_count[6]);
    $display("random: %0d sends waited on a line link, peak of %0d live entries", line_waits, live_peak);
    $display("random: %0d reads offered two cycles after their row 0, %0d field reads", prompt_offers, value_reads);

    $display("tracker_tb: %0d requests, %0d errors", request_count, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #10000000;
    $display("0 passed, 1 failed");
    $fatal(1, "timeout");
  end

endmodule
