module tag_unit
  import mee_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     job_valid,
  input  logic [6:0]               job_entry,
  input  logic [6:0]               job_slot,
  input  logic [39:0]              job_addr,
  output logic                     job_ready,

  output logic [1:0]               row_req,
  output logic                     row_is_write,
  output logic [5:0]               row_addr,
  input  logic [1:0]               row_gnt,
  input  logic [1:0]               row_rvalid,
  input  logic [1:0][255:0]        row_rdata,

  output logic                     hash_key_req,
  output logic [6:0]               hash_key_slot,
  input  logic                     hash_key_gnt,
  input  logic                     hash_key_rvalid,
  input  logic [63:0]              hash_key_rdata,

  input  logic [LANES-1:0]         tweak_valid,
  input  logic [LANES-1:0][127:0]  tweak_value,
  input  logic [LANES-1:0][6:0]    tweak_entry,

  output logic                     mask_req,
  output logic [6:0]               mask_entry,
  output logic [63:0]              mask_data,
  input  logic                     mask_gnt,
  output logic                     mask_taken,

  output logic                     hash_req,
  output logic [6:0]               hash_entry,
  output logic [63:0]              hash_data,
  input  logic                     hash_gnt,

  output logic                     key_read_valid,
  output logic [6:0]               key_read_entry
);

  localparam int LAST_STEP    = 8;
  localparam int MASK_DEPTH   = mask_places(LANES);
  localparam int RESULT_DEPTH = 6;
  localparam int POINTER_W    = $clog2(MASK_DEPTH);

  // job being fetched
  logic        fetch_valid;
  logic [6:0]  fetch_entry;
  logic [6:0]  fetch_slot;
  logic [39:0] fetch_addr;
  logic [1:0]  row_asked;
  logic [1:0]  row_here;
  logic        key_asked;
  logic        key_here;
  logic [63:0] fetch_key;
  logic        fetch_complete;

  // job being hashed
  logic        busy;
  logic [3:0]  step;
  logic [6:0]  current_entry;
  logic [39:0] current_addr;
  logic [1:0][63:0] hash_key;
  logic [1:0][63:0] multiplicand;
  logic [3:0][63:0] quarter;
  logic [63:0] product;
  logic [1:0][255:0] row_data;
  logic [8:0][63:0]  message;
  logic        result_free;
  logic        finish;
  logic        promote;

  // hash results waiting for the tag store, place 0 at the head
  logic [RESULT_DEPTH-1:0]        result_valid;
  logic [RESULT_DEPTH-1:0][6:0]   result_entry;
  logic [RESULT_DEPTH-1:0][63:0]  result_data;
  logic [RESULT_DEPTH-1:0]        result_moved;
  logic [RESULT_DEPTH-1:0]        result_load;
  logic                           result_open;
  logic                           result_pop;

  // mask queue
  logic [MASK_DEPTH-1:0]        slot_valid;
  logic [MASK_DEPTH-1:0][6:0]   slot_entry;
  logic [MASK_DEPTH-1:0][63:0]  slot_mask;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [MASK_DEPTH-1:0]        read_select;
  logic [LANES-1:0][63:0]       lane_mask;
  logic [MASK_DEPTH-1:0]        slot_push;
  logic [MASK_DEPTH-1:0][6:0]   push_entry;
  logic [MASK_DEPTH-1:0][63:0]  push_mask;
  logic [$clog2(LANES+1)-1:0]   push_count;
  logic                         pop;
  logic                         mask_match;

  // low 64 bits of T * alpha^4, T in FIPS order read as a little-endian number
  function automatic logic [63:0] tweak_mask(input logic [127:0] t);
    logic [127:0] number;
    logic [3:0]   top;
    logic [10:0]  carry;
    logic [63:0]  result;
    for (int b = 0; b < 16; b++) begin
      number[8*b +: 8] = t[127-8*b -: 8];
    end
    top = number[127:124];
    carry = {7'b0, top} ^ {6'b0, top, 1'b0} ^ {5'b0, top, 2'b0} ^ {top, 7'b0};
    result = number[59:0] << 4;
    result[10:0] = result[10:0] ^ carry;
    return result;
  endfunction

  // fetch: rows from staging and the hash key from the key table
  assign job_ready = !fetch_valid;

  assign row_is_write  = fetch_entry[6];
  assign row_addr      = fetch_entry[5:0];
  assign hash_key_slot = fetch_slot;

  // Row 0 is last read at step 2 and row 1 at step 6, and steps 0 to 7 never
  // stall, so a row read granted now lands only after the current line is
  // done with that row.
  assign row_req[0]   = fetch_valid && !row_asked[0];
  assign row_req[1]   = fetch_valid && !row_asked[1] && (!busy || step >= 4);
  assign hash_key_req = fetch_valid && !key_asked;

  assign key_read_valid = hash_key_req && hash_key_gnt;
  assign key_read_entry = fetch_entry;

  assign fetch_complete = fetch_valid && row_here == 2'b11 && key_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      row_here    <= '0;
      key_asked   <= 1'b0;
      key_here    <= 1'b0;
    end else if (job_valid && job_ready) begin
      fetch_valid <= 1'b1;
      row_here    <= '0;
      key_asked   <= 1'b0;
      key_here    <= 1'b0;
    end else if (promote) begin
      fetch_valid <= 1'b0;
    end else begin
      row_here  <= row_here | row_rvalid;
      key_asked <= key_asked || (hash_key_req && hash_key_gnt);
      key_here  <= key_here || hash_key_rvalid;
    end
  end

  // The row grants come late through the staging arbiters, so the asked bits skip the
  // promote term. That term never changes them, since both rows are asked before a job
  // is promoted.
  always_ff @(posedge clk) begin
    if (rst || (job_valid && job_ready)) begin
      row_asked <= '0;
    end else begin
      row_asked <= row_asked | (row_req & row_gnt);
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      fetch_entry <= job_entry;
      fetch_slot  <= job_slot;
      fetch_addr  <= job_addr;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_row
    always_ff @(posedge clk) begin
      if (row_rvalid[k]) begin
        row_data[k] <= row_rdata[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hash_key_rvalid) begin
      fetch_key <= hash_key_rdata;
    end
  end

  // hash: one multiply step a cycle, h = (h ^ m) * H
  assign message[0] = row_data[0][63:0];
  assign message[1] = row_data[0][127:64];
  assign message[2] = row_data[0][191:128];
  assign message[3] = row_data[0][255:192];
  assign message[4] = row_data[1][63:0];
  assign message[5] = row_data[1][127:64];
  assign message[6] = row_data[1][191:128];
  assign message[7] = row_data[1][255:192];
  assign message[8] = {24'b0, current_addr};

  // The product is the sum of four quarter products, and each operand is
  // held twice, so that every operand flop drives a quarter of the array.
  gf64_multiply u_multiply_low_low (
    .a       ({32'd0, multiplicand[0][31:0]}),
    .b       ({32'd0, hash_key[0][31:0]}),
    .product (quarter[0])
  );

  gf64_multiply u_multiply_low_high (
    .a       ({32'd0, multiplicand[1][31:0]}),
    .b       ({hash_key[0][63:32], 32'd0}),
    .product (quarter[1])
  );

  gf64_multiply u_multiply_high_low (
    .a       ({multiplicand[0][63:32], 32'd0}),
    .b       ({32'd0, hash_key[1][31:0]}),
    .product (quarter[2])
  );

  gf64_multiply u_multiply_high_high (
    .a       ({multiplicand[1][63:32], 32'd0}),
    .b       ({hash_key[1][63:32], 32'd0}),
    .product (quarter[3])
  );

  assign product = (quarter[0] ^ quarter[1]) ^ (quarter[2] ^ quarter[3]);

  assign result_free = !result_valid[RESULT_DEPTH-1];
  assign finish      = busy && step == 4'(LAST_STEP) && result_free;
  assign promote     = fetch_complete && (!busy || finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (promote) begin
      busy <= 1'b1;
      step <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy && step != 4'(LAST_STEP)) begin
      step <= step + 1'b1;
    end
  end

  // the multiplicand register holds h ^ m of the next step
  always_ff @(posedge clk) begin
    if (promote) begin
      multiplicand <= {2{message[0]}};
    end else if (busy && step != 4'(LAST_STEP)) begin
      multiplicand <= {2{product ^ message[step+1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      current_entry <= fetch_entry;
      current_addr  <= fetch_addr;
      hash_key      <= {2{fetch_key}};
    end
  end

  // A finished hash waits here for the tag store's port, where MAC and mask
  // operations come first, so that the unit takes its next job meanwhile. A
  // read's block pairs start only once its job is taken. Six places cover
  // about 50 cycles in which the port is held by other operations.
  assign result_pop   = hash_req && hash_gnt;
  assign result_moved = result_pop ? {1'b0, result_valid[RESULT_DEPTH-1:1]} : result_valid;
  assign result_load  = {RESULT_DEPTH{finish}} & ~result_moved & {result_moved[RESULT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
      result_open  <= 1'b0;
    end else begin
      result_valid <= result_moved | result_load;
      result_open  <= hash_req && !hash_gnt;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (result_load[i]) begin
        result_entry[i] <= current_entry;
        result_data[i]  <= product;
      end else if (result_pop) begin
        result_entry[i] <= result_entry[(i + 1) % RESULT_DEPTH];
        result_data[i]  <= result_data[(i + 1) % RESULT_DEPTH];
      end
    end
  end

  // The hash of a write entry waits while its mask is queued, because the
  // mask is a plain write of the word and would overwrite the xor.
  always_comb begin
    mask_match = 1'b0;
    for (int i = 0; i < MASK_DEPTH; i++) begin
      if (result_entry[0][6] && slot_valid[i] && slot_entry[i] == result_entry[0]) begin
        mask_match = 1'b1;
      end
    end
  end

  assign hash_req   = result_valid[0] && (result_open || !mask_match);
  assign hash_entry = result_entry[0];
  assign hash_data  = result_data[0];

  // mask capture from every lane, several in one cycle
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_mask
    assign lane_mask[l] = tweak_mask(tweak_value[l]);
  end

  always_comb begin
    logic [POINTER_W-1:0] position;
    slot_push  = '0;
    push_entry = '0;
    push_mask  = '0;
    push_count = '0;
    for (int l = 0; l < LANES; l++) begin
      position = write_pointer + push_count;
      if (tweak_valid[l]) begin
        slot_push[position]  = 1'b1;
        push_entry[position] = tweak_entry[l];
        push_mask[position]  = lane_mask[l];
        push_count = push_count + 1'b1;
      end
    end
  end

  // the queue head is read through a one-hot copy of the read pointer, to keep a decoder off the tag store's port
  always_comb begin
    mask_req   = 1'b0;
    mask_entry = '0;
    mask_data  = '0;
    for (int i = 0; i < MASK_DEPTH; i++) begin
      mask_req   = mask_req | (read_select[i] & slot_valid[i]);
      mask_entry = mask_entry | ({7{read_select[i]}} & slot_entry[i]);
      mask_data  = mask_data | ({64{read_select[i]}} & slot_mask[i]);
    end
  end

  assign pop = mask_req && mask_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_taken <= 1'b0;
    end else begin
      mask_taken <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_select   <= MASK_DEPTH'(1);
    end else begin
      for (int i = 0; i < MASK_DEPTH; i++) begin
        if (slot_push[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_W'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer + push_count;
      read_pointer  <= read_pointer + pop;
      if (pop) begin
        read_select <= {read_select[MASK_DEPTH-2:0], read_select[MASK_DEPTH-1]};
      end
    end
  end

  // Checks start at the first reset, since a random start state is checked
  // before the synchronized reset arrives. The initial value is for simulation.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checking)
    read_select == MASK_DEPTH'(1) << read_pointer);

  for (genvar i = 0; i < MASK_DEPTH; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (slot_push[i]) begin
        slot_entry[i] <= push_entry[i];
        slot_mask[i]  <= push_mask[i];
      end
    end
  end

  // dispatch reserves a place for every T it decides, so a push always finds its place free
  for (genvar i = 0; i < MASK_DEPTH; i++) begin : gen_overflow
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(slot_push[i] && slot_valid[i] && !(pop && read_pointer == i)));
  end

endmodule
