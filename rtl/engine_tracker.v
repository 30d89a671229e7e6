// Completion tracker of one lane. Each ack adds its byte count to the count
// of the slot in its tag, and the lane reports every slot's byte total once,
// when its walker has finished. A slot is done while its total is known and
// the count equals it. Counts and totals are 45 bits, enough for the largest
// operation, so a match means that every byte has been acknowledged whatever
// the order of acks and credits. Each cycle the lowest done slot is sent to
// the lane and cleared at the same edge, so it cannot be sent twice.
module engine_tracker #(
    parameter TRACKED_OPS = 3
) (
    input  wire        clk,
    input  wire        raw_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        ack_valid,
    input  wire [8:0]  ack_tag,

    input  wire        total_valid,
    input  wire [2:0]  total_slot,
    input  wire [44:0] total_bytes,

    output reg         cpl_valid,
    output reg  [2:0]  cpl_slot
);

    reg                        report_valid;
    reg  [2:0]                 report_slot;
    reg  [44:0]                report_bytes;
    reg  [TRACKED_OPS-1:0]     ack_hit;
    reg  [5:0]                 ack_bytes;
    wire [TRACKED_OPS-1:0]     report_hit;
    wire [TRACKED_OPS-1:0]     done;
    wire [TRACKED_OPS-1:0]     grant;
    reg  [2:0]                 grant_slot;
    integer                    index;
    integer                    pick;
    wire                       rst_n;

    // The tracker releases its own copy of the core reset: one synchroniser
    // for the whole spine would have to reach every tracker register in a
    // cycle.
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (raw_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // Total report from the lane
    always @(posedge clk) begin
        if (!rst_n)
            report_valid <= 1'b0;
        else
            report_valid <= total_valid;
    end

    always @(posedge clk) begin
        report_slot  <= total_slot;
        report_bytes <= total_bytes;
    end

    // Ack register, decoded so that each slot's add starts from a flop
    always @(posedge clk) begin
        for (index = 0; index < TRACKED_OPS; index = index + 1) begin
            if (!rst_n)
                ack_hit[index] <= 1'b0;
            else
                ack_hit[index] <= ack_valid & (ack_tag[8:6] == index[2:0]);
        end
    end

    always @(posedge clk) begin
        ack_bytes <= ack_tag[5:0];
    end

    // Lowest done slot
    assign grant = done & (~done + 1'b1);

    always @(*) begin
        grant_slot = 3'd0;
        for (pick = 0; pick < TRACKED_OPS; pick = pick + 1) begin
            if (grant[pick])
                grant_slot = grant_slot | pick[2:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cpl_valid <= 1'b0;
        else
            cpl_valid <= |done;
    end

    always @(posedge clk) begin
        cpl_slot <= grant_slot;
    end

    // Per-slot count, total and known flag
    genvar slot;
    generate
        for (slot = 0; slot < TRACKED_OPS; slot = slot + 1) begin : g_slot
            localparam [2:0] INDEX = slot;

            reg  [44:0] acked;
            reg  [44:0] total;
            reg         known;
            wire        acked_clk;
            wire        total_clk;
            wire        clear;

            assign clear            = grant[slot];
            assign report_hit[slot] = report_valid & (report_slot == INDEX);
            assign done[slot]       = known & (acked == total);

            clock_gate u_acked_gate (
                .clk         (clk),
                .enable      (ack_hit[slot] | clear | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (acked_clk)
            );

            always @(posedge acked_clk) begin
                if (!rst_n || clear)
                    acked <= 45'd0;
                else
                    acked <= acked + {39'd0, ack_bytes};
            end

            // The total needs no clear, because known guards it
            clock_gate u_total_gate (
                .clk         (clk),
                .enable      (report_hit[slot]),
                .test_enable (scan_en),
                .gated_clk   (total_clk)
            );

            always @(posedge total_clk) begin
                total <= report_bytes;
            end

            always @(posedge clk) begin
                if (!rst_n || clear)
                    known <= 1'b0;
                else if (report_hit[slot])
                    known <= 1'b1;
            end
        end
    endgenerate

endmodule
