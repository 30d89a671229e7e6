`timescale 1ns/1ps

// Four-state check of store_engine's outputs after reset, run in Icarus by
// scripts/reset_x.py
module reset_x_tb;

    localparam real    CORE_PERIOD_NS    = 0.952;
    localparam real    FAB_PERIOD_NS     = 4.0;
    localparam integer CORE_RESET_CYCLES = 64;
    localparam integer FAB_RESET_CYCLES  = 4;
    localparam integer LANES             = 8;

    // Two synchroniser stages, and one cycle by which the core synchronisers
    // of the lanes, trackers and east column may differ
    localparam integer SETTLE_EDGES = 3;

    localparam integer CORE_CHECK_CYCLES = 400;
    localparam integer FAB_CHECK_CYCLES  = 100;
    localparam integer REPORT_LIMIT      = 20;

    // Clocks and resets
    reg core_clk   = 1'b0;
    reg fab_clk    = 1'b0;
    reg core_rst_n = 1'b0;
    reg fab_rst_n  = 1'b0;

    always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
    always #(FAB_PERIOD_NS / 2) fab_clk = !fab_clk;

    // Outputs
    wire [LANES-1:0]        sm_cmd_ready;
    wire [LANES-1:0]        sm_req_valid;
    wire [LANES-1:0][17:0]  sm_req_addr;
    wire [LANES-1:0]        sm_bar_valid;
    wire [LANES-1:0][15:0]  sm_bar_id;
    wire [LANES-1:0]        sm_bar_error;
    wire [LANES-1:0]        l2x_wr_valid;
    wire [LANES-1:0][48:0]  l2x_wr_addr;
    wire [LANES-1:0][255:0] l2x_wr_data;
    wire [LANES-1:0][31:0]  l2x_wr_strb;
    wire [LANES-1:0][8:0]   l2x_wr_tag;
    wire [18:0]             scan_out;
    wire                    ahb_hreadyout;
    wire                    ahb_hresp;
    wire [31:0]             ahb_hrdata;

    // Every input idle and known: no command, no response, no credit, no
    // ack, no AHB-Lite transfer, shared memory ready, functional mode
`define LANE_PORTS(i) \
        .sm``i``_cmd_valid  (1'b0), \
        .sm``i``_cmd_ready  (sm_cmd_ready[i]), \
        .sm``i``_cmd_first  (1'b0), \
        .sm``i``_cmd_last   (1'b0), \
        .sm``i``_cmd_data   (128'd0), \
        .sm``i``_req_valid  (sm_req_valid[i]), \
        .sm``i``_req_ready  (1'b1), \
        .sm``i``_req_addr   (sm_req_addr[i]), \
        .sm``i``_rsp_valid  (1'b0), \
        .sm``i``_rsp_data   (256'd0), \
        .sm``i``_bar_valid  (sm_bar_valid[i]), \
        .sm``i``_bar_id     (sm_bar_id[i]), \
        .sm``i``_bar_error  (sm_bar_error[i]), \
        .l2x``i``_wr_valid  (l2x_wr_valid[i]), \
        .l2x``i``_wr_addr   (l2x_wr_addr[i]), \
        .l2x``i``_wr_data   (l2x_wr_data[i]), \
        .l2x``i``_wr_strb   (l2x_wr_strb[i]), \
        .l2x``i``_wr_tag    (l2x_wr_tag[i]), \
        .l2x``i``_credit    (1'b0), \
        .l2x``i``_ack_valid (1'b0), \
        .l2x``i``_ack_tag   (9'd0),

    store_engine dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (19'd0),
        .scan_out      (scan_out),
        `LANE_PORTS(0)
        `LANE_PORTS(1)
        `LANE_PORTS(2)
        `LANE_PORTS(3)
        `LANE_PORTS(4)
        `LANE_PORTS(5)
        `LANE_PORTS(6)
        `LANE_PORTS(7)
        .ahb_hsel      (1'b0),
        .ahb_haddr     (8'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

`undef LANE_PORTS

    // Lane partition ports, between each lane and the spine
    wire [LANES-1:0]       lane_l2_wr_valid;
    wire [LANES-1:0]       lane_l2_credit;
    wire [LANES-1:0]       lane_trk_total_valid;
    wire [LANES-1:0][47:0] lane_trk_total;
    wire [LANES-1:0]       lane_trk_cpl_valid;
    wire [LANES-1:0][2:0]  lane_trk_cpl_slot;
    wire [LANES-1:0]       lane_cfg_valid;
    wire [LANES-1:0]       lane_cfg_enable;
    wire [LANES-1:0]       lane_err_descriptor;
    wire [LANES-1:0]       lane_err_framing;

`define LANE_SPINE(i) \
    assign lane_l2_wr_valid[i]     = dut.u_lane``i``.l2_wr_valid; \
    assign lane_l2_credit[i]       = dut.u_lane``i``.l2_credit; \
    assign lane_trk_total_valid[i] = dut.u_lane``i``.trk_total_valid; \
    assign lane_trk_total[i]       = {dut.u_lane``i``.trk_total_slot, dut.u_lane``i``.trk_total_bytes}; \
    assign lane_trk_cpl_valid[i]   = dut.u_lane``i``.trk_cpl_valid; \
    assign lane_trk_cpl_slot[i]    = dut.u_lane``i``.trk_cpl_slot; \
    assign lane_cfg_valid[i]       = dut.u_lane``i``.cfg_valid; \
    assign lane_cfg_enable[i]      = dut.u_lane``i``.cfg_enable; \
    assign lane_err_descriptor[i]  = dut.u_lane``i``.err_descriptor; \
    assign lane_err_framing[i]     = dut.u_lane``i``.err_framing;

    `LANE_SPINE(0)
    `LANE_SPINE(1)
    `LANE_SPINE(2)
    `LANE_SPINE(3)
    `LANE_SPINE(4)
    `LANE_SPINE(5)
    `LANE_SPINE(6)
    `LANE_SPINE(7)

`undef LANE_SPINE

    // Reset order: fab_first releases each reset at its own minimum length,
    // core_first holds fab_rst_n four fabric cycles past the core release,
    // together releases both at the core minimum
    reg [8*16-1:0] order;
    realtime core_release_ns;
    realtime fab_release_ns;

    initial begin
        if (!$value$plusargs("order=%s", order))
            order = "fab_first";
        core_release_ns = CORE_RESET_CYCLES * CORE_PERIOD_NS;
        if (order == "fab_first")
            fab_release_ns = FAB_RESET_CYCLES * FAB_PERIOD_NS;
        else if (order == "core_first")
            fab_release_ns = core_release_ns + FAB_RESET_CYCLES * FAB_PERIOD_NS;
        else if (order == "together")
            fab_release_ns = core_release_ns;
        else begin
            $display("RESET_X ERROR unknown order %0s", order);
            $finish;
        end
        $display("RESET_X order %0s: core_rst_n rises at %0.3f ns, fab_rst_n at %0.3f ns",
                 order, core_release_ns, fab_release_ns);
    end

    initial begin
        wait (core_release_ns > 0.0);
        fork
            #(core_release_ns) core_rst_n = 1'b1;
            #(fab_release_ns) fab_rst_n = 1'b1;
        join
    end

    // Check windows, counted in edges of each domain after its release
    integer core_edges = 0;
    integer fab_edges  = 0;
    wire    core_check = core_edges >= SETTLE_EDGES && core_edges < SETTLE_EDGES + CORE_CHECK_CYCLES;
    wire    fab_check  = fab_edges >= SETTLE_EDGES && fab_edges < SETTLE_EDGES + FAB_CHECK_CYCLES;

    always @(posedge core_clk)
        if (core_rst_n)
            core_edges = core_edges + 1;

    always @(posedge fab_clk)
        if (fab_rst_n)
            fab_edges = fab_edges + 1;

    // Bad samples per output
    localparam integer OUTPUTS = 25;
    localparam integer CMD_READY = 0, REQ_VALID = 1, REQ_ADDR = 2, BAR_VALID = 3, BAR_ID = 4,
                       BAR_ERROR = 5, WR_VALID = 6, WR_ADDR = 7, WR_DATA = 8, WR_STRB = 9,
                       WR_TAG = 10, SCAN_OUT = 11, HREADYOUT = 12, HRESP = 13, HRDATA = 14,
                       L2_WR_VALID = 15, L2_CREDIT = 16, TOTAL_VALID = 17, TOTAL = 18,
                       CPL_VALID = 19, CPL_SLOT = 20, CFG_VALID = 21, CFG_ENABLE = 22,
                       ERR_DESCRIPTOR = 23, ERR_FRAMING = 24;

    integer failures = 0;
    integer samples  = 0;
    integer unmeant  = 0;
    integer bad [0:OUTPUTS-1];
    integer index;

    initial
        for (index = 0; index < OUTPUTS; index = index + 1)
            bad[index] = 0;

    function [8*32-1:0] output_name(input integer code);
        case (code)
            CMD_READY: output_name = "sm_cmd_ready";
            REQ_VALID: output_name = "sm_req_valid";
            REQ_ADDR:  output_name = "sm_req_addr";
            BAR_VALID: output_name = "sm_bar_valid";
            BAR_ID:    output_name = "sm_bar_id";
            BAR_ERROR: output_name = "sm_bar_error";
            WR_VALID:  output_name = "l2x_wr_valid";
            WR_ADDR:   output_name = "l2x_wr_addr";
            WR_DATA:   output_name = "l2x_wr_data";
            WR_STRB:   output_name = "l2x_wr_strb";
            WR_TAG:    output_name = "l2x_wr_tag";
            SCAN_OUT:  output_name = "scan_out";
            HREADYOUT: output_name = "ahb_hreadyout";
            HRESP:     output_name = "ahb_hresp";
            HRDATA:    output_name = "ahb_hrdata";
            L2_WR_VALID:    output_name = "lane.l2_wr_valid";
            L2_CREDIT:      output_name = "lane.l2_credit";
            TOTAL_VALID:    output_name = "lane.trk_total_valid";
            TOTAL:          output_name = "lane.trk_total_slot_bytes";
            CPL_VALID:      output_name = "lane.trk_cpl_valid";
            CPL_SLOT:       output_name = "lane.trk_cpl_slot";
            CFG_VALID:      output_name = "lane.cfg_valid";
            CFG_ENABLE:     output_name = "lane.cfg_enable";
            ERR_DESCRIPTOR: output_name = "lane.err_descriptor";
            default:        output_name = "lane.err_framing";
        endcase
    endfunction

    function [255:0] byte_mask(input [31:0] strobe);
        integer b;
        for (b = 0; b < 32; b = b + 1)
            byte_mask[8*b +: 8] = {8{strobe[b]}};
    endfunction

    task automatic fault(input integer code, input integer lane, input [8*12-1:0] what);
        begin
            failures = failures + 1;
            bad[code] = bad[code] + 1;
            if (failures <= REPORT_LIMIT)
                $display("RESET_X %0s %0s lane %0d at %0.3f ns", what, output_name(code), lane, $realtime);
        end
    endtask

    // Sampled mid-cycle, when every register output has settled
    integer lane;

    always @(negedge core_clk) begin
        // The handshake and valid outputs must be low while core_rst_n is low
        if (!core_rst_n) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (sm_cmd_ready[lane] !== 1'b0) fault(CMD_READY, lane, "not low");
                if (sm_req_valid[lane] !== 1'b0) fault(REQ_VALID, lane, "not low");
                if (sm_bar_valid[lane] !== 1'b0) fault(BAR_VALID, lane, "not low");
                if (l2x_wr_valid[lane] !== 1'b0) fault(WR_VALID, lane, "not low");
            end
        end

        if (core_check) begin
            samples = samples + 1;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                // Control outputs
                if ((^sm_cmd_ready[lane]) === 1'bx) fault(CMD_READY, lane, "unknown");
                if ((^sm_req_valid[lane]) === 1'bx) fault(REQ_VALID, lane, "unknown");
                if ((^sm_bar_valid[lane]) === 1'bx) fault(BAR_VALID, lane, "unknown");
                if ((^l2x_wr_valid[lane]) === 1'bx) fault(WR_VALID, lane, "unknown");

                // Data outputs carry no meaning while their valid is low, and
                // a write byte none while its strobe is low.
                if (sm_bar_valid[lane] === 1'b1) begin
                    if ((^sm_bar_id[lane]) === 1'bx) fault(BAR_ID, lane, "unknown");
                    if ((^sm_bar_error[lane]) === 1'bx) fault(BAR_ERROR, lane, "unknown");
                end else if ((^{sm_bar_id[lane], sm_bar_error[lane]}) === 1'bx) begin
                    unmeant = unmeant + 1;
                end
                if (sm_req_valid[lane] === 1'b1) begin
                    if ((^sm_req_addr[lane]) === 1'bx) fault(REQ_ADDR, lane, "unknown");
                end else if ((^sm_req_addr[lane]) === 1'bx) begin
                    unmeant = unmeant + 1;
                end
                if (l2x_wr_valid[lane] === 1'b1) begin
                    if ((^l2x_wr_addr[lane]) === 1'bx) fault(WR_ADDR, lane, "unknown");
                    if ((^l2x_wr_strb[lane]) === 1'bx) fault(WR_STRB, lane, "unknown");
                    if ((^l2x_wr_tag[lane]) === 1'bx) fault(WR_TAG, lane, "unknown");
                    if ((^(l2x_wr_data[lane] & byte_mask(l2x_wr_strb[lane]))) === 1'bx) fault(WR_DATA, lane, "unknown");
                end else if ((^{l2x_wr_addr[lane], l2x_wr_data[lane], l2x_wr_strb[lane], l2x_wr_tag[lane]}) === 1'bx) begin
                    unmeant = unmeant + 1;
                end
            end

            // Partition ports. As at the engine, the lane's write bus carries
            // no meaning while l2_wr_valid is low, and no write is issued here.
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if ((^lane_l2_wr_valid[lane]) === 1'bx) fault(L2_WR_VALID, lane, "unknown");
                if ((^lane_l2_credit[lane]) === 1'bx) fault(L2_CREDIT, lane, "unknown");
                if ((^lane_trk_total_valid[lane]) === 1'bx) fault(TOTAL_VALID, lane, "unknown");
                if (lane_trk_total_valid[lane] === 1'b1 && (^lane_trk_total[lane]) === 1'bx)
                    fault(TOTAL, lane, "unknown");
                if ((^lane_trk_cpl_valid[lane]) === 1'bx) fault(CPL_VALID, lane, "unknown");
                if (lane_trk_cpl_valid[lane] === 1'b1 && (^lane_trk_cpl_slot[lane]) === 1'bx)
                    fault(CPL_SLOT, lane, "unknown");
                if ((^lane_cfg_valid[lane]) === 1'bx) fault(CFG_VALID, lane, "unknown");
                if ((^lane_cfg_enable[lane]) === 1'bx) fault(CFG_ENABLE, lane, "unknown");
                if ((^lane_err_descriptor[lane]) === 1'bx) fault(ERR_DESCRIPTOR, lane, "unknown");
                if ((^lane_err_framing[lane]) === 1'bx) fault(ERR_FRAMING, lane, "unknown");
            end

            // Scan outputs are low in functional mode
            if (scan_out !== 19'd0)
                fault(SCAN_OUT, 0, ((^scan_out) === 1'bx) ? "unknown" : "not low");
        end
    end

    always @(negedge fab_clk) begin
        if (!fab_rst_n && ahb_hreadyout !== 1'b0)
            fault(HREADYOUT, 0, "not low");

        if (fab_check) begin
            if ((^ahb_hreadyout) === 1'bx) fault(HREADYOUT, 0, "unknown");
            if ((^ahb_hresp) === 1'bx) fault(HRESP, 0, "unknown");
            if ((^ahb_hrdata) === 1'bx) fault(HRDATA, 0, "unknown");
        end
    end

    // First cycle with every lane ready, once the configuration has arrived
    integer ready_edge = -1;

    always @(negedge core_clk)
        if (core_rst_n && ready_edge < 0 && sm_cmd_ready === {LANES{1'b1}})
            ready_edge = core_edges;

    // End of both windows
    initial begin
        wait (core_edges >= SETTLE_EDGES + CORE_CHECK_CYCLES && fab_edges >= SETTLE_EDGES + FAB_CHECK_CYCLES);
        $display("RESET_X checked %0d core cycles and %0d fabric cycles after the release",
                 CORE_CHECK_CYCLES, FAB_CHECK_CYCLES);
        if (ready_edge < 0)
            $display("RESET_X sm_cmd_ready never high in every lane");
        else
            $display("RESET_X sm_cmd_ready high in every lane %0d core edges after the release", ready_edge);
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (bad[index] != 0)
                $display("RESET_X bad samples of %0s: %0d", output_name(index), bad[index]);
        $display("RESET_X unknown data with its valid low, allowed: %0d of %0d bus samples",
                 unmeant, samples * LANES * 3);
        if (failures == 0)
            $display("RESET_X PASS order %0s", order);
        else
            $display("RESET_X FAIL order %0s: %0d bad samples", order, failures);
        $finish;
    end

    // Watchdog
    initial begin
        #(5000.0);
        $display("RESET_X FAIL order %0s: watchdog at 5 us", order);
        $finish;
    end

endmodule
