// SPI register file

module spi_regs (
    input  wire        spi_clk_dom,
    input  wire        miso_clk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        shift_en,
    input  wire        clk,
    input  wire        rst_n_chip,
    output reg  [7:0]  dose,
    output reg  [7:0]  contour,
    output reg  [7:0]  corner_lines,
    output reg  [8:0]  vmin,
    output reg  [7:0]  vstep,
    output reg         core_reset_bit,
    output reg         input_reset_bit,
    input  wire        init_busy,
    input  wire        core_in_reset,
    input  wire        input_in_reset,
    input  wire        line_active,
    input  wire        free_list_empty,
    input  wire        waiting_for_fence,
    input  wire [15:0] cur_line,
    input  wire [15:0] fence_line,
    input  wire [15:0] records_taken,
    input  wire        late_edge,
    input  wire        far_edge,
    input  wire        bad_record,
    input  wire        sort_overflow,
    input  wire        odd_crossings,
    input  wire        beat_overrun
);

    localparam [6:0] ADDR_ID = 7'h00;
    localparam [6:0] ADDR_CONTROL = 7'h01;
    localparam [6:0] ADDR_STATUS = 7'h02;
    localparam [6:0] ADDR_DOSE = 7'h03;
    localparam [6:0] ADDR_CORNER_LINES = 7'h04;
    localparam [6:0] ADDR_VMIN = 7'h05;
    localparam [6:0] ADDR_VSTEP = 7'h06;
    localparam [6:0] ADDR_CONTOUR = 7'h07;
    localparam [6:0] ADDR_LINE = 7'h08;
    localparam [6:0] ADDR_FENCE = 7'h09;
    localparam [6:0] ADDR_RECORDS = 7'h0A;
    localparam [6:0] ADDR_ERROR = 7'h0B;

    localparam [15:0] CHIP_ID = 16'h5652;

    wire [6:0]  write_addr;
    wire [8:0]  write_data;
    wire        write_toggle;
    wire [6:0]  read_addr;
    wire        read_toggle;
    reg  [15:0] read_data_hold;
    wire        write_sync;
    wire        read_sync;
    wire        cs_n_sync;
    reg         write_seen;
    reg         read_seen;
    reg  [1:0]  idle_count;
    reg         armed;
    wire        write_request;
    wire        read_request;
    reg  [5:0]  error_flags;
    wire [5:0]  error_pulses;
    wire [5:0]  error_clear;
    reg  [15:0] read_value;
    wire        clk_dose;
    wire        clk_contour;
    wire        clk_corner_lines;
    wire        clk_vmin;
    wire        clk_vstep;
    wire        clk_read_hold;

    // Run the SPI clock side
    spi_slave u_slave (
        .spi_clk_dom      (spi_clk_dom),
        .miso_clk         (miso_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .shift_en         (shift_en),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .write_addr       (write_addr),
        .write_data       (write_data),
        .write_toggle     (write_toggle),
        .read_addr        (read_addr),
        .read_toggle      (read_toggle),
        .read_data        (read_data_hold),
        .read_done_toggle (read_seen)
    );

    // Synchronize request toggles
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_write_sync (
        .clk   (clk),
        .rst_n (rst_n_chip),
        .d     (write_toggle),
        .q     (write_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (rst_n_chip),
        .d     (read_toggle),
        .q     (read_sync)
    );

    // Synchronize chip select
    // The reset value is the active level, so idle time is counted only from real samples.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n_chip),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    // Arm after four idle cycles
    // A frame that was running when the reset ended is dropped because its requests arrive before the arming.
    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            idle_count <= 2'd0;
            armed <= 1'b0;
        end else if (!armed) begin
            if (cs_n_sync) begin
                idle_count <= idle_count + 2'd1;
                if (idle_count == 2'd3) begin
                    armed <= 1'b1;
                end
            end else begin
                idle_count <= 2'd0;
            end
        end
    end

    // Detect toggle changes
    // Both toggles are followed even while unarmed, so that a dropped request is never taken later.
    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            write_seen <= 1'b0;
            read_seen <= 1'b0;
        end else begin
            write_seen <= write_sync;
            read_seen <= read_sync;
        end
    end

    assign write_request = armed & (write_sync != write_seen);
    assign read_request = armed & (read_sync != read_seen);

    // Write control bits
    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            core_reset_bit <= 1'b0;
            input_reset_bit <= 1'b0;
        end else if (write_request && (write_addr == ADDR_CONTROL)) begin
            core_reset_bit <= write_data[0];
            input_reset_bit <= write_data[1];
        end
    end

    // Write DOSE
    clock_gate u_dose_gate (
        .clk         (clk),
        .enable      (write_request && (write_addr == ADDR_DOSE)),
        .test_enable (shift_en),
        .gated_clk   (clk_dose)
    );

    always @(posedge clk_dose or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            dose <= 8'h80;
        end else begin
            dose <= write_data[7:0];
        end
    end

    // Write CORNER_LINES
    clock_gate u_corner_lines_gate (
        .clk         (clk),
        .enable      (write_request && (write_addr == ADDR_CORNER_LINES)),
        .test_enable (shift_en),
        .gated_clk   (clk_corner_lines)
    );

    always @(posedge clk_corner_lines or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            corner_lines <= 8'h00;
        end else begin
            corner_lines <= write_data[7:0];
        end
    end

    // Write VMIN
    clock_gate u_vmin_gate (
        .clk         (clk),
        .enable      (write_request && (write_addr == ADDR_VMIN)),
        .test_enable (shift_en),
        .gated_clk   (clk_vmin)
    );

    always @(posedge clk_vmin or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            vmin <= 9'h100;
        end else begin
            vmin <= write_data[8:0];
        end
    end

    // Write VSTEP
    clock_gate u_vstep_gate (
        .clk         (clk),
        .enable      (write_request && (write_addr == ADDR_VSTEP)),
        .test_enable (shift_en),
        .gated_clk   (clk_vstep)
    );

    always @(posedge clk_vstep or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            vstep <= 8'h00;
        end else begin
            vstep <= write_data[7:0];
        end
    end

    // Write CONTOUR
    clock_gate u_contour_gate (
        .clk         (clk),
        .enable      (write_request && (write_addr == ADDR_CONTOUR)),
        .test_enable (shift_en),
        .gated_clk   (clk_contour)
    );

    always @(posedge clk_contour or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            contour <= 8'h00;
        end else begin
            contour <= write_data[7:0];
        end
    end

    // Collect error flags
    // A pulse in the same cycle as a clearing write wins, so that no error is lost.
    assign error_pulses = {beat_overrun, odd_crossings, sort_overflow, bad_record, far_edge, late_edge};
    assign error_clear = (write_request && (write_addr == ADDR_ERROR)) ? write_data[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            error_flags <= 6'd0;
        end else begin
            error_flags <= (error_flags & ~error_clear) | error_pulses;
        end
    end

    // Select read value
    always @(*) begin
        case (read_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_CONTROL: read_value = {14'd0, input_reset_bit, core_reset_bit};
            ADDR_STATUS: read_value = {10'd0, waiting_for_fence, free_list_empty, line_active, input_in_reset, core_in_reset, init_busy};
            ADDR_DOSE: read_value = {8'd0, dose};
            ADDR_CORNER_LINES: read_value = {8'd0, corner_lines};
            ADDR_VMIN: read_value = {7'd0, vmin};
            ADDR_VSTEP: read_value = {8'd0, vstep};
            ADDR_CONTOUR: read_value = {8'd0, contour};
            ADDR_LINE: read_value = cur_line;
            ADDR_FENCE: read_value = fence_line;
            ADDR_RECORDS: read_value = records_taken;
            ADDR_ERROR: read_value = {10'd0, error_flags};
            default: read_value = 16'd0;
        endcase
    end

    // Hold read answer
    clock_gate u_read_hold_gate (
        .clk         (clk),
        .enable      (read_request),
        .test_enable (shift_en),
        .gated_clk   (clk_read_hold)
    );

    always @(posedge clk_read_hold or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            read_data_hold <= 16'd0;
        end else begin
            read_data_hold <= read_value;
        end
    end

endmodule
