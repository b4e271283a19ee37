// Edge step divider

module step_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        shift_en,
    input  wire        start,
    input  wire [16:0] x_start,
    input  wire [16:0] x_end,
    input  wire [11:0] line_count,
    input  wire        take,
    output reg         done,
    output wire [23:0] quotient,
    output wire [24:0] step
);

    reg  [23:0] shift_q;
    reg  [11:0] remainder_q;
    reg  [11:0] divisor_q;
    reg  [13:0] divisor_triple_q;
    reg         negative_q;
    reg  [2:0]  count_q;

    wire        iterate = (count_q != 3'd0);
    wire        clk_shift;
    wire        clk_divisor;

    // Take the magnitude of dx
    wire [17:0] forward_diff = {1'b0, x_end} - {1'b0, x_start};
    wire [17:0] backward_diff = {1'b0, x_start} - {1'b0, x_end};
    wire        dx_negative = forward_diff[17];
    wire [16:0] dx_magnitude = dx_negative ? backward_diff[16:0] : forward_diff[16:0];

    // First radix-4 digit
    wire [13:0] partial_first = {remainder_q, shift_q[23:22]};
    wire [14:0] first_minus_one = {1'b0, partial_first} - {3'b000, divisor_q};
    wire [14:0] first_minus_two = {1'b0, partial_first} - {2'b00, divisor_q, 1'b0};
    wire [14:0] first_minus_three = {1'b0, partial_first} - {1'b0, divisor_triple_q};
    reg  [1:0]  digit_first;
    reg  [11:0] remainder_first;

    always @(*) begin
        if (!first_minus_three[14]) begin
            digit_first = 2'd3;
            remainder_first = first_minus_three[11:0];
        end else if (!first_minus_two[14]) begin
            digit_first = 2'd2;
            remainder_first = first_minus_two[11:0];
        end else if (!first_minus_one[14]) begin
            digit_first = 2'd1;
            remainder_first = first_minus_one[11:0];
        end else begin
            digit_first = 2'd0;
            remainder_first = partial_first[11:0];
        end
    end

    // Second radix-4 digit
    wire [13:0] partial_second = {remainder_first, shift_q[21:20]};
    wire [14:0] second_minus_one = {1'b0, partial_second} - {3'b000, divisor_q};
    wire [14:0] second_minus_two = {1'b0, partial_second} - {2'b00, divisor_q, 1'b0};
    wire [14:0] second_minus_three = {1'b0, partial_second} - {1'b0, divisor_triple_q};
    reg  [1:0]  digit_second;
    reg  [11:0] remainder_second;

    always @(*) begin
        if (!second_minus_three[14]) begin
            digit_second = 2'd3;
            remainder_second = second_minus_three[11:0];
        end else if (!second_minus_two[14]) begin
            digit_second = 2'd2;
            remainder_second = second_minus_two[11:0];
        end else if (!second_minus_one[14]) begin
            digit_second = 2'd1;
            remainder_second = second_minus_one[11:0];
        end else begin
            digit_second = 2'd0;
            remainder_second = partial_second[11:0];
        end
    end

    // Gate dividend and remainder
    clock_gate u_gate_shift (
        .clk         (clk),
        .enable      (start | iterate),
        .test_enable (shift_en),
        .gated_clk   (clk_shift)
    );

    // Dividend bits leave at the top while quotient digits enter at the bottom
    always @(posedge clk_shift or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= 24'd0;
            remainder_q <= 12'd0;
        end else if (start) begin
            shift_q <= {dx_magnitude, 7'd0};
            remainder_q <= 12'd0;
        end else begin
            shift_q <= {shift_q[19:0], digit_first, digit_second};
            remainder_q <= remainder_second;
        end
    end

    // Gate divisor and sign
    clock_gate u_gate_divisor (
        .clk         (clk),
        .enable      (start),
        .test_enable (shift_en),
        .gated_clk   (clk_divisor)
    );

    always @(posedge clk_divisor or negedge rst_n) begin
        if (!rst_n) begin
            divisor_q <= 12'd0;
            divisor_triple_q <= 14'd0;
            negative_q <= 1'b0;
        end else begin
            divisor_q <= line_count;
            divisor_triple_q <= {1'b0, line_count, 1'b0} + {2'b00, line_count};
            negative_q <= dx_negative;
        end
    end

    // Count six iterations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 3'd0;
            done <= 1'b0;
        end else if (start) begin
            count_q <= 3'd6;
            done <= 1'b0;
        end else begin
            if (iterate) begin
                count_q <= count_q - 3'd1;
            end
            if (count_q == 3'd1) begin
                done <= 1'b1;
            end else if (take) begin
                done <= 1'b0;
            end
        end
    end

    // Apply sign of dx
    assign quotient = shift_q;
    assign step = negative_q ? (25'd0 - {1'b0, shift_q}) : {1'b0, shift_q};

endmodule
