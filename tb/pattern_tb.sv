// Tester emulator for the stuck-at vectors
`timescale 1ns/1ps

module pattern_tb;

    localparam INPUTS = 26;
    localparam OUTPUTS = 21;
    localparam SHOWN_MISMATCHES = 20;
    localparam PROGRESS_CYCLES = 100000;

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

    // Outputs in the order of the O line
    wire [OUTPUTS-1:0] observed = {spi_miso, dose_valid, dose_line_start,
                                   dose_data[15], dose_data[14], dose_data[13], dose_data[12],
                                   dose_data[11], dose_data[10], dose_data[9], dose_data[8],
                                   dose_data[7], dose_data[6], dose_data[5], dose_data[4],
                                   dose_data[3], dose_data[2], dose_data[1], dose_data[0],
                                   dose_clk, edge_ready};

    string line;
    string input_header;
    string output_header;
    string input_text;
    string expect_text;
    string port_name;
    string vector_file;
    reg [7:0] character;
    reg [7:0] expect_chars [0:OUTPUTS-1];
    integer file;
    integer fields;
    integer line_number;
    integer pattern;
    integer period_ps;
    integer rise_ps;
    integer fall_ps;
    integer strobe_ps;
    integer elapsed_ps;
    integer next_ps;
    integer event_kind;
    integer cycles;
    integer compares;
    integer mismatches;
    integer failing_patterns;
    integer current_pattern;
    integer current_mismatches;
    integer first_pattern;
    integer last_pattern;
    reg rise_done;
    reg fall_done;
    reg strobe_done;
    reg header_read;
    reg stop_at_mismatch;

    task automatic fail_now(input string message);
        begin
            $display("line %0d: %0s", line_number, message);
            $display("PATTERN FAIL");
            $fatal(1);
        end
    endtask

    // Drive one input port
    task automatic drive(input integer port, input reg value);
        begin
            case (port)
                1: rst_n = value;
                2: test_mode = value;
                3: scan_en = value;
                4: edge_clk = value;
                21: edge_valid = value;
                22: dose_ready = value;
                23: spi_sclk = value;
                24: spi_cs_n = value;
                25: spi_mosi = value;
                default: edge_data[port - 5] = value;
            endcase
        end
    endtask

    task automatic output_name(input integer port);
        begin
            case (port)
                0: port_name = "edge_ready";
                1: port_name = "dose_clk";
                18: port_name = "dose_line_start";
                19: port_name = "dose_valid";
                20: port_name = "spi_miso";
                default: port_name = $sformatf("dose_data[%0d]", port - 2);
            endcase
        end
    endtask

    // Close the count of one pattern
    task automatic close_pattern;
        begin
            if (current_pattern >= 0 && current_mismatches > 0) begin
                failing_patterns = failing_patterns + 1;
                $display("pattern %0d: %0d mismatches", current_pattern, current_mismatches);
            end
            current_mismatches = 0;
        end
    endtask

    task automatic finish_run;
        begin
            $display("summary %0s: %0d cycles, patterns %0d to %0d, %0d strobed bits, %0d mismatches in %0d patterns",
                     vector_file, cycles, first_pattern, last_pattern, compares, mismatches, failing_patterns);
            if (compares == 0) begin
                $display("no output was compared");
            end
            if (mismatches == 0 && compares > 0) begin
                $display("PATTERN PASS");
                $finish;
            end else begin
                $display("PATTERN FAIL");
                $fatal(1);
            end
        end
    endtask

    task automatic strobe;
        reg expected;
        begin
            for (int port = 0; port < OUTPUTS; port++) begin
                if (expect_chars[port] != "X") begin
                    expected = (expect_chars[port] == "1");
                    compares = compares + 1;
                    if (observed[port] !== expected) begin
                        mismatches = mismatches + 1;
                        current_mismatches = current_mismatches + 1;
                        if (mismatches <= SHOWN_MISMATCHES) begin
                            output_name(port);
                            $display("mismatch %0d: line %0d, pattern %0d, %0s expected %b got %b",
                                     mismatches, line_number, pattern, port_name, expected, observed[port]);
                        end
                        if (stop_at_mismatch) begin
                            $display("stopped at the first mismatch (+stop_at_mismatch)");
                            cycles = cycles + 1;
                            close_pattern;
                            finish_run;
                        end
                    end
                end
            end
        end
    endtask

    // Run one tester cycle
    // The clock fall may sit at the very end of the period, where it lands before the next cycle's input change at the same instant.
    task automatic run_cycle;
        begin
            if (input_text.len() != INPUTS || expect_text.len() != OUTPUTS) begin
                fail_now("wrong number of input or expect characters");
            end
            if (period_ps <= 0 || (rise_ps >= 0 && (fall_ps <= rise_ps || fall_ps > period_ps))
                    || rise_ps >= period_ps || strobe_ps >= period_ps) begin
                fail_now("cycle times out of order");
            end
            for (int port = 1; port < INPUTS; port++) begin
                character = input_text[port];
                if (character == "0") begin
                    drive(port, 1'b0);
                end else if (character == "1") begin
                    drive(port, 1'b1);
                end else begin
                    fail_now("input character other than 0 or 1");
                end
            end
            // Refuse a clock pulse while rst_n is low
            if (rise_ps >= 0 && input_text[1] == "0") begin
                fail_now("clk_core pulse while rst_n is low");
            end
            for (int port = 0; port < OUTPUTS; port++) begin
                character = expect_text[port];
                if (character != "0" && character != "1" && character != "X") begin
                    fail_now("expect character other than 0, 1 or X");
                end
                expect_chars[port] = character;
            end

            elapsed_ps = 0;
            rise_done = (rise_ps < 0);
            fall_done = (rise_ps < 0);
            strobe_done = (strobe_ps < 0);
            while (!(rise_done && fall_done && strobe_done)) begin
                next_ps = period_ps + 1;
                event_kind = 0;
                if (!fall_done && rise_done && fall_ps < next_ps) begin
                    next_ps = fall_ps;
                    event_kind = 3;
                end
                if (!strobe_done && strobe_ps < next_ps) begin
                    next_ps = strobe_ps;
                    event_kind = 1;
                end
                if (!rise_done && rise_ps < next_ps) begin
                    next_ps = rise_ps;
                    event_kind = 2;
                end
                if (next_ps > elapsed_ps) begin
                    #((next_ps - elapsed_ps) / 1000.0);
                    elapsed_ps = next_ps;
                end
                case (event_kind)
                    1: begin
                        strobe;
                        strobe_done = 1'b1;
                    end
                    2: begin
                        clk_core = 1'b1;
                        rise_done = 1'b1;
                    end
                    default: begin
                        clk_core = 1'b0;
                        fall_done = 1'b1;
                    end
                endcase
            end
            if (period_ps > elapsed_ps) begin
                #((period_ps - elapsed_ps) / 1000.0);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("no +vectors=FILE given");
            $display("PATTERN FAIL");
            $fatal(1);
        end
        input_header = "I clk_core rst_n test_mode scan_en edge_clk edge_data[0] edge_data[1] edge_data[2] edge_data[3] edge_data[4] edge_data[5] edge_data[6] edge_data[7] edge_data[8] edge_data[9] edge_data[10] edge_data[11] edge_data[12] edge_data[13] edge_data[14] edge_data[15] edge_valid dose_ready spi_sclk spi_cs_n spi_mosi";
        output_header = "O edge_ready dose_clk dose_data[0] dose_data[1] dose_data[2] dose_data[3] dose_data[4] dose_data[5] dose_data[6] dose_data[7] dose_data[8] dose_data[9] dose_data[10] dose_data[11] dose_data[12] dose_data[13] dose_data[14] dose_data[15] dose_line_start dose_valid spi_miso";
        file = $fopen(vector_file, "r");
        line_number = 0;
        if (file == 0) begin
            $display("cannot open %0s", vector_file);
            $display("PATTERN FAIL");
            $fatal(1);
        end
        stop_at_mismatch = $test$plusargs("stop_at_mismatch");
        $display("applying %0s%0s", vector_file, stop_at_mismatch ? ", stopping at the first mismatch" : "");

        cycles = 0;
        compares = 0;
        mismatches = 0;
        failing_patterns = 0;
        current_pattern = -1;
        current_mismatches = 0;
        first_pattern = -1;
        last_pattern = -1;
        header_read = 1'b0;
        while ($fgets(line, file) != 0) begin
            line_number = line_number + 1;
            while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r")) begin
                line = line.substr(0, line.len() - 2);
            end
            if (line.len() > 0) begin
                case (line[0])
                    "#": ;
                    "I": begin
                        if (line != input_header) begin
                            fail_now("the I line lists other ports or another order than this bench");
                        end
                        header_read = 1'b1;
                    end
                    "O": begin
                        if (line != output_header) begin
                            fail_now("the O line lists other ports or another order than this bench");
                        end
                    end
                    "V": begin
                        if (!header_read) begin
                            fail_now("vector before the I line");
                        end
                        fields = $sscanf(line, "V %d %d %d %d %d %s %s", pattern, period_ps, rise_ps, fall_ps, strobe_ps, input_text, expect_text);
                        if (fields != 7) begin
                            fail_now("unparsed vector line");
                        end
                        if (pattern != current_pattern) begin
                            if (pattern < current_pattern) begin
                                fail_now("pattern numbers go backwards");
                            end
                            close_pattern;
                            current_pattern = pattern;
                            if (pattern >= 0 && first_pattern < 0) begin
                                first_pattern = pattern;
                            end
                            last_pattern = pattern;
                        end
                        run_cycle;
                        cycles = cycles + 1;
                        if (cycles % PROGRESS_CYCLES == 0) begin
                            $display("  %0d cycles, pattern %0d, %0d mismatches so far", cycles, pattern, mismatches);
                        end
                    end
                    default: fail_now("unparsed line");
                endcase
            end
        end
        $fclose(file);
        close_pattern;
        finish_run;
    end

endmodule
