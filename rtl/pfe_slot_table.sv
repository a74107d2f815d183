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
  input  logic [7:0]   query_slot,
  output logic         query_listed,

  // packets and markers from rx intake
  input  logic         packet_valid,
  input  logic [7:0]   packet_slot,
  input  logic [6:0]   packet_first,
  input  logic [6:0]   packet_last,
  output logic         packet_append,
  output logic [6:0]   packet_tail,
  input  logic         marker_valid,
  input  logic [7:0]   marker_slot,

  // replay
  output logic [255:0] eligible,
  input  logic [7:0]   lookup_slot,
  output logic         lookup_eligible,
  output logic [6:0]   lookup_head,
  input  logic         remove_valid,
  input  logic [7:0]   remove_slot,
  input  logic [6:0]   remove_cell,
  input  logic [6:0]   remove_next,

  output logic         stray_marker_event
);

  localparam int SLOTS = 256;

  logic [SLOTS-1:0] listed_q;
  logic [SLOTS-1:0] resumed_q;
  logic [SLOTS-1:0] ended_q;
  logic [SLOTS-1:0] filled_q;
  logic [6:0]       head [SLOTS];
  logic [6:0]       tail [SLOTS];
  logic             remove_empties;

  // Look up the rows named by each requester
  assign query_listed = listed_q[query_slot];
  assign packet_append = filled_q[packet_slot];
  assign packet_tail = tail[packet_slot];
  assign lookup_eligible = eligible[lookup_slot];
  assign lookup_head = head[lookup_slot];
  assign eligible = resumed_q & filled_q;
  assign stray_marker_event = marker_valid && !resumed_q[marker_slot];

  // Check whether replay takes the list's last packet
  assign remove_empties = tail[remove_slot] == remove_cell;

  // Update the flags of every slot
  always_ff @(posedge clk) begin
    if (reset) begin
      listed_q <= '0;
      resumed_q <= '0;
      ended_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (link_valid && link_slot == 8'(slot)) begin
          listed_q[slot] <= 1'b1;
          resumed_q[slot] <= 1'b0;
          ended_q[slot] <= 1'b0;
        end else if (resume_valid && resume_slot == 8'(slot)) begin
          listed_q[slot] <= 1'b0;
          resumed_q[slot] <= 1'b1;
          ended_q[slot] <= 1'b0;
        end else if (resumed_q[slot] && ended_q[slot] && !filled_q[slot]) begin
          resumed_q[slot] <= 1'b0;
          ended_q[slot] <= 1'b0;
        end else if (marker_valid && marker_slot == 8'(slot) && resumed_q[slot]) begin
          ended_q[slot] <= 1'b1;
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
        if (packet_valid && packet_slot == 8'(slot)) begin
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

    assign packet_hit = packet_valid && packet_slot == 8'(slot);
    assign remove_hit = remove_valid && remove_slot == 8'(slot);

    // A packet linked as replay empties the list becomes its head.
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

endmodule
