// One layer of 3:2 carry-save compression, modulo 2^WIDTH
module lane_csa_layer #(
    parameter ROWS  = 3,
    parameter WIDTH = 44
) (
    input  wire [ROWS*WIDTH-1:0]                  rows_in,
    output wire [((ROWS/3)*2+ROWS%3)*WIDTH-1:0]   rows_out
);

    localparam GROUPS = ROWS / 3;
    localparam REST   = ROWS % 3;

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire [WIDTH-1:0] a = rows_in[(3*g)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = rows_in[(3*g+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = rows_in[(3*g+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign rows_out[(2*g)*WIDTH +: WIDTH]   = a ^ b ^ c;
            assign rows_out[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
        end

        for (g = 0; g < REST; g = g + 1) begin : pass
            assign rows_out[(2*GROUPS+g)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+g)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
