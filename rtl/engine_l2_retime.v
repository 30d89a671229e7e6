// East-column retiming of one lane's L2 write link, credit and ack
module engine_l2_retime (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         raw_rst_n,
    input  wire         test_mode,

    input  wire         lane_wr_valid,
    input  wire [48:0]  lane_wr_addr,
    input  wire [255:0] lane_wr_data,
    input  wire [31:0]  lane_wr_strb,
    input  wire [8:0]   lane_wr_tag,
    output reg          lane_credit,

    output wire         l2x_wr_valid,
    output wire [48:0]  l2x_wr_addr,
    output reg  [255:0] l2x_wr_data,
    output reg  [31:0]  l2x_wr_strb,
    output reg  [8:0]   l2x_wr_tag,
    input  wire         l2x_credit,
    input  wire         l2x_ack_valid,
    input  wire [8:0]   l2x_ack_tag,

    output reg          ack_valid,
    output reg  [8:0]   ack_tag
);

    reg wr_valid;
    reg [48:5] wr_addr;

    // Write toward the L2 port
    always @(posedge clk) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else
            wr_valid <= lane_wr_valid;
    end

    // A sector's address has bits 4:0 at 0 (the lane ties its own low), so
    // those bits take no register and no wire along the run.
    always @(posedge clk) begin
        wr_addr     <= lane_wr_addr[48:5];
        l2x_wr_data <= lane_wr_data;
        l2x_wr_strb <= lane_wr_strb;
        l2x_wr_tag  <= lane_wr_tag;
    end

    // The valid drops as soon as the reset pin falls. The gate takes its
    // reset from a synchroniser of its own, placed beside it in the east
    // column, because the top's synchroniser sits 700 um away.
    wire local_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (raw_rst_n),
        .test_mode (test_mode),
        .rst_n_out (local_rst_n)
    );

    assign l2x_wr_valid = wr_valid & local_rst_n;
    assign l2x_wr_addr  = {wr_addr, 5'b0};
    wire unused_addr_bits = &{1'b0, lane_wr_addr[4:0]};

    // Credit and ack from the L2 port, dropped in reset
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_credit <= 1'b0;
            ack_valid   <= 1'b0;
        end else begin
            lane_credit <= l2x_credit;
            ack_valid   <= l2x_ack_valid;
        end
    end

    always @(posedge clk) begin
        ack_tag <= l2x_ack_tag;
    end

endmodule
