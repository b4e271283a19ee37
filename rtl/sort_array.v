// Sorted crossing array

module sort_array #(
    parameter SORT_DEPTH = 64,
    parameter SORT_SPLIT = 32
) (
    input  wire        clk_low,
    input  wire        clk_high,
    input  wire        rst_n,
    input  wire        shift_en,
    input  wire        sort_clear,
    input  wire        cross_valid,
    input  wire [24:0] cross_entry,
    input  wire        walk_done,
    output wire        sorted_valid,
    output wire [24:0] sorted_entry,
    output wire        sorted_last,
    input  wire        sorted_ready,
    output reg         drain_empty,
    output reg         sort_overflow,
    output reg  [6:0]  sort_count
);

    localparam BLOCK_SIZE = 16;
    localparam BLOCKS = (SORT_DEPTH + BLOCK_SIZE - 1) / BLOCK_SIZE;

    reg        clear_q;
    reg        walk_done_q;
    reg        draining;

    wire                     pop;
    wire                     full;
    wire                     insert;
    wire [BLOCKS-1:0]        block_insert;
    wire [BLOCKS*25-1:0]     block_entry;
    wire [SORT_DEPTH*25-1:0] entries;
    wire [SORT_DEPTH-1:0]    valids;
    wire [SORT_DEPTH-1:0]    greaters;

    // Register the control inputs
    always @(posedge clk_low or negedge rst_n) begin
        if (!rst_n) begin
            clear_q <= 1'b0;
            walk_done_q <= 1'b0;
        end else begin
            clear_q <= sort_clear;
            walk_done_q <= walk_done;
        end
    end

    assign full = (sort_count == SORT_DEPTH);
    assign pop = sorted_valid & sorted_ready;

    // Copy the new entry once per block to split the broadcast load
    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : gen_block
            wire       block_clk;
            reg        new_valid;
            reg [24:0] new_entry;

            if (block * BLOCK_SIZE < SORT_SPLIT) begin : gen_clk_low
                assign block_clk = clk_low;
            end else begin : gen_clk_high
                assign block_clk = clk_high;
            end

            // Keep the copies apart, because synthesis would merge equal registers on one clock.
            (* keep *)
            always @(posedge block_clk or negedge rst_n) begin
                if (!rst_n) begin
                    new_valid <= 1'b0;
                    new_entry <= 25'd0;
                end else begin
                    new_valid <= cross_valid;
                    new_entry <= cross_entry;
                end
            end

            assign block_insert[block] = new_valid & ~draining & ~clear_q;
            assign block_entry[block*25 +: 25] = new_entry;
        end
    endgenerate

    assign insert = block_insert[0];

    // Build the entry chain
    genvar index;
    generate
        for (index = 0; index < SORT_DEPTH; index = index + 1) begin : gen_entry
            wire [24:0] lower_entry;
            wire        lower_valid;
            wire        lower_greater;
            wire [24:0] upper_entry;
            wire        upper_valid;
            wire        entry_clk;

            if (index == 0) begin : gen_bottom
                assign lower_entry = 25'd0;
                assign lower_valid = 1'b1;
                assign lower_greater = 1'b0;
            end else begin : gen_lower
                assign lower_entry = entries[(index-1)*25 +: 25];
                assign lower_valid = valids[index-1];
                assign lower_greater = greaters[index-1];
            end

            if (index == SORT_DEPTH - 1) begin : gen_top
                assign upper_entry = 25'd0;
                assign upper_valid = 1'b0;
            end else begin : gen_upper
                assign upper_entry = entries[(index+1)*25 +: 25];
                assign upper_valid = valids[index+1];
            end

            if (index < SORT_SPLIT) begin : gen_clk_low
                assign entry_clk = clk_low;
            end else begin : gen_clk_high
                assign entry_clk = clk_high;
            end

            sort_entry u_entry (
                .clk           (entry_clk),
                .rst_n         (rst_n),
                .shift_en      (shift_en),
                .clear         (clear_q),
                .insert        (block_insert[index/BLOCK_SIZE]),
                .pop           (pop),
                .new_entry     (block_entry[(index/BLOCK_SIZE)*25 +: 25]),
                .lower_entry   (lower_entry),
                .lower_valid   (lower_valid),
                .lower_greater (lower_greater),
                .upper_entry   (upper_entry),
                .upper_valid   (upper_valid),
                .entry         (entries[index*25 +: 25]),
                .valid         (valids[index]),
                .greater       (greaters[index])
            );
        end
    endgenerate

    // Drain from the bottom entry
    assign sorted_valid = draining & valids[0];
    assign sorted_entry = entries[24:0];
    assign sorted_last = valids[0] & ~valids[1];

    // Track fill level and drain state
    always @(posedge clk_low or negedge rst_n) begin
        if (!rst_n) begin
            sort_count <= 7'd0;
            draining <= 1'b0;
            drain_empty <= 1'b0;
            sort_overflow <= 1'b0;
        end else begin
            drain_empty <= 1'b0;
            sort_overflow <= 1'b0;
            if (clear_q) begin
                sort_count <= 7'd0;
                draining <= 1'b0;
            end else begin
                if (insert & ~full) begin
                    sort_count <= sort_count + 7'd1;
                end
                if (pop) begin
                    sort_count <= sort_count - 7'd1;
                end
                if (insert & full) begin
                    sort_overflow <= 1'b1;
                end
                if (walk_done_q & ~draining) begin
                    draining <= 1'b1;
                    drain_empty <= ~valids[0] & ~insert;
                end
            end
        end
    end

endmodule
