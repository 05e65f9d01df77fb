`ifndef MEE_APB_SV
`define MEE_APB_SV
module mee_apb (
  input  logic        pclk,
  input  logic        presetn,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import mee_bench_pkg::*;

  // The outputs change a little after the clock edge, as a real master's do.
  // Without the delay a simulator may let the slave's port registers take them
  // at the very edge that drives them.
  localparam realtime DRIVE_DELAY = 0.5;

  int      max_waits = 3000;
  bit      checks_on = 0;
  bit      busy = 0;
  int      reset_cycles = 0;
  realtime last_end = -1.0;
  realtime start_time = 0;
  realtime end_time = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // one APB3 transfer; a transfer that starts where the last one ended follows it without an idle cycle
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit aborted, output int waits);
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    if (last_end != $realtime) begin
      @(posedge pclk);
    end
    while (presetn !== 1'b1) begin
      @(posedge pclk);
    end
    busy = 1;
    start_time = $realtime;
    apb_psel <= #(DRIVE_DELAY) 1'b1;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_pwrite <= #(DRIVE_DELAY) write;
    apb_paddr <= #(DRIVE_DELAY) addr;
    apb_pwdata <= #(DRIVE_DELAY) write ? wdata : 32'($urandom);
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1;
    end else begin
      apb_penable <= #(DRIVE_DELAY) 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if ($isunknown(apb_pready)) begin
          fail($sformatf("apb_pready unknown in a transfer to %h", addr));
        end
        if (apb_pready === 1'b1) begin
          if (waits == 0) begin
            fail($sformatf("apb_pready high in the first access cycle of a transfer to %h", addr));
          end
          rdata = apb_prdata;
          error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
            fail($sformatf("unknown apb_pslverr or apb_prdata at address %h", addr));
          end
          break;
        end
        waits++;
        if (waits > max_waits) begin
          fail($sformatf("APB %s of %h never completed", write ? "write" : "read", addr));
          aborted = 1;
          break;
        end
      end
    end
    // The simulator can hold the process for the delay of a delayed assignment, so the end is stamped first.
    end_time = $realtime;
    apb_psel <= #(DRIVE_DELAY) 1'b0;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_paddr <= #(DRIVE_DELAY) 12'($urandom);
    apb_pwdata <= #(DRIVE_DELAY) 32'($urandom);
    last_end = $realtime;
    busy = 0;
  endtask

  // a key write offered while the APB side is in reset must not be taken
  task automatic offer_in_reset(int edge_count);
    if (edge_count == 2) begin
      apb_psel <= #(DRIVE_DELAY) 1'b1;
      apb_penable <= #(DRIVE_DELAY) 1'b0;
      apb_pwrite <= #(DRIVE_DELAY) 1'b1;
      apb_paddr <= #(DRIVE_DELAY) 12'h010;
      apb_pwdata <= #(DRIVE_DELAY) 32'($urandom);
    end
    if (edge_count == 3) begin
      apb_penable <= #(DRIVE_DELAY) 1'b1;
    end
  endtask

  function automatic void withdraw();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endfunction

  // nothing is taken while the APB side is in reset
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 3 && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b during APB reset", apb_pready));
      end
    end else begin
      reset_cycles = 0;
      if (checks_on && !busy && $isunknown(apb_pready)) begin
        fail("apb_pready unknown while idle");
      end
    end
  end

endmodule
`endif
