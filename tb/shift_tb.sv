// Scan shift testbench
`timescale 1ns/1ps

module shift_tb;

    localparam CHAINS = 8;
    localparam GROUPS = 4;
    localparam MAX_PULSES = 4096;
    localparam MARKER_BITS = 16;
    localparam EXTRA_BITS = 64;

    reg clk_core = 1'b0;
    reg rst_n = 1'b0;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg edge_clk = 1'b0;
    reg [15:0] edge_data = 16'h0000;
    reg edge_valid = 1'b0;
    reg dose_ready = 1'b0;
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire edge_ready;
    wire dose_clk;
    wire [15:0] dose_data;
    wire dose_line_start;
    wire dose_valid;
    wire spi_miso;

    briar_vrc dut (
        .clk_core        (clk_core),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .edge_clk        (edge_clk),
        .edge_data       (edge_data),
        .edge_valid      (edge_valid),
        .edge_ready      (edge_ready),
        .dose_clk        (dose_clk),
        .dose_data       (dose_data),
        .dose_line_start (dose_line_start),
        .dose_valid      (dose_valid),
        .dose_ready      (dose_ready),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso)
    );

    // Run the tester clock
    always #5.0 clk_core = ~clk_core;

    integer chain_length [0:CHAINS-1];
    integer pattern_bits;
    integer group_pulses;
    integer longest;
    reg scan_in [0:CHAINS-1][0:MAX_PULSES-1];
    reg scan_out [0:CHAINS-1][0:MAX_PULSES-1];
    integer pulses_done [0:GROUPS-1];
    integer bits_driven [0:GROUPS-1];
    integer edge_number;
    integer failures;
    integer mismatches;
    integer first_mismatch;
    integer found_at;
    integer delay;
    integer random_cycles;
    integer warmup_pulses;
    integer seed;
    integer started_ns;
    reg [31:0] lfsr;
    reg [31:0] random_state;
    reg match;
    reg random_mode;
    reg [1023:0] vcd_file;

    // Read the chain lengths
    task automatic read_lengths;
        integer length;
        reg [255:0] name;
        begin
            longest = 0;
            for (int c = 0; c < CHAINS; c++) begin
                $sformat(name, "length%0d=%%d", c);
                if (!$value$plusargs(name, length)) begin
                    $display("no +length%0d given", c);
                    $display("SHIFT FAIL");
                    $fatal(1);
                end
                chain_length[c] = length;
                if (length > longest) begin
                    longest = length;
                end
            end
        end
    endtask

    // Build one marker sequence per chain
    // A 16-bit marker that names the chain is followed by a 32-bit LFSR sequence seeded by the chain number, so that no two chains and no two delays give the same stream.
    task automatic build_patterns;
        begin
            pattern_bits = longest + EXTRA_BITS;
            for (int c = 0; c < CHAINS; c++) begin
                lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
                for (int i = 0; i < pattern_bits; i++) begin
                    if (i < MARKER_BITS) begin
                        scan_in[c][i] = (i < 8) ? ((8'hB4 >> i) & 1'b1) : ((c >> (i - 8)) & 1'b1);
                    end else begin
                        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                        scan_in[c][i] = lfsr[0];
                    end
                end
            end
        end
    endtask

    // Drive one scan input
    task automatic drive_scan_in(input integer c, input integer p, input reg use_pattern);
        begin
            if (!use_pattern) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                edge_data[c] = random_state[0];
            end else if (p < pattern_bits) begin
                edge_data[c] = scan_in[c][p];
            end else begin
                edge_data[c] = 1'b0;
            end
        end
    endtask

    // Release reset at a falling edge
    // Every chain's first bit is set while rst_n is low, since no group edge precedes the first one. The stagger count starts at zero, so group k shifts on rising edges k+1, k+5 and so on after rst_n rises.
    task automatic release_reset(input reg use_pattern);
        begin
            rst_n = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                drive_scan_in(c, 0, use_pattern);
            end
            repeat (4) @(negedge clk_core);
            rst_n = 1'b1;
            edge_number = 0;
            for (int g = 0; g < GROUPS; g++) begin
                pulses_done[g] = 0;
                bits_driven[g] = 1;
            end
        end
    endtask

    // Run one core cycle of shift
    // At the falling edge after rising edge k, the chain ends of the group that shifts on edge k+1 are read 5 ns ahead of it, and the scan inputs of the group that shifted on edge k-1 change 15 ns after it, in the middle of the input window of the shift constraints.
    task automatic shift_cycle(input reg use_pattern);
        integer strobed;
        integer driven;
        integer p;
        begin
            strobed = edge_number % GROUPS;
            p = pulses_done[strobed];
            for (int c = 2 * strobed; c < 2 * strobed + 2; c++) begin
                if (p < MAX_PULSES) begin
                    scan_out[c][p] = dose_data[c];
                end
            end
            pulses_done[strobed] = p + 1;
            if (edge_number >= 2) begin
                driven = (edge_number - 2) % GROUPS;
                for (int c = 2 * driven; c < 2 * driven + 2; c++) begin
                    drive_scan_in(c, bits_driven[driven], use_pattern);
                end
                bits_driven[driven] = bits_driven[driven] + 1;
            end
            edge_number = edge_number + 1;
            @(negedge clk_core);
        end
    endtask

    // Compare outputs with inputs
    task automatic check_chains;
        begin
            failures = 0;
            for (int c = 0; c < CHAINS; c++) begin
                mismatches = 0;
                first_mismatch = -1;
                for (int i = 0; i < pattern_bits; i++) begin
                    if (scan_out[c][i + chain_length[c]] !== scan_in[c][i]) begin
                        mismatches = mismatches + 1;
                        if (first_mismatch < 0) begin
                            first_mismatch = i;
                        end
                    end
                end
                if (mismatches == 0) begin
                    $display("chain %0d: %0d bits came out after %0d pulses of group %0d, bit for bit", c, pattern_bits, chain_length[c], c / 2);
                end else begin
                    failures = failures + 1;
                    found_at = -1;
                    for (delay = 0; delay + pattern_bits <= group_pulses && found_at < 0; delay++) begin
                        match = 1'b1;
                        for (int i = 0; i < pattern_bits && match; i++) begin
                            if (scan_out[c][i + delay] !== scan_in[c][i]) begin
                                match = 1'b0;
                            end
                        end
                        if (match) begin
                            found_at = delay;
                        end
                    end
                    $display("chain %0d: %0d of %0d bits wrong at a delay of %0d pulses, first at bit %0d", c, mismatches, pattern_bits, chain_length[c], first_mismatch);
                    if (found_at >= 0) begin
                        $display("chain %0d: the pattern came out whole after %0d pulses instead", c, found_at);
                    end else begin
                        $display("chain %0d: the pattern never came out whole", c);
                    end
                end
            end
        end
    endtask

    initial begin
        if ($value$plusargs("random_cycles=%d", random_cycles)) begin
            random_mode = 1'b1;
        end else begin
            random_mode = 1'b0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h2545_F491 ^ seed;
        read_lengths;

        if (!random_mode) begin
            // Flush the marker sequences
            build_patterns;
            release_reset(1'b1);
            group_pulses = longest + pattern_bits + 1;
            if (group_pulses > MAX_PULSES) begin
                $display("chains too long for the record, %0d pulses needed", group_pulses);
                $display("SHIFT FAIL");
                $fatal(1);
            end
            $display("shifting %0d bits through each chain, %0d pulses per group", pattern_bits, group_pulses);
            for (int e = 0; e < GROUPS * group_pulses; e++) begin
                shift_cycle(1'b1);
                if (e % 1024 == 1023) begin
                    $display("  %0d of %0d core edges", e + 1, GROUPS * group_pulses);
                end
            end
            check_chains;
            if (failures == 0) begin
                $display("SHIFT PASS");
                $finish;
            end else begin
                $display("%0d of %0d chains failed", failures, CHAINS);
                $display("SHIFT FAIL");
                $fatal(1);
            end
        end else begin
            // Load random data, then record the activity
            if (!$value$plusargs("warmup_pulses=%d", warmup_pulses)) begin
                warmup_pulses = longest;
            end
            if (!$value$plusargs("vcd=%s", vcd_file)) begin
                vcd_file = "shift_activity.vcd";
            end
            release_reset(1'b0);
            $display("loading random data for %0d pulses per group", warmup_pulses);
            for (int e = 0; e < GROUPS * warmup_pulses; e++) begin
                shift_cycle(1'b0);
            end
            $display("recording %0d core cycles of random shift to %0s", random_cycles, vcd_file);
            $dumpfile(vcd_file);
            $dumpvars(0, dut);
            started_ns = $time;
            for (int e = 0; e < random_cycles; e++) begin
                shift_cycle(1'b0);
                if (e % 1024 == 1023) begin
                    $display("  %0d of %0d core cycles", e + 1, random_cycles);
                end
            end
            $dumpflush;
            $display("recorded %0d ns of shift activity", $time - started_ns);
            $display("SHIFT RANDOM DONE");
            $finish;
        end
    end

endmodule
