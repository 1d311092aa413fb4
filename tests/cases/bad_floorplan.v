module xcm (clk, hdr_rx0_valid);
  input clk;
  input hdr_rx0_valid;
  sky130_fd_sc_hd__dfxtp_1 \u_hdr_rx0.entry_valid  (.CLK(clk), .D(hdr_rx0_valid));
  sky130_fd_sc_hd__dfxtp_1 \u_heap.state[0]  (.CLK(clk), .D(hdr_rx0_valid));
endmodule
