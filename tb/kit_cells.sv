// Kit cells without a usable model
// The shift bench of the layout netlist and the variant probe of the RTL both read these.

// Integrated clock gates
// Liberty gives these cells no function, so read_liberty leaves them out. Each is modelled as in the kit, with a latch that is open while CLK is low and an AND gate.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

// Bond pad
// The pad terminal is only read here, because an inout on a testbench input is an assignment to that input in Verilator.
module bondpad_70x70 (
    input wire pad
);

endmodule
