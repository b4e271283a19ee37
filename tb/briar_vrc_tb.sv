// Briar-VRC top-level testbench
`timescale 1ns/1ps

module briar_vrc_tb;

  localparam int RECORD_LIMIT = 65536;
  localparam int BEAT_LIMIT = 1 << 20;
  localparam int LINE_BEATS = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int DETAIL_LIMIT = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int CREDIT_LINES = 4;
  localparam int SKID_BEATS = 8;
  localparam int LATE_BEATS = 4;
  localparam int LINE_CYCLES_LIMIT = 2048;
  localparam int STOP_CYCLES = 16;
  localparam real EDGE_HALF_NS = 5.0;
  localparam real EDGE_DRIFT_NS = 0.001;
  localparam real INPUT_DELAY_NS = 1.5;
  localparam real READY_DELAY_NS = 1.1;
  localparam real SPI_HALF_NS = 20.0;
  localparam real SPI_GAP_NS = 100.0;
  localparam real CHIP_RESET_MIN_NS = 20.0;
  localparam real READY_AFTER_CHIP_NS = 4600.0;
  localparam real READY_AFTER_CORE_NS = 4600.0;
  localparam real READY_AFTER_INPUT_NS = 200.0;
  localparam real WATCHDOG_NS = 20.0e6;

  // Register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_DOSE = 7'h03;
  localparam logic [6:0] ADDR_CORNER_LINES = 7'h04;
  localparam logic [6:0] ADDR_VMIN = 7'h05;
  localparam logic [6:0] ADDR_VSTEP = 7'h06;
  localparam logic [6:0] ADDR_CONTOUR = 7'h07;
  localparam logic [6:0] ADDR_LINE = 7'h08;
  localparam logic [6:0] ADDR_FENCE = 7'h09;
  localparam logic [6:0] ADDR_RECORDS = 7'h0A;
  localparam logic [6:0] ADDR_ERROR = 7'h0B;

  localparam int STATUS_INIT_BUSY = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_INPUT_IN_RESET = 2;
  localparam int STATUS_WAITING_FOR_FENCE = 5;

  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0001;
  localparam logic [15:0] CONTROL_INPUT_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_BOTH_RESETS = 16'h0003;

  // Reset kinds of the minimum-length run
  localparam int KIND_CHIP = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_INPUT = 2;
  localparam int KIND_CORE_INPUT = 3;
  localparam int KIND_ALL = 4;

  // Chip pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic edge_clk = 1'b0;
  logic [15:0] edge_data = 16'h0000;
  logic edge_valid = 1'b0;
  logic dose_ready = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire edge_ready;
  wire dose_clk;
  wire [15:0] dose_data;
  wire dose_line_start;
  wire dose_valid;
  wire spi_miso;

  briar_vrc dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .edge_clk(edge_clk),
    .edge_data(edge_data),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .dose_clk(dose_clk),
    .dose_data(dose_data),
    .dose_line_start(dose_line_start),
    .dose_valid(dose_valid),
    .dose_ready(dose_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Run settings
  string test_name = "basic";
  string traffic_case = "basic";
  int unsigned seed = 1;
  real period_ns = 8.695;
  real core_half_ns = 4.348;
  real core_period_ns = 8.696;
  real edge_period_ns = 2.0 * EDGE_HALF_NS + EDGE_DRIFT_NS;
  int unsigned random_state = 32'h2545F491;

  // Errors and the final verdict
  int error_count = 0;
  bit run_over = 1'b0;

  // Test case
  string case_name = "";
  logic [128:0] records [0:RECORD_LIMIT-1];
  logic [16:0] expected_beats [0:BEAT_LIMIT-1];
  logic [31:0] case_regs [0:8];
  int case_records = 0;
  int case_lines = 0;

  // Reset bookkeeping
  bit monitor_armed = 1'b0;
  realtime rst_n_rise_time = 0.0;
  realtime spi_allowed_time = 0.0;

  // Edge controller
  bit send_enable = 1'b0;
  bit send_gaps = 1'b0;
  bit send_hold_fences = 1'b0;
  bit send_credit = 1'b0;
  bit send_stop_armed = 1'b0;
  realtime send_stop_at = 0.0;
  int send_record = 0;
  int send_beat = 0;
  int send_count = 0;
  int skid_left = 0;
  bit ready_sample = 1'b0;
  bit ready_previous = 1'b1;
  longint beats_offered = 0;
  longint beats_accepted = 0;
  int ready_lows = 0;
  bit steady_arm = 1'b0;
  bit steady_check = 1'b0;
  bit steady_fault = 1'b0;
  bit drive_by_hand = 1'b0;
  realtime edge_next_rise = 0.0;
  realtime ready_rise_time = -1.0;

  // Dose receiver
  bit rx_active = 1'b0;
  int rx_line = -1;
  int rx_beat = 0;
  int rx_lines_done = 0;
  int rx_line_count = 0;
  int rx_line_errors = 0;
  longint rx_beats_total = 0;
  int mismatch_count = 0;
  int detail_count = 0;
  int last_line_started = -1;
  realtime previous_line_time = 0.0;
  int line_cycles_max = 0;
  int line_intervals = 0;
  realtime dose_rise_time = -1.0;
  realtime dose_edge_time = -1.0;
  bit dose_clock_stopped = 1'b0;

  // Receiver almost-full flag
  bit backpressure_enable = 1'b0;
  int ready_episode = 0;
  int rise_episode = 0;
  int episode_beats = 0;
  int episode_beats_max = 0;
  int long_lows = 0;
  int short_lows = 0;

  // SPI master
  logic [31:0] spi_bits = 32'h0;
  logic [31:0] spi_received = 32'h0;
  int spi_count = 0;
  realtime spi_cs_rise_time = -1000.0;
  realtime spi_rise_time = -1000.0;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (run_over) return;
    error_count++;
    $display("ERROR at %s: %s", now_text(), message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  // Run the clocks
  task automatic run_core_clock();
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  endtask

  // The edge clock gets a random phase and runs 1 ps per cycle slow, so its phase walks across the core clock.
  task automatic run_edge_clock();
    #(random_below(10000) / 1000.0 + 0.25);
    forever begin
      edge_clk = 1'b1;
      edge_next_rise = $realtime + edge_period_ns;
      #(EDGE_HALF_NS);
      edge_clk = 1'b0;
      #(EDGE_HALF_NS + EDGE_DRIFT_NS);
    end
  endtask

  task automatic run_watchdog();
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  endtask

  always @(posedge rst_n) rst_n_rise_time = $realtime;

  // Sample edge_ready half a cycle early
  // The flag only changes on rising edge_clk, so this equals a sample at the next rising edge and avoids a race with it.
  always @(negedge edge_clk) begin
    ready_sample = (edge_ready === 1'b1);
    if (steady_check && edge_ready !== 1'b1 && !steady_fault) begin
      steady_fault = 1'b1;
      fail($sformatf("edge_ready fell in steady state (record %0d of %0d sent)", send_record, send_count));
    end
  end

  always @(posedge edge_ready) ready_rise_time = $realtime;

  // Check the reset-to-ready time in the background
  task automatic expect_ready_within(input realtime reference, input real limit_ns, input string label);
    fork
      begin
        #(reference + limit_ns - $realtime);
        if (ready_rise_time <= reference)
          fail($sformatf("%s: edge_ready did not rise within %0.0f ns", label, limit_ns));
        else
          $display("%s: edge_ready rose after %0.1f ns (limit %0.0f ns)", label, ready_rise_time - reference, limit_ns);
      end
    join_none
  endtask

  task automatic release_control(input real limit_ns, input string label);
    spi_write(ADDR_CONTROL, 16'h0000);
    expect_ready_within(spi_rise_time, limit_ns, label);
  endtask

  // Send beats as the controller does
  always @(posedge edge_clk) begin : controller
    logic [127:0] record;
    bit offer;
    bit launch;

    // Decide on the beat of this cycle
    record = (send_record < RECORD_LIMIT) ? records[send_record][127:0] : 128'h0;
    offer = send_enable && rst_n === 1'b1 && send_record < send_count;
    if (offer && send_stop_armed && $realtime >= send_stop_at) offer = 1'b0;
    if (offer && send_beat == 0 && record[127:126] == 2'd1) begin
      if (send_hold_fences) offer = 1'b0;
      if (send_credit && int'(record[15:0]) > last_line_started + CREDIT_LINES) offer = 1'b0;
    end
    if (offer && send_gaps && random_below(8) == 0) offer = 1'b0;

    // Track the skid after edge_ready is seen low
    if (!ready_sample && ready_previous) begin
      ready_lows++;
      skid_left = (random_below(2) == 0) ? SKID_BEATS : random_below(SKID_BEATS + 1);
    end
    ready_previous = ready_sample;
    launch = offer && (ready_sample || skid_left > 0);
    if (launch && !ready_sample) skid_left--;
    if (offer) beats_offered++;
    if (launch) beats_accepted++;

    // Drive the pins after the edge
    #(INPUT_DELAY_NS);
    if (launch) begin
      edge_data = record[16*send_beat +: 16];
      edge_valid = 1'b1;
      send_beat++;
      if (send_beat == 8) begin
        send_beat = 0;
        send_record++;
      end
    end else if (!drive_by_hand) begin
      edge_data = 16'(random_below(65536));
      edge_valid = 1'b0;
    end
  end

  task automatic sender_stop();
    send_enable = 1'b0;
    @(posedge edge_clk);
    #(INPUT_DELAY_NS + 0.5);
  endtask

  // Send one beat outside the controller, whatever edge_ready shows
  task automatic send_loose_beat(input logic [15:0] data, input int gap);
    @(posedge edge_clk);
    #(INPUT_DELAY_NS);
    edge_data = data;
    edge_valid = 1'b1;
    @(posedge edge_clk);
    #(INPUT_DELAY_NS);
    edge_data = 16'(random_below(65536));
    edge_valid = 1'b0;
    repeat (gap) @(posedge edge_clk);
  endtask

  task automatic sender_start(input int first_record);
    @(posedge edge_clk);
    #(INPUT_DELAY_NS + 0.5);
    send_record = first_record;
    send_beat = 0;
    send_count = case_records;
    skid_left = 0;
    send_stop_armed = 1'b0;
    send_enable = 1'b1;
  endtask

  // Check dose_clk pulse widths
  always @(dose_clk) begin : dose_clock_monitor
    realtime now;
    realtime width;
    now = $realtime;
    if (monitor_armed && rst_n === 1'b1 && dose_edge_time > rst_n_rise_time) begin
      width = now - dose_edge_time;
      if (width < core_period_ns - 0.002)
        fail($sformatf("dose_clk %s pulse of %0.3f ns, shorter than one core period", dose_clk ? "low" : "high", width));
      else if (width > core_period_ns + 0.002)
        fail($sformatf("dose_clk %s pulse of %0.3f ns, longer than one core period", dose_clk ? "low" : "high", width));
    end
    dose_edge_time = now;
    if (dose_clk === 1'b1) begin
      dose_rise_time = now;
      rise_episode = (dose_ready === 1'b0) ? ready_episode : 0;
    end
  end

  always @(posedge clk_core) begin
    if (monitor_armed && rst_n === 1'b1 && !dose_clock_stopped
        && $realtime - rst_n_rise_time > 40.0 * core_period_ns
        && $realtime - dose_edge_time > 1.5 * core_period_ns) begin
      dose_clock_stopped = 1'b1;
      fail("dose_clk stopped toggling while rst_n is high");
    end
  end

  // Check that dose outputs move only at launch edges
  always @(dose_valid or dose_line_start or dose_data) begin : launch_monitor
    realtime change_time;
    change_time = $realtime;
    if (monitor_armed && rst_n === 1'b1 && change_time > rst_n_rise_time) begin
      #(0.001);
      if (dose_rise_time != change_time)
        fail($sformatf("dose outputs changed at %0.3f ns, not at a rising dose_clk launch edge (last rise %0.3f ns)",
                       change_time, dose_rise_time));
    end
  end

  // Receive beats as the receiver does
  // Sampling at the falling edge takes the beat launched at the previous rising edge, which the receiver captures at the next one.
  always @(negedge dose_clk) begin : receiver
    if (monitor_armed && rst_n === 1'b1) begin
      if (dose_line_start === 1'b1 && dose_valid !== 1'b1) fail("dose_line_start high without dose_valid");
      if (dose_valid === 1'b1) begin
        count_late_beat();
        receive_beat(dose_line_start === 1'b1, dose_data, dose_rise_time);
      end
    end
  end

  task automatic count_late_beat();
    if (rise_episode == 0 || rise_episode != ready_episode) return;
    episode_beats++;
    if (episode_beats > episode_beats_max) episode_beats_max = episode_beats;
    if (episode_beats == LATE_BEATS + 1)
      fail($sformatf("beat %0d launched after dose_ready fell (limit %0d)", episode_beats, LATE_BEATS));
  endtask

  task automatic note_line_start(input realtime launch_time);
    int cycles;
    if (rx_line >= 1) begin
      cycles = int'((launch_time - previous_line_time) / core_period_ns);
      if (rx_line >= 3) begin
        line_intervals++;
        if (cycles > line_cycles_max) line_cycles_max = cycles;
      end
    end
    previous_line_time = launch_time;
    last_line_started = rx_line;
    if (steady_arm && rx_line == 0) steady_check = 1'b1;
  endtask

  task automatic receive_beat(input bit line_start, input logic [15:0] data, input realtime launch_time);
    int index;
    logic [15:0] expected;
    if (!rx_active) begin
      fail($sformatf("dose beat %04h while no output is expected", data));
      return;
    end
    rx_beats_total++;
    if (line_start) begin
      if (rx_line >= 0 && rx_beat != LINE_BEATS)
        fail($sformatf("line %0d ended after %0d beats", rx_line, rx_beat));
      rx_line = rx_lines_done;
      rx_beat = 0;
      rx_line_errors = 0;
      if (rx_line >= rx_line_count)
        fail($sformatf("line %0d started, but case %s has %0d lines", rx_line, case_name, rx_line_count));
      note_line_start(launch_time);
    end else if (rx_line < 0 || rx_beat >= LINE_BEATS) begin
      fail($sformatf("beat %04h without dose_line_start (after %0d beats of line %0d)", data, rx_beat, rx_line));
      return;
    end

    // Compare with the expected beat
    if (rx_line < rx_line_count) begin
      index = rx_line * LINE_BEATS + rx_beat;
      expected = expected_beats[index][15:0];
      if (data !== expected) begin
        rx_line_errors++;
        mismatch_count++;
        if (detail_count < DETAIL_LIMIT) begin
          detail_count++;
          $display("MISMATCH case %s line %0d beat %0d (pixels %0d and %0d): expected %04h got %04h",
                   case_name, rx_line, rx_beat, 2 * rx_beat, 2 * rx_beat + 1, expected, data);
        end
        if (mismatch_count == 1) fail($sformatf("first output mismatch in line %0d beat %0d", rx_line, rx_beat));
      end
    end

    rx_beat++;
    if (rx_beat == LINE_BEATS) begin
      rx_lines_done++;
      if (rx_line_errors == 0) $display("line %0d ok", rx_line);
      else $display("line %0d: %0d of %0d beats differ", rx_line, rx_line_errors, LINE_BEATS);
    end
  endtask

  task automatic rx_restart();
    rx_line = -1;
    rx_beat = 0;
    rx_lines_done = 0;
    rx_line_count = case_lines;
    rx_line_errors = 0;
    last_line_started = -1;
    line_cycles_max = 0;
    line_intervals = 0;
    rx_active = 1'b1;
  endtask

  // Toggle the receiver's almost-full flag
  // Changes sit 1.1 ns after a core edge, so no launch edge sees dose_ready move.
  initial begin : receiver_ready
    int cycles;
    forever begin
      wait (backpressure_enable);
      repeat (200 + random_below(1000)) @(posedge clk_core);
      #(READY_DELAY_NS);
      if (backpressure_enable) begin
        if (random_below(2) == 0) begin
          cycles = 1 + random_below(6);
          short_lows++;
        end else begin
          cycles = 50 + random_below(550);
          long_lows++;
        end
        ready_episode++;
        episode_beats = 0;
        dose_ready = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(READY_DELAY_NS);
        dose_ready = 1'b1;
      end
    end
  end

  // Drive SPI frames in mode 0
  task automatic spi_start(input logic [31:0] bits);
    if ($realtime < spi_cs_rise_time + SPI_GAP_NS) #(spi_cs_rise_time + SPI_GAP_NS - $realtime);
    if ($realtime < spi_allowed_time) #(spi_allowed_time - $realtime);
    spi_bits = bits;
    spi_count = 0;
    spi_received = 32'h0;
    spi_mosi = bits[31];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
  endtask

  task automatic spi_clock();
    spi_received = {spi_received[30:0], spi_miso === 1'b1};
    spi_sclk = 1'b1;
    spi_rise_time = $realtime;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    spi_count++;
    spi_mosi = (spi_count < 32) ? spi_bits[31 - spi_count] : 1'b0;
    #(SPI_HALF_NS);
  endtask

  task automatic spi_end();
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_start({1'b0, address, data, 8'h00});
    repeat (24) spi_clock();
    spi_end();
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_start({1'b1, address, 24'h000000});
    repeat (32) spi_clock();
    data = spi_received[15:0];
    spi_end();
  endtask

  // Split a write so that the caller times its 24th rising edge
  task automatic spi_write_open(input logic [6:0] address, input logic [15:0] data);
    spi_start({1'b0, address, data, 8'h00});
    repeat (23) spi_clock();
  endtask

  task automatic spi_write_close();
    spi_clock();
    spi_end();
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h", label, address, value, expected));
  endtask

  task automatic expect_status_bits(input logic [15:0] mask, input logic [15:0] expected, input string label);
    logic [15:0] value;
    spi_read(ADDR_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS %04h, bits %04h should read %04h", label, value, mask, expected));
  endtask

  task automatic expect_status_bit(input int position, input bit expected, input string label);
    logic [15:0] value;
    spi_read(ADDR_STATUS, value);
    if (value[position] !== expected)
      fail($sformatf("%s: STATUS %04h, bit %0d should be %0d", label, value, position, expected));
  endtask

  // Wait with limits
  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ready(input string label);
    int count;
    count = 0;
    while (!ready_sample && count < 20000) begin
      @(posedge edge_clk);
      count++;
    end
    if (!ready_sample) begin
      fail($sformatf("%s: edge_ready stayed low for %0d edge_clk cycles", label, count));
      report_state();
      finish_run();
    end
  endtask

  task automatic wait_streaming(input int line, input int beat, input string label);
    int count;
    count = 0;
    while (!(rx_active && rx_line >= line && rx_beat >= beat && rx_beat < LINE_BEATS) && count < STALL_LIMIT) begin
      @(posedge clk_core);
      count++;
    end
    if (count >= STALL_LIMIT) begin
      fail($sformatf("%s: no line from line %0d on reached beat %0d", label, line, beat));
      report_state();
      finish_run();
    end
  endtask

  task automatic wait_traffic(input int cycles);
    wait_ready("traffic");
    wait_core_cycles(cycles);
  endtask

  task automatic report_state();
    logic [15:0] status;
    logic [15:0] line;
    logic [15:0] fence;
    logic [15:0] taken;
    logic [15:0] errors;
    spi_read(ADDR_STATUS, status);
    spi_read(ADDR_LINE, line);
    spi_read(ADDR_FENCE, fence);
    spi_read(ADDR_RECORDS, taken);
    spi_read(ADDR_ERROR, errors);
    $display("state: STATUS %04h LINE %0d FENCE %04h RECORDS %0d ERROR %04h", status, line, fence, taken, errors);
    $display("state: sent record %0d beat %0d of %0d, edge_ready %0d, received %0d lines, line %0d beat %0d",
             send_record, send_beat, send_count, ready_sample, rx_lines_done, rx_line, rx_beat);
  endtask

  // Load and run test cases
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({base, ".regs.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      finish_run();
    end

    // Read the register file first for the sizes
    for (int i = 0; i < 9; i++) case_regs[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".regs.hex"}, case_regs);
    case_records = int'(case_regs[6]);
    case_lines = int'(case_regs[7]);
    if (case_regs[8] > 32'hFFFF || case_records < 1 || case_records >= RECORD_LIMIT
        || case_lines < 1 || case_lines * LINE_BEATS >= BEAT_LIMIT) begin
      fail($sformatf("case %s: bad sizes in its register file (%0d records, %0d lines)", name, case_records, case_lines));
      finish_run();
    end

    // Read records and beats between sentinels
    records[case_records - 1] = {1'b1, 128'h0};
    records[case_records] = {1'b1, 128'h0};
    $readmemh({base, ".in.hex"}, records);
    if (records[case_records - 1][128] || !records[case_records][128]) begin
      fail($sformatf("case %s: record file does not hold %0d records", name, case_records));
      finish_run();
    end
    expected_beats[case_lines * LINE_BEATS - 1] = 17'h10000;
    expected_beats[case_lines * LINE_BEATS] = 17'h10000;
    $readmemh({base, ".out.hex"}, expected_beats);
    if (expected_beats[case_lines * LINE_BEATS - 1][16] || !expected_beats[case_lines * LINE_BEATS][16]) begin
      fail($sformatf("case %s: output file does not hold %0d lines", name, case_lines));
      finish_run();
    end
    $display("case %s: %0d records, %0d lines, ERROR %04h, RECORDS %0d expected",
             name, case_records, case_lines, case_regs[5][15:0], case_regs[8]);
  endtask

  task automatic configure_case();
    spi_write(ADDR_DOSE, case_regs[0][15:0]);
    spi_write(ADDR_CONTOUR, case_regs[1][15:0]);
    spi_write(ADDR_CORNER_LINES, case_regs[2][15:0]);
    spi_write(ADDR_VMIN, case_regs[3][15:0]);
    spi_write(ADDR_VSTEP, case_regs[4][15:0]);
  endtask

  task automatic start_case();
    rx_restart();
    sender_start(0);
  endtask

  task automatic wait_case_done();
    int idle;
    longint progress;
    longint last_progress;
    idle = 0;
    last_progress = -1;
    while ((rx_lines_done < case_lines || send_record < send_count) && idle < STALL_LIMIT && !run_over) begin
      @(posedge clk_core);
      progress = rx_beats_total + beats_accepted;
      if (progress != last_progress) idle = 0;
      else idle++;
      last_progress = progress;
    end
    if (idle >= STALL_LIMIT) begin
      fail($sformatf("case %s made no progress for %0d core cycles", case_name, STALL_LIMIT));
      report_state();
      finish_run();
    end
  endtask

  task automatic finish_case();
    logic [15:0] errors;
    logic [15:0] taken;
    wait_case_done();

    // Allow stray beats to show
    wait_core_cycles(400);
    if (rx_lines_done != case_lines || (rx_line >= 0 && rx_beat != LINE_BEATS))
      fail($sformatf("case %s: %0d of %0d lines received", case_name, rx_lines_done, case_lines));

    // Compare the flags and the record count
    spi_read(ADDR_ERROR, errors);
    spi_read(ADDR_RECORDS, taken);
    if (errors !== case_regs[5][15:0])
      fail($sformatf("case %s: ERROR reads %04h, expected %04h", case_name, errors, case_regs[5][15:0]));
    if (taken !== case_regs[8][15:0])
      fail($sformatf("case %s: RECORDS reads %0d, expected %0d", case_name, taken, case_regs[8][15:0]));
    $display("case %s: %0d lines received, ERROR %04h, RECORDS %0d, %0d beats differ",
             case_name, rx_lines_done, errors, taken, mismatch_count);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure_case();
    start_case();
    finish_case();
  endtask

  // Clear flags left by an interrupted case
  task automatic clear_errors(input string label);
    logic [15:0] errors;
    spi_read(ADDR_ERROR, errors);
    if ((errors & ~case_regs[5][15:0]) != 16'h0)
      fail($sformatf("%s: ERROR reads %04h, case %s sets only %04h", label, errors, case_name, case_regs[5][15:0]));
    spi_write(ADDR_ERROR, 16'h003F);
    expect_register(ADDR_ERROR, 16'h0000, label);
  endtask

  // Apply resets
  task automatic chip_reset(input real low_ns);
    rst_n = 1'b0;
    send_enable = 1'b0;
    rx_active = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    spi_allowed_time = $realtime + SPI_GAP_NS;
    expect_ready_within($realtime, READY_AFTER_CHIP_NS, "rst_n");
  endtask

  // Start with rst_n high for a few cycles of every clock
  // A flop model resets only on a falling edge of its reset, and a synchronized reset falls only after it has risen.
  task automatic power_on_reset();
    #(60.0);
    rst_n = 1'b0;
    #(100.0);
    monitor_armed = 1'b1;
    #(100.0);
    @(posedge clk_core);
    #(READY_DELAY_NS);
    rst_n = 1'b1;
    spi_allowed_time = $realtime + SPI_GAP_NS;
    expect_ready_within($realtime, READY_AFTER_CHIP_NS, "power-on rst_n");
    $display("rst_n released at %s", now_text());
  endtask

  // Resume after rst_n
  // Edges are sent at once, and fences wait until the registers are written.
  task automatic recover_chip_reset(input string label);
    if (dose_valid !== 1'b0 || dose_line_start !== 1'b0) fail({label, ": dose outputs active during rst_n"});
    send_hold_fences = 1'b1;
    sender_start(0);
    rx_restart();
    configure_case();
    send_hold_fences = 1'b0;
  endtask

  task automatic core_reset_stop(input string label);
    wait_core_cycles(STOP_CYCLES);
    if (dose_valid !== 1'b0) fail($sformatf("%s: dose_valid high %0d core cycles after the reset write", label, STOP_CYCLES));
    rx_active = 1'b0;
    if (ready_sample) fail({label, ": edge_ready high during the reset"});
  endtask

  task automatic recover_core_reset(input string label);
    release_control(READY_AFTER_CORE_NS, label);
    clear_errors(label);
    start_case();
  endtask

  task automatic recover_input_reset(input string label);
    logic [15:0] taken;
    wait_core_cycles(STOP_CYCLES);
    if (ready_sample) fail({label, ": edge_ready high during the input reset"});
    release_control(READY_AFTER_INPUT_NS, label);
    wait_ready(label);
    spi_read(ADDR_RECORDS, taken);
    if (int'(taken) > send_record)
      fail($sformatf("%s: RECORDS %0d is more than the %0d records sent", label, taken, send_record));
    $display("%s: sender stopped at record %0d beat %0d, resuming from record %0d", label, send_record, send_beat, taken);
    sender_start(int'(taken));
  endtask

  // Apply a minimum-length reset near a beat
  task automatic reset_at_offset(input int kind, input real offset_ns);
    realtime launch_edge;
    realtime fire_time;
    string label;
    case (kind)
      KIND_CHIP: label = "rst_n";
      KIND_CORE: label = "core reset";
      KIND_INPUT: label = "input reset";
      KIND_CORE_INPUT: label = "core and input reset";
      default: label = "rst_n, core and input reset";
    endcase
    label = $sformatf("%s at %0.1f ns from the last beat", label, offset_ns);
    case (kind)
      KIND_CORE: spi_write_open(ADDR_CONTROL, CONTROL_CORE_RESET);
      KIND_INPUT: spi_write_open(ADDR_CONTROL, CONTROL_INPUT_RESET);
      KIND_CORE_INPUT, KIND_ALL: spi_write_open(ADDR_CONTROL, CONTROL_BOTH_RESETS);
      default: ;
    endcase

    // Place the last beat and the reset
    $display("%s, record %0d of %0d sent, line %0d", label, send_record, send_count, rx_line);
    launch_edge = edge_next_rise + 8.0 * edge_period_ns;
    fire_time = launch_edge + offset_ns;
    send_stop_at = launch_edge + 0.5;
    send_stop_armed = 1'b1;
    #(fire_time - $realtime);

    case (kind)
      KIND_CHIP: begin
        chip_reset(CHIP_RESET_MIN_NS);
        recover_chip_reset(label);
      end
      KIND_CORE, KIND_CORE_INPUT: begin
        spi_write_close();
        core_reset_stop(label);
        recover_core_reset(label);
      end
      KIND_INPUT: begin
        spi_write_close();
        recover_input_reset(label);
      end
      default: begin
        fork
          spi_write_close();
          begin
            #(2.0 * core_period_ns);
            chip_reset(CHIP_RESET_MIN_NS);
          end
        join
        recover_chip_reset(label);
      end
    endcase
  endtask

  // Tests
  task automatic test_workload();
    real rate;
    load_case("workload");
    configure_case();
    send_credit = 1'b1;
    steady_arm = 1'b1;
    beats_offered = 0;
    beats_accepted = 0;
    start_case();
    finish_case();
    steady_check = 1'b0;
    rate = (beats_offered == 0) ? 0.0 : 100.0 * real'(beats_accepted) / real'(beats_offered);
    $display("input beats offered %0d, accepted %0d (%0.2f%%), edge_ready low %0d times",
             beats_offered, beats_accepted, rate, ready_lows);
    if (line_intervals < 1) fail("workload has too few lines for a steady-state interval");
    $display("steady state over %0d line intervals", line_intervals);
    $display("FIGURE line_cycles %0d", line_cycles_max);
    if (line_cycles_max > LINE_CYCLES_LIMIT)
      fail($sformatf("longest line interval %0d core cycles exceeds %0d", line_cycles_max, LINE_CYCLES_LIMIT));
  endtask

  task automatic check_error_clear(input string label);
    logic [15:0] remaining;
    remaining = case_regs[5][15:0];
    if (remaining == 16'h0) fail($sformatf("case %s sets no error flag", case_name));

    // Write zero, which clears nothing
    spi_write(ADDR_ERROR, 16'h0000);
    expect_register(ADDR_ERROR, remaining, {label, ", write of zero"});

    // Clear one flag at a time
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (remaining[bit_index]) begin
        spi_write(ADDR_ERROR, 16'h0001 << bit_index);
        remaining[bit_index] = 1'b0;
        expect_register(ADDR_ERROR, remaining, $sformatf("%s, clear of bit %0d", label, bit_index));
      end
    end
  endtask

  task automatic core_reset_idle();
    sender_stop();
    rx_active = 1'b0;
    spi_write(ADDR_CONTROL, CONTROL_CORE_RESET);
    release_control(READY_AFTER_CORE_NS, "core reset between cases");
    wait_ready("core reset between cases");
  endtask

  // Overrun the beat FIFO on purpose
  // Every beat after the fence for line 2 is 16'h0408, which makes each record an edge with y0 = 258 and
  // ylen = 258 however the beats are framed, so the records stay the same after beats are dropped. Such an
  // edge waits on the look-ahead while dose_ready is held low, because cur stops at 2 with both row buffers full.
  task automatic test_beat_overrun();
    localparam logic [15:0] EDGE_WORD = 16'h0408;
    int loose_beats;
    int kept_beats;
    case_name = "beat overrun";
    records[0] = {1'b0, 2'd1, 110'h0, 16'd2};
    records[1] = {1'b0, {8{EDGE_WORD}}};
    for (int i = 0; i < 3 * LINE_BEATS; i++) expected_beats[i] = 17'h0;
    case_records = 2;
    case_lines = 3;
    case_regs[5] = 32'h0020;

    // Hold the receiver full before line 0 is ready
    @(posedge clk_core);
    #(READY_DELAY_NS);
    ready_episode++;
    episode_beats = 0;
    dose_ready = 1'b0;
    start_case();
    while (send_record < send_count) @(posedge edge_clk);
    wait_core_cycles(100);
    expect_register(ADDR_LINE, 16'h0002, "beat overrun, LINE with both row buffers full");
    expect_register(ADDR_RECORDS, 16'h0002, "beat overrun, RECORDS with the edge waiting");

    // Fill slowly until edge_ready falls
    drive_by_hand = 1'b1;
    loose_beats = 0;
    while (ready_sample && loose_beats < 64) begin
      send_loose_beat(EDGE_WORD, 10);
      loose_beats++;
    end
    if (ready_sample) fail("beat overrun: edge_ready stayed high with ingest waiting");
    if (loose_beats < 21) fail($sformatf("beat overrun: edge_ready fell after %0d beats, before the FIFO held 21", loose_beats));
    $display("beat overrun: edge_ready fell after beat %0d, so the FIFO holds 21 of 32", loose_beats);

    // Fill the last 11 entries, then overrun by 8
    for (int i = 0; i < 11; i++) send_loose_beat(EDGE_WORD, 1);
    if (ready_sample) fail("beat overrun: edge_ready high with a full FIFO");
    kept_beats = 8 + loose_beats + 11;
    for (int i = 0; i < SKID_BEATS; i++) send_loose_beat(EDGE_WORD, 1);
    drive_by_hand = 1'b0;
    wait_core_cycles(40);
    expect_register(ADDR_ERROR, 16'h0020, "beat overrun, ERROR after 8 beats into a full FIFO");
    expect_register(ADDR_LINE, 16'h0002, "beat overrun, LINE while ingest waits");

    // Drain and count the records taken
    case_regs[8] = 32'(1 + kept_beats / 8);
    $display("beat overrun: %0d edge beats kept and %0d dropped, RECORDS %0d expected",
             kept_beats, SKID_BEATS, case_regs[8]);
    @(posedge clk_core);
    #(READY_DELAY_NS);
    dose_ready = 1'b1;
    finish_case();
    expect_register(ADDR_LINE, 16'h0003, "beat overrun, LINE after the fence");
    expect_register(ADDR_FENCE, 16'h0002, "beat overrun, FENCE");
  endtask

  // Send a fence that lies 32,768 lines or more ahead of cur
  // Fences for lines 20,000 and 32,771 are both accepted. With dose_ready held low, lines 0 and 1 fill both row
  // buffers and cur stops at 2, where the second fence is 32,769 lines ahead, so ingest holds it and FENCE reads
  // 20,000. Once the east port drains, the second fence takes effect at cur = 4, and the lines follow one another
  // with no gap, all zero. They run on towards line 32,771, so the check ends the run.
  task automatic test_far_fence();
    localparam int FIRST_FENCE = 20000;
    localparam int SECOND_FENCE = 32771;
    localparam int CHECK_LINES = 8;
    logic [15:0] line;
    case_name = "far fence";
    records[0] = {1'b0, 2'd1, 110'h0, 16'(FIRST_FENCE)};
    records[1] = {1'b0, 2'd1, 110'h0, 16'(SECOND_FENCE)};
    for (int i = 0; i < 2 * CHECK_LINES * LINE_BEATS; i++) expected_beats[i] = 17'h0;
    case_records = 2;
    case_lines = 2 * CHECK_LINES;

    // Hold the receiver full before line 0 is ready
    @(posedge clk_core);
    #(READY_DELAY_NS);
    ready_episode++;
    episode_beats = 0;
    dose_ready = 1'b0;
    start_case();
    while (send_record < send_count) @(posedge edge_clk);
    wait_core_cycles(100);
    expect_register(ADDR_RECORDS, 16'd2, "far fence, RECORDS with both fences sent");
    expect_register(ADDR_LINE, 16'd2, "far fence, LINE with both row buffers full");
    expect_register(ADDR_FENCE, 16'(FIRST_FENCE), "far fence, FENCE while the second fence is 32,769 lines ahead of cur");

    // Drain, and let the second fence take effect
    @(posedge clk_core);
    #(READY_DELAY_NS);
    dose_ready = 1'b1;
    wait_streaming(CHECK_LINES, 0, "far fence");
    expect_register(ADDR_FENCE, 16'(SECOND_FENCE), "far fence, FENCE once the second fence is within reach of cur");
    expect_status_bit(STATUS_WAITING_FOR_FENCE, 1'b0, "far fence, waiting_for_fence with lines to run");
    expect_register(ADDR_ERROR, 16'h0000, "far fence, ERROR");
    spi_read(ADDR_LINE, line);
    if (line <= 16'(CHECK_LINES))
      fail($sformatf("far fence: LINE reads %0d after line %0d started", line, CHECK_LINES));
    if (line_cycles_max > LINE_CYCLES_LIMIT)
      fail($sformatf("far fence: longest line interval %0d core cycles exceeds %0d", line_cycles_max, LINE_CYCLES_LIMIT));
    $display("far fence: %0d lines received, LINE %0d, FENCE %0d, longest line interval %0d core cycles",
             rx_lines_done, line, SECOND_FENCE, line_cycles_max);
  endtask

  task automatic test_limits();
    run_case("saturate");
    core_reset_idle();
    run_case("overflow");
    check_error_clear("overflow");
    core_reset_idle();
    run_case("rules");
    check_error_clear("rules");
    core_reset_idle();
    test_beat_overrun();
    clear_errors("beat overrun");
    core_reset_idle();
    test_far_fence();
  endtask

  task automatic test_backpressure();
    backpressure_enable = 1'b1;
    send_gaps = 1'b1;
    run_case("corners");
    backpressure_enable = 1'b0;
    $display("dose_ready low %0d times short and %0d times long, at most %0d beats after a fall",
             short_lows, long_lows, episode_beats_max);
    if (short_lows == 0 || long_lows == 0) fail("dose_ready was not pulled low both briefly and for long");
  endtask

  task automatic test_reset_core();
    load_case(traffic_case);
    configure_case();
    send_credit = 1'b1;
    start_case();
    for (int round = 0; round < 2; round++) begin
      string label;
      label = $sformatf("core reset %0d", round);
      wait_streaming(2 * round + random_below(2), 64 + random_below(800), label);
      $display("%s in line %0d beat %0d, record %0d of %0d sent", label, rx_line, rx_beat, send_record, send_count);
      spi_write_open(ADDR_CONTROL, CONTROL_CORE_RESET);
      send_enable = 1'b0;
      spi_write_close();
      core_reset_stop(label);

      // Check the state inside the reset
      expect_status_bit(STATUS_CORE_IN_RESET, 1'b1, label);
      expect_register(ADDR_RECORDS, 16'h0000, {label, ", RECORDS inside the reset"});
      if (ready_sample) fail({label, ": edge_ready high during the reset"});
      recover_core_reset(label);
    end
    finish_case();
  endtask

  task automatic test_reset_input();
    load_case(traffic_case);
    configure_case();
    send_credit = 1'b1;
    start_case();
    for (int round = 0; round < 3; round++) begin
      string label;
      label = $sformatf("input reset %0d", round);
      wait_streaming(3 * round + random_below(3), random_below(900), label);

      // Stop in the middle of a record
      while (1) begin
        @(posedge edge_clk);
        #(INPUT_DELAY_NS + 0.5);
        if (send_beat != 0 || send_record >= send_count) break;
      end
      send_enable = 1'b0;
      $display("%s at record %0d beat %0d, line %0d beat %0d", label, send_record, send_beat, rx_line, rx_beat);
      spi_write(ADDR_CONTROL, CONTROL_INPUT_RESET);
      wait_core_cycles(STOP_CYCLES);
      expect_status_bit(STATUS_INPUT_IN_RESET, 1'b1, label);
      recover_input_reset(label);
    end
    finish_case();
  endtask

  task automatic test_reset_chip();
    load_case(traffic_case);
    configure_case();
    send_credit = 1'b1;
    start_case();
    for (int round = 0; round < 2; round++) begin
      string label;
      realtime release_time;
      label = $sformatf("chip reset %0d", round);
      wait_streaming(round + random_below(2), 64 + random_below(800), label);
      $display("%s in line %0d beat %0d, record %0d of %0d sent", label, rx_line, rx_beat, send_record, send_count);
      #(random_below(8696) / 1000.0);
      fork
        chip_reset(round == 0 ? 200.0 : CHIP_RESET_MIN_NS);
        begin
          #(CHIP_RESET_MIN_NS / 2.0);
          if (edge_ready !== 1'b0) fail({label, ": edge_ready high while rst_n is low"});
          if (dose_valid !== 1'b0 || dose_line_start !== 1'b0) fail({label, ": dose outputs active while rst_n is low"});
        end
      join
      release_time = $realtime;

      // Use both ports as early as allowed
      send_hold_fences = 1'b1;
      fork
        sender_start(0);
      join_none
      rx_restart();
      expect_register(ADDR_ID, 16'h5652, {label, ", first frame"});
      expect_register(ADDR_RECORDS, 16'h0000, label);
      expect_status_bit(STATUS_INIT_BUSY, 1'b1, {label, ", during the initialization pass"});
      if (ready_sample) fail({label, ": edge_ready high during the initialization pass"});
      expect_register(ADDR_CONTROL, 16'h0000, label);
      expect_register(ADDR_DOSE, 16'h0080, label);
      expect_register(ADDR_CORNER_LINES, 16'h0000, label);
      expect_register(ADDR_VMIN, 16'h0100, label);
      expect_register(ADDR_VSTEP, 16'h0000, label);
      expect_register(ADDR_CONTOUR, 16'h0000, label);
      expect_register(ADDR_LINE, 16'h0000, label);
      expect_register(ADDR_FENCE, 16'hFFFF, label);
      expect_register(ADDR_ERROR, 16'h0000, label);
      $display("%s: registers back to reset values, %0.1f ns after release", label, $realtime - release_time);
      configure_case();
      send_hold_fences = 1'b0;
    end
    finish_case();
  endtask

  // Test mode
  // An output may move only at a rising clk_core edge, and in shift only in the slot of the group that clocks it:
  // group 0 for edge_ready, group 3 for spi_miso and the dose port, and group c / 2 for dose_data[c] (chain c).
  // A stitched netlist puts chain contents on the outputs in shift, so values are checked in capture only.
  localparam int TEST_PASS_CYCLES = 512;
  localparam int TEST_CAPTURE_READY_EDGES = 520;
  localparam int TEST_FRAME_PULSES = 40;
  localparam logic [15:0] TEST_DOSE = 16'h00C3;

  bit test_clock_check = 1'b0;
  bit test_clock_shift = 1'b0;
  bit test_sclk_run = 1'b0;
  int test_clock_edges = 0;
  realtime test_clock_rise = -1.0;
  int test_moves [string];

  always @(posedge clk_core) begin
    if (test_clock_check) begin
      test_clock_rise = $realtime;
      test_clock_edges++;
    end
  end

  task automatic check_test_move(input string name, input int group);
    string mode;
    if (!test_clock_check || rst_n !== 1'b1) return;
    mode = test_clock_shift ? "shift" : "capture";
    test_moves[name] = test_moves.exists(name) ? test_moves[name] + 1 : 1;
    if (test_clock_rise != $realtime)
      fail($sformatf("%s mode: %s moved at %0.3f ns, not at a rising clk_core edge (last at %0.3f ns)",
                     mode, name, $realtime, test_clock_rise));
    else if (test_clock_shift && (test_clock_edges - 1) % 4 != group)
      fail($sformatf("shift mode: %s moved at rising clk_core edge %0d after the release, outside group %0d's slot",
                     name, test_clock_edges, group));
  endtask

  always @(edge_ready) check_test_move("edge_ready", 0);
  always @(spi_miso) check_test_move("spi_miso", 3);
  always @(dose_clk) check_test_move("dose_clk", 3);
  always @(dose_valid or dose_line_start or dose_data[15:8]) check_test_move("dose_valid, dose_line_start, dose_data[15:8]", 3);

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    always @(dose_data[chain]) check_test_move($sformatf("dose_data[%0d]", chain), chain / 2);
  end

  // Run spi_sclk, which the SPI domain must ignore in test mode
  initial begin : test_sclk
    forever begin
      wait (test_sclk_run);
      #(SPI_HALF_NS);
      spi_sclk = test_sclk_run;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
  end

  task automatic check_reset_values(input string label);
    if (edge_ready !== 1'b0 || dose_clk !== 1'b0 || dose_valid !== 1'b0 || dose_line_start !== 1'b0
        || dose_data[15:8] !== 8'h00 || spi_miso !== 1'b0)
      fail($sformatf("%s: outputs off their reset values while rst_n is low (edge_ready %b, dose_clk %b, dose_valid %b, dose_line_start %b, dose_data[15:8] %h, spi_miso %b)",
                     label, edge_ready, dose_clk, dose_valid, dose_line_start, dose_data[15:8], spi_miso));
  endtask

  function automatic string test_move_counts();
    string text;
    text = "";
    foreach (test_moves[name]) text = {text, (text == "") ? ": " : ", ", $sformatf("%s %0d", name, test_moves[name])};
    return (text == "") ? ": none" : text;
  endfunction

  // Enter test mode with rst_n low, then release it
  // The tester holds the functional inputs still, and spi_cs_n stays high so that the core arms for SPI requests.
  task automatic test_mode_enter(input bit shift, input logic [31:0] frame);
    string label;
    label = shift ? "shift mode" : "capture mode";
    monitor_armed = 1'b0;
    send_enable = 1'b0;
    rx_active = 1'b0;
    drive_by_hand = 1'b1;
    rst_n = 1'b0;
    #(100.0);
    edge_valid = 1'b0;
    edge_data = 16'hFFFF;
    spi_cs_n = 1'b1;
    spi_mosi = frame[31];
    test_mode = 1'b1;
    scan_en = shift;
    test_clock_shift = shift;
    test_sclk_run = 1'b1;
    #(100.0 + random_below(20000) / 1000.0);
    check_reset_values({label, " entry"});
    @(negedge clk_core);
    test_moves.delete();
    test_clock_edges = 0;
    test_clock_check = 1'b1;
    rst_n = 1'b1;
  endtask

  // Clock one SPI frame on group 3 and wait for edge_ready
  // The SPI frame reset follows rst_n in test mode, so the frame starts at the release whatever spi_cs_n does, and
  // its bit j is sampled at group 3's pulse j + 1. In capture the dose_clk divider leaves reset with rst_n and
  // toggles at every rising clk_core edge from the first.
  task automatic test_mode_run(input bit shift, input logic [31:0] frame, output int ready_edge);
    string label;
    int limit;
    int pulses;
    bit divider_fault;
    label = shift ? "shift mode" : "capture mode";
    limit = shift ? int'(16.0 * READY_AFTER_CHIP_NS / core_period_ns) : TEST_CAPTURE_READY_EDGES;
    ready_edge = 0;
    pulses = 0;
    divider_fault = 1'b0;
    while ((ready_edge == 0 && test_clock_edges < limit) || pulses < TEST_FRAME_PULSES) begin
      @(posedge clk_core);
      #(1.0);
      if (!shift && !divider_fault && dose_clk !== test_clock_edges[0]) begin
        divider_fault = 1'b1;
        fail($sformatf("capture mode: dose_clk is %b after rising clk_core edge %0d, so it did not toggle at every edge from the release",
                       dose_clk, test_clock_edges));
      end
      if (!shift || (test_clock_edges - 1) % 4 == 3) begin
        pulses++;
        spi_mosi = (pulses < 32) ? frame[31 - pulses] : 1'b0;
      end
      if (ready_edge == 0 && edge_ready === 1'b1) ready_edge = test_clock_edges;
    end

    // Judge the rise of edge_ready
    if (ready_edge == 0)
      fail($sformatf("%s: edge_ready did not rise within %0d clk_core edges of the release", label, limit));
    else if (!shift && ready_edge <= TEST_PASS_CYCLES)
      fail($sformatf("capture mode: edge_ready rose at edge %0d, before a %0d-cycle initialization pass could end",
                     ready_edge, TEST_PASS_CYCLES));
    else
      $display("%s: edge_ready rose at rising clk_core edge %0d after the release", label, ready_edge);
    repeat (16) @(posedge clk_core);
    $display("%s: output moves over %0d edges%s", label, test_clock_edges, test_move_counts());
  endtask

  // Capture a write of DOSE, then read it in function mode
  // Capture needs edge_ready within 516 core and 4 edge_clk cycles of the release, as after rst_n in function
  // mode, because every group runs on every clk_core edge.
  task automatic test_capture();
    int ready_edge;
    logic [15:0] value;
    test_mode_enter(1'b0, {1'b0, ADDR_DOSE, TEST_DOSE, 8'h00});
    test_mode_run(1'b0, {1'b0, ADDR_DOSE, TEST_DOSE, 8'h00}, ready_edge);

    // Leave test mode with rst_n high
    #(core_half_ns / 2.0);
    test_clock_check = 1'b0;
    test_sclk_run = 1'b0;
    test_mode = 1'b0;
    #(2.0 * SPI_HALF_NS);
    drive_by_hand = 1'b0;
    spi_read(ADDR_DOSE, value);
    if (value !== TEST_DOSE)
      fail($sformatf("capture mode write of DOSE: reads %04h in function mode, expected %04h", value, TEST_DOSE));
    else
      $display("capture mode: the write of DOSE clocked on clk_group[3] reads %04h in function mode", value);
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL after the capture mode write");
  endtask

  // Shift a read of ID, then assert rst_n between edges
  // rst_n drives every asynchronous reset directly in test mode, so the outputs must take their reset values
  // before the next clock edge.
  task automatic test_shift();
    int ready_edge;
    logic ready_before;
    logic clock_before;
    test_mode_enter(1'b1, {1'b1, ADDR_ID, 24'h000000});
    test_mode_run(1'b1, {1'b1, ADDR_ID, 24'h000000}, ready_edge);
    for (int count = 0; count < 8 && dose_clk !== 1'b1; count++) @(posedge clk_core);
    @(posedge clk_core);
    #(core_half_ns / 2.0);
    ready_before = edge_ready;
    clock_before = dose_clk;
    rst_n = 1'b0;
    #(0.1);
    check_reset_values("shift mode, rst_n asserted between edges");
    $display("shift mode: rst_n asserted between edges with edge_ready %b, dose_clk %b", ready_before, clock_before);
    test_clock_check = 1'b0;
    test_sclk_run = 1'b0;
  endtask

  task automatic test_test_mode();
    wait_ready("power-on rst_n");
    test_capture();
    test_shift();

    // Return to function mode through rst_n
    #(100.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);
    drive_by_hand = 1'b0;
    monitor_armed = 1'b1;
    @(posedge clk_core);
    #(READY_DELAY_NS);
    rst_n = 1'b1;
    spi_allowed_time = $realtime + SPI_GAP_NS;
    expect_ready_within($realtime, READY_AFTER_CHIP_NS, "rst_n after test mode");
    expect_register(ADDR_ID, 16'h5652, "ID after test mode");
    expect_register(ADDR_DOSE, 16'h0080, "DOSE after rst_n in function mode");
    wait_ready("rst_n after test mode");
    test_scan_en_function();
  endtask

  // Hold scan_en high in function mode
  // scan_en selects shift only while test_mode is high, so with test_mode low a written register keeps its value,
  // no register loads on its own, and a job runs as with scan_en low.
  task automatic test_scan_en_function();
    @(posedge clk_core);
    #(READY_DELAY_NS);
    scan_en = 1'b1;
    spi_write(ADDR_DOSE, 16'd100);
    #(5000.0);
    expect_register(ADDR_DOSE, 16'd100, "DOSE with scan_en high in function mode");
    expect_register(ADDR_RECORDS, 16'd0, "RECORDS with scan_en high in function mode");
    expect_register(ADDR_ERROR, 16'h0000, "ERROR with scan_en high in function mode");
    expect_register(ADDR_LINE, 16'd0, "LINE with scan_en high in function mode");
    run_case("basic");
    scan_en = 1'b0;
    $display("scan_en high in function mode: registers held and case basic ran");
  endtask

  task automatic test_reset_min();
    int kind;
    load_case(traffic_case);
    configure_case();
    start_case();
    for (int offset = -6; offset <= 11; offset++) begin
      int first_kind;
      first_kind = random_below(5);
      for (int step = 0; step < 5; step++) begin
        kind = (first_kind + step) % 5;
        if (send_record >= send_count) begin
          finish_case();
          core_reset_idle();
          start_case();
        end
        wait_traffic(20 + random_below(300));
        reset_at_offset(kind, offset * core_period_ns + random_below(1000) / 1000.0);
      end
    end

    // Run the case from a clean start
    core_reset_idle();
    start_case();
    finish_case();
  endtask

  task automatic test_dose_reset();
    load_case(traffic_case);
    configure_case();
    for (int phase = 0; phase < 16; phase++) begin
      string label;
      label = $sformatf("core reset at dose_clk phase %0d/4 core cycles", phase);
      start_case();
      wait_streaming(0, 16 + random_below(900), label);
      spi_write_open(ADDR_CONTROL, CONTROL_CORE_RESET);
      @(posedge dose_clk);
      // Skip the delay at phase 0, because Verilator resumes a #0 after the flops of that time step
      // have updated, and the write-hold flops on the gated spi_sclk would capture the frame shifted by one bit.
      if (phase != 0) #(phase * core_period_ns / 4.0);
      send_enable = 1'b0;
      spi_write_close();
      core_reset_stop(label);
      release_control(READY_AFTER_CORE_NS, label);
      clear_errors(label);
      wait_ready(label);
      $display("%s done", label);
    end
    start_case();
    finish_case();
  endtask

  // SPI frames that break the rules
  task automatic spi_write_clocks(input logic [6:0] address, input logic [15:0] data, input int clocks);
    spi_start({1'b0, address, data, 8'hFF});
    repeat (clocks) spi_clock();
    spi_end();
  endtask

  task automatic spi_write_early_cs(input logic [6:0] address, input logic [15:0] data);
    spi_start({1'b0, address, data, 8'h00});
    repeat (23) spi_clock();
    spi_sclk = 1'b1;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    spi_end();
  endtask

  task automatic test_spi();
    logic [6:0] writable [0:4];
    logic [15:0] masks [0:4];
    logic [15:0] defaults [0:4];
    logic [15:0] patterns [0:3];
    logic [6:0] unlisted [0:5];
    writable = '{ADDR_DOSE, ADDR_CORNER_LINES, ADDR_VMIN, ADDR_VSTEP, ADDR_CONTOUR};
    masks = '{16'h00FF, 16'h00FF, 16'h01FF, 16'h00FF, 16'h00FF};
    defaults = '{16'h0080, 16'h0000, 16'h0100, 16'h0000, 16'h0000};
    patterns = '{16'hFFFF, 16'h0000, 16'h5A5A, 16'hA5A5};
    unlisted = '{7'h0C, 7'h0F, 7'h10, 7'h41, 7'h43, 7'h7F};

    // Use the first frames after rst_n
    spi_write(ADDR_DOSE, 16'h00A5);
    expect_register(ADDR_DOSE, 16'h00A5, "read after the first frame");
    expect_status_bits(16'h0001 | (16'h0001 << STATUS_WAITING_FOR_FENCE), 16'h0001, "initialization pass after rst_n");
    expect_register(ADDR_ID, 16'h5652, "ID");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL reset value");
    for (int i = 1; i < 5; i++) expect_register(writable[i], defaults[i], "reset value");
    expect_register(ADDR_LINE, 16'h0000, "LINE reset value");
    expect_register(ADDR_FENCE, 16'hFFFF, "FENCE reset value");
    expect_register(ADDR_RECORDS, 16'h0000, "RECORDS reset value");
    expect_register(ADDR_ERROR, 16'h0000, "ERROR reset value");
    wait_ready("initialization pass");
    expect_register(ADDR_STATUS, 16'h0001 << STATUS_WAITING_FOR_FENCE, "STATUS when idle without a fence");
    $display("reset values ok");

    // Write and read every writable register
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 4; j++) begin
        spi_write(writable[i], patterns[j]);
        expect_register(writable[i], patterns[j] & masks[i], "write and read back");
      end
      spi_write(writable[i], defaults[i]);
    end
    $display("writable registers ok");

    // Write the read-only registers
    spi_write(ADDR_ID, 16'h1234);
    expect_register(ADDR_ID, 16'h5652, "write to ID");
    spi_write(ADDR_STATUS, 16'hFFFF);
    spi_write(ADDR_LINE, 16'hFFFF);
    spi_write(ADDR_FENCE, 16'h0000);
    spi_write(ADDR_RECORDS, 16'hFFFF);
    expect_register(ADDR_STATUS, 16'h0001 << STATUS_WAITING_FOR_FENCE, "write to STATUS");
    expect_register(ADDR_LINE, 16'h0000, "write to LINE");
    expect_register(ADDR_FENCE, 16'hFFFF, "write to FENCE");
    expect_register(ADDR_RECORDS, 16'h0000, "write to RECORDS");

    // Write and read unlisted addresses
    spi_write(ADDR_DOSE, 16'h0011);
    for (int i = 0; i < 6; i++) begin
      spi_write(unlisted[i], 16'hFFFF);
      expect_register(unlisted[i], 16'h0000, "unlisted address");
    end
    expect_register(ADDR_DOSE, 16'h0011, "DOSE after writes to unlisted addresses");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL after writes to unlisted addresses");
    expect_register(ADDR_ERROR, 16'h0000, "ERROR after writes to unlisted addresses");
    $display("read-only and unlisted addresses ok");

    // Pulse each reset and use the next frame
    spi_write(ADDR_CONTROL, 16'hFFFC);
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL unused bits");
    spi_write(ADDR_CONTROL, CONTROL_CORE_RESET);
    expect_register(ADDR_CONTROL, CONTROL_CORE_RESET, "CONTROL core_reset");
    expect_status_bit(STATUS_CORE_IN_RESET, 1'b1, "core reset");
    if (ready_sample) fail("edge_ready high during the core reset");
    release_control(READY_AFTER_CORE_NS, "core reset");
    spi_write(ADDR_VSTEP, 16'h0042);
    expect_register(ADDR_VSTEP, 16'h0042, "first frames after the core reset");
    wait_ready("core reset");
    spi_write(ADDR_VSTEP, 16'h0043);
    expect_register(ADDR_VSTEP, 16'h0043, "first frames after the core reset sequence");

    spi_write(ADDR_CONTROL, CONTROL_INPUT_RESET);
    expect_register(ADDR_CONTROL, CONTROL_INPUT_RESET, "CONTROL input_reset");
    expect_status_bit(STATUS_INPUT_IN_RESET, 1'b1, "input reset");
    if (ready_sample) fail("edge_ready high during the input reset");
    release_control(READY_AFTER_INPUT_NS, "input reset");
    spi_write(ADDR_VSTEP, 16'h0044);
    expect_register(ADDR_VSTEP, 16'h0044, "first frames after the input reset");
    wait_ready("input reset");

    spi_write(ADDR_CONTROL, CONTROL_BOTH_RESETS);
    expect_register(ADDR_CONTROL, CONTROL_BOTH_RESETS, "CONTROL both resets");
    release_control(READY_AFTER_CORE_NS, "both resets");
    wait_ready("both resets");
    spi_write(ADDR_VSTEP, 16'h0000);
    expect_register(ADDR_STATUS, 16'h0001 << STATUS_WAITING_FOR_FENCE, "STATUS after the resets");
    $display("CONTROL and resets ok");

    // Set core_reset again during the initialization pass
    spi_write(ADDR_CONTROL, CONTROL_CORE_RESET);
    spi_write(ADDR_CONTROL, 16'h0000);
    expect_status_bits(16'h0007 | (16'h0001 << STATUS_WAITING_FOR_FENCE), 16'h0001, "initialization pass after a core reset");
    spi_write(ADDR_CONTROL, CONTROL_CORE_RESET);
    expect_status_bits(16'h0003, 16'h0002, "core reset set again during the initialization pass");
    if (ready_sample) fail("edge_ready high after a core reset restarted the sequence");
    release_control(READY_AFTER_CORE_NS, "restarted core reset");
    wait_ready("restarted core reset");

    // Keep input_reset after the core reset ends
    spi_write(ADDR_CONTROL, CONTROL_BOTH_RESETS);
    spi_write(ADDR_CONTROL, CONTROL_INPUT_RESET);
    #(READY_AFTER_CORE_NS);
    expect_status_bits(16'h0007, 16'h0004, "input reset held after the initialization pass");
    if (ready_sample) fail("edge_ready high while input_reset is still 1");
    release_control(READY_AFTER_INPUT_NS, "input reset after the core reset");
    wait_ready("input reset after the core reset");

    // Set core_reset during an input-port reset
    spi_write(ADDR_CONTROL, CONTROL_INPUT_RESET);
    expect_status_bits(16'h0007, 16'h0004, "input reset before the core reset");
    spi_write(ADDR_CONTROL, CONTROL_CORE_RESET);
    expect_status_bits(16'h0003, 16'h0002, "core reset during the input reset");
    release_control(READY_AFTER_CORE_NS, "core reset during the input reset");
    wait_ready("core reset during the input reset");
    expect_register(ADDR_STATUS, 16'h0001 << STATUS_WAITING_FOR_FENCE, "STATUS after the chained resets");
    $display("resets during reset sequences ok");

    // Set bad_record with a reserved record, then clear it
    case_name = "reserved record and fence 1";
    records[0] = {1'b0, 2'd2, 126'h0};
    records[1] = {1'b0, 2'd1, 110'h0, 16'd1};
    for (int i = 0; i < 2 * LINE_BEATS; i++) expected_beats[i] = 17'h0;
    case_records = 2;
    case_lines = 2;
    case_regs[5] = 32'h0004;
    case_regs[8] = 32'h0002;
    start_case();
    finish_case();
    expect_register(ADDR_FENCE, 16'h0001, "FENCE after fence 1");
    expect_register(ADDR_LINE, 16'h0002, "LINE after two lines");
    spi_write(ADDR_ERROR, 16'h0000);
    expect_register(ADDR_ERROR, 16'h0004, "ERROR after a write of zero");
    spi_write(ADDR_ERROR, 16'h003B);
    expect_register(ADDR_ERROR, 16'h0004, "ERROR after clearing other bits");
    spi_write(ADDR_ERROR, 16'h0004);
    expect_register(ADDR_ERROR, 16'h0000, "ERROR after clearing bad_record");
    $display("ERROR flags ok");

    // Send frames of odd lengths
    // Raise spi_cs_n 20 ns after the last rising edge at eight phases of the core clock
    for (int phase = 0; phase < 8; phase++) begin
      #(SPI_GAP_NS);
      @(posedge clk_core);
      #(1.0 + phase * core_period_ns / 8.0);
      spi_write_early_cs(ADDR_DOSE, 16'h0030 + phase);
      expect_register(ADDR_DOSE, 16'h0030 + phase,
                      $sformatf("write with spi_cs_n raised 20 ns after the last rising edge, phase %0d/8", phase));
    end
    spi_write_clocks(ADDR_DOSE, 16'h0044, 30);
    expect_register(ADDR_DOSE, 16'h0044, "write with extra clocks");
    spi_write_clocks(ADDR_DOSE, 16'h0077, 23);
    expect_register(ADDR_DOSE, 16'h0044, "write of 23 clocks");
    spi_write_clocks(ADDR_DOSE, 16'h0077, 9);
    expect_register(ADDR_DOSE, 16'h0044, "write of 9 clocks");
    spi_start({1'b1, ADDR_DOSE, 24'h0});
    repeat (20) spi_clock();
    spi_end();
    expect_register(ADDR_DOSE, 16'h0044, "read after a short read frame");
    spi_start({1'b1, ADDR_DOSE, 24'h0});
    repeat (32) spi_clock();
    if (spi_received[15:0] !== 16'h0044)
      fail($sformatf("read with extra clocks: DOSE reads %04h, expected 0044", spi_received[15:0]));
    repeat (8) spi_clock();
    spi_end();
    expect_register(ADDR_DOSE, 16'h0044, "read after a read with extra clocks");
    $display("frame edges ok");

    // Release rst_n inside a read frame
    // The frame's remaining bits form a write of 00AB to DOSE, which must be ignored.
    rst_n = 1'b0;
    #(200.0);
    spi_start({1'b1, ADDR_ID, 1'b0, ADDR_DOSE, 16'h00AB});
    repeat (8) spi_clock();
    rst_n = 1'b1;
    spi_allowed_time = $realtime + SPI_GAP_NS;
    expect_ready_within($realtime, READY_AFTER_CHIP_NS, "rst_n inside a frame");
    repeat (24) spi_clock();
    spi_end();
    expect_register(ADDR_DOSE, 16'h0080, "frame in progress at rst_n release");
    expect_register(ADDR_ID, 16'h5652, "second frame after rst_n release");
    wait_ready("rst_n inside a frame");
    $display("rst_n inside a frame ok");
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    core_half_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) random_state = 32'h1;
    if (test_name == "dose_reset") traffic_case = "basic";
    else traffic_case = "workload";
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    fork
      run_core_clock();
      run_edge_clock();
      run_watchdog();
    join_none
    power_on_reset();

    case (test_name)
      "basic": run_case("basic");
      "workload": test_workload();
      "limits": test_limits();
      "corners": run_case("corners");
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_input": test_reset_input();
      "reset_chip": test_reset_chip();
      "reset_min": test_reset_min();
      "spi": test_spi();
      "dose_reset": test_dose_reset();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (mismatch_count != 0) fail($sformatf("%0d output beats differ in all", mismatch_count));
    finish_run();
  end

endmodule
