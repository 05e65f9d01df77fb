module aes_lane
  import mee_pkg::*;
#(
  parameter int TAG_W = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               load_valid,
  input  logic               load_decrypt,
  input  logic [127:0]       load_data,
  input  logic [127:0]       load_tweak,
  input  logic [127:0]       load_key,
  input  logic [TAG_W-1:0]   load_tag,
  output logic               out_valid,
  output logic [127:0]       out_data,
  output logic [TAG_W-1:0]   out_tag,
  output logic [1:0]         busy
);

  // the slots alternate between the stages, and phase names the slot in the
  // second stage, which is the one a load replaces
  logic phase;

  // a slot's round key moves with its state: round_key and mixed_key belong
  // to the slot in the second stage, key_words and key_fronts to the slot in
  // the first
  logic               first_valid;
  logic               first_decrypt;
  logic [3:0]         first_round;
  logic [127:0]       round_state;
  logic [127:0]       load_state;
  logic [15:0]        first_load;
  logic [127:0]       key_words;
  sbox_front_t [3:0]  key_fronts;

  logic                second_valid;
  logic                second_decrypt;
  logic [3:0]          second_round;
  round_mode_t         second_mode;
  logic                second_last;
  sbox_middle_t [15:0] middle_state;
  logic [127:0]        round_key;
  logic [127:0]        mixed_key;
  logic [31:0]         key_input;

  logic [TAG_W-1:0] slot_tag [2];

  logic first_enable;
  logic first_last;

  // phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // first stage: state S-box up to the GF(2^4) inverse
  sbox_middle_t [15:0] middle;

  // the first round reads the load register, with a copy of its select for
  // each byte
  logic [127:0] first_state;

  for (genvar n = 0; n < 16; n++) begin : g_first
    assign first_state[127 - 8*n -: 8] = first_load[n] ? load_state[127 - 8*n -: 8] : round_state[127 - 8*n -: 8];
  end

  aes_round_front u_round_front (
    .decrypt (first_decrypt),
    .state   (first_state),
    .middle  (middle)
  );

  // key schedule, first half: the key of the next round of the slot in the
  // second stage, or of round 1 for a load. the load has its own copy, so
  // load_valid from dispatch only selects the result and its fan-out stays off
  // the S-box path.
  logic [3:0]        next_round;
  logic [3:0]        rcon_step;
  logic [127:0]      run_words;
  sbox_front_t [3:0] run_fronts;
  logic [127:0]      load_words;
  sbox_front_t [3:0] load_fronts;

  assign next_round = second_round + 4'd1;
  assign rcon_step = second_decrypt ? 4'd11 - next_round : next_round;

  aes_key_front u_key_front (
    .decrypt    (second_decrypt),
    .rcon       (aes_rcon(rcon_step)),
    .key        (round_key),
    .sbox_input (key_input),
    .words      (run_words),
    .fronts     (run_fronts)
  );

  aes_key_front u_key_front_load (
    .decrypt    (load_decrypt),
    .rcon       (aes_rcon(load_decrypt ? 4'd10 : 4'd1)),
    .key        (load_key),
    .sbox_input (key_sbox_input(load_key, load_decrypt)),
    .words      (load_words),
    .fronts     (load_fronts)
  );

  // key schedule, second half, for the slot in the first stage. it also
  // gives the mapped S-box input of the step after, so that the first half
  // starts at the split.
  logic [127:0] key_next;
  logic [31:0]  key_input_next;
  logic [127:0] mixed_next;

  aes_key_back u_key_back (
    .decrypt    (first_decrypt),
    .words      (key_words),
    .fronts     (key_fronts),
    .key        (key_next),
    .sbox_input (key_input_next),
    .mixed_key  (mixed_next)
  );

  // second stage: rest of the S-box, column mixing, AddRoundKey
  logic [127:0] round_result;
  logic [127:0] final_result;

  aes_round_back u_round_back (
    .mode        (second_mode),
    .middle      (middle_state),
    .round_key   (round_key),
    .mixed_key   (mixed_key),
    .state       (round_result),
    .final_state (final_result)
  );

  assign second_last = second_mode.encrypt_last | second_mode.decrypt_last;

  // first stage registers
  assign first_enable = load_valid | (second_valid & ~second_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (first_enable) begin
      if (load_valid) begin
        first_decrypt <= load_decrypt;
        first_round <= 4'd1;
        key_words <= load_words;
        key_fronts <= load_fronts;
      end else begin
        first_decrypt <= second_decrypt;
        first_round <= next_round;
        key_words <= run_words;
        key_fronts <= run_fronts;
      end
    end
  end

  // input whitening and the rows of round 1. load_tweak arrives late from the
  // tweak file, so its xor stays next to the register. a load goes to a
  // register of its own, so that the round register connects only to the
  // round logic and is placed with it. the load register is written in every
  // cycle and read only in the cycle after a load: with no enable it gets no
  // clock gate, whose enable from dispatch would draw it away from the lane.
  logic [127:0] whitened;

  assign whitened = load_data ^ load_key ^ load_tweak;

  always_ff @(posedge clk) begin
    if (load_decrypt) begin
      load_state <= inv_shift_rows(whitened);
    end else begin
      load_state <= shift_rows(whitened);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_load <= '0;
    end else begin
      first_load <= {16{load_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid & ~second_last) begin
      round_state <= round_result;
    end
  end

  // pipeline register inside the inverse
  assign first_last = first_round == 4'd10;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_decrypt <= first_decrypt;
      second_round <= first_round;
      second_mode.encrypt <= ~first_decrypt & ~first_last;
      second_mode.decrypt <= first_decrypt & ~first_last;
      second_mode.encrypt_last <= ~first_decrypt & first_last;
      second_mode.decrypt_last <= first_decrypt & first_last;
      middle_state <= middle;
      round_key <= key_next;
      mixed_key <= mixed_next;
      key_input <= key_input_next;
    end
  end

  // slot tags
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load_valid && phase == 1'(s)) begin
        slot_tag[s] <= load_tag;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid & second_last;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid & second_last) begin
      out_data <= final_result;
      out_tag <= slot_tag[phase];
    end
  end

  assign busy = phase ? {second_valid, first_valid} : {first_valid, second_valid};

  // dispatch loads a slot only when it is idle or in its last round
  load_slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) load_valid |-> !second_valid || second_last);

endmodule
