// Scan enable gate

module scan_enable_gate (
    input  wire scan_en,
    input  wire test_mode,
    output wire shift_en
);

    sg13g2_and2_2 u_cell (
        .X (shift_en),
        .A (scan_en),
        .B (test_mode)
    );

endmodule
