// Briar-VRC core

module briar_core (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        edge_clk,
    input  wire [15:0] edge_data,
    input  wire        edge_valid,
    output wire        edge_ready,
    output wire        dose_clk,
    output wire [15:0] dose_data,
    output wire        dose_line_start,
    output wire        dose_valid,
    input  wire        dose_ready,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // Size the sorter
    localparam integer SORT_DEPTH = 62;
    localparam integer SORT_SPLIT = 24;

    // Map register banks to scan groups
    localparam integer EDGE_GROUP = 0;
    localparam integer SPI_GROUP = 3;
    localparam integer GROUP_EDGE_PORT = EDGE_GROUP;
    localparam integer GROUP_INGEST_FRONT = 0;
    localparam integer GROUP_INGEST_BACK = 0;
    localparam integer GROUP_SORT_LOW = 1;
    localparam integer GROUP_SORT_HIGH = 2;
    localparam integer GROUP_LANE1 = 2;
    localparam integer GROUP_LANE0 = 3;
    localparam integer GROUP_SEQUENCER = 1;
    localparam integer GROUP_SPAN = 3;
    localparam integer GROUP_ROW = 3;
    localparam integer GROUP_DOSE = 3;
    localparam integer GROUP_SPI_REGS = 3;
    localparam integer GROUP_RESET = 2;
    localparam integer INGEST_FRONT_STAGES = 1;
    localparam integer INTERSECT_WRITEBACK_CLOCK = 0;

    // Clocks and resets
    wire [3:0]   clk_group;
    wire         shift_en;
    wire         edge_clk_dom;
    wire         spi_clk_dom;
    wire         miso_clk;
    wire         rst_n_chip;
    wire         rst_n_edge;
    wire         rst_n_core;
    wire         input_path_reset;
    wire         input_reset_ack;
    wire         dose_stop;
    wire         init_busy;
    wire [8:0]   init_addr;
    wire         edge_accept_enable;
    wire         core_in_reset;
    wire         input_in_reset;

    // Registers
    wire [7:0]   dose;
    wire [7:0]   contour;
    wire [7:0]   corner_lines;
    wire [8:0]   vmin;
    wire [7:0]   vstep;
    wire         core_reset_bit;
    wire         input_reset_bit;

    // Beat path
    wire         beat_valid;
    wire [15:0]  beat_data;
    wire         beat_pop;
    wire         beat_overrun;

    // Ingest results
    wire [15:0]  fence_line;
    wire         fence_taken;
    wire [15:0]  cur_line;
    wire         free_list_empty;
    wire [15:0]  records_taken;
    wire         late_edge;
    wire         far_edge;
    wire         bad_record;

    // Segment store
    wire         seg_ingest_slot;
    wire         ing_seg_enable;
    wire         ing_seg_write;
    wire [8:0]   ing_seg_addr;
    wire [127:0] ing_seg_wdata;
    wire [127:0] ing_seg_wmask;
    wire         seg_enable;
    wire         seg_write;
    wire [8:0]   seg_addr;
    wire [127:0] seg_wdata;
    wire [127:0] seg_wmask;
    wire [127:0] seg_rdata;

    // Free list and bins
    wire [9:0]   free_head;
    wire         retire_valid;
    wire [8:0]   retire_slot;
    wire         bin_request;
    wire [7:0]   bin_line;
    wire         bin_grant;
    wire [9:0]   bin_head;
    wire         bin_enable;
    wire         bin_write;
    wire [7:0]   bin_addr;
    wire [31:0]  bin_wdata;
    wire [31:0]  bin_wmask;
    wire [31:0]  bin_rdata;

    // Active lists
    wire         ael_a_enable;
    wire         ael_a_write;
    wire [8:0]   ael_a_addr;
    wire [15:0]  ael_a_wdata;
    wire [15:0]  ael_a_wmask;
    wire [15:0]  ael_a_rdata;
    wire         ael_b_enable;
    wire         ael_b_write;
    wire [8:0]   ael_b_addr;
    wire [15:0]  ael_b_wdata;
    wire [15:0]  ael_b_wmask;
    wire [15:0]  ael_b_rdata;

    // Line control
    wire         line_active;
    wire         waiting_for_fence;
    wire         fill_buffer_free;
    wire [7:0]   dose_snapshot;
    wire [7:0]   contour_snapshot;
    wire         line_start_fill;
    wire         line_filled;

    // Sorting
    wire         sort_clear;
    wire         cross_valid;
    wire [24:0]  cross_entry;
    wire         walk_done;
    wire         sorted_valid;
    wire [24:0]  sorted_entry;
    wire         sorted_last;
    wire         sorted_ready;
    wire         drain_empty;
    wire         sort_overflow;
    wire         odd_crossings;

    // Row buffers
    wire         fill_read_enable;
    wire [8:0]   fill_read_addr;
    wire [31:0]  fill_read_data;
    wire         fill_write_enable;
    wire [8:0]   fill_write_addr;
    wire [31:0]  fill_write_data;
    wire         stream_ready;
    wire         stream_read_enable;
    wire [8:0]   stream_read_addr;
    wire         stream_read_last;
    wire [31:0]  stream_read_data;
    wire         stream_clear_enable;
    wire [8:0]   stream_clear_addr;
    wire         stream_done;
    wire         row_a_read_enable;
    wire [8:0]   row_a_read_addr;
    wire [31:0]  row_a_read_data;
    wire         row_a_write_enable;
    wire [8:0]   row_a_write_addr;
    wire [31:0]  row_a_write_data;
    wire [31:0]  row_a_write_mask;
    wire         row_b_read_enable;
    wire [8:0]   row_b_read_addr;
    wire [31:0]  row_b_read_data;
    wire         row_b_write_enable;
    wire [8:0]   row_b_write_addr;
    wire [31:0]  row_b_write_data;
    wire [31:0]  row_b_write_mask;

    // Output stage
    wire         dose_clk_raw;
    wire [15:0]  dose_data_out;

    // Build clocks and scan outputs
    test_ctrl #(
        .EDGE_GROUP (EDGE_GROUP),
        .SPI_GROUP  (SPI_GROUP)
    ) u_test_ctrl (
        .clk_core          (clk_core),
        .rst_n_chip        (rst_n_chip),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .edge_clk          (edge_clk),
        .spi_sclk          (spi_sclk),
        .dose_data_low     (dose_data_out[7:0]),
        .dose_clk_raw      (dose_clk_raw),
        .shift_en          (shift_en),
        .clk_group         (clk_group),
        .edge_clk_dom      (edge_clk_dom),
        .spi_clk_dom       (spi_clk_dom),
        .miso_clk          (miso_clk),
        .dose_data_low_out (dose_data[7:0]),
        .dose_clk          (dose_clk)
    );

    assign dose_data[15:8] = dose_data_out[15:8];

    // Sequence resets
    reset_ctrl u_reset_ctrl (
        .clk                (clk_group[GROUP_RESET]),
        .clk_edge           (edge_clk_dom),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .core_reset_bit     (core_reset_bit),
        .input_reset_bit    (input_reset_bit),
        .input_reset_ack    (input_reset_ack),
        .rst_n_chip         (rst_n_chip),
        .rst_n_edge         (rst_n_edge),
        .rst_n_core         (rst_n_core),
        .input_path_reset   (input_path_reset),
        .dose_stop          (dose_stop),
        .init_busy          (init_busy),
        .init_addr          (init_addr),
        .edge_accept_enable (edge_accept_enable),
        .core_in_reset      (core_in_reset),
        .input_in_reset     (input_in_reset)
    );

    // Serve SPI registers
    spi_regs u_spi_regs (
        .spi_clk_dom       (spi_clk_dom),
        .miso_clk          (miso_clk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .shift_en          (shift_en),
        .clk               (clk_group[GROUP_SPI_REGS]),
        .rst_n_chip        (rst_n_chip),
        .dose              (dose),
        .contour           (contour),
        .corner_lines      (corner_lines),
        .vmin              (vmin),
        .vstep             (vstep),
        .core_reset_bit    (core_reset_bit),
        .input_reset_bit   (input_reset_bit),
        .init_busy         (init_busy),
        .core_in_reset     (core_in_reset),
        .input_in_reset    (input_in_reset),
        .line_active       (line_active),
        .free_list_empty   (free_list_empty),
        .waiting_for_fence (waiting_for_fence),
        .cur_line          (cur_line),
        .fence_line        (fence_line),
        .records_taken     (records_taken),
        .late_edge         (late_edge),
        .far_edge          (far_edge),
        .bad_record        (bad_record),
        .sort_overflow     (sort_overflow),
        .odd_crossings     (odd_crossings),
        .beat_overrun      (beat_overrun)
    );

    // Capture edge beats
    edge_port u_edge_port (
        .edge_clk_dom       (edge_clk_dom),
        .edge_data          (edge_data),
        .edge_valid         (edge_valid),
        .clk                (clk_group[GROUP_EDGE_PORT]),
        .rst_n_edge         (rst_n_edge),
        .rst_n_core         (rst_n_core),
        .test_mode          (test_mode),
        .shift_en           (shift_en),
        .input_path_reset   (input_path_reset),
        .edge_accept_enable (edge_accept_enable),
        .edge_ready         (edge_ready),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_pop           (beat_pop),
        .beat_overrun       (beat_overrun),
        .input_reset_ack    (input_reset_ack)
    );

    // Take records into the store
    ingest #(
        .FRONT_STAGES (INGEST_FRONT_STAGES)
    ) u_ingest (
        .clk_front        (clk_group[GROUP_INGEST_FRONT]),
        .clk_back         (clk_group[GROUP_INGEST_BACK]),
        .rst_n_core       (rst_n_core),
        .shift_en         (shift_en),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_pop         (beat_pop),
        .input_path_reset (input_path_reset),
        .fence_line       (fence_line),
        .fence_taken      (fence_taken),
        .cur_line         (cur_line),
        .seg_ingest_slot  (seg_ingest_slot),
        .ing_seg_enable   (ing_seg_enable),
        .ing_seg_write    (ing_seg_write),
        .ing_seg_addr     (ing_seg_addr),
        .ing_seg_wdata    (ing_seg_wdata),
        .ing_seg_wmask    (ing_seg_wmask),
        .seg_rdata        (seg_rdata),
        .free_head        (free_head),
        .retire_valid     (retire_valid),
        .retire_slot      (retire_slot),
        .bin_request      (bin_request),
        .bin_line         (bin_line),
        .bin_grant        (bin_grant),
        .bin_head         (bin_head),
        .bin_enable       (bin_enable),
        .bin_write        (bin_write),
        .bin_addr         (bin_addr),
        .bin_wdata        (bin_wdata),
        .bin_wmask        (bin_wmask),
        .bin_rdata        (bin_rdata),
        .init_busy        (init_busy),
        .init_addr        (init_addr),
        .free_list_empty  (free_list_empty),
        .records_taken    (records_taken),
        .late_edge        (late_edge),
        .far_edge         (far_edge),
        .bad_record       (bad_record)
    );

    // Walk the active edges
    intersect_unit #(
        .WRITEBACK_CLOCK (INTERSECT_WRITEBACK_CLOCK)
    ) u_intersect (
        .clk_sequencer     (clk_group[GROUP_SEQUENCER]),
        .clk_lane0         (clk_group[GROUP_LANE0]),
        .clk_lane1         (clk_group[GROUP_LANE1]),
        .rst_n_core        (rst_n_core),
        .shift_en          (shift_en),
        .fence_line        (fence_line),
        .fence_taken       (fence_taken),
        .init_busy         (init_busy),
        .fill_buffer_free  (fill_buffer_free),
        .cur_line          (cur_line),
        .line_active       (line_active),
        .waiting_for_fence (waiting_for_fence),
        .dose              (dose),
        .contour           (contour),
        .corner_lines      (corner_lines),
        .vmin              (vmin),
        .vstep             (vstep),
        .dose_snapshot     (dose_snapshot),
        .contour_snapshot  (contour_snapshot),
        .seg_enable        (seg_enable),
        .seg_write         (seg_write),
        .seg_addr          (seg_addr),
        .seg_wdata         (seg_wdata),
        .seg_wmask         (seg_wmask),
        .seg_ingest_slot   (seg_ingest_slot),
        .seg_rdata         (seg_rdata),
        .ing_seg_enable    (ing_seg_enable),
        .ing_seg_write     (ing_seg_write),
        .ing_seg_addr      (ing_seg_addr),
        .ing_seg_wdata     (ing_seg_wdata),
        .ing_seg_wmask     (ing_seg_wmask),
        .free_head         (free_head),
        .retire_valid      (retire_valid),
        .retire_slot       (retire_slot),
        .bin_request       (bin_request),
        .bin_line          (bin_line),
        .bin_grant         (bin_grant),
        .bin_head          (bin_head),
        .ael_a_enable      (ael_a_enable),
        .ael_a_write       (ael_a_write),
        .ael_a_addr        (ael_a_addr),
        .ael_a_wdata       (ael_a_wdata),
        .ael_a_wmask       (ael_a_wmask),
        .ael_a_rdata       (ael_a_rdata),
        .ael_b_enable      (ael_b_enable),
        .ael_b_write       (ael_b_write),
        .ael_b_addr        (ael_b_addr),
        .ael_b_wdata       (ael_b_wdata),
        .ael_b_wmask       (ael_b_wmask),
        .ael_b_rdata       (ael_b_rdata),
        .sort_clear        (sort_clear),
        .cross_valid       (cross_valid),
        .cross_entry       (cross_entry),
        .walk_done         (walk_done),
        .line_start_fill   (line_start_fill),
        .line_filled       (line_filled)
    );

    // Sort crossings
    sort_array #(
        .SORT_DEPTH (SORT_DEPTH),
        .SORT_SPLIT (SORT_SPLIT)
    ) u_sort_array (
        .clk_low       (clk_group[GROUP_SORT_LOW]),
        .clk_high      (clk_group[GROUP_SORT_HIGH]),
        .rst_n         (rst_n_core),
        .shift_en      (shift_en),
        .sort_clear    (sort_clear),
        .cross_valid   (cross_valid),
        .cross_entry   (cross_entry),
        .walk_done     (walk_done),
        .sorted_valid  (sorted_valid),
        .sorted_entry  (sorted_entry),
        .sorted_last   (sorted_last),
        .sorted_ready  (sorted_ready),
        .drain_empty   (drain_empty),
        .sort_overflow (sort_overflow),
        .sort_count    ()
    );

    // Fill spans
    span_fill u_span_fill (
        .clk               (clk_group[GROUP_SPAN]),
        .rst_n             (rst_n_core),
        .shift_en          (shift_en),
        .sorted_valid      (sorted_valid),
        .sorted_entry      (sorted_entry),
        .sorted_last       (sorted_last),
        .sorted_ready      (sorted_ready),
        .drain_empty       (drain_empty),
        .dose_snapshot     (dose_snapshot),
        .contour_snapshot  (contour_snapshot),
        .line_start_fill   (line_start_fill),
        .fill_read_enable  (fill_read_enable),
        .fill_read_addr    (fill_read_addr),
        .fill_read_data    (fill_read_data),
        .fill_write_enable (fill_write_enable),
        .fill_write_addr   (fill_write_addr),
        .fill_write_data   (fill_write_data),
        .line_filled       (line_filled),
        .odd_crossings     (odd_crossings)
    );

    // Hand row buffers between fill and stream
    row_buffers u_row_buffers (
        .clk                 (clk_group[GROUP_ROW]),
        .rst_n               (rst_n_core),
        .init_busy           (init_busy),
        .init_addr           (init_addr),
        .line_start_fill     (line_start_fill),
        .line_filled         (line_filled),
        .fill_buffer_free    (fill_buffer_free),
        .fill_read_enable    (fill_read_enable),
        .fill_read_addr      (fill_read_addr),
        .fill_read_data      (fill_read_data),
        .fill_write_enable   (fill_write_enable),
        .fill_write_addr     (fill_write_addr),
        .fill_write_data     (fill_write_data),
        .stream_ready        (stream_ready),
        .stream_read_enable  (stream_read_enable),
        .stream_read_addr    (stream_read_addr),
        .stream_read_last    (stream_read_last),
        .stream_read_data    (stream_read_data),
        .stream_clear_enable (stream_clear_enable),
        .stream_clear_addr   (stream_clear_addr),
        .stream_done         (stream_done),
        .row_a_read_enable   (row_a_read_enable),
        .row_a_read_addr     (row_a_read_addr),
        .row_a_read_data     (row_a_read_data),
        .row_a_write_enable  (row_a_write_enable),
        .row_a_write_addr    (row_a_write_addr),
        .row_a_write_data    (row_a_write_data),
        .row_a_write_mask    (row_a_write_mask),
        .row_b_read_enable   (row_b_read_enable),
        .row_b_read_addr     (row_b_read_addr),
        .row_b_read_data     (row_b_read_data),
        .row_b_write_enable  (row_b_write_enable),
        .row_b_write_addr    (row_b_write_addr),
        .row_b_write_data    (row_b_write_data),
        .row_b_write_mask    (row_b_write_mask)
    );

    // Stream dose lines
    dose_port u_dose_port (
        .clk                 (clk_group[GROUP_DOSE]),
        .rst_n_core          (rst_n_core),
        .rst_n_chip          (rst_n_chip),
        .shift_en            (shift_en),
        .dose_stop           (dose_stop),
        .dose_ready          (dose_ready),
        .stream_ready        (stream_ready),
        .stream_read_enable  (stream_read_enable),
        .stream_read_addr    (stream_read_addr),
        .stream_read_last    (stream_read_last),
        .stream_read_data    (stream_read_data),
        .stream_clear_enable (stream_clear_enable),
        .stream_clear_addr   (stream_clear_addr),
        .stream_done         (stream_done),
        .dose_clk_raw        (dose_clk_raw),
        .dose_data_out       (dose_data_out),
        .dose_line_start_out (dose_line_start),
        .dose_valid_out      (dose_valid)
    );

    // Store segment record halves
    sram_512x64 u_seg_lo (
        .clk       (clk_group[GROUP_SEQUENCER]),
        .test_mode (test_mode),
        .enable    (seg_enable),
        .write     (seg_write),
        .addr      (seg_addr),
        .wdata     (seg_wdata[63:0]),
        .wmask     (seg_wmask[63:0]),
        .rdata     (seg_rdata[63:0])
    );

    sram_512x64 u_seg_hi (
        .clk       (clk_group[GROUP_SEQUENCER]),
        .test_mode (test_mode),
        .enable    (seg_enable),
        .write     (seg_write),
        .addr      (seg_addr),
        .wdata     (seg_wdata[127:64]),
        .wmask     (seg_wmask[127:64]),
        .rdata     (seg_rdata[127:64])
    );

    // Hold bin heads
    sram_256x32 u_bin (
        .clk       (clk_group[GROUP_INGEST_BACK]),
        .test_mode (test_mode),
        .enable    (bin_enable),
        .write     (bin_write),
        .addr      (bin_addr),
        .wdata     (bin_wdata),
        .wmask     (bin_wmask),
        .rdata     (bin_rdata)
    );

    // Keep active lists
    sram_512x16 u_ael_a (
        .clk       (clk_group[GROUP_SEQUENCER]),
        .test_mode (test_mode),
        .enable    (ael_a_enable),
        .write     (ael_a_write),
        .addr      (ael_a_addr),
        .wdata     (ael_a_wdata),
        .wmask     (ael_a_wmask),
        .rdata     (ael_a_rdata)
    );

    sram_512x16 u_ael_b (
        .clk       (clk_group[GROUP_SEQUENCER]),
        .test_mode (test_mode),
        .enable    (ael_b_enable),
        .write     (ael_b_write),
        .addr      (ael_b_addr),
        .wdata     (ael_b_wdata),
        .wmask     (ael_b_wmask),
        .rdata     (ael_b_rdata)
    );

    // Buffer dose rows
    sram_2p_512x32 u_row_a (
        .clk          (clk_group[GROUP_ROW]),
        .test_mode    (test_mode),
        .read_enable  (row_a_read_enable),
        .read_addr    (row_a_read_addr),
        .read_data    (row_a_read_data),
        .write_enable (row_a_write_enable),
        .write_addr   (row_a_write_addr),
        .write_data   (row_a_write_data),
        .write_mask   (row_a_write_mask)
    );

    sram_2p_512x32 u_row_b (
        .clk          (clk_group[GROUP_ROW]),
        .test_mode    (test_mode),
        .read_enable  (row_b_read_enable),
        .read_addr    (row_b_read_addr),
        .read_data    (row_b_read_data),
        .write_enable (row_b_write_enable),
        .write_addr   (row_b_write_addr),
        .write_data   (row_b_write_data),
        .write_mask   (row_b_write_mask)
    );

endmodule
