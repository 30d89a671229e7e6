// L2 write formatter and the lane's output register
module lane_formatter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         read_valid,
    input  wire [255:0] read_word,
    input  wire [56:0]  meta_word,
    output wire         l2_wr_valid,
    output wire [48:0]  l2_wr_addr,
    output wire [255:0] l2_wr_data,
    output wire [31:0]  l2_wr_strb,
    output wire [8:0]   l2_wr_tag
);

    // Metadata fields, address bits 4:0 dropped
    wire [4:0]  span_last = meta_word[56:52];
    wire [4:0]  span_first = meta_word[51:47];
    wire [2:0]  op_slot = meta_word[46:44];
    wire [43:0] sector = meta_word[43:0];

    // Strobe and byte count
    reg [31:0] strobe;
    integer    byte_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            strobe[byte_index] = (byte_index >= span_first) && (byte_index <= span_last);
        end
    end

    wire [5:0] byte_count = {1'b0, span_last} - {1'b0, span_first} + 6'd1;

    // Output register
    reg         valid_q;
    reg [43:0]  sector_q;
    reg [255:0] data_q;
    reg [31:0]  strobe_q;
    reg [8:0]   tag_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= read_valid;
        end
    end

    always @(posedge clk) begin
        sector_q <= sector;
        data_q <= read_word;
        strobe_q <= strobe;
        tag_q <= {op_slot, byte_count};
    end

    // The valid falls with the reset itself, not at the next edge.
    assign l2_wr_valid = valid_q & rst_n;
    assign l2_wr_addr = {sector_q, 5'b00000};
    assign l2_wr_data = data_q;
    assign l2_wr_strb = strobe_q;
    assign l2_wr_tag = tag_q;

endmodule
