// Intersection lane

module intersect_lane (
    input  wire        clk,
    input  wire        rst_n_core,
    input  wire        shift_en,
    input  wire        load,
    input  wire [25:0] x_cur,
    input  wire [11:0] line_index,
    input  wire [11:0] remaining,
    input  wire [7:0]  arc,
    input  wire        corner_start,
    input  wire        corner_end,
    input  wire [7:0]  corner_lines,
    input  wire [8:0]  vmin,
    input  wire [7:0]  vstep,
    output wire        result_valid,
    output wire [24:0] result_entry,
    output wire        busy
);

    reg  [4:0]  stage_valid;

    reg  [16:0] key_q;
    reg  [11:0] line_index_q;
    reg  [11:0] remaining_q;
    reg  [7:0]  arc_q;
    reg         corner_start_q;
    reg         corner_end_q;

    reg  [7:0]  distance_q;
    reg         near_q;

    reg  [15:0] ramp_q;
    reg         ramp_near_q;

    reg  [7:0]  velocity_q;
    reg         velocity_full_q;

    reg  [7:0]  weight_q;

    wire        clk_capture;
    wire        clk_distance;
    wire        clk_ramp;
    wire        clk_velocity;
    wire        clk_weight;

    // Round x to subpixels
    wire [20:0] half_step = {x_cur[25], x_cur[25:6]} + 21'd1;
    wire [19:0] rounded = half_step[20:1];
    wire        below = half_step[20];
    wire        above = ~below & ((|rounded[19:17]) | (rounded[16] & (|rounded[15:0])));
    wire [16:0] key = below ? 17'd0 : (above ? 17'h10000 : rounded[16:0]);

    // Pick nearest flagged corner
    wire [11:0] end_distance = remaining_q - 12'd1;
    wire        start_nearer = line_index_q < end_distance;
    wire [11:0] distance = (corner_start_q & (start_nearer | ~corner_end_q)) ? line_index_q : end_distance;
    wire        near = (corner_start_q | corner_end_q) & (distance < {4'd0, corner_lines});

    // Ramp velocity from VMIN
    wire [15:0] ramp = distance_q * vstep;
    wire [16:0] velocity_sum = {8'd0, vmin} + {1'b0, ramp_q};
    wire        velocity_full = ~ramp_near_q | (|velocity_sum[16:8]);

    // Scale arc factor by velocity
    wire [15:0] scaled = arc_q * velocity_q;
    wire [7:0]  weight = velocity_full_q ? arc_q : scaled[15:8];

    // Track stage occupancy
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            stage_valid <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[3:0], load};
        end
    end

    // Capture record fields
    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (load),
        .test_enable (shift_en),
        .gated_clk   (clk_capture)
    );

    always @(posedge clk_capture or negedge rst_n_core) begin
        if (!rst_n_core) begin
            key_q <= 17'd0;
            line_index_q <= 12'd0;
            remaining_q <= 12'd0;
            arc_q <= 8'd0;
            corner_start_q <= 1'b0;
            corner_end_q <= 1'b0;
        end else begin
            key_q <= key;
            line_index_q <= line_index;
            remaining_q <= remaining;
            arc_q <= arc;
            corner_start_q <= corner_start;
            corner_end_q <= corner_end;
        end
    end

    // Register corner distance
    // Only eight bits are kept, because the ramp applies only below CORNER_LINES, which is at most 255.
    clock_gate u_gate_distance (
        .clk         (clk),
        .enable      (stage_valid[0]),
        .test_enable (shift_en),
        .gated_clk   (clk_distance)
    );

    always @(posedge clk_distance or negedge rst_n_core) begin
        if (!rst_n_core) begin
            distance_q <= 8'd0;
            near_q <= 1'b0;
        end else begin
            distance_q <= distance[7:0];
            near_q <= near;
        end
    end

    // Register velocity ramp product
    clock_gate u_gate_ramp (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (shift_en),
        .gated_clk   (clk_ramp)
    );

    always @(posedge clk_ramp or negedge rst_n_core) begin
        if (!rst_n_core) begin
            ramp_q <= 16'd0;
            ramp_near_q <= 1'b0;
        end else begin
            ramp_q <= ramp;
            ramp_near_q <= near_q;
        end
    end

    // Register clamped velocity
    clock_gate u_gate_velocity (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (shift_en),
        .gated_clk   (clk_velocity)
    );

    always @(posedge clk_velocity or negedge rst_n_core) begin
        if (!rst_n_core) begin
            velocity_q <= 8'd0;
            velocity_full_q <= 1'b0;
        end else begin
            velocity_q <= velocity_sum[7:0];
            velocity_full_q <= velocity_full;
        end
    end

    // Register weight
    clock_gate u_gate_weight (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (shift_en),
        .gated_clk   (clk_weight)
    );

    always @(posedge clk_weight or negedge rst_n_core) begin
        if (!rst_n_core) begin
            weight_q <= 8'd0;
        end else begin
            weight_q <= weight;
        end
    end

    assign result_valid = stage_valid[4];
    assign result_entry = {key_q, weight_q};
    assign busy = |stage_valid;

endmodule
