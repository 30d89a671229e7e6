// Read scheduling for the staging buffer.
// The data write pointer doubles as the response slot counter, because
// responses return in slot order. The metadata stream reads ahead into the skid
// queue whenever its bank is free, and the data stream reads slot r once its
// data is written, its metadata is queued or being read, and a credit is held.
// A read that meets a write on its bank waits one cycle, which moves it onto
// the other bank.
module lane_read_stream (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       data_write,
    output wire [8:0] data_write_slot,
    output wire       data_read,
    output wire [8:0] data_read_slot,

    input  wire       meta_write,
    input  wire       meta_write_bank,
    output wire       meta_read,
    output wire [8:0] meta_read_slot,

    input  wire       queue_space,
    input  wire       credit_available,

    output reg        read_issued,
    output reg        read_valid
);

    // Pointers count from reset, with one wrap bit above the slot number
    reg [9:0] data_write_pointer;
    reg [9:0] data_read_pointer;
    reg [9:0] meta_write_pointer;
    reg [9:0] meta_read_pointer;

    // Metadata stream
    wire meta_pending = meta_write_pointer != meta_read_pointer;
    wire meta_collide = meta_write & (meta_write_bank == meta_read_pointer[0]);

    assign meta_read = meta_pending & queue_space & ~meta_collide;

    // The metadata pointer leads the data pointer by at most the four queue
    // entries, so the low three bits tell whether slot r is already read.
    wire meta_ahead = meta_read_pointer[2:0] != data_read_pointer[2:0];
    wire meta_ready = meta_ahead | meta_read;

    // Data stream
    wire data_pending = data_write_pointer != data_read_pointer;
    wire data_collide = data_write & (data_write_pointer[0] == data_read_pointer[0]);

    assign data_read = data_pending & meta_ready & credit_available & ~data_collide;

    assign data_write_slot = data_write_pointer[8:0];
    assign data_read_slot = data_read_pointer[8:0];
    assign meta_read_slot = meta_read_pointer[8:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            data_write_pointer <= 10'd0;
            data_read_pointer <= 10'd0;
            meta_write_pointer <= 10'd0;
            meta_read_pointer <= 10'd0;
        end else begin
            if (data_write) begin
                data_write_pointer <= data_write_pointer + 10'd1;
            end
            if (data_read) begin
                data_read_pointer <= data_read_pointer + 10'd1;
            end
            if (meta_write) begin
                meta_write_pointer <= meta_write_pointer + 10'd1;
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
