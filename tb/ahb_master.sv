`timescale 1ns/1ps

// AHB-Lite master with pipelined address and data phases
module ahb_master (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    output logic        hsel,
    output logic [7:0]  haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

  import store_engine_bench::*;

  ahb_transfer requests[$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  bit          error_started;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
    address_phase = null;
    data_phase = null;
    error_started = 0;
  end

  function automatic void end_data_phase();
    data_phase.rdata = hrdata;
    data_phase.error = hresp;
    data_phase.data_edge = core_cycle;
    if (hresp && !error_started)
      fail($sformatf("AHB ERROR response to %h without its first cycle", data_phase.addr));
    if (!hresp && error_started)
      fail($sformatf("AHB ERROR response to %h dropped hresp in its second cycle", data_phase.addr));
    error_started = 0;
    data_phase.done = 1;
    data_phase = null;
  endfunction

  always @(posedge fab_clk) begin
    if (fab_judged) begin
      if (!fab_rst_n) begin
        if (data_phase != null) begin
          data_phase.aborted = 1;
          data_phase.done = 1;
          data_phase = null;
        end
        error_started = 0;
      end else if (hreadyout) begin
        if (data_phase != null)
          end_data_phase();
        data_phase = address_phase;
        address_phase = null;
        if (data_phase != null) begin
          data_phase.address_edge = core_cycle;
          hwdata <= data_phase.wdata;
        end
      end else if (data_phase != null) begin
        data_phase.waits++;
        if (hresp) begin
          if (error_started)
            fail($sformatf("AHB ERROR response to %h lasted more than two cycles", data_phase.addr));
          error_started = 1;
        end else if (error_started) begin
          fail($sformatf("AHB ERROR response to %h did not end in its second cycle", data_phase.addr));
          error_started = 0;
        end
      end else if (hresp) begin
        fail("AHB hresp high with no transfer in its data phase");
      end

      if (address_phase == null && requests.size() > 0)
        address_phase = requests.pop_front();
      if (address_phase != null) begin
        hsel <= address_phase.select;
        htrans <= address_phase.trans;
        haddr <= address_phase.addr;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end else begin
        hsel <= 0;
        htrans <= 0;
      end
    end
  end

  task automatic run(ahb_transfer transfer);
    requests.push_back(transfer);
    while (!transfer.done)
      @(posedge fab_clk);
  endtask

  // Back-to-back transfers, each address phase overlapping the previous data phase
  task automatic run_pair(ahb_transfer first, ahb_transfer second);
    requests.push_back(first);
    requests.push_back(second);
    while (!second.done)
      @(posedge fab_clk);
  endtask

endmodule
