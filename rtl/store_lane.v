// One lane of the store engine: the front end takes commands and walks the box
// into shared-memory reads, the back end stages the returned sectors and issues
// the L2 writes. Scan is stitched after synthesis, so the scan outputs are tied
// low here.

`ifndef STORE_TRACKED_OPS
`define STORE_TRACKED_OPS 3
`endif

module store_lane #(
    parameter TRACKED_OPS = `STORE_TRACKED_OPS
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         sm_cmd_valid,
    output wire         sm_cmd_ready,
    input  wire         sm_cmd_first,
    input  wire         sm_cmd_last,
    input  wire [127:0] sm_cmd_data,

    output wire         sm_req_valid,
    input  wire         sm_req_ready,
    output wire [17:0]  sm_req_addr,
    input  wire         sm_rsp_valid,
    input  wire [255:0] sm_rsp_data,

    output wire         sm_bar_valid,
    output wire [15:0]  sm_bar_id,
    output wire         sm_bar_error,

    output wire         l2_wr_valid,
    output wire [48:0]  l2_wr_addr,
    output wire [255:0] l2_wr_data,
    output wire [31:0]  l2_wr_strb,
    output wire [8:0]   l2_wr_tag,
    input  wire         l2_credit,

    output wire         trk_total_valid,
    output wire [2:0]   trk_total_slot,
    output wire [44:0]  trk_total_bytes,
    input  wire         trk_cpl_valid,
    input  wire [2:0]   trk_cpl_slot,

    input  wire         cfg_valid,
    input  wire         cfg_enable,

    output wire         err_descriptor,
    output wire         err_framing
);

    wire        rst_n;
    wire        meta_write;
    wire [8:0]  meta_slot;
    wire [61:0] meta_word;
    wire        rsp_expected;
    wire        rsp_swap;
    wire        rsp_pop;
    wire        slot_release;

    assign scan_out = 2'b00;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    lane_front #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_front (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .sm_cmd_valid    (sm_cmd_valid),
        .sm_cmd_ready    (sm_cmd_ready),
        .sm_cmd_first    (sm_cmd_first),
        .sm_cmd_last     (sm_cmd_last),
        .sm_cmd_data     (sm_cmd_data),
        .sm_req_valid    (sm_req_valid),
        .sm_req_ready    (sm_req_ready),
        .sm_req_addr     (sm_req_addr),
        .sm_bar_valid    (sm_bar_valid),
        .sm_bar_id       (sm_bar_id),
        .sm_bar_error    (sm_bar_error),
        .trk_total_valid (trk_total_valid),
        .trk_total_slot  (trk_total_slot),
        .trk_total_bytes (trk_total_bytes),
        .trk_cpl_valid   (trk_cpl_valid),
        .trk_cpl_slot    (trk_cpl_slot),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable),
        .err_descriptor  (err_descriptor),
        .err_framing     (err_framing),
        .meta_write      (meta_write),
        .meta_slot       (meta_slot),
        .meta_word       (meta_word),
        .rsp_expected    (rsp_expected),
        .rsp_swap        (rsp_swap),
        .rsp_pop         (rsp_pop),
        .slot_release    (slot_release)
    );

    lane_back u_back (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .sm_rsp_valid (sm_rsp_valid),
        .sm_rsp_data  (sm_rsp_data),
        .l2_credit    (l2_credit),
        .l2_wr_valid  (l2_wr_valid),
        .l2_wr_addr   (l2_wr_addr),
        .l2_wr_data   (l2_wr_data),
        .l2_wr_strb   (l2_wr_strb),
        .l2_wr_tag    (l2_wr_tag),
        .meta_write   (meta_write),
        .meta_slot    (meta_slot),
        .meta_word    (meta_word),
        .rsp_expected (rsp_expected),
        .rsp_swap     (rsp_swap),
        .rsp_pop      (rsp_pop),
        .slot_release (slot_release)
    );

endmodule
