// Hold buffer memory pair

module pfe_hold_pair (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Split the beat across two macros in lockstep
  pfe_sram_256x128 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  pfe_sram_256x128 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

endmodule
