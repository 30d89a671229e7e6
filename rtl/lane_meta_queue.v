// Four-entry skid queue for sector metadata read ahead of the data.
// An entry is reserved when its metadata read is issued and filled from the
// macro output one cycle later. Slot s always lands in entry s[1:0], and the
// formatter pops the entries in the same order, two cycles after the data read.
module lane_meta_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reserve,
    input  wire [1:0]  reserve_entry,
    input  wire [56:0] fill_word,
    input  wire        pop,
    output wire        space,
    output wire [56:0] head_word
);

    reg [56:0] entry [0:3];
    reg [2:0]  occupancy;
    reg [1:0]  head;
    reg        fill;
    reg [1:0]  fill_entry;

    assign space = ~occupancy[2];
    assign head_word = entry[head];

    // Occupancy and head, reserved entries included
    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
            head <= 2'd0;
            fill <= 1'b0;
        end else begin
            occupancy <= occupancy + {2'b00, reserve} - {2'b00, pop};
            if (pop) begin
                head <= head + 2'd1;
            end
            fill <= reserve;
        end
    end

    always @(posedge clk) begin
        fill_entry <= reserve_entry;
    end

    // Fill from the macro, valid in the cycle after the read
    always @(posedge clk) begin
        if (fill) begin
            entry[fill_entry] <= fill_word;
        end
    end

endmodule
