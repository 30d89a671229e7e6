// Descriptor walker. It steps the box one 32-byte sector per cycle in
// shared-memory order, dimension 0 fastest, with the next address of every
// dimension held in a candidate register. The wrap flags and the one-hot choice
// of candidate are registered one step ahead, and the candidates are kept in
// carry-save form, so a step is a registered select and one row of full adders.
// The next operation waits in a pending register, so it starts in the cycle
// after the last sector of the current one.
module lane_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         next_valid,
    input  wire [2:0]   next_slot,
    input  wire         next_malformed,
    input  wire [43:0]  next_start,
    input  wire [14:0]  next_header,
    input  wire [27:0]  next_dim0,
    input  wire [243:0] next_dims,
    output wire         next_take,

    input  wire         sector_accept,
    output wire         sector_valid,
    output wire         sector_has,
    output wire         sector_swap,
    output wire [12:0]  sector_phys,
    output wire [43:0]  sector_addr,
    output wire [4:0]   sector_last_byte,
    output wire [2:0]   sector_slot,

    output wire         total_valid,
    output wire [2:0]   total_slot,
    output wire [44:0]  total_bytes
);

    // next operation, copied from the table head
    wire        clock_pending;
    reg         pending;
    reg [2:0]   pending_slot;
    reg         pending_malformed;
    reg [43:0]  pending_start;
    reg [14:0]  pending_header;
    reg [27:0]  pending_dim0;
    reg [243:0] pending_dims;

    // current operation
    wire        clock_op;
    reg [2:0]   op_slot;
    reg [1:0]   op_swizzle;
    reg [27:0]  op_dim0;
    reg [103:0] op_limits;
    wire        clock_strides;
    reg [139:0] op_strides;

    // sector state
    reg          active;
    reg  [87:0]  address;
    wire [439:0] candidate;
    reg  [5:0]   choose;
    reg  [6:0]   column;
    reg  [31:0]  index;
    reg  [4:0]   wrap;
    reg  [4:1]   in_bounds;
    reg  [12:0]  smem_sector;

    // sector register
    reg        sector_full;
    reg        sector_issue;
    reg        sector_end;
    reg        sector_half_swap;
    reg [12:0] sector_physical;
    reg [43:0] sector_global;
    reg [4:0]  sector_span_last;
    reg [2:0]  sector_op;

    wire sector_leave = sector_full & (~sector_issue | sector_accept);
    wire sector_free  = ~sector_full | sector_leave;

    // step decode
    wire [5:0] prefix  = {&wrap[4:0], &wrap[3:0], &wrap[2:0], &wrap[1:0], wrap[0], 1'b1};
    wire [4:0] step    = prefix[4:0] & ~wrap;
    wire       done    = prefix[5];
    wire       start   = (~active | done) & pending;
    wire       advance = sector_free & (active | pending);
    wire       load    = advance & start;
    wire       walk    = advance & active & ~done;
    wire       refill;

    assign next_take = refill;

    clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (refill),
        .test_enable (scan_en),
        .gated_clk   (clock_pending)
    );

    always @(posedge clock_pending) begin
        pending_slot      <= next_slot;
        pending_malformed <= next_malformed;
        pending_start     <= next_start;
        pending_header    <= next_header;
        pending_dim0      <= next_dim0;
        pending_dims      <= next_dims;
    end

    clock_gate u_gate_op (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clock_op)
    );

    always @(posedge clock_op) begin : op_load
        integer m;
        op_slot    <= pending_slot;
        op_swizzle <= pending_header[14:13];
        op_dim0    <= pending_dim0;
        for (m = 0; m < 4; m = m + 1)
            op_limits[m*26 +: 26] <= pending_dims[m*61 +: 26];
    end

    // dimension 0 fields: last sector, lower and upper edge
    wire [6:0] last0         = op_dim0[27:21];
    wire [7:0] lower0_sector = op_dim0[20:13];
    wire [7:0] upper0_sector = op_dim0[12:5];
    wire [4:0] upper0_byte   = op_dim0[4:0];
    wire [6:0] pending_last0 = pending_dim0[27:21];

    // State after a step. The late advance signal only selects between this
    // and the held state.
    wire        active_step  = start | ~done;
    wire        refill_step  = next_valid & (~pending | start);
    wire        pending_step = refill_step | (pending & ~start);
    wire        pending_hold = pending | next_valid;
    reg  [6:0]  column_step;
    reg  [4:0]  wrap_step;
    reg  [31:0] index_step;
    reg  [4:1]  in_bounds_step;

    always @(*) begin
        if (start) begin
            column_step  = 7'd0;
            wrap_step[0] = pending_malformed | (pending_last0 == 7'd0);
        end else if (step[0]) begin
            column_step  = column + 7'd1;
            wrap_step[0] = (column + 7'd1 == last0);
        end else begin
            column_step  = 7'd0;
            wrap_step[0] = (last0 == 7'd0);
        end
    end

    genvar k;

    // An entry that is malformed starts with every dimension wrapped and out
    // of bounds, so it yields one sector that issues nothing.
    generate
        for (k = 1; k < 5; k = k + 1) begin : dim
            wire [7:0] last          = op_limits[(k-1)*26+18 +: 8];
            wire [8:0] lower         = op_limits[(k-1)*26+9 +: 9];
            wire [8:0] upper         = op_limits[(k-1)*26 +: 9];
            wire [7:0] pending_last  = pending_dims[(k-1)*61+18 +: 8];
            wire [8:0] pending_lower = pending_dims[(k-1)*61+9 +: 9];
            wire [8:0] pending_upper = pending_dims[(k-1)*61 +: 9];
            wire [7:0] count         = index[(k-1)*8 +: 8];
            wire [8:0] count_up      = {1'b0, count} + 9'd1;

            always @(*) begin
                if (start) begin
                    index_step[(k-1)*8 +: 8] = 8'd0;
                    wrap_step[k]             = pending_malformed | (pending_last == 8'd0);
                    in_bounds_step[k]        = ~pending_malformed & (pending_lower == 9'd0) & (pending_upper != 9'd0);
                end else if (step[k]) begin
                    index_step[(k-1)*8 +: 8] = count_up[7:0];
                    wrap_step[k]             = (count_up[7:0] == last);
                    in_bounds_step[k]        = (count_up >= lower) & (count_up < upper);
                end else if (prefix[k+1]) begin
                    index_step[(k-1)*8 +: 8] = 8'd0;
                    wrap_step[k]             = (last == 8'd0);
                    in_bounds_step[k]        = (lower == 9'd0) & (upper != 9'd0);
                end else begin
                    index_step[(k-1)*8 +: 8] = count;
                    wrap_step[k]             = wrap[k];
                    in_bounds_step[k]        = in_bounds[k];
                end
            end
        end
    endgenerate

    // candidate choice for the next cycle, with and without a step
    wire [5:0] prefix_step = {&wrap_step[4:0], &wrap_step[3:0], &wrap_step[2:0], &wrap_step[1:0], wrap_step[0], 1'b1};
    wire       start_after = (~active_step | prefix_step[5]) & pending_step;
    wire       start_held  = (~active | done) & pending_hold;
    wire [5:0] choose_step = start_after ? 6'b100000 : {1'b0, prefix_step[4:0] & ~wrap_step};
    wire [5:0] choose_held = start_held ? 6'b100000 : {1'b0, step};
    wire       start_next  = advance ? start_after : start_held;

    assign refill = advance ? refill_step : (next_valid & ~pending);

    always @(posedge clk) begin
        if (!rst_n) begin
            active  <= 1'b0;
            pending <= 1'b0;
        end else if (advance) begin
            active  <= active_step;
            pending <= pending_step;
        end else begin
            pending <= pending_hold;
        end
    end

    always @(posedge clk) begin
        choose <= advance ? choose_step : choose_held;
        if (advance) begin
            column    <= column_step;
            wrap      <= wrap_step;
            index     <= index_step;
            in_bounds <= in_bounds_step;
        end
        if (load)
            smem_sector <= pending_header[12:0];
        else if (walk)
            smem_sector <= smem_sector + 13'd1;
    end

    // The strides are loaded as soon as the next operation is chosen, one
    // cycle ahead of its start, so the adders need no stride multiplexer.
    wire [243:0] stride_source = refill ? next_dims : pending_dims;

    clock_gate u_gate_strides (
        .clk         (clk),
        .enable      (start_next),
        .test_enable (scan_en),
        .gated_clk   (clock_strides)
    );

    always @(posedge clock_strides) begin : stride_load
        integer m;
        for (m = 0; m < 4; m = m + 1)
            op_strides[m*35 +: 35] <= stride_source[m*61+26 +: 35];
    end

    // Address step. The chosen candidate becomes the address, and each stride
    // is added to it for the candidates of the dimensions at or below the one
    // that steps. A candidate is a pair of rows whose sum is the address.
    reg  [87:0]  base;
    wire [439:0] sums;

    always @(*) begin : choice
        integer m;
        base = {44'd0, {44{choose[5]}} & pending_start};
        for (m = 0; m < 5; m = m + 1) begin
            base = base | ({88{choose[m]}} & candidate[m*88 +: 88]);
        end
    end

    generate
        for (k = 0; k < 5; k = k + 1) begin : step_add
            wire [43:0] addend;

            if (k == 0) begin : one
                assign addend = 44'd1;
            end else begin : stride
                assign addend = {9'd0, op_strides[(k-1)*35 +: 35]};
            end

            lane_csa_layer #(.ROWS(3), .WIDTH(44)) u_add (
                .rows_in  ({addend, base}),
                .rows_out (sums[k*88 +: 88])
            );
        end
    endgenerate

    // The address and candidate registers have their own clock gates, which
    // keeps a hold multiplexer out of the step path.
    wire clock_address;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (load | walk),
        .test_enable (scan_en),
        .gated_clk   (clock_address)
    );

    always @(posedge clock_address) begin
        address <= base;
    end

    generate
        for (k = 0; k < 5; k = k + 1) begin : cand
            wire       clock_candidate;
            reg [87:0] value;

            clock_gate u_gate_candidate (
                .clk         (clk),
                .enable      (load | (walk & prefix[k])),
                .test_enable (scan_en),
                .gated_clk   (clock_candidate)
            );

            always @(posedge clock_candidate) begin
                value <= sums[k*88 +: 88];
            end

            assign candidate[k*88 +: 88] = value;
        end
    endgenerate

    // byte span, clipped by element at the upper edge of dimension 0
    wire [7:0] column_wide = {1'b0, column};
    wire       below       = column_wide < lower0_sector;
    wire       before_edge = column_wide < upper0_sector;
    wire       at_edge     = column_wide == upper0_sector;
    wire       column_has  = ~below & (before_edge | (at_edge & (upper0_byte != 5'd0)));
    wire [4:0] span_last   = before_edge ? 5'd31 : upper0_byte - 5'd1;

    // swizzle, sector bits 6:5 only
    wire [12:0] physical = {smem_sector[12:2],
                            smem_sector[1] ^ (op_swizzle[1] & op_swizzle[0] & smem_sector[4]),
                            smem_sector[0] ^ (op_swizzle[1] & smem_sector[3])};
    wire        half_swap = (|op_swizzle) & smem_sector[2];

    always @(posedge clk) begin
        if (!rst_n)
            sector_full <= 1'b0;
        else if (sector_free)
            sector_full <= advance & active;
    end

    always @(posedge clk) begin
        if (sector_free) begin
            sector_issue     <= column_has & (&in_bounds);
            sector_end       <= done;
            sector_half_swap <= half_swap;
            sector_physical  <= physical;
            sector_global    <= address[43:0] + address[87:44];
            sector_span_last <= span_last;
            sector_op        <= op_slot;
        end
    end

    // Byte total per operation, in 45 bits so that the largest box (256^5
    // elements of 16 bytes) is counted exactly
    reg  [44:0] byte_count;
    reg         total_pulse;
    reg  [2:0]  total_op;
    reg  [44:0] total_count;
    wire [5:0]  sector_bytes = sector_issue ? {1'b0, sector_span_last} + 6'd1 : 6'd0;
    wire [44:0] running      = byte_count + {39'd0, sector_bytes};

    always @(posedge clk) begin
        if (!rst_n) begin
            byte_count  <= 45'd0;
            total_pulse <= 1'b0;
        end else begin
            total_pulse <= sector_leave & sector_end;
            if (sector_leave)
                byte_count <= sector_end ? 45'd0 : running;
        end
    end

    always @(posedge clk) begin
        total_op    <= sector_op;
        total_count <= running;
    end

    assign sector_valid     = sector_full;
    assign sector_has       = sector_issue;
    assign sector_swap      = sector_half_swap;
    assign sector_phys      = sector_physical;
    assign sector_addr      = sector_global;
    assign sector_last_byte = sector_span_last;
    assign sector_slot      = sector_op;
    assign total_valid      = total_pulse;
    assign total_slot       = total_op;
    assign total_bytes      = total_count;

endmodule
