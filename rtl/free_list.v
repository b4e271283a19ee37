// Free slot list

module free_list (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       shift_en,
    input  wire       init_busy,
    input  wire       pop,
    output wire       pop_ready,
    output wire [9:0] free_head,
    output wire       free_list_empty,
    input  wire       retire_valid,
    input  wire [8:0] retire_slot,
    output wire       refill_request,
    output wire [8:0] refill_addr,
    input  wire       refill_issue,
    input  wire       refill_accept,
    input  wire [9:0] refill_data
);

    localparam [2:0] REFILL_IDLE = 3'd0;
    localparam [2:0] REFILL_WANTED = 3'd1;
    localparam [2:0] REFILL_ISSUED = 3'd2;
    localparam [2:0] REFILL_FLIGHT = 3'd3;
    localparam [2:0] REFILL_ARRIVING = 3'd4;

    reg  [9:0] head_q;
    reg  [9:0] second_q;
    reg        second_known_q;
    reg  [2:0] refill_state;

    wire       refill_arrives = (refill_state == REFILL_ARRIVING);
    wire       head_load = init_busy | pop | retire_valid;
    wire       second_load = init_busy | pop | retire_valid | refill_arrives;
    wire       clk_head;
    wire       clk_second;

    // Pop only with a known successor
    assign pop_ready = head_q[9] & second_known_q & ~retire_valid;

    // Update head
    clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (shift_en),
        .gated_clk   (clk_head)
    );

    always @(posedge clk_head or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= 10'd0;
        end else if (init_busy) begin
            head_q <= {1'b1, 9'd0};
        end else if (retire_valid) begin
            head_q <= {1'b1, retire_slot};
        end else begin
            head_q <= second_q;
        end
    end

    // Update prefetched successor
    // A retire makes the old head the successor, which also makes any refill still in flight stale.
    clock_gate u_gate_second (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (shift_en),
        .gated_clk   (clk_second)
    );

    always @(posedge clk_second or negedge rst_n) begin
        if (!rst_n) begin
            second_q <= 10'd0;
        end else if (init_busy) begin
            second_q <= {1'b1, 9'd1};
        end else if (retire_valid) begin
            second_q <= head_q;
        end else if (pop) begin
            second_q <= 10'd0;
        end else begin
            second_q <= refill_data;
        end
    end

    // Track successor refill
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_known_q <= 1'b0;
            refill_state <= REFILL_IDLE;
        end else if (init_busy | retire_valid) begin
            second_known_q <= 1'b1;
            refill_state <= REFILL_IDLE;
        end else if (pop) begin
            second_known_q <= ~second_q[9];
            refill_state <= second_q[9] ? REFILL_WANTED : REFILL_IDLE;
        end else begin
            case (refill_state)
                REFILL_WANTED: begin
                    if (refill_issue) begin
                        refill_state <= REFILL_ISSUED;
                    end
                end
                REFILL_ISSUED: begin
                    if (refill_accept) begin
                        refill_state <= REFILL_FLIGHT;
                    end
                end
                REFILL_FLIGHT: begin
                    refill_state <= REFILL_ARRIVING;
                end
                REFILL_ARRIVING: begin
                    second_known_q <= 1'b1;
                    refill_state <= REFILL_IDLE;
                end
                default: begin
                    refill_state <= REFILL_IDLE;
                end
            endcase
        end
    end

    assign free_head = head_q;
    assign free_list_empty = ~head_q[9];
    assign refill_request = (refill_state == REFILL_WANTED);
    assign refill_addr = head_q[8:0];

endmodule
