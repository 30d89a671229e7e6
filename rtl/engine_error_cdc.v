// Lane error events from core_clk to ERROR_STATUS by a four-phase request and
// acknowledge. The core side collects events in pending bits and, while the
// crossing is idle, moves them into a snapshot that stays stable until the
// acknowledge has fallen again. The fabric side passes the snapshot to
// ERROR_STATUS once per request. Pending events are dropped while the fabric
// domain is in reset, so a fabric reset never replays an old event.
module engine_error_cdc (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        fab_reset_core_n,
    input  wire [7:0]  err_descriptor,
    input  wire [7:0]  err_framing,

    input  wire        fab_clk,
    input  wire        fab_reset_n,
    input  wire        core_reset_fab_n,
    output wire [15:0] error_set
);

    wire        core_side_reset_n;
    wire        fab_side_reset_n;
    wire [15:0] events;
    reg  [15:0] pending;
    reg  [15:0] snapshot;
    reg         request;
    reg         acknowledge;
    wire        acknowledge_core;
    wire        request_fab;
    wire        handoff;
    wire        capture;

    // Core side
    assign core_side_reset_n = core_reset_n & fab_reset_core_n;
    assign events            = {err_framing, err_descriptor};

    sync_2ff u_acknowledge_sync (
        .clk (core_clk),
        .d   (acknowledge),
        .q   (acknowledge_core)
    );

    assign handoff = (|pending) & !request & !acknowledge_core;

    always @(posedge core_clk) begin
        if (!core_side_reset_n) begin
            pending <= 16'd0;
            request <= 1'b0;
        end else begin
            pending <= (handoff ? 16'd0 : pending) | events;
            request <= handoff | (request & !acknowledge_core);
        end
    end

    always @(posedge core_clk) begin
        if (handoff)
            snapshot <= pending;
    end

    // Fabric side
    assign fab_side_reset_n = fab_reset_n & core_reset_fab_n;

    sync_2ff u_request_sync (
        .clk (fab_clk),
        .d   (request),
        .q   (request_fab)
    );

    always @(posedge fab_clk) begin
        if (!fab_side_reset_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_fab;
    end

    // The reset term matters here: a core reset clears the snapshot, and its
    // copy falls at once, ahead of that change.
    assign capture   = fab_side_reset_n & request_fab & !acknowledge;
    assign error_set = {16{capture}} & snapshot;

endmodule
