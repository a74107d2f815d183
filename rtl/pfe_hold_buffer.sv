// Hold buffer

module pfe_hold_buffer (
  input  logic         clk,

  // write port from rx intake
  input  logic         write_valid,
  input  logic [1:0]   write_pair,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // read port from replay
  input  logic         read_valid,
  input  logic [1:0]   read_pair,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic [3:0]   pair_enable;
  logic [3:0]   pair_write;
  logic [7:0]   pair_address [4];
  logic [255:0] pair_read_data [4];
  logic [1:0]   select_q;

  // Steer each pair to the write or the read
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_write[pair] = write_valid && write_pair == 2'(pair);
      pair_enable[pair] = pair_write[pair] || (read_valid && read_pair == 2'(pair));
      pair_address[pair] = pair_write[pair] ? write_address : read_address;
    end
  end

  // Instantiate the pairs
  pfe_hold_pair u_pair0 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[0]),
    .write_data (write_data),
    .read_data  (pair_read_data[0])
  );

  pfe_hold_pair u_pair1 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[1]),
    .write_data (write_data),
    .read_data  (pair_read_data[1])
  );

  pfe_hold_pair u_pair2 (
    .clk        (clk),
    .enable     (pair_enable[2]),
    .write      (pair_write[2]),
    .address    (pair_address[2]),
    .write_data (write_data),
    .read_data  (pair_read_data[2])
  );

  pfe_hold_pair u_pair3 (
    .clk        (clk),
    .enable     (pair_enable[3]),
    .write      (pair_write[3]),
    .address    (pair_address[3]),
    .write_data (write_data),
    .read_data  (pair_read_data[3])
  );

  // Remember which pair the data on the outputs came from
  always_ff @(posedge clk) begin
    select_q <= read_pair;
  end

  assign read_data = pair_read_data[select_q];

endmodule
