// Hold buffer built on the withdrawn SRAM shape

module hold (
  input  logic         clk,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_macro (
    .clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
  );

endmodule
