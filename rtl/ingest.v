// Edge record ingest

module ingest #(
    parameter FRONT_STAGES = 1
) (
    input  wire         clk_front,
    input  wire         clk_back,
    input  wire         rst_n_core,
    input  wire         shift_en,
    input  wire         input_path_reset,

    input  wire         beat_valid,
    input  wire [15:0]  beat_data,
    output wire         beat_pop,

    output wire [15:0]  fence_line,
    output wire         fence_taken,
    input  wire [15:0]  cur_line,

    input  wire         seg_ingest_slot,
    output wire         ing_seg_enable,
    output wire         ing_seg_write,
    output wire [8:0]   ing_seg_addr,
    output wire [127:0] ing_seg_wdata,
    output wire [127:0] ing_seg_wmask,
    input  wire [127:0] seg_rdata,

    output wire [9:0]   free_head,
    input  wire         retire_valid,
    input  wire [8:0]   retire_slot,

    input  wire         bin_request,
    input  wire [7:0]   bin_line,
    output wire         bin_grant,
    output wire [9:0]   bin_head,

    output wire         bin_enable,
    output wire         bin_write,
    output wire [7:0]   bin_addr,
    output wire [31:0]  bin_wdata,
    output wire [31:0]  bin_wmask,
    input  wire [31:0]  bin_rdata,

    input  wire         init_busy,
    input  wire [8:0]   init_addr,

    output wire         free_list_empty,
    output wire [15:0]  records_taken,
    output reg          late_edge,
    output reg          far_edge,
    output reg          bad_record
);

    localparam [2:0] BIN_IDLE = 3'd0;
    localparam [2:0] BIN_EDGE_READ = 3'd1;
    localparam [2:0] BIN_EDGE_WRITE = 3'd2;
    localparam [2:0] BIN_EDGE_DATA = 3'd3;
    localparam [2:0] BIN_SERVE_READ = 3'd4;
    localparam [2:0] BIN_SERVE_WRITE = 3'd5;
    localparam [2:0] BIN_SERVE_DATA = 3'd6;

    // Select stage clocks from the split
    wire clk_classify = (FRONT_STAGES >= 1) ? clk_front : clk_back;
    wire clk_divide = (FRONT_STAGES >= 2) ? clk_front : clk_back;

    // Assemble records

    reg  [2:0]  beat_count;
    reg  [15:0] record_word0;
    reg  [15:0] record_word1;
    reg  [15:0] record_word2;
    reg  [15:0] record_word3;
    reg  [15:0] records_q;
    reg         classify_valid;

    wire        clk_word0;
    wire        clk_word1;
    wire        clk_word2;
    wire        clk_word3;
    wire        clk_records;

    // Hold the last beat until the classify stage is empty
    assign beat_pop = beat_valid & ~input_path_reset & ((beat_count != 3'd7) | ~classify_valid);

    wire        record_done = beat_pop & (beat_count == 3'd7);

    // Count beats of a record
    always @(posedge clk_front or negedge rst_n_core) begin
        if (!rst_n_core) begin
            beat_count <= 3'd0;
        end else if (input_path_reset) begin
            beat_count <= 3'd0;
        end else if (beat_pop) begin
            beat_count <= beat_count + 3'd1;
        end
    end

    // Store beats 0 to 3
    // Beats 4 to 7 carry only reserved bits and the type, which is taken straight from beat 7.
    clock_gate u_gate_word0 (
        .clk         (clk_front),
        .enable      (beat_pop & (beat_count == 3'd0)),
        .test_enable (shift_en),
        .gated_clk   (clk_word0)
    );

    clock_gate u_gate_word1 (
        .clk         (clk_front),
        .enable      (beat_pop & (beat_count == 3'd1)),
        .test_enable (shift_en),
        .gated_clk   (clk_word1)
    );

    clock_gate u_gate_word2 (
        .clk         (clk_front),
        .enable      (beat_pop & (beat_count == 3'd2)),
        .test_enable (shift_en),
        .gated_clk   (clk_word2)
    );

    clock_gate u_gate_word3 (
        .clk         (clk_front),
        .enable      (beat_pop & (beat_count == 3'd3)),
        .test_enable (shift_en),
        .gated_clk   (clk_word3)
    );

    always @(posedge clk_word0 or negedge rst_n_core) begin
        if (!rst_n_core) begin
            record_word0 <= 16'd0;
        end else begin
            record_word0 <= beat_data;
        end
    end

    always @(posedge clk_word1 or negedge rst_n_core) begin
        if (!rst_n_core) begin
            record_word1 <= 16'd0;
        end else begin
            record_word1 <= beat_data;
        end
    end

    always @(posedge clk_word2 or negedge rst_n_core) begin
        if (!rst_n_core) begin
            record_word2 <= 16'd0;
        end else begin
            record_word2 <= beat_data;
        end
    end

    always @(posedge clk_word3 or negedge rst_n_core) begin
        if (!rst_n_core) begin
            record_word3 <= 16'd0;
        end else begin
            record_word3 <= beat_data;
        end
    end

    // Count records taken
    clock_gate u_gate_records (
        .clk         (clk_front),
        .enable      (record_done),
        .test_enable (shift_en),
        .gated_clk   (clk_records)
    );

    always @(posedge clk_records or negedge rst_n_core) begin
        if (!rst_n_core) begin
            records_q <= 16'd0;
        end else begin
            records_q <= records_q + 16'd1;
        end
    end

    assign records_taken = records_q;

    // Classify records in order

    reg  [1:0]  classify_type;
    reg  [63:0] classify_record;
    reg  [15:0] fence_rule;
    wire        divide_free;
    wire        clk_classify_record;
    wire        clk_fence_rule;

    wire [16:0] record_x0 = classify_record[16:0];
    wire [16:0] record_x1 = classify_record[33:17];
    wire [15:0] record_y0 = classify_record[49:34];
    wire [11:0] record_ylen = classify_record[61:50];
    wire [1:0]  record_corners = classify_record[63:62];
    wire [15:0] record_fence = classify_record[15:0];

    // Sort record by type
    wire        type_bad = classify_type[1] | (~classify_type[0] & (record_ylen == 12'd0));
    wire        type_fence = (classify_type == 2'b01);
    wire        type_edge = (classify_type == 2'b00) & (record_ylen != 12'd0);

    // Check fence advance
    wire [15:0] fence_advance = record_fence - fence_rule;
    wire        fence_accept = (fence_advance != 16'd0) & ~fence_advance[15];

    // Check edge distance past the fence
    wire [15:0] edge_distance = record_y0 + ~fence_rule;
    wire        edge_late = edge_distance[15];
    wire        edge_accept = (edge_distance[15:8] == 8'd0);
    wire        edge_far = ~edge_late & ~edge_accept;

    wire        classify_forward = classify_valid & ((type_fence & fence_accept) | (type_edge & edge_accept));
    wire        classify_move = classify_forward & divide_free;
    wire        classify_drop = classify_valid & ~classify_forward;

    // Capture a complete record
    clock_gate u_gate_classify (
        .clk         (clk_classify),
        .enable      (record_done),
        .test_enable (shift_en),
        .gated_clk   (clk_classify_record)
    );

    always @(posedge clk_classify_record or negedge rst_n_core) begin
        if (!rst_n_core) begin
            classify_type <= 2'd0;
            classify_record <= 64'd0;
        end else begin
            classify_type <= beat_data[15:14];
            classify_record <= {record_word3, record_word2, record_word1, record_word0};
        end
    end

    always @(posedge clk_classify or negedge rst_n_core) begin
        if (!rst_n_core) begin
            classify_valid <= 1'b0;
        end else if (record_done) begin
            classify_valid <= 1'b1;
        end else if (classify_move | classify_drop) begin
            classify_valid <= 1'b0;
        end
    end

    // Track last accepted fence in record order
    clock_gate u_gate_fence_rule (
        .clk         (clk_classify),
        .enable      (classify_move & type_fence),
        .test_enable (shift_en),
        .gated_clk   (clk_fence_rule)
    );

    always @(posedge clk_fence_rule or negedge rst_n_core) begin
        if (!rst_n_core) begin
            fence_rule <= 16'hFFFF;
        end else begin
            fence_rule <= record_fence;
        end
    end

    // Pulse drop reasons
    always @(posedge clk_classify or negedge rst_n_core) begin
        if (!rst_n_core) begin
            late_edge <= 1'b0;
            far_edge <= 1'b0;
            bad_record <= 1'b0;
        end else begin
            late_edge <= classify_valid & type_edge & edge_late;
            far_edge <= classify_valid & type_edge & edge_far;
            bad_record <= classify_valid & type_bad;
        end
    end

    // Divide for the step

    reg         divide_valid;
    reg         divide_fence;
    reg  [15:0] divide_y0;
    reg  [16:0] divide_x0;
    reg  [11:0] divide_ylen;
    reg  [1:0]  divide_corners;
    reg         write_valid;
    wire        divider_done;
    wire [23:0] divider_quotient;
    wire [24:0] divider_step;
    wire        clk_divide_item;

    wire        divide_ready = divide_valid & (divide_fence | divider_done);
    wire        divide_to_write = divide_ready & ~write_valid;

    assign divide_free = ~divide_valid | divide_to_write;

    // Hold edge fields during division
    clock_gate u_gate_divide (
        .clk         (clk_divide),
        .enable      (classify_move),
        .test_enable (shift_en),
        .gated_clk   (clk_divide_item)
    );

    always @(posedge clk_divide_item or negedge rst_n_core) begin
        if (!rst_n_core) begin
            divide_fence <= 1'b0;
            divide_y0 <= 16'd0;
            divide_x0 <= 17'd0;
            divide_ylen <= 12'd0;
            divide_corners <= 2'd0;
        end else begin
            divide_fence <= type_fence;
            divide_y0 <= type_fence ? record_fence : record_y0;
            divide_x0 <= record_x0;
            divide_ylen <= record_ylen;
            divide_corners <= record_corners;
        end
    end

    always @(posedge clk_divide or negedge rst_n_core) begin
        if (!rst_n_core) begin
            divide_valid <= 1'b0;
        end else if (classify_move) begin
            divide_valid <= 1'b1;
        end else if (divide_to_write) begin
            divide_valid <= 1'b0;
        end
    end

    step_divider u_divider (
        .clk        (clk_divide),
        .rst_n      (rst_n_core),
        .shift_en   (shift_en),
        .start      (classify_move & type_edge),
        .x_start    (record_x0),
        .x_end      (record_x1),
        .line_count (record_ylen),
        .take       (divide_to_write),
        .done       (divider_done),
        .quotient   (divider_quotient),
        .step       (divider_step)
    );

    // Look up arc factor
    wire [4:0]  arc_index = (divider_quotient[23:14] != 10'd0) ? 5'd31 : divider_quotient[13:9];
    wire [7:0]  arc_factor;

    arc_table u_arc_table (
        .index  (arc_index),
        .factor (arc_factor)
    );

    // Allocate slots and link bins

    reg         write_fence;
    reg  [15:0] write_y0;
    reg  [16:0] write_x0;
    reg  [11:0] write_ylen;
    reg  [1:0]  write_corners;
    reg  [24:0] write_step;
    reg  [7:0]  write_arc;
    reg  [2:0]  bin_state;
    reg  [8:0]  alloc_slot;
    reg         pending_write;
    reg         request_enable;
    reg         request_write;
    reg  [8:0]  request_addr;
    reg         request_refill;
    reg  [15:0] fence_line_q;
    reg         fence_taken_q;
    reg         bin_enable_q;
    reg         bin_write_q;
    reg  [7:0]  bin_addr_q;
    reg  [9:0]  bin_word_q;
    reg  [9:0]  bin_head_q;
    reg         bin_grant_q;
    reg         bin_enable_next;
    reg         bin_write_next;
    reg  [7:0]  bin_addr_next;
    reg  [9:0]  bin_word_next;
    wire        clk_write_item;
    wire        clk_alloc;

    wire        pop_ready;
    wire        refill_request;
    wire [8:0]  refill_addr;

    // Measure the held record's line from cur
    // An edge waits until its bin is inside the live window. A fence waits until (L - cur) mod < 32768, since the line sequencer starts line cur only while (F - cur) mod < 32768.
    wire [15:0] cur_distance = write_y0 - cur_line;
    wire        window_open = (cur_distance[15:8] == 8'd0);
    wire        fence_in_reach = ~cur_distance[15];

    // Wait for the previous record write
    wire        seg_write_busy = pending_write | (request_enable & request_write);

    wire        bin_idle = (bin_state == BIN_IDLE);
    wire        serve_wanted = bin_request & ~bin_grant_q;
    wire        serve_start = bin_idle & ~init_busy & serve_wanted;
    wire        edge_start = bin_idle & ~init_busy & ~serve_wanted & write_valid & ~write_fence & window_open & pop_ready & ~seg_write_busy;
    wire        edge_capture = (bin_state == BIN_EDGE_DATA);
    wire        fence_publish = write_valid & write_fence & fence_in_reach & ~seg_write_busy;

    // Hold edge fields and step for the write
    clock_gate u_gate_write (
        .clk         (clk_back),
        .enable      (divide_to_write),
        .test_enable (shift_en),
        .gated_clk   (clk_write_item)
    );

    always @(posedge clk_write_item or negedge rst_n_core) begin
        if (!rst_n_core) begin
            write_fence <= 1'b0;
            write_y0 <= 16'd0;
            write_x0 <= 17'd0;
            write_ylen <= 12'd0;
            write_corners <= 2'd0;
            write_step <= 25'd0;
            write_arc <= 8'd0;
        end else begin
            write_fence <= divide_fence;
            write_y0 <= divide_y0;
            write_x0 <= divide_x0;
            write_ylen <= divide_ylen;
            write_corners <= divide_corners;
            write_step <= divider_step;
            write_arc <= arc_factor;
        end
    end

    always @(posedge clk_back or negedge rst_n_core) begin
        if (!rst_n_core) begin
            write_valid <= 1'b0;
        end else if (divide_to_write) begin
            write_valid <= 1'b1;
        end else if (edge_capture | fence_publish) begin
            write_valid <= 1'b0;
        end
    end

    // Remember allocated slot
    clock_gate u_gate_alloc (
        .clk         (clk_back),
        .enable      (edge_start),
        .test_enable (shift_en),
        .gated_clk   (clk_alloc)
    );

    always @(posedge clk_alloc or negedge rst_n_core) begin
        if (!rst_n_core) begin
            alloc_slot <= 9'd0;
        end else begin
            alloc_slot <= free_head[8:0];
        end
    end

    // Step bin port sequence
    // An edge reads its bin, then writes the new head; the old head arrives two cycles after the read.
    always @(posedge clk_back or negedge rst_n_core) begin
        if (!rst_n_core) begin
            bin_state <= BIN_IDLE;
        end else begin
            case (bin_state)
                BIN_IDLE: begin
                    if (serve_start) begin
                        bin_state <= BIN_SERVE_READ;
                    end else if (edge_start) begin
                        bin_state <= BIN_EDGE_READ;
                    end
                end
                BIN_EDGE_READ: begin
                    bin_state <= BIN_EDGE_WRITE;
                end
                BIN_EDGE_WRITE: begin
                    bin_state <= BIN_EDGE_DATA;
                end
                BIN_SERVE_READ: begin
                    bin_state <= BIN_SERVE_WRITE;
                end
                BIN_SERVE_WRITE: begin
                    bin_state <= BIN_SERVE_DATA;
                end
                default: begin
                    bin_state <= BIN_IDLE;
                end
            endcase
        end
    end

    // Drive bin port from flops
    always @(*) begin
        bin_enable_next = 1'b0;
        bin_write_next = 1'b0;
        bin_addr_next = write_y0[7:0];
        bin_word_next = 10'd0;
        if (init_busy) begin
            bin_enable_next = ~init_addr[8];
            bin_write_next = 1'b1;
            bin_addr_next = init_addr[7:0];
        end else if (serve_start) begin
            bin_enable_next = 1'b1;
            bin_addr_next = bin_line;
        end else if (edge_start) begin
            bin_enable_next = 1'b1;
        end else if (bin_state == BIN_EDGE_READ) begin
            bin_enable_next = 1'b1;
            bin_write_next = 1'b1;
            bin_word_next = {1'b1, alloc_slot};
        end else if (bin_state == BIN_SERVE_READ) begin
            bin_enable_next = 1'b1;
            bin_write_next = 1'b1;
            bin_addr_next = bin_line;
        end
    end

    always @(posedge clk_back or negedge rst_n_core) begin
        if (!rst_n_core) begin
            bin_enable_q <= 1'b0;
            bin_write_q <= 1'b0;
            bin_addr_q <= 8'd0;
            bin_word_q <= 10'd0;
            bin_head_q <= 10'd0;
            bin_grant_q <= 1'b0;
        end else begin
            bin_enable_q <= bin_enable_next;
            bin_write_q <= bin_write_next;
            bin_addr_q <= bin_addr_next;
            bin_word_q <= bin_word_next;
            bin_head_q <= (bin_state == BIN_SERVE_DATA) ? bin_rdata[9:0] : 10'd0;
            bin_grant_q <= (bin_state == BIN_SERVE_DATA);
        end
    end

    assign bin_enable = bin_enable_q;
    assign bin_write = bin_write_q;
    assign bin_addr = bin_addr_q;
    assign bin_wdata = {22'd0, bin_word_q};
    assign bin_wmask = {32{1'b1}};
    assign bin_grant = bin_grant_q;
    assign bin_head = bin_head_q;

    // Request the segment store port

    reg  [16:0] seg_x0;
    reg  [24:0] seg_step;
    reg  [11:0] seg_remaining;
    reg  [7:0]  seg_arc;
    reg  [1:0]  seg_corners;
    reg  [9:0]  seg_next;
    wire        clk_record;
    wire        clk_request;

    // Build record or free list link
    clock_gate u_gate_record (
        .clk         (clk_back),
        .enable      (edge_capture | init_busy),
        .test_enable (shift_en),
        .gated_clk   (clk_record)
    );

    always @(posedge clk_record or negedge rst_n_core) begin
        if (!rst_n_core) begin
            seg_x0 <= 17'd0;
            seg_step <= 25'd0;
            seg_remaining <= 12'd0;
            seg_arc <= 8'd0;
            seg_corners <= 2'd0;
            seg_next <= 10'd0;
        end else if (init_busy) begin
            seg_x0 <= 17'd0;
            seg_step <= 25'd0;
            seg_remaining <= 12'd0;
            seg_arc <= 8'd0;
            seg_corners <= 2'd0;
            seg_next <= (init_addr == 9'd511) ? 10'd0 : {1'b1, init_addr + 9'd1};
        end else begin
            seg_x0 <= write_x0;
            seg_step <= write_step;
            seg_remaining <= write_ylen;
            seg_arc <= write_arc;
            seg_corners <= write_corners;
            seg_next <= bin_rdata[9:0];
        end
    end

    // Cancel a refill read that a retire has made stale
    wire        request_accept = request_enable & seg_ingest_slot;
    wire        request_cancel = request_refill & retire_valid;
    wire        request_free = ~request_enable | request_accept | request_cancel | init_busy;
    wire        refill_issue = request_free & ~init_busy & refill_request & ~retire_valid;
    wire        write_issue = request_free & ~init_busy & ~refill_issue & pending_write;

    // Track record waiting for the port
    always @(posedge clk_back or negedge rst_n_core) begin
        if (!rst_n_core) begin
            pending_write <= 1'b0;
        end else if (edge_capture) begin
            pending_write <= 1'b1;
        end else if (write_issue) begin
            pending_write <= 1'b0;
        end
    end

    // Load next port request
    clock_gate u_gate_request (
        .clk         (clk_back),
        .enable      (request_free),
        .test_enable (shift_en),
        .gated_clk   (clk_request)
    );

    always @(posedge clk_request or negedge rst_n_core) begin
        if (!rst_n_core) begin
            request_enable <= 1'b0;
            request_write <= 1'b0;
            request_addr <= 9'd0;
            request_refill <= 1'b0;
        end else if (init_busy) begin
            request_enable <= 1'b1;
            request_write <= 1'b1;
            request_addr <= init_addr;
            request_refill <= 1'b0;
        end else if (refill_issue) begin
            request_enable <= 1'b1;
            request_write <= 1'b0;
            request_addr <= refill_addr;
            request_refill <= 1'b1;
        end else if (write_issue) begin
            request_enable <= 1'b1;
            request_write <= 1'b1;
            request_addr <= alloc_slot;
            request_refill <= 1'b0;
        end else begin
            request_enable <= 1'b0;
            request_write <= 1'b0;
            request_refill <= 1'b0;
        end
    end

    assign ing_seg_enable = request_enable;
    assign ing_seg_write = request_write;
    assign ing_seg_addr = request_addr;
    assign ing_seg_wmask = {128{1'b1}};
    assign ing_seg_wdata = {20'd0, seg_next, seg_corners, seg_arc, 12'd0, seg_remaining,
                            13'd0, seg_step, 2'b00, seg_x0, 7'd0};

    // Keep free slots
    free_list u_free_list (
        .clk             (clk_back),
        .rst_n           (rst_n_core),
        .shift_en        (shift_en),
        .init_busy       (init_busy),
        .pop             (edge_start),
        .pop_ready       (pop_ready),
        .free_head       (free_head),
        .free_list_empty (free_list_empty),
        .retire_valid    (retire_valid),
        .retire_slot     (retire_slot),
        .refill_request  (refill_request),
        .refill_addr     (refill_addr),
        .refill_issue    (refill_issue),
        .refill_accept   (request_accept & request_refill),
        .refill_data     (seg_rdata[107:98])
    );

    // Publish fences after earlier writes

    wire        clk_fence_line;

    clock_gate u_gate_fence_line (
        .clk         (clk_back),
        .enable      (fence_publish),
        .test_enable (shift_en),
        .gated_clk   (clk_fence_line)
    );

    always @(posedge clk_fence_line or negedge rst_n_core) begin
        if (!rst_n_core) begin
            fence_line_q <= 16'hFFFF;
            fence_taken_q <= 1'b0;
        end else begin
            fence_line_q <= write_y0;
            fence_taken_q <= 1'b1;
        end
    end

    assign fence_line = fence_line_q;
    assign fence_taken = fence_taken_q;

endmodule
