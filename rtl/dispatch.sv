module dispatch
  import mee_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             rst,

  // lane loads
  output logic [LANES-1:0]                 load_valid,
  output logic [LANES-1:0]                 load_decrypt,
  output logic [LANES-1:0][127:0]          load_data,
  output logic [LANES-1:0][127:0]          load_key,
  output logic [LANES-1:0][LANE_TAG_W-1:0] load_tag,
  output logic [LANES-1:0]                 load_tweak_enable,
  output logic [LANES-1:0][3:0]            load_index,
  output logic [LANES-1:0][2:0]            load_block,

  // lane results
  input  logic [LANES-1:0]                 tweak_valid,
  input  logic [LANES-1:0][3:0]            tweak_index,
  input  logic [LANES-1:0][6:0]            tweak_entry,
  input  logic                             mask_taken,
  input  logic [LANES-1:0]                 row_valid,
  input  logic [LANES-1:0]                 row_ready,
  input  logic [LANES-1:0][6:0]            row_entry,
  input  logic [LANES-1:0]                 row_half,

  // key table
  output logic                             key_tweak_req,
  output logic [6:0]                       key_tweak_slot,
  input  logic                             key_tweak_rvalid,
  input  logic [127:0]                     key_tweak_rdata,
  output logic                             key_block_req,
  output logic                             key_block_decrypt,
  output logic [6:0]                       key_block_slot,
  input  logic                             key_block_rvalid,
  input  logic [127:0]                     key_block_rdata,

  // staging client 0 of RS0, RS1, WS0, WS1
  output logic [3:0]                       stage_req,
  output logic [3:0][5:0]                  stage_addr,
  input  logic [3:0]                       stage_gnt,
  input  logic [3:0]                       stage_rvalid,
  input  logic [3:0][255:0]                stage_rdata,

  // memory arrivals
  input  logic                             arrival_valid,
  input  logic [5:0]                       arrival_index,

  // tracker
  input  logic                             push_valid,
  input  logic [5:0]                       push_index,
  input  logic                             pair_ready_valid,
  input  logic [5:0]                       pair_ready_index,
  input  logic [63:0]                      pair_ready,
  input  logic [6:0]                       arrival_slot,
  output logic                             query_load,
  output logic [6:0]                       query_next,
  input  logic [6:0]                       query_slot,
  output logic                             value_valid,
  output logic [6:0]                       value_entry,
  input  logic [11:0]                      value_srcid,
  input  logic [39:0]                      value_addr,
  output logic                             tweak_key_valid,
  output logic [6:0]                       tweak_key_entry,
  output logic                             block_key_valid,
  output logic [6:0]                       block_key_entry,
  output logic                             block_key_row,

  // wake
  output logic [LANES-1:0]                 wake_lane,
  output logic                             wake_tweak_file
);

  localparam int TWEAKS = 16;
  localparam int QUEUE = 128;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // a turn decided in cycle p loads at p+2 and p+3, and the slots leave their
  // last round at p+22 and p+23, where the next turn of the lane loads
  localparam logic [4:0] TURN_CYCLES = 5'd19;

  // T of a tweak loaded at edge t is in the tweak file for a block load at t+22,
  // so the line's pairs are decided from cycle t+20
  localparam logic [4:0] FIRST_TWEAK_WAIT = 5'd21;
  localparam logic [4:0] SECOND_TWEAK_WAIT = 5'd22;

  typedef struct packed {
    logic        valid;
    logic [6:0]  entry;
    logic [6:0]  slot;
  } candidate_t;

  typedef struct packed {
    logic              valid;
    logic [LANE_W-1:0] lane;
    logic              tweak;
    logic              two;
    logic [6:0]        entry0;
    logic [6:0]        entry1;
    logic [3:0]        tweak0;
    logic [3:0]        tweak1;
    logic              row;
    logic [6:0]        slot1;
  } turn_t;

  // lanes
  logic [LANES-1:0][4:0] lane_count;
  logic [LANES-1:0]      lane_idle;
  logic [LANES-1:0]      lane_due;
  logic [LANES-1:0]      lane_open;
  logic                  lane_any;
  logic [LANE_W-1:0]     lane_pick;
  logic [LANES-1:0]      lane_decide;

  always_comb begin
    logic taken;
    lane_due = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_due[l] = lane_open[l] && !lane_idle[l];
    end
    lane_any = |lane_open;
    lane_pick = '0;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_due[l] && !taken) begin
        lane_pick = LANE_W'(l);
        taken = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_open[l] && !taken) begin
        lane_pick = LANE_W'(l);
        taken = 1'b1;
      end
    end
  end

  // tweak-file entries
  logic [TWEAKS-1:0]            tf_valid;
  logic [TWEAKS-1:0][6:0]       tf_entry;
  logic [TWEAKS-1:0][6:0]       tf_slot;
  logic [TWEAKS-1:0][4:0]       tf_wait;
  logic [TWEAKS-1:0]            tf_due;
  logic [TWEAKS-1:0]            tf_rows_ok;
  logic [TWEAKS-1:0][1:0]       tf_issued;
  logic [TWEAKS-1:0][1:0]       tf_done;
  logic [TWEAKS-1:0]            tf_written;
  logic [TWEAKS-1:0][TWEAKS-1:0] tf_older;

  // block pairs, oldest line first, row 0 before row 1. The choice for the
  // next cycle is made from the next state and registered, so that the key and
  // row reads of a decision come nearly straight from flops.
  typedef struct packed {
    logic       valid;
    logic [3:0] tf;
    logic [6:0] entry;
    logic [6:0] slot;
    logic       row;
  } pair_t;

  pair_t                       pair;
  logic [TWEAKS-1:0]           pair_line;
  pair_t                       pair_next;
  logic [TWEAKS-1:0]           pair_line_next;
  logic [1:0][TWEAKS-1:0][1:0] pair_open;
  logic [1:0][TWEAKS-1:0]      line_open;
  logic [1:0][TWEAKS-1:0]      line_win;
  pair_t [1:0]                 pair_choice;
  logic [TWEAKS-1:0]           tf_rows_hit;
  logic [TWEAKS-1:0]           tf_alloc_hit;
  logic                        block_decide;

  // The choice is made twice, without and with the current pair taken out,
  // and the block decision of this cycle picks one at the end, since it
  // depends on the lanes.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < TWEAKS; e++) begin
        for (int r = 0; r < 2; r++) begin
          pair_open[c][e][r] = tf_valid[e] && tf_due[e]
            && (tf_rows_ok[e] || tf_rows_hit[e]) && !tf_issued[e][r]
            && !(c == 1 && pair_line[e] && pair.row == 1'(r));
        end
        line_open[c][e] = |pair_open[c][e];
      end
      for (int e = 0; e < TWEAKS; e++) begin
        logic elder;
        elder = 1'b0;
        for (int f = 0; f < TWEAKS; f++) begin
          elder = elder || (line_open[c][f] && tf_older[f][e]);
        end
        line_win[c][e] = line_open[c][e] && !elder;
      end
      pair_choice[c] = '0;
      pair_choice[c].valid = |line_open[c];
      for (int e = 0; e < TWEAKS; e++) begin
        pair_choice[c].tf = pair_choice[c].tf | (line_win[c][e] ? 4'(e) : 4'd0);
        pair_choice[c].entry = pair_choice[c].entry | (line_win[c][e] ? tf_entry[e] : 7'd0);
        pair_choice[c].slot = pair_choice[c].slot | (line_win[c][e] ? tf_slot[e] : 7'd0);
        pair_choice[c].row = pair_choice[c].row | (line_win[c][e] && !pair_open[c][e][0]);
      end
    end
  end

  assign pair_next = block_decide ? pair_choice[1] : pair_choice[0];
  assign pair_line_next = block_decide ? line_win[1] : line_win[0];

  // pair_line is pair.tf decoded, kept beside it
  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      pair_line <= '0;
    end else if (pair_next.valid || pair.valid) begin
      pair <= pair_next;
      pair_line <= pair_line_next;
    end
  end

  // free tweak-file entries for the next decision
  logic [TWEAKS-1:0] tf_avail;
  logic              tf_first_found;
  logic [TWEAKS-1:0] tf_first_grant;
  logic [3:0]        tf_first_index;
  logic              tf_second_found;
  logic [3:0]        tf_second_index;
  logic              tf_next0_valid;
  logic [3:0]        tf_next0;
  logic              tf_next1_valid;
  logic [3:0]        tf_next1;

  assign tf_avail = ~tf_valid & ~tf_alloc_hit;

  find_first #(.WIDTH(TWEAKS)) u_tf_first (
    .request (tf_avail),
    .found   (tf_first_found),
    .grant   (tf_first_grant),
    .index   (tf_first_index)
  );

  find_first #(.WIDTH(TWEAKS)) u_tf_second (
    .request (tf_avail & ~tf_first_grant),
    .found   (tf_second_found),
    .grant   (),
    .index   (tf_second_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tf_next0_valid <= 1'b0;
      tf_next1_valid <= 1'b0;
      tf_next0 <= 4'd0;
      tf_next1 <= 4'd1;
    end else begin
      tf_next0_valid <= tf_first_found;
      tf_next1_valid <= tf_second_found;
      tf_next0 <= tf_first_index;
      tf_next1 <= tf_second_index;
    end
  end

  // the two oldest lines waiting for a tweak, then a queue of entry ids
  candidate_t          head0;
  candidate_t          head1;
  logic [6:0]          queue_entry [QUEUE];
  logic [6:0]          query_entry;
  logic [6:0]          queue_read;
  logic [6:0]          queue_after;
  logic [QUEUE-1:0]    after_place;
  logic [6:0]          queue_write;
  logic [7:0]          queue_count;
  logic                queue_empty;
  logic                arrival_next;
  candidate_t          arrival;
  candidate_t          cand0;
  candidate_t          cand1;

  assign arrival = '{valid: arrival_valid, entry: {1'b0, arrival_index}, slot: arrival_slot};

  // a read's first beat goes straight to a decision when no older line waits
  assign arrival_next = arrival_valid && queue_empty && !head1.valid;
  assign cand0 = head0.valid ? head0 : (arrival_next ? arrival : '0);
  assign cand1 = head0.valid ? (head1.valid ? head1 : (arrival_next ? arrival : '0)) : '0;

  // decision
  turn_t stage1;
  turn_t stage2;
  turn_t stage3;
  logic  tweak_forbid;
  logic  tweak_decide;
  logic  tweak_two;
  logic  [1:0] mask_room;

  assign block_decide = lane_any && pair.valid;
  assign tweak_decide = lane_any && !pair.valid && !tweak_forbid && cand0.valid && tf_next0_valid && mask_room[0];
  assign tweak_two = tweak_decide && cand1.valid && tf_next1_valid && mask_room[1];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_decide[l] = (block_decide || tweak_decide) && (lane_pick == LANE_W'(l));
    end
  end

  // key and row reads of the decision cycle
  logic [1:0] pair_bank;

  assign pair_bank = {pair.entry[6], pair.row};
  assign key_tweak_req = tweak_decide || tweak_forbid;
  assign key_tweak_slot = tweak_forbid ? stage1.slot1 : cand0.slot;
  assign key_block_req = block_decide;
  assign key_block_decrypt = !pair.entry[6];
  assign key_block_slot = pair.slot;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stage_req[b] = block_decide && (pair_bank == 2'(b));
      stage_addr[b] = pair.entry[5:0];
    end
  end

  assign tweak_key_valid = key_tweak_req;
  assign tweak_key_entry = tweak_forbid ? stage1.entry1 : cand0.entry;
  assign block_key_valid = block_decide;
  assign block_key_entry = pair.entry;
  assign block_key_row = pair.row;

  // turn pipeline
  turn_t decided;

  always_comb begin
    decided = '0;
    decided.valid = block_decide || tweak_decide;
    decided.lane = lane_pick;
    decided.tweak = !block_decide;
    decided.two = tweak_two;
    decided.entry0 = block_decide ? pair.entry : cand0.entry;
    decided.entry1 = cand1.entry;
    decided.tweak0 = block_decide ? pair.tf : tf_next0;
    decided.tweak1 = tf_next1;
    decided.row = pair.row;
    decided.slot1 = cand1.slot;
  end

  // second key read of a tweak pair, stage1's condition made a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      tweak_forbid <= 1'b0;
    end else begin
      tweak_forbid <= tweak_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      if (decided.valid || stage1.valid) begin
        stage1 <= decided;
      end
      if (stage1.valid || stage2.valid) begin
        stage2 <= stage1;
      end
      if (stage2.valid || stage3.valid) begin
        stage3 <= stage2;
      end
    end
  end

  // Tweak values are read in p+1 for the first tweak and in p+2 for the
  // second, and held in the tracker for the load. The tracker registers the
  // read's entry, so it is asked a cycle ahead, with the tweak key read.
  assign value_valid = key_tweak_req;
  assign value_entry = tweak_key_entry;

  // upper half of the row and the key, held for the second block of a pair
  logic [1:0]   stage2_bank;
  logic [255:0] row_data;
  logic [127:0] hold_data;
  logic [127:0] hold_key;

  assign stage2_bank = {stage2.entry0[6], stage2.row};
  assign row_data = stage_rdata[stage2_bank];

  always_ff @(posedge clk) begin
    if (stage2.valid && !stage2.tweak) begin
      hold_data <= row_data[255:128];
      hold_key <= key_block_rdata;
    end
  end

  // Lane loads. In cycle c the first load is of the turn decided in c-2 and
  // the second of the turn decided in c-3. The controls are made a cycle ahead
  // from stage1 and stage2, so the 128-bit muxes are steered by flops.
  typedef struct packed {
    logic       valid;
    logic       decrypt;
    logic       tweak_enable;
    logic [3:0] index;
    logic [2:0] block;
    lane_tag_t  tag;
  } load_control_t;

  // one-hot sources of data and key, in four copies that steer 32 bits each
  localparam int COPIES = 4;

  typedef struct packed {
    logic       data_tweak;
    logic [3:0] data_row;
    logic       data_hold;
    logic       key_tweak;
    logic       key_block;
    logic       key_hold;
  } load_select_t;

  load_control_t [LANES-1:0]              load_next;
  load_control_t [LANES-1:0]              load_control;
  load_select_t [LANES-1:0]               select_next;
  load_select_t [LANES-1:0][COPIES-1:0]   load_select;
  lane_tag_t                 first_tag;
  lane_tag_t                 second_tag;
  logic                      second_due;

  assign second_due = stage2.valid && (!stage2.tweak || stage2.two);
  assign first_tag = '{is_tweak: stage1.tweak, entry: stage1.entry0, tf_index: stage1.tweak0,
                       block: stage1.tweak ? 2'd0 : {stage1.row, 1'b0}};
  assign second_tag = stage2.tweak
    ? '{is_tweak: 1'b1, entry: stage2.entry1, tf_index: stage2.tweak1, block: 2'd0}
    : '{is_tweak: 1'b0, entry: stage2.entry0, tf_index: stage2.tweak0, block: {stage2.row, 1'b1}};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic first_here;
      first_here = stage1.valid && (stage1.lane == LANE_W'(l));
      load_next[l] = '0;
      select_next[l] = '0;
      load_next[l].valid = first_here || (second_due && (stage2.lane == LANE_W'(l)));
      if (first_here) begin
        select_next[l].data_tweak = stage1.tweak;
        for (int b = 0; b < 4; b++) begin
          select_next[l].data_row[b] = !stage1.tweak && ({stage1.entry0[6], stage1.row} == 2'(b));
        end
        select_next[l].key_tweak = stage1.tweak;
        select_next[l].key_block = !stage1.tweak;
        load_next[l].decrypt = !stage1.tweak && !stage1.entry0[6];
        load_next[l].tweak_enable = !stage1.tweak;
        load_next[l].index = stage1.tweak0;
        load_next[l].block = {1'b0, stage1.row, 1'b0};
        load_next[l].tag = first_tag;
      end else begin
        select_next[l].data_tweak = stage2.tweak;
        select_next[l].data_hold = !stage2.tweak;
        select_next[l].key_tweak = stage2.tweak;
        select_next[l].key_hold = !stage2.tweak;
        load_next[l].decrypt = !stage2.tweak && !stage2.entry0[6];
        load_next[l].tweak_enable = !stage2.tweak;
        load_next[l].index = stage2.tweak0;
        load_next[l].block = {1'b0, stage2.row, 1'b1};
        load_next[l].tag = second_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        load_control[l] <= '0;
      end else begin
        load_control[l] <= load_next[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < COPIES; k++) begin
        load_select[l][k] <= select_next[l];
      end
    end
  end

  logic [127:0] tweak_block;
  logic         first_load;
  logic         second_load;

  assign tweak_block = byte_swap128({76'd0, value_srcid, value_addr});
  assign first_load = stage2.valid;
  assign second_load = stage3.valid && (!stage3.tweak || stage3.two);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_valid[l] = load_control[l].valid;
      for (int k = 0; k < COPIES; k++) begin
        load_select_t select;
        logic [127:0] data;
        logic [127:0] key;
        select = load_select[l][k];
        data = ({128{select.data_tweak}} & tweak_block) | ({128{select.data_hold}} & byte_swap128(hold_data));
        for (int b = 0; b < 4; b++) begin
          data = data | ({128{select.data_row[b]}} & byte_swap128(stage_rdata[b][127:0]));
        end
        key = ({128{select.key_tweak}} & key_tweak_rdata) | ({128{select.key_block}} & key_block_rdata)
          | ({128{select.key_hold}} & hold_key);
        load_data[l][32*k +: 32] = data[32*k +: 32];
        load_key[l][32*k +: 32] = key[32*k +: 32];
      end
      load_tag[l] = load_control[l].tag;
      load_decrypt[l] = load_control[l].decrypt;
      load_tweak_enable[l] = load_control[l].tweak_enable;
      load_index[l] = load_control[l].index;
      load_block[l] = load_control[l].block;
    end
  end

  // lane turns, with lane_count == 0 made a cycle ahead
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_open[l] <= 1'b1;
      end else begin
        lane_open[l] <= !lane_decide[l] && (lane_count[l] <= 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_count[l] <= 5'd0;
        lane_idle[l] <= 1'b1;
      end else if (lane_decide[l]) begin
        lane_count[l] <= TURN_CYCLES;
        lane_idle[l] <= 1'b0;
      end else if (lane_count[l] != 5'd0) begin
        lane_count[l] <= lane_count[l] - 5'd1;
      end else begin
        lane_idle[l] <= 1'b1;
      end
    end
  end

  // tweak queue
  logic        take_head0;
  logic        take_head1;
  logic        take_arrival;
  logic        push_arrival;
  logic [1:0]  push_count;
  logic        refill;
  candidate_t  keep0;
  candidate_t  keep1;
  candidate_t  fill;
  logic [6:0]  push_first;

  assign take_head0 = tweak_decide && head0.valid;
  assign take_head1 = tweak_two && head1.valid;
  assign take_arrival = (tweak_decide && !head0.valid) || (tweak_two && !head1.valid);
  assign push_arrival = arrival_valid && !take_arrival;
  assign push_count = 2'(push_arrival) + 2'(push_valid);
  assign push_first = push_arrival ? {1'b0, arrival_index} : {1'b1, push_index};
  assign refill = !queue_empty && !(keep0.valid && keep1.valid);
  assign fill = '{valid: 1'b1, entry: query_entry, slot: query_slot};

  always_comb begin
    if (take_head0 && take_head1) begin
      keep0 = '0;
      keep1 = '0;
    end else if (take_head0) begin
      keep0 = head1;
      keep1 = '0;
    end else begin
      keep0 = head0;
      keep1 = head1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head0 <= '0;
      head1 <= '0;
    end else if (!(refill || take_head0 || take_head1)) begin
      head0 <= head0;
      head1 <= head1;
    end else if (refill && !keep0.valid) begin
      head0 <= fill;
      head1 <= '0;
    end else if (refill) begin
      head0 <= keep0;
      head1 <= fill;
    end else begin
      head0 <= keep0;
      head1 <= keep1;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (push_count != 2'd0 && queue_write == 7'(q)) begin
        queue_entry[q] <= push_first;
      end
      if (push_count == 2'd2 && queue_write + 7'd1 == 7'(q)) begin
        queue_entry[q] <= {1'b1, push_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 7'd0;
      queue_after <= 7'd1;
      queue_write <= 7'd0;
      queue_count <= 8'd0;
      queue_empty <= 1'b1;
    end else if (push_count != 2'd0 || refill) begin
      queue_write <= queue_write + 7'(push_count);
      queue_read <= queue_read + 7'(refill);
      queue_after <= queue_after + 7'(refill);
      queue_count <= queue_count + 8'(push_count) - 8'(refill);
      queue_empty <= (push_count == 2'd0) && (queue_count == 8'd1);
    end
  end

  // queue_after again, one-hot, to read the array by an and-or
  always_ff @(posedge clk) begin
    if (rst) begin
      after_place <= QUEUE'(2);
    end else if (refill) begin
      after_place <= {after_place[QUEUE-2:0], after_place[QUEUE-1]};
    end
  end

  // query_entry is the head of the queue, in a flop. The tracker holds it
  // again one-hot from query_next, so that the slot lookup is an and-or
  // steered by flops. A write to the head's place this cycle bypasses the
  // array.
  logic [6:0] head_place;
  logic [6:0] head_stored;

  assign head_place = refill ? queue_after : queue_read;

  always_comb begin
    head_stored = '0;
    for (int q = 0; q < QUEUE; q++) begin
      head_stored = head_stored | ({7{after_place[q]}} & queue_entry[q]);
    end
  end

  always_comb begin
    query_load = 1'b1;
    if (push_count != 2'd0 && queue_write == head_place) begin
      query_next = push_first;
    end else if (push_count == 2'd2 && queue_write + 7'd1 == head_place) begin
      query_next = {1'b1, push_index};
    end else if (refill) begin
      query_next = head_stored;
    end else begin
      query_next = query_entry;
      query_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_load) begin
      query_entry <= query_next;
    end
  end

  // tweak-file entry state
  logic [TWEAKS-1:0] rows_taken;
  logic [TWEAKS-1:0] tf_alloc0;
  logic [TWEAKS-1:0] tf_alloc1;
  logic [TWEAKS-1:0] tf_row0_hit;
  logic [TWEAKS-1:0] tf_row1_hit;
  logic [TWEAKS-1:0] tf_write_hit;

  always_comb begin
    for (int e = 0; e < TWEAKS; e++) begin
      tf_alloc0[e] = tweak_decide && (tf_next0 == 4'(e));
      tf_alloc1[e] = tweak_two && (tf_next1 == 4'(e));
      tf_row0_hit[e] = 1'b0;
      tf_row1_hit[e] = 1'b0;
      tf_write_hit[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (row_valid[l] && row_ready[l] && tf_valid[e] && row_entry[l] == tf_entry[e]) begin
          tf_row0_hit[e] = tf_row0_hit[e] || !row_half[l];
          tf_row1_hit[e] = tf_row1_hit[e] || row_half[l];
        end
        tf_write_hit[e] = tf_write_hit[e] || (tweak_valid[l] && tweak_index[l] == 4'(e));
      end
      // a read's pairs open when the tag unit holds its ciphertext
      tf_rows_hit[e] = tf_valid[e] && !tf_entry[e][6] && rows_taken[e];
    end
  end

  // The tag unit's job takes arrive a cycle ahead of the level in pair_ready,
  // so the compares with the entries are registered here. An entry allocated
  // in this cycle takes the level of its line as well, which covers the takes
  // made before it was allocated.
  logic head0_ready;
  logic head1_ready;
  logic arrival_ready;
  logic cand0_ready;
  logic cand1_ready;

  assign head0_ready = pair_ready[head0.entry[5:0]];
  assign head1_ready = pair_ready[head1.entry[5:0]];
  assign arrival_ready = pair_ready[arrival_index];
  assign cand0_ready = (pair_ready_valid && (cand0.entry == {1'b0, pair_ready_index}))
    || (head0.valid ? head0_ready : arrival_ready);
  assign cand1_ready = (pair_ready_valid && (cand1.entry == {1'b0, pair_ready_index}))
    || (head1.valid ? head1_ready : arrival_ready);

  always_ff @(posedge clk) begin
    for (int e = 0; e < TWEAKS; e++) begin
      if (tf_alloc0[e]) begin
        rows_taken[e] <= cand0_ready;
      end else if (tf_alloc1[e]) begin
        rows_taken[e] <= cand1_ready;
      end else begin
        rows_taken[e] <= pair_ready_valid && (tf_entry[e] == {1'b0, pair_ready_index});
      end
    end
  end

  assign tf_alloc_hit = tf_alloc0 | tf_alloc1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TWEAKS; e++) begin
      if (rst) begin
        tf_valid[e] <= 1'b0;
      end else if (tf_alloc_hit[e]) begin
        tf_valid[e] <= 1'b1;
      end else if (tf_done[e] == 2'b11) begin
        tf_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TWEAKS; e++) begin
      if (tf_alloc0[e]) begin
        tf_entry[e] <= cand0.entry;
        tf_slot[e] <= cand0.slot;
        tf_wait[e] <= FIRST_TWEAK_WAIT;
        tf_rows_ok[e] <= cand0.entry[6];
        tf_issued[e] <= 2'b00;
        tf_done[e] <= 2'b00;
        tf_written[e] <= 1'b0;
      end else if (tf_alloc1[e]) begin
        tf_entry[e] <= cand1.entry;
        tf_slot[e] <= cand1.slot;
        tf_wait[e] <= SECOND_TWEAK_WAIT;
        tf_rows_ok[e] <= cand1.entry[6];
        tf_issued[e] <= 2'b00;
        tf_done[e] <= 2'b00;
        tf_written[e] <= 1'b0;
      end else begin
        if (tf_wait[e] != 5'd0) begin
          tf_wait[e] <= tf_wait[e] - 5'd1;
        end
        if (tf_rows_hit[e]) begin
          tf_rows_ok[e] <= 1'b1;
        end
        if (block_decide && pair_line[e]) begin
          tf_issued[e][pair.row] <= 1'b1;
        end
        if (tf_row0_hit[e]) begin
          tf_done[e][0] <= 1'b1;
        end
        if (tf_row1_hit[e]) begin
          tf_done[e][1] <= 1'b1;
        end
        if (tf_write_hit[e]) begin
          tf_written[e] <= 1'b1;
        end
      end
    end
  end

  // tf_wait <= 1, made a cycle ahead
  always_ff @(posedge clk) begin
    for (int e = 0; e < TWEAKS; e++) begin
      if (tf_alloc_hit[e]) begin
        tf_due[e] <= 1'b0;
      end else begin
        tf_due[e] <= (tf_wait[e] <= 5'd2);
      end
    end
  end

  // age order of the tweak-file entries: tf_older[f][e] when f was allocated before e
  always_ff @(posedge clk) begin
    for (int e = 0; e < TWEAKS; e++) begin
      for (int f = 0; f < TWEAKS; f++) begin
        if (tf_alloc_hit[e]) begin
          tf_older[f][e] <= (f != e);
        end
        if (tf_alloc_hit[f]) begin
          tf_older[f][e] <= tf_alloc0[f] && tf_alloc1[e];
        end
      end
    end
  end

  // lane wake from the decision until the last row or tweak has left
  logic [LANES-1:0][2:0] lane_work;
  logic [4:0]            tweaks_flying;
  logic [4:0]            tweaks_done;

  always_comb begin
    tweaks_done = '0;
    for (int l = 0; l < LANES; l++) begin
      tweaks_done = tweaks_done + 5'(tweak_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_work[l] <= 3'd0;
      end else if (lane_decide[l] || tweak_valid[l] || (row_valid[l] && row_ready[l])) begin
        lane_work[l] <= lane_work[l]
          + (lane_decide[l] ? (tweak_two ? 3'd2 : 3'd1) : 3'd0)
          - 3'(tweak_valid[l]) - 3'(row_valid[l] && row_ready[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tweaks_flying <= 5'd0;
    end else if (tweak_decide || (|tweak_valid)) begin
      tweaks_flying <= tweaks_flying + 5'(tweak_decide) + 5'(tweak_two) - tweaks_done;
    end
  end

  // mask places
  // Every T decided here pushes one mask in the tag unit about 23 cycles later, and the lanes
  // cannot hold a push back, so the place is reserved at the decision and given back when the
  // tag unit reports the mask taken, a cycle after its pop.
  localparam int MASK_PLACES = mask_places(LANES);
  localparam int OWED_W = $clog2(MASK_PLACES + 1);

  logic [OWED_W-1:0] masks_owed;
  logic [OWED_W-1:0] masks_owed_next;

  assign masks_owed_next = masks_owed + OWED_W'(tweak_decide) + OWED_W'(tweak_two) - OWED_W'(mask_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      masks_owed <= '0;
      mask_room  <= 2'b11;
    end else begin
      masks_owed <= masks_owed_next;
      mask_room  <= {masks_owed_next <= OWED_W'(MASK_PLACES - 2), masks_owed_next <= OWED_W'(MASK_PLACES - 1)};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        wake_lane[l] <= 1'b0;
      end else begin
        wake_lane[l] <= lane_decide[l] || (lane_count[l] != 5'd0) || (lane_work[l] != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_tweak_file <= 1'b0;
    end else begin
      wake_tweak_file <= tweak_decide || (tweaks_flying != 5'd0);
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

  // one tweak-key read a cycle, one field read a cycle
  key_tweak_single : assert property (@(posedge clk) disable iff (rst || !checking)
    !(tweak_decide && tweak_forbid));
  value_single : assert property (@(posedge clk) disable iff (rst || !checking)
    !((stage1.valid && stage1.tweak) && (stage2.valid && stage2.tweak && stage2.two)));
  stage_single : assert property (@(posedge clk) disable iff (rst || !checking)
    $onehot0(stage_req));
  stage_granted : assert property (@(posedge clk) disable iff (rst || !checking)
    (stage_req & ~stage_gnt) == 4'b0000);
  load_lanes_differ : assert property (@(posedge clk) disable iff (rst || !checking)
    !(first_load && second_load && stage2.lane == stage3.lane));

  // the registered controls and flags follow the stages they stand for
  for (genvar l = 0; l < LANES; l++) begin : gen_load_check
    load_of_stages : assert property (@(posedge clk) disable iff (rst || !checking)
      load_valid[l] == ((first_load && stage2.lane == LANE_W'(l)) || (second_load && stage3.lane == LANE_W'(l))));
    lane_open_count : assert property (@(posedge clk) disable iff (rst || !checking)
      lane_open[l] == (lane_count[l] == 5'd0));
  end
  forbid_of_stage : assert property (@(posedge clk) disable iff (rst || !checking)
    tweak_forbid == (stage1.valid && stage1.tweak && stage1.two));
  queue_empty_count : assert property (@(posedge clk) disable iff (rst || !checking)
    queue_empty == (queue_count == 8'd0));
  after_of_pointer : assert property (@(posedge clk) disable iff (rst || !checking)
    after_place == (QUEUE'(1) << queue_after));
  query_is_head : assert property (@(posedge clk) disable iff (rst || !checking)
    !queue_empty |-> query_entry == queue_entry[queue_read]);
  pair_line_of_pair : assert property (@(posedge clk) disable iff (rst || !checking)
    pair.valid |-> pair_line == (TWEAKS'(1) << pair.tf));
  for (genvar e = 0; e < TWEAKS; e++) begin : gen_due_check
    due_of_wait : assert property (@(posedge clk) disable iff (rst || !checking)
      tf_valid[e] |-> tf_due[e] == (tf_wait[e] <= 5'd1));
  end
  masks_owed_bound : assert property (@(posedge clk) disable iff (rst || !checking)
    masks_owed <= OWED_W'(MASK_PLACES) && !(mask_taken && masks_owed == '0));
  mask_room_of_owed : assert property (@(posedge clk) disable iff (rst || !checking)
    mask_room == {masks_owed <= OWED_W'(MASK_PLACES - 2), masks_owed <= OWED_W'(MASK_PLACES - 1)});
  alloc_into_idle : assert property (@(posedge clk) disable iff (rst || !checking)
    (tf_alloc_hit & tf_valid) == '0);
  for (genvar e = 0; e < TWEAKS; e++) begin : gen_rows_check
    rows_of_level : assert property (@(posedge clk) disable iff (rst || !checking)
      tf_valid[e] && !tf_entry[e][6] |-> (tf_rows_ok[e] || tf_rows_hit[e]) == pair_ready[tf_entry[e][5:0]]);
  end

  // key and row data are there at the load
  tweak_key_there : assert property (@(posedge clk) disable iff (rst || !checking)
    (first_load && stage2.tweak) || (second_load && stage3.tweak) |-> key_tweak_rvalid);
  block_key_there : assert property (@(posedge clk) disable iff (rst || !checking)
    first_load && !stage2.tweak |-> key_block_rvalid && stage_rvalid[stage2_bank]);

  // a block load reads a T that was written before its load edge
  tweak_written : assert property (@(posedge clk) disable iff (rst || !checking)
    first_load && !stage2.tweak |-> tf_valid[stage2.tweak0] && tf_written[stage2.tweak0]);

  // every tweak-file write goes to an allocated entry that has not been written
  for (genvar l = 0; l < LANES; l++) begin : gen_write_check
    tweak_write_once : assert property (@(posedge clk) disable iff (rst || !checking)
      tweak_valid[l] |-> tf_valid[tweak_index[l]] && !tf_written[tweak_index[l]]
        && tf_entry[tweak_index[l]] == tweak_entry[l]);
    for (genvar m = l + 1; m < LANES; m++) begin : gen_pair
      tweak_write_distinct : assert property (@(posedge clk) disable iff (rst || !checking)
        !(tweak_valid[l] && tweak_valid[m] && tweak_index[l] == tweak_index[m]));
    end
  end

  // A lane load goes to a slot whose previous operation is in its last round or done.
  // The slot in the round register alternates every cycle.
  logic                       cycle_phase;
  logic [LANES-1:0][1:0][4:0] slot_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_phase <= 1'b0;
    end else begin
      cycle_phase <= !cycle_phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 2; s++) begin
        if (rst) begin
          slot_age[l][s] <= 5'd31;
        end else if (load_valid[l] && cycle_phase == 1'(s)) begin
          slot_age[l][s] <= 5'd1;
        end else if (slot_age[l][s] != 5'd31) begin
          slot_age[l][s] <= slot_age[l][s] + 5'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_slot_check
    load_slot_free : assert property (@(posedge clk) disable iff (rst || !checking)
      load_valid[l] |-> slot_age[l][cycle_phase] >= 5'd20);
  end

endmodule
