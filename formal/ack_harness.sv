// Reset controller equivalence harness

module ack_harness #(
    parameter HOLD_TEST_MODE_LOW = 0,
    parameter ACK_LATENCY = 6
) (
    input wire clk,
    input wire rst_n,
    input wire test_mode,
    input wire core_reset_bit,
    input wire input_reset_bit,
    input wire input_reset_ack
);

    wire       original_rst_n_chip;
    wire       original_rst_n_edge;
    wire       original_rst_n_core;
    wire       original_input_path_reset;
    wire       original_dose_stop;
    wire       original_init_busy;
    wire [8:0] original_init_addr;
    wire       original_edge_accept_enable;
    wire       original_core_in_reset;
    wire       original_input_in_reset;

    wire       variant_rst_n_chip;
    wire       variant_rst_n_edge;
    wire       variant_rst_n_core;
    wire       variant_input_path_reset;
    wire       variant_dose_stop;
    wire       variant_init_busy;
    wire [8:0] variant_init_addr;
    wire       variant_edge_accept_enable;
    wire       variant_core_in_reset;
    wire       variant_input_in_reset;

    // Compare original and variant
    // Tie clk_edge to clk: it clocks only u_edge_reset_sync, identical in both copies and fed
    // the same inputs, so the edge clock rate cannot separate them. The acknowledge below is
    // modelled on its own and does not come from rst_n_edge.
    reset_ctrl u_original (
        .clk                (clk),
        .clk_edge           (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .core_reset_bit     (core_reset_bit),
        .input_reset_bit    (input_reset_bit),
        .input_reset_ack    (input_reset_ack),
        .rst_n_chip         (original_rst_n_chip),
        .rst_n_edge         (original_rst_n_edge),
        .rst_n_core         (original_rst_n_core),
        .input_path_reset   (original_input_path_reset),
        .dose_stop          (original_dose_stop),
        .init_busy          (original_init_busy),
        .init_addr          (original_init_addr),
        .edge_accept_enable (original_edge_accept_enable),
        .core_in_reset      (original_core_in_reset),
        .input_in_reset     (original_input_in_reset)
    );

    reset_ctrl_variant u_variant (
        .clk                (clk),
        .clk_edge           (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .core_reset_bit     (core_reset_bit),
        .input_reset_bit    (input_reset_bit),
        .input_reset_ack    (input_reset_ack),
        .rst_n_chip         (variant_rst_n_chip),
        .rst_n_edge         (variant_rst_n_edge),
        .rst_n_core         (variant_rst_n_core),
        .input_path_reset   (variant_input_path_reset),
        .dose_stop          (variant_dose_stop),
        .init_busy          (variant_init_busy),
        .init_addr          (variant_init_addr),
        .edge_accept_enable (variant_edge_accept_enable),
        .core_in_reset      (variant_core_in_reset),
        .input_in_reset     (variant_input_in_reset)
    );

    // Start from chip reset
    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end

    // Hold functional mode
    generate
        if (HOLD_TEST_MODE_LOW) begin : gen_functional
            always @(*) begin
                assume (!test_mode);
            end
        end
    endgenerate

    // Count cycles of input path reset
    reg [3:0] reset_age;

    always @(posedge clk) begin
        if (!original_input_path_reset) begin
            reset_age <= 4'd0;
        end else if (reset_age != 4'd15) begin
            reset_age <= reset_age + 4'd1;
        end
    end

    // Model the edge side acknowledge
    // edge_port drives input_reset_ack = ~rst_n_path_edge from a reset synchronizer that
    // resets asynchronously while rst_n_edge & ~input_path_reset is low; its release waits
    // for edge_clk, whose rate is unknown, so a falling acknowledge is left free.
    // ACK_LATENCY lets the rise reach u_ack_sync that many core cycles late. Six is the most
    // the eight-cycle minimum hold absorbs; the late_ack control shows seven is observable.
    // One acknowledge serves both copies: up to the first output mismatch both drive the same
    // input_path_reset, so their edge sides would answer alike.
    always @(*) begin
        if (!rst_n || (original_input_path_reset && reset_age >= ACK_LATENCY)) begin
            assume (input_reset_ack);
        end
    end

    // Follow the test mode bypass
    // In test mode both edge reset synchronizers are bypassed and input_path_reset is held
    // low, so the acknowledge is exactly ~rst_n.
    always @(*) begin
        if (test_mode && rst_n) begin
            assume (!input_reset_ack);
        end
    end

    // Check every output in every cycle
    always @(*) begin
        assert (variant_rst_n_chip == original_rst_n_chip);
        assert (variant_rst_n_edge == original_rst_n_edge);
        assert (variant_rst_n_core == original_rst_n_core);
        assert (variant_input_path_reset == original_input_path_reset);
        assert (variant_dose_stop == original_dose_stop);
        assert (variant_init_busy == original_init_busy);
        assert (variant_init_addr == original_init_addr);
        assert (variant_edge_accept_enable == original_edge_accept_enable);
        assert (variant_core_in_reset == original_core_in_reset);
        assert (variant_input_in_reset == original_input_in_reset);
    end

endmodule
