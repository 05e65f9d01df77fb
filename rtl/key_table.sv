module key_table (
  input  logic         clk,
  input  logic         rst,

  input  logic         key_tweak_req,
  input  logic [6:0]   key_tweak_slot,
  output logic         key_tweak_rvalid,
  output logic [127:0] key_tweak_rdata,

  input  logic         key_block_req,
  input  logic         key_block_decrypt,
  input  logic [6:0]   key_block_slot,
  output logic         key_block_rvalid,
  output logic [127:0] key_block_rdata,

  input  logic         hash_req,
  input  logic [6:0]   hash_slot,
  output logic         hash_gnt,
  output logic         hash_rvalid,
  output logic [63:0]  hash_rdata,

  input  logic         check_req,
  input  logic [6:0]   check_slot,
  output logic         check_gnt,
  output logic         check_rvalid,
  output logic [31:0]  check_rdata,
  input  logic         check_busy,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [6:0]   cmd_slot,
  input  logic [127:0] cmd_data_key,
  input  logic [127:0] cmd_dec_key,
  input  logic [127:0] cmd_tweak_key,
  input  logic [63:0]  cmd_hash_key,
  input  logic [11:0]  cmd_owner,
  input  logic         cmd_enable,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,

  output logic         slot_write_valid,
  output logic [6:0]   slot_write_slot,
  output logic         scrub_done
);

  localparam logic [1:0] CMD_IDLE  = 2'd0;
  localparam logic [1:0] CMD_FETCH = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_DONE  = 2'd3;

  localparam logic [1:0] OP_FULL  = 2'd1;
  localparam logic [1:0] OP_OWNER = 2'd2;

  logic [7:0]       sram_ce;
  logic [7:0]       sram_we;
  logic [7:0][6:0]  sram_addr;
  logic [7:0][63:0] sram_wdata;
  logic [7:0][63:0] sram_rdata;

  logic [1:0]   cmd_state;
  logic [31:0]  cmd_word;
  logic [31:0]  new_word;
  logic         cmd_is_write;
  logic         quiet;
  logic         cmd_read_now;
  logic         write_now;
  logic         write_keys;
  logic         scrub_now;
  logic [6:0]   scrub_slot;

  logic         tweak_pending;
  logic         block_pending;
  logic         block_decrypt;
  logic         hash_pending;
  logic         check_pending;
  logic         tweak_valid;
  logic         block_valid;
  logic         hash_valid;
  logic         check_valid;
  logic [127:0] tweak_data;
  logic [127:0] block_data;
  logic [63:0]  hash_data;
  logic [31:0]  check_data;

  // KT6 and KT7 readers outrank the commands and the scrub, which wait for them
  assign hash_gnt  = hash_req;
  assign check_gnt = check_req;

  // A rewrite waits for a cycle with no key read and no owner check between
  // its read and its allocation, so that no access sees half a slot.
  assign cmd_is_write = (cmd_op == OP_FULL) || (cmd_op == OP_OWNER);
  assign quiet        = !key_tweak_req && !key_block_req && !hash_req && !check_req && !check_busy;
  assign cmd_read_now = cmd_state == CMD_IDLE && cmd_valid && scrub_done && !check_req;
  assign write_now    = cmd_state == CMD_WRITE && quiet;
  assign write_keys   = write_now && cmd_op == OP_FULL;
  assign scrub_now    = !scrub_done && !check_req;

  assign new_word = {cmd_word[31:24] + 8'd1, 7'd0, cmd_enable, 4'd0, cmd_owner};

  // data key
  assign sram_ce[0]    = (key_block_req && !key_block_decrypt) || write_keys;
  assign sram_ce[1]    = sram_ce[0];
  assign sram_addr[0]  = key_block_req ? key_block_slot : cmd_slot;
  assign sram_addr[1]  = sram_addr[0];
  assign sram_wdata[0] = cmd_data_key[127:64];
  assign sram_wdata[1] = cmd_data_key[63:0];

  // decryption key
  assign sram_ce[2]    = (key_block_req && key_block_decrypt) || write_keys;
  assign sram_ce[3]    = sram_ce[2];
  assign sram_addr[2]  = sram_addr[0];
  assign sram_addr[3]  = sram_addr[0];
  assign sram_wdata[2] = cmd_dec_key[127:64];
  assign sram_wdata[3] = cmd_dec_key[63:0];

  // tweak key
  assign sram_ce[4]    = key_tweak_req || write_keys;
  assign sram_ce[5]    = sram_ce[4];
  assign sram_addr[4]  = key_tweak_req ? key_tweak_slot : cmd_slot;
  assign sram_addr[5]  = sram_addr[4];
  assign sram_wdata[4] = cmd_tweak_key[127:64];
  assign sram_wdata[5] = cmd_tweak_key[63:0];

  // hash key
  assign sram_ce[6]    = hash_req || write_keys;
  assign sram_addr[6]  = hash_req ? hash_slot : cmd_slot;
  assign sram_wdata[6] = cmd_hash_key;

  assign sram_we[6:0] = {7{write_keys}};

  // owner, enable and version
  assign sram_ce[7] = check_req || cmd_read_now || write_now || scrub_now;
  assign sram_we[7] = write_now || scrub_now;

  always_comb begin
    if (check_req) begin
      sram_addr[7] = check_slot;
    end else if (scrub_done) begin
      sram_addr[7] = cmd_slot;
    end else begin
      sram_addr[7] = scrub_slot;
    end
  end

  assign sram_wdata[7] = {32'd0, scrub_done ? new_word : 32'd0};

  // commands
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state <= CMD_IDLE;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_read_now) begin
            cmd_state <= CMD_FETCH;
          end
        end
        CMD_FETCH: begin
          cmd_state <= cmd_is_write ? CMD_WRITE : CMD_DONE;
        end
        CMD_WRITE: begin
          if (write_now) begin
            cmd_state <= CMD_DONE;
          end
        end
        default: begin
          cmd_state <= CMD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_state == CMD_FETCH) begin
      cmd_word <= sram_rdata[7][31:0];
    end else if (write_now) begin
      cmd_word <= new_word;
    end
  end

  assign cmd_done  = cmd_state == CMD_DONE;
  assign cmd_rdata = cmd_word;

  assign slot_write_valid = write_now;
  assign slot_write_slot  = cmd_slot;

  // KT7 scrub after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_slot <= '0;
      scrub_done <= 1'b0;
    end else if (scrub_now) begin
      scrub_slot <= scrub_slot + 7'd1;
      if (scrub_slot == 7'd127) begin
        scrub_done <= 1'b1;
      end
    end
  end

  // read pipelines
  always_ff @(posedge clk) begin
    if (rst) begin
      tweak_pending <= 1'b0;
      block_pending <= 1'b0;
      hash_pending  <= 1'b0;
      check_pending <= 1'b0;
      tweak_valid   <= 1'b0;
      block_valid   <= 1'b0;
      hash_valid    <= 1'b0;
      check_valid   <= 1'b0;
    end else begin
      tweak_pending <= key_tweak_req;
      block_pending <= key_block_req;
      hash_pending  <= hash_req;
      check_pending <= check_req;
      tweak_valid   <= tweak_pending;
      block_valid   <= block_pending;
      hash_valid    <= hash_pending;
      check_valid   <= check_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (key_block_req) begin
      block_decrypt <= key_block_decrypt;
    end
  end

  always_ff @(posedge clk) begin
    if (tweak_pending) begin
      tweak_data <= {sram_rdata[4], sram_rdata[5]};
    end
  end

  always_ff @(posedge clk) begin
    if (block_pending) begin
      block_data <= block_decrypt ? {sram_rdata[2], sram_rdata[3]} : {sram_rdata[0], sram_rdata[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (hash_pending) begin
      hash_data <= sram_rdata[6];
    end
  end

  always_ff @(posedge clk) begin
    if (check_pending) begin
      check_data <= sram_rdata[7][31:0];
    end
  end

  assign key_tweak_rvalid = tweak_valid;
  assign key_tweak_rdata  = tweak_data;
  assign key_block_rvalid = block_valid;
  assign key_block_rdata  = block_data;
  assign hash_rvalid      = hash_valid;
  assign hash_rdata       = hash_data;
  assign check_rvalid     = check_valid;
  assign check_rdata      = check_data;

  sram_128x64 u_kt0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_128x64 u_kt1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_128x64 u_kt2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_128x64 u_kt3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  sram_128x64 u_kt4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  sram_128x64 u_kt5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  sram_128x64 u_kt6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  sram_128x64 u_kt7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

endmodule
