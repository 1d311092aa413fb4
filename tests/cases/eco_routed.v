module xcm (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire q;

 sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_  (.CLK(clk),
    .D(a),
    .Q(q));
 sky130_fd_sc_hd__buf_4 b1 (.A(q),
    .X(y));
endmodule
