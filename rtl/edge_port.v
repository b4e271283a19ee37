// Edge input port

module edge_port (
    input  wire        edge_clk_dom,
    input  wire        clk,
    input  wire        rst_n_edge,
    input  wire        rst_n_core,
    input  wire        test_mode,
    input  wire        shift_en,
    input  wire        input_path_reset,
    input  wire        edge_accept_enable,

    input  wire [15:0] edge_data,
    input  wire        edge_valid,
    output reg         edge_ready,

    output wire        beat_valid,
    output wire [15:0] beat_data,
    input  wire        beat_pop,

    output reg         beat_overrun,
    output wire        input_reset_ack
);

    wire        rst_n_path_edge;
    wire        accept_enable_sync;
    wire        write_full;
    wire [5:0]  write_level;
    wire        overrun_sync;
    reg  [15:0] edge_data_q;
    reg         edge_valid_q;
    reg  [2:0]  release_count;
    reg         overrun_toggle;
    reg         overrun_seen;

    // Reset edge side from either reset
    reset_sync u_path_reset_sync (
        .clk       (edge_clk_dom),
        .rst_n_in  (rst_n_edge & ~input_path_reset),
        .test_mode (test_mode),
        .rst_n_out (rst_n_path_edge)
    );

    // Report edge side reset state
    assign input_reset_ack = ~rst_n_path_edge;

    // Register pad inputs
    always @(posedge edge_clk_dom or negedge rst_n_path_edge) begin
        if (!rst_n_path_edge) begin
            edge_data_q <= 16'd0;
            edge_valid_q <= 1'b0;
        end else begin
            edge_data_q <= edge_data;
            edge_valid_q <= edge_valid;
        end
    end

    // Count four cycles after release
    wire        released = (release_count == 3'd4);

    always @(posedge edge_clk_dom or negedge rst_n_path_edge) begin
        if (!rst_n_path_edge) begin
            release_count <= 3'd0;
        end else if (!released) begin
            release_count <= release_count + 3'd1;
        end
    end

    // Synchronize accept enable
    sync_2ff u_enable_sync (
        .clk   (edge_clk_dom),
        .rst_n (rst_n_path_edge),
        .d     (edge_accept_enable),
        .q     (accept_enable_sync)
    );

    // Queue beats
    wire        write_request = edge_valid_q & released;

    beat_fifo u_fifo (
        .clk_write    (edge_clk_dom),
        .rst_n_write  (rst_n_path_edge),
        .shift_en     (shift_en),
        .write_enable (write_request),
        .write_data   (edge_data_q),
        .write_full   (write_full),
        .write_level  (write_level),
        .clk_read     (clk),
        .rst_n_read   (rst_n_core),
        .read_clear   (input_path_reset),
        .read_pop     (beat_pop),
        .read_valid   (beat_valid),
        .read_data    (beat_data)
    );

    // Drive ready from level after this write
    always @(posedge edge_clk_dom or negedge rst_n_path_edge) begin
        if (!rst_n_path_edge) begin
            edge_ready <= 1'b0;
        end else begin
            edge_ready <= released & accept_enable_sync & (write_level <= 6'd20);
        end
    end

    // Flag beats that meet a full FIFO
    always @(posedge edge_clk_dom or negedge rst_n_path_edge) begin
        if (!rst_n_path_edge) begin
            overrun_toggle <= 1'b0;
        end else if (write_request & write_full) begin
            overrun_toggle <= ~overrun_toggle;
        end
    end

    sync_2ff u_overrun_sync (
        .clk   (clk),
        .rst_n (rst_n_core),
        .d     (overrun_toggle),
        .q     (overrun_sync)
    );

    // Turn toggle into a pulse
    // The edge side reset clears the toggle, so the change it causes is masked during the input path reset.
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            overrun_seen <= 1'b0;
            beat_overrun <= 1'b0;
        end else begin
            overrun_seen <= overrun_sync;
            beat_overrun <= (overrun_sync ^ overrun_seen) & ~input_path_reset;
        end
    end

endmodule
