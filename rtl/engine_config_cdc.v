// Lane enables from fab_clk to core_clk by a four-phase request and
// acknowledge. The fabric side raises the request after its own reset, after
// a LANE_ENABLE write and after a core reset, and the enables stay stable
// until the acknowledge has fallen again, because writes wait while the
// crossing is busy. The core side takes the enables on the rising request and
// holds cfg_valid low from a reset of either domain until that happens.
module engine_config_cdc (
    input  wire       fab_clk,
    input  wire       fab_reset_n,
    input  wire       core_reset_fab_n,
    input  wire [7:0] lane_enable,
    input  wire       lane_enable_write,
    output wire       config_pending,

    input  wire       core_clk,
    input  wire       core_reset_n,
    input  wire       fab_reset_core_n,
    output reg        cfg_valid,
    output reg  [7:0] cfg_enable
);

    wire fab_side_reset_n;
    wire core_side_reset_n;
    reg  resend;
    reg  request;
    reg  acknowledge;
    wire acknowledge_fab;
    wire request_core;
    wire launch;
    wire land;

    // Fabric side
    assign fab_side_reset_n = fab_reset_n & core_reset_fab_n;

    sync_2ff u_acknowledge_sync (
        .clk (fab_clk),
        .d   (acknowledge),
        .q   (acknowledge_fab)
    );

    assign launch = resend & !request & !acknowledge_fab;

    always @(posedge fab_clk) begin
        if (!fab_side_reset_n) begin
            resend  <= 1'b1;
            request <= 1'b0;
        end else begin
            resend  <= lane_enable_write | (resend & !launch);
            request <= launch | (request & !acknowledge_fab);
        end
    end

    assign config_pending = resend | request | acknowledge_fab;

    // Core side
    assign core_side_reset_n = core_reset_n & fab_reset_core_n;

    sync_2ff u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_core)
    );

    assign land = request_core & !acknowledge;

    always @(posedge core_clk) begin
        if (!core_side_reset_n) begin
            acknowledge <= 1'b0;
            cfg_valid   <= 1'b0;
            cfg_enable  <= 8'd0;
        end else begin
            acknowledge <= request_core;
            if (land) begin
                cfg_valid  <= 1'b1;
                cfg_enable <= lane_enable;
            end
        end
    end

endmodule
