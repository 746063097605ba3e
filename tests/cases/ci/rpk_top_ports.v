module rpk_top(ch0_rdata, ch0_ready, apb_paddr, apb_pready);
  input [1183:0] ch0_rdata;
  output [15:0] ch0_ready;
  input [11:0] apb_paddr;
  output apb_pready;
endmodule
