// In-flight read queue, one half-swap bit per accepted shared-memory read
module lane_inflight (
    input  wire clk,
    input  wire rst_n,
    input  wire push,
    input  wire push_swap,
    input  wire pop_request,
    output wire pop,
    output wire head_valid,
    output wire head_swap
);

    reg [31:0] swap_bits;
    reg [5:0]  write_pointer;
    reg [5:0]  read_pointer;

    // A response with no read outstanding must not move the pointers.
    assign head_valid = write_pointer != read_pointer;
    assign pop = pop_request & head_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 6'd1;
            if (pop)
                read_pointer <= read_pointer + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (push)
            swap_bits[write_pointer[4:0]] <= push_swap;
    end

    assign head_swap = swap_bits[read_pointer[4:0]];

endmodule
