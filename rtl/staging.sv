module staging #(
  parameter int CLIENTS = 7
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [3:0][CLIENTS-1:0]        req,
  input  logic [3:0][CLIENTS-1:0]        we,
  input  logic [3:0][CLIENTS-1:0][5:0]   addr,
  input  logic [3:0][CLIENTS-1:0][255:0] wdata,
  output logic [3:0][CLIENTS-1:0]        gnt,
  output logic [3:0][CLIENTS-1:0]        rvalid,
  output logic [3:0][255:0]              rdata,
  output logic [3:0][CLIENTS-1:0]        early_rvalid,
  output logic [3:0][255:0]              early_rdata
);

  logic [3:0]                sram_ce;
  logic [3:0]                sram_we;
  logic [3:0][5:0]           sram_addr;
  logic [3:0][255:0]         sram_wdata;
  logic [3:0][255:0]         sram_rdata;
  logic [3:0][CLIENTS-1:0]   read_capture;
  logic [3:0][CLIENTS-1:0]   read_valid;
  logic [3:0][255:0]         read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [CLIENTS-1:0] other_gnt;
    logic               other_req;
    logic               other_we;
    logic [5:0]         other_addr;
    logic [255:0]       other_wdata;
    logic               other_writer;

    // Clients 1 and up are resolved without client 0, whose request arrives
    // late, so that it only steers the last mux level and the grant gates.
    always_comb begin
      other_gnt   = '0;
      other_req   = 1'b0;
      other_we    = 1'b0;
      other_addr  = '0;
      other_wdata = '0;
      other_writer = 1'b0;
      for (int client = 1; client < CLIENTS; client++) begin
        other_gnt[client] = req[bank][client] && !other_req;
        other_req = other_req || req[bank][client];
      end
      for (int client = 1; client < CLIENTS; client++) begin
        other_we    = other_we | (other_gnt[client] & we[bank][client]);
        other_addr  = other_addr | ({6{other_gnt[client]}} & addr[bank][client]);
      end

      // Write data is used only with a write, so it takes the first writer that asks, or
      // else the last writer. The last writer's request then steers no data bit.
      for (int client = CLIENTS - 1; client >= 1; client--) begin
        if (we[bank][client] && (req[bank][client] || !other_writer)) begin
          other_wdata = wdata[bank][client];
        end
        other_writer = other_writer || we[bank][client];
      end
    end

    assign gnt[bank] = req[bank][0] ? CLIENTS'(1) : other_gnt;

    assign sram_ce[bank]    = req[bank][0] || other_req;
    assign sram_we[bank]    = req[bank][0] ? we[bank][0] : other_we;
    assign sram_addr[bank]  = req[bank][0] ? addr[bank][0] : other_addr;
    assign sram_wdata[bank] = (req[bank][0] && we[bank][0]) ? wdata[bank][0] : other_wdata;

    // read pipeline: captured at the grant edge, registered one edge later
    always_ff @(posedge clk) begin
      if (rst) begin
        read_capture[bank] <= '0;
        read_valid[bank]   <= '0;
      end else begin
        read_capture[bank] <= gnt[bank] & ~we[bank];
        read_valid[bank]   <= read_capture[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (|read_capture[bank]) begin
        read_data[bank] <= sram_rdata[bank];
      end
    end
  end

  assign rvalid = read_valid;
  assign rdata  = read_data;

  // the macros' own outputs, a cycle before rdata, for a reader whose next flop is a port register
  assign early_rvalid = read_capture;
  assign early_rdata = sram_rdata;

  sram_64x256 u_rs0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_64x256 u_rs1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_64x256 u_ws0 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_64x256 u_ws1 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

endmodule
