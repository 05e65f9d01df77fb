module tag_store_tb;

  localparam int CYCLES = 6000;

  logic clk;
  logic rst = 1'b1;

  logic        clear_valid;
  logic [5:0]  clear_index;
  logic        mac_req;
  logic [5:0]  mac_index;
  logic [63:0] mac_data;
  logic        mac_gnt;
  logic        mask_req;
  logic [6:0]  mask_entry;
  logic [63:0] mask_data;
  logic        mask_gnt;
  logic        hash_req;
  logic [6:0]  hash_entry;
  logic [63:0] hash_data;
  logic        hash_gnt;
  logic        tag_req;
  logic [5:0]  tag_index;
  logic        tag_gnt;
  logic        tag_rvalid;
  logic [63:0] tag_rdata;
  logic        xor_done_valid;
  logic [6:0]  xor_done_entry;
  logic        xor_done_zero;
  logic        xor_done_is_hash;

  tag_store dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  typedef struct {
    int          due;
    logic [6:0]  entry;
    logic        zero;
    logic        is_hash;
  } report_t;

  typedef struct {
    int          due;
    logic [63:0] data;
  } tag_read_t;

  logic [63:0] model [128];
  bit          live [64];
  report_t     reports[$];
  tag_read_t   tag_reads[$];
  int          cycle;
  int          errors = 0;
  int          rmw_cycle [128];
  bit          rmw_in_cycle [int];
  int          grant_count [4] = '{0, 0, 0, 0};
  int          zero_count = 0;
  int          clear_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic bit word_busy(input logic [6:0] word);
    return rmw_cycle[word] == cycle - 1;
  endfunction

  // a read entry's word counts as zero from its send until the first xor on it
  function automatic logic [63:0] old_value(input logic [6:0] word);
    return (word[6] || live[word[5:0]]) ? model[word] : 64'h0;
  endfunction

  function automatic bit word_in_flight(input logic [6:0] word);
    return rmw_cycle[word] >= cycle - 2;
  endfunction

  function automatic bit word_requested(input logic [6:0] word);
    return (mac_req && {1'b0, mac_index} == word) || (mask_req && mask_entry == word)
      || (hash_req && hash_entry == word);
  endfunction

  // arbitration, hazards and the effect of each grant, checked every cycle
  task automatic check_cycle();
    logic [3:0] eligible;
    logic [3:0] granted;
    logic [3:0] expected;
    logic [6:0] mask_word;
    logic [63:0] result;

    granted  = {tag_gnt, hash_gnt, mask_gnt, mac_gnt};
    eligible = {tag_req && !word_busy({1'b1, tag_index}),
                hash_req && !word_busy(hash_entry),
                mask_req && !word_busy(mask_entry),
                mac_req && !word_busy({1'b0, mac_index})};
    expected = '0;
    if (!rmw_in_cycle.exists(cycle - 2)) begin
      for (int c = 0; c < 4; c++) begin
        if (eligible[c]) begin
          expected[c] = 1'b1;
          break;
        end
      end
    end
    if (granted !== expected) fail($sformatf("grants %b, expected %b (requests %b)", granted, expected,
                                             {tag_req, hash_req, mask_req, mac_req}));

    if (clear_valid) begin
      if (word_in_flight({1'b0, clear_index}) || word_requested({1'b0, clear_index})) begin
        fail($sformatf("send of word %0d meets an access to it", clear_index));
      end
      live[clear_index] = 1'b0;
      clear_count++;
    end

    // the MAC is an xor like the mask and hash of a read, without a report
    if (mac_gnt) begin
      grant_count[0]++;
      model[{1'b0, mac_index}] = old_value({1'b0, mac_index}) ^ mac_data;
      live[mac_index] = 1'b1;
      rmw_cycle[{1'b0, mac_index}] = cycle;
      rmw_in_cycle[cycle] = 1'b1;
    end
    if (mask_gnt) begin
      grant_count[1]++;
      mask_word = mask_entry;
      if (mask_entry[6]) begin
        model[mask_word] = mask_data;
      end else begin
        result = old_value(mask_word) ^ mask_data;
        model[mask_word] = result;
        live[mask_word[5:0]] = 1'b1;
        reports.push_back('{cycle + 3, mask_entry, result == 0, 1'b0});
        rmw_cycle[mask_word] = cycle;
        rmw_in_cycle[cycle] = 1'b1;
      end
    end
    if (hash_gnt) begin
      grant_count[2]++;
      result = old_value(hash_entry) ^ hash_data;
      model[hash_entry] = result;
      if (!hash_entry[6]) begin
        live[hash_entry[5:0]] = 1'b1;
      end
      reports.push_back('{cycle + 3, hash_entry, result == 0, 1'b1});
      rmw_cycle[hash_entry] = cycle;
      rmw_in_cycle[cycle] = 1'b1;
    end
    if (tag_gnt) begin
      grant_count[3]++;
      tag_reads.push_back('{cycle + 2, model[{1'b1, tag_index}]});
    end

    // reports and read data
    if (reports.size() > 0 && reports[0].due == cycle) begin
      report_t want;
      want = reports.pop_front();
      if (!xor_done_valid) begin
        fail($sformatf("missing report of entry %h", want.entry));
      end else if (xor_done_entry !== want.entry || xor_done_zero !== want.zero
                   || xor_done_is_hash !== want.is_hash) begin
        fail($sformatf("report %h zero %b hash %b, expected %h %b %b", xor_done_entry, xor_done_zero,
                       xor_done_is_hash, want.entry, want.zero, want.is_hash));
      end
      if (want.zero) zero_count++;
    end else if (xor_done_valid) begin
      fail("unexpected report");
    end
    if (tag_reads.size() > 0 && tag_reads[0].due == cycle) begin
      tag_read_t want;
      want = tag_reads.pop_front();
      if (!tag_rvalid || tag_rdata !== want.data) fail($sformatf("tag read %h, expected %h", tag_rdata, want.data));
    end else if (tag_rvalid) begin
      fail("unexpected tag read data");
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Random clients on a few words, each holding its request until granted.
  // A read's hash never comes first after its send, and a send never meets
  // an access to its word, as in the slice.
  task automatic drive_random();
    logic [6:0] word;

    if (!mac_req || mac_gnt) begin
      mac_req   = ($urandom % 4) == 0;
      mac_index = 6'($urandom % 4);
      mac_data  = random_word();
    end
    if (!mask_req || mask_gnt) begin
      mask_req   = ($urandom % 3) == 0;
      mask_entry = {1'($urandom), 6'($urandom % 4)};
      mask_data  = ($urandom % 4 == 0) ? old_value({1'b0, mask_entry[5:0]}) : random_word();
    end
    if (!hash_req || hash_gnt) begin
      hash_req   = ($urandom % 3) == 0;
      hash_entry = {1'($urandom), 6'($urandom % 4)};
      hash_data  = ($urandom % 4 == 0) ? old_value(hash_entry) : random_word();
      if (!hash_entry[6] && !live[hash_entry[5:0]]) begin
        hash_req = 1'b0;
      end
    end
    if (!tag_req || tag_gnt) begin
      tag_req   = ($urandom % 3) == 0;
      tag_index = 6'($urandom % 4);
    end

    word = {1'b0, 6'($urandom % 4)};
    clear_valid = ($urandom % 8) == 0 && !word_in_flight(word) && !word_requested(word);
    clear_index = word[5:0];
  endtask

  task automatic idle();
    clear_valid = 1'b0;
    mac_req  = 1'b0;
    mask_req = 1'b0;
    hash_req = 1'b0;
    tag_req  = 1'b0;
  endtask

  task automatic step();
    #1;
    check_cycle();
    @(negedge clk);
  endtask

  task automatic wait_idle();
    idle();
    repeat (5) step();
  endtask

  // cycles until every raised request is granted
  task automatic serve();
    while (mac_req || mask_req || hash_req || tag_req) begin
      logic [3:0] done;
      #1;
      done = {tag_gnt, hash_gnt, mask_gnt, mac_gnt};
      check_cycle();
      @(negedge clk);
      if (done[0]) mac_req = 1'b0;
      if (done[1]) mask_req = 1'b0;
      if (done[2]) hash_req = 1'b0;
      if (done[3]) tag_req = 1'b0;
    end
  endtask

  // One read entry from its send: the MAC, mask and hash one after another
  // in the given order, the first in the cycle after the send. The word holds
  // an older line's tag, which must not enter the check.
  typedef enum {MAC_MASK_HASH, MAC_HASH_MASK, MASK_MAC_HASH} read_order_t;

  task automatic read_line(input logic [5:0] index, input read_order_t order, input bit match);
    logic [63:0] mask_value;
    logic [63:0] hash_value;
    logic [63:0] mac_value;
    int zero_start;
    mask_value = random_word();
    hash_value = random_word();
    mac_value = mask_value ^ hash_value ^ (match ? 64'h0 : 64'h1 << ($urandom % 64));
    if (!live[index]) begin
      mask_req = 1'b1;
      mask_entry = {1'b0, index};
      mask_data = random_word();
      serve();
      repeat (3) step();
    end
    zero_start = zero_count;

    clear_valid = 1'b1;
    clear_index = index;
    step();
    clear_valid = 1'b0;

    for (int k = 0; k < 3; k++) begin
      int operation;
      case (order)
        MAC_MASK_HASH: operation = k;
        MAC_HASH_MASK: operation = (k == 0) ? 0 : 3 - k;
        default:       operation = (k == 0) ? 1 : (k == 1) ? 0 : 2;
      endcase
      case (operation)
        0: begin
          mac_req = 1'b1;
          mac_index = index;
          mac_data = mac_value;
        end
        1: begin
          mask_req = 1'b1;
          mask_entry = {1'b0, index};
          mask_data = mask_value;
        end
        default: begin
          hash_req = 1'b1;
          hash_entry = {1'b0, index};
          hash_data = hash_value;
        end
      endcase
      serve();
    end
    repeat (4) step();
    if ((zero_count - zero_start == 1) != match) begin
      fail($sformatf("read entry %0d order %s match %b: %0d zero reports", index, order.name(), match,
                     zero_count - zero_start));
    end
    if (model[{1'b0, index}] !== (mac_value ^ mask_value ^ hash_value)) begin
      fail($sformatf("read entry %0d: model word %h", index, model[{1'b0, index}]));
    end
  endtask

  // one write entry: mask written, hash xored and tag read, all raised together
  task automatic write_line(input logic [5:0] index);
    logic [63:0] mask_value;
    logic [63:0] hash_value;
    mask_value = random_word();
    hash_value = random_word();
    mask_req = 1'b1;
    mask_entry = {1'b1, index};
    mask_data = mask_value;
    hash_req = 1'b1;
    hash_entry = {1'b1, index};
    hash_data = hash_value;
    tag_req = 1'b1;
    tag_index = index;
    serve();
    repeat (4) step();
    if (model[{1'b1, index}] !== (mask_value ^ hash_value)) fail("write entry tag");
  endtask

  initial begin
    for (int w = 0; w < 128; w++) begin
      rmw_cycle[w] = -10;
    end
    idle();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // known contents first, the read words through their first xor after reset
    for (int w = 0; w < 128; w++) begin
      if (w < 64) begin
        mac_req = 1'b1;
        mac_index = 6'(w);
        mac_data = random_word();
      end else begin
        mask_req = 1'b1;
        mask_entry = 7'(w);
        mask_data = random_word();
      end
      serve();
    end
    idle();

    for (int n = 0; n < CYCLES; n++) begin
      drive_random();
      step();
    end
    wait_idle();

    for (int n = 0; n < 36; n++) begin
      read_line(6'(n), read_order_t'(n % 3), n / 3 % 2 == 0);
    end
    for (int n = 0; n < 8; n++) begin
      write_line(6'(40 + n));
    end
    wait_idle();

    for (int w = 0; w < 128; w++) begin
      if (dut.u_ts.u_macro.memory[w] !== model[w]) fail($sformatf("word %0d holds %h, expected %h", w,
                                                                  dut.u_ts.u_macro.memory[w], model[w]));
    end
    if (reports.size() != 0 || tag_reads.size() != 0) fail("results outstanding at the end");

    $display("tag_store_tb: grants mac %0d mask %0d hash %0d tag %0d, sends %0d, zero reports %0d",
             grant_count[0], grant_count[1], grant_count[2], grant_count[3], clear_count, zero_count);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("tag_store_tb: %0d errors", errors);
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
