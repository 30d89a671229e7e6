// Start-address multiply-accumulate. Every dimension beat multiplies its signed
// origin by its stride, both counted in 32-byte sectors, and the products of
// one command are summed onto the global base modulo 2^44. After the operand
// register the partial products are compressed to seven rows, and the next
// stage adds them into a running sum kept in carry-save form, so one beat can
// enter every cycle. The one carry-propagate add follows the last beat and
// feeds the table entry directly.
module lane_multiplier #(
    parameter TRACKED_OPS = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   beat_valid,
    input  wire                   beat_first,
    input  wire                   beat_last,
    input  wire [TRACKED_OPS-1:0] beat_entry,
    input  wire [31:0]            origin,
    input  wire [34:0]            stride,
    input  wire [43:0]            base,

    output wire                   start_write,
    output wire [TRACKED_OPS-1:0] start_entry,
    output wire [43:0]            start_address
);

    localparam W = 44;

    genvar i;

    // operand register
    reg                   operand_valid;
    reg                   operand_first;
    reg                   operand_last;
    reg [TRACKED_OPS-1:0] operand_entry;
    reg [31:0]            operand_origin;
    reg [34:0]            operand_stride;

    always @(posedge clk) begin
        if (!rst_n)
            operand_valid <= 1'b0;
        else
            operand_valid <= beat_valid;
    end

    always @(posedge clk) begin
        operand_first  <= beat_first;
        operand_last   <= beat_last;
        operand_entry  <= beat_entry;
        operand_origin <= origin;
        operand_stride <= stride;
    end

    // partial products
    wire [33*W-1:0] products;

    generate
        for (i = 0; i < 31; i = i + 1) begin : row
            wire [W-1:0] shifted = {9'd0, operand_stride} << i;

            assign products[i*W +: W] = shifted & {W{operand_origin[i]}};
        end
    endgenerate

    // The origin's sign bit weighs -2^31. Its row is the two's complement of
    // stride << 31, given as the inverted row plus a separate carry-in row.
    assign products[31*W +: W] = {~operand_stride[12:0] & {13{operand_origin[31]}}, 31'd0};
    assign products[32*W +: W] = {12'd0, operand_origin[31], 31'd0};

    // first stage, 33 rows to 7
    wire [22*W-1:0] level1;
    wire [15*W-1:0] level2;
    wire [10*W-1:0] level3;
    wire [7*W-1:0]  level4;

    lane_csa_layer #(.ROWS(33), .WIDTH(W)) u_level1 (.rows_in(products), .rows_out(level1));
    lane_csa_layer #(.ROWS(22), .WIDTH(W)) u_level2 (.rows_in(level1), .rows_out(level2));
    lane_csa_layer #(.ROWS(15), .WIDTH(W)) u_level3 (.rows_in(level2), .rows_out(level3));
    lane_csa_layer #(.ROWS(10), .WIDTH(W)) u_level4 (.rows_in(level3), .rows_out(level4));

    reg [7*W-1:0]         stage_a_rows;
    reg                   stage_a_valid;
    reg                   stage_a_first;
    reg                   stage_a_last;
    reg [TRACKED_OPS-1:0] stage_a_entry;

    always @(posedge clk) begin
        if (!rst_n)
            stage_a_valid <= 1'b0;
        else
            stage_a_valid <= operand_valid;
    end

    always @(posedge clk) begin
        stage_a_rows  <= level4;
        stage_a_first <= operand_first;
        stage_a_last  <= operand_last;
        stage_a_entry <= operand_entry;
    end

    // carry-save running sum, restarted from the base at dimension 0
    reg  [2*W-1:0] sum_rows;
    wire [2*W-1:0] addend = stage_a_first ? {{W{1'b0}}, base} : sum_rows;
    wire [6*W-1:0] level5;
    wire [4*W-1:0] level6;
    wire [3*W-1:0] level7;
    wire [2*W-1:0] level8;

    lane_csa_layer #(.ROWS(9), .WIDTH(W)) u_level5 (.rows_in({addend, stage_a_rows}), .rows_out(level5));
    lane_csa_layer #(.ROWS(6), .WIDTH(W)) u_level6 (.rows_in(level5), .rows_out(level6));
    lane_csa_layer #(.ROWS(4), .WIDTH(W)) u_level7 (.rows_in(level6), .rows_out(level7));
    lane_csa_layer #(.ROWS(3), .WIDTH(W)) u_level8 (.rows_in(level7), .rows_out(level8));

    reg                   sum_valid;
    reg                   sum_last;
    reg [TRACKED_OPS-1:0] sum_entry;

    always @(posedge clk) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= stage_a_valid;
    end

    always @(posedge clk) begin
        if (stage_a_valid)
            sum_rows <= level8;
        sum_last  <= stage_a_last;
        sum_entry <= stage_a_entry;
    end

    // The carry-propagate add is done once, after the last dimension, and its
    // result goes straight into the table entry.
    assign start_write   = sum_valid & sum_last;
    assign start_entry   = sum_entry;
    assign start_address = sum_rows[W-1:0] + sum_rows[2*W-1:W];

endmodule
