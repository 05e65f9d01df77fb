module staging_tb;

  localparam int CLIENTS = 7;
  localparam int CYCLES = 20000;
  localparam int LANES_LAST = CLIENTS - 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [3:0][CLIENTS-1:0]        req;
  logic [3:0][CLIENTS-1:0]        we;
  logic [3:0][CLIENTS-1:0][5:0]   addr;
  logic [3:0][CLIENTS-1:0][255:0] wdata;
  logic [3:0][CLIENTS-1:0]        gnt;
  logic [3:0][CLIENTS-1:0]        rvalid;
  logic [3:0][255:0]              rdata;
  logic [3:0][CLIENTS-1:0]        early_rvalid;
  logic [3:0][255:0]              early_rdata;

  staging #(.CLIENTS(CLIENTS)) dut (.*);

  always #5 clk = !clk;

  // reference contents and reads in flight, by bank
  logic [255:0] memory [4][64];
  logic [CLIENTS-1:0] expect_valid [4][3];
  logic [255:0]       expect_data [4][3];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int cycle = 0;

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [CLIENTS-1:0] first_request(input logic [CLIENTS-1:0] requests);
    for (int client = 0; client < CLIENTS; client++) begin
      if (requests[client]) begin
        return CLIENTS'(1) << client;
      end
    end
    return '0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic idle_inputs();
    req   = '0;
    we    = '0;
    addr  = '0;
    wdata = '0;
  endtask

  // Checked just before each edge: the grant of this cycle, the macro output
  // of the read granted a cycle ago, and the registered read data due in this
  // cycle. Grants then move the reference forward.
  task automatic check_cycle();
    for (int bank = 0; bank < 4; bank++) begin
      logic [CLIENTS-1:0] want;
      want = first_request(req[bank]);
      if (gnt[bank] !== want) begin
        fail($sformatf("bank %0d req %b gnt %b want %b", bank, req[bank], gnt[bank], want));
      end
      if (rvalid[bank] !== expect_valid[bank][0]) begin
        fail($sformatf("bank %0d rvalid %b want %b", bank, rvalid[bank], expect_valid[bank][0]));
      end else if (|expect_valid[bank][0] && rdata[bank] !== expect_data[bank][0]) begin
        fail($sformatf("bank %0d rdata %h want %h", bank, rdata[bank], expect_data[bank][0]));
      end
      if (early_rvalid[bank] !== expect_valid[bank][1]) begin
        fail($sformatf("bank %0d early_rvalid %b want %b", bank, early_rvalid[bank], expect_valid[bank][1]));
      end else if (|expect_valid[bank][1] && early_rdata[bank] !== expect_data[bank][1]) begin
        fail($sformatf("bank %0d early_rdata %h want %h", bank, early_rdata[bank], expect_data[bank][1]));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      expect_valid[bank][0] = expect_valid[bank][1];
      expect_data[bank][0]  = expect_data[bank][1];
      expect_valid[bank][1] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        if (req[bank][client] && first_request(req[bank]) == CLIENTS'(1) << client) begin
          if (we[bank][client]) begin
            memory[bank][addr[bank][client]] = wdata[bank][client];
            writes++;
          end else begin
            expect_valid[bank][1] = CLIENTS'(1) << client;
            expect_data[bank][1]  = memory[bank][addr[bank][client]];
            reads++;
          end
        end
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    check_cycle();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  initial begin
    idle_inputs();
    for (int bank = 0; bank < 4; bank++) begin
      expect_valid[bank][0] = '0;
      expect_valid[bank][1] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // fill every row through client 1
    for (int row = 0; row < 64; row++) begin
      idle_inputs();
      for (int bank = 0; bank < 4; bank++) begin
        req[bank][1]   = 1'b1;
        we[bank][1]    = 1'b1;
        addr[bank][1]  = 6'(row);
        wdata[bank][1] = random_row();
      end
      step();
    end

    // every client requesting: the lowest index is granted, then the next
    idle_inputs();
    for (int client = 0; client < CLIENTS; client++) begin
      for (int bank = 0; bank < 4; bank++) begin
        req[bank]        = '1 << client;
        addr[bank][client] = 6'(client);
      end
      step();
    end

    // read in cycle k, macro output in k + 1, data in k + 2
    idle_inputs();
    req[0][3] = 1'b1;
    addr[0][3] = 6'd17;
    step();
    idle_inputs();
    if (early_rvalid[0][3] !== 1'b1 || early_rdata[0] !== memory[0][17]) begin
      fail("macro output of row 17 not valid a cycle after its grant");
    end
    step();
    if (rvalid[0][3] !== 1'b1 || rdata[0] !== memory[0][17]) begin
      fail("read of row 17 not valid two cycles after its grant");
    end
    step();

    // read directly after a write of the same row, by another client
    idle_inputs();
    req[2][LANES_LAST] = 1'b1;
    we[2][LANES_LAST] = 1'b1;
    addr[2][LANES_LAST] = 6'd40;
    wdata[2][LANES_LAST] = random_row();
    step();
    idle_inputs();
    req[2][0] = 1'b1;
    addr[2][0] = 6'd40;
    step();
    idle_inputs();
    step();
    step();

    // random traffic, with requests held until granted
    for (int round = 0; round < CYCLES; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int client = 0; client < CLIENTS; client++) begin
          if (!req[bank][client] || gnt[bank][client]) begin
            req[bank][client]   = ($urandom_range(0, 99) < 30);
            we[bank][client]    = client != 0 && $urandom_range(0, 1) == 1;
            addr[bank][client]  = 6'($urandom_range(0, 7));
            wdata[bank][client] = random_row();
          end
        end
      end
      step();
    end

    idle_inputs();
    step();
    step();
    step();

    // reads and writes of the random run
    if (reads < 1000 || writes < 1000) begin
      fail($sformatf("too little traffic: %0d reads, %0d writes", reads, writes));
    end
    if (errors == 0) begin
      $display("staging_tb: %0d reads, %0d writes checked", reads, writes);
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "staging_tb failed");
    end
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $fatal(1, "staging_tb timed out");
  end

endmodule
