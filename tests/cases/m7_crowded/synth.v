// Synthesized stand-in for the crowded M7 case

module bad (clk_core, clk_reg, rx_tdata, scan_in, scan_out);
  input clk_core;
  input clk_reg;
  input [0:0] rx_tdata;
  input [0:0] scan_in;
  output [0:0] scan_out;

  fakeram_256x64 u_qps_u_ram_u_macro ( .clk(clk_core) );
  DFFHQNx1_ASAP7_75t_L first ( .CLK(clk_core), .D(rx_tdata[0]) );
  DFFHQNx1_ASAP7_75t_L second ( .CLK(clk_reg), .D(rx_tdata[0]) );
endmodule
