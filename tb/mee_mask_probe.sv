`ifndef MEE_MASK_PROBE_SV
`define MEE_MASK_PROBE_SV
// Probe of the tag unit's mask queue, bound into mee_slice. It samples the queue on the tag unit's own clock, so
// it sees the values that the queue's flops and the gen_overflow assertions see at each edge.
module mee_mask_probe #(
  parameter int PLACES = 8
) (
  input logic                          clk,
  input logic                          rst,
  input logic [PLACES-1:0]             slot_valid,
  input logic [PLACES-1:0]             slot_push,
  input logic                          pop,
  input logic [$clog2(PLACES)-1:0]     read_pointer,
  input logic [PLACES-1:0][6:0]        slot_entry,
  input logic [PLACES-1:0][63:0]       slot_mask,
  input logic [PLACES-1:0][6:0]        push_entry,
  input logic [4:0]       tweak_valid,
  input logic             mask_req,
  input logic             mask_gnt,
  input logic [6:0]       mask_entry,
  input logic             mac_req,
  input logic             mac_gnt,
  input logic             hash_req,
  input logic             hash_gnt,
  input logic             write_back,
  input logic             tweak_decide,
  input logic             tweak_two,
  input logic             block_decide,
  input logic [15:0]      tf_valid,
  input logic             arrival_valid,
  input logic             job_take,
  input logic [5:0]       result_valid
);
  import mee_bench_pkg::*;

  int     occupancy = 0;
  int     peak = 0;
  longint peak_cycle = 0;
  realtime peak_time = 0;
  int     pushes = 0;
  int     pops = 0;
  int     overflows = 0;
  int     backlog_peak = 0;
  longint first_overflow_cycle = -1;
  realtime first_overflow_time = 0;
  int     held_cycles [PLACES+1] = '{default: 0};
  int     tweaks_peak = 0;
  bit     trace = 0;
  longint trace_from = 0;
  longint trace_to = 0;
  bit     live = 0;

  initial begin
    trace = $test$plusargs("mq_trace");
    void'($value$plusargs("mq_trace_from=%d", trace_from));
    if (!$value$plusargs("mq_trace_to=%d", trace_to)) begin
      trace_to = 64'h7fffffffffffffff;
    end
  end

  function automatic string bits_of(logic [PLACES-1:0] value);
    string text;
    text = "";
    for (int i = PLACES - 1; i >= 0; i--) begin
      text = {text, value[i] ? "1" : "."};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      live <= 1'b1;
    end else if (live) begin
      int pushed;
      int valid_now;
      pushed = $countones(slot_push);
      valid_now = $countones(slot_valid);
      pushes += pushed;
      pops += (mask_req && mask_gnt) ? 1 : 0;
      held_cycles[valid_now]++;
      if ($countones(tf_valid) > tweaks_peak) begin
        tweaks_peak = $countones(tf_valid);
      end

      // same condition as gen_overflow in tag_unit
      for (int i = 0; i < PLACES; i++) begin
        if (slot_push[i] && slot_valid[i] && !(pop && read_pointer == i)) begin
          overflows++;
          if (first_overflow_cycle < 0) begin
            first_overflow_cycle = cycle;
            first_overflow_time = $realtime;
          end
          $display("MASKQ OVERFLOW at cycle %0d (%0t): place %0d holds entry %h mask %h, overwritten by entry %h",
                   cycle, $realtime, i, slot_entry[i], slot_mask[i], push_entry[i]);
        end
      end

      if (pushes - pops > backlog_peak) begin
        backlog_peak = pushes - pops;
      end

      // occupancy after this edge
      occupancy = 0;
      for (int i = 0; i < PLACES; i++) begin
        occupancy += (slot_push[i] || (slot_valid[i] && !(pop && read_pointer == i))) ? 1 : 0;
      end
      if (occupancy > peak) begin
        peak = occupancy;
        peak_cycle = cycle;
        peak_time = $realtime;
      end

      if (trace && cycle >= trace_from && cycle <= trace_to) begin
        $display("MQ %0d valid %s n%0d push %0d pop %0d | mac %0d%0d mask %0d%0d hash %0d%0d wb %0d | dec t%0d%0d b%0d tf %0d arr %0d job %0d res %0d",
                 cycle, bits_of(slot_valid), valid_now, pushed, pop, mac_req, mac_gnt, mask_req, mask_gnt,
                 hash_req, hash_gnt, write_back, tweak_decide, tweak_two, block_decide, $countones(tf_valid),
                 arrival_valid, job_take, $countones(result_valid));
      end
    end
  end

  function automatic void report();
    string spread;
    spread = "";
    for (int n = 0; n <= PLACES; n++) begin
      spread = {spread, $sformatf(" %0d:%0d", n, held_cycles[n])};
    end
    $display("MASKQ peak %0d of %0d at cycle %0d (%0t), masks waiting at most %0d, pushes %0d, pops %0d, overflows %0d, tweak-file peak %0d of 16",
             peak, PLACES, peak_cycle, peak_time, backlog_peak, pushes, pops, overflows, tweaks_peak);
    $display("MASKQ cycles by places in use:%s", spread);
  endfunction

  // other runs end on their verdict line, which the bench's make file reads last
  final begin
    if ($test$plusargs("test=maskq")) begin
      report();
    end
  end

endmodule

bind mee_slice mee_mask_probe #(.PLACES(mee_pkg::mask_places(LANES))) u_mask_probe (
  .clk           (clk_tag),
  .rst           (core_rst),
  .slot_valid    (u_tag_unit.slot_valid),
  .slot_push     (u_tag_unit.slot_push),
  .pop           (u_tag_unit.pop),
  .read_pointer  (u_tag_unit.read_pointer),
  .slot_entry    (u_tag_unit.slot_entry),
  .slot_mask     (u_tag_unit.slot_mask),
  .push_entry    (u_tag_unit.push_entry),
  .tweak_valid   (5'(u_tag_unit.tweak_valid)),
  .mask_req      (mask_req),
  .mask_gnt      (mask_gnt),
  .mask_entry    (mask_entry),
  .mac_req       (mac_req),
  .mac_gnt       (mac_gnt),
  .hash_req      (hash_req),
  .hash_gnt      (hash_gnt),
  .write_back    (u_tag_store.write_valid),
  .tweak_decide  (u_dispatch.tweak_decide),
  .tweak_two     (u_dispatch.tweak_two),
  .block_decide  (u_dispatch.block_decide),
  .tf_valid      (u_dispatch.tf_valid),
  .arrival_valid (arrival_valid),
  .job_take      (job_valid && job_ready),
  .result_valid  (u_tag_unit.result_valid)
);
`endif
