module apb_cdc (
  input  logic         clk,
  input  logic         rst,

  input  logic         pclk,
  input  logic         prst,

  input  logic         access_valid,
  input  logic [1:0]   access_op,
  input  logic [2:0]   access_counter,
  input  logic         access_clear,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_idle,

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
  logic       request;
  logic [1:0] request_op;
  logic [2:0] request_counter;
  logic       request_clear;
  logic       acknowledge_seen;
  logic       busy_seen;

  // core side
  logic        request_seen;
  logic        busy;
  logic        acknowledge;
  logic        start;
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

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
    end else if (access_done) begin
      request <= 1'b0;
    end else if (access_valid && access_idle) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (access_valid && access_idle) begin
      request_op      <= access_op;
      request_counter <= access_counter;
      request_clear   <= access_clear;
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
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign start          = request_seen && !busy && scrub_done;
  assign counter_access = request_op == OP_COUNTER;

  // An access that has started is carried to its end even if the request
  // falls meanwhile, and the acknowledge then drops at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        busy <= 1'b0;
      end

      if (start && counter_access) begin
        acknowledge <= 1'b1;
      end else if (command_valid && cmd_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end

      if (start && !counter_access) begin
        command_valid <= 1'b1;
      end else if (cmd_done) begin
        command_valid <= 1'b0;
      end
    end
  end

  // slot fields are taken at the start, because an APB reset clears them
  always_ff @(posedge clk) begin
    if (start) begin
      command_op     <= request_op;
      command_slot   <= window_slot;
      command_owner  <= window_owner;
      command_enable <= window_enable;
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
