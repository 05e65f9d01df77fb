module mem_if (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         active,
  input  logic         rst,
  input  logic         scrub_done,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [1:0]   mem_req_opcode,
  output logic [39:0]  mem_req_addr,
  output logic [11:0]  mem_req_srcid,
  output logic [6:0]   mem_req_tag,

  output logic         mem_wdat_valid,
  input  logic         mem_wdat_ready,
  output logic [255:0] mem_wdat_data,
  output logic         mem_wdat_last,
  output logic [63:0]  mem_wdat_mac,

  input  logic         mem_cpl_valid,
  output logic         mem_cpl_ready,
  input  logic [1:0]   mem_cpl_opcode,
  input  logic [6:0]   mem_cpl_tag,
  input  logic         mem_cpl_poison,
  input  logic [255:0] mem_cpl_data,
  input  logic         mem_cpl_last,
  input  logic [63:0]  mem_cpl_mac,

  input  logic         send_valid,
  input  logic [6:0]   send_entry,
  input  logic [39:0]  send_addr,
  input  logic [11:0]  send_srcid,
  output logic         send_ready,
  output logic         issued_valid,
  output logic [6:0]   issued_entry,
  input  logic [127:0] outstanding,

  output logic         arrival_valid,
  output logic [5:0]   arrival_index,
  output logic         read_staged_valid,
  output logic [5:0]   read_staged_index,
  output logic         read_poison,
  output logic         write_ack_valid,
  output logic [5:0]   write_ack_index,
  output logic         write_ack_poison,
  output logic         unexpected_valid,

  output logic [1:0]   rs_req,
  output logic [5:0]   rs_addr,
  output logic [255:0] rs_wdata,
  input  logic [1:0]   rs_gnt,

  output logic [1:0]   ws_req,
  output logic [5:0]   ws_addr,
  input  logic [1:0]   ws_gnt,
  input  logic [1:0]   ws_rvalid,
  input  logic [1:0][255:0] ws_rdata,

  output logic         clear_valid,
  output logic [5:0]   clear_index,

  output logic         mac_req,
  output logic [5:0]   mac_index,
  output logic [63:0]  mac_data,
  input  logic         mac_gnt,

  output logic         tag_req,
  output logic [5:0]   tag_index,
  input  logic         tag_gnt,
  input  logic         tag_rvalid,
  input  logic [63:0]  tag_rdata,

  output logic         busy
);

  // completion input registers
  logic         beat_valid;
  logic         beat_pop;
  logic [330:0] beat_data;
  logic [1:0]   beat_opcode;
  logic [6:0]   beat_tag;
  logic         beat_poison;
  logic [255:0] beat_payload;
  logic [63:0]  beat_mac;

  // the input registers run on the free clock, since the unit's own gate opens only a cycle after a completion
  port_fifo #(.WIDTH(331)) u_completion_fifo (
    .clk       (port_clk),
    .rst       (rst),
    .accept    (scrub_done),
    .held_next (1'b0),
    .in_valid  (mem_cpl_valid),
    .in_ready  (mem_cpl_ready),
    .in_data   ({mem_cpl_opcode, mem_cpl_tag, mem_cpl_poison, mem_cpl_last, mem_cpl_mac, mem_cpl_data}),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  (beat_data)
  );

  assign beat_opcode = beat_data[330:329];
  assign beat_tag = beat_data[328:322];
  assign beat_poison = beat_data[321];
  assign beat_mac = beat_data[319:256];
  assign beat_payload = beat_data[255:0];

  // Checks start at the first reset, since a random start state is checked
  // before the synchronized reset arrives. The initial value is for simulation.
  logic checking = 1'b0;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // The head's index is also held one-hot beside the input registers, so that the
  // outstanding lookup starts at flops. Both input registers are full exactly when
  // their ready is low, once the scrub is done.
  logic        beat_push;
  logic [63:0] head_hot;
  logic        head_read;
  logic        head_ack;
  logic [1:0]  tail_opcode;
  logic [6:0]  tail_tag;

  assign beat_push = mem_cpl_valid && mem_cpl_ready;

  always_ff @(posedge port_clk) begin
    if (!mem_cpl_ready) begin
      if (beat_pop) begin
        head_hot <= 64'd1 << tail_tag[5:0];
        head_read <= (tail_opcode == 2'b00) && !tail_tag[6];
        head_ack <= (tail_opcode == 2'b01) && tail_tag[6];
      end
    end else if (beat_push) begin
      if (!beat_valid || beat_pop) begin
        head_hot <= 64'd1 << mem_cpl_tag[5:0];
        head_read <= (mem_cpl_opcode == 2'b00) && !mem_cpl_tag[6];
        head_ack <= (mem_cpl_opcode == 2'b01) && mem_cpl_tag[6];
      end else begin
        tail_opcode <= mem_cpl_opcode;
        tail_tag <= mem_cpl_tag;
      end
    end
  end

  assert property (@(posedge port_clk) disable iff (rst || !checking)
    beat_valid |-> (head_hot == 64'd1 << beat_tag[5:0])
                && (head_read == ((beat_opcode == 2'b00) && !beat_tag[6]))
                && (head_ack == ((beat_opcode == 2'b01) && beat_tag[6])));

  // beat 1 of a read line follows beat 0 with no other completion between
  logic       line_open;
  logic [5:0] line_index;
  logic       line_poison;
  logic       line_valid;
  logic       beat_is_read;
  logic       beat_is_ack;
  logic       beat1_data_done;
  logic       beat1_mac_done;
  logic       beat1_data_now;
  logic       beat1_mac_now;
  logic       line_pop;
  logic       line_open_next;
  logic       beat1_data_next;
  logic       beat1_mac_next;
  logic       beat1_data_pending;
  logic       beat1_mac_pending;

  assign beat_is_read = head_read && |(head_hot & outstanding[63:0]);
  assign beat_is_ack = head_ack && |(head_hot & outstanding[127:64]);

  assign rs_addr = line_open ? line_index : beat_tag[5:0];
  assign rs_wdata = beat_payload;
  assign rs_req[0] = active && beat_valid && !line_open && beat_is_read;
  assign rs_req[1] = active && beat1_data_pending;
  assign mac_req = active && beat1_mac_pending;
  assign mac_index = line_index;
  assign mac_data = beat_mac;
  assign beat1_data_now = beat1_data_done || (rs_req[1] && rs_gnt[1]);
  assign beat1_mac_now = beat1_mac_done || (mac_req && mac_gnt);

  assign line_pop = active && (!line_valid || (beat1_data_now && beat1_mac_now));

  always_comb begin
    beat_pop = 1'b0;
    if (beat_valid && active) begin
      if (line_open) begin
        beat_pop = !line_valid || (beat1_data_now && beat1_mac_now);
      end else if (beat_is_read) begin
        beat_pop = rs_gnt[0];
      end else begin
        beat_pop = 1'b1;
      end
    end
  end

  // a beat 0 with a bad tag still opens a line, so its beat 1 is dropped too
  always_comb begin
    line_open_next = line_open;
    beat1_data_next = beat1_data_done;
    beat1_mac_next = beat1_mac_done;
    if (beat_pop && line_open) begin
      line_open_next = 1'b0;
      beat1_data_next = 1'b0;
      beat1_mac_next = 1'b0;
    end else if (beat_pop && beat_opcode == 2'b00) begin
      line_open_next = 1'b1;
    end else if (line_open) begin
      beat1_data_next = beat1_data_now;
      beat1_mac_next = beat1_mac_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
      beat1_data_done <= 1'b0;
      beat1_mac_done <= 1'b0;
    end else begin
      line_open <= line_open_next;
      beat1_data_done <= beat1_data_next;
      beat1_mac_done <= beat1_mac_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && !line_open) begin
      line_index <= beat_tag[5:0];
      line_poison <= beat_poison;
      line_valid <= beat_is_read;
    end
  end

  // Beat 1's staging and MAC writes are asked from flops, loaded with the request terms
  // over next values, so that the staging and tag-store arbiters start at flops.
  logic beat0_staged;

  assign beat0_staged = rs_req[0] && rs_gnt[0] && (beat_push || !mem_cpl_ready);

  always_ff @(posedge port_clk) begin
    if (rst) begin
      beat1_data_pending <= 1'b0;
      beat1_mac_pending <= 1'b0;
    end else if (line_open) begin
      beat1_data_pending <= line_valid && !beat1_data_now && (beat_valid || beat_push);
      beat1_mac_pending <= line_valid && !beat1_mac_now && (beat_valid || beat_push);
    end else begin
      beat1_data_pending <= beat0_staged;
      beat1_mac_pending <= beat0_staged;
    end
  end

  assert property (@(posedge port_clk) disable iff (rst || !checking)
    beat1_data_pending == (beat_valid && line_open && line_valid && !beat1_data_done));

  assert property (@(posedge port_clk) disable iff (rst || !checking)
    beat1_mac_pending == (beat_valid && line_open && line_valid && !beat1_mac_done));

  // registered, so that the tweak decision starts at a flop and not at the staging grant
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rs_req[0] && rs_gnt[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rs_req[0] && rs_gnt[0]) begin
      arrival_index <= beat_tag[5:0];
    end
  end

  // the events are decoded without the staging grant, since a beat that is not a read leaves at once
  always_ff @(posedge clk) begin
    if (rst) begin
      read_staged_valid <= 1'b0;
      write_ack_valid <= 1'b0;
      unexpected_valid <= 1'b0;
    end else begin
      read_staged_valid <= beat_valid && line_open && line_valid && line_pop;
      write_ack_valid <= active && beat_valid && !line_open && beat_is_ack;
      unexpected_valid <= active && beat_valid && (line_open ? !line_valid : (!beat_is_ack && beat_opcode != 2'b00));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && line_open) begin
      read_staged_index <= line_index;
      read_poison <= line_poison || beat_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && !line_open) begin
      write_ack_index <= beat_tag[5:0];
      write_ack_poison <= beat_poison;
    end
  end

  // request output registers
  logic write_busy;

  assign send_ready = !mem_req_valid && !write_busy;

  // a read's tag store word starts afresh when the read is sent
  assign clear_valid = send_valid && send_ready && !send_entry[6];
  assign clear_index = send_entry[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_valid <= 1'b0;
    end else if (send_valid && send_ready) begin
      mem_req_valid <= 1'b1;
    end else if (mem_req_ready) begin
      mem_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid && send_ready) begin
      mem_req_opcode <= {1'b0, send_entry[6]};
      mem_req_addr <= send_addr;
      mem_req_srcid <= send_srcid;
      mem_req_tag <= send_entry;
      issued_entry <= send_entry;
    end
  end

  // The transfer on mem_req is shown to the tracker in the next cycle, which
  // makes the request outstanding from the cycle after it. The entry has a
  // copy of its own, away from the port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= mem_req_valid && mem_req_ready;
    end
  end

  // write data: both ciphertext rows and the tag, then two beats
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ISSUE,
    FETCH_SEND
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [5:0]   fetch_index;
  logic [2:0]   fetch_issued;
  logic [2:0]   fetch_returned;
  logic [255:0] fetch_row [2];
  logic [63:0]  fetch_tag;
  logic         send_beat;
  logic         load_beat;

  assign write_busy = (fetch_state != FETCH_IDLE);
  assign ws_addr = fetch_index;
  assign ws_req[0] = (fetch_state == FETCH_ISSUE) && !fetch_issued[0];
  assign ws_req[1] = (fetch_state == FETCH_ISSUE) && !fetch_issued[1];
  assign tag_req = (fetch_state == FETCH_ISSUE) && !fetch_issued[2];
  assign tag_index = fetch_index;

  always_ff @(posedge clk) begin
    if (send_valid && send_ready && send_entry[6]) begin
      fetch_index <= send_entry[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ws_rvalid[0]) begin
      fetch_row[0] <= ws_rdata[0];
    end
    if (ws_rvalid[1]) begin
      fetch_row[1] <= ws_rdata[1];
    end
    if (tag_rvalid) begin
      fetch_tag <= tag_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      fetch_issued <= 3'b000;
      fetch_returned <= 3'b000;
      send_beat <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          fetch_issued <= 3'b000;
          fetch_returned <= 3'b000;
          send_beat <= 1'b0;
          if (send_valid && send_ready && send_entry[6]) begin
            fetch_state <= FETCH_ISSUE;
          end
        end
        // the state waits for the grants through the issued bits, which keeps them off its own input
        FETCH_ISSUE: begin
          fetch_issued <= fetch_issued | {tag_req && tag_gnt, ws_req[1] && ws_gnt[1], ws_req[0] && ws_gnt[0]};
          fetch_returned <= fetch_returned | {tag_rvalid, ws_rvalid[1], ws_rvalid[0]};
          if ((fetch_returned | {tag_rvalid, ws_rvalid[1], ws_rvalid[0]}) == 3'b111) begin
            fetch_state <= FETCH_SEND;
          end
        end
        default: begin
          if (load_beat) begin
            send_beat <= !send_beat;
            if (send_beat) begin
              fetch_state <= FETCH_IDLE;
            end
          end
        end
      endcase
    end
  end

  // write data output registers

  // a line's data never leaves before its request
  assign load_beat = (fetch_state == FETCH_SEND) && !mem_req_valid && (!mem_wdat_valid || mem_wdat_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wdat_valid <= 1'b0;
      mem_wdat_last <= 1'b0;
    end else if (load_beat) begin
      mem_wdat_valid <= 1'b1;
      mem_wdat_last <= send_beat;
    end else if (mem_wdat_ready) begin
      mem_wdat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      mem_wdat_data <= fetch_row[send_beat];
      mem_wdat_mac <= send_beat ? fetch_tag : 64'd0;
    end
  end

  // Busy is registered on the free clock from the OR over next values, so that only a
  // flop crosses the block to the wake flops and the wake keeps its cycle. The OR is
  // spelled out by case to keep the outstanding lookup out of it. The open line and the
  // request and data valids count with their held values, which keeps the grants and the
  // port readies out of it too and lets busy fall a cycle late after those end.
  logic busy_next;

  assign busy_next = beat_push || line_open || write_busy || mem_req_valid || mem_wdat_valid
                  || (beat_valid && (!mem_cpl_ready || beat_opcode == 2'b00 || !active))
                  || (active && send_valid && send_ready);

  always_ff @(posedge port_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assert property (@(posedge port_clk) disable iff (rst || !checking)
    (beat_valid || line_open || mem_req_valid || mem_wdat_valid || write_busy) |-> busy);

  assert property (@(posedge port_clk) disable iff (rst || !checking)
    busy |-> (beat_valid || line_open || mem_req_valid || mem_wdat_valid || write_busy || $past(line_open || mem_req_valid || mem_wdat_valid)));

endmodule
