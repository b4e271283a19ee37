// Span pairing and row fill

module span_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        shift_en,
    input  wire        sorted_valid,
    input  wire [24:0] sorted_entry,
    input  wire        sorted_last,
    output reg         sorted_ready,
    input  wire        drain_empty,
    input  wire [7:0]  dose_snapshot,
    input  wire [7:0]  contour_snapshot,
    input  wire        line_start_fill,
    output wire        fill_read_enable,
    output wire [8:0]  fill_read_addr,
    input  wire [31:0] fill_read_data,
    output wire        fill_write_enable,
    output wire [8:0]  fill_write_addr,
    output wire [31:0] fill_write_data,
    output reg         line_filled,
    output reg         odd_crossings
);

    localparam QUEUE_DEPTH = 2;

    // Pair sorted crossings
    wire accept;
    wire create;
    reg  have_left;
    reg  end_seen;

    assign accept = sorted_valid & sorted_ready;
    assign create = accept & have_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_left <= 1'b0;
            odd_crossings <= 1'b0;
        end else begin
            odd_crossings <= accept & ~have_left & sorted_last;
            if (line_start_fill) begin
                have_left <= 1'b0;
            end else if (accept) begin
                have_left <= ~have_left & ~sorted_last;
            end
        end
    end

    wire       left_clk;
    reg [24:0] left_entry;

    clock_gate u_left_gate (
        .clk         (clk),
        .enable      (accept & ~have_left),
        .test_enable (shift_en),
        .gated_clk   (left_clk)
    );

    always @(posedge left_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_entry <= 25'd0;
        end else begin
            left_entry <= sorted_entry;
        end
    end

    // Capture the span ends
    wire        span_clk;
    reg         span_valid;
    reg  [16:0] left_x;
    reg  [7:0]  left_weight;
    reg  [16:0] right_x;
    reg  [7:0]  right_weight;

    clock_gate u_span_gate (
        .clk         (clk),
        .enable      (create),
        .test_enable (shift_en),
        .gated_clk   (span_clk)
    );

    always @(posedge span_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_x <= 17'd0;
            left_weight <= 8'd0;
            right_x <= 17'd0;
            right_weight <= 8'd0;
        end else begin
            left_x <= left_entry[24:8];
            left_weight <= left_entry[7:0];
            right_x <= sorted_entry[24:8];
            right_weight <= sorted_entry[7:0];
        end
    end

    // Find pixel range and end coverage
    wire        span_has_fill;
    wire [10:0] span_left_pixel;
    wire [10:0] span_right_pixel;
    wire [16:0] right_x_minus_one;
    wire [10:0] span_last_pixel;
    wire [16:0] span_width;
    wire [8:0]  weight_sum;
    wire [5:0]  span_cover_first;
    wire [5:0]  span_cover_last;

    assign span_has_fill = left_x < right_x;
    assign span_left_pixel = left_x[16] ? 11'd2047 : left_x[15:5];
    assign span_right_pixel = right_x[16] ? 11'd2047 : right_x[15:5];
    assign right_x_minus_one = right_x - 17'd1;
    assign span_last_pixel = right_x_minus_one[15:5];
    assign span_width = right_x - left_x;
    assign weight_sum = {1'b0, left_weight} + {1'b0, right_weight} + 9'd1;
    assign span_cover_first = (span_left_pixel == span_last_pixel) ? span_width[5:0] : (6'd32 - {1'b0, left_x[4:0]});
    assign span_cover_last = (right_x[4:0] == 5'd0) ? 6'd32 : {1'b0, right_x[4:0]};

    wire        range_clk;
    reg         range_valid;
    reg         range_has_fill;
    reg  [10:0] range_left_pixel;
    reg  [10:0] range_right_pixel;
    reg  [10:0] range_last_pixel;
    reg  [7:0]  range_weight;
    reg  [7:0]  range_left_weight;
    reg  [7:0]  range_right_weight;
    reg  [5:0]  range_cover_first;
    reg  [5:0]  range_cover_last;

    clock_gate u_range_gate (
        .clk         (clk),
        .enable      (span_valid),
        .test_enable (shift_en),
        .gated_clk   (range_clk)
    );

    always @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_has_fill <= 1'b0;
            range_left_pixel <= 11'd0;
            range_right_pixel <= 11'd0;
            range_last_pixel <= 11'd0;
            range_weight <= 8'd0;
            range_left_weight <= 8'd0;
            range_right_weight <= 8'd0;
            range_cover_first <= 6'd0;
            range_cover_last <= 6'd0;
        end else begin
            range_has_fill <= span_has_fill;
            range_left_pixel <= span_left_pixel;
            range_right_pixel <= span_right_pixel;
            range_last_pixel <= span_last_pixel;
            range_weight <= weight_sum[8:1];
            range_left_weight <= left_weight;
            range_right_weight <= right_weight;
            range_cover_first <= span_cover_first;
            range_cover_last <= span_cover_last;
        end
    end

    // Scale fill and contour doses
    wire [15:0] fill_product;
    wire [15:0] left_product;
    wire [15:0] right_product;
    wire [7:0]  full_dose;
    wire [7:0]  left_dose;
    wire [7:0]  right_dose;

    assign fill_product = dose_snapshot * range_weight;
    assign left_product = contour_snapshot * range_left_weight;
    assign right_product = contour_snapshot * range_right_weight;
    assign full_dose = fill_product[15] ? 8'd255 : fill_product[14:7];
    assign left_dose = left_product[15] ? 8'd255 : left_product[14:7];
    assign right_dose = right_product[15] ? 8'd255 : right_product[14:7];

    wire        dose_clk;
    reg         dose_valid;
    reg         dose_has_fill;
    reg  [10:0] dose_left_pixel;
    reg  [10:0] dose_right_pixel;
    reg  [10:0] dose_last_pixel;
    reg  [7:0]  dose_full;
    reg  [7:0]  dose_left;
    reg  [7:0]  dose_right;
    reg  [5:0]  dose_cover_first;
    reg  [5:0]  dose_cover_last;

    clock_gate u_dose_gate (
        .clk         (clk),
        .enable      (range_valid),
        .test_enable (shift_en),
        .gated_clk   (dose_clk)
    );

    always @(posedge dose_clk or negedge rst_n) begin
        if (!rst_n) begin
            dose_has_fill <= 1'b0;
            dose_left_pixel <= 11'd0;
            dose_right_pixel <= 11'd0;
            dose_last_pixel <= 11'd0;
            dose_full <= 8'd0;
            dose_left <= 8'd0;
            dose_right <= 8'd0;
            dose_cover_first <= 6'd0;
            dose_cover_last <= 6'd0;
        end else begin
            dose_has_fill <= range_has_fill;
            dose_left_pixel <= range_left_pixel;
            dose_right_pixel <= range_right_pixel;
            dose_last_pixel <= range_last_pixel;
            dose_full <= full_dose;
            dose_left <= left_dose;
            dose_right <= right_dose;
            dose_cover_first <= range_cover_first;
            dose_cover_last <= range_cover_last;
        end
    end

    // Scale the partial end pixels
    wire [13:0] first_product;
    wire [13:0] last_product;
    wire [73:0] queue_in;

    assign first_product = dose_full * dose_cover_first;
    assign last_product = dose_full * dose_cover_last;
    assign queue_in = {dose_has_fill, dose_left_pixel, dose_right_pixel, dose_last_pixel,
                       dose_full, first_product[12:5], last_product[12:5], dose_left, dose_right};

    // Queue spans ahead of the word walk
    reg         queue_write;
    reg         queue_read;
    reg  [1:0]  queue_count;
    wire [73:0] queue_data [0:QUEUE_DEPTH-1];
    wire        queue_push;
    wire        queue_pop;
    wire [73:0] queue_head;

    assign queue_push = dose_valid;

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : gen_queue
            wire       slot_clk;
            reg [73:0] slot_data;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_write == slot)),
                .test_enable (shift_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_data <= 74'd0;
                end else begin
                    slot_data <= queue_in;
                end
            end

            assign queue_data[slot] = slot_data;
        end
    endgenerate

    assign queue_head = queue_data[queue_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push) begin
                queue_write <= ~queue_write;
            end
            if (queue_pop) begin
                queue_read <= ~queue_read;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    // Count spans not yet walked and hold off the drain
    reg  [1:0] span_count;
    wire [1:0] span_count_next;

    assign span_count_next = span_count + {1'b0, create} - {1'b0, queue_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid <= 1'b0;
            range_valid <= 1'b0;
            dose_valid <= 1'b0;
            span_count <= 2'd0;
            sorted_ready <= 1'b0;
        end else begin
            span_valid <= create;
            range_valid <= span_valid;
            dose_valid <= range_valid;
            span_count <= span_count_next;
            sorted_ready <= (span_count_next < QUEUE_DEPTH);
        end
    end

    // Walk the words of the current span
    reg         walk_active;
    reg  [8:0]  walk_word;
    wire        walk_at_end;
    wire        walk_clk;
    wire        word_clk;
    reg         walk_has_fill;
    reg  [10:0] walk_left_pixel;
    reg  [10:0] walk_right_pixel;
    reg  [10:0] walk_last_pixel;
    reg  [7:0]  walk_full;
    reg  [7:0]  walk_first;
    reg  [7:0]  walk_last;
    reg  [7:0]  walk_left;
    reg  [7:0]  walk_right;

    assign walk_at_end = (walk_word == walk_right_pixel[10:2]);
    assign queue_pop = (queue_count != 2'd0) & (~walk_active | walk_at_end);

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (shift_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_has_fill <= 1'b0;
            walk_left_pixel <= 11'd0;
            walk_right_pixel <= 11'd0;
            walk_last_pixel <= 11'd0;
            walk_full <= 8'd0;
            walk_first <= 8'd0;
            walk_last <= 8'd0;
            walk_left <= 8'd0;
            walk_right <= 8'd0;
        end else begin
            {walk_has_fill, walk_left_pixel, walk_right_pixel, walk_last_pixel,
             walk_full, walk_first, walk_last, walk_left, walk_right} <= queue_head;
        end
    end

    // Skip the read of a word that is still in flight. Forwarding supplies it, and the read could
    // otherwise meet that word's write-back on the same address in the same cycle.
    wire [8:0] head_word;
    wire       head_in_flight;
    reg        walk_read;
    reg        term_valid;
    reg  [8:0] term_addr;
    reg        add_valid;
    reg  [8:0] add_addr;

    assign head_word = queue_head[72:64];
    assign head_in_flight = (walk_active & (walk_word == head_word)) |
                            (term_valid & (term_addr == head_word)) |
                            (add_valid & (add_addr == head_word));

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (queue_pop | walk_active),
        .test_enable (shift_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_read <= 1'b0;
            walk_word <= 9'd0;
        end else if (queue_pop) begin
            walk_active <= 1'b1;
            walk_read <= ~head_in_flight;
            walk_word <= head_word;
        end else if (walk_at_end) begin
            walk_active <= 1'b0;
            walk_read <= 1'b0;
        end else begin
            walk_read <= 1'b1;
            walk_word <= walk_word + 9'd1;
        end
    end

    assign fill_read_enable = walk_read;
    assign fill_read_addr = walk_word;

    // Select the dose terms of each pixel
    wire [31:0] pixel_fill;
    wire [31:0] pixel_left;
    wire [31:0] pixel_right;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_pixel
            localparam [1:0] OFFSET = lane;

            wire [10:0] index;
            wire        is_left;
            wire        is_last;
            wire        in_fill;

            assign index = {walk_word, OFFSET};
            assign is_left = (index == walk_left_pixel);
            assign is_last = (index == walk_last_pixel);
            assign in_fill = walk_has_fill & (index >= walk_left_pixel) & (index <= walk_last_pixel);
            assign pixel_fill[lane*8 +: 8] = ~in_fill ? 8'd0 : is_left ? walk_first : is_last ? walk_last : walk_full;
            assign pixel_left[lane*8 +: 8] = is_left ? walk_left : 8'd0;
            assign pixel_right[lane*8 +: 8] = (index == walk_right_pixel) ? walk_right : 8'd0;
        end
    endgenerate

    wire        term_clk;
    reg  [31:0] term_fill;
    reg  [31:0] term_left;
    reg  [31:0] term_right;

    clock_gate u_term_gate (
        .clk         (clk),
        .enable      (walk_active),
        .test_enable (shift_en),
        .gated_clk   (term_clk)
    );

    always @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_addr <= 9'd0;
            term_fill <= 32'd0;
            term_left <= 32'd0;
            term_right <= 32'd0;
        end else begin
            term_addr <= walk_word;
            term_fill <= pixel_fill;
            term_left <= pixel_left;
            term_right <= pixel_right;
        end
    end

    // Add the span terms per pixel
    wire [31:0] span_sum;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_sum
            wire [9:0] sum;

            assign sum = {2'd0, term_fill[lane*8 +: 8]} + {2'd0, term_left[lane*8 +: 8]} + {2'd0, term_right[lane*8 +: 8]};
            assign span_sum[lane*8 +: 8] = (sum > 10'd255) ? 8'd255 : sum[7:0];
        end
    endgenerate

    wire        add_clk;
    reg  [31:0] add_dose;

    clock_gate u_add_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (shift_en),
        .gated_clk   (add_clk)
    );

    always @(posedge add_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_addr <= 9'd0;
            add_dose <= 32'd0;
        end else begin
            add_addr <= term_addr;
            add_dose <= span_sum;
        end
    end

    // Forward words still in flight
    reg         write_valid;
    reg  [8:0]  write_addr;
    reg  [31:0] write_data;
    reg         written_valid;
    reg  [8:0]  written_addr;
    reg  [31:0] written_data;
    reg         settle_valid;
    reg  [8:0]  settle_addr;
    reg  [31:0] settle_data;
    reg  [31:0] old_word;

    always @(*) begin
        if (write_valid & (write_addr == add_addr)) begin
            old_word = write_data;
        end else if (written_valid & (written_addr == add_addr)) begin
            old_word = written_data;
        end else if (settle_valid & (settle_addr == add_addr)) begin
            old_word = settle_data;
        end else begin
            old_word = fill_read_data;
        end
    end

    // Add and saturate against the row
    wire [31:0] new_word;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_add
            wire [8:0] sum;

            assign sum = {1'b0, old_word[lane*8 +: 8]} + {1'b0, add_dose[lane*8 +: 8]};
            assign new_word[lane*8 +: 8] = sum[8] ? 8'd255 : sum[7:0];
        end
    endgenerate

    wire write_clk;
    wire written_clk;
    wire settle_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (add_valid),
        .test_enable (shift_en),
        .gated_clk   (write_clk)
    );

    clock_gate u_written_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (shift_en),
        .gated_clk   (written_clk)
    );

    clock_gate u_settle_gate (
        .clk         (clk),
        .enable      (written_valid),
        .test_enable (shift_en),
        .gated_clk   (settle_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            write_data <= 32'd0;
        end else begin
            write_addr <= add_addr;
            write_data <= new_word;
        end
    end

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_addr <= 9'd0;
            written_data <= 32'd0;
        end else begin
            written_addr <= write_addr;
            written_data <= write_data;
        end
    end

    always @(posedge settle_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_addr <= 9'd0;
            settle_data <= 32'd0;
        end else begin
            settle_addr <= written_addr;
            settle_data <= written_data;
        end
    end

    assign fill_write_enable = write_valid;
    assign fill_write_addr = write_addr;
    assign fill_write_data = write_data;

    // Advance stage flags and close the line
    wire pipe_idle;

    assign pipe_idle = (span_count == 2'd0) & ~walk_active & ~term_valid & ~add_valid & ~write_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            add_valid <= 1'b0;
            write_valid <= 1'b0;
            written_valid <= 1'b0;
            settle_valid <= 1'b0;
            end_seen <= 1'b0;
            line_filled <= 1'b0;
        end else begin
            term_valid <= walk_active;
            add_valid <= term_valid;
            write_valid <= add_valid;
            written_valid <= write_valid;
            settle_valid <= written_valid;
            line_filled <= end_seen & pipe_idle;
            if (end_seen & pipe_idle) begin
                end_seen <= 1'b0;
            end else if ((accept & sorted_last) | drain_empty) begin
                end_seen <= 1'b1;
            end
        end
    end

endmodule
