// Read scheduling for the staging buffer.
// Reads take their bank first. A data or metadata write that meets a read on
// its bank waits one cycle in the staging buffer's write register and is
// written in the next cycle, when the read has moved to the other bank. The
// metadata stream reads up to four slots ahead of the data stream into the
// skid queue, and the data stream reads slot r once its data is in the macro,
// its metadata is queued or being read, and a credit is held.
module lane_read_stream (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       data_write,
    output wire [8:0] data_write_slot,
    output reg        data_buffer_write,
    output wire [8:0] data_buffer_slot,
    output wire       data_read,
    output wire [8:0] data_read_slot,

    input  wire       meta_write,
    input  wire       meta_write_bank,
    output reg        meta_buffer_write,
    output wire [8:0] meta_buffer_slot,
    output wire       meta_read,
    output wire [8:0] meta_read_slot,

    input  wire       credit_available,

    output reg        read_issued,
    output reg        read_valid
);

    // Pointers count from reset, with one wrap bit above the slot number.
    // Write pointers count arriving writes and stored pointers the writes that
    // have reached the macros, so a held write is the slot its stored pointer
    // names.
    reg [9:0] data_write_pointer;
    reg [9:0] data_stored_pointer;
    reg [9:0] data_read_pointer;
    reg [9:0] meta_write_pointer;
    reg [9:0] meta_stored_pointer;
    reg [9:0] meta_read_pointer;

    // Metadata stream
    wire [2:0] meta_lead = meta_read_pointer[2:0] - data_read_pointer[2:0];
    wire       meta_pending = meta_stored_pointer != meta_read_pointer;

    // An entry is refilled at the end of the cycle after its metadata read,
    // and the formatter takes the old contents two cycles after the data
    // read, so slot m may be read once the data read of slot m - 4 has been
    // issued.
    assign meta_read = meta_pending & ~meta_lead[2];

    wire meta_ready = (meta_lead != 3'd0) | meta_read;
    wire meta_hold = meta_write & meta_read & (meta_write_bank == meta_read_pointer[0]);

    // Data stream
    wire data_pending = data_stored_pointer != data_read_pointer;

    assign data_read = data_pending & meta_ready & credit_available;

    wire data_hold = data_write & data_read & (data_write_pointer[0] == data_read_pointer[0]);

    assign data_write_slot = data_write_pointer[8:0];
    assign data_buffer_slot = data_stored_pointer[8:0];
    assign data_read_slot = data_read_pointer[8:0];
    assign meta_buffer_slot = meta_stored_pointer[8:0];
    assign meta_read_slot = meta_read_pointer[8:0];

    wire [9:0] data_write_next = data_write_pointer + {9'd0, data_write};
    wire [9:0] meta_write_next = meta_write_pointer + {9'd0, meta_write};

    always @(posedge clk) begin
        if (!rst_n) begin
            data_write_pointer <= 10'd0;
            data_stored_pointer <= 10'd0;
            data_read_pointer <= 10'd0;
            data_buffer_write <= 1'b0;
            meta_write_pointer <= 10'd0;
            meta_stored_pointer <= 10'd0;
            meta_read_pointer <= 10'd0;
            meta_buffer_write <= 1'b0;
        end else begin
            data_write_pointer <= data_write_next;
            data_stored_pointer <= data_hold ? data_write_pointer : data_write_next;
            data_buffer_write <= data_hold;
            meta_write_pointer <= meta_write_next;
            meta_stored_pointer <= meta_hold ? meta_write_pointer : meta_write_next;
            meta_buffer_write <= meta_hold;
            if (data_read) begin
                data_read_pointer <= data_read_pointer + 10'd1;
            end
            if (meta_read) begin
                meta_read_pointer <= meta_read_pointer + 10'd1;
            end
        end
    end

    // Macro read at edge 4, read register at edge 5
    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_issued <= data_read;
            read_valid <= read_issued;
        end
    end

endmodule
