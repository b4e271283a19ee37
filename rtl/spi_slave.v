// SPI slave shifter

module spi_slave (
    input  wire        spi_clk_dom,
    input  wire        miso_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        shift_en,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output reg  [6:0]  write_addr,
    output reg  [8:0]  write_data,
    output reg         write_toggle,
    output reg  [6:0]  read_addr,
    output reg         read_toggle,
    input  wire [15:0] read_data,
    input  wire        read_done_toggle
);

    reg  [5:0]  bit_count;
    reg  [22:0] shift_in;
    reg  [15:0] miso_shift;
    wire        rst_n_frame;
    wire        write_fire;
    wire        read_fire;
    wire        clk_write_hold;
    wire        read_done_sync;
    wire        read_data_ready;

    // Reset frame logic between frames
    // No clock edge arrives between mode 0 frames, so chip select clears the shifter asynchronously.
    assign rst_n_frame = test_mode ? rst_n : (rst_n & ~spi_cs_n);

    // Count rising edges
    always @(posedge spi_clk_dom or negedge rst_n_frame) begin
        if (!rst_n_frame) begin
            bit_count <= 6'd0;
        end else if (!bit_count[5]) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // Shift MOSI in
    always @(posedge spi_clk_dom or negedge rst_n_frame) begin
        if (!rst_n_frame) begin
            shift_in <= 23'd0;
        end else begin
            shift_in <= {shift_in[21:0], spi_mosi};
        end
    end

    // Decode frame events
    assign write_fire = (bit_count == 6'd23) & ~shift_in[22];
    assign read_fire = (bit_count == 6'd7) & shift_in[6];

    // Hold write request
    clock_gate u_write_hold_gate (
        .clk         (spi_clk_dom),
        .enable      (write_fire),
        .test_enable (shift_en),
        .gated_clk   (clk_write_hold)
    );

    always @(posedge clk_write_hold or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 7'd0;
            write_data <= 9'd0;
        end else begin
            write_addr <= shift_in[21:15];
            write_data <= {shift_in[7:0], spi_mosi};
        end
    end

    always @(posedge spi_clk_dom or negedge rst_n) begin
        if (!rst_n) begin
            write_toggle <= 1'b0;
        end else if (write_fire) begin
            write_toggle <= ~write_toggle;
        end
    end

    // Hold read request
    always @(posedge spi_clk_dom or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 7'd0;
            read_toggle <= 1'b0;
        end else if (read_fire) begin
            read_addr <= {shift_in[5:0], spi_mosi};
            read_toggle <= ~read_toggle;
        end
    end

    // Synchronize read completion
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_read_done_sync (
        .clk   (spi_clk_dom),
        .rst_n (rst_n),
        .d     (read_done_toggle),
        .q     (read_done_sync)
    );

    assign read_data_ready = (read_done_sync == read_toggle);

    // Shift MISO out on the falling edge
    // The core answer is loaded only once its toggle has crossed, and a late answer returns zero.
    always @(posedge miso_clk or negedge rst_n_frame) begin
        if (!rst_n_frame) begin
            miso_shift <= 16'd0;
        end else if (bit_count == 6'd16) begin
            miso_shift <= read_data_ready ? read_data : 16'd0;
        end else begin
            miso_shift <= {miso_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = miso_shift[15];

endmodule
