module tag_unit_tb;

  import mee_ref_pkg::*;

  localparam int LANES = 3;
  localparam int JOBS = 400;
  localparam int MASK_DEPTH = mee_pkg::mask_places(LANES);

  logic clk;
  logic rst = 1'b1;

  logic                    job_valid;
  logic [6:0]              job_entry;
  logic [6:0]              job_slot;
  logic [39:0]             job_addr;
  logic                    job_ready;
  logic [1:0]              row_req;
  logic                    row_is_write;
  logic [5:0]              row_addr;
  logic [1:0]              row_gnt;
  logic [1:0]              row_rvalid;
  logic [1:0][255:0]       row_rdata;
  logic                    hash_key_req;
  logic [6:0]              hash_key_slot;
  logic                    hash_key_gnt;
  logic                    hash_key_rvalid;
  logic [63:0]             hash_key_rdata;
  logic [LANES-1:0]        tweak_valid;
  logic [LANES-1:0][127:0] tweak_value;
  logic [LANES-1:0][6:0]   tweak_entry;
  logic                    mask_req;
  logic [6:0]              mask_entry;
  logic [63:0]             mask_data;
  logic                    mask_gnt;
  logic                    mask_taken;
  logic                    hash_req;
  logic [6:0]              hash_entry;
  logic [63:0]             hash_data;
  logic                    hash_gnt;
  logic                    key_read_valid;
  logic [6:0]              key_read_entry;

  tag_unit #(.LANES(LANES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  typedef struct {
    logic [6:0]  entry;
    logic [63:0] value;
  } result_t;

  // staging and key-table contents
  logic [255:0] read_rows  [2][64];
  logic [255:0] write_rows [2][64];
  logic [63:0]  hash_keys  [128];

  result_t hash_expected[$];
  result_t mask_expected[$];
  logic [6:0] key_read_expected[$];

  int errors = 0;
  int hashes = 0;
  int masks = 0;
  int jobs_sent = 0;
  int cycle;
  int held_cycles;
  int first_hash_cycle = 0;
  int last_hash_cycle = 0;

  // stand-in behaviour, changed per phase
  int  grant_percent = 60;
  int  mask_stall = 0;
  logic mask_popped = 1'b0;
  bit  tweaks_on = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int k = 0; k < 8; k++) begin
      row[32*k +: 32] = $urandom;
    end
    return row;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 2; k++) begin
        read_rows[k][i]  = random_row();
        write_rows[k][i] = random_row();
      end
    end
    for (int s = 0; s < 128; s++) begin
      hash_keys[s] = {$urandom, $urandom};
    end
    hash_keys[5] = 64'h0;
    hash_keys[6] = 64'h1;
    hash_keys[7] = 64'hffff_ffff_ffff_ffff;
  end

  // staging stand-in: grant in cycle k, data with rvalid in cycle k+2
  logic [1:0]       row_pending [2];
  logic [1:0][255:0] row_pipe   [2];
  logic             key_pending [2];
  logic [63:0]      key_pipe    [2];
  logic [1:0]       row_req_last;
  logic [5:0]       row_addr_last;
  logic             row_is_write_last;

  always_comb begin
    row_rvalid      = row_pending[1];
    row_rdata       = row_pipe[1];
    hash_key_rvalid = key_pending[1];
    hash_key_rdata  = key_pipe[1];
  end

  always @(posedge clk) begin
    if (rst) begin
      row_pending[0] <= '0;
      row_pending[1] <= '0;
      key_pending[0] <= 1'b0;
      key_pending[1] <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        row_pending[0][k] <= row_req[k] && row_gnt[k];
        row_pipe[0][k]    <= row_is_write ? write_rows[k][row_addr] : read_rows[k][row_addr];
      end
      row_pending[1] <= row_pending[0];
      row_pipe[1]    <= row_pipe[0];
      key_pending[0] <= hash_key_req && hash_key_gnt;
      key_pipe[0]    <= hash_keys[hash_key_slot];
      key_pending[1] <= key_pending[0];
      key_pipe[1]    <= key_pipe[0];
    end
    row_req_last      <= row_req & ~row_gnt;
    row_addr_last     <= row_addr;
    row_is_write_last <= row_is_write;
  end

  // request rules: held until granted, address stable
  always @(negedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        if (row_req_last[k] && (!row_req[k] || row_addr != row_addr_last || row_is_write != row_is_write_last)) begin
          fail($sformatf("row %0d request dropped or changed before its grant", k));
        end
      end
    end
  end

  // pending masks, as the tag store would see them
  logic       hash_req_last;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      hash_req_last <= 1'b0;
      held_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
      hash_req_last <= hash_req && !hash_gnt;
      if (dut.result_valid && !hash_req) held_cycles <= held_cycles + 1;
    end
  end

  // grants of the stand-ins and checks of what the unit sends
  initial begin
    row_gnt      = '0;
    hash_key_gnt = 1'b0;
    mask_gnt     = 1'b0;
    hash_gnt     = 1'b0;
    tweak_valid  = '0;
    tweak_value  = '0;
    tweak_entry  = '0;
    @(negedge clk);
    while (1) begin
      @(negedge clk);
      if (rst) begin
        mask_popped = 1'b0;
        continue;
      end
      row_gnt[0]   = chance(grant_percent);
      row_gnt[1]   = chance(grant_percent);
      hash_key_gnt = chance(grant_percent);
      mask_gnt     = mask_stall == 0 && chance(grant_percent + 20);
      hash_gnt     = chance(grant_percent) && !(mask_req && mask_gnt);
      if (mask_stall > 0) mask_stall--;
      else if (chance(2)) mask_stall = 40;

      // tweak results from the lanes, kept within the queue
      tweak_valid = '0;
      for (int l = 0; l < LANES; l++) begin
        if (tweaks_on && chance(8) && mask_expected.size() + $countones(tweak_valid) < MASK_DEPTH) begin
          tweak_valid[l] = 1'b1;
        end
        tweak_value[l] = {$urandom, $urandom, $urandom, $urandom};
        tweak_entry[l] = {1'($urandom), 6'($urandom % 8)};
      end
      #1;

      if (hash_key_req && hash_key_gnt) begin
        if (!key_read_valid) fail("key read event missing");
      end else if (key_read_valid) begin
        fail("key read event without a grant");
      end
      if (key_read_valid) begin
        if (key_read_expected.size() == 0 || key_read_entry !== key_read_expected[0]) fail("key read entry");
        else void'(key_read_expected.pop_front());
      end

      if (mask_taken !== mask_popped) fail("mask taken report is not the pop of the cycle before");
      mask_popped = mask_req && mask_gnt;

      if (mask_req && mask_gnt) begin
        result_t want;
        if (mask_expected.size() == 0) begin
          fail("unexpected mask");
        end else begin
          want = mask_expected.pop_front();
          if (mask_entry !== want.entry || mask_data !== want.value) begin
            fail($sformatf("mask %h %h, expected %h %h", mask_entry, mask_data, want.entry, want.value));
          end
        end
        masks++;
      end

      // a write entry's hash is never raised while its mask waits
      if (hash_req && !hash_req_last && hash_entry[6]) begin
        foreach (mask_expected[i]) begin
          if (mask_expected[i].entry == hash_entry) fail($sformatf("hash of %h raised ahead of its mask", hash_entry));
        end
      end

      if (hash_req && hash_gnt) begin
        result_t want;
        if (hash_expected.size() == 0) begin
          fail("unexpected hash");
        end else begin
          want = hash_expected.pop_front();
          if (hash_entry !== want.entry || hash_data !== want.value) begin
            fail($sformatf("hash %h %h, expected %h %h", hash_entry, hash_data, want.entry, want.value));
          end
        end
        if (hashes == 0) first_hash_cycle = cycle;
        last_hash_cycle = cycle;
        hashes++;
      end

      for (int l = 0; l < LANES; l++) begin
        if (tweak_valid[l]) begin
          logic [127:0] t4;
          t4 = tweak_value[l];
          for (int j = 0; j < 4; j++) t4 = xts_mul_alpha(t4);
          mask_expected.push_back('{tweak_entry[l], tag_mask(t4)});
        end
      end
    end
  end

  // tracker stand-in: random lines
  task automatic send_job(input logic [6:0] entry);
    logic [6:0]  slot;
    logic [39:0] addr;
    logic [511:0] line;
    slot = 7'($urandom % 16);
    addr = 40'({$urandom, $urandom});
    addr[39:33] = slot;
    job_valid = 1'b1;
    job_entry = entry;
    job_slot  = slot;
    job_addr  = addr;
    #1;
    while (!job_ready) begin
      @(negedge clk);
      #1;
    end
    if (entry[6]) line = {write_rows[1][entry[5:0]], write_rows[0][entry[5:0]]};
    else          line = {read_rows[1][entry[5:0]], read_rows[0][entry[5:0]]};
    hash_expected.push_back('{entry, line_hash(line, addr, hash_keys[slot])});
    key_read_expected.push_back(entry);
    jobs_sent++;
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  initial begin
    job_valid = 1'b0;
    job_entry = '0;
    job_slot  = '0;
    job_addr  = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // random grants, jobs with gaps
    for (int n = 0; n < JOBS; n++) begin
      send_job({1'($urandom), 6'($urandom % 8)});
      repeat ($urandom % 6) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    // sustained rate with every grant given
    grant_percent = 100;
    tweaks_on = 1'b0;
    mask_stall = 0;
    repeat (50) @(negedge clk);
    hashes = 0;
    for (int n = 0; n < 40; n++) begin
      send_job({1'($urandom), 6'($urandom)});
    end
    repeat (40) @(negedge clk);
    if (hashes != 40) fail($sformatf("%0d of 40 hashes in the sustained run", hashes));
    $display("tag_unit_tb: sustained run %0d cycles a line", (last_hash_cycle - first_hash_cycle) / (hashes - 1));
    if ((last_hash_cycle - first_hash_cycle) / (hashes - 1) > 9) fail("sustained rate below one line in 9 cycles");

    if (hash_expected.size() != 0 || mask_expected.size() != 0) fail("results outstanding at the end");
    $display("tag_unit_tb: %0d jobs, %0d masks, %0d cycles of a hash held behind its mask", jobs_sent, masks,
             held_cycles);
    if (held_cycles == 0) fail("no hash was held behind its mask");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("tag_unit_tb: %0d errors", errors);
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
