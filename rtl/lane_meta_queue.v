// Four-entry skid queue for sector metadata read ahead of the data.
// Slot s always lands in entry s[1:0], filled from the macro output in the
// cycle after its metadata read, and the formatter pops the entries in the same
// order, two cycles after the data read. The read scheduler keeps the metadata
// stream at most four slots ahead, so an entry is never refilled before the
// formatter has taken it.
module lane_meta_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reserve,
    input  wire [1:0]  reserve_entry,
    input  wire [56:0] fill_word,
    input  wire        pop,
    output wire [56:0] head_word
);

    reg [56:0] entry [0:3];
    reg [1:0]  head;
    reg        fill;
    reg [1:0]  fill_entry;

    assign head_word = entry[head];

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 2'd0;
            fill <= 1'b0;
        end else begin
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
