// Operation table. An entry holds one command in the reduced form that the
// walker needs, as register groups that are each written once per command and
// sit behind their own clock gates. A header reserves the lowest free entry and
// queues it for the walker in arrival order. The walker takes the head once
// the command is complete, and the entry is freed when its completion is sent.
module lane_op_table #(
    parameter TRACKED_OPS = 3
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,

    output wire                      free_any,
    output wire                      free_many,
    output wire [TRACKED_OPS-1:0]    free_entry,

    input  wire                      header_write,
    input  wire [30:0]               header_data,
    input  wire                      dim_write,
    input  wire [4:0]                dim_select,
    input  wire [TRACKED_OPS-1:0]    dim_entry,
    input  wire [27:0]               dim0_data,
    input  wire [60:0]               dim_data,
    input  wire                      start_write,
    input  wire [TRACKED_OPS-1:0]    start_entry,
    input  wire [43:0]               start_address,
    input  wire [TRACKED_OPS-1:0]    malformed_set,
    input  wire [TRACKED_OPS-1:0]    closed_set,
    input  wire [TRACKED_OPS-1:0]    free_set,

    input  wire                      next_take,
    output wire                      next_valid,
    output reg  [2:0]                next_slot,
    output wire                      next_malformed,
    output wire [43:0]               next_start,
    output wire [14:0]               next_header,
    output wire [27:0]               next_dim0,
    output wire [243:0]              next_dims,

    output wire [TRACKED_OPS*16-1:0] barrier_ids,
    output wire [TRACKED_OPS-1:0]    malformed
);

    localparam WORD = 44 + 244 + 28 + 15;

    genvar e;
    genvar d;

    // entry flags
    reg  [TRACKED_OPS-1:0] allocated;
    reg  [TRACKED_OPS-1:0] complete;
    reg  [TRACKED_OPS-1:0] malformed_flag;
    wire [TRACKED_OPS-1:0] reserve   = {TRACKED_OPS{header_write}} & free_entry;
    wire [TRACKED_OPS-1:0] completes = closed_set | ({TRACKED_OPS{start_write}} & start_entry);

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated      <= {TRACKED_OPS{1'b0}};
            complete       <= {TRACKED_OPS{1'b0}};
            malformed_flag <= {TRACKED_OPS{1'b0}};
        end else begin
            allocated      <= (allocated | reserve) & ~free_set;
            complete       <= (complete & ~reserve) | completes;
            malformed_flag <= (malformed_flag & ~reserve) | malformed_set;
        end
    end

    assign free_entry = ~allocated & (allocated + 1'b1);
    assign free_any   = ~&allocated;
    assign free_many  = |(~allocated & ~free_entry);
    assign malformed  = malformed_flag;

    // walker queue, head at position 0
    reg [TRACKED_OPS-1:0]             queue_valid;
    reg [TRACKED_OPS*TRACKED_OPS-1:0] queue_entry;
    reg [TRACKED_OPS-1:0]             shifted_valid;
    reg [TRACKED_OPS*TRACKED_OPS-1:0] shifted_entry;
    reg [TRACKED_OPS-1:0]             queue_valid_next;
    reg [TRACKED_OPS*TRACKED_OPS-1:0] queue_entry_next;

    always @(*) begin : queue_shift
        integer p;
        reg     filled_before;
        for (p = 0; p < TRACKED_OPS - 1; p = p + 1) begin
            shifted_valid[p]                            = next_take ? queue_valid[p+1] : queue_valid[p];
            shifted_entry[p*TRACKED_OPS +: TRACKED_OPS] = next_take ? queue_entry[(p+1)*TRACKED_OPS +: TRACKED_OPS] : queue_entry[p*TRACKED_OPS +: TRACKED_OPS];
        end
        shifted_valid[TRACKED_OPS-1]                              = ~next_take & queue_valid[TRACKED_OPS-1];
        shifted_entry[(TRACKED_OPS-1)*TRACKED_OPS +: TRACKED_OPS] = queue_entry[(TRACKED_OPS-1)*TRACKED_OPS +: TRACKED_OPS];

        // a new entry goes to the first empty position
        filled_before = 1'b1;
        for (p = 0; p < TRACKED_OPS; p = p + 1) begin
            queue_valid_next[p]                            = shifted_valid[p];
            queue_entry_next[p*TRACKED_OPS +: TRACKED_OPS] = shifted_entry[p*TRACKED_OPS +: TRACKED_OPS];
            if (header_write && !shifted_valid[p] && filled_before) begin
                queue_valid_next[p]                            = 1'b1;
                queue_entry_next[p*TRACKED_OPS +: TRACKED_OPS] = free_entry;
            end
            filled_before = shifted_valid[p];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            queue_valid <= {TRACKED_OPS{1'b0}};
        else
            queue_valid <= queue_valid_next;
    end

    always @(posedge clk) begin
        queue_entry <= queue_entry_next;
    end

    wire [TRACKED_OPS-1:0] head = queue_entry[TRACKED_OPS-1:0];

    assign next_valid     = queue_valid[0] & (|(head & complete));
    assign next_malformed = |(head & malformed_flag);

    always @(*) begin : head_slot
        integer i;
        next_slot = 3'd0;
        for (i = 0; i < TRACKED_OPS; i = i + 1) begin
            if (head[i])
                next_slot = next_slot | i[2:0];
        end
    end

    // entry registers
    wire [TRACKED_OPS*WORD-1:0] words;

    generate
        for (e = 0; e < TRACKED_OPS; e = e + 1) begin : entry
            wire clock_header;
            wire clock_dim0;
            wire clock_start;

            reg [30:0] header;
            reg [27:0] dim0;
            reg [43:0] start;

            clock_gate u_gate_header (
                .clk         (clk),
                .enable      (reserve[e]),
                .test_enable (scan_en),
                .gated_clk   (clock_header)
            );

            clock_gate u_gate_dim0 (
                .clk         (clk),
                .enable      (dim_write & dim_select[0] & dim_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (clock_dim0)
            );

            clock_gate u_gate_start (
                .clk         (clk),
                .enable      (start_write & start_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (clock_start)
            );

            always @(posedge clock_header) begin
                header <= header_data;
            end

            always @(posedge clock_dim0) begin
                dim0 <= dim0_data;
            end

            always @(posedge clock_start) begin
                start <= start_address;
            end

            for (d = 1; d < 5; d = d + 1) begin : dim
                wire       clock_dim;
                reg [60:0] value;

                clock_gate u_gate_dim (
                    .clk         (clk),
                    .enable      (dim_write & dim_select[d] & dim_entry[e]),
                    .test_enable (scan_en),
                    .gated_clk   (clock_dim)
                );

                always @(posedge clock_dim) begin
                    value <= dim_data;
                end
            end

            assign words[e*WORD +: WORD]     = {start, dim[4].value, dim[3].value, dim[2].value, dim[1].value, dim0, header[14:0]};
            assign barrier_ids[e*16 +: 16]   = header[30:15];
        end
    endgenerate

    // head entry select
    reg [WORD-1:0] head_word;

    always @(*) begin : head_select
        integer i;
        head_word = {WORD{1'b0}};
        for (i = 0; i < TRACKED_OPS; i = i + 1) begin
            head_word = head_word | ({WORD{head[i]}} & words[i*WORD +: WORD]);
        end
    end

    assign next_start  = head_word[WORD-1 -: 44];
    assign next_dims   = head_word[43 +: 244];
    assign next_dim0   = head_word[15 +: 28];
    assign next_header = head_word[14:0];

endmodule
