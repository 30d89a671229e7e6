// Back end of the lane: responses are deswizzled and staged, then issued to L2.
// A response is registered at the pin, passes the crossbar and its register,
// and is written into its staging slot two edges after arrival. The read
// scheduler pairs each sector's data with its metadata and a credit, and the
// formatter turns the pair into one L2 write, six edges after the response.
module lane_back (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sm_rsp_valid,
    input  wire [255:0] sm_rsp_data,
    input  wire         l2_credit,
    output wire         l2_wr_valid,
    output wire [48:0]  l2_wr_addr,
    output wire [255:0] l2_wr_data,
    output wire [31:0]  l2_wr_strb,
    output wire [8:0]   l2_wr_tag,
    input  wire         meta_write,
    input  wire [8:0]   meta_slot,
    input  wire [61:0]  meta_word,
    input  wire         rsp_expected,
    input  wire         rsp_swap,
    output wire         rsp_pop,
    output wire         slot_release
);

    wire         rsp_valid;
    wire [255:0] rsp_data;
    wire         write_valid;
    wire [255:0] write_word;
    wire [8:0]   write_slot;
    wire         data_buffer_write;
    wire [8:0]   data_buffer_slot;
    wire         data_read;
    wire [8:0]   data_read_slot;
    wire         meta_read;
    wire [8:0]   meta_read_slot;
    wire         meta_buffer_write;
    wire [8:0]   meta_buffer_slot;
    wire [255:0] read_word;
    wire [56:0]  meta_read_word;
    wire [56:0]  meta_head;
    wire         credit_available;
    wire         read_valid;

    // Edge 1, response register
    lane_response u_response (
        .clk          (clk),
        .rst_n        (rst_n),
        .sm_rsp_valid (sm_rsp_valid),
        .sm_rsp_data  (sm_rsp_data),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data)
    );

    assign rsp_pop = rsp_valid;

    // Edge 2, crossbar register
    lane_crossbar u_crossbar (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rsp_valid & rsp_expected),
        .swap      (rsp_swap),
        .in_data   (rsp_data),
        .out_valid (write_valid),
        .out_data  (write_word)
    );

    // Edges 3 to 5, staging write, read and read register
    lane_staging u_staging (
        .clk               (clk),
        .data_write        (write_valid),
        .data_write_slot   (write_slot),
        .data_write_word   (write_word),
        .data_buffer_write (data_buffer_write),
        .data_buffer_slot  (data_buffer_slot),
        .data_read         (data_read),
        .data_read_slot    (data_read_slot),
        .data_read_word    (read_word),
        .meta_write        (meta_write),
        .meta_write_slot   (meta_slot),
        .meta_write_word   (meta_word),
        .meta_buffer_write (meta_buffer_write),
        .meta_buffer_slot  (meta_buffer_slot),
        .meta_read         (meta_read),
        .meta_read_slot    (meta_read_slot),
        .meta_read_word    (meta_read_word)
    );

    lane_read_stream u_read_stream (
        .clk               (clk),
        .rst_n             (rst_n),
        .data_write        (write_valid),
        .data_write_slot   (write_slot),
        .data_buffer_write (data_buffer_write),
        .data_buffer_slot  (data_buffer_slot),
        .data_read         (data_read),
        .data_read_slot    (data_read_slot),
        .meta_write        (meta_write),
        .meta_write_bank   (meta_slot[0]),
        .meta_buffer_write (meta_buffer_write),
        .meta_buffer_slot  (meta_buffer_slot),
        .meta_read         (meta_read),
        .meta_read_slot    (meta_read_slot),
        .credit_available  (credit_available),
        .read_issued       (slot_release),
        .read_valid        (read_valid)
    );

    lane_meta_queue u_meta_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .reserve       (meta_read),
        .reserve_entry (meta_read_slot[1:0]),
        .fill_word     (meta_read_word),
        .pop           (read_valid),
        .head_word     (meta_head)
    );

    lane_credit u_credit (
        .clk       (clk),
        .rst_n     (rst_n),
        .l2_credit (l2_credit),
        .take      (data_read),
        .available (credit_available)
    );

    // Edge 6, output register
    lane_formatter u_formatter (
        .clk         (clk),
        .rst_n       (rst_n),
        .read_valid  (read_valid),
        .read_word   (read_word),
        .meta_word   (meta_head),
        .l2_wr_valid (l2_wr_valid),
        .l2_wr_addr  (l2_wr_addr),
        .l2_wr_data  (l2_wr_data),
        .l2_wr_strb  (l2_wr_strb),
        .l2_wr_tag   (l2_wr_tag)
    );

endmodule
