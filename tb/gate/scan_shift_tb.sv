`timescale 1ns/1ps

// Scan shift of a gate-level netlist: every chain at once, one line of
// scan_out a cycle to the log
module scan_shift_tb;

    localparam integer CHAINS = `SCAN_CHAINS;
    localparam integer CYCLES = `SCAN_CYCLES;

    // Shift clock, 100 MHz
    localparam real PERIOD_NS = 10.0;

    reg              clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg [CHAINS-1:0] stimulus [0:CYCLES-1];
    reg [1023:0]     stimulus_file;
    reg [1023:0]     log_file;
    integer          log;
    integer          cycle;

    // Ports of the design under test, written by scripts/scan_shift.py
    `include "scan_shift_dut.svh"

    // scan_in changes at the falling edge and scan_out is sampled 1 ns before
    // the rising edge, so sample k holds the chain's last flop after k - 1
    // edges and a chain of n flops returns bit k at sample k + n.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file)) begin
            $display("scan_shift_tb: +stimulus= and +log= are needed");
            $finish;
        end
        $readmemb(stimulus_file, stimulus);
        log = $fopen(log_file, "w");
        if (log == 0) begin
            $display("scan_shift_tb: cannot write %0s", log_file);
            $finish;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #(PERIOD_NS / 2 - 1.0);
            $fdisplay(log, "%b", scan_out);
            #1.0 clock = 1'b1;
            #(PERIOD_NS / 2) clock = 1'b0;
        end

        $fclose(log);
        $display("scan_shift_tb: %0d cycles done", CYCLES);
        $finish;
    end

endmodule
