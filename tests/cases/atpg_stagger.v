// ATPG case: stagger counter with group clock gates
module atpg_stagger (clk, tm, se, rst_n, si0, si1, a, so0, so1);
 input clk;
 input tm;
 input se;
 input rst_n;
 input si0;
 input si1;
 input a;
 output so0;
 output so1;

 wire clk_c;
 wire tm_c;
 wire se_c;
 wire rst_c;
 wire si0_c;
 wire si1_c;
 wire a_c;
 wire so0_c;
 wire so1_c;
 wire lo;
 wire sh;
 wire count;
 wire count_n;
 wire en0;
 wire en1;
 wire clk_g0;
 wire clk_g1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire d0;
 wire d2;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(tm_c));
 sg13g2_IOPadIn u_pad_se (.pad(se), .p2c(se_c));
 sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_si0 (.pad(si0), .p2c(si0_c));
 sg13g2_IOPadIn u_pad_si1 (.pad(si1), .p2c(si1_c));
 sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_c));
 sg13g2_IOPadOut16mA u_pad_so0 (.pad(so0), .c2p(so0_c));
 sg13g2_IOPadOut16mA u_pad_so1 (.pad(so1), .c2p(so1_c));

 sg13g2_tielo u_tie (.L_LO(lo));
 sg13g2_and2_1 u_sh (.A(tm_c), .B(se_c), .X(sh));
 sg13g2_dfrbpq_1 u_count (.CLK(clk_c), .RESET_B(rst_c), .D(count_n), .Q(count));
 sg13g2_inv_1 u_count_inv (.A(count), .Y(count_n));
 sg13g2_nand2_1 u_en0 (.A(sh), .B(count), .Y(en0));
 sg13g2_nand2_1 u_en1 (.A(sh), .B(count_n), .Y(en1));
 sg13g2_slgcp_1 u_gg0 (.GATE(en0), .SCE(lo), .CLK(clk_c), .GCLK(clk_g0));
 sg13g2_slgcp_1 u_gg1 (.GATE(en1), .SCE(lo), .CLK(clk_c), .GCLK(clk_g1));

 sg13g2_sdfrbpq_1 u_f0 (.CLK(clk_g0), .RESET_B(rst_c), .D(d0), .SCD(si0_c), .SCE(sh), .Q(q0));
 sg13g2_sdfrbpq_1 u_f1 (.CLK(clk_g0), .RESET_B(rst_c), .D(q0), .SCD(q0), .SCE(sh), .Q(q1));
 sg13g2_sdfrbpq_1 u_f2 (.CLK(clk_g1), .RESET_B(rst_c), .D(d2), .SCD(si1_c), .SCE(sh), .Q(q2));
 sg13g2_sdfrbpq_1 u_f3 (.CLK(clk_g1), .RESET_B(rst_c), .D(q2), .SCD(q2), .SCE(sh), .Q(q3));
 sg13g2_buf_1 u_so0 (.A(q1), .X(so0_c));
 sg13g2_buf_1 u_so1 (.A(q3), .X(so1_c));

 sg13g2_xor2_1 u_d0 (.A(a_c), .B(q3), .X(d0));
 sg13g2_nor2_1 u_d2 (.A(q1), .B(q0), .Y(d2));
endmodule
