// Descriptor queue and event writer

module pfe_desc_queue
  import pfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        run,

  // descriptor write, F2
  input  logic                        desc_write,
  input  logic [255:0]                desc_data,

  // event-ring writes
  output logic                        axi_awvalid,
  input  logic                        axi_awready,
  output logic [63:0]                 axi_awaddr,
  output logic [7:0]                  axi_awlen,
  output logic [2:0]                  axi_awsize,
  output logic [1:0]                  axi_awburst,
  output logic                        axi_wvalid,
  input  logic                        axi_wready,
  output logic [255:0]                axi_wdata,
  output logic [31:0]                 axi_wstrb,
  output logic                        axi_wlast,
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  input  logic [1:0]                  axi_bresp,

  // ring registers
  input  logic [63:0]                 ring_base,
  input  logic [4:0]                  ring_size,
  input  logic                        credit_write,
  input  logic [CREDIT_BITS-1:0]      credit_add,

  // status and events
  output logic [CREDIT_BITS-1:0]      credits,
  output logic [31:0]                 producer,
  output logic [QUEUE_COUNT_BITS-1:0] queued_descriptors,
  output logic                        axi_error_event
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_FETCH,
    WRITER_SEND,
    WRITER_RESPONSE
  } writer_state_t;

  // queue pointers
  logic [QUEUE_POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_COUNT_BITS-1:0]   count;

  // writer
  writer_state_t        writer_state;
  logic                 fetch;
  logic                 fetch_q;
  logic                 retry;
  logic                 address_pending;
  logic                 data_pending;
  logic                 address_done;
  logic                 data_done;
  logic                 bready_q;
  logic                 response;
  logic [63:5]          address_q;
  descriptor_t          read_descriptor;
  logic [7:0]           data_gen;
  logic [INDEX_FIELD_BITS-1:0] data_index;
  fault_fields_t        data_fields;
  descriptor_t          write_descriptor;
  logic [CREDIT_BITS-1:0] credits_q;
  logic [31:0]          producer_q;
  logic                 response_q;
  logic [31:0]          producer_now;
  logic [15:0]          ring_mask;
  logic [63:5]          ring_address;
  logic [CREDIT_BITS:0] credit_sum;

  logic         ram_enable;
  logic [QUEUE_POINTER_BITS-1:0] ram_address;
  logic [255:0] ram_read_data;

  // Read the oldest descriptor when F2 leaves the port free
  assign fetch = (writer_state == WRITER_IDLE) & (count != '0) & (credits_q != '0) & ~desc_write;

  assign ram_enable = desc_write | fetch;
  assign ram_address = desc_write ? write_pointer : read_pointer;

  pfe_sram_64x256 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (desc_write),
    .address    (ram_address),
    .write_data (desc_data),
    .read_data  (ram_read_data)
  );

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (desc_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + QUEUE_COUNT_BITS'(desc_write) - QUEUE_COUNT_BITS'(fetch);
    end
  end

  assign queued_descriptors = count;

  // Place descriptor PRODUCER in the ring
  always_comb begin
    ring_mask = '0;
    for (int bit_index = 0; bit_index < RING_SIZE_MAX; bit_index++) begin
      ring_mask[bit_index] = (ring_size > 5'(bit_index));
    end
  end

  assign ring_address = ring_base[63:5] | {43'd0, producer_now[15:0] & ring_mask};

  // Step the writer
  assign address_done = axi_awvalid & axi_awready;
  assign data_done = axi_wvalid & axi_wready;
  assign response = axi_bvalid & axi_bready;
  assign retry = response & (axi_bresp != 2'b00);

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_state <= WRITER_IDLE;
      address_pending <= 1'b0;
      data_pending <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      case (writer_state)
        WRITER_IDLE: begin
          if (fetch) begin
            writer_state <= WRITER_FETCH;
          end
        end
        WRITER_FETCH: begin
          address_pending <= 1'b1;
          data_pending <= 1'b1;
          writer_state <= WRITER_SEND;
        end
        WRITER_SEND: begin
          if (address_done) begin
            address_pending <= 1'b0;
          end
          if (data_done) begin
            data_pending <= 1'b0;
          end
          if ((~address_pending | address_done) & (~data_pending | data_done)) begin
            bready_q <= 1'b1;
            writer_state <= WRITER_RESPONSE;
          end
        end
        // Send the same write again after an error response, so that no fault is lost
        WRITER_RESPONSE: begin
          if (retry) begin
            bready_q <= 1'b0;
            writer_state <= WRITER_FETCH;
          end else if (response) begin
            bready_q <= 1'b0;
            writer_state <= WRITER_IDLE;
          end
        end
        default: begin
          writer_state <= WRITER_IDLE;
        end
      endcase
    end
  end

  // Latch the address at the fetch
  always_ff @(posedge clk) begin
    if (fetch) begin
      address_q <= ring_address;
    end
  end

  // Register the descriptor fields in the cycle after the read
  // The macro's output is valid only in that cycle: a write returns the old word and an idle
  // cycle leaves it undefined. The fields then hold through every retry.
  assign read_descriptor = descriptor_t'(ram_read_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      data_gen <= read_descriptor.gen;
      data_index <= read_descriptor.index;
      data_fields <= read_descriptor.fields;
    end
  end

  always_comb begin
    write_descriptor = '0;
    write_descriptor.valid = 1'b1;
    write_descriptor.gen = data_gen;
    write_descriptor.index = data_index;
    write_descriptor.fields = data_fields;
  end

  // Count OKAY responses
  // The response comes late from the port, so it is registered and added at the next edge.
  // The count seen in a cycle includes it, because the writer may fetch in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_q <= 1'b0;
      producer_q <= '0;
    end else begin
      response_q <= response & ~retry;
      producer_q <= producer_q + 32'(response_q);
    end
  end

  assign producer_now = producer_q + 32'(response_q);
  assign axi_error_event = retry;
  assign producer = producer_now;

  // Take a credit at the fetch and add returned credits, saturating
  assign credit_sum = {1'b0, credits_q} - (CREDIT_BITS+1)'(fetch)
                    + (credit_write ? {1'b0, credit_add} : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= '0;
    end else if (credit_sum[CREDIT_BITS]) begin
      credits_q <= '1;
    end else begin
      credits_q <= credit_sum[CREDIT_BITS-1:0];
    end
  end

  assign credits = credits_q;

  // AXI outputs
  assign axi_awvalid = address_pending & run;
  assign axi_awaddr = {address_q, 5'd0} & {64{axi_awvalid}};
  assign axi_awlen = 8'd0;
  assign axi_awsize = axi_awvalid ? 3'd5 : 3'd0;
  assign axi_awburst = axi_awvalid ? 2'b01 : 2'b00;
  assign axi_wvalid = data_pending & run;
  assign axi_wdata = write_descriptor & {256{axi_wvalid}};
  assign axi_wstrb = {32{axi_wvalid}};
  assign axi_wlast = axi_wvalid;
  assign axi_bready = bready_q & run;

endmodule
