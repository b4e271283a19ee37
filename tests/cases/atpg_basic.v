// ATPG case: detectable, redundant, tied, blocked and flush-implied faults
module atpg_basic (clk, tm, se, rst_n, si, a, b, so, y);
 input clk;
 input tm;
 input se;
 input rst_n;
 input si;
 input a;
 input b;
 output so;
 output y;

 wire clk_c;
 wire tm_c;
 wire se_c;
 wire rst_c;
 wire si_c;
 wire a_c;
 wire b_c;
 wire so_c;
 wire y_c;
 wire clk_b;
 wire gclk;
 wire q0;
 wire q1;
 wire q2;
 wire n_nand;
 wire n_and;
 wire n_or;
 wire n_tied;
 wire n_tm;
 wire d2;
 wire lo;
 wire n_spare;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(tm_c));
 sg13g2_IOPadIn u_pad_se (.pad(se), .p2c(se_c));
 sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_si (.pad(si), .p2c(si_c));
 sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_c));
 sg13g2_IOPadIn u_pad_b (.pad(b), .p2c(b_c));
 sg13g2_IOPadOut16mA u_pad_so (.pad(so), .c2p(so_c));
 sg13g2_IOPadOut16mA u_pad_y (.pad(y), .c2p(y_c));
 sg13g2_IOPadVdd u_pad_vdd ();

 sg13g2_buf_2 u_clkbuf (.A(clk_c), .X(clk_b));
 sg13g2_slgcp_1 u_cg (.GATE(q0), .SCE(se_c), .CLK(clk_b), .GCLK(gclk));

 sg13g2_sdfrbpq_1 u_f0 (.CLK(clk_b), .RESET_B(rst_c), .D(n_nand), .SCD(si_c), .SCE(se_c), .Q(q0));
 sg13g2_sdfrbpq_1 u_f1 (.CLK(clk_b), .RESET_B(rst_c), .D(n_or), .SCD(q0), .SCE(se_c), .Q(q1));
 sg13g2_sdfrbpq_1 u_f2 (.CLK(gclk), .RESET_B(rst_c), .D(d2), .SCD(q1), .SCE(se_c), .Q(q2));
 sg13g2_mux2_1 u_somux (.A0(n_nand), .A1(q2), .S(tm_c), .X(so_c));

 sg13g2_nand2_1 u_nand (.A(a_c), .B(q2), .Y(n_nand));
 sg13g2_and2_1 u_and (.A(q0), .B(q1), .X(n_and));
 sg13g2_or2_1 u_or (.A(n_and), .B(q0), .X(n_or));

 sg13g2_tielo u_tie (.L_LO(lo));
 sg13g2_and2_1 u_tied (.A(lo), .B(b_c), .X(n_tied));
 sg13g2_nor2_1 u_nor (.A(n_tied), .B(q1), .Y(d2));
 sg13g2_inv_1 u_spare (.A(lo), .Y(n_spare));

 sg13g2_and2_1 u_tm_and (.A(tm_c), .B(a_c), .X(n_tm));
 sg13g2_xor2_1 u_xor (.A(n_tm), .B(q1), .X(y_c));
 sg13g2_fill_2 u_fill ();
endmodule
