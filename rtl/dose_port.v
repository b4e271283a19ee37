// Dose output port

module dose_port (
    input  wire        clk,
    input  wire        rst_n_core,
    input  wire        rst_n_chip,
    input  wire        shift_en,
    input  wire        dose_stop,
    input  wire        dose_ready,
    input  wire        stream_ready,
    output reg         stream_read_enable,
    output reg  [8:0]  stream_read_addr,
    output reg         stream_read_last,
    input  wire [31:0] stream_read_data,
    output reg         stream_clear_enable,
    output reg  [8:0]  stream_clear_addr,
    output reg         stream_done,
    output reg         dose_clk_raw,
    output reg  [15:0] dose_data_out,
    output reg         dose_line_start_out,
    output reg         dose_valid_out
);

    // Divide the core clock by two
    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            dose_clk_raw <= 1'b0;
        end else begin
            dose_clk_raw <= ~dose_clk_raw;
        end
    end

    // Resample the receiver flag
    wire ready_sync;

    sync_2ff u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n_chip),
        .d     (dose_ready),
        .q     (ready_sync)
    );

    // Track words queued or in flight
    reg  [8:0] read_word;
    reg        flight1_valid;
    reg        flight1_first;
    reg        flight2_valid;
    reg        flight2_first;
    reg  [1:0] queue_count;
    reg        queue_write;
    reg        queue_read;
    reg        beat_half;
    wire [2:0] outstanding;
    wire       fetch;
    wire       launch;
    wire       beat_take;
    wire       queue_pop;

    assign outstanding = {1'b0, queue_count} + {2'd0, stream_read_enable} + {2'd0, flight1_valid} + {2'd0, flight2_valid};
    assign fetch = (outstanding < 3'd2) & ((read_word != 9'd0) | stream_ready);

    // Request reads and clear each word behind its read
    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            read_word <= 9'd0;
            stream_read_enable <= 1'b0;
            stream_read_addr <= 9'd0;
            stream_read_last <= 1'b0;
            flight1_valid <= 1'b0;
            flight1_first <= 1'b0;
            flight2_valid <= 1'b0;
            flight2_first <= 1'b0;
            stream_clear_enable <= 1'b0;
            stream_clear_addr <= 9'd0;
            stream_done <= 1'b0;
        end else begin
            stream_read_enable <= fetch;
            if (fetch) begin
                read_word <= read_word + 9'd1;
                stream_read_addr <= read_word;
                stream_read_last <= (read_word == 9'd511);
            end
            flight1_valid <= stream_read_enable;
            flight1_first <= (stream_read_addr == 9'd0);
            flight2_valid <= flight1_valid;
            flight2_first <= flight1_first;
            stream_clear_enable <= stream_read_enable;
            stream_clear_addr <= stream_read_addr;
            stream_done <= stream_read_enable & stream_read_last;
        end
    end

    // Queue two words ahead of the beats
    wire        push;
    wire [32:0] head;

    assign push = flight2_valid;

    wire        slot0_clk;
    wire        slot1_clk;
    reg  [32:0] slot0;
    reg  [32:0] slot1;

    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (push & ~queue_write),
        .test_enable (shift_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (push & queue_write),
        .test_enable (shift_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            slot0 <= 33'd0;
        end else begin
            slot0 <= {flight2_first, stream_read_data};
        end
    end

    always @(posedge slot1_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            slot1 <= 33'd0;
        end else begin
            slot1 <= {flight2_first, stream_read_data};
        end
    end

    assign head = queue_read ? slot1 : slot0;

    // Send a beat on each launch edge the receiver allows
    assign launch = ~dose_clk_raw;
    assign beat_take = launch & (queue_count != 2'd0) & ready_sync & ~dose_stop;
    assign queue_pop = beat_take & beat_half;

    always @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            beat_half <= 1'b0;
        end else begin
            if (push) begin
                queue_write <= ~queue_write;
            end
            if (queue_pop) begin
                queue_read <= ~queue_read;
            end
            if (beat_take) begin
                beat_half <= ~beat_half;
            end
            queue_count <= queue_count + {1'b0, push} - {1'b0, queue_pop};
        end
    end

    // Launch the output flops as dose_clk rises
    wire       data_clk;
    wire [15:0] beat_data;

    assign beat_data = beat_half ? head[31:16] : head[15:0];

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (shift_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            dose_data_out <= 16'd0;
        end else begin
            dose_data_out <= beat_data;
        end
    end

    always @(posedge clk or negedge rst_n_chip) begin
        if (!rst_n_chip) begin
            dose_valid_out <= 1'b0;
            dose_line_start_out <= 1'b0;
        end else if (launch) begin
            dose_valid_out <= beat_take;
            dose_line_start_out <= beat_take & head[32] & ~beat_half;
        end
    end

endmodule
