// Fault table and intake pipeline

module pfe_fault_table
  import pfe_pkg::*;
#(
  parameter int FT_ENTRIES = 24,
  localparam int INDEX_BITS = entry_index_bits(FT_ENTRIES)
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           run,
  input  logic                           scan_en,

  // fault records
  input  logic                           flt_valid,
  output logic                           flt_ready,
  input  logic [191:0]                   flt_data,
  input  logic [QUEUE_COUNT_BITS-1:0]    queued_descriptors,

  // descriptor write, F2
  output logic                           desc_write,
  output logic [255:0]                   desc_data,

  // join, F2
  output logic                           join_valid,
  output logic [7:0]                     join_slot,
  output logic [INDEX_BITS-1:0]          join_index,
  output logic [7:0]                     join_gen,
  output logic [23:0]                    join_psn,
  output logic                           join_dir,
  output logic [3:0]                     join_epoch,

  // list head of the entry joined in F3
  output logic [7:0]                     join_head_slot,
  output logic                           join_head_valid,
  input  logic                           link_valid,
  input  logic [7:0]                     link_slot,

  // entry state for the doorbell check and the walk
  output logic [FT_ENTRIES-1:0]          entry_open,
  output logic [FT_ENTRIES-1:0]          entry_closed,
  output logic [FT_ENTRIES-1:0][7:0]     entry_gen,
  output logic [FT_ENTRIES-1:0][7:0]     head_slot,
  output logic [FT_ENTRIES-1:0]          head_valid,
  output logic [FT_ENTRIES-1:0]          join_busy,
  input  logic [FT_ENTRIES-1:0]          close_mask,
  input  logic [FT_ENTRIES-1:0]          release_mask,

  // events and status
  output logic                           fault_event,
  output logic                           coalesced_event,
  output logic [FREE_COUNT_BITS-1:0]     free_entries
);

  // entry rows
  logic [FT_ENTRIES-1:0]               entry_valid;
  logic [FT_ENTRIES-1:0]               entry_open_q;
  logic [FT_ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [FT_ENTRIES-1:0][7:0]          entry_gen_q;
  logic [FT_ENTRIES-1:0][7:0]          head_slot_q;
  logic [FT_ENTRIES-1:0]               head_valid_q;
  logic [FREE_COUNT_BITS-1:0]          free_count;
  logic [FREE_COUNT_BITS-1:0]          free_now;
  logic                                release_pending;

  // allocation candidate
  logic                  candidate_valid;
  logic [INDEX_BITS-1:0] candidate_index;
  logic [FT_ENTRIES-1:0] candidate_mask;
  logic                  search_found;
  logic [INDEX_BITS-1:0] search_index;

  // gated clocks of the tag rows
  logic [FT_ENTRIES-1:0] row_write;
  logic [FT_ENTRIES-1:0] row_clock;

  // F0 register
  logic          f0_valid;
  fault_record_t record_in;
  fault_fields_t f0_fields;
  logic [3:0]    f0_epoch;
  logic [TAG_BITS-1:0] f0_tag;

  // F1 compare
  logic [FT_ENTRIES-1:0] hit_vector;
  logic                  hit;
  logic                  allocate;

  // F2 and F3 registers
  logic                  f2_valid;
  logic                  f2_hit;
  fault_fields_t         f2_fields;
  logic [3:0]            f2_epoch;
  logic [FT_ENTRIES-1:0] f2_mask;
  logic [FT_ENTRIES-1:0] f3_mask;
  logic [INDEX_BITS-1:0] f2_index;
  logic [7:0]            f2_gen;
  descriptor_t           descriptor;

  logic take;

  // Take a record only with two free entries and room for its descriptor
  assign flt_ready = run & (free_now >= FREE_COUNT_BITS'(2))
                   & (queued_descriptors <= QUEUE_COUNT_BITS'(QUEUE_INTAKE_LIMIT));
  assign take = flt_valid & flt_ready;

  // F0 register
  always_ff @(posedge clk) begin
    if (reset) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= take;
    end
  end

  assign record_in = fault_record_t'(flt_data);

  always_ff @(posedge clk) begin
    f0_fields <= fault_fields_t'(flt_data[$bits(fault_fields_t)-1:0]);
    f0_epoch <= record_in.epoch;
  end

  assign f0_tag = page_tag(f0_fields.mkey[31:8], f0_fields.va[51:12]);

  // F1 compare with every open entry
  always_comb begin
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      hit_vector[entry] = f0_valid & entry_open_q[entry] & (entry_tag[entry] == f0_tag);
    end
  end

  assign hit = |hit_vector;
  assign allocate = f0_valid & ~hit;
  assign fault_event = allocate;
  assign coalesced_event = hit;

  // Decode the candidate
  always_comb begin
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      candidate_mask[entry] = candidate_valid & (candidate_index == INDEX_BITS'(entry));
    end
  end

  // Search the free entries after the candidate
  pfe_round_robin #(.WIDTH(FT_ENTRIES)) u_candidate (
    .request          (~entry_valid),
    .position         (candidate_index),
    .include_position (~candidate_valid),
    .found            (search_found),
    .index            (search_index)
  );

  // Move the candidate after an allocation or when there is none
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b1;
      candidate_index <= '0;
    end else if (allocate | ~candidate_valid) begin
      candidate_valid <= search_found;

      // Keep the old position when nothing is free, so that the next search starts after it
      if (search_found) begin
        candidate_index <= search_index;
      end
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_open_q <= '0;
      head_valid_q <= '0;
    end else begin
      for (int entry = 0; entry < FT_ENTRIES; entry++) begin
        if (allocate & candidate_mask[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_open_q[entry] <= 1'b1;
          head_valid_q[entry] <= 1'b0;
        end else begin
          if (close_mask[entry]) begin
            entry_open_q[entry] <= 1'b0;
          end
          if (release_mask[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (link_valid & f3_mask[entry]) begin
            head_valid_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Write tag rows on allocation
  // The generations sit outside the gated rows, because they must clear in reset and the reset
  // must not reach a clock gate's enable.
  assign row_write = allocate ? candidate_mask : '0;

  for (genvar entry = 0; entry < FT_ENTRIES; entry++) begin : g_row
    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[entry])
    );

    logic [TAG_BITS-1:0] tag_row;
    logic [7:0]          gen_row;

    always_ff @(posedge row_clock[entry]) begin
      tag_row <= f0_tag;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        gen_row <= '0;
      end else if (row_write[entry]) begin
        gen_row <= gen_row + 8'd1;
      end
    end

    assign entry_tag[entry] = tag_row;
    assign entry_gen_q[entry] = gen_row;
  end

  // Write list heads
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      if (link_valid & f3_mask[entry]) begin
        head_slot_q[entry] <= link_slot;
      end
    end
  end

  // Count free entries
  // A release depends on the ready inputs of the request links, so it is registered and
  // counted at the next edge. The count in use adds it back, which keeps it exact.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
      free_count <= FREE_COUNT_BITS'(FT_ENTRIES);
    end else begin
      release_pending <= |release_mask;
      free_count <= free_count - FREE_COUNT_BITS'(allocate) + FREE_COUNT_BITS'(release_pending);
    end
  end

  assign free_now = free_count + FREE_COUNT_BITS'(release_pending);
  assign free_entries = free_now;

  // F2 register
  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
      f2_hit <= 1'b0;
      f2_mask <= '0;
      f3_mask <= '0;
    end else begin
      f2_valid <= f0_valid;
      f2_hit <= hit;
      f2_mask <= hit_vector | (allocate ? candidate_mask : '0);
      f3_mask <= f2_mask;
    end
  end

  always_ff @(posedge clk) begin
    f2_fields <= f0_fields;
    f2_epoch <= f0_epoch;
  end

  // Encode the F2 entry and read its generation
  always_comb begin
    f2_index = '0;
    f2_gen = '0;
    join_head_slot = '0;
    join_head_valid = 1'b0;
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      if (f2_mask[entry]) begin
        f2_index = f2_index | INDEX_BITS'(entry);
        f2_gen = f2_gen | entry_gen_q[entry];
      end
      if (f3_mask[entry]) begin
        join_head_slot = join_head_slot | head_slot_q[entry];
        join_head_valid = join_head_valid | head_valid_q[entry];
      end
    end
  end

  // Build the descriptor of a miss
  always_comb begin
    descriptor = '0;
    descriptor.valid = 1'b1;
    descriptor.gen = f2_gen;
    descriptor.index = INDEX_FIELD_BITS'(f2_index);
    descriptor.fields = f2_fields;
  end

  assign desc_write = f2_valid & ~f2_hit;
  assign desc_data = descriptor;

  // Send the join
  assign join_valid = f2_valid;
  assign join_slot = f2_fields.slot;
  assign join_index = f2_index;
  assign join_gen = f2_gen;
  assign join_psn = f2_fields.psn;
  assign join_dir = f2_fields.dir;
  assign join_epoch = f2_epoch;

  // Entry state
  assign entry_open = entry_open_q;
  assign entry_closed = entry_valid & ~entry_open_q;
  assign entry_gen = entry_gen_q;
  assign head_slot = head_slot_q;
  assign head_valid = head_valid_q;
  assign join_busy = f2_mask | f3_mask;

endmodule
