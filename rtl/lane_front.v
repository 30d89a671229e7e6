// Front end of the store lane. Commands are framed and decoded into the
// operation table while the multiplier forms their start addresses, and the
// walker turns each queued operation into one shared-memory read per sector.
// The back end gets the metadata of each sector as its request is issued and
// the half-swap bit of each read as the response arrives.
module lane_front #(
    parameter TRACKED_OPS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         sm_cmd_valid,
    output wire         sm_cmd_ready,
    input  wire         sm_cmd_first,
    input  wire         sm_cmd_last,
    input  wire [127:0] sm_cmd_data,

    output wire         sm_req_valid,
    input  wire         sm_req_ready,
    output wire [17:0]  sm_req_addr,

    output wire         sm_bar_valid,
    output wire [15:0]  sm_bar_id,
    output wire         sm_bar_error,

    output wire         trk_total_valid,
    output wire [2:0]   trk_total_slot,
    output wire [44:0]  trk_total_bytes,
    input  wire         trk_cpl_valid,
    input  wire [2:0]   trk_cpl_slot,

    input  wire         cfg_valid,
    input  wire         cfg_enable,

    output wire         err_descriptor,
    output wire         err_framing,

    output wire         meta_write,
    output wire [8:0]   meta_slot,
    output wire [61:0]  meta_word,

    output wire         rsp_expected,
    output wire         rsp_swap,
    input  wire         rsp_pop,
    input  wire         slot_release
);

    // intake to table and multiplier
    wire                   free_any;
    wire                   free_many;
    wire [TRACKED_OPS-1:0] free_entry;
    wire                   header_write;
    wire [30:0]            header_data;
    wire                   dim_write;
    wire [4:0]             dim_select;
    wire [TRACKED_OPS-1:0] dim_entry;
    wire [27:0]            dim0_data;
    wire [60:0]            dim_data;
    wire [TRACKED_OPS-1:0] malformed_set;
    wire [TRACKED_OPS-1:0] closed_set;
    wire                   product_valid;
    wire                   product_first;
    wire                   product_last;
    wire [TRACKED_OPS-1:0] product_entry;
    wire [31:0]            product_origin;
    wire [34:0]            product_stride;
    wire [43:0]            product_base;
    wire                   start_write;
    wire [TRACKED_OPS-1:0] start_entry;
    wire [43:0]            start_address;

    // table to walker and completion
    wire                      next_valid;
    wire [2:0]                next_slot;
    wire                      next_malformed;
    wire [43:0]               next_start;
    wire [14:0]               next_header;
    wire [27:0]               next_dim0;
    wire [243:0]              next_dims;
    wire                      next_take;
    wire [TRACKED_OPS*16-1:0] barrier_ids;
    wire [TRACKED_OPS-1:0]    malformed;
    wire [TRACKED_OPS-1:0]    free_set;

    // walker to request issue
    wire        sector_accept;
    wire        sector_valid;
    wire        sector_has;
    wire        sector_swap;
    wire [12:0] sector_phys;
    wire [43:0] sector_addr;
    wire [4:0]  sector_last_byte;
    wire [2:0]  sector_slot;

    // registered outputs before the reset gating
    wire cmd_ready;
    wire req_valid;
    wire bar_valid;
    wire total_valid;
    wire descriptor_error;
    wire framing_error;

    lane_intake #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_intake (
        .clk            (clk),
        .rst_n          (rst_n),
        .sm_cmd_valid   (sm_cmd_valid),
        .sm_cmd_ready   (cmd_ready),
        .sm_cmd_first   (sm_cmd_first),
        .sm_cmd_last    (sm_cmd_last),
        .sm_cmd_data    (sm_cmd_data),
        .cfg_valid      (cfg_valid),
        .cfg_enable     (cfg_enable),
        .err_descriptor (descriptor_error),
        .err_framing    (framing_error),
        .free_any       (free_any),
        .free_many      (free_many),
        .free_entry     (free_entry),
        .header_write   (header_write),
        .header_data    (header_data),
        .dim_write      (dim_write),
        .dim_select     (dim_select),
        .dim_entry      (dim_entry),
        .dim0_data      (dim0_data),
        .dim_data       (dim_data),
        .malformed_set  (malformed_set),
        .closed_set     (closed_set),
        .product_valid  (product_valid),
        .product_first  (product_first),
        .product_last   (product_last),
        .product_entry  (product_entry),
        .product_origin (product_origin),
        .product_stride (product_stride),
        .product_base   (product_base)
    );

    lane_multiplier #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_multiplier (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (product_valid),
        .beat_first    (product_first),
        .beat_last     (product_last),
        .beat_entry    (product_entry),
        .origin        (product_origin),
        .stride        (product_stride),
        .base          (product_base),
        .start_write   (start_write),
        .start_entry   (start_entry),
        .start_address (start_address)
    );

    lane_op_table #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_op_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .free_any       (free_any),
        .free_many      (free_many),
        .free_entry     (free_entry),
        .header_write   (header_write),
        .header_data    (header_data),
        .dim_write      (dim_write),
        .dim_select     (dim_select),
        .dim_entry      (dim_entry),
        .dim0_data      (dim0_data),
        .dim_data       (dim_data),
        .start_write    (start_write),
        .start_entry    (start_entry),
        .start_address  (start_address),
        .malformed_set  (malformed_set),
        .closed_set     (closed_set),
        .free_set       (free_set),
        .next_take      (next_take),
        .next_valid     (next_valid),
        .next_slot      (next_slot),
        .next_malformed (next_malformed),
        .next_start     (next_start),
        .next_header    (next_header),
        .next_dim0      (next_dim0),
        .next_dims      (next_dims),
        .barrier_ids    (barrier_ids),
        .malformed      (malformed)
    );

    lane_walker u_walker (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .next_valid       (next_valid),
        .next_slot        (next_slot),
        .next_malformed   (next_malformed),
        .next_start       (next_start),
        .next_header      (next_header),
        .next_dim0        (next_dim0),
        .next_dims        (next_dims),
        .next_take        (next_take),
        .sector_accept    (sector_accept),
        .sector_valid     (sector_valid),
        .sector_has       (sector_has),
        .sector_swap      (sector_swap),
        .sector_phys      (sector_phys),
        .sector_addr      (sector_addr),
        .sector_last_byte (sector_last_byte),
        .sector_slot      (sector_slot),
        .total_valid      (total_valid),
        .total_slot       (trk_total_slot),
        .total_bytes      (trk_total_bytes)
    );

    lane_request u_request (
        .clk              (clk),
        .rst_n            (rst_n),
        .sector_valid     (sector_valid),
        .sector_has       (sector_has),
        .sector_swap      (sector_swap),
        .sector_phys      (sector_phys),
        .sector_addr      (sector_addr),
        .sector_last_byte (sector_last_byte),
        .sector_slot      (sector_slot),
        .sector_accept    (sector_accept),
        .sm_req_valid     (req_valid),
        .sm_req_ready     (sm_req_ready),
        .sm_req_addr      (sm_req_addr),
        .meta_write       (meta_write),
        .meta_slot        (meta_slot),
        .meta_word        (meta_word),
        .rsp_expected     (rsp_expected),
        .rsp_swap         (rsp_swap),
        .rsp_pop          (rsp_pop),
        .slot_release     (slot_release)
    );

    lane_completion #(
        .TRACKED_OPS (TRACKED_OPS)
    ) u_completion (
        .clk           (clk),
        .rst_n         (rst_n),
        .trk_cpl_valid (trk_cpl_valid),
        .trk_cpl_slot  (trk_cpl_slot),
        .barrier_ids   (barrier_ids),
        .malformed     (malformed),
        .free_set      (free_set),
        .sm_bar_valid  (bar_valid),
        .sm_bar_id     (sm_bar_id),
        .sm_bar_error  (sm_bar_error)
    );

    // Handshake and valid outputs are gated with rst_n, which falls as soon as
    // the raw reset asserts, so they drop without waiting for a clock edge.
    assign sm_cmd_ready    = cmd_ready & rst_n;
    assign sm_req_valid    = req_valid & rst_n;
    assign sm_bar_valid    = bar_valid & rst_n;
    assign trk_total_valid = total_valid & rst_n;
    assign err_descriptor  = descriptor_error & rst_n;
    assign err_framing     = framing_error & rst_n;

endmodule
