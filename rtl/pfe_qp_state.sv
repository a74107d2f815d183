// QP-state memory, joins and walk reads

module pfe_qp_state
  import pfe_pkg::*;
#(
  parameter int FT_ENTRIES = 24,
  localparam int INDEX_BITS = entry_index_bits(FT_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset,

  // join from F2
  input  logic                  join_valid,
  input  logic [7:0]            join_slot,
  input  logic [INDEX_BITS-1:0] join_index,
  input  logic [7:0]            join_gen,
  input  logic [23:0]           join_psn,
  input  logic                  join_dir,
  input  logic [3:0]            join_epoch,

  // list head of the F3 entry, and its update
  input  logic [7:0]            join_head_slot,
  input  logic                  join_head_valid,
  output logic                  link_valid,
  output logic [7:0]            link_slot,

  // slot flags
  output logic [7:0]            query_slot,
  input  logic                  query_listed,
  input  logic [3:0]            query_epoch,
  output logic                  resume_valid,
  output logic [7:0]            resume_slot,
  input  logic [3:0]            resume_epoch,

  // walk reads
  input  logic                  walk_read,
  input  logic [7:0]            walk_slot,
  output logic                  walk_granted,
  output logic [7:0]            walk_next,
  output logic                  walk_next_valid,
  output logic                  walk_dir,
  output logic [23:0]           walk_psn,
  output logic [INDEX_FIELD_BITS-1:0] walk_index,
  output logic [7:0]            walk_gen,
  output logic [3:0]            walk_epoch,

  // events
  output logic                  join_skipped_event
);

  // F3 register
  logic                  f3_valid;
  logic [7:0]            f3_slot;
  logic [INDEX_BITS-1:0] f3_index;
  logic [7:0]            f3_gen;
  logic [23:0]           f3_psn;
  logic                  f3_dir;
  logic [3:0]            f3_epoch;
  logic                  f3_late;

  qp_word_t    join_word;
  qp_word_t    read_word;

  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;
  logic        walk_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_slot <= join_slot;
    f3_index <= join_index;
    f3_gen <= join_gen;
    f3_psn <= join_psn;
    f3_dir <= join_dir;
    f3_epoch <= join_epoch;
  end

  // Link unless the slot is already listed or the record is late
  // A record whose epoch is behind the slot's belongs to a diversion that an earlier walk read has
  // already resumed, so linking it would resume the slot a second time for the same packets.
  assign query_slot = f3_slot;
  assign f3_late = f3_epoch != query_epoch;
  assign link_valid = f3_valid & ~query_listed & ~f3_late;
  assign link_slot = f3_slot;
  assign join_skipped_event = f3_valid & (query_listed | f3_late);

  // Put the slot in front of the entry's list
  always_comb begin
    join_word = '0;
    join_word.index = INDEX_FIELD_BITS'(f3_index);
    join_word.gen = f3_gen;
    join_word.next = join_head_slot;
    join_word.next_valid = join_head_valid;
    join_word.dir = f3_dir;
    join_word.psn = f3_psn;
  end

  // Joins take the port first
  assign walk_granted = walk_read & ~link_valid;
  assign resume_valid = walk_granted;
  assign resume_slot = walk_slot;

  assign ram_enable = link_valid | walk_granted;
  assign ram_address = link_valid ? f3_slot : walk_slot;

  pfe_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (link_valid),
    .address    (ram_address),
    .write_data (join_word),
    .read_data  (ram_read_data)
  );

  // Register the read word in the cycle after the walk's read
  // The macro's output is valid only in that cycle: a join's write returns the old word and an
  // idle cycle leaves it undefined, while the word must hold until the request is loaded.
  assign read_word = qp_word_t'(ram_read_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_read_q <= 1'b0;
    end else begin
      walk_read_q <= walk_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read_q) begin
      walk_next <= read_word.next;
      walk_next_valid <= read_word.next_valid;
      walk_dir <= read_word.dir;
      walk_psn <= read_word.psn;
      walk_index <= read_word.index;
      walk_gen <= read_word.gen;
    end
  end

  // Keep the slot's new epoch from its read
  always_ff @(posedge clk) begin
    if (walk_granted) begin
      walk_epoch <= resume_epoch;
    end
  end

endmodule
