// Deswizzle crossbar of 32-bit bank words, registered at its output.
// Output word w takes physical word w XOR 4 when the in-flight entry marks the
// two 16-byte halves as swapped, and word w otherwise. The three swizzle modes
// reach no other permutation, so synthesis reduces each output bit to a 2:1
// select.
module lane_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         swap,
    input  wire [255:0] in_data,
    output reg          out_valid,
    output reg  [255:0] out_data
);

    reg [255:0] logical;
    integer     word;
    integer     source;

    // Word select
    always @(*) begin
        for (word = 0; word < 8; word = word + 1) begin
            source = swap ? word ^ 4 : word;
            logical[32*word +: 32] = in_data[32*source +: 32];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_data <= logical;
    end

endmodule
