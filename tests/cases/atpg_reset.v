// ATPG case: a reset tree seen by the reset patterns
module atpg_reset (clk, tm, se, rst_n, si, a, so, y);
 input clk;
 input tm;
 input se;
 input rst_n;
 input si;
 input a;
 output so;
 output y;

 wire clk_c;
 wire tm_c;
 wire se_c;
 wire rst_c;
 wire si_c;
 wire a_c;
 wire so_c;
 wire y_c;
 wire rst_b;
 wire hi;
 wire q0;
 wire q1;
 wire q2;
 wire d0;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(tm_c));
 sg13g2_IOPadIn u_pad_se (.pad(se), .p2c(se_c));
 sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_si (.pad(si), .p2c(si_c));
 sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_c));
 sg13g2_IOPadOut16mA u_pad_so (.pad(so), .c2p(so_c));
 sg13g2_IOPadOut16mA u_pad_y (.pad(y), .c2p(y_c));

 sg13g2_buf_1 u_rbuf (.A(rst_c), .X(rst_b));
 sg13g2_tiehi u_tie (.L_HI(hi));

 sg13g2_sdfrbpq_1 u_f0 (.CLK(clk_c), .RESET_B(rst_b), .D(d0), .SCD(si_c), .SCE(se_c), .Q(q0));
 sg13g2_sdfrbpq_1 u_f1 (.CLK(clk_c), .RESET_B(rst_b), .D(q0), .SCD(q0), .SCE(se_c), .Q(q1));
 sg13g2_sdfrbpq_1 u_f2 (.CLK(clk_c), .RESET_B(hi), .D(q1), .SCD(q1), .SCE(se_c), .Q(q2));
 sg13g2_buf_1 u_so (.A(q2), .X(so_c));

 sg13g2_xor2_1 u_d0 (.A(a_c), .B(q2), .X(d0));
 sg13g2_and2_1 u_y (.A(q1), .B(a_c), .X(y_c));
endmodule
