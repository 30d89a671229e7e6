// Store engine top level: eight store_lane partitions around the spine, which
// holds the L2 retiming, the completion trackers, the AHB-Lite registers and
// the crossings between fab_clk and core_clk.

// Both levels take TRACKED_OPS from STORE_TRACKED_OPS, which a build at another
// size defines. The lanes are hardened blocks, so they are instantiated without
// a parameter override, and a top overridden alone stops at elaboration.
`ifndef STORE_TRACKED_OPS
`define STORE_TRACKED_OPS 3
`endif

module store_engine #(
    parameter TRACKED_OPS = `STORE_TRACKED_OPS
) (
    // Clocks, resets and test
    input  wire           core_clk,
    input  wire           fab_clk,
    input  wire           core_rst_n,
    input  wire           fab_rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [18:0]    scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [18:0]    scan_out,

    // Lane 0
    input  wire           sm0_cmd_valid,
    output wire           sm0_cmd_ready,
    input  wire           sm0_cmd_first,
    input  wire           sm0_cmd_last,
    input  wire [127:0]   sm0_cmd_data,
    output wire           sm0_req_valid,
    input  wire           sm0_req_ready,
    output wire [17:0]    sm0_req_addr,
    input  wire           sm0_rsp_valid,
    input  wire [255:0]   sm0_rsp_data,
    output wire           sm0_bar_valid,
    output wire [15:0]    sm0_bar_id,
    output wire           sm0_bar_error,
    output wire           l2x0_wr_valid,
    output wire [48:0]    l2x0_wr_addr,
    output wire [255:0]   l2x0_wr_data,
    output wire [31:0]    l2x0_wr_strb,
    output wire [8:0]     l2x0_wr_tag,
    input  wire           l2x0_credit,
    input  wire           l2x0_ack_valid,
    input  wire [8:0]     l2x0_ack_tag,

    // Lane 1
    input  wire           sm1_cmd_valid,
    output wire           sm1_cmd_ready,
    input  wire           sm1_cmd_first,
    input  wire           sm1_cmd_last,
    input  wire [127:0]   sm1_cmd_data,
    output wire           sm1_req_valid,
    input  wire           sm1_req_ready,
    output wire [17:0]    sm1_req_addr,
    input  wire           sm1_rsp_valid,
    input  wire [255:0]   sm1_rsp_data,
    output wire           sm1_bar_valid,
    output wire [15:0]    sm1_bar_id,
    output wire           sm1_bar_error,
    output wire           l2x1_wr_valid,
    output wire [48:0]    l2x1_wr_addr,
    output wire [255:0]   l2x1_wr_data,
    output wire [31:0]    l2x1_wr_strb,
    output wire [8:0]     l2x1_wr_tag,
    input  wire           l2x1_credit,
    input  wire           l2x1_ack_valid,
    input  wire [8:0]     l2x1_ack_tag,

    // Lane 2
    input  wire           sm2_cmd_valid,
    output wire           sm2_cmd_ready,
    input  wire           sm2_cmd_first,
    input  wire           sm2_cmd_last,
    input  wire [127:0]   sm2_cmd_data,
    output wire           sm2_req_valid,
    input  wire           sm2_req_ready,
    output wire [17:0]    sm2_req_addr,
    input  wire           sm2_rsp_valid,
    input  wire [255:0]   sm2_rsp_data,
    output wire           sm2_bar_valid,
    output wire [15:0]    sm2_bar_id,
    output wire           sm2_bar_error,
    output wire           l2x2_wr_valid,
    output wire [48:0]    l2x2_wr_addr,
    output wire [255:0]   l2x2_wr_data,
    output wire [31:0]    l2x2_wr_strb,
    output wire [8:0]     l2x2_wr_tag,
    input  wire           l2x2_credit,
    input  wire           l2x2_ack_valid,
    input  wire [8:0]     l2x2_ack_tag,

    // Lane 3
    input  wire           sm3_cmd_valid,
    output wire           sm3_cmd_ready,
    input  wire           sm3_cmd_first,
    input  wire           sm3_cmd_last,
    input  wire [127:0]   sm3_cmd_data,
    output wire           sm3_req_valid,
    input  wire           sm3_req_ready,
    output wire [17:0]    sm3_req_addr,
    input  wire           sm3_rsp_valid,
    input  wire [255:0]   sm3_rsp_data,
    output wire           sm3_bar_valid,
    output wire [15:0]    sm3_bar_id,
    output wire           sm3_bar_error,
    output wire           l2x3_wr_valid,
    output wire [48:0]    l2x3_wr_addr,
    output wire [255:0]   l2x3_wr_data,
    output wire [31:0]    l2x3_wr_strb,
    output wire [8:0]     l2x3_wr_tag,
    input  wire           l2x3_credit,
    input  wire           l2x3_ack_valid,
    input  wire [8:0]     l2x3_ack_tag,

    // Lane 4
    input  wire           sm4_cmd_valid,
    output wire           sm4_cmd_ready,
    input  wire           sm4_cmd_first,
    input  wire           sm4_cmd_last,
    input  wire [127:0]   sm4_cmd_data,
    output wire           sm4_req_valid,
    input  wire           sm4_req_ready,
    output wire [17:0]    sm4_req_addr,
    input  wire           sm4_rsp_valid,
    input  wire [255:0]   sm4_rsp_data,
    output wire           sm4_bar_valid,
    output wire [15:0]    sm4_bar_id,
    output wire           sm4_bar_error,
    output wire           l2x4_wr_valid,
    output wire [48:0]    l2x4_wr_addr,
    output wire [255:0]   l2x4_wr_data,
    output wire [31:0]    l2x4_wr_strb,
    output wire [8:0]     l2x4_wr_tag,
    input  wire           l2x4_credit,
    input  wire           l2x4_ack_valid,
    input  wire [8:0]     l2x4_ack_tag,

    // Lane 5
    input  wire           sm5_cmd_valid,
    output wire           sm5_cmd_ready,
    input  wire           sm5_cmd_first,
    input  wire           sm5_cmd_last,
    input  wire [127:0]   sm5_cmd_data,
    output wire           sm5_req_valid,
    input  wire           sm5_req_ready,
    output wire [17:0]    sm5_req_addr,
    input  wire           sm5_rsp_valid,
    input  wire [255:0]   sm5_rsp_data,
    output wire           sm5_bar_valid,
    output wire [15:0]    sm5_bar_id,
    output wire           sm5_bar_error,
    output wire           l2x5_wr_valid,
    output wire [48:0]    l2x5_wr_addr,
    output wire [255:0]   l2x5_wr_data,
    output wire [31:0]    l2x5_wr_strb,
    output wire [8:0]     l2x5_wr_tag,
    input  wire           l2x5_credit,
    input  wire           l2x5_ack_valid,
    input  wire [8:0]     l2x5_ack_tag,

    // Lane 6
    input  wire           sm6_cmd_valid,
    output wire           sm6_cmd_ready,
    input  wire           sm6_cmd_first,
    input  wire           sm6_cmd_last,
    input  wire [127:0]   sm6_cmd_data,
    output wire           sm6_req_valid,
    input  wire           sm6_req_ready,
    output wire [17:0]    sm6_req_addr,
    input  wire           sm6_rsp_valid,
    input  wire [255:0]   sm6_rsp_data,
    output wire           sm6_bar_valid,
    output wire [15:0]    sm6_bar_id,
    output wire           sm6_bar_error,
    output wire           l2x6_wr_valid,
    output wire [48:0]    l2x6_wr_addr,
    output wire [255:0]   l2x6_wr_data,
    output wire [31:0]    l2x6_wr_strb,
    output wire [8:0]     l2x6_wr_tag,
    input  wire           l2x6_credit,
    input  wire           l2x6_ack_valid,
    input  wire [8:0]     l2x6_ack_tag,

    // Lane 7
    input  wire           sm7_cmd_valid,
    output wire           sm7_cmd_ready,
    input  wire           sm7_cmd_first,
    input  wire           sm7_cmd_last,
    input  wire [127:0]   sm7_cmd_data,
    output wire           sm7_req_valid,
    input  wire           sm7_req_ready,
    output wire [17:0]    sm7_req_addr,
    input  wire           sm7_rsp_valid,
    input  wire [255:0]   sm7_rsp_data,
    output wire           sm7_bar_valid,
    output wire [15:0]    sm7_bar_id,
    output wire           sm7_bar_error,
    output wire           l2x7_wr_valid,
    output wire [48:0]    l2x7_wr_addr,
    output wire [255:0]   l2x7_wr_data,
    output wire [31:0]    l2x7_wr_strb,
    output wire [8:0]     l2x7_wr_tag,
    input  wire           l2x7_credit,
    input  wire           l2x7_ack_valid,
    input  wire [8:0]     l2x7_ack_tag,

    // AHB-Lite
    input  wire           ahb_hsel,
    input  wire [7:0]     ahb_haddr,
    input  wire [1:0]     ahb_htrans,
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [31:0]    ahb_hwdata,
    input  wire           ahb_hready,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp,
    output wire [31:0]    ahb_hrdata
);

    if (TRACKED_OPS != `STORE_TRACKED_OPS) begin : g_size_check
        $error("store_engine: set TRACKED_OPS through STORE_TRACKED_OPS, so that the lanes take it too");
    end

    wire           core_reset_n;
    wire           fab_reset_n;
    wire           core_reset_fab_n;
    wire           fab_reset_core_n;
    wire           core_running_fab;
    wire           core_in_reset;
    wire           cfg_valid;
    wire [7:0]     cfg_enable;
    wire [7:0]     err_descriptor;
    wire [7:0]     err_framing;
    wire [7:0]     lane_enable;
    wire           lane_enable_write;
    wire           config_pending;
    wire [15:0]    error_set;

    wire           lane0_l2_wr_valid;
    wire [48:0]    lane0_l2_wr_addr;
    wire [255:0]   lane0_l2_wr_data;
    wire [31:0]    lane0_l2_wr_strb;
    wire [8:0]     lane0_l2_wr_tag;
    wire           lane0_l2_credit;
    wire           lane0_ack_valid;
    wire [8:0]     lane0_ack_tag;
    wire           lane0_trk_total_valid;
    wire [2:0]     lane0_trk_total_slot;
    wire [44:0]    lane0_trk_total_bytes;
    wire           lane0_trk_cpl_valid;
    wire [2:0]     lane0_trk_cpl_slot;

    wire           lane1_l2_wr_valid;
    wire [48:0]    lane1_l2_wr_addr;
    wire [255:0]   lane1_l2_wr_data;
    wire [31:0]    lane1_l2_wr_strb;
    wire [8:0]     lane1_l2_wr_tag;
    wire           lane1_l2_credit;
    wire           lane1_ack_valid;
    wire [8:0]     lane1_ack_tag;
    wire           lane1_trk_total_valid;
    wire [2:0]     lane1_trk_total_slot;
    wire [44:0]    lane1_trk_total_bytes;
    wire           lane1_trk_cpl_valid;
    wire [2:0]     lane1_trk_cpl_slot;

    wire           lane2_l2_wr_valid;
    wire [48:0]    lane2_l2_wr_addr;
    wire [255:0]   lane2_l2_wr_data;
    wire [31:0]    lane2_l2_wr_strb;
    wire [8:0]     lane2_l2_wr_tag;
    wire           lane2_l2_credit;
    wire           lane2_ack_valid;
    wire [8:0]     lane2_ack_tag;
    wire           lane2_trk_total_valid;
    wire [2:0]     lane2_trk_total_slot;
    wire [44:0]    lane2_trk_total_bytes;
    wire           lane2_trk_cpl_valid;
    wire [2:0]     lane2_trk_cpl_slot;

    wire           lane3_l2_wr_valid;
    wire [48:0]    lane3_l2_wr_addr;
    wire [255:0]   lane3_l2_wr_data;
    wire [31:0]    lane3_l2_wr_strb;
    wire [8:0]     lane3_l2_wr_tag;
    wire           lane3_l2_credit;
    wire           lane3_ack_valid;
    wire [8:0]     lane3_ack_tag;
    wire           lane3_trk_total_valid;
    wire [2:0]     lane3_trk_total_slot;
    wire [44:0]    lane3_trk_total_bytes;
    wire           lane3_trk_cpl_valid;
    wire [2:0]     lane3_trk_cpl_slot;

    wire           lane4_l2_wr_valid;
    wire [48:0]    lane4_l2_wr_addr;
    wire [255:0]   lane4_l2_wr_data;
    wire [31:0]    lane4_l2_wr_strb;
    wire [8:0]     lane4_l2_wr_tag;
    wire           lane4_l2_credit;
    wire           lane4_ack_valid;
    wire [8:0]     lane4_ack_tag;
    wire           lane4_trk_total_valid;
    wire [2:0]     lane4_trk_total_slot;
    wire [44:0]    lane4_trk_total_bytes;
    wire           lane4_trk_cpl_valid;
    wire [2:0]     lane4_trk_cpl_slot;

    wire           lane5_l2_wr_valid;
    wire [48:0]    lane5_l2_wr_addr;
    wire [255:0]   lane5_l2_wr_data;
    wire [31:0]    lane5_l2_wr_strb;
    wire [8:0]     lane5_l2_wr_tag;
    wire           lane5_l2_credit;
    wire           lane5_ack_valid;
    wire [8:0]     lane5_ack_tag;
    wire           lane5_trk_total_valid;
    wire [2:0]     lane5_trk_total_slot;
    wire [44:0]    lane5_trk_total_bytes;
    wire           lane5_trk_cpl_valid;
    wire [2:0]     lane5_trk_cpl_slot;

    wire           lane6_l2_wr_valid;
    wire [48:0]    lane6_l2_wr_addr;
    wire [255:0]   lane6_l2_wr_data;
    wire [31:0]    lane6_l2_wr_strb;
    wire [8:0]     lane6_l2_wr_tag;
    wire           lane6_l2_credit;
    wire           lane6_ack_valid;
    wire [8:0]     lane6_ack_tag;
    wire           lane6_trk_total_valid;
    wire [2:0]     lane6_trk_total_slot;
    wire [44:0]    lane6_trk_total_bytes;
    wire           lane6_trk_cpl_valid;
    wire [2:0]     lane6_trk_cpl_slot;

    wire           lane7_l2_wr_valid;
    wire [48:0]    lane7_l2_wr_addr;
    wire [255:0]   lane7_l2_wr_data;
    wire [31:0]    lane7_l2_wr_strb;
    wire [8:0]     lane7_l2_wr_tag;
    wire           lane7_l2_credit;
    wire           lane7_ack_valid;
    wire [8:0]     lane7_ack_tag;
    wire           lane7_trk_total_valid;
    wire [2:0]     lane7_trk_total_slot;
    wire [44:0]    lane7_trk_total_bytes;
    wire           lane7_trk_cpl_valid;
    wire [2:0]     lane7_trk_cpl_slot;

    // Reset synchronisers
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_n)
    );

    // Each domain's reset, seen from the other domain's crossing flops
    reset_sync u_core_reset_fab_sync (
        .clk       (fab_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_fab_n)
    );

    reset_sync u_fab_reset_core_sync (
        .clk       (core_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_core_n)
    );

    // Chains 16 to 18 belong to the top and are stitched after synthesis
    assign scan_out[18:16] = 3'b000;

    // Lane 0
    store_lane u_lane0 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .sm_cmd_valid    (sm0_cmd_valid),
        .sm_cmd_ready    (sm0_cmd_ready),
        .sm_cmd_first    (sm0_cmd_first),
        .sm_cmd_last     (sm0_cmd_last),
        .sm_cmd_data     (sm0_cmd_data),
        .sm_req_valid    (sm0_req_valid),
        .sm_req_ready    (sm0_req_ready),
        .sm_req_addr     (sm0_req_addr),
        .sm_rsp_valid    (sm0_rsp_valid),
        .sm_rsp_data     (sm0_rsp_data),
        .sm_bar_valid    (sm0_bar_valid),
        .sm_bar_id       (sm0_bar_id),
        .sm_bar_error    (sm0_bar_error),
        .l2_wr_valid     (lane0_l2_wr_valid),
        .l2_wr_addr      (lane0_l2_wr_addr),
        .l2_wr_data      (lane0_l2_wr_data),
        .l2_wr_strb      (lane0_l2_wr_strb),
        .l2_wr_tag       (lane0_l2_wr_tag),
        .l2_credit       (lane0_l2_credit),
        .trk_total_valid (lane0_trk_total_valid),
        .trk_total_slot  (lane0_trk_total_slot),
        .trk_total_bytes (lane0_trk_total_bytes),
        .trk_cpl_valid   (lane0_trk_cpl_valid),
        .trk_cpl_slot    (lane0_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[0]),
        .err_descriptor  (err_descriptor[0]),
        .err_framing     (err_framing[0])
    );

    engine_l2_retime u_l2_retime0 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane0_l2_wr_valid),
        .lane_wr_addr  (lane0_l2_wr_addr),
        .lane_wr_data  (lane0_l2_wr_data),
        .lane_wr_strb  (lane0_l2_wr_strb),
        .lane_wr_tag   (lane0_l2_wr_tag),
        .lane_credit   (lane0_l2_credit),
        .l2x_wr_valid  (l2x0_wr_valid),
        .l2x_wr_addr   (l2x0_wr_addr),
        .l2x_wr_data   (l2x0_wr_data),
        .l2x_wr_strb   (l2x0_wr_strb),
        .l2x_wr_tag    (l2x0_wr_tag),
        .l2x_credit    (l2x0_credit),
        .l2x_ack_valid (l2x0_ack_valid),
        .l2x_ack_tag   (l2x0_ack_tag),
        .ack_valid     (lane0_ack_valid),
        .ack_tag       (lane0_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker0 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane0_ack_valid),
        .ack_tag     (lane0_ack_tag),
        .total_valid (lane0_trk_total_valid),
        .total_slot  (lane0_trk_total_slot),
        .total_bytes (lane0_trk_total_bytes),
        .cpl_valid   (lane0_trk_cpl_valid),
        .cpl_slot    (lane0_trk_cpl_slot)
    );

    // Lane 1
    store_lane u_lane1 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .sm_cmd_valid    (sm1_cmd_valid),
        .sm_cmd_ready    (sm1_cmd_ready),
        .sm_cmd_first    (sm1_cmd_first),
        .sm_cmd_last     (sm1_cmd_last),
        .sm_cmd_data     (sm1_cmd_data),
        .sm_req_valid    (sm1_req_valid),
        .sm_req_ready    (sm1_req_ready),
        .sm_req_addr     (sm1_req_addr),
        .sm_rsp_valid    (sm1_rsp_valid),
        .sm_rsp_data     (sm1_rsp_data),
        .sm_bar_valid    (sm1_bar_valid),
        .sm_bar_id       (sm1_bar_id),
        .sm_bar_error    (sm1_bar_error),
        .l2_wr_valid     (lane1_l2_wr_valid),
        .l2_wr_addr      (lane1_l2_wr_addr),
        .l2_wr_data      (lane1_l2_wr_data),
        .l2_wr_strb      (lane1_l2_wr_strb),
        .l2_wr_tag       (lane1_l2_wr_tag),
        .l2_credit       (lane1_l2_credit),
        .trk_total_valid (lane1_trk_total_valid),
        .trk_total_slot  (lane1_trk_total_slot),
        .trk_total_bytes (lane1_trk_total_bytes),
        .trk_cpl_valid   (lane1_trk_cpl_valid),
        .trk_cpl_slot    (lane1_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[1]),
        .err_descriptor  (err_descriptor[1]),
        .err_framing     (err_framing[1])
    );

    engine_l2_retime u_l2_retime1 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane1_l2_wr_valid),
        .lane_wr_addr  (lane1_l2_wr_addr),
        .lane_wr_data  (lane1_l2_wr_data),
        .lane_wr_strb  (lane1_l2_wr_strb),
        .lane_wr_tag   (lane1_l2_wr_tag),
        .lane_credit   (lane1_l2_credit),
        .l2x_wr_valid  (l2x1_wr_valid),
        .l2x_wr_addr   (l2x1_wr_addr),
        .l2x_wr_data   (l2x1_wr_data),
        .l2x_wr_strb   (l2x1_wr_strb),
        .l2x_wr_tag    (l2x1_wr_tag),
        .l2x_credit    (l2x1_credit),
        .l2x_ack_valid (l2x1_ack_valid),
        .l2x_ack_tag   (l2x1_ack_tag),
        .ack_valid     (lane1_ack_valid),
        .ack_tag       (lane1_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker1 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane1_ack_valid),
        .ack_tag     (lane1_ack_tag),
        .total_valid (lane1_trk_total_valid),
        .total_slot  (lane1_trk_total_slot),
        .total_bytes (lane1_trk_total_bytes),
        .cpl_valid   (lane1_trk_cpl_valid),
        .cpl_slot    (lane1_trk_cpl_slot)
    );

    // Lane 2
    store_lane u_lane2 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .sm_cmd_valid    (sm2_cmd_valid),
        .sm_cmd_ready    (sm2_cmd_ready),
        .sm_cmd_first    (sm2_cmd_first),
        .sm_cmd_last     (sm2_cmd_last),
        .sm_cmd_data     (sm2_cmd_data),
        .sm_req_valid    (sm2_req_valid),
        .sm_req_ready    (sm2_req_ready),
        .sm_req_addr     (sm2_req_addr),
        .sm_rsp_valid    (sm2_rsp_valid),
        .sm_rsp_data     (sm2_rsp_data),
        .sm_bar_valid    (sm2_bar_valid),
        .sm_bar_id       (sm2_bar_id),
        .sm_bar_error    (sm2_bar_error),
        .l2_wr_valid     (lane2_l2_wr_valid),
        .l2_wr_addr      (lane2_l2_wr_addr),
        .l2_wr_data      (lane2_l2_wr_data),
        .l2_wr_strb      (lane2_l2_wr_strb),
        .l2_wr_tag       (lane2_l2_wr_tag),
        .l2_credit       (lane2_l2_credit),
        .trk_total_valid (lane2_trk_total_valid),
        .trk_total_slot  (lane2_trk_total_slot),
        .trk_total_bytes (lane2_trk_total_bytes),
        .trk_cpl_valid   (lane2_trk_cpl_valid),
        .trk_cpl_slot    (lane2_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[2]),
        .err_descriptor  (err_descriptor[2]),
        .err_framing     (err_framing[2])
    );

    engine_l2_retime u_l2_retime2 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane2_l2_wr_valid),
        .lane_wr_addr  (lane2_l2_wr_addr),
        .lane_wr_data  (lane2_l2_wr_data),
        .lane_wr_strb  (lane2_l2_wr_strb),
        .lane_wr_tag   (lane2_l2_wr_tag),
        .lane_credit   (lane2_l2_credit),
        .l2x_wr_valid  (l2x2_wr_valid),
        .l2x_wr_addr   (l2x2_wr_addr),
        .l2x_wr_data   (l2x2_wr_data),
        .l2x_wr_strb   (l2x2_wr_strb),
        .l2x_wr_tag    (l2x2_wr_tag),
        .l2x_credit    (l2x2_credit),
        .l2x_ack_valid (l2x2_ack_valid),
        .l2x_ack_tag   (l2x2_ack_tag),
        .ack_valid     (lane2_ack_valid),
        .ack_tag       (lane2_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker2 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane2_ack_valid),
        .ack_tag     (lane2_ack_tag),
        .total_valid (lane2_trk_total_valid),
        .total_slot  (lane2_trk_total_slot),
        .total_bytes (lane2_trk_total_bytes),
        .cpl_valid   (lane2_trk_cpl_valid),
        .cpl_slot    (lane2_trk_cpl_slot)
    );

    // Lane 3
    store_lane u_lane3 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .sm_cmd_valid    (sm3_cmd_valid),
        .sm_cmd_ready    (sm3_cmd_ready),
        .sm_cmd_first    (sm3_cmd_first),
        .sm_cmd_last     (sm3_cmd_last),
        .sm_cmd_data     (sm3_cmd_data),
        .sm_req_valid    (sm3_req_valid),
        .sm_req_ready    (sm3_req_ready),
        .sm_req_addr     (sm3_req_addr),
        .sm_rsp_valid    (sm3_rsp_valid),
        .sm_rsp_data     (sm3_rsp_data),
        .sm_bar_valid    (sm3_bar_valid),
        .sm_bar_id       (sm3_bar_id),
        .sm_bar_error    (sm3_bar_error),
        .l2_wr_valid     (lane3_l2_wr_valid),
        .l2_wr_addr      (lane3_l2_wr_addr),
        .l2_wr_data      (lane3_l2_wr_data),
        .l2_wr_strb      (lane3_l2_wr_strb),
        .l2_wr_tag       (lane3_l2_wr_tag),
        .l2_credit       (lane3_l2_credit),
        .trk_total_valid (lane3_trk_total_valid),
        .trk_total_slot  (lane3_trk_total_slot),
        .trk_total_bytes (lane3_trk_total_bytes),
        .trk_cpl_valid   (lane3_trk_cpl_valid),
        .trk_cpl_slot    (lane3_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[3]),
        .err_descriptor  (err_descriptor[3]),
        .err_framing     (err_framing[3])
    );

    engine_l2_retime u_l2_retime3 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane3_l2_wr_valid),
        .lane_wr_addr  (lane3_l2_wr_addr),
        .lane_wr_data  (lane3_l2_wr_data),
        .lane_wr_strb  (lane3_l2_wr_strb),
        .lane_wr_tag   (lane3_l2_wr_tag),
        .lane_credit   (lane3_l2_credit),
        .l2x_wr_valid  (l2x3_wr_valid),
        .l2x_wr_addr   (l2x3_wr_addr),
        .l2x_wr_data   (l2x3_wr_data),
        .l2x_wr_strb   (l2x3_wr_strb),
        .l2x_wr_tag    (l2x3_wr_tag),
        .l2x_credit    (l2x3_credit),
        .l2x_ack_valid (l2x3_ack_valid),
        .l2x_ack_tag   (l2x3_ack_tag),
        .ack_valid     (lane3_ack_valid),
        .ack_tag       (lane3_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker3 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane3_ack_valid),
        .ack_tag     (lane3_ack_tag),
        .total_valid (lane3_trk_total_valid),
        .total_slot  (lane3_trk_total_slot),
        .total_bytes (lane3_trk_total_bytes),
        .cpl_valid   (lane3_trk_cpl_valid),
        .cpl_slot    (lane3_trk_cpl_slot)
    );

    // Lane 4
    store_lane u_lane4 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .sm_cmd_valid    (sm4_cmd_valid),
        .sm_cmd_ready    (sm4_cmd_ready),
        .sm_cmd_first    (sm4_cmd_first),
        .sm_cmd_last     (sm4_cmd_last),
        .sm_cmd_data     (sm4_cmd_data),
        .sm_req_valid    (sm4_req_valid),
        .sm_req_ready    (sm4_req_ready),
        .sm_req_addr     (sm4_req_addr),
        .sm_rsp_valid    (sm4_rsp_valid),
        .sm_rsp_data     (sm4_rsp_data),
        .sm_bar_valid    (sm4_bar_valid),
        .sm_bar_id       (sm4_bar_id),
        .sm_bar_error    (sm4_bar_error),
        .l2_wr_valid     (lane4_l2_wr_valid),
        .l2_wr_addr      (lane4_l2_wr_addr),
        .l2_wr_data      (lane4_l2_wr_data),
        .l2_wr_strb      (lane4_l2_wr_strb),
        .l2_wr_tag       (lane4_l2_wr_tag),
        .l2_credit       (lane4_l2_credit),
        .trk_total_valid (lane4_trk_total_valid),
        .trk_total_slot  (lane4_trk_total_slot),
        .trk_total_bytes (lane4_trk_total_bytes),
        .trk_cpl_valid   (lane4_trk_cpl_valid),
        .trk_cpl_slot    (lane4_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[4]),
        .err_descriptor  (err_descriptor[4]),
        .err_framing     (err_framing[4])
    );

    engine_l2_retime u_l2_retime4 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane4_l2_wr_valid),
        .lane_wr_addr  (lane4_l2_wr_addr),
        .lane_wr_data  (lane4_l2_wr_data),
        .lane_wr_strb  (lane4_l2_wr_strb),
        .lane_wr_tag   (lane4_l2_wr_tag),
        .lane_credit   (lane4_l2_credit),
        .l2x_wr_valid  (l2x4_wr_valid),
        .l2x_wr_addr   (l2x4_wr_addr),
        .l2x_wr_data   (l2x4_wr_data),
        .l2x_wr_strb   (l2x4_wr_strb),
        .l2x_wr_tag    (l2x4_wr_tag),
        .l2x_credit    (l2x4_credit),
        .l2x_ack_valid (l2x4_ack_valid),
        .l2x_ack_tag   (l2x4_ack_tag),
        .ack_valid     (lane4_ack_valid),
        .ack_tag       (lane4_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker4 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane4_ack_valid),
        .ack_tag     (lane4_ack_tag),
        .total_valid (lane4_trk_total_valid),
        .total_slot  (lane4_trk_total_slot),
        .total_bytes (lane4_trk_total_bytes),
        .cpl_valid   (lane4_trk_cpl_valid),
        .cpl_slot    (lane4_trk_cpl_slot)
    );

    // Lane 5
    store_lane u_lane5 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10]),
        .sm_cmd_valid    (sm5_cmd_valid),
        .sm_cmd_ready    (sm5_cmd_ready),
        .sm_cmd_first    (sm5_cmd_first),
        .sm_cmd_last     (sm5_cmd_last),
        .sm_cmd_data     (sm5_cmd_data),
        .sm_req_valid    (sm5_req_valid),
        .sm_req_ready    (sm5_req_ready),
        .sm_req_addr     (sm5_req_addr),
        .sm_rsp_valid    (sm5_rsp_valid),
        .sm_rsp_data     (sm5_rsp_data),
        .sm_bar_valid    (sm5_bar_valid),
        .sm_bar_id       (sm5_bar_id),
        .sm_bar_error    (sm5_bar_error),
        .l2_wr_valid     (lane5_l2_wr_valid),
        .l2_wr_addr      (lane5_l2_wr_addr),
        .l2_wr_data      (lane5_l2_wr_data),
        .l2_wr_strb      (lane5_l2_wr_strb),
        .l2_wr_tag       (lane5_l2_wr_tag),
        .l2_credit       (lane5_l2_credit),
        .trk_total_valid (lane5_trk_total_valid),
        .trk_total_slot  (lane5_trk_total_slot),
        .trk_total_bytes (lane5_trk_total_bytes),
        .trk_cpl_valid   (lane5_trk_cpl_valid),
        .trk_cpl_slot    (lane5_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[5]),
        .err_descriptor  (err_descriptor[5]),
        .err_framing     (err_framing[5])
    );

    engine_l2_retime u_l2_retime5 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane5_l2_wr_valid),
        .lane_wr_addr  (lane5_l2_wr_addr),
        .lane_wr_data  (lane5_l2_wr_data),
        .lane_wr_strb  (lane5_l2_wr_strb),
        .lane_wr_tag   (lane5_l2_wr_tag),
        .lane_credit   (lane5_l2_credit),
        .l2x_wr_valid  (l2x5_wr_valid),
        .l2x_wr_addr   (l2x5_wr_addr),
        .l2x_wr_data   (l2x5_wr_data),
        .l2x_wr_strb   (l2x5_wr_strb),
        .l2x_wr_tag    (l2x5_wr_tag),
        .l2x_credit    (l2x5_credit),
        .l2x_ack_valid (l2x5_ack_valid),
        .l2x_ack_tag   (l2x5_ack_tag),
        .ack_valid     (lane5_ack_valid),
        .ack_tag       (lane5_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker5 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane5_ack_valid),
        .ack_tag     (lane5_ack_tag),
        .total_valid (lane5_trk_total_valid),
        .total_slot  (lane5_trk_total_slot),
        .total_bytes (lane5_trk_total_bytes),
        .cpl_valid   (lane5_trk_cpl_valid),
        .cpl_slot    (lane5_trk_cpl_slot)
    );

    // Lane 6
    store_lane u_lane6 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12]),
        .sm_cmd_valid    (sm6_cmd_valid),
        .sm_cmd_ready    (sm6_cmd_ready),
        .sm_cmd_first    (sm6_cmd_first),
        .sm_cmd_last     (sm6_cmd_last),
        .sm_cmd_data     (sm6_cmd_data),
        .sm_req_valid    (sm6_req_valid),
        .sm_req_ready    (sm6_req_ready),
        .sm_req_addr     (sm6_req_addr),
        .sm_rsp_valid    (sm6_rsp_valid),
        .sm_rsp_data     (sm6_rsp_data),
        .sm_bar_valid    (sm6_bar_valid),
        .sm_bar_id       (sm6_bar_id),
        .sm_bar_error    (sm6_bar_error),
        .l2_wr_valid     (lane6_l2_wr_valid),
        .l2_wr_addr      (lane6_l2_wr_addr),
        .l2_wr_data      (lane6_l2_wr_data),
        .l2_wr_strb      (lane6_l2_wr_strb),
        .l2_wr_tag       (lane6_l2_wr_tag),
        .l2_credit       (lane6_l2_credit),
        .trk_total_valid (lane6_trk_total_valid),
        .trk_total_slot  (lane6_trk_total_slot),
        .trk_total_bytes (lane6_trk_total_bytes),
        .trk_cpl_valid   (lane6_trk_cpl_valid),
        .trk_cpl_slot    (lane6_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[6]),
        .err_descriptor  (err_descriptor[6]),
        .err_framing     (err_framing[6])
    );

    engine_l2_retime u_l2_retime6 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane6_l2_wr_valid),
        .lane_wr_addr  (lane6_l2_wr_addr),
        .lane_wr_data  (lane6_l2_wr_data),
        .lane_wr_strb  (lane6_l2_wr_strb),
        .lane_wr_tag   (lane6_l2_wr_tag),
        .lane_credit   (lane6_l2_credit),
        .l2x_wr_valid  (l2x6_wr_valid),
        .l2x_wr_addr   (l2x6_wr_addr),
        .l2x_wr_data   (l2x6_wr_data),
        .l2x_wr_strb   (l2x6_wr_strb),
        .l2x_wr_tag    (l2x6_wr_tag),
        .l2x_credit    (l2x6_credit),
        .l2x_ack_valid (l2x6_ack_valid),
        .l2x_ack_tag   (l2x6_ack_tag),
        .ack_valid     (lane6_ack_valid),
        .ack_tag       (lane6_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker6 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane6_ack_valid),
        .ack_tag     (lane6_ack_tag),
        .total_valid (lane6_trk_total_valid),
        .total_slot  (lane6_trk_total_slot),
        .total_bytes (lane6_trk_total_bytes),
        .cpl_valid   (lane6_trk_cpl_valid),
        .cpl_slot    (lane6_trk_cpl_slot)
    );

    // Lane 7
    store_lane u_lane7 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14]),
        .sm_cmd_valid    (sm7_cmd_valid),
        .sm_cmd_ready    (sm7_cmd_ready),
        .sm_cmd_first    (sm7_cmd_first),
        .sm_cmd_last     (sm7_cmd_last),
        .sm_cmd_data     (sm7_cmd_data),
        .sm_req_valid    (sm7_req_valid),
        .sm_req_ready    (sm7_req_ready),
        .sm_req_addr     (sm7_req_addr),
        .sm_rsp_valid    (sm7_rsp_valid),
        .sm_rsp_data     (sm7_rsp_data),
        .sm_bar_valid    (sm7_bar_valid),
        .sm_bar_id       (sm7_bar_id),
        .sm_bar_error    (sm7_bar_error),
        .l2_wr_valid     (lane7_l2_wr_valid),
        .l2_wr_addr      (lane7_l2_wr_addr),
        .l2_wr_data      (lane7_l2_wr_data),
        .l2_wr_strb      (lane7_l2_wr_strb),
        .l2_wr_tag       (lane7_l2_wr_tag),
        .l2_credit       (lane7_l2_credit),
        .trk_total_valid (lane7_trk_total_valid),
        .trk_total_slot  (lane7_trk_total_slot),
        .trk_total_bytes (lane7_trk_total_bytes),
        .trk_cpl_valid   (lane7_trk_cpl_valid),
        .trk_cpl_slot    (lane7_trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable[7]),
        .err_descriptor  (err_descriptor[7]),
        .err_framing     (err_framing[7])
    );

    engine_l2_retime u_l2_retime7 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .raw_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .lane_wr_valid (lane7_l2_wr_valid),
        .lane_wr_addr  (lane7_l2_wr_addr),
        .lane_wr_data  (lane7_l2_wr_data),
        .lane_wr_strb  (lane7_l2_wr_strb),
        .lane_wr_tag   (lane7_l2_wr_tag),
        .lane_credit   (lane7_l2_credit),
        .l2x_wr_valid  (l2x7_wr_valid),
        .l2x_wr_addr   (l2x7_wr_addr),
        .l2x_wr_data   (l2x7_wr_data),
        .l2x_wr_strb   (l2x7_wr_strb),
        .l2x_wr_tag    (l2x7_wr_tag),
        .l2x_credit    (l2x7_credit),
        .l2x_ack_valid (l2x7_ack_valid),
        .l2x_ack_tag   (l2x7_ack_tag),
        .ack_valid     (lane7_ack_valid),
        .ack_tag       (lane7_ack_tag)
    );

    engine_tracker #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_tracker7 (
        .clk         (core_clk),
        .raw_rst_n   (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .ack_valid   (lane7_ack_valid),
        .ack_tag     (lane7_ack_tag),
        .total_valid (lane7_trk_total_valid),
        .total_slot  (lane7_trk_total_slot),
        .total_bytes (lane7_trk_total_bytes),
        .cpl_valid   (lane7_trk_cpl_valid),
        .cpl_slot    (lane7_trk_cpl_slot)
    );

    // AHB-Lite registers
    // LANE_ENABLE writes and CONFIG_STATUS bit 1 take the core reset through a
    // two-flop synchroniser of their own. core_reset_fab_n falls asynchronously,
    // and as a qualifier it could reach some of the block's registers before an
    // edge and the rest after it.
    sync_2ff u_core_running_sync (
        .clk (fab_clk),
        .d   (core_rst_n),
        .q   (core_running_fab)
    );

    assign core_in_reset = !core_running_fab;

    engine_ahb_regs #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_ahb_regs (
        .clk               (fab_clk),
        .rst_n             (fab_reset_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .lane_enable       (lane_enable),
        .lane_enable_write (lane_enable_write),
        .config_pending    (config_pending),
        .core_in_reset     (core_in_reset),
        .error_set         (error_set)
    );

    // Configuration crossing
    engine_config_cdc u_config_cdc (
        .fab_clk           (fab_clk),
        .fab_reset_n       (fab_reset_n),
        .core_reset_fab_n  (core_reset_fab_n),
        .lane_enable       (lane_enable),
        .lane_enable_write (lane_enable_write),
        .config_pending    (config_pending),
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .fab_reset_core_n  (fab_reset_core_n),
        .cfg_valid         (cfg_valid),
        .cfg_enable        (cfg_enable)
    );

    // Error crossing
    engine_error_cdc u_error_cdc (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .fab_reset_core_n (fab_reset_core_n),
        .err_descriptor   (err_descriptor),
        .err_framing      (err_framing),
        .fab_clk          (fab_clk),
        .fab_reset_n      (fab_reset_n),
        .core_reset_fab_n (core_reset_fab_n),
        .error_set        (error_set)
    );

endmodule
