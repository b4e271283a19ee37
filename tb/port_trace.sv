// Port trace of the chip's outputs
// Bound into the bench for the variant probe. With +port_trace=FILE, every change of an output pin is written
// to FILE as its time in ps and the values of edge_ready, dose_clk, dose_data, dose_line_start, dose_valid and
// spi_miso. Without the argument it writes nothing.
`timescale 1ns/1ps
module port_trace;

    integer fd;
    string  path;

    initial begin
        fd = 0;
        if ($value$plusargs("port_trace=%s", path)) begin
            fd = $fopen(path, "w");
            if (fd == 0) begin
                $fatal(1, "port_trace: cannot open %s", path);
            end
        end
    end

    always @(briar_vrc_tb.dut.edge_ready or briar_vrc_tb.dut.dose_clk or briar_vrc_tb.dut.dose_data or
             briar_vrc_tb.dut.dose_line_start or briar_vrc_tb.dut.dose_valid or briar_vrc_tb.dut.spi_miso) begin
        if (fd != 0) begin
            $fwrite(fd, "%0t %b %b %h %b %b %b\n", $realtime, briar_vrc_tb.dut.edge_ready,
                    briar_vrc_tb.dut.dose_clk, briar_vrc_tb.dut.dose_data, briar_vrc_tb.dut.dose_line_start,
                    briar_vrc_tb.dut.dose_valid, briar_vrc_tb.dut.spi_miso);
        end
    end

    final begin
        if (fd != 0) begin
            $fclose(fd);
        end
    end

endmodule

bind briar_vrc_tb port_trace u_port_trace ();
