// Pollux-PFE shared formats

package pfe_pkg;

  // table size, FT_ENTRIES from 24 to 48
  localparam int INDEX_FIELD_BITS = 6;
  localparam int FREE_COUNT_BITS = 6;

  // index width for a table of the given size
  function automatic int entry_index_bits(input int entries);
    return $clog2(entries);
  endfunction

  // descriptor queue
  localparam int QUEUE_POINTER_BITS = 6;
  localparam int QUEUE_COUNT_BITS = 7;
  localparam int QUEUE_INTAKE_LIMIT = 61;

  // fault record, flt_data
  typedef struct packed {
    logic [34:0] reserved;
    logic [3:0]  epoch;
    logic        dir;
    logic [7:0]  slot;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [31:0] mkey;
    logic [63:0] va;
  } fault_record_t;

  // record fields kept past the port
  typedef struct packed {
    logic        dir;
    logic [7:0]  slot;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [31:0] mkey;
    logic [63:0] va;
  } fault_fields_t;

  localparam int TAG_BITS = 64;

  // page tag is mkey[31:8] and va[51:12]
  function automatic logic [TAG_BITS-1:0] page_tag(input logic [31:8] mkey, input logic [51:12] va);
    return {mkey, va};
  endfunction

  // event-ring descriptor, axi_wdata
  typedef struct packed {
    logic        valid;
    logic [78:0] zero_top;
    logic [7:0]  gen;
    logic [1:0]  zero_gen;
    logic [INDEX_FIELD_BITS-1:0] index;
    logic [6:0]  zero_index;
    fault_fields_t fields;
  } descriptor_t;

  // QP-state memory word
  typedef struct packed {
    logic [7:0]  zero_top;
    logic [23:0] psn;
    logic [5:0]  zero_psn;
    logic        dir;
    logic        next_valid;
    logic [7:0]  next;
    logic [7:0]  gen;
    logic [1:0]  zero_gen;
    logic [INDEX_FIELD_BITS-1:0] index;
  } qp_word_t;

  // resume request, sch_data and rsp_data
  typedef struct packed {
    logic [11:0] zero_top;
    logic [3:0]  epoch;
    logic [7:0]  gen;
    logic [1:0]  zero_gen;
    logic [INDEX_FIELD_BITS-1:0] index;
    logic [23:0] psn;
    logic [7:0]  slot;
  } resume_request_t;

  // resume request fields kept in a register
  typedef struct packed {
    logic [3:0]  epoch;
    logic [7:0]  gen;
    logic [INDEX_FIELD_BITS-1:0] index;
    logic [23:0] psn;
    logic [7:0]  slot;
  } resume_fields_t;

  // doorbell, db_data
  typedef struct packed {
    logic [47:0] ignored;
    logic [7:0]  gen;
    logic [7:0]  index;
  } doorbell_t;

  // register word addresses, reg_addr[7:2]
  localparam logic [5:0] REG_RING_BASE_LO  = 6'h00;
  localparam logic [5:0] REG_RING_BASE_HI  = 6'h01;
  localparam logic [5:0] REG_RING_SIZE     = 6'h02;
  localparam logic [5:0] REG_CREDIT        = 6'h03;
  localparam logic [5:0] REG_PRODUCER      = 6'h04;
  localparam logic [5:0] REG_STATUS        = 6'h05;
  localparam logic [5:0] REG_FAULTS        = 6'h06;
  localparam logic [5:0] REG_COALESCED     = 6'h07;
  localparam logic [5:0] REG_STALE_ACKS    = 6'h08;
  localparam logic [5:0] REG_JOINS_SKIPPED = 6'h09;
  localparam logic [5:0] REG_RESUMED       = 6'h0A;
  localparam logic [5:0] REG_REPLAYED      = 6'h0B;
  localparam logic [5:0] REG_AXI_ERRORS    = 6'h0C;
  localparam logic [5:0] REG_STRAY_MARKERS = 6'h0D;

  localparam int RING_SIZE_MAX = 16;
  localparam int CREDIT_BITS = 16;

endpackage
