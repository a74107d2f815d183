// Core registers and counters

module pfe_reg_block
  import pfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        handshake_run,
  input  logic                        handshake_reset,

  // handshake with the register port
  input  logic                        request_toggle,
  input  logic                        request_write,
  input  logic [5:0]                  request_address,
  input  logic [31:0]                 request_write_data,
  output logic                        acknowledge_toggle,
  output logic [31:0]                 read_data,

  // ring registers
  output logic [63:0]                 ring_base,
  output logic [4:0]                  ring_size,
  output logic                        credit_write,
  output logic [CREDIT_BITS-1:0]      credit_add,
  input  logic [CREDIT_BITS-1:0]      credits,
  input  logic [31:0]                 producer,

  // status levels
  input  logic [FREE_COUNT_BITS-1:0]  free_entries,
  input  logic [7:0]                  free_cells,
  input  logic [QUEUE_COUNT_BITS-1:0] queued_descriptors,

  // events
  input  logic                        fault_event,
  input  logic                        coalesced_event,
  input  logic                        stale_ack_event,
  input  logic                        join_skipped_event,
  input  logic                        resumed_event,
  input  logic                        replayed_event,
  input  logic                        axi_error_event,
  input  logic                        stray_marker_event,
  input  logic                        stray_marker_second_event
);

  localparam int COUNTERS = 8;

  // handshake
  logic        request_sync;
  logic        request_seen;
  logic        perform_pending;
  logic        perform;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;

  // registers
  logic [63:5] ring_base_q;
  logic [4:0]  ring_size_q;
  logic [COUNTERS-1:0]        counter_event;
  logic [COUNTERS-1:0]        pending_event;
  logic                       pending_second_stray;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [2:0]                 counter_select;
  logic [31:0]                counter_value;

  // Bring the request toggle into the core clock
  pfe_sync u_request_sync (
    .clk      (clk),
    .reset    (handshake_reset),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // Detect a request and perform it in the next cycle
  // Detection and the access itself wait while the core is in reset, so an access in flight
  // is performed once the core runs again rather than answered unperformed. They take the core
  // reset from a synchronizer of their own, because its asynchronous assertion would reach these
  // registers at different times and could perform an access twice or never.
  // A register reset that reaches this half drops a pending access, so the access must not be
  // performed in the cycle the reset arrives either.
  assign perform = perform_pending & handshake_run & ~handshake_reset;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_seen <= 1'b0;
      perform_pending <= 1'b0;
      acknowledge_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      if (handshake_run & ~perform_pending & (request_sync != request_seen)) begin
        request_seen <= request_sync;
        perform_pending <= 1'b1;
      end
      if (perform) begin
        perform_pending <= 1'b0;
        acknowledge_q <= ~acknowledge_q;
        read_data_q <= request_write ? '0 : read_value;
      end
    end
  end

  assign acknowledge_toggle = acknowledge_q;
  assign read_data = read_data_q;

  // Write the ring registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_base_q <= '0;
      ring_size_q <= '0;
    end else if (perform & request_write) begin
      case (request_address)
        REG_RING_BASE_LO: ring_base_q[31:5] <= request_write_data[31:5];
        REG_RING_BASE_HI: ring_base_q[63:32] <= request_write_data;
        REG_RING_SIZE: ring_size_q <= request_write_data[4:0];
        default: ;
      endcase
    end
  end

  assign ring_base = {ring_base_q, 5'd0};
  assign ring_size = ring_size_q;
  assign credit_write = perform & request_write & (request_address == REG_CREDIT);
  assign credit_add = request_write_data[CREDIT_BITS-1:0];

  // Count events
  assign counter_event = {stray_marker_event, axi_error_event, replayed_event, resumed_event,
                          join_skipped_event, stale_ack_event, coalesced_event, fault_event};

  // Events arrive late in the cycle from ports, so each is registered first and added at the
  // next edge. A read adds the pending event back, so it still returns the count of that cycle.
  // Two stray markers can meet in one cycle, one from R1 and one from replay.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_event <= '0;
      pending_second_stray <= 1'b0;
      counter <= '0;
    end else begin
      pending_event <= counter_event;
      pending_second_stray <= stray_marker_second_event;
      for (int index = 0; index < COUNTERS - 1; index++) begin
        counter[index] <= counter[index] + 32'(pending_event[index]);
      end
      counter[COUNTERS-1] <= counter[COUNTERS-1] + 32'(pending_event[COUNTERS-1]) + 32'(pending_second_stray);
    end
  end

  // Read a counter with its pending event
  assign counter_select = 3'(request_address - REG_FAULTS);
  assign counter_value = counter[counter_select] + 32'(pending_event[counter_select])
                       + 32'(pending_second_stray && counter_select == 3'(COUNTERS - 1));

  // Select the read value
  always_comb begin
    read_value = '0;
    case (request_address)
      REG_RING_BASE_LO: read_value = {ring_base_q[31:5], 5'd0};
      REG_RING_BASE_HI: read_value = ring_base_q[63:32];
      REG_RING_SIZE: read_value = {27'd0, ring_size_q};
      REG_CREDIT: read_value = {16'd0, credits};
      REG_PRODUCER: read_value = producer;
      REG_STATUS: read_value = {9'd0, queued_descriptors, free_cells, 2'd0, free_entries};
      REG_FAULTS, REG_COALESCED, REG_STALE_ACKS, REG_JOINS_SKIPPED,
      REG_RESUMED, REG_REPLAYED, REG_AXI_ERRORS, REG_STRAY_MARKERS: read_value = counter_value;
      default: read_value = '0;
    endcase
  end

endmodule
