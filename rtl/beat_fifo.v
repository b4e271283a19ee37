// Asynchronous beat FIFO

module beat_fifo (
    input  wire        clk_write,
    input  wire        rst_n_write,
    input  wire        shift_en,
    input  wire        write_enable,
    input  wire [15:0] write_data,
    output wire        write_full,
    output wire [5:0]  write_level,

    input  wire        clk_read,
    input  wire        rst_n_read,
    input  wire        read_clear,
    input  wire        read_pop,
    output wire        read_valid,
    output wire [15:0] read_data
);

    reg  [5:0]   write_binary;
    reg  [5:0]   write_gray;
    reg  [5:0]   read_binary;
    reg  [5:0]   read_gray;
    wire [5:0]   read_gray_sync;
    wire [5:0]   write_gray_sync;
    wire [511:0] storage;

    // Convert read pointer in the write domain
    wire [5:0]   read_binary_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_pointer
            sync_2ff u_read_pointer_sync (
                .clk   (clk_write),
                .rst_n (rst_n_write),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );

            sync_2ff u_write_pointer_sync (
                .clk   (clk_read),
                .rst_n (rst_n_read),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );

            assign read_binary_sync[bit_index] = ^read_gray_sync[5:bit_index];
        end
    endgenerate

    // Compute write side occupancy
    wire [5:0]   write_count = write_binary - read_binary_sync;
    wire         write_now = write_enable & ~write_full;
    wire [5:0]   write_binary_next = write_binary + {5'd0, write_now};

    assign write_full = write_count[5];
    assign write_level = write_binary_next - read_binary_sync;

    // Advance write pointer
    always @(posedge clk_write or negedge rst_n_write) begin
        if (!rst_n_write) begin
            write_binary <= 6'd0;
            write_gray <= 6'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[5:1]};
        end
    end

    // Store beats
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            reg  [15:0] beat_q;
            wire        clk_entry;

            clock_gate u_gate_entry (
                .clk         (clk_write),
                .enable      (write_now & (write_binary[4:0] == entry)),
                .test_enable (shift_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry or negedge rst_n_write) begin
                if (!rst_n_write) begin
                    beat_q <= 16'd0;
                end else begin
                    beat_q <= write_data;
                end
            end

            assign storage[entry * 16 +: 16] = beat_q;
        end
    endgenerate

    // Advance read pointer
    // The write pointer synchronizers need no clear of their own because the write side is held in reset
    // for the whole read side clear, which is longer than two read clock cycles.
    wire [5:0]   read_binary_next = read_binary + 6'd1;

    assign read_valid = (read_gray != write_gray_sync) & ~read_clear;

    always @(posedge clk_read or negedge rst_n_read) begin
        if (!rst_n_read) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else if (read_clear) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else if (read_pop & read_valid) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[5:1]};
        end
    end

    // Select head beat
    assign read_data = storage[read_binary[4:0] * 16 +: 16];

endmodule
