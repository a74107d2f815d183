// Doorbell check, resume walk and request outputs

module pfe_resume
  import pfe_pkg::*;
#(
  parameter int FT_ENTRIES = 24,
  localparam int INDEX_BITS = entry_index_bits(FT_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       run,

  // doorbell
  input  logic                       db_valid,
  output logic                       db_ready,
  input  logic [63:0]                db_data,

  // entry state
  input  logic [FT_ENTRIES-1:0]      entry_open,
  input  logic [FT_ENTRIES-1:0]      entry_closed,
  input  logic [FT_ENTRIES-1:0][7:0] entry_gen,
  input  logic [FT_ENTRIES-1:0][7:0] head_slot,
  input  logic [FT_ENTRIES-1:0]      head_valid,
  input  logic [FT_ENTRIES-1:0]      join_busy,
  output logic [FT_ENTRIES-1:0]      close_mask,
  output logic [FT_ENTRIES-1:0]      release_mask,

  // walk reads
  output logic                       walk_read,
  output logic [7:0]                 walk_slot,
  input  logic                       walk_granted,
  input  logic [7:0]                 walk_next,
  input  logic                       walk_next_valid,
  input  logic                       walk_dir,
  input  logic [23:0]                walk_psn,
  input  logic [INDEX_FIELD_BITS-1:0] walk_index,
  input  logic [7:0]                 walk_gen,
  input  logic [3:0]                 walk_epoch,

  // transmit scheduler
  output logic                       sch_valid,
  input  logic                       sch_ready,
  output logic [63:0]                sch_data,

  // responder
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [63:0]                rsp_data,

  // events
  output logic                       stale_ack_event,
  output logic                       resumed_event
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_DATA,
    WALK_LOAD
  } walk_state_t;

  // doorbell register
  doorbell_t  doorbell_in;
  logic       doorbell_valid;
  logic [7:0] doorbell_index;
  logic [7:0] doorbell_gen_q;
  logic       doorbell_open;
  logic [7:0] doorbell_gen;
  logic [FT_ENTRIES-1:0] doorbell_mask;
  logic       close;

  // walk
  walk_state_t           walk_state;
  logic [FT_ENTRIES-1:0] walk_entry;
  logic [7:0]            walk_slot_q;
  logic                  any_closed;
  logic [INDEX_BITS-1:0] lowest_index;
  logic [FT_ENTRIES-1:0] lowest_closed;
  logic                  lowest_busy;
  logic                  lowest_head_valid;
  logic [7:0]            lowest_head_slot;
  logic                  start;
  logic                  load_schedule;
  logic                  load_response;
  logic                  load;
  logic                  list_done;
  resume_fields_t        request;

  // outputs
  logic            sch_valid_q;
  resume_fields_t  sch_fields;
  logic            rsp_valid_q;
  resume_fields_t  rsp_fields;
  resume_request_t sch_request;
  resume_request_t rsp_request;

  // Register the doorbell
  assign db_ready = run;

  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_valid <= 1'b0;
    end else begin
      doorbell_valid <= db_valid & run;
    end
  end

  assign doorbell_in = doorbell_t'(db_data);

  always_ff @(posedge clk) begin
    doorbell_index <= doorbell_in.index;
    doorbell_gen_q <= doorbell_in.gen;
  end

  // Check the named entry
  always_comb begin
    doorbell_open = 1'b0;
    doorbell_gen = '0;
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      doorbell_mask[entry] = (doorbell_index == 8'(entry));
      if (doorbell_mask[entry]) begin
        doorbell_open = entry_open[entry];
        doorbell_gen = entry_gen[entry];
      end
    end
  end

  assign close = doorbell_valid & doorbell_open & (doorbell_gen == doorbell_gen_q);
  assign close_mask = close ? doorbell_mask : '0;
  assign stale_ack_event = doorbell_valid & ~close;

  // Find the lowest closed entry
  pfe_first_set #(.WIDTH(FT_ENTRIES)) u_lowest (
    .request (entry_closed),
    .found   (any_closed),
    .index   (lowest_index)
  );

  always_comb begin
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      lowest_closed[entry] = any_closed & (lowest_index == INDEX_BITS'(entry));
    end
  end
  assign lowest_busy = |(lowest_closed & join_busy);
  assign lowest_head_valid = |(lowest_closed & head_valid);

  always_comb begin
    lowest_head_slot = '0;
    for (int entry = 0; entry < FT_ENTRIES; entry++) begin
      if (lowest_closed[entry]) begin
        lowest_head_slot = lowest_head_slot | head_slot[entry];
      end
    end
  end

  // Start a walk once no join for the entry is in flight
  assign start = (walk_state == WALK_IDLE) & any_closed & ~lowest_busy;

  // Load the request by direction
  assign load_schedule = (walk_state == WALK_LOAD) & ~walk_dir & (~sch_valid | sch_ready);
  assign load_response = (walk_state == WALK_LOAD) & walk_dir & (~rsp_valid | rsp_ready);
  assign load = load_schedule | load_response;
  assign list_done = load & ~walk_next_valid;
  assign resumed_event = load;

  // Release the entry when its list ends
  always_comb begin
    release_mask = '0;
    if (start & ~lowest_head_valid) begin
      release_mask = lowest_closed;
    end
    if (list_done) begin
      release_mask = walk_entry;
    end
  end

  // Step the walk
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (start & lowest_head_valid) begin
            walk_state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (walk_granted) begin
            walk_state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          walk_state <= WALK_LOAD;
        end
        WALK_LOAD: begin
          if (list_done) begin
            walk_state <= WALK_IDLE;
          end else if (load) begin
            walk_state <= WALK_READ;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_entry <= lowest_closed;
      walk_slot_q <= lowest_head_slot;
    end else if (load) begin
      walk_slot_q <= walk_next;
    end
  end

  assign walk_read = (walk_state == WALK_READ);
  assign walk_slot = walk_slot_q;

  // Build the request
  assign request.slot = walk_slot_q;
  assign request.psn = walk_psn;
  assign request.index = walk_index;
  assign request.gen = walk_gen;
  assign request.epoch = walk_epoch;

  // Scheduler output register
  always_ff @(posedge clk) begin
    if (reset) begin
      sch_valid_q <= 1'b0;
    end else if (load_schedule) begin
      sch_valid_q <= 1'b1;
    end else if (sch_ready) begin
      sch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_schedule) begin
      sch_fields <= request;
    end
  end

  // Responder output register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else if (load_response) begin
      rsp_valid_q <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_response) begin
      rsp_fields <= request;
    end
  end

  // Drive the links, data zero while not valid
  always_comb begin
    sch_request = '0;
    sch_request.slot = sch_fields.slot;
    sch_request.psn = sch_fields.psn;
    sch_request.index = sch_fields.index;
    sch_request.gen = sch_fields.gen;
    sch_request.epoch = sch_fields.epoch;
    rsp_request = '0;
    rsp_request.slot = rsp_fields.slot;
    rsp_request.psn = rsp_fields.psn;
    rsp_request.index = rsp_fields.index;
    rsp_request.gen = rsp_fields.gen;
    rsp_request.epoch = rsp_fields.epoch;
  end

  assign sch_valid = sch_valid_q & run;
  assign sch_data = sch_request & {64{sch_valid}};
  assign rsp_valid = rsp_valid_q & run;
  assign rsp_data = rsp_request & {64{rsp_valid}};

endmodule
