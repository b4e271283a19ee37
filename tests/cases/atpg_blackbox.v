// ATPG case: faults seen only through a memory black box
module RM_IHPSG13_1P_stub (A_CLK, A_ADDR, A_DIN, A_DOUT);
 input A_CLK;
 input [1:0] A_ADDR;
 input A_DIN;
 output A_DOUT;
endmodule

module atpg_blackbox (clk, tm, se, rst_n, si, a, so, y);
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
 wire q0;
 wire q1;
 wire addr;
 wire dout;
 wire n_mask;
 wire n_inv;
 wire q0_alias;

 assign q0_alias = q0;

 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_c));
 sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(tm_c));
 sg13g2_IOPadIn u_pad_se (.pad(se), .p2c(se_c));
 sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_c));
 sg13g2_IOPadIn u_pad_si (.pad(si), .p2c(si_c));
 sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_c));
 sg13g2_IOPadOut16mA u_pad_so (.pad(so), .c2p(so_c));
 sg13g2_IOPadOut16mA u_pad_y (.pad(y), .c2p(y_c));

 sg13g2_sdfrbpq_1 u_f0 (.CLK(clk_c), .RESET_B(rst_c), .D(n_inv), .SCD(si_c), .SCE(se_c), .Q(q0));
 sg13g2_sdfrbpq_1 u_f1 (.CLK(clk_c), .RESET_B(rst_c), .D(n_mask), .SCD(q0), .SCE(se_c), .Q(q1));
 sg13g2_buf_1 u_sobuf (.A(q1), .X(so_c));

 sg13g2_inv_1 u_inv (.A(a_c), .Y(n_inv));
 sg13g2_xor2_1 u_addr (.A(a_c), .B(q0), .X(addr));
 RM_IHPSG13_1P_stub u_mem (.A_CLK(clk_c), .A_ADDR({addr, 1'b0}), .A_DIN(q1), .A_DOUT(dout));
 sg13g2_and2_1 u_mask (.A(q1), .B(dout), .X(n_mask));
 sg13g2_buf_1 u_ybuf (.A(q0_alias), .X(y_c));
endmodule
