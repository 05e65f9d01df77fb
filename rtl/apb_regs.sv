module apb_regs #(
  parameter int LANES = 3
) (
  input  logic         pclk,
  input  logic         prst,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         access_valid,
  output logic [1:0]   access_op,
  output logic [2:0]   access_counter,
  output logic         access_clear,
  input  logic         access_done,
  input  logic [31:0]  access_rdata,
  input  logic         access_idle,

  output logic [127:0] window_data_key,
  output logic [127:0] window_dec_key,
  output logic [127:0] window_tweak_key,
  output logic [63:0]  window_hash_key,
  output logic [11:0]  window_owner,
  output logic         window_enable,
  output logic [6:0]   window_slot
);

  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'h01, 8'(LANES)};

  localparam logic [1:0] OP_COUNTER = 2'd0;
  localparam logic [1:0] OP_INFO    = 2'd3;

  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [11:2] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_ready;

  logic [9:0]  word;
  logic        pending;
  logic        hit_id;
  logic        hit_status;
  logic        hit_key;
  logic        hit_config;
  logic        hit_slot;
  logic        hit_commit;
  logic        hit_info;
  logic        hit_counter;
  logic        commit_value;
  logic        window_write;
  logic        core_access;
  logic        error;
  logic        complete;
  logic        write_window;
  logic [31:0] local_rdata;

  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;
  logic [3:0]  key_word;

  // port registers
  always_ff @(posedge pclk) begin
    bus_select     <= apb_psel;
    bus_enable     <= apb_penable;
    bus_write      <= apb_pwrite;
    bus_address    <= apb_paddr[11:2];
    bus_write_data <= apb_pwdata;
  end

  // The registered bus runs a cycle behind the port, so ready is delayed with it.
  // A transfer whose ready has been seen in either copy is over, and its last
  // access cycle, still on the registered bus, is not answered again.
  always_ff @(posedge pclk) begin
    bus_ready <= ready;
  end

  assign word    = bus_address;
  assign pending = bus_select && !(bus_enable && (ready || bus_ready)) && !prst;

  // address decode
  assign hit_id       = word == 10'h000;
  assign hit_status   = word == 10'h001;
  assign hit_key      = word >= 10'h004 && word <= 10'h011;
  assign hit_config   = word == 10'h012;
  assign hit_slot     = word == 10'h013;
  assign hit_commit   = word == 10'h020;
  assign hit_info     = word == 10'h021;
  assign hit_counter  = word >= 10'h040 && word <= 10'h046;
  assign commit_value = bus_write_data == 32'd1 || bus_write_data == 32'd2;

  assign window_write = bus_write && (hit_key || hit_config || hit_slot);
  assign core_access  = hit_counter || (hit_info && !bus_write) || (hit_commit && bus_write && commit_value);

  always_comb begin
    error = !(hit_id || hit_status || hit_key || hit_config || hit_slot || hit_commit || hit_info || hit_counter);
    if (bus_write && (hit_id || hit_status || hit_info)) begin
      error = 1'b1;
    end
    if (bus_write && hit_commit && !commit_value) begin
      error = 1'b1;
    end
  end

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_status) begin
      local_rdata[0] = !access_idle;
    end
    if (hit_config) begin
      local_rdata[11:0] = window_owner;
      local_rdata[16]   = window_enable;
    end
    if (hit_slot) begin
      local_rdata[6:0] = window_slot;
    end
  end

  // the window holds still while the core side may be reading it
  always_comb begin
    if (error) begin
      complete = pending;
    end else if (window_write) begin
      complete = pending && access_idle;
    end else if (core_access) begin
      complete = pending && access_done;
    end else begin
      complete = pending;
    end
  end

  assign write_window = complete && window_write && !error;

  // core-side request
  assign access_valid   = pending && core_access && !error;
  assign access_op      = hit_counter ? OP_COUNTER : hit_info ? OP_INFO : bus_write_data[1:0];
  assign access_counter = word[2:0];
  assign access_clear   = bus_write;

  // answer registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      ready       <= 1'b0;
      slave_error <= 1'b0;
      read_data   <= '0;
    end else begin
      ready       <= complete;
      slave_error <= complete && error;
      if (complete && !error && !bus_write) begin
        read_data <= core_access ? access_rdata : local_rdata;
      end else begin
        read_data <= '0;
      end
    end
  end

  assign apb_pready  = ready;
  assign apb_pslverr = slave_error;
  assign apb_prdata  = read_data;

  // key window, kept through the APB reset
  assign key_word = 4'(word - 10'h004);

  always_ff @(posedge pclk) begin
    if (write_window && hit_key) begin
      case (key_word)
        4'd0:  window_data_key[127:96]  <= bus_write_data;
        4'd1:  window_data_key[95:64]   <= bus_write_data;
        4'd2:  window_data_key[63:32]   <= bus_write_data;
        4'd3:  window_data_key[31:0]    <= bus_write_data;
        4'd4:  window_dec_key[127:96]   <= bus_write_data;
        4'd5:  window_dec_key[95:64]    <= bus_write_data;
        4'd6:  window_dec_key[63:32]    <= bus_write_data;
        4'd7:  window_dec_key[31:0]     <= bus_write_data;
        4'd8:  window_tweak_key[127:96] <= bus_write_data;
        4'd9:  window_tweak_key[95:64]  <= bus_write_data;
        4'd10: window_tweak_key[63:32]  <= bus_write_data;
        4'd11: window_tweak_key[31:0]   <= bus_write_data;
        4'd12: window_hash_key[63:32]   <= bus_write_data;
        default: window_hash_key[31:0]  <= bus_write_data;
      endcase
    end
  end

  // slot selection
  always_ff @(posedge pclk) begin
    if (prst) begin
      window_owner  <= '0;
      window_enable <= 1'b0;
      window_slot   <= '0;
    end else if (write_window) begin
      if (hit_config) begin
        window_owner  <= bus_write_data[11:0];
        window_enable <= bus_write_data[16];
      end
      if (hit_slot) begin
        window_slot <= bus_write_data[6:0];
      end
    end
  end

endmodule
