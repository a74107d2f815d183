// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Read port as the macro gives it: every enabled cycle reads, so a write returns the old word,
  // and a cycle without ce_in leaves no valid output. Random words stand in for that output.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 128'({$urandom, $urandom, $urandom, $urandom});
    end
  end

endmodule
