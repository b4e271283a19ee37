// Sorted array entry

module sort_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        shift_en,
    input  wire        clear,
    input  wire        insert,
    input  wire        pop,
    input  wire [24:0] new_entry,
    input  wire [24:0] lower_entry,
    input  wire        lower_valid,
    input  wire        lower_greater,
    input  wire [24:0] upper_entry,
    input  wire        upper_valid,
    output reg  [24:0] entry,
    output reg         valid,
    output wire        greater
);

    wire       load;
    wire       gated_clk;
    reg [24:0] next_entry;
    reg        next_valid;

    // Compare against the broadcast entry
    assign greater = ~valid | (entry > new_entry);

    // Clock only entries that change
    assign load = clear | (insert & greater & lower_valid) | (pop & valid);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (shift_en),
        .gated_clk   (gated_clk)
    );

    // Select shift down, shift up or new entry
    always @(*) begin
        if (pop) begin
            next_entry = upper_entry;
        end else if (lower_greater) begin
            next_entry = lower_entry;
        end else begin
            next_entry = new_entry;
        end
    end

    always @(*) begin
        if (clear) begin
            next_valid = 1'b0;
        end else if (pop) begin
            next_valid = upper_valid;
        end else begin
            next_valid = 1'b1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= 25'd0;
            valid <= 1'b0;
        end else begin
            entry <= next_entry;
            valid <= next_valid;
        end
    end

endmodule
