module host_if (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         active,
  input  logic         rst,
  input  logic         keys_ready,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [1:0]   host_req_opcode,
  input  logic [39:0]  host_req_addr,
  input  logic [11:0]  host_req_srcid,
  input  logic [15:0]  host_req_tag,

  input  logic         host_wdat_valid,
  output logic         host_wdat_ready,
  input  logic [255:0] host_wdat_data,
  input  logic         host_wdat_last,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [1:0]   host_cpl_opcode,
  output logic [11:0]  host_cpl_srcid,
  output logic [15:0]  host_cpl_tag,
  output logic         host_cpl_poison,
  output logic [255:0] host_cpl_data,
  output logic         host_cpl_last,

  output logic         check_req,
  output logic [6:0]   check_slot,
  input  logic         check_gnt,
  input  logic         check_rvalid,
  input  logic [31:0]  check_rdata,
  output logic         check_busy,

  output logic         alloc_valid,
  output logic         alloc_is_write,
  output logic [1:0]   alloc_opcode,
  output logic [11:0]  alloc_srcid,
  output logic [15:0]  alloc_tag,
  output logic [39:0]  alloc_addr,
  output logic [2:0]   alloc_cause,
  input  logic         read_free,
  input  logic         write_free,
  input  logic [5:0]   read_next,
  input  logic [5:0]   write_next,

  output logic         wdata_done_valid,
  output logic [5:0]   wdata_done_index,

  input  logic         cpl_valid,
  input  logic [6:0]   cpl_entry,
  input  logic [1:0]   cpl_opcode,
  input  logic [11:0]  cpl_srcid,
  input  logic [15:0]  cpl_tag,
  input  logic         cpl_poison,
  input  logic [2:0]   cpl_cause,
  output logic         cpl_ready,
  input  logic [63:0]  row1_staged,
  output logic         free_valid,
  output logic [6:0]   free_entry,
  output logic         cpl_error_valid,
  output logic [2:0]   cpl_error_cause,

  output logic [1:0]   ws_req,
  output logic [5:0]   ws_addr,
  output logic [255:0] ws_wdata,
  input  logic [1:0]   ws_gnt,

  output logic [1:0]   rs_req,
  output logic [5:0]   rs_addr,
  input  logic [1:0]   rs_gnt,
  input  logic [1:0]   rs_rvalid,
  input  logic [1:0][255:0] rs_rdata,

  output logic         busy
);

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_OPCODE = 3'd1;
  localparam logic [2:0] CAUSE_DISABLED = 3'd2;
  localparam logic [2:0] CAUSE_OWNER = 3'd3;

  // request input registers
  logic        check_held_next;
  logic        request_valid;
  logic        request_pop;
  logic [69:0] request_data;

  // the input registers run on the free clock, since the unit's own gate opens only a cycle after a request
  port_fifo #(.WIDTH(70)) u_request_fifo (
    .clk       (port_clk),
    .rst       (rst),
    .accept    (keys_ready),
    .held_next (check_held_next),
    .in_valid  (host_req_valid),
    .in_ready  (host_req_ready),
    .in_data   ({host_req_opcode, host_req_addr, host_req_srcid, host_req_tag}),
    .out_valid (request_valid),
    .out_ready (request_pop),
    .out_data  (request_data)
  );

  // owner check
  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_REQUEST,
    CHECK_WAIT,
    CHECK_ALLOC
  } check_state_t;

  check_state_t check_state;
  logic [1:0]   check_opcode;
  logic [39:0]  check_addr;
  logic [11:0]  check_srcid;
  logic [15:0]  check_tag;
  logic         check_write;
  logic [2:0]   check_cause;
  logic         check_poison;
  logic         check_owner_ok;
  logic         alloc_read;
  logic         alloc_write;

  assign request_pop = active && (check_state == CHECK_IDLE) && request_valid;

  // the owner check counts toward the two requests held without an entry
  assign check_held_next = (check_state == CHECK_IDLE) ? request_pop : !alloc_valid;
  assign check_req = (check_state == CHECK_REQUEST);
  assign check_slot = check_addr[39:33];
  assign check_busy = (check_state == CHECK_WAIT) || (check_state == CHECK_ALLOC);
  assign check_owner_ok = (check_rdata[11:0] == check_srcid);

  // The kind waits in its own flag, so the grant is one gate after the
  // tracker's free flags. The tracker's source compare has its own copy of the
  // source ID, away from the owner compare.
  assign alloc_valid = (alloc_read && read_free) || (alloc_write && write_free);
  assign alloc_is_write = check_write;
  assign alloc_opcode = check_opcode;
  assign alloc_tag = check_tag;
  assign alloc_addr = check_addr;
  assign alloc_cause = check_cause;

  always_ff @(posedge clk) begin
    if (request_pop) begin
      check_opcode <= request_data[69:68];
      check_write <= request_data[68];
      check_addr <= request_data[67:28];
      check_srcid <= request_data[27:16];
      alloc_srcid <= request_data[27:16];
      check_tag <= request_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (check_state == CHECK_WAIT && check_rvalid) begin
      if (check_opcode[1]) begin
        check_cause <= CAUSE_OPCODE;
      end else if (!check_rdata[16]) begin
        check_cause <= CAUSE_DISABLED;
      end else if (!check_owner_ok) begin
        check_cause <= CAUSE_OWNER;
      end else begin
        check_cause <= CAUSE_NONE;
      end
      check_poison <= check_opcode[1] || !check_rdata[16] || !check_owner_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= CHECK_IDLE;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (request_pop) begin
            check_state <= CHECK_REQUEST;
          end
        end
        CHECK_REQUEST: begin
          if (check_gnt) begin
            check_state <= CHECK_WAIT;
          end
        end
        CHECK_WAIT: begin
          if (check_rvalid) begin
            check_state <= CHECK_ALLOC;
          end
        end
        default: begin
          if (alloc_valid) begin
            check_state <= CHECK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_read <= 1'b0;
      alloc_write <= 1'b0;
    end else if (check_state == CHECK_WAIT && check_rvalid) begin
      alloc_read <= !check_opcode[0];
      alloc_write <= check_opcode[0];
    end else if (alloc_valid) begin
      alloc_read <= 1'b0;
      alloc_write <= 1'b0;
    end
  end

  // write entries waiting for data, in request order
  logic [5:0] await_index [64];
  logic       await_poison [64];
  logic [63:0] second_slot;
  logic [5:0] await_tail;
  logic [6:0] await_count;
  logic [6:0] await_count_up;
  logic [6:0] await_count_down;
  logic       await_single;
  logic       await_several;
  logic       await_valid;
  logic       await_push;
  logic       await_pop;

  assign await_push = alloc_write && write_free;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (await_push && await_tail == 6'(slot)) begin
        await_index[slot] <= write_next;
        await_poison[slot] <= check_poison;
      end
    end
  end

  // both outcomes of the count are made from flops, ahead of push and pop
  assign await_count_up = await_count + 7'd1;
  assign await_count_down = await_count - 7'd1;
  assign await_single = (await_count == 7'd1);
  assign await_several = (await_count > 7'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_slot <= 64'd2;
      await_tail <= 6'd0;
      await_count <= 7'd0;
      await_valid <= 1'b0;
    end else begin
      if (await_push) begin
        await_tail <= await_tail + 6'd1;
      end
      if (await_pop) begin
        second_slot <= {second_slot[62:0], second_slot[63]};
      end
      if (await_push && !await_pop) begin
        await_count <= await_count_up;
      end else if (!await_push && await_pop) begin
        await_count <= await_count_down;
      end
      await_valid <= await_push || await_several || (await_single && !await_pop);
    end
  end

  // write data input registers
  logic         beat_valid;
  logic         beat_pop;
  logic [256:0] beat_data;
  logic         beat_select;
  logic [1:0]   write_row;
  logic [5:0]   head_index;
  logic         head_poison;

  port_fifo #(.WIDTH(257)) u_wdat_fifo (
    .clk       (port_clk),
    .rst       (rst),
    .accept    (keys_ready),
    .held_next (1'b0),
    .in_valid  (host_wdat_valid),
    .in_ready  (host_wdat_ready),
    .in_data   ({host_wdat_last, host_wdat_data}),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  (beat_data)
  );

  // The head entry is kept in its own register, so the staging address starts
  // at a flop. The entry behind it is read ahead, and a write pushed into an
  // empty queue, or behind a head that leaves now, becomes the head at once.
  logic [5:0] second_index;
  logic       second_poison;
  logic       head_from_push;

  // the entry behind the head is selected by a one-hot pointer
  always_comb begin
    second_index = 6'd0;
    second_poison = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      second_index = second_index | (await_index[slot] & {6{second_slot[slot]}});
      second_poison = second_poison | (await_poison[slot] && second_slot[slot]);
    end
  end

  assign head_from_push = await_push && (await_pop ? await_single : !await_valid);

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_index <= write_next;
      head_poison <= check_poison;
    end else if (await_pop) begin
      head_index <= second_index;
      head_poison <= second_poison;
    end
  end

  // host_wdat_last is not checked: a line is always two beats
  assign write_row[0] = await_valid && !head_poison && !beat_select;
  assign write_row[1] = await_valid && !head_poison && beat_select;
  assign ws_req = write_row & {2{beat_valid}};
  assign ws_addr = head_index;
  assign ws_wdata = beat_data[255:0];
  assign beat_pop = active && beat_valid && await_valid && (head_poison || (|(ws_req & ws_gnt)));
  assign await_pop = beat_pop && beat_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_select <= 1'b0;
    end else if (beat_pop) begin
      beat_select <= !beat_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wdata_done_valid <= 1'b0;
    end else begin
      wdata_done_valid <= await_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (await_pop) begin
      wdata_done_index <= head_index;
    end
  end

  // completion egress
  logic        egress_active;
  logic [6:0]  egress_entry;
  logic [1:0]  egress_opcode;
  logic [11:0] egress_srcid;
  logic [15:0] egress_tag;
  logic        egress_poison;
  logic [2:0]  egress_cause;
  logic        egress_read_data;
  logic        egress_beat;
  logic        egress_issuing;
  logic        take;
  logic        issuing_now;
  logic        beat_now;
  logic        read_data_now;
  logic        last_now;
  logic [6:0]  entry_now;
  logic [1:0]  opcode_now;
  logic [11:0] srcid_now;
  logic [15:0] tag_now;
  logic        poison_now;
  logic [2:0]  cause_now;
  logic        issue_room;
  logic        issue_zero;
  logic        issue_grant;
  logic        issue_any;
  logic        return_valid;
  logic        return_beat;

  // the first beat is issued in the cycle the completion is taken
  assign cpl_ready = !egress_active;
  assign take = cpl_valid && cpl_ready;
  assign issuing_now = egress_active ? egress_issuing : cpl_valid;
  assign beat_now = egress_active ? egress_beat : 1'b0;
  assign entry_now = egress_active ? egress_entry : cpl_entry;
  assign opcode_now = egress_active ? egress_opcode : cpl_opcode;
  assign srcid_now = egress_active ? egress_srcid : cpl_srcid;
  assign tag_now = egress_active ? egress_tag : cpl_tag;
  assign poison_now = egress_active ? egress_poison : cpl_poison;
  assign cause_now = egress_active ? egress_cause : cpl_cause;
  assign read_data_now = egress_active ? egress_read_data : (!cpl_opcode[0] && !cpl_poison);
  assign last_now = opcode_now[0] ? 1'b1 : beat_now;

  // read data returns in the cycle after the grant, straight from the macro
  logic [1:0] queue_count;
  logic       inflight;

  assign issue_room = (2'(queue_count) + 2'(inflight)) < 2'd2;
  assign rs_req[0] = issuing_now && read_data_now && issue_room && !beat_now;
  assign rs_req[1] = issuing_now && read_data_now && issue_room && beat_now && row1_staged[entry_now[5:0]];
  assign rs_addr = entry_now[5:0];
  assign issue_grant = |(rs_req & rs_gnt);
  assign issue_zero = issuing_now && !read_data_now && issue_room;
  assign issue_any = issue_grant || issue_zero;

  always_ff @(posedge clk) begin
    if (take) begin
      egress_entry <= cpl_entry;
      egress_opcode <= cpl_opcode;
      egress_srcid <= cpl_srcid;
      egress_tag <= cpl_tag;
      egress_poison <= cpl_poison;
      egress_cause <= cpl_cause;
      egress_read_data <= !cpl_opcode[0] && !cpl_poison;
    end
  end

  // the next completion waits until every beat of this one is out of the SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_active <= 1'b0;
      egress_issuing <= 1'b0;
      egress_beat <= 1'b0;
    end else if (take) begin
      egress_active <= !(issue_any && last_now);
      egress_issuing <= !(issue_any && last_now);
      egress_beat <= issue_any;
    end else begin
      if (issue_any && last_now) begin
        egress_issuing <= 1'b0;
      end
      if (issue_any && !last_now) begin
        egress_beat <= 1'b1;
      end
      if (egress_active && !egress_issuing && !inflight) begin
        egress_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_grant) begin
      return_beat <= beat_now;
    end
  end

  assign return_valid = inflight && |rs_rvalid;

  // beat: entry, opcode, srcid, tag, poison, cause, last, data
  logic         queue_write_pointer;
  logic         queue_read_pointer;
  logic [297:0] queue_data [2];
  logic [297:0] beat_in;
  logic         beat_in_valid;
  logic [297:0] queue_head;
  logic         output_free;
  logic         load_from_queue;
  logic         load_direct;
  logic         queue_push;
  logic         queue_pop;

  assign beat_in_valid = return_valid || issue_zero;
  assign beat_in = return_valid
    ? {egress_entry, egress_opcode, egress_srcid, egress_tag, egress_poison, egress_cause, return_beat, rs_rdata[return_beat]}
    : {entry_now, opcode_now, srcid_now, tag_now, poison_now, cause_now, last_now, 256'd0};
  assign queue_head = queue_data[queue_read_pointer];
  assign output_free = !host_cpl_valid || host_cpl_ready;
  assign load_from_queue = output_free && (queue_count != 2'd0);
  assign load_direct = output_free && (queue_count == 2'd0) && beat_in_valid;
  assign queue_pop = load_from_queue;
  assign queue_push = beat_in_valid && !load_direct;

  // Every beat is written at the write pointer, which moves only on a push, so that host_cpl_ready
  // stays off these enables. A beat that goes straight out finds the queue empty and its slot free.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (beat_in_valid && queue_write_pointer == 1'(slot)) begin
        queue_data[slot] <= beat_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  // completion output registers
  logic [297:0] output_beat;
  logic [6:0]   output_entry;
  logic [2:0]   output_cause;

  assign output_beat = (queue_count != 2'd0) ? queue_head : beat_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_cpl_valid <= 1'b0;
      host_cpl_last <= 1'b0;
    end else if (load_from_queue || load_direct) begin
      host_cpl_valid <= 1'b1;
      host_cpl_last <= output_beat[256];
    end else if (host_cpl_ready) begin
      host_cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue || load_direct) begin
      output_entry <= output_beat[297:291];
      host_cpl_opcode <= output_beat[290:289];
      host_cpl_srcid <= output_beat[288:277];
      host_cpl_tag <= output_beat[276:261];
      host_cpl_poison <= output_beat[260];
      output_cause <= output_beat[259:257];
      host_cpl_data <= output_beat[255:0];
    end
  end

  assign free_valid = host_cpl_valid && host_cpl_ready && host_cpl_last;
  assign free_entry = output_entry;
  assign cpl_error_valid = free_valid && host_cpl_poison;
  assign cpl_error_cause = output_cause;

  assign busy = request_valid || (check_state != CHECK_IDLE) || await_valid || beat_valid
    || egress_active || (queue_count != 2'd0) || host_cpl_valid || inflight;

endmodule
