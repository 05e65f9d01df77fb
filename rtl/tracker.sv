module tracker #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // allocation and write data
  input  logic                  alloc_valid,
  input  logic                  alloc_is_write,
  input  logic [1:0]            alloc_opcode,
  input  logic [11:0]           alloc_srcid,
  input  logic [15:0]           alloc_tag,
  input  logic [39:0]           alloc_addr,
  input  logic [2:0]            alloc_cause,
  output logic                  read_free,
  output logic                  write_free,
  output logic [5:0]            read_next,
  output logic [5:0]            write_next,
  input  logic                  wdata_done_valid,
  input  logic [5:0]            wdata_done_index,

  // completion
  output logic                  cpl_valid,
  output logic [6:0]            cpl_entry,
  output logic [1:0]            cpl_opcode,
  output logic [11:0]           cpl_srcid,
  output logic [15:0]           cpl_tag,
  output logic                  cpl_poison,
  output logic [2:0]            cpl_cause,
  input  logic                  cpl_ready,
  output logic [63:0]           row1_staged,
  input  logic                  free_valid,
  input  logic [6:0]            free_entry,

  // memory side
  output logic                  send_valid,
  output logic [6:0]            send_entry,
  output logic [39:0]           send_addr,
  output logic [11:0]           send_srcid,
  input  logic                  send_ready,
  output logic [127:0]          outstanding,
  input  logic                  arrival_valid,
  input  logic [5:0]            arrival_index,
  input  logic                  read_staged_valid,
  input  logic [5:0]            read_staged_index,
  input  logic                  read_poison,
  input  logic                  write_ack_valid,
  input  logic [5:0]            write_ack_index,
  input  logic                  write_ack_poison,

  // tag unit and tag store
  output logic                  job_valid,
  output logic [6:0]            job_entry,
  output logic [6:0]            job_slot,
  output logic [39:0]           job_addr,
  input  logic                  job_ready,
  input  logic                  key_read_valid,
  input  logic [6:0]            key_read_entry,
  input  logic                  xor_done_valid,
  input  logic [6:0]            xor_done_entry,
  input  logic                  xor_done_zero,
  input  logic                  xor_done_is_hash,

  // key table
  input  logic                  slot_write_valid,
  input  logic [6:0]            slot_write_slot,

  // lane rows
  input  logic [LANES-1:0]      row_valid,
  input  logic [LANES-1:0]      row_ready,
  input  logic [LANES-1:0][6:0] row_entry,
  input  logic [LANES-1:0]      row_half,

  // dispatch
  output logic                  push_valid,
  output logic [5:0]            push_index,
  output logic                  pair_ready_valid,
  output logic [5:0]            pair_ready_index,
  output logic [63:0]           pair_ready,
  output logic [6:0]            arrival_slot,
  input  logic [6:0]            query_entry,
  output logic [6:0]            query_slot,
  input  logic                  value_valid,
  input  logic [6:0]            value_entry,
  output logic [11:0]           value_srcid,
  output logic [39:0]           value_addr,
  input  logic                  tweak_key_valid,
  input  logic [6:0]            tweak_key_entry,
  input  logic                  block_key_valid,
  input  logic [6:0]            block_key_entry,
  input  logic                  block_key_row,

  // wake
  output logic                  tracker_busy,
  output logic                  wake_staging,
  output logic                  wake_mem_if,
  output logic                  wake_tag_unit
);

  localparam int ENTRIES = 128;

  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [6:0] id);
    logic [ENTRIES-1:0] hit;
    hit = '0;
    hit[id] = enable;
    return hit;
  endfunction

  // the matched vector has at most one bit set
  function automatic logic [6:0] encode(input logic [ENTRIES-1:0] hit);
    logic [6:0] id;
    id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      id = id | (hit[i] ? 7'(i) : 7'd0);
    end
    return id;
  endfunction

  // entry fields, written at allocation
  logic [1:0]  entry_opcode [ENTRIES];
  logic [11:0] entry_srcid [ENTRIES];
  logic [15:0] entry_tag [ENTRIES];
  logic [39:0] entry_addr [ENTRIES];
  logic [1:0]  entry_fail [ENTRIES];

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] source_tail;
  logic [ENTRIES-1:0] line_tail;
  logic [ENTRIES-1:0] order_linked;
  logic [ENTRIES-1:0] line_linked;
  logic [6:0]         order_link [ENTRIES];
  logic [6:0]         line_link [ENTRIES];
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0] memory_done;
  logic [ENTRIES-1:0] data_done;
  logic [ENTRIES-1:0] memory_poison;
  logic [ENTRIES-1:0] mac_fail;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] row0_done;
  logic [ENTRIES-1:0] row1_done;
  logic [ENTRIES-1:0] job_picked;
  logic [ENTRIES-1:0] job_taken;
  logic [ENTRIES-1:0] key_tweak;
  logic [ENTRIES-1:0] key_pair0;
  logic [ENTRIES-1:0] key_pair1;
  logic [ENTRIES-1:0] key_hash;
  logic [ENTRIES-1:0] xor_one;
  logic [ENTRIES-1:0] xor_two;
  logic [ENTRIES-1:0] cpl_busy;

  // derived per entry
  logic [ENTRIES-1:0] is_write;
  logic [ENTRIES-1:0] failed;
  logic [ENTRIES-1:0] keys_all;
  logic [ENTRIES-1:0] line_live;
  logic [ENTRIES-1:0] ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_write[i] = (i >= ENTRIES / 2);
      failed[i] = (entry_fail[i] != 2'd0);
      keys_all[i] = key_tweak[i] && key_pair0[i] && key_pair1[i] && key_hash[i];
      line_live[i] = valid[i] && !failed[i] && !memory_done[i];
    end
  end

  // a stale write leaves memory order only once its own line link is clear
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!is_write[i]) begin
        ready[i] = failed[i] || (row0_done[i] && xor_two[i] && keys_all[i]);
      end else if (failed[i]) begin
        ready[i] = data_done[i];
      end else if (stale[i]) begin
        ready[i] = xor_one[i] && memory_done[i];
      end else begin
        ready[i] = memory_done[i];
      end
    end
  end

  // allocation
  logic               alloc_passed;
  logic [6:0]         alloc_id;
  logic [ENTRIES-1:0] alloc_hit;
  logic [1:0]         alloc_fail;
  logic               alloc_stale;

  assign alloc_passed = (alloc_cause == 3'd0);
  assign alloc_id = {alloc_is_write, alloc_is_write ? write_next : read_next};
  assign alloc_hit = decode(alloc_valid, alloc_id);
  assign alloc_fail = alloc_passed ? 2'd0 : alloc_cause[1:0];
  assign alloc_stale = alloc_passed && slot_write_valid && (alloc_addr[39:33] == slot_write_slot);

  // free, registered at the input to keep the host port's ready off the link logic
  logic               free_now;
  logic [6:0]         free_id;
  logic [ENTRIES-1:0] free_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_now <= 1'b0;
    end else begin
      free_now <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      free_id <= free_entry;
    end
  end

  assign free_hit = decode(free_now, free_id);

  // memory completions, with a stale write dropped as a write completion when no ack is due
  logic [63:0]        drop_request;
  logic               drop_found;
  logic [63:0]        drop_grant;
  logic [5:0]         drop_index;
  logic               write_done_valid;
  logic [5:0]         write_done_index;
  logic               drop_now;
  logic [ENTRIES-1:0] staged_hit;
  logic [ENTRIES-1:0] write_done_hit;
  logic [ENTRIES-1:0] memory_done_hit;

  always_comb begin
    for (int w = 0; w < ENTRIES / 2; w++) begin
      drop_request[w] = line_live[64 + w] && stale[64 + w] && !sent[64 + w] && !line_linked[64 + w];
    end
  end

  find_first #(.WIDTH(64)) u_drop_pick (
    .request (drop_request),
    .found   (drop_found),
    .grant   (drop_grant),
    .index   (drop_index)
  );

  assign drop_now = drop_found && !write_ack_valid;
  assign write_done_valid = write_ack_valid || drop_now;
  assign write_done_index = write_ack_valid ? write_ack_index : drop_index;
  assign staged_hit = decode(read_staged_valid, {1'b0, read_staged_index});
  assign write_done_hit = decode(write_done_valid, {1'b1, write_done_index});
  assign memory_done_hit = staged_hit | write_done_hit;

  // order and line searches at allocation
  logic [ENTRIES-1:0] source_match;
  logic [ENTRIES-1:0] source_link;
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] line_link_hit;
  logic [ENTRIES-1:0] order_clear;
  logic [ENTRIES-1:0] line_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      source_match[i] = valid[i] && source_tail[i] && (entry_srcid[i] == alloc_srcid);
      line_match[i] = line_live[i] && line_tail[i] && (entry_addr[i][11:0] == alloc_addr[11:0]);
      order_clear[i] = free_now && (order_link[i] == free_id);
      line_clear[i] = (read_staged_valid && (line_link[i] == {1'b0, read_staged_index}))
        || (write_done_valid && (line_link[i] == {1'b1, write_done_index}));
    end
  end

  // a predecessor leaving in this cycle is never linked
  assign source_link = source_match & ~free_hit;
  assign line_link_hit = line_match & ~memory_done_hit;

  // other events
  logic [ENTRIES-1:0] wdata_hit;
  logic [ENTRIES-1:0] xor_hit;
  logic [ENTRIES-1:0] tweak_key_hit;
  logic [ENTRIES-1:0] block_key_hit;
  logic [ENTRIES-1:0] hash_key_hit;
  logic [ENTRIES-1:0] row0_hit;
  logic [ENTRIES-1:0] row1_hit;
  logic [ENTRIES-1:0] stale_hit;

  assign wdata_hit = decode(wdata_done_valid, {1'b1, wdata_done_index});
  assign xor_hit = decode(xor_done_valid, xor_done_entry);
  assign tweak_key_hit = decode(tweak_key_valid, tweak_key_entry);
  assign block_key_hit = decode(block_key_valid, block_key_entry);
  assign hash_key_hit = decode(key_read_valid, key_read_entry);

  always_comb begin
    row0_hit = '0;
    row1_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      row0_hit = row0_hit | decode(row_valid[l] && row_ready[l] && !row_half[l], row_entry[l]);
      row1_hit = row1_hit | decode(row_valid[l] && row_ready[l] && row_half[l], row_entry[l]);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stale_hit[i] = slot_write_valid && valid[i] && !failed[i] && !keys_all[i]
        && (entry_addr[i][39:33] == slot_write_slot);
    end
  end

  // pick stages
  logic [ENTRIES-1:0] send_request;
  logic [ENTRIES-1:0] job_request;
  logic [ENTRIES-1:0] cpl_request;
  logic               send_found;
  logic [ENTRIES-1:0] send_grant;
  logic [6:0]         send_index;
  logic               job_found;
  logic [ENTRIES-1:0] job_grant;
  logic [6:0]         job_index;
  logic               cpl_found;
  logic [ENTRIES-1:0] cpl_grant;
  logic [6:0]         cpl_index;
  logic               send_pick_valid;
  logic [6:0]         send_pick_entry;
  logic               job_pick_valid;
  logic [6:0]         job_pick_entry;
  logic               send_take;
  logic               job_take;
  logic               cpl_take;
  logic [ENTRIES-1:0] send_pick_hit;
  logic [ENTRIES-1:0] job_pick_hit;
  logic [ENTRIES-1:0] cpl_pick_hit;
  logic [ENTRIES-1:0] job_taken_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      send_request[i] = line_live[i] && !sent[i] && !line_linked[i]
        && (!is_write[i] || (xor_one[i] && !stale[i]));
      job_request[i] = valid[i] && !failed[i] && !job_picked[i]
        && (is_write[i] ? (row0_done[i] && row1_done[i]) : memory_done[i]);
      cpl_request[i] = valid[i] && ready[i] && !order_linked[i] && !cpl_busy[i];
    end
  end

  round_robin_pick #(.WIDTH(ENTRIES)) u_send_pick (
    .clk     (clk),
    .rst     (rst),
    .request (send_request),
    .advance (send_take),
    .found   (send_found),
    .grant   (send_grant),
    .index   (send_index)
  );

  round_robin_pick #(.WIDTH(ENTRIES)) u_job_pick (
    .clk     (clk),
    .rst     (rst),
    .request (job_request),
    .advance (job_take),
    .found   (job_found),
    .grant   (job_grant),
    .index   (job_index)
  );

  round_robin_pick #(.WIDTH(ENTRIES)) u_cpl_pick (
    .clk     (clk),
    .rst     (rst),
    .request (cpl_request),
    .advance (cpl_take),
    .found   (cpl_found),
    .grant   (cpl_grant),
    .index   (cpl_index)
  );

  assign send_take = !send_pick_valid && send_found;
  assign job_take = !job_pick_valid && job_found;
  assign cpl_take = (!cpl_valid || cpl_ready) && cpl_found;
  assign send_pick_hit = send_take ? send_grant : '0;
  assign job_pick_hit = job_take ? job_grant : '0;
  assign cpl_pick_hit = cpl_take ? cpl_grant : '0;
  assign job_taken_hit = decode(job_valid && job_ready, job_entry);

  // field read port shared by dispatch (tweak values, never refused), sends and tag jobs
  logic       send_load;
  logic       job_load;
  logic       turn_job;
  logic [6:0] field_entry;

  assign send_load = !value_valid && send_pick_valid && !send_valid && (!job_pick_valid || job_valid || !turn_job);
  assign job_load = !value_valid && job_pick_valid && !job_valid && !send_load;
  assign field_entry = value_valid ? value_entry : (send_load ? send_pick_entry : job_pick_entry);
  assign value_srcid = entry_srcid[field_entry];
  assign value_addr = entry_addr[field_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_job <= 1'b0;
    end else if (send_load) begin
      turn_job <= 1'b1;
    end else if (job_load) begin
      turn_job <= 1'b0;
    end
  end

  // send stage
  always_ff @(posedge clk) begin
    if (rst) begin
      send_pick_valid <= 1'b0;
    end else if (send_take) begin
      send_pick_valid <= 1'b1;
    end else if (send_load) begin
      send_pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      send_pick_entry <= send_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
    end else if (send_load) begin
      send_valid <= 1'b1;
    end else if (send_ready) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      send_entry <= send_pick_entry;
      send_addr <= value_addr;
      send_srcid <= value_srcid;
    end
  end

  // tag job stage
  always_ff @(posedge clk) begin
    if (rst) begin
      job_pick_valid <= 1'b0;
    end else if (job_take) begin
      job_pick_valid <= 1'b1;
    end else if (job_load) begin
      job_pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_pick_entry <= job_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_entry <= job_pick_entry;
      job_slot <= value_addr[39:33];
      job_addr <= value_addr;
    end
  end

  // a read's ciphertext may be overwritten by plaintext rows once the tag unit holds it
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_ready_valid <= 1'b0;
    end else begin
      pair_ready_valid <= job_valid && job_ready && !job_entry[6];
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      pair_ready_index <= job_entry[5:0];
    end
  end

  assign pair_ready = valid[63:0] & job_taken[63:0];

  // completion offer, held until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (cpl_take) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_take) begin
      cpl_entry <= cpl_index;
    end
  end

  // completion fields, causes in counter order
  logic [1:0] cpl_fail;

  assign cpl_opcode = entry_opcode[cpl_entry];
  assign cpl_srcid = entry_srcid[cpl_entry];
  assign cpl_tag = entry_tag[cpl_entry];
  assign cpl_fail = entry_fail[cpl_entry];
  assign cpl_poison = (cpl_fail != 2'd0) || memory_poison[cpl_entry] || mac_fail[cpl_entry] || stale[cpl_entry];

  always_comb begin
    if (cpl_fail != 2'd0) begin
      cpl_cause = 3'(cpl_fail) - 3'd1;
    end else if (memory_poison[cpl_entry]) begin
      cpl_cause = 3'd3;
    end else if (mac_fail[cpl_entry]) begin
      cpl_cause = 3'd4;
    end else if (stale[cpl_entry]) begin
      cpl_cause = 3'd5;
    end else begin
      cpl_cause = 3'd0;
    end
  end

  // lowest free index of each kind, registered
  logic [63:0] read_open;
  logic [63:0] write_open;
  logic        read_found;
  logic        write_found;
  logic [5:0]  read_pick;
  logic [5:0]  write_pick;

  assign read_open = ~valid[63:0] & ~alloc_hit[63:0];
  assign write_open = ~valid[127:64] & ~alloc_hit[127:64];

  find_first #(.WIDTH(64)) u_read_free (
    .request (read_open),
    .found   (read_found),
    .grant   (),
    .index   (read_pick)
  );

  find_first #(.WIDTH(64)) u_write_free (
    .request (write_open),
    .found   (write_found),
    .grant   (),
    .index   (write_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_free <= 1'b0;
      write_free <= 1'b0;
      read_next <= 6'd0;
      write_next <= 6'd0;
    end else begin
      read_free <= read_found;
      write_free <= write_found;
      read_next <= read_pick;
      write_next <= write_pick;
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        entry_opcode[i] <= alloc_opcode;
        entry_srcid[i] <= alloc_srcid;
        entry_tag[i] <= alloc_tag;
        entry_addr[i] <= alloc_addr;
        entry_fail[i] <= alloc_fail;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (alloc_hit[i]) begin
        valid[i] <= 1'b1;
      end else if (free_hit[i]) begin
        valid[i] <= 1'b0;
      end
    end
  end

  // links
  logic       source_link_any;
  logic [6:0] source_link_id;
  logic       line_link_any;
  logic [6:0] line_link_id;

  assign source_link_any = |source_link;
  assign source_link_id = encode(source_link);
  assign line_link_any = |line_link_hit;
  assign line_link_id = encode(line_link_hit);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        source_tail[i] <= 1'b1;
        order_linked[i] <= source_link_any;
        order_link[i] <= source_link_id;
        line_tail[i] <= alloc_passed;
        line_linked[i] <= alloc_passed && line_link_any;
        line_link[i] <= line_link_id;
      end else begin
        if (alloc_valid && source_match[i]) begin
          source_tail[i] <= 1'b0;
        end
        if (alloc_valid && alloc_passed && line_match[i]) begin
          line_tail[i] <= 1'b0;
        end
        if (order_clear[i]) begin
          order_linked[i] <= 1'b0;
        end
        if (line_clear[i]) begin
          line_linked[i] <= 1'b0;
        end
      end
    end
  end

  // progress and poison
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        sent[i] <= 1'b0;
        memory_done[i] <= 1'b0;
        data_done[i] <= 1'b0;
        memory_poison[i] <= 1'b0;
        mac_fail[i] <= 1'b0;
        stale[i] <= alloc_stale;
        row0_done[i] <= 1'b0;
        row1_done[i] <= 1'b0;
        job_picked[i] <= 1'b0;
        job_taken[i] <= 1'b0;
        key_tweak[i] <= 1'b0;
        key_pair0[i] <= 1'b0;
        key_pair1[i] <= 1'b0;
        key_hash[i] <= 1'b0;
        xor_one[i] <= 1'b0;
        xor_two[i] <= 1'b0;
        cpl_busy[i] <= 1'b0;
      end else begin
        if (send_pick_hit[i]) begin
          sent[i] <= 1'b1;
        end
        if (memory_done_hit[i]) begin
          memory_done[i] <= 1'b1;
        end
        if (wdata_hit[i]) begin
          data_done[i] <= 1'b1;
        end
        if ((staged_hit[i] && read_poison) || (write_done_hit[i] && write_ack_valid && write_ack_poison)) begin
          memory_poison[i] <= 1'b1;
        end
        if (stale_hit[i]) begin
          stale[i] <= 1'b1;
        end
        if (row0_hit[i]) begin
          row0_done[i] <= 1'b1;
        end
        if (row1_hit[i]) begin
          row1_done[i] <= 1'b1;
        end
        if (job_pick_hit[i]) begin
          job_picked[i] <= 1'b1;
        end
        if (job_taken_hit[i]) begin
          job_taken[i] <= 1'b1;
        end
        if (tweak_key_hit[i]) begin
          key_tweak[i] <= 1'b1;
        end
        if (block_key_hit[i] && !block_key_row) begin
          key_pair0[i] <= 1'b1;
        end
        if (block_key_hit[i] && block_key_row) begin
          key_pair1[i] <= 1'b1;
        end
        if (hash_key_hit[i]) begin
          key_hash[i] <= 1'b1;
        end
        if (xor_hit[i] && !xor_one[i]) begin
          xor_one[i] <= 1'b1;
        end
        if (xor_hit[i] && xor_one[i]) begin
          xor_two[i] <= 1'b1;
          mac_fail[i] <= !xor_done_zero;
        end
        if (cpl_pick_hit[i]) begin
          cpl_busy[i] <= 1'b1;
        end
      end
    end
  end

  // memory side views
  assign outstanding = valid & sent & ~memory_done;
  assign row1_staged = valid[63:0] & row1_done[63:0];
  assign arrival_slot = entry_addr[{1'b0, arrival_index}][39:33];
  assign query_slot = entry_addr[query_entry][39:33];

  // a write may take its tweak once its plaintext is in WS
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= |(wdata_hit & valid & ~failed);
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_done_valid) begin
      push_index <= wdata_done_index;
    end
  end

  // wake flops, one cycle ahead of the first use
  logic [ENTRIES-1:0] tag_work;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      tag_work[i] = valid[i] && !failed[i] && !(is_write[i] ? xor_one[i] : xor_two[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_busy <= 1'b0;
      wake_staging <= 1'b0;
      wake_mem_if <= 1'b0;
      wake_tag_unit <= 1'b0;
    end else begin
      tracker_busy <= (|valid) || alloc_valid;
      wake_staging <= (|valid) || alloc_valid;
      wake_mem_if <= (|line_live) || alloc_valid || send_pick_valid || send_valid;
      wake_tag_unit <= (|tag_work) || alloc_valid || job_pick_valid || job_valid;
    end
  end

  // invariants
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_check
    order_link_live : assert property (@(posedge clk) disable iff (rst)
      valid[i] && order_linked[i] |-> valid[order_link[i]]);
    line_link_live : assert property (@(posedge clk) disable iff (rst)
      valid[i] && line_linked[i] |-> line_live[line_link[i]]);
  end

  alloc_into_free : assert property (@(posedge clk) disable iff (rst)
    alloc_valid |-> !valid[alloc_id]);
  free_of_live : assert property (@(posedge clk) disable iff (rst)
    free_now |-> valid[free_id] && cpl_busy[free_id]);
  staged_outstanding : assert property (@(posedge clk) disable iff (rst)
    read_staged_valid |-> outstanding[{1'b0, read_staged_index}]);
  ack_outstanding : assert property (@(posedge clk) disable iff (rst)
    write_ack_valid |-> outstanding[{1'b1, write_ack_index}]);
  xor_expected : assert property (@(posedge clk) disable iff (rst)
    xor_done_valid |-> valid[xor_done_entry] && !xor_two[xor_done_entry]
      && !(xor_done_entry[6] && xor_one[xor_done_entry]));
  write_xor_is_hash : assert property (@(posedge clk) disable iff (rst)
    xor_done_valid && xor_done_entry[6] |-> xor_done_is_hash);
  offer_ready : assert property (@(posedge clk) disable iff (rst)
    cpl_valid |-> valid[cpl_entry] && ready[cpl_entry] && !order_linked[cpl_entry]);

endmodule
