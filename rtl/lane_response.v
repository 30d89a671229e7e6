// Shared-memory response register at the lane pin
module lane_response (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sm_rsp_valid,
    input  wire [255:0] sm_rsp_data,
    output reg          rsp_valid,
    output reg  [255:0] rsp_data
);

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= sm_rsp_valid;
        end
    end

    always @(posedge clk) begin
        rsp_data <= sm_rsp_data;
    end

endmodule
