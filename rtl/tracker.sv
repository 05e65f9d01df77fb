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
  input  logic                  issued_valid,
  input  logic [6:0]            issued_entry,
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
  input  logic [LANES-1:0]      row_coming,

  // dispatch
  output logic                  push_valid,
  output logic [5:0]            push_index,
  output logic                  pair_ready_valid,
  output logic [5:0]            pair_ready_index,
  output logic [63:0]           pair_ready,
  output logic [6:0]            arrival_slot,
  input  logic                  query_load,
  input  logic [6:0]            query_next,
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
  logic        entry_reserved [ENTRIES];
  logic [11:0] entry_srcid [ENTRIES];
  logic [15:0] entry_tag [ENTRIES];
  logic [39:0] entry_addr [ENTRIES];
  logic [1:0]  entry_fail [ENTRIES];

  // Entry state is written as a whole under a per-entry enable. Its request
  // bits are made from the next state, so that the picks start at flops.
  typedef struct packed {
    logic       sent;
    logic       issued;
    logic       memory_done;
    logic       data_done;
    logic       memory_poison;
    logic       mac_fail;
    logic       stale;
    logic       row0_done;
    logic       row1_done;
    logic       job_picked;
    logic       job_taken;
    logic       key_tweak;
    logic       key_pair0;
    logic       key_pair1;
    logic       key_hash;
    logic       xor_one;
    logic       xor_two;
    logic       cpl_busy;
    logic       ready;
    logic       send_ok;
    logic       job_ok;
    logic       drop_ok;
  } entry_state_t;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] cpl_live;
  logic [6:0]         order_link [ENTRIES];
  logic [6:0]         line_link [ENTRIES];
  logic [ENTRIES-1:0] source_tail;
  logic [ENTRIES-1:0] line_tail;
  logic [ENTRIES-1:0] order_linked;
  logic [ENTRIES-1:0] line_linked;
  entry_state_t       state [ENTRIES];
  entry_state_t       state_next [ENTRIES];
  logic [ENTRIES-1:0] state_write;

  // views of the state
  logic [ENTRIES-1:0] failed;
  logic [ENTRIES-1:0] keys_all;
  logic [ENTRIES-1:0] line_live;
  logic [ENTRIES-1:0] memory_poison;
  logic [ENTRIES-1:0] mac_fail;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] row1_done;
  logic [ENTRIES-1:0] job_taken;
  logic [ENTRIES-1:0] xor_one;
  logic [ENTRIES-1:0] xor_two;
  logic [ENTRIES-1:0] cpl_busy;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] memory_done;
  logic [ENTRIES-1:0] ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      failed[i] = (entry_fail[i] != 2'd0);
      keys_all[i] = state[i].key_tweak && state[i].key_pair0 && state[i].key_pair1 && state[i].key_hash;
      line_live[i] = valid[i] && !failed[i] && !state[i].memory_done;
      memory_poison[i] = state[i].memory_poison;
      mac_fail[i] = state[i].mac_fail;
      stale[i] = state[i].stale;
      row1_done[i] = state[i].row1_done;
      job_taken[i] = state[i].job_taken;
      xor_one[i] = state[i].xor_one;
      xor_two[i] = state[i].xor_two;
      cpl_busy[i] = state[i].cpl_busy;
      issued[i] = state[i].issued;
      memory_done[i] = state[i].memory_done;
      ready[i] = state[i].ready;
    end
  end

  // An allocation is registered here and entered in the next cycle, so that
  // the searches over all entries start at local flops. The free lists leave
  // out the entry being entered.
  logic               admit_valid;
  logic [6:0]         admit_id;
  logic [1:0]         admit_opcode;
  logic [11:0]        admit_srcid;
  logic [15:0]        admit_tag;
  logic [39:0]        admit_addr;
  logic [1:0]         admit_fail;
  logic               admit_passed;
  logic               admit_rewritten;
  logic               admit_slot_same;
  logic               admit_stale;
  logic [ENTRIES-1:0] admit_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      admit_id <= {alloc_is_write, alloc_is_write ? write_next : read_next};
      admit_opcode <= alloc_opcode;
      admit_srcid <= alloc_srcid;
      admit_tag <= alloc_tag;
      admit_addr <= alloc_addr;
      admit_fail <= (alloc_cause == 3'd0) ? 2'd0 : alloc_cause[1:0];
      admit_rewritten <= slot_write_valid && (alloc_addr[39:33] == slot_write_slot);
      admit_slot_same <= (alloc_addr[39:33] == slot_write_slot);
    end
  end

  assign admit_passed = (admit_fail == 2'd0);
  // A rewrite of the slot in the allocation cycle or in the entering cycle
  // makes the entry stale. The slot is held a cycle before its write, so the
  // compare for the entering cycle is made at allocation.
  assign admit_stale = admit_passed && (admit_rewritten || (slot_write_valid && admit_slot_same));
  assign admit_hit = decode(admit_valid, admit_id);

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
  logic [5:0]         drop_index;
  logic               write_done_valid;
  logic [5:0]         write_done_index;
  logic               drop_now;
  logic [ENTRIES-1:0] staged_hit;
  logic [ENTRIES-1:0] write_done_hit;
  logic [ENTRIES-1:0] memory_done_hit;

  always_comb begin
    for (int w = 0; w < ENTRIES / 2; w++) begin
      drop_request[w] = valid[64 + w] && state[64 + w].drop_ok && !line_linked[64 + w];
    end
  end

  find_first #(.WIDTH(64)) u_drop_pick (
    .request (drop_request),
    .found   (drop_found),
    .grant   (),
    .index   (drop_index)
  );

  logic       drop_pick_valid;
  logic [5:0] drop_pick_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pick_valid <= 1'b0;
    end else if (!drop_pick_valid) begin
      drop_pick_valid <= drop_found;
    end else if (drop_now) begin
      drop_pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!drop_pick_valid) begin
      drop_pick_index <= drop_index;
    end
  end

  assign drop_now = drop_pick_valid && !write_ack_valid;
  assign write_done_valid = write_ack_valid || drop_now;
  assign write_done_index = write_ack_valid ? write_ack_index : drop_pick_index;
  assign staged_hit = decode(read_staged_valid, {1'b0, read_staged_index});
  assign write_done_hit = decode(write_done_valid, {1'b1, write_done_index});
  assign memory_done_hit = staged_hit | write_done_hit;

  // Order and line searches at allocation. The source and line key of every
  // entry are compared in the allocation cycle, against the fields that the
  // entries will hold in the entering cycle, and the results are registered.
  logic [ENTRIES-1:0] source_equal;
  logic [ENTRIES-1:0] key_equal;
  logic               admit_source_equal;
  logic               admit_key_equal;

  assign admit_source_equal = (admit_srcid == alloc_srcid);
  assign admit_key_equal = (admit_addr[11:0] == alloc_addr[11:0]);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        source_equal[i] <= admit_hit[i] ? admit_source_equal : (entry_srcid[i] == alloc_srcid);
        key_equal[i] <= admit_hit[i] ? admit_key_equal : (entry_addr[i][11:0] == alloc_addr[11:0]);
      end
    end
  end

  logic [ENTRIES-1:0] source_match;
  logic [ENTRIES-1:0] source_link;
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] line_link_hit;
  logic [ENTRIES-1:0] order_clear;
  logic [ENTRIES-1:0] line_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      source_match[i] = valid[i] && source_tail[i] && source_equal[i];
      line_match[i] = line_live[i] && line_tail[i] && key_equal[i];
      order_clear[i] = free_now && (order_link[i] == free_id);
      line_clear[i] = (read_staged_valid && (line_link[i] == {1'b0, read_staged_index}))
        || (write_done_valid && (line_link[i] == {1'b1, write_done_index}));
    end
  end

  // a predecessor leaving in this cycle is never linked
  logic       source_link_any;
  logic [6:0] source_link_id;
  logic       line_link_any;
  logic [6:0] line_link_id;

  assign source_link = source_match & ~free_hit;
  assign line_link_hit = line_match & ~memory_done_hit;

  // other events
  logic [ENTRIES-1:0] issued_hit;
  logic [ENTRIES-1:0] wdata_hit;
  logic [ENTRIES-1:0] xor_hit;
  logic [ENTRIES-1:0] tweak_key_hit;
  logic [ENTRIES-1:0] block_key_hit;
  logic [ENTRIES-1:0] hash_key_hit;
  logic [ENTRIES-1:0] row0_hit;
  logic [ENTRIES-1:0] row1_hit;
  logic [ENTRIES-1:0] stale_hit;

  assign issued_hit = decode(issued_valid, issued_entry);
  assign wdata_hit = decode(wdata_done_valid, {1'b1, wdata_done_index});
  assign xor_hit = decode(xor_done_valid, xor_done_entry);
  assign tweak_key_hit = decode(tweak_key_valid, tweak_key_entry);
  assign block_key_hit = decode(block_key_valid, block_key_entry);
  assign hash_key_hit = decode(key_read_valid, key_read_entry);

  // A read's row 0 counts as done a cycle before its staging write, from
  // row_coming. The row then asks for RS0 ahead of the completion's read,
  // and staging serves the lanes before completion egress, so the read
  // still finds the plaintext.
  always_comb begin
    row0_hit = '0;
    row1_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      row0_hit = row0_hit | decode(row_coming[l] && !row_half[l] && !row_entry[l][6], row_entry[l])
        | decode(row_valid[l] && row_ready[l] && !row_half[l] && row_entry[l][6], row_entry[l]);
      row1_hit = row1_hit | decode(row_valid[l] && row_ready[l] && row_half[l], row_entry[l]);
    end
  end

  // The rewritten slot is held for the whole command, at least a cycle before
  // the write, so each entry's compare with it is registered.
  logic [ENTRIES-1:0] slot_equal;
  logic               admit_slot_equal;

  assign admit_slot_equal = (admit_addr[39:33] == slot_write_slot);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_equal[i] <= admit_hit[i] ? admit_slot_equal : (entry_addr[i][39:33] == slot_write_slot);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stale_hit[i] = slot_write_valid && valid[i] && !failed[i] && !keys_all[i] && slot_equal[i];
    end
  end

  // pick stages
  logic [ENTRIES-1:0] send_request;
  logic [ENTRIES-1:0] job_request;
  logic [ENTRIES-1:0] cpl_request;
  logic               send_found;
  logic [6:0]         send_index;
  logic               job_found;
  logic [6:0]         job_index;
  logic               cpl_found;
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
      send_request[i] = valid[i] && state[i].send_ok && !line_linked[i];
      job_request[i] = valid[i] && state[i].job_ok;
      cpl_request[i] = cpl_live[i] && state[i].ready && !order_linked[i] && !state[i].cpl_busy;
    end
  end

  // Sends and tag jobs are picked lowest index first. Each is served faster
  // than entries can be allocated, so none waits without bound.
  find_first #(.WIDTH(ENTRIES)) u_send_pick (
    .request (send_request),
    .found   (send_found),
    .grant   (),
    .index   (send_index)
  );

  find_first #(.WIDTH(ENTRIES)) u_job_pick (
    .request (job_request),
    .found   (job_found),
    .grant   (),
    .index   (job_index)
  );

  round_robin_pick #(.WIDTH(ENTRIES)) u_cpl_pick (
    .clk     (clk),
    .rst     (rst),
    .request (cpl_request),
    .advance (cpl_take),
    .found   (cpl_found),
    .grant   (),
    .index   (cpl_index)
  );

  assign send_take = !send_pick_valid && send_found;
  assign job_take = !job_pick_valid && job_found;
  assign cpl_take = !cpl_valid && cpl_found;

  // an entry is marked from the registered pick, and its picker stage waits meanwhile
  assign send_pick_hit = decode(send_pick_valid, send_pick_entry);
  assign job_pick_hit = decode(job_pick_valid, job_pick_entry);
  assign cpl_pick_hit = decode(cpl_valid, cpl_entry);
  assign job_taken_hit = decode(job_valid && job_ready, job_entry);

  // Field read port shared by dispatch (tweak values, never refused), sends and
  // tag jobs. Dispatch asks a cycle ahead, so that every select of the port
  // starts at a flop, and takes the tweak value from a register here.
  logic                    value_now;
  logic                    send_load;
  logic                    job_load;
  logic                    turn_job;
  logic [6:0]              field_next;
  logic [3:0][6:0]         field_entry;
  logic [11:0]             field_srcid;
  logic [39:0]             field_addr;
  logic [1:0][ENTRIES-1:0] value_select;
  logic [11:0]             value_read_srcid;
  logic [39:0]             value_read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_now <= 1'b0;
    end else begin
      value_now <= value_valid;
    end
  end

  // The port's owner in the next cycle is found from the next values of the
  // stage flops and registered, so the entry mux is steered by flops.
  logic send_pick_next;
  logic send_valid_next;
  logic job_pick_next;
  logic job_valid_next;
  logic turn_job_next;
  logic send_load_next;
  logic job_load_next;

  assign send_pick_next = send_take || (send_pick_valid && !send_load);
  assign send_valid_next = send_load || (send_valid && !send_ready);
  assign job_pick_next = job_take || (job_pick_valid && !job_load);
  assign job_valid_next = job_load || (job_valid && !job_ready);
  assign turn_job_next = send_load || (turn_job && !job_load);
  assign send_load_next = !value_valid && send_pick_next && !send_valid_next
    && (!job_pick_next || job_valid_next || !turn_job_next);
  assign job_load_next = !value_valid && job_pick_next && !job_valid_next && !send_load_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_load <= 1'b0;
      job_load <= 1'b0;
    end else begin
      send_load <= send_load_next;
      job_load <= job_load_next;
    end
  end

  // The port's entry for the next cycle is chosen here and registered four
  // times, each copy steering 13 of the field bits, so the entry mux starts
  // at flops with a split fanout. A pick taken in this cycle is read at once.
  always_comb begin
    if (send_load_next) begin
      field_next = send_pick_valid ? send_pick_entry : send_index;
    end else begin
      field_next = job_pick_valid ? job_pick_entry : job_index;
    end
  end

  always_ff @(posedge clk) begin
    field_entry <= {4{field_next}};
  end

  assign field_srcid = entry_srcid[field_entry[0]];
  assign field_addr = {entry_addr[field_entry[3]][39:27], entry_addr[field_entry[2]][26:14],
                       entry_addr[field_entry[1]][13:1], entry_addr[field_entry[0]][0]};

  // The tweak value has a read of its own, one-hot in two copies, since the
  // shared read could not reach the value register near dispatch and the
  // send and job registers in one cycle. It still takes the port's turn.
  always_ff @(posedge clk) begin
    if (value_valid) begin
      for (int k = 0; k < 2; k++) begin
        value_select[k] <= decode(1'b1, value_entry);
      end
    end
  end

  always_comb begin
    value_read_srcid = '0;
    value_read_addr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      value_read_srcid = value_read_srcid | ({12{value_select[0][i]}} & entry_srcid[i]);
      value_read_addr[13:0] = value_read_addr[13:0] | ({14{value_select[0][i]}} & entry_addr[i][13:0]);
      value_read_addr[39:14] = value_read_addr[39:14] | ({26{value_select[1][i]}} & entry_addr[i][39:14]);
    end
  end

  always_ff @(posedge clk) begin
    if (value_now) begin
      value_srcid <= value_read_srcid;
      value_addr <= value_read_addr;
    end
  end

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
      send_addr <= field_addr;
      send_srcid <= field_srcid;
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
      job_slot <= field_addr[39:33];
      job_addr <= field_addr;
    end
  end

  // A read's ciphertext may be overwritten by plaintext rows once the tag unit
  // holds it. The take is shown in its own cycle, a cycle ahead of the level.
  assign pair_ready_valid = job_valid && job_ready && !job_entry[6];
  assign pair_ready_index = job_entry[5:0];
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
  logic [ENTRIES-1:0]      poisoned;
  logic [ENTRIES-1:0][2:0] cause;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      poisoned[i] = failed[i] || memory_poison[i] || mac_fail[i] || stale[i];
      if (failed[i]) begin
        cause[i] = 3'(entry_fail[i]) - 3'd1;
      end else if (memory_poison[i]) begin
        cause[i] = 3'd3;
      end else if (mac_fail[i]) begin
        cause[i] = 3'd4;
      end else if (stale[i]) begin
        cause[i] = 3'd5;
      end else begin
        cause[i] = 3'd0;
      end
    end
  end

  // Opcode bit 0 is the entry's kind, bit 6 of its id. The host side uses the
  // poison of a read in the cycle it takes the completion, so the two kinds
  // are looked up apart and only the last level waits for the kind.
  logic cpl_read_poison;
  logic cpl_write_poison;

  assign cpl_opcode = {entry_reserved[cpl_entry], cpl_entry[6]};
  assign cpl_read_poison = poisoned[{1'b0, cpl_entry[5:0]}];
  assign cpl_write_poison = poisoned[{1'b1, cpl_entry[5:0]}];
  assign cpl_poison = cpl_entry[6] ? cpl_write_poison : cpl_read_poison;
  assign cpl_cause = cause[cpl_entry];
  assign cpl_srcid = entry_srcid[cpl_entry];
  assign cpl_tag = entry_tag[cpl_entry];

  // Lowest free index of each kind, registered. Both outcomes of an
  // allocation in this cycle are made before alloc_valid arrives.
  logic [ENTRIES-1:0] taken;
  logic [63:0] read_next_hit;
  logic [63:0] write_next_hit;
  logic        read_stay_found;
  logic [5:0]  read_stay_index;
  logic        read_move_found;
  logic [5:0]  read_move_index;
  logic        write_stay_found;
  logic [5:0]  write_stay_index;
  logic        write_move_found;
  logic [5:0]  write_move_index;
  logic        read_taken;
  logic        write_taken;

  assign read_next_hit = 64'd1 << read_next;
  assign write_next_hit = 64'd1 << write_next;
  assign read_taken = alloc_valid && !alloc_is_write;
  assign write_taken = alloc_valid && alloc_is_write;

  // taken from the allocation until the entry is freed
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        taken[i] <= 1'b0;
      end else if ((i < 64) ? (read_taken && read_next_hit[i % 64]) : (write_taken && write_next_hit[i % 64])) begin
        taken[i] <= 1'b1;
      end else if (free_hit[i]) begin
        taken[i] <= 1'b0;
      end
    end
  end

  find_first #(.WIDTH(64)) u_read_stay (
    .request (~taken[63:0]),
    .found   (read_stay_found),
    .grant   (),
    .index   (read_stay_index)
  );

  find_first #(.WIDTH(64)) u_read_move (
    .request (~taken[63:0] & ~read_next_hit),
    .found   (read_move_found),
    .grant   (),
    .index   (read_move_index)
  );

  find_first #(.WIDTH(64)) u_write_stay (
    .request (~taken[127:64]),
    .found   (write_stay_found),
    .grant   (),
    .index   (write_stay_index)
  );

  find_first #(.WIDTH(64)) u_write_move (
    .request (~taken[127:64] & ~write_next_hit),
    .found   (write_move_found),
    .grant   (),
    .index   (write_move_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_free <= 1'b0;
      write_free <= 1'b0;
      read_next <= 6'd0;
      write_next <= 6'd0;
    end else begin
      read_free <= read_taken ? read_move_found : read_stay_found;
      write_free <= write_taken ? write_move_found : write_stay_found;
      read_next <= read_taken ? read_move_index : read_stay_index;
      write_next <= write_taken ? write_move_index : write_stay_index;
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_hit[i]) begin
        entry_reserved[i] <= admit_opcode[1];
        entry_srcid[i] <= admit_srcid;
        entry_tag[i] <= admit_tag;
        entry_addr[i] <= admit_addr;
        entry_fail[i] <= admit_fail;
        order_link[i] <= source_link_id;
        line_link[i] <= line_link_id;
      end
    end
  end

  // cpl_live is valid again, for the completion requests alone, so that
  // valid's fanout stays off the completion pick
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
        cpl_live[i] <= 1'b0;
      end else if (admit_hit[i]) begin
        valid[i] <= 1'b1;
        cpl_live[i] <= 1'b1;
      end else if (free_hit[i]) begin
        valid[i] <= 1'b0;
        cpl_live[i] <= 1'b0;
      end
    end
  end

  // links
  assign source_link_any = |source_link;
  assign source_link_id = encode(source_link);
  assign line_link_any = |line_link_hit;
  assign line_link_id = encode(line_link_hit);

  // A poisoned read completes with zero data and never reads its row 1, so
  // it waits for that row before its entry can be freed and reused. A stale
  // write leaves memory order only once its own line link is clear.
  function automatic entry_state_t settle(input entry_state_t next, input logic fail, input logic write);
    entry_state_t result;
    result = next;
    if (!write) begin
      result.ready = fail || (next.row0_done && next.xor_two
        && (next.row1_done || !(next.memory_poison || next.mac_fail || next.stale))
        && next.key_tweak && next.key_pair0 && next.key_pair1 && next.key_hash);
    end else if (fail) begin
      result.ready = next.data_done;
    end else if (next.stale) begin
      result.ready = next.xor_one && next.memory_done;
    end else begin
      result.ready = next.memory_done;
    end
    result.send_ok = !fail && !next.memory_done && !next.sent && (!write || (next.xor_one && !next.stale));
    result.job_ok = !fail && !next.job_picked && (write ? (next.row0_done && next.row1_done) : next.memory_done);
    result.drop_ok = write && !fail && !next.memory_done && next.stale && !next.sent;
    return result;
  endfunction

  // Next state of each entry. The slot rewrite arrives late in the cycle, so
  // the state is settled both with and without its marking, and the event
  // only picks one.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_state_t next;
      entry_state_t marked;
      logic         fail;
      logic         write;
      write = (i >= ENTRIES / 2);
      next = state[i];
      if (admit_hit[i]) begin
        fail = !admit_passed;
        next = '0;
        next.stale = admit_stale;
      end else begin
        fail = failed[i];
        if (send_pick_hit[i]) begin
          next.sent = 1'b1;
        end
        if (issued_hit[i]) begin
          next.issued = 1'b1;
        end
        if (memory_done_hit[i]) begin
          next.memory_done = 1'b1;
        end
        if (wdata_hit[i]) begin
          next.data_done = 1'b1;
        end
        if ((staged_hit[i] && read_poison) || (write_done_hit[i] && write_ack_valid && write_ack_poison)) begin
          next.memory_poison = 1'b1;
        end
        if (row0_hit[i]) begin
          next.row0_done = 1'b1;
        end
        if (row1_hit[i]) begin
          next.row1_done = 1'b1;
        end
        if (job_pick_hit[i]) begin
          next.job_picked = 1'b1;
        end
        if (job_taken_hit[i]) begin
          next.job_taken = 1'b1;
        end
        if (tweak_key_hit[i]) begin
          next.key_tweak = 1'b1;
        end
        if (block_key_hit[i] && !block_key_row) begin
          next.key_pair0 = 1'b1;
        end
        if (block_key_hit[i] && block_key_row) begin
          next.key_pair1 = 1'b1;
        end
        if (hash_key_hit[i]) begin
          next.key_hash = 1'b1;
        end
        if (xor_hit[i] && !state[i].xor_one) begin
          next.xor_one = 1'b1;
        end
        if (xor_hit[i] && state[i].xor_one) begin
          next.xor_two = 1'b1;
          next.mac_fail = !xor_done_zero;
        end
        if (cpl_pick_hit[i]) begin
          next.cpl_busy = 1'b1;
        end
      end
      marked = next;
      marked.stale = 1'b1;
      state_next[i] = stale_hit[i] ? settle(marked, fail, write) : settle(next, fail, write);

      state_write[i] = admit_hit[i] || send_pick_hit[i] || issued_hit[i] || memory_done_hit[i] || wdata_hit[i]
        || stale_hit[i] || row0_hit[i] || row1_hit[i] || job_pick_hit[i] || job_taken_hit[i]
        || tweak_key_hit[i] || block_key_hit[i] || hash_key_hit[i] || xor_hit[i] || cpl_pick_hit[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (state_write[i]) begin
        state[i] <= state_next[i];
      end
    end
  end

  // Links pending, set at entering and cleared when the named entry leaves.
  // They stay out of the gated state word, so the clear compares do not reach
  // its clock gate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_hit[i]) begin
        order_linked[i] <= source_link_any;
        line_linked[i] <= admit_passed && line_link_any;
      end else begin
        if (order_clear[i]) begin
          order_linked[i] <= 1'b0;
        end
        if (line_clear[i]) begin
          line_linked[i] <= 1'b0;
        end
      end
    end
  end

  // the youngest live entry of each source and the youngest line-live entry of each line key
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (admit_hit[i]) begin
        source_tail[i] <= 1'b1;
        line_tail[i] <= admit_passed;
      end else begin
        if (admit_valid && source_match[i]) begin
          source_tail[i] <= 1'b0;
        end
        if (admit_valid && admit_passed && line_match[i]) begin
          line_tail[i] <= 1'b0;
        end
      end
    end
  end

  // memory side views, a request outstanding from its transfer on mem_req
  assign outstanding = valid & issued & ~memory_done;
  assign row1_staged = valid[63:0] & row1_done[63:0];
  assign arrival_slot = entry_addr[{1'b0, arrival_index}][39:33];

  // dispatch's queue head, one-hot
  logic [ENTRIES-1:0] query_select;

  always_ff @(posedge clk) begin
    if (query_load) begin
      query_select <= decode(1'b1, query_next);
    end
  end

  always_comb begin
    query_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      query_slot = query_slot | ({7{query_select[i]}} & entry_addr[i][39:33]);
    end
  end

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
      tag_work[i] = valid[i] && !failed[i] && !(i >= ENTRIES / 2 ? state[i].xor_one : state[i].xor_two);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_busy <= 1'b0;
      wake_staging <= 1'b0;
      wake_mem_if <= 1'b0;
      wake_tag_unit <= 1'b0;
    end else begin
      tracker_busy <= (|valid) || alloc_valid || admit_valid;
      wake_staging <= (|valid) || alloc_valid || admit_valid;
      wake_mem_if <= (|line_live) || admit_valid || send_pick_valid || send_valid;
      wake_tag_unit <= (|tag_work) || admit_valid || job_pick_valid || job_valid;
    end
  end

  // invariants

  // Checks start at the first reset, since a random start state is checked
  // before the synchronized reset arrives. The initial value is for simulation.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_check
    order_link_live : assert property (@(posedge clk) disable iff (rst || !checking)
      valid[i] && order_linked[i] |-> valid[order_link[i]]);
    line_link_live : assert property (@(posedge clk) disable iff (rst || !checking)
      valid[i] && line_linked[i] |-> line_live[line_link[i]]);
  end

  field_of_reader : assert property (@(posedge clk) disable iff (rst || !checking)
    (send_load || job_load) |-> field_entry[0] == (send_load ? send_pick_entry : job_pick_entry)
      && field_entry == {4{field_entry[0]}});
  load_of_stages : assert property (@(posedge clk) disable iff (rst || !checking)
    send_load == (!value_now && send_pick_valid && !send_valid && (!job_pick_valid || job_valid || !turn_job))
      && job_load == (!value_now && job_pick_valid && !job_valid && !send_load));
  slot_held : assert property (@(posedge clk) disable iff (rst || !checking)
    slot_write_valid |-> $stable(slot_write_slot));
  kind_of_opcode : assert property (@(posedge clk) disable iff (rst || !checking)
    admit_valid |-> admit_opcode[0] == admit_id[6]);
  alloc_into_free : assert property (@(posedge clk) disable iff (rst || !checking)
    admit_valid |-> !valid[admit_id]);
  alloc_is_free : assert property (@(posedge clk) disable iff (rst || !checking)
    alloc_valid |-> (alloc_is_write ? write_free && !taken[{1'b1, write_next}] : read_free && !taken[{1'b0, read_next}]));
  free_of_live : assert property (@(posedge clk) disable iff (rst || !checking)
    free_now |-> valid[free_id] && cpl_busy[free_id]);
  // a write's data beats follow its allocation by at least three cycles
  data_of_live : assert property (@(posedge clk) disable iff (rst || !checking)
    wdata_done_valid |-> valid[{1'b1, wdata_done_index}]);
  rows_of_live : assert property (@(posedge clk) disable iff (rst || !checking)
    (row0_hit | row1_hit) == ((row0_hit | row1_hit) & valid));
  keys_of_live : assert property (@(posedge clk) disable iff (rst || !checking)
    (tweak_key_hit | block_key_hit | hash_key_hit) == ((tweak_key_hit | block_key_hit | hash_key_hit) & valid));
  arrival_outstanding : assert property (@(posedge clk) disable iff (rst || !checking)
    arrival_valid |-> outstanding[{1'b0, arrival_index}]);
  staged_outstanding : assert property (@(posedge clk) disable iff (rst || !checking)
    read_staged_valid |-> outstanding[{1'b0, read_staged_index}]);
  ack_outstanding : assert property (@(posedge clk) disable iff (rst || !checking)
    write_ack_valid |-> outstanding[{1'b1, write_ack_index}]);
  issued_once : assert property (@(posedge clk) disable iff (rst || !checking)
    issued_valid |-> valid[issued_entry] && state[issued_entry].sent && !issued[issued_entry]);
  xor_expected : assert property (@(posedge clk) disable iff (rst || !checking)
    xor_done_valid |-> valid[xor_done_entry] && !xor_two[xor_done_entry]
      && !(xor_done_entry[6] && xor_one[xor_done_entry]));
  write_xor_is_hash : assert property (@(posedge clk) disable iff (rst || !checking)
    xor_done_valid && xor_done_entry[6] |-> xor_done_is_hash);
  live_is_valid : assert property (@(posedge clk) disable iff (rst || !checking)
    cpl_live == valid);
  offer_ready : assert property (@(posedge clk) disable iff (rst || !checking)
    cpl_valid |-> valid[cpl_entry] && ready[cpl_entry] && !order_linked[cpl_entry]);

endmodule
