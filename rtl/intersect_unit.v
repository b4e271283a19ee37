// Intersection unit

module intersect_unit #(
    parameter WRITEBACK_CLOCK = 0
) (
    input  wire         clk_sequencer,
    input  wire         clk_lane0,
    input  wire         clk_lane1,
    input  wire         rst_n_core,
    input  wire         shift_en,

    input  wire [15:0]  fence_line,
    input  wire         fence_taken,
    input  wire         init_busy,
    input  wire         fill_buffer_free,
    output wire [15:0]  cur_line,
    output wire         line_active,
    output wire         waiting_for_fence,

    input  wire [7:0]   dose,
    input  wire [7:0]   contour,
    input  wire [7:0]   corner_lines,
    input  wire [8:0]   vmin,
    input  wire [7:0]   vstep,
    output wire [7:0]   dose_snapshot,
    output wire [7:0]   contour_snapshot,

    output wire         seg_enable,
    output wire         seg_write,
    output wire [8:0]   seg_addr,
    output wire [127:0] seg_wdata,
    output wire [127:0] seg_wmask,
    output wire         seg_ingest_slot,
    input  wire [127:0] seg_rdata,
    input  wire         ing_seg_enable,
    input  wire         ing_seg_write,
    input  wire [8:0]   ing_seg_addr,
    input  wire [127:0] ing_seg_wdata,
    input  wire [127:0] ing_seg_wmask,

    input  wire [9:0]   free_head,
    output wire         retire_valid,
    output wire [8:0]   retire_slot,

    output wire         bin_request,
    output wire [7:0]   bin_line,
    input  wire         bin_grant,
    input  wire [9:0]   bin_head,

    output wire         ael_a_enable,
    output wire         ael_a_write,
    output wire [8:0]   ael_a_addr,
    output wire [15:0]  ael_a_wdata,
    output wire [15:0]  ael_a_wmask,
    input  wire [15:0]  ael_a_rdata,
    output wire         ael_b_enable,
    output wire         ael_b_write,
    output wire [8:0]   ael_b_addr,
    output wire [15:0]  ael_b_wdata,
    output wire [15:0]  ael_b_wmask,
    input  wire [15:0]  ael_b_rdata,

    output wire         sort_clear,
    output wire         cross_valid,
    output wire [24:0]  cross_entry,
    output wire         walk_done,

    output wire         line_start_fill,
    input  wire         line_filled
);

    wire        walk_start;
    wire        walk_finished;
    wire        list_swap;
    wire [9:0]  chain_head;
    wire [7:0]  corner_lines_snapshot;
    wire [8:0]  vmin_snapshot;
    wire [7:0]  vstep_snapshot;

    reg         walk_active;
    reg         walk_reading;
    reg  [1:0]  phase;
    reg         chain_started;
    reg         list_pending;
    reg  [9:0]  list_index;
    reg  [9:0]  read_count;
    reg  [9:0]  write_count;
    reg         read_select;
    reg         lane_select;

    reg         inflight_valid;
    reg         inflight_chain;
    reg  [8:0]  inflight_slot;
    reg         writeback_valid;
    reg         writeback_retire;
    reg  [8:0]  writeback_slot;

    reg         ingest_slot_q;
    reg         walk_enable_q;
    reg         walk_write_q;
    reg  [8:0]  walk_addr_q;
    reg         mask_record_q;
    reg         mask_next_q;
    reg         retire_valid_q;
    reg  [25:0] record_x_q;
    reg  [24:0] record_step_q;
    reg  [11:0] record_remaining_q;
    reg  [11:0] record_index_q;
    reg  [7:0]  record_arc_q;
    reg  [1:0]  record_corners_q;

    reg         ael_a_enable_q;
    reg         ael_a_write_q;
    reg  [8:0]  ael_a_addr_q;
    reg  [8:0]  ael_a_wdata_q;
    reg         ael_b_enable_q;
    reg         ael_b_write_q;
    reg  [8:0]  ael_b_addr_q;
    reg  [8:0]  ael_b_wdata_q;

    reg         cross_valid_q;
    reg  [24:0] cross_entry_q;

    wire        lane0_valid;
    wire [24:0] lane0_entry;
    wire        lane0_busy;
    wire        lane1_valid;
    wire [24:0] lane1_entry;
    wire        lane1_busy;

    wire        clk_writeback;
    wire        clk_record;
    wire        clk_walk_addr;
    wire        clk_inflight;
    wire        clk_writeback_slot;
    wire        clk_ael_a;
    wire        clk_ael_b;
    wire        clk_cross;

    // Sequence scan lines
    line_sequencer u_sequencer (
        .clk                   (clk_sequencer),
        .rst_n_core            (rst_n_core),
        .shift_en              (shift_en),
        .init_busy             (init_busy),
        .fence_line            (fence_line),
        .fence_taken           (fence_taken),
        .fill_buffer_free      (fill_buffer_free),
        .dose                  (dose),
        .contour               (contour),
        .corner_lines          (corner_lines),
        .vmin                  (vmin),
        .vstep                 (vstep),
        .bin_grant             (bin_grant),
        .bin_head              (bin_head),
        .walk_finished         (walk_finished),
        .line_filled           (line_filled),
        .cur_line              (cur_line),
        .line_active           (line_active),
        .waiting_for_fence     (waiting_for_fence),
        .dose_snapshot         (dose_snapshot),
        .contour_snapshot      (contour_snapshot),
        .corner_lines_snapshot (corner_lines_snapshot),
        .vmin_snapshot         (vmin_snapshot),
        .vstep_snapshot        (vstep_snapshot),
        .sort_clear            (sort_clear),
        .bin_request           (bin_request),
        .bin_line              (bin_line),
        .walk_start            (walk_start),
        .chain_head            (chain_head),
        .walk_done             (walk_done),
        .line_start_fill       (line_start_fill),
        .list_swap             (list_swap)
    );

    // Split record fields
    wire [25:0] read_x = seg_rdata[25:0];
    wire [24:0] read_step = seg_rdata[50:26];
    wire [11:0] read_remaining = seg_rdata[75:64];
    wire [11:0] read_index = seg_rdata[87:76];
    wire [7:0]  read_arc = seg_rdata[95:88];
    wire [1:0]  read_corners = seg_rdata[97:96];
    wire [9:0]  read_link = seg_rdata[107:98];

    // Decode frame phase
    wire        decision = walk_active & (phase == 2'd2);
    wire        writeback_turn = walk_active & (phase == 2'd0);
    wire        data_arrives = decision & inflight_valid;
    wire        retire_now = (read_remaining == 12'd1);
    wire        survivor_write = data_arrives & ~retire_now;

    // Choose next edge source
    wire [8:0]  list_entry = read_select ? ael_b_rdata[8:0] : ael_a_rdata[8:0];
    wire        take_list = list_pending;
    wire        take_head = ~list_pending & ~chain_started & chain_head[9];
    wire        take_link = ~list_pending & chain_started & inflight_valid & inflight_chain & read_link[9];
    wire        read_next = decision & walk_reading & (take_list | take_head | take_link);
    wire [8:0]  next_slot = take_list ? list_entry : (take_head ? chain_head[8:0] : read_link[8:0]);

    // Prefetch active list entries
    wire        list_more = (read_count != 10'd0);
    wire        list_prefetch = decision & walk_reading & (list_index < read_count);
    wire        list_read = (walk_start & list_more) | list_prefetch;
    wire [8:0]  list_read_addr = walk_start ? 9'd0 : list_index[8:0];

    wire        lane_idle = ~lane0_busy & ~lane1_busy & ~cross_valid_q;
    wire        port_idle = ~inflight_valid & ~writeback_valid & ~walk_enable_q;

    assign walk_finished = walk_active & ~walk_reading & port_idle & lane_idle;

    // Run walk frames
    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            walk_active <= 1'b0;
            walk_reading <= 1'b0;
            phase <= 2'd0;
        end else if (walk_start) begin
            walk_active <= 1'b1;
            walk_reading <= 1'b1;
            phase <= 2'd0;
        end else if (walk_finished) begin
            walk_active <= 1'b0;
        end else if (walk_active) begin
            if (decision) begin
                walk_reading <= read_next;
            end
            if (phase == 2'd2) begin
                phase <= 2'd0;
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    // Follow list then bin chain
    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            chain_started <= 1'b0;
            list_pending <= 1'b0;
            list_index <= 10'd0;
            lane_select <= 1'b0;
        end else if (walk_start) begin
            chain_started <= 1'b0;
            list_pending <= list_more;
            list_index <= {9'd0, list_more};
            lane_select <= 1'b0;
        end else if (decision) begin
            if (~list_pending) begin
                chain_started <= 1'b1;
            end
            list_pending <= list_prefetch;
            if (list_prefetch) begin
                list_index <= list_index + 10'd1;
            end
            if (inflight_valid) begin
                lane_select <= ~lane_select;
            end
        end
    end

    // Count list entries and swap lists
    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            read_count <= 10'd0;
            write_count <= 10'd0;
            read_select <= 1'b0;
        end else if (list_swap) begin
            read_count <= write_count;
            write_count <= 10'd0;
            read_select <= ~read_select;
        end else if (survivor_write) begin
            write_count <= write_count + 10'd1;
        end
    end

    // Track edge in flight
    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            inflight_valid <= 1'b0;
            inflight_chain <= 1'b0;
            writeback_valid <= 1'b0;
            writeback_retire <= 1'b0;
        end else if (walk_start) begin
            inflight_valid <= 1'b0;
            writeback_valid <= 1'b0;
        end else if (decision) begin
            inflight_valid <= read_next;
            inflight_chain <= take_head | take_link;
            writeback_valid <= inflight_valid;
            writeback_retire <= retire_now;
        end else if (writeback_turn) begin
            writeback_valid <= 1'b0;
        end
    end

    // Hold slot of edge in flight
    clock_gate u_gate_inflight (
        .clk         (clk_sequencer),
        .enable      (read_next),
        .test_enable (shift_en),
        .gated_clk   (clk_inflight)
    );

    always @(posedge clk_inflight or negedge rst_n_core) begin
        if (!rst_n_core) begin
            inflight_slot <= 9'd0;
        end else begin
            inflight_slot <= next_slot;
        end
    end

    // Hold slot for write-back
    clock_gate u_gate_writeback_slot (
        .clk         (clk_sequencer),
        .enable      (data_arrives),
        .test_enable (shift_en),
        .gated_clk   (clk_writeback_slot)
    );

    always @(posedge clk_writeback_slot or negedge rst_n_core) begin
        if (!rst_n_core) begin
            writeback_slot <= 9'd0;
        end else begin
            writeback_slot <= inflight_slot;
        end
    end

    // Schedule segment store port
    wire        port_read = read_next;
    wire        port_write = writeback_turn & writeback_valid;

    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            ingest_slot_q <= 1'b1;
            walk_enable_q <= 1'b0;
            walk_write_q <= 1'b0;
            mask_record_q <= 1'b0;
            mask_next_q <= 1'b0;
            retire_valid_q <= 1'b0;
        end else begin
            ingest_slot_q <= ~(port_read | port_write);
            walk_enable_q <= port_read | port_write;
            walk_write_q <= port_write;
            mask_record_q <= port_write & ~writeback_retire;
            mask_next_q <= port_write & writeback_retire;
            retire_valid_q <= port_write & writeback_retire;
        end
    end

    clock_gate u_gate_walk_addr (
        .clk         (clk_sequencer),
        .enable      (port_read | port_write),
        .test_enable (shift_en),
        .gated_clk   (clk_walk_addr)
    );

    always @(posedge clk_walk_addr or negedge rst_n_core) begin
        if (!rst_n_core) begin
            walk_addr_q <= 9'd0;
        end else if (port_write) begin
            walk_addr_q <= writeback_slot;
        end else begin
            walk_addr_q <= next_slot;
        end
    end

    // Pick write-back bank clock
    generate
        if (WRITEBACK_CLOCK == 1) begin : g_writeback_lane0
            assign clk_writeback = clk_lane0;
        end else if (WRITEBACK_CLOCK == 2) begin : g_writeback_lane1
            assign clk_writeback = clk_lane1;
        end else begin : g_writeback_sequencer
            assign clk_writeback = clk_sequencer;
        end
    endgenerate

    // Step record for write-back
    clock_gate u_gate_record (
        .clk         (clk_writeback),
        .enable      (data_arrives),
        .test_enable (shift_en),
        .gated_clk   (clk_record)
    );

    always @(posedge clk_record or negedge rst_n_core) begin
        if (!rst_n_core) begin
            record_x_q <= 26'd0;
            record_step_q <= 25'd0;
            record_remaining_q <= 12'd0;
            record_index_q <= 12'd0;
            record_arc_q <= 8'd0;
            record_corners_q <= 2'd0;
        end else begin
            record_x_q <= read_x + {read_step[24], read_step};
            record_step_q <= read_step;
            record_remaining_q <= read_remaining - 12'd1;
            record_index_q <= read_index + 12'd1;
            record_arc_q <= read_arc;
            record_corners_q <= read_corners;
        end
    end

    // Mux ingest request in its slot
    wire [127:0] walk_wdata = {20'd0, free_head, record_corners_q, record_arc_q, record_index_q,
                               record_remaining_q, 13'd0, record_step_q, record_x_q};
    wire [127:0] walk_wmask = {20'd0, {10{mask_next_q}}, {34{mask_record_q}}, {64{mask_record_q}}};

    // A retire takes free_head straight from the free list in the write cycle, because the head can change
    // in the cycle before and the list link must match the head that is replaced.
    assign seg_ingest_slot = ingest_slot_q;
    assign seg_enable = ingest_slot_q ? ing_seg_enable : walk_enable_q;
    assign seg_write = ingest_slot_q ? ing_seg_write : walk_write_q;
    assign seg_addr = ingest_slot_q ? ing_seg_addr : walk_addr_q;
    assign seg_wdata = ingest_slot_q ? ing_seg_wdata : walk_wdata;
    assign seg_wmask = ingest_slot_q ? ing_seg_wmask : walk_wmask;
    assign retire_valid = retire_valid_q;
    assign retire_slot = walk_addr_q;

    // Request active list reads and writes
    wire        ael_a_request = read_select ? survivor_write : list_read;
    wire        ael_b_request = read_select ? list_read : survivor_write;
    wire [8:0]  write_addr = write_count[8:0];

    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            ael_a_enable_q <= 1'b0;
            ael_a_write_q <= 1'b0;
            ael_b_enable_q <= 1'b0;
            ael_b_write_q <= 1'b0;
        end else begin
            ael_a_enable_q <= ael_a_request;
            ael_a_write_q <= read_select;
            ael_b_enable_q <= ael_b_request;
            ael_b_write_q <= ~read_select;
        end
    end

    clock_gate u_gate_ael_a (
        .clk         (clk_sequencer),
        .enable      (ael_a_request),
        .test_enable (shift_en),
        .gated_clk   (clk_ael_a)
    );

    always @(posedge clk_ael_a or negedge rst_n_core) begin
        if (!rst_n_core) begin
            ael_a_addr_q <= 9'd0;
            ael_a_wdata_q <= 9'd0;
        end else begin
            ael_a_addr_q <= read_select ? write_addr : list_read_addr;
            ael_a_wdata_q <= inflight_slot;
        end
    end

    clock_gate u_gate_ael_b (
        .clk         (clk_sequencer),
        .enable      (ael_b_request),
        .test_enable (shift_en),
        .gated_clk   (clk_ael_b)
    );

    always @(posedge clk_ael_b or negedge rst_n_core) begin
        if (!rst_n_core) begin
            ael_b_addr_q <= 9'd0;
            ael_b_wdata_q <= 9'd0;
        end else begin
            ael_b_addr_q <= read_select ? list_read_addr : write_addr;
            ael_b_wdata_q <= inflight_slot;
        end
    end

    assign ael_a_enable = ael_a_enable_q;
    assign ael_a_write = ael_a_write_q;
    assign ael_a_addr = ael_a_addr_q;
    assign ael_a_wdata = {7'd0, ael_a_wdata_q};
    assign ael_a_wmask = 16'hFFFF;
    assign ael_b_enable = ael_b_enable_q;
    assign ael_b_write = ael_b_write_q;
    assign ael_b_addr = ael_b_addr_q;
    assign ael_b_wdata = {7'd0, ael_b_wdata_q};
    assign ael_b_wmask = 16'hFFFF;

    // Alternate edges between lanes
    intersect_lane u_lane0 (
        .clk          (clk_lane0),
        .rst_n_core   (rst_n_core),
        .shift_en     (shift_en),
        .load         (data_arrives & ~lane_select),
        .x_cur        (read_x),
        .line_index   (read_index),
        .remaining    (read_remaining),
        .arc          (read_arc),
        .corner_start (read_corners[0]),
        .corner_end   (read_corners[1]),
        .corner_lines (corner_lines_snapshot),
        .vmin         (vmin_snapshot),
        .vstep        (vstep_snapshot),
        .result_valid (lane0_valid),
        .result_entry (lane0_entry),
        .busy         (lane0_busy)
    );

    intersect_lane u_lane1 (
        .clk          (clk_lane1),
        .rst_n_core   (rst_n_core),
        .shift_en     (shift_en),
        .load         (data_arrives & lane_select),
        .x_cur        (read_x),
        .line_index   (read_index),
        .remaining    (read_remaining),
        .arc          (read_arc),
        .corner_start (read_corners[0]),
        .corner_end   (read_corners[1]),
        .corner_lines (corner_lines_snapshot),
        .vmin         (vmin_snapshot),
        .vstep        (vstep_snapshot),
        .result_valid (lane1_valid),
        .result_entry (lane1_entry),
        .busy         (lane1_busy)
    );

    // Register crossing for sort array
    always @(posedge clk_sequencer or negedge rst_n_core) begin
        if (!rst_n_core) begin
            cross_valid_q <= 1'b0;
        end else begin
            cross_valid_q <= lane0_valid | lane1_valid;
        end
    end

    clock_gate u_gate_cross (
        .clk         (clk_sequencer),
        .enable      (lane0_valid | lane1_valid),
        .test_enable (shift_en),
        .gated_clk   (clk_cross)
    );

    always @(posedge clk_cross or negedge rst_n_core) begin
        if (!rst_n_core) begin
            cross_entry_q <= 25'd0;
        end else if (lane0_valid) begin
            cross_entry_q <= lane0_entry;
        end else begin
            cross_entry_q <= lane1_entry;
        end
    end

    assign cross_valid = cross_valid_q;
    assign cross_entry = cross_entry_q;

endmodule
