// Request issue. A sector with bytes to write takes the next staging slot,
// writes its metadata and enters the request output register, which has a
// skid register behind it so that sm_req_ready steers only these two. A sector
// is admitted while fewer than 32 reads are outstanding or waiting here and
// fewer than 512 staging slots are in use, both counted from registers.
module lane_request (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sector_valid,
    input  wire        sector_has,
    input  wire        sector_swap,
    input  wire [12:0] sector_phys,
    input  wire [43:0] sector_addr,
    input  wire [4:0]  sector_last_byte,
    input  wire [2:0]  sector_slot,
    output wire        sector_accept,

    output wire        sm_req_valid,
    input  wire        sm_req_ready,
    output wire [17:0] sm_req_addr,

    output wire        meta_write,
    output wire [8:0]  meta_slot,
    output wire [61:0] meta_word,

    output wire        rsp_expected,
    output wire        rsp_swap,
    input  wire        rsp_pop,
    input  wire        slot_release
);

    reg        out_valid;
    reg [12:0] out_addr;
    reg        out_swap;
    reg        skid_valid;
    reg [12:0] skid_addr;
    reg        skid_swap;
    reg [5:0]  reads;
    reg [9:0]  slots_used;
    reg [8:0]  slot_next;
    reg        meta_pulse;
    reg [8:0]  meta_index;
    reg [61:0] meta_data;
    wire       pop;

    assign sector_accept = ~skid_valid & ~reads[5] & ~slots_used[9];

    wire admit    = sector_valid & sector_has & sector_accept;
    wire transfer = out_valid & sm_req_ready;

    // counters and handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            reads      <= 6'd0;
            slots_used <= 10'd0;
            slot_next  <= 9'd0;
            meta_pulse <= 1'b0;
        end else begin
            out_valid  <= skid_valid | admit | (out_valid & ~transfer);
            skid_valid <= skid_valid ? ~transfer : (admit & out_valid & ~transfer);
            reads      <= reads + {5'd0, admit} - {5'd0, pop};
            slots_used <= slots_used + {9'd0, admit} - {9'd0, slot_release};
            meta_pulse <= admit;
            if (admit)
                slot_next <= slot_next + 9'd1;
        end
    end

    // output and skid registers
    always @(posedge clk) begin
        if (~out_valid | transfer) begin
            out_addr <= skid_valid ? skid_addr : sector_phys;
            out_swap <= skid_valid ? skid_swap : sector_swap;
        end
        if (~skid_valid) begin
            skid_addr <= sector_phys;
            skid_swap <= sector_swap;
        end
    end

    // metadata, qualified by meta_write
    always @(posedge clk) begin
        meta_index <= slot_next;
        meta_data  <= {sector_last_byte, 5'd0, sector_slot, sector_addr, 5'd0};
    end

    lane_inflight u_inflight (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (transfer),
        .push_swap   (out_swap),
        .pop_request (rsp_pop),
        .pop         (pop),
        .head_valid  (rsp_expected),
        .head_swap   (rsp_swap)
    );

    assign sm_req_valid = out_valid;
    assign sm_req_addr  = {out_addr, 5'd0};
    assign meta_write   = meta_pulse;
    assign meta_slot    = meta_index;
    assign meta_word    = meta_data;

endmodule
