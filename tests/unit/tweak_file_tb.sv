module tweak_file_tb;

  import mee_ref_pkg::*;

  localparam int LANES = 3;
  localparam int ROUNDS = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [LANES-1:0]        write_valid;
  logic [LANES-1:0][3:0]   write_index;
  logic [LANES-1:0][127:0] write_data;
  logic [LANES-1:0][3:0]   load_index;
  logic [LANES-1:0][2:0]   load_block;
  logic [LANES-1:0][127:0] load_tweak;
  logic [LANES-1:0][3:0]   unload_index;
  logic [LANES-1:0][2:0]   unload_block;
  logic [LANES-1:0][127:0] unload_tweak;

  logic [15:0][127:0] expected_entry;
  int errors = 0;
  int checks = 0;

  tweak_file #(.LANES(LANES)) dut (.*);

  always #5 clk = !clk;

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] alpha_power(input logic [127:0] t, input int j);
    logic [127:0] value;
    value = t;
    for (int k = 0; k < j; k++) begin
      value = xts_mul_alpha(value);
    end
    return value;
  endfunction

  task automatic check_reads();
    for (int l = 0; l < LANES; l++) begin
      logic [127:0] want_load;
      logic [127:0] want_unload;
      want_load   = alpha_power(expected_entry[load_index[l]], int'(load_block[l]));
      want_unload = alpha_power(expected_entry[unload_index[l]], int'(unload_block[l]));
      checks += 2;
      if (load_tweak[l] !== want_load) begin
        errors++;
        if (errors < 10) $display("lane %0d load entry %0d block %0d: got %h want %h",
                                  l, load_index[l], load_block[l], load_tweak[l], want_load);
      end
      if (unload_tweak[l] !== want_unload) begin
        errors++;
        if (errors < 10) $display("lane %0d unload entry %0d block %0d: got %h want %h",
                                  l, unload_index[l], unload_block[l], unload_tweak[l], want_unload);
      end
    end
  endtask

  initial begin
    write_valid  = '0;
    write_index  = '0;
    write_data   = '0;
    load_index   = '0;
    load_block   = '0;
    unload_index = '0;
    unload_block = '0;
    repeat (2) @(posedge clk);
    rst = 1'b0;

    // fill every entry, with the top bits of some values set to exercise the carries
    for (int e = 0; e < 16; e++) begin
      @(negedge clk);
      write_valid = '0;
      write_valid[e % LANES] = 1'b1;
      write_index[e % LANES] = 4'(e);
      write_data[e % LANES]  = random_block();
      if (e % 4 == 0) write_data[e % LANES][127:120] = 8'h00;
      if (e % 4 == 1) write_data[e % LANES][7:0] = 8'hff;
      expected_entry[e] = write_data[e % LANES];
      @(posedge clk);
    end

    // random writes on distinct entries, reads of every port against the model
    for (int r = 0; r < ROUNDS; r++) begin
      logic [15:0] taken;
      @(negedge clk);
      check_reads();
      taken = '0;
      for (int l = 0; l < LANES; l++) begin
        write_valid[l] = ($urandom % 3) == 0;
        do begin
          write_index[l] = 4'($urandom);
        end while (taken[write_index[l]]);
        taken[write_index[l]] = 1'b1;
        write_data[l] = random_block();
        if ($urandom % 4 == 0) write_data[l][7:0] = 8'hff;
        load_index[l]   = 4'($urandom);
        load_block[l]   = 3'($urandom % 4);
        unload_index[l] = 4'($urandom);
        unload_block[l] = 3'($urandom % 4);
      end
      #1;
      check_reads();
      @(posedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (write_valid[l]) expected_entry[write_index[l]] = write_data[l];
      end
    end

    // a write is readable in the next cycle
    @(negedge clk);
    write_valid = '0;
    write_valid[1] = 1'b1;
    write_index[1] = 4'd7;
    write_data[1] = {8'hff, 112'h0, 8'h81};
    @(posedge clk);
    expected_entry[7] = write_data[1];
    @(negedge clk);
    write_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      load_index[l]   = 4'd7;
      load_block[l]   = 3'(l);
      unload_index[l] = 4'd7;
      unload_block[l] = 3'(3 - l);
    end
    #1;
    check_reads();

    if (errors == 0) begin
      $display("tweak_file_tb: %0d reads checked", checks);
      $display("PASS");
      $finish;
    end else begin
      $display("tweak_file_tb: %0d of %0d reads wrong", errors, checks);
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
