// Command intake. Beats are registered at the pin and framed one cycle later.
// A header reserves a free operation-table entry, and the five dimension beats
// are checked, reduced to what the walker needs and written into that entry
// while their origin and stride go to the multiplier. sm_cmd_ready is
// registered and looks one beat ahead, so the header of a well-framed command
// always finds a free entry.
module lane_intake #(
    parameter TRACKED_OPS = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   sm_cmd_valid,
    output wire                   sm_cmd_ready,
    input  wire                   sm_cmd_first,
    input  wire                   sm_cmd_last,
    input  wire [127:0]           sm_cmd_data,

    input  wire                   cfg_valid,
    input  wire                   cfg_enable,

    output wire                   err_descriptor,
    output wire                   err_framing,

    input  wire                   free_any,
    input  wire                   free_many,
    input  wire [TRACKED_OPS-1:0] free_entry,

    output wire                   header_write,
    output wire [30:0]            header_data,
    output wire                   dim_write,
    output wire [4:0]             dim_select,
    output wire [TRACKED_OPS-1:0] dim_entry,
    output wire [27:0]            dim0_data,
    output wire [60:0]            dim_data,
    output wire [TRACKED_OPS-1:0] malformed_set,
    output wire [TRACKED_OPS-1:0] closed_set,

    output wire                   product_valid,
    output wire                   product_first,
    output wire                   product_last,
    output wire [TRACKED_OPS-1:0] product_entry,
    output wire [31:0]            product_origin,
    output wire [34:0]            product_stride,
    output wire [43:0]            product_base
);

    // pin registers
    reg         beat_valid;
    reg         beat_first;
    reg         beat_last;
    reg [111:0] beat_data;
    reg         config_valid;
    reg         config_enable;
    reg         ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid    <= 1'b0;
            config_valid  <= 1'b0;
            config_enable <= 1'b0;
        end else begin
            beat_valid    <= sm_cmd_valid & ready;
            config_valid  <= cfg_valid;
            config_enable <= cfg_enable;
        end
    end

    always @(posedge clk) begin
        beat_first <= sm_cmd_first;
        beat_last  <= sm_cmd_last;
        beat_data  <= sm_cmd_data[111:0];
    end

    // header fields
    wire [48:0] global_base = beat_data[48:0];
    wire [17:0] smem_base   = beat_data[66:49];
    wire [15:0] barrier_id  = beat_data[82:67];
    wire [2:0]  elem_log2   = beat_data[85:83];
    wire [2:0]  dims        = beat_data[88:86];
    wire [1:0]  swizzle     = beat_data[90:89];

    // dimension fields
    wire [31:0] size          = beat_data[31:0];
    wire [39:0] stride        = beat_data[71:32];
    wire [31:0] origin        = beat_data[103:72];
    wire [7:0]  box_minus_one = beat_data[111:104];

    // framing state
    reg                   open;
    reg [4:0]             expected;
    reg [TRACKED_OPS-1:0] current;
    reg                   bad;
    reg [2:0]             hold_elem_log2;
    reg [4:1]             hold_used;
    reg [43:0]            hold_base;

    wire header      = beat_valid & beat_first;
    wire body        = beat_valid & ~beat_first & open;
    wire stray       = beat_valid & ~beat_first & ~open;
    wire take        = header & free_any;

    // A header finds the table full only when it cuts an open command, since
    // ready was then high for a body beat. It is dropped, and the beats after
    // it are discarded as strays.
    wire lost        = header & ~free_any;
    wire cut         = header & open;
    wire header_last = take & beat_last;
    wire body_early  = body & beat_last & ~expected[4];
    wire body_late   = body & ~beat_last & expected[4];
    wire body_good   = body & beat_last & expected[4];
    wire body_broken = body_early | body_late;

    // descriptor rules
    wire header_bad = (elem_log2 > 3'd4) | (dims == 3'd0) | (dims > 3'd5) | (|global_base[4:0]) | (|smem_base[4:0]);

    // Dimension 0 is always used, so only dimensions 1 to 4 carry a flag
    wire [4:1] used_mask = (dims == 3'd1) ? 4'b0000 :
                           (dims == 3'd2) ? 4'b0001 :
                           (dims == 3'd3) ? 4'b0011 :
                           (dims == 3'd4) ? 4'b0111 :
                                            4'b1111;

    wire used = |(expected & {hold_used, 1'b1});

    // bounds as box indices, clamped to 0..256 in the decode stage
    wire [33:0] room          = {2'b00, size} - {{2{origin[31]}}, origin};
    wire        room_over     = ~room[33] & ((|room[32:9]) | (room[8] & (|room[7:0])));
    wire [31:0] origin_invert = ~origin;
    wire [8:0]  lower         = ~origin[31] ? 9'd0 : ((|origin_invert[30:8]) ? 9'd256 : origin_invert[8:0] + 9'd1);

    // dimension 0 alignment checks
    wire [4:0] origin_bytes = origin[4:0] << hold_elem_log2;
    wire [4:0] box_low      = (box_minus_one[4:0] + 5'd1) << hold_elem_log2;
    wire       dim0_bad     = (|origin_bytes) | (|box_low);

    wire [31:0] origin_sectors = (hold_elem_log2 == 3'd0) ? {{5{origin[31]}}, origin[31:5]} :
                                 (hold_elem_log2 == 3'd1) ? {{4{origin[31]}}, origin[31:4]} :
                                 (hold_elem_log2 == 3'd2) ? {{3{origin[31]}}, origin[31:3]} :
                                 (hold_elem_log2 == 3'd3) ? {{2{origin[31]}}, origin[31:2]} :
                                                            {origin[31], origin[31:1]};

    wire dim_bad = expected[0] ? dim0_bad : (used & (|stride[4:0]));

    // next framing state
    wire       open_next     = take ? ~beat_last : (body ? ~(beat_last | expected[4]) : (open & ~header));
    wire [4:0] expected_next = take ? 5'b00001 : (body ? {expected[3:0], 1'b0} : expected);
    wire       free_after    = free_many | (free_any & ~take);

    // The next beat to be taken comes after the beat in the register and after
    // the one taken at this edge. Ready stays up without a free entry only
    // while that beat belongs to a started command.
    wire       accept        = sm_cmd_valid & ready;
    wire       accept_opens  = sm_cmd_first & free_after & ~sm_cmd_last;
    wire       accept_inside = ~sm_cmd_first & open_next & ~expected_next[4] & ~sm_cmd_last;
    wire       next_body     = accept ? (accept_opens | accept_inside) : open_next;

    // A header with last takes an entry that free_after does not yet count,
    // so ready drops for one cycle behind it. Only malformed traffic pays.
    wire       accept_single = accept & sm_cmd_first & sm_cmd_last;
    wire       ready_next    = config_valid & config_enable & ~accept_single & (next_body | free_after);

    always @(posedge clk) begin
        if (!rst_n) begin
            open  <= 1'b0;
            ready <= 1'b0;
        end else begin
            open  <= open_next;
            ready <= ready_next;
        end
    end

    always @(posedge clk) begin
        expected <= expected_next;
        if (take) begin
            current        <= free_entry;
            bad            <= header_bad;
            hold_elem_log2 <= elem_log2;
            hold_used      <= used_mask;
            hold_base      <= global_base[48:5];
        end else if (body) begin
            bad <= bad | dim_bad;
        end
    end

    // error events
    reg framing_event;
    reg descriptor_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            framing_event    <= 1'b0;
            descriptor_event <= 1'b0;
        end else begin
            framing_event    <= stray | lost | cut | header_last | body_broken;
            descriptor_event <= body_good & (bad | dim_bad);
        end
    end

    assign sm_cmd_ready   = ready;
    assign err_framing    = framing_event;
    assign err_descriptor = descriptor_event;

    // table writes
    wire [TRACKED_OPS-1:0] current_closes = {TRACKED_OPS{cut | body_broken}} & current;
    wire [TRACKED_OPS-1:0] header_closes  = {TRACKED_OPS{header_last}} & free_entry;

    assign header_data   = {barrier_id, swizzle, smem_base[17:5]};
    assign header_write  = take;

    // Dimension beats take two cycles to decode. The bounds subtraction is
    // registered here, and the clamp and the element-size shifts follow before
    // the table write.
    reg                   decode_write;
    reg [4:0]             decode_select;
    reg [TRACKED_OPS-1:0] decode_entry;
    reg                   decode_used;
    reg                   decode_below;
    reg                   decode_over;
    reg [8:0]             decode_room;
    reg [8:0]             decode_lower;
    reg [34:0]            decode_stride;
    reg [7:0]             decode_box;

    always @(posedge clk) begin
        if (!rst_n)
            decode_write <= 1'b0;
        else
            decode_write <= body;
    end

    always @(posedge clk) begin
        decode_select <= expected;
        decode_entry  <= current;
        decode_used   <= used;
        decode_below  <= room[33];
        decode_over   <= room_over;
        decode_room   <= room[8:0];
        decode_lower  <= lower;
        decode_stride <= stride[39:5];
        decode_box    <= box_minus_one;
    end

    wire [8:0]  upper       = decode_below ? 9'd0 : (decode_over ? 9'd256 : decode_room);
    wire [12:0] lower_bytes = {4'd0, decode_lower} << hold_elem_log2;
    wire [12:0] upper_bytes = {4'd0, upper} << hold_elem_log2;
    wire [12:0] box_bytes   = ({5'd0, decode_box} + 13'd1) << hold_elem_log2;
    wire [7:0]  last_sector = box_bytes[12:5] - 8'd1;

    assign dim_write     = decode_write;
    assign dim_select    = decode_select;
    assign dim_entry     = decode_entry;
    assign dim0_data     = {last_sector[6:0], lower_bytes[12:5], upper_bytes};
    assign dim_data      = decode_used ? {decode_stride, decode_box, decode_lower, upper} : 61'd1;
    assign closed_set    = current_closes | header_closes;
    assign malformed_set = current_closes | header_closes | ({TRACKED_OPS{body_good & (bad | dim_bad)}} & current);

    // multiplier operands in sector units
    assign product_valid  = body;
    assign product_first  = expected[0];
    assign product_last   = body_good;
    assign product_entry  = current;
    assign product_origin = expected[0] ? origin_sectors : (used ? origin : 32'd0);
    assign product_stride = expected[0] ? 35'd1 : stride[39:5];
    assign product_base   = hold_base;

    wire unused_bits = &{1'b0, sm_cmd_data[127:112], origin_invert[31], lower_bytes[4:0], box_bytes[4:0], last_sector[7]};

endmodule
