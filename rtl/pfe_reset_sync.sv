// Reset synchronizer

module pfe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stages;
  logic       scan_mode_n;

  // Assert at once, release after two edges of the local clock.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Take the port directly in scan mode so that the reset is controllable.
  // The select is built from kit cells so that synthesis cannot fold the port into the functional
  // term, which would let the raw reset reach the logic while scan_mode is held at 0.
  INVx1_ASAP7_75t_L u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (stages[1]),
    .A2 (scan_mode_n),
    .B1 (reset_in_n),
    .B2 (scan_mode),
    .Y  (reset_out_n)
  );

endmodule
