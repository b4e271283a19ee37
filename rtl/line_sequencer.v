// Scan line sequencer

module line_sequencer (
    input  wire        clk,
    input  wire        rst_n_core,
    input  wire        shift_en,
    input  wire        init_busy,
    input  wire [15:0] fence_line,
    input  wire        fence_taken,
    input  wire        fill_buffer_free,
    input  wire [7:0]  dose,
    input  wire [7:0]  contour,
    input  wire [7:0]  corner_lines,
    input  wire [8:0]  vmin,
    input  wire [7:0]  vstep,
    input  wire        bin_grant,
    input  wire [9:0]  bin_head,
    input  wire        walk_finished,
    input  wire        line_filled,
    output wire [15:0] cur_line,
    output wire        line_active,
    output wire        waiting_for_fence,
    output wire [7:0]  dose_snapshot,
    output wire [7:0]  contour_snapshot,
    output wire [7:0]  corner_lines_snapshot,
    output wire [8:0]  vmin_snapshot,
    output wire [7:0]  vstep_snapshot,
    output wire        sort_clear,
    output wire        bin_request,
    output wire [7:0]  bin_line,
    output wire        walk_start,
    output wire [9:0]  chain_head,
    output wire        walk_done,
    output wire        line_start_fill,
    output wire        list_swap
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_BIN = 2'd1;
    localparam [1:0] STATE_WALK = 2'd2;
    localparam [1:0] STATE_FILL = 2'd3;

    reg  [1:0]  state;
    reg  [15:0] cur_q;
    reg         line_active_q;
    reg         waiting_q;
    reg         bin_request_q;
    reg         sort_clear_q;
    reg         walk_start_q;
    reg         walk_done_q;
    reg         line_start_fill_q;
    reg         list_swap_q;

    reg  [7:0]  dose_q;
    reg  [7:0]  contour_q;
    reg  [7:0]  corner_lines_q;
    reg  [8:0]  vmin_q;
    reg  [7:0]  vstep_q;
    reg  [9:0]  chain_head_q;

    wire        clk_snapshot;
    wire        clk_chain_head;
    wire        clk_line;

    // Check fence against next line
    wire [15:0] fence_lead = fence_line - cur_q;
    wire        fence_covers = fence_taken & ~fence_lead[15];
    wire        idle = (state == STATE_IDLE);
    wire        line_begin = idle & ~init_busy & fence_covers & fill_buffer_free;
    wire        grant_taken = (state == STATE_BIN) & bin_grant;
    wire        walk_end = (state == STATE_WALK) & walk_finished;
    wire        line_end = (state == STATE_FILL) & line_filled;

    // Step through line states
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            state <= STATE_IDLE;
        end else if (line_begin) begin
            state <= STATE_BIN;
        end else if (grant_taken) begin
            state <= STATE_WALK;
        end else if (walk_end) begin
            state <= STATE_FILL;
        end else if (line_end) begin
            state <= STATE_IDLE;
        end
    end

    // Drive bin request until granted
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            bin_request_q <= 1'b0;
        end else if (line_begin) begin
            bin_request_q <= 1'b1;
        end else if (grant_taken) begin
            bin_request_q <= 1'b0;
        end
    end

    // Generate control pulses
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            sort_clear_q <= 1'b0;
            walk_start_q <= 1'b0;
            walk_done_q <= 1'b0;
            line_start_fill_q <= 1'b0;
            list_swap_q <= 1'b0;
        end else begin
            sort_clear_q <= line_begin;
            walk_start_q <= grant_taken;
            walk_done_q <= walk_end;
            line_start_fill_q <= walk_end;
            list_swap_q <= line_end;
        end
    end

    // Report status
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            line_active_q <= 1'b0;
            waiting_q <= 1'b0;
        end else begin
            line_active_q <= ~idle | line_begin;
            waiting_q <= idle & ~init_busy & ~fence_covers;
        end
    end

    // Snapshot line registers
    clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (line_begin),
        .test_enable (shift_en),
        .gated_clk   (clk_snapshot)
    );

    always @(posedge clk_snapshot or negedge rst_n_core) begin
        if (!rst_n_core) begin
            dose_q <= 8'd0;
            contour_q <= 8'd0;
            corner_lines_q <= 8'd0;
            vmin_q <= 9'd0;
            vstep_q <= 8'd0;
        end else begin
            dose_q <= dose;
            contour_q <= contour;
            corner_lines_q <= corner_lines;
            vmin_q <= vmin;
            vstep_q <= vstep;
        end
    end

    // Hold bin chain head
    clock_gate u_gate_chain_head (
        .clk         (clk),
        .enable      (grant_taken),
        .test_enable (shift_en),
        .gated_clk   (clk_chain_head)
    );

    always @(posedge clk_chain_head or negedge rst_n_core) begin
        if (!rst_n_core) begin
            chain_head_q <= 10'd0;
        end else begin
            chain_head_q <= bin_head;
        end
    end

    // Advance current line
    clock_gate u_gate_line (
        .clk         (clk),
        .enable      (line_end),
        .test_enable (shift_en),
        .gated_clk   (clk_line)
    );

    always @(posedge clk_line or negedge rst_n_core) begin
        if (!rst_n_core) begin
            cur_q <= 16'd0;
        end else begin
            cur_q <= cur_q + 16'd1;
        end
    end

    assign cur_line = cur_q;
    assign line_active = line_active_q;
    assign waiting_for_fence = waiting_q;
    assign dose_snapshot = dose_q;
    assign contour_snapshot = contour_q;
    assign corner_lines_snapshot = corner_lines_q;
    assign vmin_snapshot = vmin_q;
    assign vstep_snapshot = vstep_q;
    assign sort_clear = sort_clear_q;
    assign bin_request = bin_request_q;
    assign bin_line = cur_q[7:0];
    assign walk_start = walk_start_q;
    assign chain_head = chain_head_q;
    assign walk_done = walk_done_q;
    assign line_start_fill = line_start_fill_q;
    assign list_swap = list_swap_q;

endmodule
