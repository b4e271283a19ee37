// ATPG case: faults blocked by a held port, by test_mode and by a disabled memory
module RM_IHPSG13_1P_stub (A_CLK, A_MEN, A_ADDR, A_DOUT);
 input A_CLK;
 input A_MEN;
 input A_ADDR;
 output A_DOUT;
endmodule

module atpg_blocked (clk, tm, se, rst_n, sclk, si, a, so, y);
 input clk;
 input tm;
 input se;
 input rst_n;
 input sclk;
 input si;
 input a;
 output so;
 output y;

 wire clk_c;
 wire tm_c;
 wire se_c;
 wire rst_c;
 wire sclk_c;
 wire si_c;
 wire a_c;
 wire so_c;
 wire y_c;
 wire tm_n;
 wire q0;
 wire q1;
 wire q2;
 wire n_held;
 wire d1;
 wire n_block;
 wire men;
 wire addr;
 wire dout;
 wire d2;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(tm_c));
 sg13g2_IOPadIn u_pad_se (.pad(se), .p2c(se_c));
 sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_sclk (.pad(sclk), .p2c(sclk_c));
 sg13g2_IOPadIn u_pad_si (.pad(si), .p2c(si_c));
 sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_c));
 sg13g2_IOPadOut16mA u_pad_so (.pad(so), .c2p(so_c));
 sg13g2_IOPadOut16mA u_pad_y (.pad(y), .c2p(y_c));

 sg13g2_sdfrbpq_1 u_f0 (.CLK(clk_c), .RESET_B(rst_c), .D(a_c), .SCD(si_c), .SCE(se_c), .Q(q0));
 sg13g2_sdfrbpq_1 u_f1 (.CLK(clk_c), .RESET_B(rst_c), .D(d1), .SCD(q0), .SCE(se_c), .Q(q1));
 sg13g2_sdfrbpq_1 u_f2 (.CLK(clk_c), .RESET_B(rst_c), .D(d2), .SCD(q1), .SCE(se_c), .Q(q2));
 sg13g2_buf_1 u_so (.A(q2), .X(so_c));
 sg13g2_inv_1 u_tm_inv (.A(tm_c), .Y(tm_n));

 sg13g2_and2_1 u_held (.A(sclk_c), .B(q0), .X(n_held));
 sg13g2_xor2_1 u_mix (.A(n_held), .B(a_c), .X(d1));

 sg13g2_and2_1 u_block (.A(tm_n), .B(q1), .X(n_block));
 sg13g2_xor2_1 u_out (.A(n_block), .B(q0), .X(y_c));

 sg13g2_and2_1 u_men (.A(a_c), .B(tm_n), .X(men));
 sg13g2_xor2_1 u_addr (.A(a_c), .B(q1), .X(addr));
 RM_IHPSG13_1P_stub u_mem (.A_CLK(clk_c), .A_MEN(men), .A_ADDR(addr), .A_DOUT(dout));
 sg13g2_and2_1 u_dmask (.A(dout), .B(q1), .X(d2));
endmodule
