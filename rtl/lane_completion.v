// Barrier completion. The tracker's report is registered at the pin, and one
// cycle later the entry's barrier id and error flag leave through the barrier
// register while the entry is freed.
module lane_completion #(
    parameter TRACKED_OPS = 3
) (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire                      trk_cpl_valid,
    input  wire [2:0]                trk_cpl_slot,

    input  wire [TRACKED_OPS*16-1:0] barrier_ids,
    input  wire [TRACKED_OPS-1:0]    malformed,
    output wire [TRACKED_OPS-1:0]    free_set,

    output wire                      sm_bar_valid,
    output wire [15:0]               sm_bar_id,
    output wire                      sm_bar_error
);

    reg        report_valid;
    reg [2:0]  report_slot;
    reg        bar_pulse;
    reg [15:0] bar_barrier;
    reg        bar_fault;

    reg [TRACKED_OPS-1:0] report_entry;
    reg [15:0]            barrier_pick;
    reg                   fault_pick;

    always @(*) begin : report_select
        integer i;
        barrier_pick = 16'd0;
        fault_pick   = 1'b0;
        for (i = 0; i < TRACKED_OPS; i = i + 1) begin
            report_entry[i] = report_valid & (report_slot == i[2:0]);
            barrier_pick    = barrier_pick | ({16{report_slot == i[2:0]}} & barrier_ids[i*16 +: 16]);
            fault_pick      = fault_pick | ((report_slot == i[2:0]) & malformed[i]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
            bar_pulse    <= 1'b0;
        end else begin
            report_valid <= trk_cpl_valid;
            bar_pulse    <= report_valid;
        end
    end

    always @(posedge clk) begin
        report_slot <= trk_cpl_slot;
        bar_barrier <= barrier_pick;
        bar_fault   <= fault_pick;
    end

    assign free_set     = report_entry;
    assign sm_bar_valid = bar_pulse;
    assign sm_bar_id    = bar_barrier;
    assign sm_bar_error = bar_fault;

endmodule
