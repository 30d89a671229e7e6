// AHB-Lite slave for the lane enables and the sticky error status. Every
// transfer gets one wait state, in which a write lands before the next
// transfer's address is sampled, so a read always sees the writes ahead of
// it. A LANE_ENABLE write stays in its data phase while the configuration
// crossing is busy or the core domain is in reset, and then starts a new
// transfer. An illegal transfer gets the two-cycle ERROR response and has no
// effect.
module engine_ahb_regs #(
    parameter TRACKED_OPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    output reg  [7:0]  lane_enable,
    output wire        lane_enable_write,
    input  wire        config_pending,
    input  wire        core_in_reset,
    input  wire [15:0] error_set
);

    localparam [1:0] NONSEQ        = 2'b10;
    localparam [1:0] SEQ           = 2'b11;
    localparam [1:0] LANE_ENABLE   = 2'd0;
    localparam [1:0] ERROR_STATUS  = 2'd1;
    localparam [1:0] CONFIG_STATUS = 2'd2;
    localparam [3:0] OPS_FIELD     = TRACKED_OPS[3:0];
    localparam [3:0] LANES_FIELD   = 4'd8;

    reg         phase;
    reg         phase_write;
    reg         phase_error;
    reg  [1:0]  phase_register;
    reg         ready;
    reg  [15:0] error_status;
    reg  [31:0] register_value;
    wire        start;
    wire        legal;
    wire        enable_phase;
    wire        finish;
    wire        status_write;
    wire [15:0] status_clear;

    // Address phase
    assign start = ahb_hsel & ahb_hready & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ));
    assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[7:4] == 4'h0);

    always @(posedge clk) begin
        if (start) begin
            phase_write    <= ahb_hwrite;
            phase_error    <= !legal;
            phase_register <= ahb_haddr[3:2];
        end
    end

    // Data phase
    assign enable_phase      = phase & phase_write & !phase_error & (phase_register == LANE_ENABLE);
    assign lane_enable_write = enable_phase & !config_pending & !core_in_reset;
    assign finish            = phase & (!enable_phase | lane_enable_write);
    assign status_write      = phase & phase_write & !phase_error & (phase_register == ERROR_STATUS);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase     <= 1'b0;
            ready     <= 1'b1;
            ahb_hresp <= 1'b0;
        end else if (phase) begin
            if (finish) begin
                phase <= 1'b0;
                ready <= 1'b1;
            end
        end else if (start) begin
            phase     <= 1'b1;
            ready     <= 1'b0;
            ahb_hresp <= !legal;
        end else begin
            ahb_hresp <= 1'b0;
        end
    end

    assign ahb_hreadyout = ready & rst_n;

    // Read data
    always @(*) begin
        case (phase_register)
            LANE_ENABLE:   register_value = {24'd0, lane_enable};
            ERROR_STATUS:  register_value = {16'd0, error_status};
            CONFIG_STATUS: register_value = {30'd0, core_in_reset, config_pending};
            default:       register_value = {20'd0, LANES_FIELD, 4'd0, OPS_FIELD};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n)
            ahb_hrdata <= 32'd0;
        else if (finish && !phase_write && !phase_error)
            ahb_hrdata <= register_value;
    end

    // LANE_ENABLE
    always @(posedge clk) begin
        if (!rst_n)
            lane_enable <= 8'hFF;
        else if (lane_enable_write)
            lane_enable <= ahb_hwdata[7:0];
    end

    // ERROR_STATUS, where a new event wins over a clear of the same bit
    assign status_clear = status_write ? ahb_hwdata[15:0] : 16'd0;

    always @(posedge clk) begin
        if (!rst_n)
            error_status <= 16'd0;
        else
            error_status <= (error_status & ~status_clear) | error_set;
    end

endmodule
