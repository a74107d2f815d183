// Register port, clk_reg half

module pfe_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // handshake with the core
  output logic        request_toggle,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  logic        request_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [31:0] write_data_q;
  logic        busy;
  logic        start;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        done;
  logic        ack_q;
  logic [31:0] read_data_q;

  // Start an access
  assign start = run & reg_req & ~ack_q & ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else if (start) begin
      request_q <= ~request_q;
      write_q <= reg_we;
      address_q <= reg_addr[7:2];
      write_data_q <= reg_wdata;
    end
  end

  assign request_toggle = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_write_data = write_data_q;

  // Bring the acknowledge toggle into the register clock
  pfe_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  assign done = busy & (acknowledge_sync != acknowledge_seen);

  // Finish the access and hold the acknowledge until the request drops
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_seen <= 1'b0;
      busy <= 1'b0;
      ack_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        ack_q <= 1'b1;
        read_data_q <= read_data;
      end else if (~reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign reg_ack = ack_q & run;
  assign reg_rdata = read_data_q & {32{reg_ack}};

endmodule
