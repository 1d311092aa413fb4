module xcm (clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  wire q2;
  wire d;
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .Q(q)
  );
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (
    .CLK(clk),
    .D(a),
    .Q(q2)
  );
  sky130_fd_sc_hd__and2_1 g1 (
    .A(a),
    .B(q2),
    .X(d)
  );
  sky130_fd_sc_hd__buf_4 b1 (
    .A(q),
    .X(y)
  );
endmodule
