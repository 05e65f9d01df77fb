module mee_slice #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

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

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import mee_pkg::*;

  localparam int CLIENTS = LANES + 4;
  localparam int INGRESS = LANES + 1;
  localparam int TAG_READER = LANES + 2;
  localparam int LAST_READER = LANES + 3;

  // chains are stitched in the layout database
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic apb_rst;
  logic core_apb_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst       (apb_rst)
  );

  // the APB reset as the crossing's core half sees it
  reset_sync u_apb_reset_core (
    .clk       (core_clk),
    .raw_rst_n (presetn),
    .rst       (core_apb_rst)
  );

  // wake flops beside each coarse gate
  localparam int GATES = 9;
  localparam int GATE_HOST = 0;
  localparam int GATE_TRACKER = 1;
  localparam int GATE_KEYS = 2;
  localparam int GATE_DISPATCH = 3;
  localparam int GATE_LANES = 4;
  localparam int GATE_TAG = 5;
  localparam int GATE_STAGING = 6;
  localparam int GATE_MEM = 7;
  localparam int GATE_TWEAK = 8;

  logic             host_busy;
  logic             mem_busy;
  logic             tracker_busy;
  logic             scrub_done;
  logic             access_held;
  logic             keys_ready;
  logic             cmd_valid;
  logic             block_busy;
  logic [GATES-1:0] wake;
  logic [GATES-1:0] host_wake;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;

  assign block_busy = mem_busy || tracker_busy || !scrub_done || cmd_valid;

  // A commit held across a core reset is carried out before the host ports open, so that it
  // applies to the first request after the scrub.
  assign keys_ready = scrub_done && !access_held;

  // The host side's busy is an OR of its state, so it has wake flops of its own and the
  // OR of the two sets follows them. One OR before the flops let synthesis fold the
  // registered busy signals deep into the host side's logic, far from the gates.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wake <= '1;
      host_wake <= '1;
    end else begin
      wake <= {GATES{block_busy}};
      host_wake <= {GATES{host_busy}};
    end
  end

  // the port input registers are on the free clock and wake the block through the busy signals
  assign gate_enable = wake | host_wake | {GATES{core_rst}};

  for (genvar gate = 0; gate < GATES; gate++) begin : gen_gate
    clock_gate u_cg (
      .clk         (core_clk),
      .enable      (gate_enable[gate]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock[gate])
    );
  end

  logic clk_host;
  logic clk_tracker;
  logic clk_keys;
  logic clk_dispatch;
  logic clk_lanes;
  logic clk_tag;
  logic clk_staging;
  logic clk_mem;
  logic clk_tweak;

  assign clk_host = gated_clock[GATE_HOST];
  assign clk_tracker = gated_clock[GATE_TRACKER];
  assign clk_keys = gated_clock[GATE_KEYS];
  assign clk_dispatch = gated_clock[GATE_DISPATCH];
  assign clk_lanes = gated_clock[GATE_LANES];
  assign clk_tag = gated_clock[GATE_TAG];
  assign clk_staging = gated_clock[GATE_STAGING];
  assign clk_mem = gated_clock[GATE_MEM];
  assign clk_tweak = gated_clock[GATE_TWEAK];

  // staging clients
  logic [3:0][CLIENTS-1:0]        stage_req;
  logic [3:0][CLIENTS-1:0]        stage_we;
  logic [3:0][CLIENTS-1:0][5:0]   stage_addr;
  logic [3:0][CLIENTS-1:0][255:0] stage_wdata;
  logic [3:0][CLIENTS-1:0]        stage_gnt;
  logic [3:0][CLIENTS-1:0]        stage_rvalid;
  logic [3:0][255:0]              stage_rdata;
  logic [3:0][CLIENTS-1:0]        stage_early_rvalid;
  logic [3:0][255:0]              stage_early_rdata;

  // host side
  logic         check_req;
  logic [6:0]   check_slot;
  logic         check_gnt;
  logic         check_rvalid;
  logic [31:0]  check_rdata;
  logic         check_busy;
  logic         alloc_valid;
  logic         alloc_is_write;
  logic [1:0]   alloc_opcode;
  logic [11:0]  alloc_srcid;
  logic [15:0]  alloc_tag;
  logic [39:0]  alloc_addr;
  logic [2:0]   alloc_cause;
  logic         read_free;
  logic         write_free;
  logic [5:0]   read_next;
  logic [5:0]   write_next;
  logic         wdata_done_valid;
  logic [5:0]   wdata_done_index;
  logic         cpl_valid;
  logic [6:0]   cpl_entry;
  logic [1:0]   cpl_opcode;
  logic [11:0]  cpl_srcid;
  logic [15:0]  cpl_tag;
  logic         cpl_poison;
  logic [2:0]   cpl_cause;
  logic         cpl_ready;
  logic [63:0]  row1_staged;
  logic         free_valid;
  logic [6:0]   free_entry;
  logic         cpl_error_valid;
  logic [2:0]   cpl_error_cause;
  logic [1:0]   host_ws_req;
  logic [5:0]   host_ws_addr;
  logic [255:0] host_ws_wdata;
  logic [1:0]   host_rs_req;
  logic [5:0]   host_rs_addr;

  host_if u_host_if (
    .clk              (clk_host),
    .port_clk         (core_clk),
    .active           (gate_enable[GATE_HOST]),
    .rst              (core_rst),
    .keys_ready       (keys_ready),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_opcode  (host_req_opcode),
    .host_req_addr    (host_req_addr),
    .host_req_srcid   (host_req_srcid),
    .host_req_tag     (host_req_tag),
    .host_wdat_valid  (host_wdat_valid),
    .host_wdat_ready  (host_wdat_ready),
    .host_wdat_data   (host_wdat_data),
    .host_wdat_last   (host_wdat_last),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_opcode  (host_cpl_opcode),
    .host_cpl_srcid   (host_cpl_srcid),
    .host_cpl_tag     (host_cpl_tag),
    .host_cpl_poison  (host_cpl_poison),
    .host_cpl_data    (host_cpl_data),
    .host_cpl_last    (host_cpl_last),
    .check_req        (check_req),
    .check_slot       (check_slot),
    .check_gnt        (check_gnt),
    .check_rvalid     (check_rvalid),
    .check_rdata      (check_rdata),
    .check_busy       (check_busy),
    .alloc_valid      (alloc_valid),
    .alloc_is_write   (alloc_is_write),
    .alloc_opcode     (alloc_opcode),
    .alloc_srcid      (alloc_srcid),
    .alloc_tag        (alloc_tag),
    .alloc_addr       (alloc_addr),
    .alloc_cause      (alloc_cause),
    .read_free        (read_free),
    .write_free       (write_free),
    .read_next        (read_next),
    .write_next       (write_next),
    .wdata_done_valid (wdata_done_valid),
    .wdata_done_index (wdata_done_index),
    .cpl_valid        (cpl_valid),
    .cpl_entry        (cpl_entry),
    .cpl_opcode       (cpl_opcode),
    .cpl_srcid        (cpl_srcid),
    .cpl_tag          (cpl_tag),
    .cpl_poison       (cpl_poison),
    .cpl_cause        (cpl_cause),
    .cpl_ready        (cpl_ready),
    .row1_staged      (row1_staged),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .cpl_error_valid  (cpl_error_valid),
    .cpl_error_cause  (cpl_error_cause),
    .ws_req           (host_ws_req),
    .ws_addr          (host_ws_addr),
    .ws_wdata         (host_ws_wdata),
    .ws_gnt           ({stage_gnt[3][INGRESS], stage_gnt[2][INGRESS]}),
    .rs_req           (host_rs_req),
    .rs_addr          (host_rs_addr),
    .rs_gnt           ({stage_gnt[1][LAST_READER], stage_gnt[0][LAST_READER]}),
    .rs_rvalid        ({stage_early_rvalid[1][LAST_READER], stage_early_rvalid[0][LAST_READER]}),
    .rs_rdata         ({stage_early_rdata[1], stage_early_rdata[0]}),
    .busy             (host_busy)
  );

  // memory side
  logic         send_valid;
  logic [6:0]   send_entry;
  logic [39:0]  send_addr;
  logic [11:0]  send_srcid;
  logic         send_ready;
  logic         issued_valid;
  logic [6:0]   issued_entry;
  logic [127:0] outstanding;
  logic         arrival_valid;
  logic [5:0]   arrival_index;
  logic         read_staged_valid;
  logic [5:0]   read_staged_index;
  logic         read_poison;
  logic         write_ack_valid;
  logic [5:0]   write_ack_index;
  logic         write_ack_poison;
  logic         unexpected_valid;
  logic [1:0]   mem_rs_req;
  logic [5:0]   mem_rs_addr;
  logic [255:0] mem_rs_wdata;
  logic [1:0]   mem_ws_req;
  logic [5:0]   mem_ws_addr;
  logic         mac_req;
  logic [5:0]   mac_index;
  logic [63:0]  mac_data;
  logic         mac_gnt;
  logic         ts_clear_valid;
  logic [5:0]   ts_clear_index;
  logic         tag_req;
  logic [5:0]   tag_index;
  logic         tag_gnt;
  logic         tag_rvalid;
  logic [63:0]  tag_rdata;

  mem_if u_mem_if (
    .clk               (clk_mem),
    .port_clk          (core_clk),
    .active            (gate_enable[GATE_MEM]),
    .rst               (core_rst),
    .scrub_done        (scrub_done),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_opcode    (mem_req_opcode),
    .mem_req_addr      (mem_req_addr),
    .mem_req_srcid     (mem_req_srcid),
    .mem_req_tag       (mem_req_tag),
    .mem_wdat_valid    (mem_wdat_valid),
    .mem_wdat_ready    (mem_wdat_ready),
    .mem_wdat_data     (mem_wdat_data),
    .mem_wdat_last     (mem_wdat_last),
    .mem_wdat_mac      (mem_wdat_mac),
    .mem_cpl_valid     (mem_cpl_valid),
    .mem_cpl_ready     (mem_cpl_ready),
    .mem_cpl_opcode    (mem_cpl_opcode),
    .mem_cpl_tag       (mem_cpl_tag),
    .mem_cpl_poison    (mem_cpl_poison),
    .mem_cpl_data      (mem_cpl_data),
    .mem_cpl_last      (mem_cpl_last),
    .mem_cpl_mac       (mem_cpl_mac),
    .send_valid        (send_valid),
    .send_entry        (send_entry),
    .send_addr         (send_addr),
    .send_srcid        (send_srcid),
    .send_ready        (send_ready),
    .issued_valid      (issued_valid),
    .issued_entry      (issued_entry),
    .outstanding       (outstanding),
    .arrival_valid     (arrival_valid),
    .arrival_index     (arrival_index),
    .read_staged_valid (read_staged_valid),
    .read_staged_index (read_staged_index),
    .read_poison       (read_poison),
    .write_ack_valid   (write_ack_valid),
    .write_ack_index   (write_ack_index),
    .write_ack_poison  (write_ack_poison),
    .unexpected_valid  (unexpected_valid),
    .rs_req            (mem_rs_req),
    .rs_addr           (mem_rs_addr),
    .rs_wdata          (mem_rs_wdata),
    .rs_gnt            ({stage_gnt[1][INGRESS], stage_gnt[0][INGRESS]}),
    .ws_req            (mem_ws_req),
    .ws_addr           (mem_ws_addr),
    .ws_gnt            ({stage_gnt[3][LAST_READER], stage_gnt[2][LAST_READER]}),
    .ws_rvalid         ({stage_rvalid[3][LAST_READER], stage_rvalid[2][LAST_READER]}),
    .ws_rdata          ({stage_rdata[3], stage_rdata[2]}),
    .clear_valid       (ts_clear_valid),
    .clear_index       (ts_clear_index),
    .mac_req           (mac_req),
    .mac_index         (mac_index),
    .mac_data          (mac_data),
    .mac_gnt           (mac_gnt),
    .tag_req           (tag_req),
    .tag_index         (tag_index),
    .tag_gnt           (tag_gnt),
    .tag_rvalid        (tag_rvalid),
    .tag_rdata         (tag_rdata),
    .busy              (mem_busy)
  );

  // key table
  logic         key_tweak_req;
  logic [6:0]   key_tweak_slot;
  logic         key_tweak_rvalid;
  logic [127:0] key_tweak_rdata;
  logic         key_block_req;
  logic         key_block_decrypt;
  logic [6:0]   key_block_slot;
  logic         key_block_rvalid;
  logic [127:0] key_block_rdata;
  logic         hash_key_req;
  logic [6:0]   hash_key_slot;
  logic         hash_key_gnt;
  logic         hash_key_rvalid;
  logic [63:0]  hash_key_rdata;
  logic [1:0]   cmd_op;
  logic [6:0]   cmd_slot;
  logic [127:0] cmd_data_key;
  logic [127:0] cmd_dec_key;
  logic [127:0] cmd_tweak_key;
  logic [63:0]  cmd_hash_key;
  logic [11:0]  cmd_owner;
  logic         cmd_enable;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic         slot_write_valid;
  logic [6:0]   slot_write_slot;

  key_table u_key_table (
    .clk               (clk_keys),
    .rst               (core_rst),
    .key_tweak_req     (key_tweak_req),
    .key_tweak_slot    (key_tweak_slot),
    .key_tweak_rvalid  (key_tweak_rvalid),
    .key_tweak_rdata   (key_tweak_rdata),
    .key_block_req     (key_block_req),
    .key_block_decrypt (key_block_decrypt),
    .key_block_slot    (key_block_slot),
    .key_block_rvalid  (key_block_rvalid),
    .key_block_rdata   (key_block_rdata),
    .hash_req          (hash_key_req),
    .hash_slot         (hash_key_slot),
    .hash_gnt          (hash_key_gnt),
    .hash_rvalid       (hash_key_rvalid),
    .hash_rdata        (hash_key_rdata),
    .check_req         (check_req),
    .check_slot        (check_slot),
    .check_gnt         (check_gnt),
    .check_rvalid      (check_rvalid),
    .check_rdata       (check_rdata),
    .check_busy        (check_busy),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_data_key      (cmd_data_key),
    .cmd_dec_key       (cmd_dec_key),
    .cmd_tweak_key     (cmd_tweak_key),
    .cmd_hash_key      (cmd_hash_key),
    .cmd_owner         (cmd_owner),
    .cmd_enable        (cmd_enable),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata),
    .slot_write_valid  (slot_write_valid),
    .slot_write_slot   (slot_write_slot),
    .scrub_done        (scrub_done)
  );

  // lanes
  logic [LANES-1:0]                 load_valid;
  logic [LANES-1:0]                 load_decrypt;
  logic [LANES-1:0][127:0]          load_data;
  logic [LANES-1:0][127:0]          load_key;
  logic [LANES-1:0][LANE_TAG_W-1:0] load_tag;
  logic [LANES-1:0]                 load_tweak_enable;
  logic [LANES-1:0][3:0]            load_index;
  logic [LANES-1:0][2:0]            load_block;
  logic [LANES-1:0][127:0]          load_tweak;
  logic [LANES-1:0]                 lane_out_valid;
  logic [LANES-1:0][127:0]          lane_out_data;
  logic [LANES-1:0][LANE_TAG_W-1:0] lane_out_tag;
  logic [LANES-1:0][3:0]            whiten_index;
  logic [LANES-1:0][2:0]            whiten_block;
  logic [LANES-1:0][127:0]          whiten_tweak;
  logic [LANES-1:0]                 tweak_valid;
  logic [LANES-1:0][127:0]          tweak_value;
  logic [LANES-1:0][3:0]            tweak_index;
  logic [LANES-1:0][6:0]            tweak_entry;
  logic [LANES-1:0]                 row_valid;
  logic [LANES-1:0][255:0]          row_data;
  logic [LANES-1:0][6:0]            row_entry;
  logic [LANES-1:0]                 row_half;
  logic [LANES-1:0]                 row_coming;
  logic [LANES-1:0]                 row_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [1:0] slot_busy;

    aes_lane #(.TAG_W(LANE_TAG_W)) u_lane (
      .clk          (clk_lanes),
      .rst          (core_rst),
      .load_valid   (load_valid[lane]),
      .load_decrypt (load_decrypt[lane]),
      .load_data    (load_data[lane]),
      .load_tweak   (load_tweak_enable[lane] ? load_tweak[lane] : 128'd0),
      .load_key     (load_key[lane]),
      .load_tag     (load_tag[lane]),
      .out_valid    (lane_out_valid[lane]),
      .out_data     (lane_out_data[lane]),
      .out_tag      (lane_out_tag[lane]),
      .busy         (slot_busy)
    );

    lane_unload u_unload (
      .clk          (clk_lanes),
      .rst          (core_rst),
      .in_valid     (lane_out_valid[lane]),
      .in_data      (lane_out_data[lane]),
      .in_tag       (lane_tag_t'(lane_out_tag[lane])),
      .whiten_index (whiten_index[lane]),
      .whiten_block (whiten_block[lane]),
      .whiten_tweak (whiten_tweak[lane]),
      .tweak_valid  (tweak_valid[lane]),
      .tweak_value  (tweak_value[lane]),
      .tweak_index  (tweak_index[lane]),
      .tweak_entry  (tweak_entry[lane]),
      .row_valid    (row_valid[lane]),
      .row_data     (row_data[lane]),
      .row_entry    (row_entry[lane]),
      .row_half     (row_half[lane]),
      .row_coming   (row_coming[lane]),
      .row_ready    (row_ready[lane])
    );
  end

  tweak_file #(.LANES(LANES)) u_tweak_file (
    .clk          (clk_tweak),
    .rst          (core_rst),
    .write_valid  (tweak_valid),
    .write_index  (tweak_index),
    .write_data   (tweak_value),
    .load_index   (load_index),
    .load_block   (load_block),
    .load_tweak   (load_tweak),
    .unload_index (whiten_index),
    .unload_block (whiten_block),
    .unload_tweak (whiten_tweak)
  );

  // tag unit and tag store
  logic             job_valid;
  logic [6:0]       job_entry;
  logic [6:0]       job_slot;
  logic [39:0]      job_addr;
  logic             job_ready;
  logic [1:0]       tag_row_req;
  logic             tag_row_is_write;
  logic [5:0]       tag_row_addr;
  logic [1:0]       tag_row_gnt;
  logic [1:0]       tag_row_rvalid;
  logic [1:0][255:0] tag_row_rdata;
  logic             mask_req;
  logic [6:0]       mask_entry;
  logic [63:0]      mask_data;
  logic             mask_gnt;
  logic             mask_taken;
  logic             hash_req;
  logic [6:0]       hash_entry;
  logic [63:0]      hash_data;
  logic             hash_gnt;
  logic             key_read_valid;
  logic [6:0]       key_read_entry;
  logic             xor_done_valid;
  logic [6:0]       xor_done_entry;
  logic             xor_done_zero;
  logic             xor_done_is_hash;

  for (genvar row = 0; row < 2; row++) begin : gen_tag_row
    assign tag_row_gnt[row] = tag_row_is_write ? stage_gnt[2 + row][TAG_READER] : stage_gnt[row][TAG_READER];
    assign tag_row_rvalid[row] = stage_rvalid[row][TAG_READER] || stage_rvalid[2 + row][TAG_READER];
    assign tag_row_rdata[row] = stage_rvalid[2 + row][TAG_READER] ? stage_rdata[2 + row] : stage_rdata[row];
  end

  tag_unit #(.LANES(LANES)) u_tag_unit (
    .clk             (clk_tag),
    .rst             (core_rst),
    .job_valid       (job_valid),
    .job_entry       (job_entry),
    .job_slot        (job_slot),
    .job_addr        (job_addr),
    .job_ready       (job_ready),
    .row_req         (tag_row_req),
    .row_is_write    (tag_row_is_write),
    .row_addr        (tag_row_addr),
    .row_gnt         (tag_row_gnt),
    .row_rvalid      (tag_row_rvalid),
    .row_rdata       (tag_row_rdata),
    .hash_key_req    (hash_key_req),
    .hash_key_slot   (hash_key_slot),
    .hash_key_gnt    (hash_key_gnt),
    .hash_key_rvalid (hash_key_rvalid),
    .hash_key_rdata  (hash_key_rdata),
    .tweak_valid     (tweak_valid),
    .tweak_value     (tweak_value),
    .tweak_entry     (tweak_entry),
    .mask_req        (mask_req),
    .mask_entry      (mask_entry),
    .mask_data       (mask_data),
    .mask_gnt        (mask_gnt),
    .mask_taken      (mask_taken),
    .hash_req        (hash_req),
    .hash_entry      (hash_entry),
    .hash_data       (hash_data),
    .hash_gnt        (hash_gnt),
    .key_read_valid  (key_read_valid),
    .key_read_entry  (key_read_entry)
  );

  tag_store u_tag_store (
    .clk              (clk_tag),
    .rst              (core_rst),
    .clear_valid      (ts_clear_valid),
    .clear_index      (ts_clear_index),
    .mac_req          (mac_req),
    .mac_index        (mac_index),
    .mac_data         (mac_data),
    .mac_gnt          (mac_gnt),
    .mask_req         (mask_req),
    .mask_entry       (mask_entry),
    .mask_data        (mask_data),
    .mask_gnt         (mask_gnt),
    .hash_req         (hash_req),
    .hash_entry       (hash_entry),
    .hash_data        (hash_data),
    .hash_gnt         (hash_gnt),
    .tag_req          (tag_req),
    .tag_index        (tag_index),
    .tag_gnt          (tag_gnt),
    .tag_rvalid       (tag_rvalid),
    .tag_rdata        (tag_rdata),
    .xor_done_valid   (xor_done_valid),
    .xor_done_entry   (xor_done_entry),
    .xor_done_zero    (xor_done_zero),
    .xor_done_is_hash (xor_done_is_hash)
  );

  // tracker and dispatch
  logic [3:0]        dispatch_stage_req;
  logic [3:0][5:0]   dispatch_stage_addr;
  logic              push_valid;
  logic [5:0]        push_index;
  logic              pair_ready_valid;
  logic [5:0]        pair_ready_index;
  logic [63:0]       pair_ready;
  logic [6:0]        arrival_slot;
  logic              query_load;
  logic [6:0]        query_next;
  logic [6:0]        query_slot;
  logic              value_valid;
  logic [6:0]        value_entry;
  logic [11:0]       value_srcid;
  logic [39:0]       value_addr;
  logic              tweak_key_valid;
  logic [6:0]        tweak_key_entry;
  logic              block_key_valid;
  logic [6:0]        block_key_entry;
  logic              block_key_row;
  logic              wake_staging;
  logic              wake_mem_if;
  logic              wake_tag_unit;
  logic [LANES-1:0]  wake_lane;
  logic              wake_tweak_file;

  tracker #(.LANES(LANES)) u_tracker (
    .clk               (clk_tracker),
    .rst               (core_rst),
    .alloc_valid       (alloc_valid),
    .alloc_is_write    (alloc_is_write),
    .alloc_opcode      (alloc_opcode),
    .alloc_srcid       (alloc_srcid),
    .alloc_tag         (alloc_tag),
    .alloc_addr        (alloc_addr),
    .alloc_cause       (alloc_cause),
    .read_free         (read_free),
    .write_free        (write_free),
    .read_next         (read_next),
    .write_next        (write_next),
    .wdata_done_valid  (wdata_done_valid),
    .wdata_done_index  (wdata_done_index),
    .cpl_valid         (cpl_valid),
    .cpl_entry         (cpl_entry),
    .cpl_opcode        (cpl_opcode),
    .cpl_srcid         (cpl_srcid),
    .cpl_tag           (cpl_tag),
    .cpl_poison        (cpl_poison),
    .cpl_cause         (cpl_cause),
    .cpl_ready         (cpl_ready),
    .row1_staged       (row1_staged),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .send_valid        (send_valid),
    .send_entry        (send_entry),
    .send_addr         (send_addr),
    .send_srcid        (send_srcid),
    .send_ready        (send_ready),
    .issued_valid      (issued_valid),
    .issued_entry      (issued_entry),
    .outstanding       (outstanding),
    .arrival_valid     (arrival_valid),
    .arrival_index     (arrival_index),
    .read_staged_valid (read_staged_valid),
    .read_staged_index (read_staged_index),
    .read_poison       (read_poison),
    .write_ack_valid   (write_ack_valid),
    .write_ack_index   (write_ack_index),
    .write_ack_poison  (write_ack_poison),
    .job_valid         (job_valid),
    .job_entry         (job_entry),
    .job_slot          (job_slot),
    .job_addr          (job_addr),
    .job_ready         (job_ready),
    .key_read_valid    (key_read_valid),
    .key_read_entry    (key_read_entry),
    .xor_done_valid    (xor_done_valid),
    .xor_done_entry    (xor_done_entry),
    .xor_done_zero     (xor_done_zero),
    .xor_done_is_hash  (xor_done_is_hash),
    .slot_write_valid  (slot_write_valid),
    .slot_write_slot   (slot_write_slot),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_entry         (row_entry),
    .row_half          (row_half),
    .row_coming        (row_coming),
    .push_valid        (push_valid),
    .push_index        (push_index),
    .pair_ready_valid  (pair_ready_valid),
    .pair_ready_index  (pair_ready_index),
    .pair_ready        (pair_ready),
    .arrival_slot      (arrival_slot),
    .query_load        (query_load),
    .query_next        (query_next),
    .query_slot        (query_slot),
    .value_valid       (value_valid),
    .value_entry       (value_entry),
    .value_srcid       (value_srcid),
    .value_addr        (value_addr),
    .tweak_key_valid   (tweak_key_valid),
    .tweak_key_entry   (tweak_key_entry),
    .block_key_valid   (block_key_valid),
    .block_key_entry   (block_key_entry),
    .block_key_row     (block_key_row),
    .tracker_busy      (tracker_busy),
    .wake_staging      (wake_staging),
    .wake_mem_if       (wake_mem_if),
    .wake_tag_unit     (wake_tag_unit)
  );

  dispatch #(.LANES(LANES)) u_dispatch (
    .clk               (clk_dispatch),
    .rst               (core_rst),
    .load_valid        (load_valid),
    .load_decrypt      (load_decrypt),
    .load_data         (load_data),
    .load_key          (load_key),
    .load_tag          (load_tag),
    .load_tweak_enable (load_tweak_enable),
    .load_index        (load_index),
    .load_block        (load_block),
    .tweak_valid       (tweak_valid),
    .tweak_index       (tweak_index),
    .tweak_entry       (tweak_entry),
    .mask_taken        (mask_taken),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_entry         (row_entry),
    .row_half          (row_half),
    .key_tweak_req     (key_tweak_req),
    .key_tweak_slot    (key_tweak_slot),
    .key_tweak_rvalid  (key_tweak_rvalid),
    .key_tweak_rdata   (key_tweak_rdata),
    .key_block_req     (key_block_req),
    .key_block_decrypt (key_block_decrypt),
    .key_block_slot    (key_block_slot),
    .key_block_rvalid  (key_block_rvalid),
    .key_block_rdata   (key_block_rdata),
    .stage_req         (dispatch_stage_req),
    .stage_addr        (dispatch_stage_addr),
    .stage_gnt         ({stage_gnt[3][0], stage_gnt[2][0], stage_gnt[1][0], stage_gnt[0][0]}),
    .stage_rvalid      ({stage_rvalid[3][0], stage_rvalid[2][0], stage_rvalid[1][0], stage_rvalid[0][0]}),
    .stage_rdata       (stage_rdata),
    .arrival_valid     (arrival_valid),
    .arrival_index     (arrival_index),
    .push_valid        (push_valid),
    .push_index        (push_index),
    .pair_ready_valid  (pair_ready_valid),
    .pair_ready_index  (pair_ready_index),
    .pair_ready        (pair_ready),
    .arrival_slot      (arrival_slot),
    .query_load        (query_load),
    .query_next        (query_next),
    .query_slot        (query_slot),
    .value_valid       (value_valid),
    .value_entry       (value_entry),
    .value_srcid       (value_srcid),
    .value_addr        (value_addr),
    .tweak_key_valid   (tweak_key_valid),
    .tweak_key_entry   (tweak_key_entry),
    .block_key_valid   (block_key_valid),
    .block_key_entry   (block_key_entry),
    .block_key_row     (block_key_row),
    .wake_lane         (wake_lane),
    .wake_tweak_file   (wake_tweak_file)
  );

  // staging clients by bank
  always_comb begin
    stage_req = '0;
    stage_we = '0;
    stage_addr = '0;
    stage_wdata = '0;
    for (int bank = 0; bank < 4; bank++) begin
      stage_req[bank][0] = dispatch_stage_req[bank];
      stage_addr[bank][0] = dispatch_stage_addr[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        stage_req[bank][1 + lane] = row_valid[lane] && (2'(bank) == {row_entry[lane][6], row_half[lane]});
        stage_we[bank][1 + lane] = 1'b1;
        stage_addr[bank][1 + lane] = row_entry[lane][5:0];
        stage_wdata[bank][1 + lane] = row_data[lane];
      end
      stage_req[bank][TAG_READER] = tag_row_req[bank % 2] && (tag_row_is_write == (bank >= 2));
      stage_addr[bank][TAG_READER] = tag_row_addr;
    end
    for (int bank = 0; bank < 2; bank++) begin
      stage_req[bank][INGRESS] = mem_rs_req[bank];
      stage_we[bank][INGRESS] = 1'b1;
      stage_addr[bank][INGRESS] = mem_rs_addr;
      stage_wdata[bank][INGRESS] = mem_rs_wdata;
      stage_req[2 + bank][INGRESS] = host_ws_req[bank];
      stage_we[2 + bank][INGRESS] = 1'b1;
      stage_addr[2 + bank][INGRESS] = host_ws_addr;
      stage_wdata[2 + bank][INGRESS] = host_ws_wdata;
      stage_req[bank][LAST_READER] = host_rs_req[bank];
      stage_addr[bank][LAST_READER] = host_rs_addr;
      stage_req[2 + bank][LAST_READER] = mem_ws_req[bank];
      stage_addr[2 + bank][LAST_READER] = mem_ws_addr;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_row_ready
    assign row_ready[lane] = stage_gnt[{row_entry[lane][6], row_half[lane]}][1 + lane];

    // a read is offered before its row 0 is written, so its RS0 read must wait for the row
    row_before_egress : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      !(stage_gnt[0][LAST_READER] && row_valid[lane] && !row_half[lane] && row_entry[lane] == {1'b0, host_rs_addr}));
  end

  staging #(.CLIENTS(CLIENTS)) u_staging (
    .clk    (clk_staging),
    .rst    (core_rst),
    .req    (stage_req),
    .we     (stage_we),
    .addr   (stage_addr),
    .wdata  (stage_wdata),
    .gnt    (stage_gnt),
    .rvalid       (stage_rvalid),
    .rdata        (stage_rdata),
    .early_rvalid (stage_early_rvalid),
    .early_rdata  (stage_early_rdata)
  );

  // APB
  logic         access_valid;
  logic [1:0]   access_op;
  logic [2:0]   access_counter;
  logic         access_clear;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_idle;
  logic [127:0] window_data_key;
  logic [127:0] window_dec_key;
  logic [127:0] window_tweak_key;
  logic [63:0]  window_hash_key;
  logic [11:0]  window_owner;
  logic         window_enable;
  logic [6:0]   window_slot;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk             (pclk),
    .prst             (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .access_valid     (access_valid),
    .access_op        (access_op),
    .access_counter   (access_counter),
    .access_clear     (access_clear),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_idle      (access_idle),
    .window_data_key  (window_data_key),
    .window_dec_key   (window_dec_key),
    .window_tweak_key (window_tweak_key),
    .window_hash_key  (window_hash_key),
    .window_owner     (window_owner),
    .window_enable    (window_enable),
    .window_slot      (window_slot)
  );

  // the crossing's core half runs on the free clock, since its synchronizer wakes it
  apb_cdc u_apb_cdc (
    .clk              (core_clk),
    .rst              (core_rst),
    .core_prst        (core_apb_rst),
    .pclk             (pclk),
    .prst             (apb_rst),
    .access_valid     (access_valid),
    .access_op        (access_op),
    .access_counter   (access_counter),
    .access_clear     (access_clear),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_idle      (access_idle),
    .access_held      (access_held),
    .window_data_key  (window_data_key),
    .window_dec_key   (window_dec_key),
    .window_tweak_key (window_tweak_key),
    .window_hash_key  (window_hash_key),
    .window_owner     (window_owner),
    .window_enable    (window_enable),
    .window_slot      (window_slot),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_slot         (cmd_slot),
    .cmd_data_key     (cmd_data_key),
    .cmd_dec_key      (cmd_dec_key),
    .cmd_tweak_key    (cmd_tweak_key),
    .cmd_hash_key     (cmd_hash_key),
    .cmd_owner        (cmd_owner),
    .cmd_enable       (cmd_enable),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .scrub_done       (scrub_done),
    .cpl_error_valid  (cpl_error_valid),
    .cpl_error_cause  (cpl_error_cause),
    .unexpected_valid (unexpected_valid)
  );

endmodule
