// Staging buffer of 512 sectors in ten single-port 256x64 macros.
// Bank A holds the even slots in u_data0 to u_data3 and u_meta0, bank B the odd
// slots in u_data4 to u_data7 and u_meta1, and slot s sits in word s[8:1] of its
// bank. A read takes its bank, and a write that meets it is kept one cycle in a
// write register and written then from there. Data reads pass the bank select
// into the read register, and metadata reads go to the skid queue unregistered.
module lane_staging (
    input  wire         clk,

    input  wire         data_write,
    input  wire [8:0]   data_write_slot,
    input  wire [255:0] data_write_word,
    input  wire         data_buffer_write,
    input  wire [8:0]   data_buffer_slot,
    input  wire         data_read,
    input  wire [8:0]   data_read_slot,
    output reg  [255:0] data_read_word,

    input  wire         meta_write,
    input  wire [8:0]   meta_write_slot,
    input  wire [61:0]  meta_write_word,
    input  wire         meta_buffer_write,
    input  wire [8:0]   meta_buffer_slot,
    input  wire         meta_read,
    input  wire [8:0]   meta_read_slot,
    output wire [56:0]  meta_read_word
);

    // Write registers. A held write drains in the next cycle, so they load
    // every cycle and the scheduler's valid decides whether they are used.
    reg [255:0] data_buffer_word;
    reg [61:0]  meta_buffer_word;

    always @(posedge clk) begin
        data_buffer_word <= data_write_word;
        meta_buffer_word <= meta_write_word;
    end

    // Data bank ports, reads first
    wire         data_read_a = data_read & ~data_read_slot[0];
    wire         data_read_b = data_read & data_read_slot[0];
    wire         data_buffer_a = data_buffer_write & ~data_buffer_slot[0];
    wire         data_buffer_b = data_buffer_write & data_buffer_slot[0];
    wire         data_write_a = ~data_read_a & (data_buffer_a | (data_write & ~data_write_slot[0]));
    wire         data_write_b = ~data_read_b & (data_buffer_b | (data_write & data_write_slot[0]));
    wire         data_enable_a = data_read_a | data_write_a;
    wire         data_enable_b = data_read_b | data_write_b;
    wire [7:0]   data_store_a = data_buffer_a ? data_buffer_slot[8:1] : data_write_slot[8:1];
    wire [7:0]   data_store_b = data_buffer_b ? data_buffer_slot[8:1] : data_write_slot[8:1];
    wire [7:0]   data_address_a = data_read_a ? data_read_slot[8:1] : data_store_a;
    wire [7:0]   data_address_b = data_read_b ? data_read_slot[8:1] : data_store_b;
    wire [255:0] data_word_a = data_buffer_a ? data_buffer_word : data_write_word;
    wire [255:0] data_word_b = data_buffer_b ? data_buffer_word : data_write_word;

    // Metadata bank ports, reads first
    wire         meta_read_a = meta_read & ~meta_read_slot[0];
    wire         meta_read_b = meta_read & meta_read_slot[0];
    wire         meta_buffer_a = meta_buffer_write & ~meta_buffer_slot[0];
    wire         meta_buffer_b = meta_buffer_write & meta_buffer_slot[0];
    wire         meta_write_a = ~meta_read_a & (meta_buffer_a | (meta_write & ~meta_write_slot[0]));
    wire         meta_write_b = ~meta_read_b & (meta_buffer_b | (meta_write & meta_write_slot[0]));
    wire         meta_enable_a = meta_read_a | meta_write_a;
    wire         meta_enable_b = meta_read_b | meta_write_b;
    wire [7:0]   meta_store_a = meta_buffer_a ? meta_buffer_slot[8:1] : meta_write_slot[8:1];
    wire [7:0]   meta_store_b = meta_buffer_b ? meta_buffer_slot[8:1] : meta_write_slot[8:1];
    wire [7:0]   meta_address_a = meta_read_a ? meta_read_slot[8:1] : meta_store_a;
    wire [7:0]   meta_address_b = meta_read_b ? meta_read_slot[8:1] : meta_store_b;
    wire [63:0]  meta_word_a = {2'b00, meta_buffer_a ? meta_buffer_word : meta_write_word};
    wire [63:0]  meta_word_b = {2'b00, meta_buffer_b ? meta_buffer_word : meta_write_word};

    wire [63:0] data_out [0:7];
    wire [63:0] meta_out_a;
    wire [63:0] meta_out_b;

    // Bank A
    staging_ram u_data0 (
        .clk        (clk),
        .enable     (data_enable_a),
        .write      (data_write_a),
        .address    (data_address_a),
        .write_data (data_word_a[63:0]),
        .read_data  (data_out[0])
    );

    staging_ram u_data1 (
        .clk        (clk),
        .enable     (data_enable_a),
        .write      (data_write_a),
        .address    (data_address_a),
        .write_data (data_word_a[127:64]),
        .read_data  (data_out[1])
    );

    staging_ram u_data2 (
        .clk        (clk),
        .enable     (data_enable_a),
        .write      (data_write_a),
        .address    (data_address_a),
        .write_data (data_word_a[191:128]),
        .read_data  (data_out[2])
    );

    staging_ram u_data3 (
        .clk        (clk),
        .enable     (data_enable_a),
        .write      (data_write_a),
        .address    (data_address_a),
        .write_data (data_word_a[255:192]),
        .read_data  (data_out[3])
    );

    staging_ram u_meta0 (
        .clk        (clk),
        .enable     (meta_enable_a),
        .write      (meta_write_a),
        .address    (meta_address_a),
        .write_data (meta_word_a),
        .read_data  (meta_out_a)
    );

    // Bank B
    staging_ram u_data4 (
        .clk        (clk),
        .enable     (data_enable_b),
        .write      (data_write_b),
        .address    (data_address_b),
        .write_data (data_word_b[63:0]),
        .read_data  (data_out[4])
    );

    staging_ram u_data5 (
        .clk        (clk),
        .enable     (data_enable_b),
        .write      (data_write_b),
        .address    (data_address_b),
        .write_data (data_word_b[127:64]),
        .read_data  (data_out[5])
    );

    staging_ram u_data6 (
        .clk        (clk),
        .enable     (data_enable_b),
        .write      (data_write_b),
        .address    (data_address_b),
        .write_data (data_word_b[191:128]),
        .read_data  (data_out[6])
    );

    staging_ram u_data7 (
        .clk        (clk),
        .enable     (data_enable_b),
        .write      (data_write_b),
        .address    (data_address_b),
        .write_data (data_word_b[255:192]),
        .read_data  (data_out[7])
    );

    staging_ram u_meta1 (
        .clk        (clk),
        .enable     (meta_enable_b),
        .write      (meta_write_b),
        .address    (meta_address_b),
        .write_data (meta_word_b),
        .read_data  (meta_out_b)
    );

    // Bank of the read in flight
    reg data_bank;
    reg meta_bank;

    always @(posedge clk) begin
        data_bank <= data_read_slot[0];
        meta_bank <= meta_read_slot[0];
    end

    // Read register, D_k or D_k+4
    integer part;

    always @(posedge clk) begin
        for (part = 0; part < 4; part = part + 1) begin
            data_read_word[64*part +: 64] <= data_bank ? data_out[part+4] : data_out[part];
        end
    end

    // Address bits 4:0 are always zero, so the queue keeps bits 61:5 only.
    assign meta_read_word = meta_bank ? meta_out_b[61:5] : meta_out_a[61:5];

    wire [13:0] unused_meta_bits = {meta_out_b[63:62], meta_out_b[4:0], meta_out_a[63:62], meta_out_a[4:0]};

endmodule
