`ifndef MEE_MEMORY_SV
`define MEE_MEMORY_SV
module mee_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [1:0]   mem_req_opcode,
  input  logic [39:0]  mem_req_addr,
  input  logic [11:0]  mem_req_srcid,
  input  logic [6:0]   mem_req_tag,
  input  logic         mem_wdat_valid,
  output logic         mem_wdat_ready,
  input  logic [255:0] mem_wdat_data,
  input  logic         mem_wdat_last,
  input  logic [63:0]  mem_wdat_mac,
  output logic         mem_cpl_valid,
  input  logic         mem_cpl_ready,
  output logic [1:0]   mem_cpl_opcode,
  output logic [6:0]   mem_cpl_tag,
  output logic         mem_cpl_poison,
  output logic [255:0] mem_cpl_data,
  output logic         mem_cpl_last,
  output logic [63:0]  mem_cpl_mac
);
  import mee_bench_pkg::*;

  typedef struct {
    bit           write;
    logic [39:0]  addr;
    logic [11:0]  srcid;
    memory_op_t   operation;
    int           beats;
    logic [511:0] data;
    logic [63:0]  mac;
    longint       due;
    bit           answerable;
  } outstanding_t;

  typedef struct {
    logic [1:0] opcode;
    logic [6:0] tag;
    int         beats;
  } spurious_t;

  // knobs
  int  req_ready_percent = 100;
  int  wdat_ready_percent = 100;
  int  latency_min = 4;
  int  latency_max = 16;
  bit  hold_reads = 0;
  bit  hold_writes = 0;
  bit  newest_first = 0;
  bit  reads_first = 0;
  bit  oldest_first = 0;
  bit  tempt = 0;
  bit  checks_on = 0;
  int  gap_percent = 0;
  int  gap_min = 1;
  int  gap_max = 100;

  // Reads held until the given count of requests has been seen, then a batch of answers and a pause. Both
  // take effect in the memory's own edge, so the shape does not shift with the order of processes at an edge.
  int  release_requests = 0;
  int  batch_reads = -1;
  int  batch_pause = 0;

  // results
  int     reads_outstanding = 0;
  int     writes_outstanding = 0;
  int     peak_reads = 0;
  int     peak_writes = 0;
  int     peak_reads_with_writes = 0;
  int     requests_seen = 0;
  int     spurious_sent = 0;
  int     write_lines_seen = 0;
  int     reset_cycles = 0;
  longint last_read_cycle = 0;
  longint first_beat_cycle = 0;
  int     last_gap = 0;
  int     gaps_made = 0;
  int     long_gaps = 0;
  int     largest_gap = 0;
  int     reads_answered = 0;
  longint release_cycle = 0;
  longint batch_end_cycle = 0;
  longint resume_cycle = 0;

  outstanding_t pending [int];
  int           data_order [$];
  int           answer_order [$];
  bit           key_busy [int];
  spurious_t    spurious [$];
  bit           exempt [logic [39:0]];
  int           extra_latency [logic [39:0]];
  int           beat_gap [logic [39:0]];

  bit     sending = 0;
  bit     sending_spurious = 0;
  int     send_tag = 0;
  int     send_beat = 0;
  int     gap_left = 0;
  int     data_beat = 0;
  logic   req_pending = 1'b0;
  logic   wdat_pending = 1'b0;
  logic [1:0]   held_req_opcode;
  logic [39:0]  held_req_addr;
  logic [6:0]   held_req_tag;
  logic [255:0] held_wdat_data;

  function automatic int draw_latency(logic [39:0] addr);
    return $urandom_range(latency_max, latency_min) + (extra_latency.exists(addr) ? extra_latency[addr] : 0);
  endfunction

  // valid stays low this many cycles between the two beats of a read answer
  function automatic int draw_gap(logic [39:0] addr);
    if (beat_gap.exists(addr)) begin
      return beat_gap[addr];
    end
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      return $urandom_range(gap_max, gap_min);
    end
    return 0;
  endfunction

  function automatic void request_taken();
    outstanding_t entry;
    memory_op_t operation;
    int tag;
    int key;
    bit write;
    tag = int'(mem_req_tag);
    key = int'(mem_req_addr[11:0]);
    write = mem_req_opcode == 2'b01;
    requests_seen++;
    if (mem_req_opcode[1]) begin
      fail($sformatf("memory request with opcode %b", mem_req_opcode));
      return;
    end
    if (mem_req_tag[6] != write) begin
      fail($sformatf("memory %s with tag %h: bit 6 of the tag must mark a write", write ? "write" : "read", mem_req_tag));
    end
    if (pending.exists(tag)) begin
      fail($sformatf("memory tag %h reused while outstanding (line %h)", mem_req_tag, mem_req_addr));
      return;
    end
    if (key_busy.exists(key) && key_busy[key]) begin
      fail($sformatf("memory %s of line %h sent while an older request with line key %h is unanswered",
                     write ? "write" : "read", mem_req_addr, mem_req_addr[11:0]));
    end
    if (!take_memory_op(write, mem_req_addr, mem_req_srcid, operation)) begin
      fail($sformatf("memory %s of line %h for source %h that no accepted request explains",
                     write ? "write" : "read", mem_req_addr, mem_req_srcid));
      operation = '{write: write, addr: mem_req_addr, srcid: mem_req_srcid, data: '0, mac: '0, inject: INJECT_NONE,
                    optional: 1, serial: 0};
    end
    key_busy[key] = 1;
    entry = '{write: write, addr: mem_req_addr, srcid: mem_req_srcid, operation: operation, beats: 0, data: '0,
              mac: '0, due: 0, answerable: 0};
    if (write) begin
      data_order.push_back(tag);
      writes_outstanding++;
    end else begin
      entry.due = cycle + draw_latency(mem_req_addr);
      entry.answerable = 1;
      answer_order.push_back(tag);
      reads_outstanding++;
    end
    pending[tag] = entry;
    if (release_requests > 0 && requests_seen == release_requests) begin
      hold_reads = 0;
      release_requests = 0;
      release_cycle = cycle;
    end
    if (reads_outstanding > peak_reads) begin
      peak_reads = reads_outstanding;
    end
    if (writes_outstanding > peak_writes) begin
      peak_writes = writes_outstanding;
    end
    if (writes_outstanding > 0 && reads_outstanding > peak_reads_with_writes) begin
      peak_reads_with_writes = reads_outstanding;
    end
  endfunction

  function automatic void data_taken();
    int tag;
    if (data_order.size() == 0) begin
      fail($sformatf("memory write data beat (last %b) sent ahead of its write request (mem_req_valid %b, mem_req_ready %b, tag %h, line %h)",
                     mem_wdat_last, mem_req_valid, mem_req_ready, mem_req_tag, mem_req_addr));
      return;
    end
    tag = data_order[0];
    if (mem_wdat_last != (data_beat == 1)) begin
      fail($sformatf("memory write data beat %0d of tag %h has last %b", data_beat, tag, mem_wdat_last));
    end
    pending[tag].data[256*data_beat +: 256] = mem_wdat_data;
    if (data_beat == 0) begin
      data_beat = 1;
      return;
    end
    data_beat = 0;
    pending[tag].mac = mem_wdat_mac;
    void'(data_order.pop_front());
    write_lines_seen++;
    if (pending[tag].data !== pending[tag].operation.data) begin
      fail($sformatf("ciphertext of the write of line %h (source %h)\n  seen     %h\n  expected %h", pending[tag].addr,
                     pending[tag].srcid, pending[tag].data, pending[tag].operation.data));
    end
    if (pending[tag].mac !== pending[tag].operation.mac) begin
      fail($sformatf("MAC of the write of line %h (source %h): seen %h, expected %h", pending[tag].addr,
                     pending[tag].srcid, pending[tag].mac, pending[tag].operation.mac));
    end
    if (pending[tag].operation.inject != INJECT_POISON) begin
      memory_line[pending[tag].addr] = pending[tag].data;
      memory_mac[pending[tag].addr] = pending[tag].mac;
    end
    pending[tag].due = cycle + draw_latency(pending[tag].addr);
    pending[tag].answerable = 1;
    answer_order.push_back(tag);
  endfunction

  function automatic bit eligible(int tag);
    if (!pending[tag].answerable || pending[tag].due > cycle) begin
      return 0;
    end
    if (!pending[tag].write && (batch_reads == 0 || cycle < resume_cycle)) begin
      return 0;
    end
    return pending[tag].write ? !hold_writes : !hold_reads || exempt.exists(pending[tag].addr);
  endfunction

  function automatic int pick_answer();
    int choices [$];
    foreach (answer_order[index]) begin
      if (eligible(answer_order[index])) begin
        choices.push_back(index);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (reads_first) begin
      foreach (choices[index]) begin
        if (!pending[answer_order[choices[index]]].write) begin
          return choices[index];
        end
      end
    end
    if (newest_first) begin
      return choices[choices.size() - 1];
    end
    if (oldest_first) begin
      return choices[0];
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void drive_answer_beat();
    outstanding_t entry;
    logic [511:0] line;
    logic [63:0] mac;
    int inject;
    mem_cpl_valid <= 1'b1;
    if (sending_spurious) begin
      mem_cpl_opcode <= spurious[0].opcode;
      mem_cpl_tag <= spurious[0].tag;
      mem_cpl_poison <= 1'b0;
      mem_cpl_data <= {8{$urandom}};
      mem_cpl_mac <= {$urandom, $urandom};
      mem_cpl_last <= send_beat == spurious[0].beats - 1;
      return;
    end
    entry = pending[send_tag];
    inject = entry.operation.inject;
    mem_cpl_tag <= 7'(send_tag);
    if (entry.write) begin
      mem_cpl_opcode <= 2'b01;
      mem_cpl_poison <= inject == INJECT_POISON;
      mem_cpl_data <= {8{$urandom}};
      mem_cpl_mac <= {$urandom, $urandom};
      mem_cpl_last <= 1'b1;
      return;
    end
    if (!memory_line.exists(entry.addr)) begin
      fail($sformatf("read of line %h that memory never held", entry.addr));
      line = '0;
      mac = '0;
    end else begin
      line = memory_line[entry.addr];
      mac = memory_mac[entry.addr];
    end
    if (inject == INJECT_DATA) begin
      line[37 + 256 * send_beat] ^= 1'b1;
    end
    if (inject == INJECT_MAC) begin
      mac[13] ^= 1'b1;
    end
    mem_cpl_opcode <= 2'b00;
    mem_cpl_poison <= inject == INJECT_POISON || (inject == INJECT_POISON_FIRST && send_beat == 0) ||
                      (inject == INJECT_POISON_LAST && send_beat == 1);
    mem_cpl_data <= line[256*send_beat +: 256];
    mem_cpl_mac <= send_beat == 1 ? mac : {$urandom, $urandom};
    mem_cpl_last <= send_beat == 1;
  endfunction

  function automatic void drive_idle();
    mem_cpl_valid <= 1'b0;
    mem_cpl_opcode <= 2'($urandom);
    mem_cpl_tag <= 7'($urandom);
    mem_cpl_poison <= 1'($urandom);
    mem_cpl_data <= {8{$urandom}};
    mem_cpl_last <= 1'($urandom);
    mem_cpl_mac <= {$urandom, $urandom};
  endfunction

  function automatic void answer_taken();
    int tag;
    if (sending_spurious) begin
      if (send_beat == spurious[0].beats - 1) begin
        void'(spurious.pop_front());
        spurious_sent++;
        sending = 0;
        sending_spurious = 0;
      end else begin
        send_beat++;
      end
      return;
    end
    tag = send_tag;
    if (!pending[tag].write && send_beat == 0) begin
      send_beat = 1;
      first_beat_cycle = cycle;
      gap_left = draw_gap(pending[tag].addr);
      if (gap_left > 0) begin
        gaps_made++;
        long_gaps += gap_left >= 30 ? 1 : 0;
        largest_gap = gap_left > largest_gap ? gap_left : largest_gap;
      end
      return;
    end
    if (!pending[tag].write) begin
      reads_answered++;
      last_read_cycle = cycle;
      last_gap = int'(cycle - first_beat_cycle - 1);
      if (batch_reads == 0) begin
        batch_reads = -1;
        batch_end_cycle = cycle;
        resume_cycle = cycle + batch_pause;
      end
    end
    if (pending[tag].operation.serial != 0) begin
      ready_by[pending[tag].operation.serial] = cycle + (pending[tag].write ? WRITE_READY_CYCLES : READ_READY_CYCLES);
    end
    key_busy[int'(pending[tag].addr[11:0])] = 0;
    if (pending[tag].write) begin
      writes_outstanding--;
    end else begin
      reads_outstanding--;
    end
    pending.delete(tag);
    sending = 0;
  endfunction

  function automatic void clear();
    pending.delete();
    data_order.delete();
    answer_order.delete();
    key_busy.delete();
    spurious.delete();
    sending = 0;
    sending_spurious = 0;
    gap_left = 0;
    data_beat = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    req_pending = 0;
    wdat_pending = 0;
  endfunction

  // an answer that names no outstanding request
  function automatic void add_spurious(logic [1:0] opcode, logic [6:0] tag);
    spurious.push_back('{opcode: opcode, tag: tag, beats: opcode == 2'b00 ? 2 : 1});
  endfunction

  function automatic int any_pending(bit write);
    foreach (pending[tag]) begin
      if (pending[tag].write == write) begin
        return tag;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles == 0) begin
        clear();
      end
      reset_cycles++;
      if (reset_cycles > 3) begin
        if (mem_req_valid !== 1'b0 || mem_wdat_valid !== 1'b0 || mem_cpl_ready !== 1'b0) begin
          fail($sformatf("memory port not idle in core reset: mem_req_valid %b, mem_wdat_valid %b, mem_cpl_ready %b",
                         mem_req_valid, mem_wdat_valid, mem_cpl_ready));
        end
      end
      mem_req_ready <= 1'b0;
      mem_wdat_ready <= 1'b0;
      drive_idle();
      if (tempt && reset_cycles >= 3) begin
        mem_cpl_valid <= 1'b1;
      end
    end else begin
      reset_cycles = 0;

      // unknowns and channel rules once the reset has acted
      if (checks_on) begin
        if ($isunknown({mem_req_valid, mem_wdat_valid, mem_cpl_ready})) begin
          fail($sformatf("unknown on mem_req_valid, mem_wdat_valid or mem_cpl_ready (%b %b %b)", mem_req_valid,
                         mem_wdat_valid, mem_cpl_ready));
        end
        if (req_pending && (mem_req_valid !== 1'b1 || mem_req_opcode !== held_req_opcode ||
                            mem_req_addr !== held_req_addr || mem_req_tag !== held_req_tag)) begin
          fail("mem_req withdrawn or changed before its transfer");
        end
        if (wdat_pending && (mem_wdat_valid !== 1'b1 || mem_wdat_data !== held_wdat_data)) begin
          fail("mem_wdat withdrawn or changed before its transfer");
        end
      end
      req_pending = mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
      wdat_pending = mem_wdat_valid === 1'b1 && mem_wdat_ready !== 1'b1;
      held_req_opcode = mem_req_opcode;
      held_req_addr = mem_req_addr;
      held_req_tag = mem_req_tag;
      held_wdat_data = mem_wdat_data;

      // transfers of this edge
      if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
        request_taken();
      end
      if (mem_wdat_valid === 1'b1 && mem_wdat_ready === 1'b1) begin
        data_taken();
      end
      if (mem_cpl_valid === 1'b1 && mem_cpl_ready === 1'b1) begin
        if (!sending) begin
          fail("a memory completion beat was taken while the slice was in core reset");
        end else begin
          answer_taken();
        end
      end

      // next answer beat
      if (!sending) begin
        if (spurious.size() > 0) begin
          sending = 1;
          sending_spurious = 1;
          send_beat = 0;
        end else begin
          int choice = 0;
          choice = pick_answer();
          if (choice >= 0) begin
            send_tag = answer_order[choice];
            answer_order.delete(choice);
            if (!pending[send_tag].write && batch_reads > 0) begin
              batch_reads--;
            end
            sending = 1;
            send_beat = 0;
          end
        end
      end
      if (sending && gap_left > 0) begin
        gap_left--;
        drive_idle();
      end else if (sending) begin
        drive_answer_beat();
      end else begin
        drive_idle();
      end

      mem_req_ready <= $urandom_range(99) < req_ready_percent;
      mem_wdat_ready <= $urandom_range(99) < wdat_ready_percent;
    end
  end

endmodule
`endif
