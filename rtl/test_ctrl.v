// Test clock control

module test_ctrl #(
    parameter EDGE_GROUP = 0,
    parameter SPI_GROUP = 3
) (
    input  wire        clk_core,
    input  wire        rst_n_chip,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        edge_clk,
    input  wire        spi_sclk,
    input  wire [7:0]  dose_data_low,
    input  wire        dose_clk_raw,
    output wire        shift_en,
    output wire [3:0]  clk_group,
    output wire        edge_clk_dom,
    output wire        spi_clk_dom,
    output wire        miso_clk,
    output wire [7:0]  dose_data_low_out,
    output wire        dose_clk
);

    reg  [1:0] stagger_count;
    wire [3:0] group_enable;
    wire       spi_sclk_inverted;

    // Count stagger slots
    always @(posedge clk_core or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            stagger_count <= 2'd0;
        end else begin
            stagger_count <= stagger_count + 2'd1;
        end
    end

    // Derive the scan enable
    // scan_en selects shift only while test_mode is high. This one net is the test enable of every functional clock gate and, after stitching, the scan enable of every scan flop, so function mode ignores scan_en.
    scan_enable_gate u_shift_en_gate (
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .shift_en  (shift_en)
    );

    // Open one group per slot in shift
    assign group_enable[0] = ~shift_en | (stagger_count == 2'd0);
    assign group_enable[1] = ~shift_en | (stagger_count == 2'd1);
    assign group_enable[2] = ~shift_en | (stagger_count == 2'd2);
    assign group_enable[3] = ~shift_en | (stagger_count == 2'd3);

    // Gate group clocks
    // The test enable is tied low because the stagger count, not shift_en, must decide which group shifts.
    clock_gate u_group_gate0 (
        .clk         (clk_core),
        .enable      (group_enable[0]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[0])
    );

    clock_gate u_group_gate1 (
        .clk         (clk_core),
        .enable      (group_enable[1]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[1])
    );

    clock_gate u_group_gate2 (
        .clk         (clk_core),
        .enable      (group_enable[2]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[2])
    );

    clock_gate u_group_gate3 (
        .clk         (clk_core),
        .enable      (group_enable[3]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[3])
    );

    // Select edge domain clock
    clock_mux u_edge_clk_mux (
        .clk0    (edge_clk),
        .clk1    (clk_group[EDGE_GROUP]),
        .select  (test_mode),
        .clk_out (edge_clk_dom)
    );

    // Select SPI domain clock
    clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk),
        .clk1    (clk_group[SPI_GROUP]),
        .select  (test_mode),
        .clk_out (spi_clk_dom)
    );

    // Select MISO launch clock
    // The launch flop is a rising-edge flop, so the inverted SPI clock gives the falling-edge launch in function mode.
    clock_inverter u_miso_clk_inv (
        .clk_in  (spi_sclk),
        .clk_out (spi_sclk_inverted)
    );

    clock_mux u_miso_clk_mux (
        .clk0    (spi_sclk_inverted),
        .clk1    (clk_group[SPI_GROUP]),
        .select  (test_mode),
        .clk_out (miso_clk)
    );

    // Route scan outputs
    scan_out_mux u_scan_out_mux0 (
        .functional (dose_data_low[0]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[0])
    );

    scan_out_mux u_scan_out_mux1 (
        .functional (dose_data_low[1]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[1])
    );

    scan_out_mux u_scan_out_mux2 (
        .functional (dose_data_low[2]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[2])
    );

    scan_out_mux u_scan_out_mux3 (
        .functional (dose_data_low[3]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[3])
    );

    scan_out_mux u_scan_out_mux4 (
        .functional (dose_data_low[4]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[4])
    );

    scan_out_mux u_scan_out_mux5 (
        .functional (dose_data_low[5]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[5])
    );

    scan_out_mux u_scan_out_mux6 (
        .functional (dose_data_low[6]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[6])
    );

    scan_out_mux u_scan_out_mux7 (
        .functional (dose_data_low[7]),
        .scan_out   (1'b0),
        .select     (test_mode),
        .out        (dose_data_low_out[7])
    );

    // Forward dose clock
    clock_buffer u_dose_clk_buf (
        .clk_in  (dose_clk_raw),
        .clk_out (dose_clk)
    );

endmodule
