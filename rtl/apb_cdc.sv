module apb_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_prst,

  input  logic         pclk,
  input  logic         prst,

  input  logic         access_valid,
  input  logic [1:0]   access_op,
  input  logic [2:0]   access_counter,
  input  logic         access_clear,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_idle,
  output logic         access_held,

  input  logic [127:0] window_data_key,
  input  logic [127:0] window_dec_key,
  input  logic [127:0] window_tweak_key,
  input  logic [63:0]  window_hash_key,
  input  logic [11:0]  window_owner,
  input  logic         window_enable,
  input  logic [6:0]   window_slot,

  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [6:0]   cmd_slot,
  output logic [127:0] cmd_data_key,
  output logic [127:0] cmd_dec_key,
  output logic [127:0] cmd_tweak_key,
  output logic [63:0]  cmd_hash_key,
  output logic [11:0]  cmd_owner,
  output logic         cmd_enable,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata,

  input  logic         scrub_done,
  input  logic         cpl_error_valid,
  input  logic [2:0]   cpl_error_cause,
  input  logic         unexpected_valid
);

  localparam int COUNTERS = 7;

  localparam logic [1:0] OP_COUNTER = 2'd0;

  // pclk side
  logic        request;
  logic        answered;
  logic [1:0]  request_op;
  logic [2:0]  request_counter;
  logic        request_clear;
  logic [6:0]  request_slot;
  logic [11:0] request_owner;
  logic        request_enable;
  logic        acknowledge_seen;
  logic        busy_seen;

  // core side
  logic        request_seen;
  logic [1:0]  request_trail;
  logic        request_held;
  logic        busy;
  logic        started;
  logic        acknowledge;
  logic        held;
  logic        take;
  logic        start;
  logic        answer;
  logic        retire;
  logic        counter_access;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [6:0]  command_slot;
  logic [11:0] command_owner;
  logic        command_enable;
  logic [31:0] read_data;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_clear;
  logic [COUNTERS-1:0][15:0] counter;

  // request, held until the core side acknowledges
  assign access_idle = !request && !acknowledge_seen && !busy_seen;
  assign access_done = request && acknowledge_seen;

  // The request falls at the edge where the master takes the answer, a cycle after the answer is
  // registered. The core side then cannot retire an access whose transfer a core reset can still catch.
  always_ff @(posedge pclk) begin
    if (prst) begin
      request  <= 1'b0;
      answered <= 1'b0;
    end else begin
      answered <= access_done;
      if (answered) begin
        request <= 1'b0;
      end else if (access_valid && access_idle) begin
        request <= 1'b1;
      end
    end
  end

  // slot fields go with the request, since an APB reset clears SLOT and SLOT_CONFIG
  always_ff @(posedge pclk) begin
    if (access_valid && access_idle) begin
      request_op      <= access_op;
      request_counter <= access_counter;
      request_clear   <= access_clear;
      request_slot    <= window_slot;
      request_owner   <= window_owner;
      request_enable  <= window_enable;
    end
  end

  // These two follow their core-side flops without a reset of their own. An
  // APB reset then still sees a core access that it abandoned, and the window
  // stays frozen until that access is over.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (busy),
    .q   (busy_seen)
  );

  assign access_rdata = read_data;

  // core side
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // An access retires only after its request has been low for three cycles. A core reset that
  // comes before the transfer is over then always finds the access still taken.
  always_ff @(posedge clk) begin
    request_trail <= {request_trail[0], request_seen};
  end

  assign request_held = request_seen || request_trail != 2'b00;

  assign take           = request_seen && !busy && !rst && !core_prst;
  assign start          = busy && !started && scrub_done && !rst;
  assign counter_access = request_op == OP_COUNTER;
  assign answer         = (start && counter_access) || (command_valid && cmd_done);
  assign retire         = acknowledge && !request_held;

  // A taken access is carried to its end even if the request falls meanwhile. The core reset
  // leaves it taken and only restarts it after the scrub, because its transfer may have
  // completed on an acknowledge from before the reset. Both resets together drop it.
  always_ff @(posedge clk) begin
    if (rst && core_prst) begin
      busy          <= 1'b0;
      started       <= 1'b0;
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
      held          <= 1'b0;
    end else if (rst) begin
      busy          <= busy && !retire;
      started       <= 1'b0;
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
      held          <= busy && !retire;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (retire) begin
        busy <= 1'b0;
      end

      if (start) begin
        started <= 1'b1;
      end else if (retire) begin
        started <= 1'b0;
      end

      if (answer) begin
        acknowledge <= 1'b1;
      end else if (retire) begin
        acknowledge <= 1'b0;
      end

      if (start && !counter_access) begin
        command_valid <= 1'b1;
      end else if (cmd_done) begin
        command_valid <= 1'b0;
      end

      if (take && !scrub_done) begin
        held <= 1'b1;
      end else if (answer || retire) begin
        held <= 1'b0;
      end
    end
  end

  assign access_held = held;

  always_ff @(posedge clk) begin
    if (start) begin
      command_op     <= request_op;
      command_slot   <= request_slot;
      command_owner  <= request_owner;
      command_enable <= request_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (start && counter_access) begin
      read_data <= 32'(counter[request_counter]);
    end else if (command_valid && cmd_done) begin
      read_data <= cmd_rdata;
    end
  end

  assign cmd_valid     = command_valid;
  assign cmd_op        = command_op;
  assign cmd_slot      = command_slot;
  assign cmd_owner     = command_owner;
  assign cmd_enable    = command_enable;
  assign cmd_data_key  = window_data_key;
  assign cmd_dec_key   = window_dec_key;
  assign cmd_tweak_key = window_tweak_key;
  assign cmd_hash_key  = window_hash_key;

  // Error counters. The events come late in their cycle from the host
  // completion handshake and are counted one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
    end else begin
      for (int index = 0; index < COUNTERS - 1; index++) begin
        count_event[index] <= cpl_error_valid && cpl_error_cause == 3'(index);
      end
      count_event[COUNTERS-1] <= unexpected_valid;
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_clear[index] = start && counter_access && request_clear && request_counter == 3'(index);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= '0;
      end else if (count_clear[index]) begin
        counter[index] <= 16'(count_event[index]);
      end else if (count_event[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

endmodule
