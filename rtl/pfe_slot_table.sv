// Slot flags and packet lists

module pfe_slot_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // joins and the resume walk
  input  logic         link_valid,
  input  logic [7:0]   link_slot,
  input  logic         resume_valid,
  input  logic [7:0]   resume_slot,
  output logic [3:0]   resume_epoch,
  input  logic [7:0]   query_slot,
  output logic         query_listed,
  output logic [3:0]   query_epoch,

  // packets and markers from rx intake
  input  logic         packet_valid,
  input  logic [7:0]   packet_slot,
  input  logic [6:0]   packet_first,
  input  logic [6:0]   packet_last,
  output logic         packet_append,
  output logic [6:0]   packet_tail,
  input  logic         marker_valid,
  output logic         marker_stray,

  // replay
  output logic [255:0] eligible,
  input  logic [7:0]   lookup_slot,
  output logic         lookup_eligible,
  output logic [6:0]   lookup_head,
  input  logic         remove_valid,
  input  logic [7:0]   remove_slot,
  input  logic [6:0]   remove_cell,
  input  logic [6:0]   remove_next,
  input  logic         remove_marker,
  input  logic [3:0]   remove_epoch,

  output logic         stray_marker_event,
  output logic         stray_marker_second_event
);

  localparam int SLOTS = 256;

  logic [SLOTS-1:0] listed_q;
  logic [SLOTS-1:0] resumed_q;
  logic [SLOTS-1:0][3:0] epoch_q;
  logic [SLOTS-1:0] filled_q;
  logic [SLOTS-1:0] occupied;
  logic [6:0]       head [SLOTS];
  logic [6:0]       tail [SLOTS];
  logic             link;
  logic             remove_empties;
  logic             epoch_match;
  logic             hold_end;
  logic             replay_stray;

  // Look up the rows named by each requester
  assign query_listed = listed_q[query_slot];
  assign query_epoch = epoch_q[query_slot];
  assign resume_epoch = epoch_q[resume_slot] + 4'd1;
  assign packet_append = filled_q[packet_slot];
  assign packet_tail = tail[packet_slot];
  assign lookup_eligible = eligible[lookup_slot];
  assign lookup_head = head[lookup_slot];
  assign eligible = resumed_q & filled_q;

  // Free a marker's cell if its slot is free, else link it like a packet
  assign occupied = listed_q | resumed_q | filled_q;
  assign marker_stray = packet_valid && marker_valid && !occupied[packet_slot];
  assign link = packet_valid && !marker_stray;

  // Check whether replay takes the list's last element
  assign remove_empties = tail[remove_slot] == remove_cell;

  // End the hold at a marker of the slot's epoch
  assign epoch_match = remove_epoch == epoch_q[remove_slot];
  assign hold_end = remove_valid && remove_marker && epoch_match;
  assign replay_stray = remove_valid && remove_marker && !epoch_match;

  // Update the flags of every slot
  always_ff @(posedge clk) begin
    if (reset) begin
      listed_q <= '0;
      resumed_q <= '0;
      epoch_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (link_valid && link_slot == 8'(slot)) begin
          listed_q[slot] <= 1'b1;
          resumed_q[slot] <= 1'b0;
        end else if (resume_valid && resume_slot == 8'(slot)) begin
          listed_q[slot] <= 1'b0;
          resumed_q[slot] <= 1'b1;
        end else if (hold_end && remove_slot == 8'(slot)) begin
          resumed_q[slot] <= 1'b0;
        end
        if (resume_valid && resume_slot == 8'(slot)) begin
          epoch_q[slot] <= resume_epoch;
        end
      end
    end
  end

  // Update the list state of every slot
  always_ff @(posedge clk) begin
    if (reset) begin
      filled_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (link && packet_slot == 8'(slot)) begin
          filled_q[slot] <= 1'b1;
        end else if (remove_valid && remove_slot == 8'(slot) && remove_empties) begin
          filled_q[slot] <= 1'b0;
        end
      end
    end
  end

  // Keep head and tail cells behind one clock gate each
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       packet_hit;
    logic       remove_hit;
    logic       new_head;
    logic       head_clock;
    logic       tail_clock;
    logic [6:0] head_q;
    logic [6:0] tail_q;

    assign packet_hit = link && packet_slot == 8'(slot);
    assign remove_hit = remove_valid && remove_slot == 8'(slot);

    // An element linked as replay empties the list becomes its head.
    assign new_head = packet_hit && (!filled_q[slot] || (remove_hit && remove_empties));

    pfe_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (new_head || (remove_hit && !remove_empties)),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    pfe_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (packet_hit),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_q <= new_head ? packet_first : remove_next;
    end

    always_ff @(posedge tail_clock) begin
      tail_q <= packet_last;
    end

    assign head[slot] = head_q;
    assign tail[slot] = tail_q;
  end

  // Count stray markers
  assign stray_marker_event = marker_stray | replay_stray;
  assign stray_marker_second_event = marker_stray & replay_stray;

endmodule
