// L2 write credit counter, taken when a staging read is issued
module lane_credit (
    input  wire clk,
    input  wire rst_n,
    input  wire l2_credit,
    input  wire take,
    output wire available
);

    reg       credit_pulse;
    reg [7:0] count;

    // Pin register
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= l2_credit;
        end
    end

    // The L2 port grants at most 255 credits, so the count cannot wrap.
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else begin
            count <= count + {7'd0, credit_pulse} - {7'd0, take};
        end
    end

    assign available = count != 8'd0;

endmodule
