// Replay engine

module pfe_replay (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,

  // slot choice
  input  logic [255:0] eligible,
  output logic [7:0]   lookup_slot,
  input  logic         lookup_eligible,
  input  logic [6:0]   lookup_head,

  // packet removal
  output logic         remove_valid,
  output logic [7:0]   remove_slot,
  output logic [6:0]   remove_cell,
  output logic [6:0]   remove_next,
  output logic         remove_marker,
  output logic [3:0]   remove_epoch,

  // cell metadata
  output logic [6:0]   meta_cell,
  input  logic [6:0]   meta_next,
  input  logic [2:0]   meta_count,
  input  logic         meta_eop,
  input  logic [4:0]   meta_bytes,
  input  logic [23:0]  meta_psn,
  input  logic         meta_marker,
  input  logic [3:0]   meta_epoch,

  // cell release
  output logic         free_valid,
  output logic [6:0]   free_cell,

  // hold buffer
  input  logic         write_valid,
  input  logic [1:0]   write_pair,
  output logic         read_valid,
  output logic [1:0]   read_pair,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,

  // replay stream
  output logic         rpl_req,
  input  logic         rpl_gnt,
  output logic         rpl_tvalid,
  input  logic         rpl_tready,
  output logic [255:0] rpl_tdata,
  output logic [31:0]  rpl_tkeep,
  output logic         rpl_tlast,
  output logic [31:0]  rpl_tuser,

  output logic         replayed_event
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FIRST,
    ENGINE_WAIT,
    ENGINE_STREAM
  } engine_state_t;

  // slot choice
  logic         choice_found;
  logic [7:0]   choice_index;
  logic         choice_valid_q;
  logic [7:0]   choice_slot_q;
  logic [15:0]  after_group_q;
  logic [15:0]  served_group_q;
  logic [15:0]  after_member_q;
  logic [255:0] after_served;
  logic [255:0] after_request;
  logic         after_found;
  logic [7:0]   after_index;
  logic         wrap_found;
  logic [7:0]   wrap_index;

  // engine
  engine_state_t state_q;
  logic [7:0]   slot_q;
  logic [6:0]   cell_q;
  logic [2:0]   beat_q;
  logic [23:0]  psn_q;
  logic         more_q;
  logic         take;
  logic         marker_step;
  logic         pair_free;
  logic         space;
  logic         last_in_cell;
  logic         last_read;

  // reads in flight
  logic         inflight_q;
  logic         inflight_first_q;
  logic         inflight_last_q;
  logic [4:0]   inflight_bytes_q;

  // holding register
  logic         hold_full_q;
  logic [255:0] hold_data_q;
  logic         hold_last_q;
  logic [4:0]   hold_bytes_q;

  // grant
  logic         rpl_req_q;
  logic         grant;
  logic         granted_q;

  // output FIFO, entry 0 drives the port
  logic [1:0]   count_q;
  logic [255:0] entry_data_q [3];
  logic         entry_last_q [3];
  logic [4:0]   entry_bytes_q [3];
  logic         entry_first_q [3];
  logic [7:0]   out_slot_q;
  logic [23:0]  out_psn_q;
  logic         push_hold;
  logic         push_read;
  logic         push;
  logic         pop;
  logic [1:0]   push_position;

  // Keep the slot served last as thermometers over its group of 16 and its place in the group.
  // The search mask then comes straight from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_group_q <= '0;
      served_group_q <= 16'h8000;
      after_member_q <= '0;
    end else if (take) begin
      for (int index = 0; index < 16; index++) begin
        after_group_q[index] <= 4'(index) > choice_slot_q[7:4];
        served_group_q[index] <= 4'(index) == choice_slot_q[7:4];
        after_member_q[index] <= 4'(index) > choice_slot_q[3:0];
      end
    end
  end

  // Mask the slots after the one last served
  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      after_served[slot] = after_group_q[slot/16] || (served_group_q[slot/16] && after_member_q[slot%16]);
    end
  end

  assign after_request = eligible & after_served;

  pfe_first_set #(.WIDTH(256)) u_after_choice (
    .request (after_request),
    .found   (after_found),
    .index   (after_index)
  );

  // With nothing eligible after it, the lowest eligible slot comes next after the wrap.
  pfe_first_set #(.WIDTH(256)) u_wrap_choice (
    .request (eligible),
    .found   (wrap_found),
    .index   (wrap_index)
  );

  assign choice_found = after_found || wrap_found;
  assign choice_index = after_found ? after_index : wrap_index;

  // Register the round-robin choice
  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= choice_found;
    end
  end

  always_ff @(posedge clk) begin
    choice_slot_q <= choice_index;
  end

  // Take the choice if the slot is still eligible
  assign lookup_slot = choice_slot_q;
  assign take = state_q == ENGINE_IDLE && choice_valid_q && lookup_eligible;

  // Address the next beat, pair (cell + beat) mod 4
  assign meta_cell = cell_q;
  assign read_pair = cell_q[1:0] + beat_q[1:0];
  assign read_address = {cell_q, beat_q[2]};

  // Spend the cycle after the take on a marker at the head, reading nothing
  assign marker_step = state_q == ENGINE_FIRST && meta_marker;

  // Read when no write takes the pair and the FIFO has room
  assign pair_free = !(write_valid && write_pair == read_pair);
  assign space = {1'b0, count_q} + {2'b00, inflight_q} < 3'd3;
  assign read_valid = pair_free && ((state_q == ENGINE_FIRST && !meta_marker) || (state_q == ENGINE_STREAM && space));

  // Free each cell at its last read, and drop the packet at its own last read
  assign last_in_cell = beat_q == meta_count;
  assign last_read = last_in_cell && meta_eop;
  assign free_valid = (read_valid && last_in_cell) || marker_step;
  assign free_cell = cell_q;
  assign remove_valid = (read_valid && last_read) || marker_step;
  assign remove_slot = slot_q;
  assign remove_cell = cell_q;
  assign remove_next = meta_next;
  assign remove_marker = marker_step;
  assign remove_epoch = meta_epoch;

  // Step the engine
  assign grant = rpl_req && rpl_gnt;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= ENGINE_IDLE;
    end else begin
      case (state_q)
        ENGINE_IDLE: begin
          if (take) begin
            state_q <= ENGINE_FIRST;
          end
        end
        ENGINE_FIRST: begin
          if (marker_step) begin
            state_q <= ENGINE_IDLE;
          end else if (read_valid) begin
            state_q <= ENGINE_WAIT;
          end
        end
        // A packet of one beat has no reads left after its grant.
        ENGINE_WAIT: begin
          if (grant) begin
            state_q <= more_q ? ENGINE_STREAM : ENGINE_IDLE;
          end
        end
        default: begin
          if (read_valid && last_read) begin
            state_q <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot_q <= choice_slot_q;
      cell_q <= lookup_head;
      beat_q <= '0;
    end else if (read_valid) begin
      if (last_in_cell) begin
        cell_q <= meta_next;
        beat_q <= '0;
      end else begin
        beat_q <= beat_q + 3'd1;
      end
    end
    if (state_q == ENGINE_FIRST) begin
      psn_q <= meta_psn;
      more_q <= !last_read;
    end
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    inflight_first_q <= state_q == ENGINE_FIRST;
    inflight_last_q <= last_read;
    inflight_bytes_q <= meta_bytes;
  end

  // Load the first beat into the holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_full_q <= 1'b0;
    end else if (inflight_q && inflight_first_q) begin
      hold_full_q <= 1'b1;
    end else if (granted_q) begin
      hold_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inflight_q && inflight_first_q) begin
      hold_data_q <= read_data;
      hold_last_q <= inflight_last_q;
      hold_bytes_q <= inflight_bytes_q;
    end
  end

  // Request once the previous packet has left the FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      rpl_req_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      granted_q <= grant;
      if (grant) begin
        rpl_req_q <= 1'b0;
      end else if (state_q == ENGINE_WAIT && hold_full_q && count_q == 2'd0) begin
        rpl_req_q <= 1'b1;
      end
    end
  end

  assign rpl_req = rpl_req_q && run;

  // Fill the FIFO from the holding register after a grant, else from the memory
  assign push_hold = granted_q;
  assign push_read = inflight_q && !inflight_first_q;
  assign push = push_hold || push_read;
  assign pop = rpl_tvalid && rpl_tready;
  assign push_position = count_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  // Put the memory data nearest the entry registers, since it arrives last
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push_read && push_position == 2'(entry)) begin
        entry_data_q[entry] <= read_data;
        entry_last_q[entry] <= inflight_last_q;
        entry_bytes_q[entry] <= inflight_bytes_q;
        entry_first_q[entry] <= 1'b0;
      end else if (push_hold && push_position == 2'(entry)) begin
        entry_data_q[entry] <= hold_data_q;
        entry_last_q[entry] <= hold_last_q;
        entry_bytes_q[entry] <= hold_bytes_q;
        entry_first_q[entry] <= 1'b1;
      end else if (pop && entry != 2) begin
        entry_data_q[entry] <= entry_data_q[(entry+1)%3];
        entry_last_q[entry] <= entry_last_q[(entry+1)%3];
        entry_bytes_q[entry] <= entry_bytes_q[(entry+1)%3];
        entry_first_q[entry] <= entry_first_q[(entry+1)%3];
      end
    end
  end

  // Keep the slot and PSN of the packet in the FIFO
  always_ff @(posedge clk) begin
    if (push_hold) begin
      out_slot_q <= slot_q;
      out_psn_q <= psn_q;
    end
  end

  // Drive the port from the FIFO head
  assign rpl_tvalid = run && count_q != 2'd0;
  assign rpl_tdata = entry_data_q[0] & {256{rpl_tvalid}};
  assign rpl_tlast = rpl_tvalid && entry_last_q[0];
  assign rpl_tuser = rpl_tvalid ? {entry_first_q[0] ? out_psn_q : 24'd0, out_slot_q} : 32'd0;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      rpl_tkeep[byte_index] = rpl_tvalid && (!entry_last_q[0] || 5'(byte_index) <= entry_bytes_q[0]);
    end
  end

  assign replayed_event = pop && entry_last_q[0];

endmodule
