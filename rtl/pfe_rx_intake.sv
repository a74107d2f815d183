// Receive intake

module pfe_rx_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  // receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [31:0]  rx_tuser,

  // hold buffer writes
  output logic         write_valid,
  output logic [1:0]   write_pair,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,

  // slot lists
  output logic         packet_valid,
  output logic [7:0]   packet_slot,
  output logic [6:0]   packet_first,
  output logic [6:0]   packet_last,
  input  logic         packet_append,
  input  logic [6:0]   packet_tail,
  output logic         marker_valid,
  input  logic         marker_stray,

  // cell metadata for replay
  input  logic [6:0]   meta_cell,
  output logic [6:0]   meta_next,
  output logic [2:0]   meta_count,
  output logic         meta_eop,
  output logic [4:0]   meta_bytes,
  output logic [23:0]  meta_psn,
  output logic         meta_marker,
  output logic [3:0]   meta_epoch,

  // cell release from replay
  input  logic         free_valid,
  input  logic [6:0]   free_cell,

  output logic [7:0]   free_cells
);

  localparam int CELLS = 128;

  // packet position
  logic [6:0]   beat_q;
  logic [6:0]   current_cell_q;
  logic [6:0]   first_cell_q;
  logic [7:0]   slot_q;
  logic [23:0]  psn_q;

  // free cells and candidate
  logic [CELLS-1:0] free_q;
  logic [7:0]   free_count_q;
  logic [6:0]   candidate_q;
  logic         candidate_valid_q;
  logic [CELLS-1:0] after_request;
  logic         after_found;
  logic [6:0]   after_index;
  logic         wrap_found;
  logic [6:0]   wrap_index;
  logic         search_found;
  logic [6:0]   search_index;

  // take
  logic         fits;
  logic         transfer;
  logic         starting;
  logic         marker;
  logic         allocate;
  logic [6:0]   beat_cell;

  // R0
  logic         r0_valid_q;
  logic         r0_marker_q;
  logic [3:0]   r0_epoch_q;
  logic [255:0] r0_data_q;
  logic [31:0]  r0_keep_q;
  logic         r0_last_q;
  logic [6:0]   r0_cell_q;
  logic [2:0]   r0_beat_q;
  logic         r0_continues_q;
  logic [6:0]   r0_previous_cell_q;
  logic         r0_write;
  logic [5:0]   r0_keep_count;
  logic [4:0]   r0_bytes;

  // R1
  logic         r1_packet_q;
  logic         r1_marker_q;
  logic [7:0]   r1_slot_q;
  logic [6:0]   r1_first_q;
  logic [6:0]   r1_last_q;

  // metadata rows
  logic [2:0]   row_count [CELLS];
  logic         row_eop [CELLS];
  logic [4:0]   row_bytes [CELLS];
  logic [23:0]  row_psn [CELLS];
  logic         row_marker [CELLS];
  logic [3:0]   row_epoch [CELLS];
  logic [6:0]   row_next [CELLS];
  logic         next_write;
  logic [6:0]   next_row;
  logic [6:0]   next_value;

  // Accept when the beat fits the current cell or a cell is ready
  assign fits = beat_q[2:0] != 3'd0;
  assign rx_tready = run && (fits || candidate_valid_q);

  // Choose the beat's cell
  assign transfer = rx_tvalid && rx_tready;
  assign starting = beat_q == 7'd0;
  assign marker = starting && rx_tkeep == 32'd0;
  assign allocate = transfer && !fits;
  assign beat_cell = fits ? current_cell_q : candidate_q;

  // Track the packet being received
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= '0;
    end else if (transfer && !marker) begin
      beat_q <= rx_tlast ? 7'd0 : beat_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !marker) begin
      current_cell_q <= beat_cell;
    end
    if (allocate && starting) begin
      first_cell_q <= candidate_q;
      psn_q <= rx_tuser[31:8];
    end
    if (transfer && starting) begin
      slot_q <= rx_tuser[7:0];
    end
  end

  // Search for the first free cell after the candidate, else the lowest free cell
  always_comb begin
    for (int index = 0; index < CELLS; index++) begin
      after_request[index] = free_q[index] && 7'(index) > candidate_q;
    end
  end

  pfe_first_set #(.WIDTH(CELLS)) u_after_search (
    .request (after_request),
    .found   (after_found),
    .index   (after_index)
  );

  pfe_first_set #(.WIDTH(CELLS)) u_wrap_search (
    .request (free_q),
    .found   (wrap_found),
    .index   (wrap_index)
  );

  // A valid candidate is still free in this cycle and must not find itself
  assign search_found = after_found || (wrap_found && !(candidate_valid_q && wrap_index == candidate_q));
  assign search_index = after_found ? after_index : wrap_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_q <= '0;
      candidate_valid_q <= 1'b1;
    end else if (allocate || !candidate_valid_q) begin
      candidate_valid_q <= search_found;

      // Keep the old position when nothing is free, so that the next search starts after it
      if (search_found) begin
        candidate_q <= search_index;
      end
    end
  end

  // Update the free cells
  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
    end else begin
      for (int index = 0; index < CELLS; index++) begin
        if (allocate && candidate_q == 7'(index)) begin
          free_q[index] <= 1'b0;
        end else if ((free_valid && free_cell == 7'(index)) || (marker_stray && r1_last_q == 7'(index))) begin
          free_q[index] <= 1'b1;
        end
      end
    end
  end

  // Count the free cells, with the late releases and allocation only selecting
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count_q <= 8'(CELLS);
    end else begin
      case ({free_valid, marker_stray, allocate})
        3'b100, 3'b010, 3'b111: free_count_q <= free_count_q + 8'd1;
        3'b110: free_count_q <= free_count_q + 8'd2;
        3'b001: free_count_q <= free_count_q - 8'd1;
        default: ;
      endcase
    end
  end

  assign free_cells = free_count_q;

  // Register the beat (R0)
  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid_q <= 1'b0;
    end else begin
      r0_valid_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    r0_marker_q <= marker;
    r0_epoch_q <= rx_tuser[11:8];
    r0_data_q <= rx_tdata;
    r0_keep_q <= rx_tkeep;
    r0_last_q <= rx_tlast;
    r0_cell_q <= beat_cell;
    r0_beat_q <= beat_q[2:0];
    r0_continues_q <= !starting && !fits;
    r0_previous_cell_q <= current_cell_q;
  end

  // Write the beat to pair (cell + beat) mod 4
  assign r0_write = r0_valid_q && !r0_marker_q;
  assign write_valid = r0_write;
  assign write_pair = r0_cell_q[1:0] + r0_beat_q[1:0];
  assign write_address = {r0_cell_q, r0_beat_q[2]};
  assign write_data = r0_data_q;

  // Count the valid bytes of the beat
  always_comb begin
    r0_keep_count = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      r0_keep_count = r0_keep_count + 6'(r0_keep_q[byte_index]);
    end
  end

  assign r0_bytes = 5'(r0_keep_count - 6'd1);

  // Pass a finished packet or a marker to R1 as one list element
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_packet_q <= 1'b0;
      r1_marker_q <= 1'b0;
    end else begin
      r1_packet_q <= r0_write && r0_last_q;
      r1_marker_q <= r0_valid_q && r0_marker_q;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot_q <= slot_q;
    r1_first_q <= first_cell_q;
    r1_last_q <= r0_cell_q;
  end

  assign packet_valid = r1_packet_q || r1_marker_q;
  assign packet_slot = r1_slot_q;
  assign packet_first = r1_first_q;
  assign packet_last = r1_last_q;
  assign marker_valid = r1_marker_q;

  // Link a cell to the next one, within a packet (R0) or after the list's tail (R1)
  assign next_write = (r0_write && r0_continues_q) || (packet_valid && packet_append);
  assign next_row = r0_continues_q ? r0_previous_cell_q : packet_tail;
  assign next_value = r0_continues_q ? r0_cell_q : r1_first_q;

  // Store the metadata rows behind one clock gate per field group
  for (genvar row = 0; row < CELLS; row++) begin : g_row
    logic beat_clock;
    logic next_clock;
    logic [2:0]  count_q;
    logic        eop_q;
    logic [4:0]  bytes_q;
    logic [23:0] row_psn_q;
    logic        marker_q;
    logic [3:0]  epoch_q;
    logic [6:0]  next_q;

    pfe_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (r0_valid_q && r0_cell_q == 7'(row)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    pfe_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_write && next_row == 7'(row)),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge beat_clock) begin
      count_q <= r0_beat_q;
      eop_q <= r0_last_q;
      bytes_q <= r0_bytes;
      row_psn_q <= psn_q;
      marker_q <= r0_marker_q;
      epoch_q <= r0_epoch_q;
    end

    always_ff @(posedge next_clock) begin
      next_q <= next_value;
    end

    assign row_count[row] = count_q;
    assign row_eop[row] = eop_q;
    assign row_bytes[row] = bytes_q;
    assign row_psn[row] = row_psn_q;
    assign row_marker[row] = marker_q;
    assign row_epoch[row] = epoch_q;
    assign row_next[row] = next_q;
  end

  // Read a row for replay
  assign meta_next = row_next[meta_cell];
  assign meta_count = row_count[meta_cell];
  assign meta_eop = row_eop[meta_cell];
  assign meta_bytes = row_bytes[meta_cell];
  assign meta_psn = row_psn[meta_cell];
  assign meta_marker = row_marker[meta_cell];
  assign meta_epoch = row_epoch[meta_cell];

endmodule
