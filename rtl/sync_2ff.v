// Two-stage synchroniser for a level signal
module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
