// Pollux-PFE testbench

module pollux_pfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [7:0] RING_BASE_LO  = 8'h00;
  localparam logic [7:0] RING_BASE_HI  = 8'h04;
  localparam logic [7:0] RING_SIZE     = 8'h08;
  localparam logic [7:0] CREDIT        = 8'h0C;
  localparam logic [7:0] PRODUCER      = 8'h10;
  localparam logic [7:0] STATUS        = 8'h14;
  localparam logic [7:0] FAULTS        = 8'h18;
  localparam logic [7:0] COALESCED     = 8'h1C;
  localparam logic [7:0] STALE_ACKS    = 8'h20;
  localparam logic [7:0] JOINS_SKIPPED = 8'h24;
  localparam logic [7:0] RESUMED       = 8'h28;
  localparam logic [7:0] REPLAYED      = 8'h2C;
  localparam logic [7:0] AXI_ERRORS    = 8'h30;
  localparam logic [7:0] STRAY_MARKERS = 8'h34;

  localparam int CELLS = 128;
  localparam int DRIVE_PS = 20;
  localparam int LATE_RECORD_OFFSETS[8] = '{0, 1, 2, 3, 4, 6, 12, 60};
  localparam int RELEASE_DELAYS = 8;
  localparam int WORKLOAD_CYCLES = 24000;

  // Slot phases as the bench sees them
  localparam int IDLE = 0;
  localparam int FAULTING = 1;
  localparam int RESUMING = 2;
  localparam int MARKED = 3;
  localparam int ENDING = 4;

  // Receive stream items
  localparam int PACKET = 0;
  localparam int GENUINE = 1;
  localparam int JUNK = 2;

  // Outcomes of a marker that answers a resume request
  localparam int MARKER_OPEN = 0;
  localparam int MARKER_ENDS = 1;
  localparam int MARKER_STRAY = 2;
  localparam int MARKER_UNSURE = 3;

  // Walk phase of the model that loads a resume request
  localparam int MODEL_WALK_LOAD = 3;

  // Fault-table entry states of the model
  localparam int MODEL_ENTRY_OPEN = 1;
  localparam int MODEL_ENTRY_CLOSED = 2;

  // Grant policies
  localparam int GNT_RANDOM = 0;
  localparam int GNT_DELAY = 1;
  localparam int GNT_OFF = 2;

  typedef struct packed {
    logic [34:0] reserved;
    logic [3:0]  epoch;
    logic        dir;
    logic [7:0]  slot;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [31:0] mkey;
    logic [63:0] va;
  } record_t;

  typedef struct packed {
    logic        valid;
    logic [78:0] zero_high;
    logic [7:0]  gen;
    logic [1:0]  zero_gen;
    logic [5:0]  index;
    logic [6:0]  zero_index;
    logic        dir;
    logic [7:0]  slot;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [31:0] mkey;
    logic [63:0] va;
  } descriptor_t;

  typedef struct packed {
    logic [11:0] zero_high;
    logic [3:0]  epoch;
    logic [7:0]  gen;
    logic [1:0]  zero_index;
    logic [5:0]  index;
    logic [23:0] psn;
    logic [7:0]  slot;
  } resume_t;

  typedef struct packed {
    int unsigned id;
    logic [7:0]  slot;
    logic [23:0] psn;
    int unsigned beats;
    int unsigned last_bytes;
    logic        marker;
    logic [3:0]  epoch;
    int          kind;
    int          need;
    int          answer;
  } packet_t;

  typedef struct packed {
    logic [7:0]  slot;
    logic [3:0]  epoch;
    int          number;
    int unsigned id;
    longint      due;
    longint      first_record;
    longint      taken;
    int          state;
  } marker_t;

  typedef struct packed {
    int unsigned id;
    int          answer;
    longint      taken;
  } listed_marker_t;

  typedef struct packed {
    logic [7:0]  slot;
    int          need;
    longint      cycle;
  } early_replay_t;

  typedef struct packed {
    logic [63:0] tag;
    record_t     record;
    longint      cycle;
    logic        described;
    logic        resumed;
    logic        lists;
  } record_info_t;

  typedef struct packed {
    logic [63:0] tag;
    longint      alloc_cycle;
    logic        acked;
    longint      ack_cycle;
    int          resumes;
  } fault_info_t;

  typedef struct packed {
    logic [15:0] key;
    longint      due;
  } host_item_t;

  typedef struct packed {
    logic        open;
    int          joined;
    int          resumes;
    int          in_queue;
    longint      last_accept;
    longint      close_at;
    logic        described;
    logic        acked;
    logic [15:0] key;
  } page_t;

  typedef struct packed {
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int unsigned id;
  } reg_op_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         flt_valid = 1'b0;
  logic [191:0] flt_data = '0;
  logic         rx_tvalid = 1'b0;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic [31:0]  rx_tuser = '0;
  logic         rpl_gnt = 1'b0;
  logic         rpl_tready = 1'b0;
  logic         sch_ready = 1'b0;
  logic         rsp_ready = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [1:0]   axi_bresp = '0;
  logic         db_valid = 1'b0;
  logic [63:0]  db_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  logic [7:0]   d_scan_out, m_scan_out;
  logic         d_flt_ready, m_flt_ready;
  logic         d_rx_tready, m_rx_tready;
  logic         d_rpl_req, m_rpl_req;
  logic         d_rpl_tvalid, m_rpl_tvalid;
  logic [255:0] d_rpl_tdata, m_rpl_tdata;
  logic [31:0]  d_rpl_tkeep, m_rpl_tkeep;
  logic         d_rpl_tlast, m_rpl_tlast;
  logic [31:0]  d_rpl_tuser, m_rpl_tuser;
  logic         d_sch_valid, m_sch_valid;
  logic [63:0]  d_sch_data, m_sch_data;
  logic         d_rsp_valid, m_rsp_valid;
  logic [63:0]  d_rsp_data, m_rsp_data;
  logic         d_axi_awvalid, m_axi_awvalid;
  logic [63:0]  d_axi_awaddr, m_axi_awaddr;
  logic [7:0]   d_axi_awlen, m_axi_awlen;
  logic [2:0]   d_axi_awsize, m_axi_awsize;
  logic [1:0]   d_axi_awburst, m_axi_awburst;
  logic         d_axi_wvalid, m_axi_wvalid;
  logic [255:0] d_axi_wdata, m_axi_wdata;
  logic [31:0]  d_axi_wstrb, m_axi_wstrb;
  logic         d_axi_wlast, m_axi_wlast;
  logic         d_axi_bready, m_axi_bready;
  logic         d_db_ready, m_db_ready;
  logic         d_reg_ack, m_reg_ack;
  logic [31:0]  d_reg_rdata, m_reg_rdata;

  pollux_pfe dut (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .scan_en, .scan_mode, .scan_in, .scan_out(d_scan_out),
    .flt_valid, .flt_ready(d_flt_ready), .flt_data,
    .rx_tvalid, .rx_tready(d_rx_tready), .rx_tdata, .rx_tkeep, .rx_tlast, .rx_tuser,
    .rpl_req(d_rpl_req), .rpl_gnt, .rpl_tvalid(d_rpl_tvalid), .rpl_tready,
    .rpl_tdata(d_rpl_tdata), .rpl_tkeep(d_rpl_tkeep), .rpl_tlast(d_rpl_tlast), .rpl_tuser(d_rpl_tuser),
    .sch_valid(d_sch_valid), .sch_ready, .sch_data(d_sch_data),
    .rsp_valid(d_rsp_valid), .rsp_ready, .rsp_data(d_rsp_data),
    .axi_awvalid(d_axi_awvalid), .axi_awready, .axi_awaddr(d_axi_awaddr), .axi_awlen(d_axi_awlen),
    .axi_awsize(d_axi_awsize), .axi_awburst(d_axi_awburst),
    .axi_wvalid(d_axi_wvalid), .axi_wready, .axi_wdata(d_axi_wdata), .axi_wstrb(d_axi_wstrb),
    .axi_wlast(d_axi_wlast), .axi_bvalid, .axi_bready(d_axi_bready), .axi_bresp,
    .db_valid, .db_ready(d_db_ready), .db_data,
    .reg_req, .reg_ack(d_reg_ack), .reg_we, .reg_addr, .reg_wdata, .reg_rdata(d_reg_rdata)
  );

  pfe_ref_model model (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .scan_en, .scan_mode, .scan_in, .scan_out(m_scan_out),
    .flt_valid, .flt_ready(m_flt_ready), .flt_data,
    .rx_tvalid, .rx_tready(m_rx_tready), .rx_tdata, .rx_tkeep, .rx_tlast, .rx_tuser,
    .rpl_req(m_rpl_req), .rpl_gnt, .rpl_tvalid(m_rpl_tvalid), .rpl_tready,
    .rpl_tdata(m_rpl_tdata), .rpl_tkeep(m_rpl_tkeep), .rpl_tlast(m_rpl_tlast), .rpl_tuser(m_rpl_tuser),
    .sch_valid(m_sch_valid), .sch_ready, .sch_data(m_sch_data),
    .rsp_valid(m_rsp_valid), .rsp_ready, .rsp_data(m_rsp_data),
    .axi_awvalid(m_axi_awvalid), .axi_awready, .axi_awaddr(m_axi_awaddr), .axi_awlen(m_axi_awlen),
    .axi_awsize(m_axi_awsize), .axi_awburst(m_axi_awburst),
    .axi_wvalid(m_axi_wvalid), .axi_wready, .axi_wdata(m_axi_wdata), .axi_wstrb(m_axi_wstrb),
    .axi_wlast(m_axi_wlast), .axi_bvalid, .axi_bready(m_axi_bready), .axi_bresp,
    .db_valid, .db_ready(m_db_ready), .db_data,
    .reg_req, .reg_ack(m_reg_ack), .reg_we, .reg_addr, .reg_wdata, .reg_rdata(m_reg_rdata)
  );

  // Run state
  string       test_name = "workload";
  string       test_list;
  string       current_test;
  int          cut;
  int unsigned seed = 1;
  int          core_period_ps = 909;
  int          core_high_ps = 454;
  int          reg_period_ps = 4000;
  int          reg_high_ps = 2000;
  int          reg_phase_ps = 1300;
  longint      core_next_edge_ps = 0;
  longint      reg_next_edge_ps = 0;
  longint      reg_prev_edge_ps = 0;
  longint      core_cycle = 0;
  longint      reg_cycle = 0;
  bit          compare_on = 1'b0;
  bit          core_reset_mark = 1'b0;
  int          errors = 0;
  int          mismatches = 0;
  int          entries = 32;
  logic [31:0] data_salt = '0;
  longint      watchdog_ns = 400000;

  // Figures
  bit          stats_on = 1'b0;
  longint      flt_offered_cycles = 0;
  longint      flt_taken_cycles = 0;
  longint      flt_held_few_entries = 0;
  longint      flt_held_queue_full = 0;
  longint      flt_held_open_entries = 0;
  longint      flt_held_closed_entries = 0;
  longint      flt_held_no_credit = 0;
  longint      rx_allowed_cycles = 0;
  longint      rx_taken_cycles = 0;
  longint      rx_stall_cycles = 0;
  int          max_latency = 0;
  longint      retried_writes = 0;
  longint      queue_writes_in_stall = 0;
  longint      walk_holds = 0;

  // Bench view of the block, cleared by the core reset
  record_t      flt_queue[$];
  record_t      late_records[$];
  longint       late_due[$];
  record_info_t records[logic [31:0]];
  fault_info_t  faults[logic [15:0]];
  logic [15:0]  fault_of_tag[logic [63:0]];
  logic [15:0]  fault_order[$];
  logic [7:0]   last_gen[64];
  bit           index_open[64];
  int unsigned  psn_next[256];
  bit           slot_dir[256];
  int           slot_phase[256];
  logic [63:0]  slot_tag[256];
  int           replay_starts[256];
  int           slot_cursor = 0;

  // Hold epochs and markers, cleared by the core reset
  int           resume_count[256];
  int           made_at[logic [31:0]];
  int           joined_at[256];
  int           markers_taken[256];
  int           markers_in_flight[256];
  int           markers_open[256];
  int           owed[256][$];
  int           slot_markers[256][$];
  marker_t      marker_log[$];
  listed_marker_t in_list[256][$];
  longint       watch_from[256];
  bit           hold_ended[256];
  int           listed_markers = 0;
  early_replay_t early_replays[$];
  int           last_served = -1;
  int           started_slot = -1;
  longint       take_floor = 0;
  longint       next_take_floor = 0;
  longint       rpl_idle_cycles = 0;
  bit           rx_paused = 1'b0;

  packet_t      rx_queue[$];
  packet_t      received[256][$];
  int unsigned  rx_beat = 0;
  bit           rx_hold = 1'b0;
  int           rx_gap_percent = 0;
  int unsigned  packet_id = 0;
  int           held_packets = 0;

  int           gnt_mode = GNT_RANDOM;
  int           gnt_percent = 70;
  int           gnt_delay = 0;
  int           req_cycles = 0;
  int           tready_percent = 90;
  bit           grant_pending = 1'b0;
  longint       grant_cycle = 0;
  bit           rpl_active = 1'b0;
  bit           rpl_bad = 1'b0;
  int unsigned  rpl_beat = 0;
  packet_t      rpl_packet;

  int           sch_percent = 85;
  int           rsp_percent = 85;
  int           aw_percent = 80;
  int           w_percent = 80;
  int           b_delay_max = 4;
  int           bresp_error_percent = 0;
  bit           aw_done = 1'b0;
  bit           w_done = 1'b0;
  bit           b_pending = 1'b0;
  int           b_countdown = 0;
  logic [1:0]   b_resp_next = 2'b00;
  logic [1:0]   bresp_plan[$];
  int           b_delay_plan[$];
  int           write_stall_min = 0;
  int           write_stall_max = 0;
  int           aw_stall = -1;
  int           w_stall = -1;
  logic [63:0]  write_address = '0;
  logic [255:0] write_data = '0;
  bit           retry_due = 1'b0;
  logic [63:0]  retry_address = '0;
  logic [255:0] retry_data = '0;
  logic [63:0]  last_ring_address = '0;
  logic [63:0]  ring_bases[$];
  int           ring_sizes[$];
  logic [63:0]  ring_base_now = '0;

  logic [63:0]  db_queue[$];
  bit           host_auto = 1'b0;
  int           host_delay_min = 30;
  int           host_delay_max = 250;
  host_item_t   host_pending[$];
  int           credit_owed = 0;
  bit           credit_return = 1'b0;
  bit           marker_auto = 1'b0;
  int           marker_delay_max = 120;
  bit           junk_doorbells = 1'b0;

  // Counts that the registers must show
  longint       records_accepted = 0;
  longint       records_listing = 0;
  longint       descriptors = 0;
  longint       open_faults = 0;
  longint       resumes = 0;
  longint       replayed = 0;
  longint       ring_writes = 0;
  longint       axi_error_count = 0;
  longint       stale_expected = 0;
  longint       stray_certain = 0;
  longint       stray_possible = 0;

  // Unfinished transfers of the last cycle
  bit           hold_rpl = 1'b0;
  logic [320:0] hold_rpl_value;
  bit           hold_sch = 1'b0;
  logic [63:0]  hold_sch_value;
  bit           hold_rsp = 1'b0;
  logic [63:0]  hold_rsp_value;
  bit           hold_aw = 1'b0;
  logic [76:0]  hold_aw_value;
  bit           hold_w = 1'b0;
  logic [288:0] hold_w_value;

  // Workload generator
  bit           workload_on = 1'b0;
  bit           workload_generate = 1'b0;
  int           slot_pool[$];
  page_t        pages[logic [63:0]];
  logic [63:0]  open_pages[$];
  int           live_pages = 0;
  int           live_limit = 24;
  int           burst_left = 0;
  bit           burst_has_tag = 1'b0;
  logic [63:0]  burst_tag = '0;
  int           burst_start_percent = 4;
  int           rx_burst_left = 0;
  int           rx_burst_start_percent = 3;

  // Register master
  reg_op_t      reg_queue[$];
  reg_op_t      reg_current;
  int           reg_state = 0;
  int           reg_wait = 0;
  int unsigned  reg_next_id = 1;
  int unsigned  reg_completed = 0;
  int unsigned  reg_ack_rises = 0;
  longint       reg_start_ps = 0;
  bit           reg_ack_high = 1'b0;
  logic [31:0]  reg_results[int unsigned];
  bit           reg_abandoned[int unsigned];
  bit           reg_background = 1'b0;

  // Utilities
  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // Copy the time into a variable before scaling it. Verilator 5.046 multiplies $realtime as whole
  // nanoseconds, which put resets up to 999 ps away from where the bench meant them.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0 + 0.5);
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int unsigned id, int unsigned beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[w*32 +: 32] = mix(id * 32'h9e3779b9 + beat * 32'h85ebca6b + w * 32'hc2b2ae35 + data_salt);
    return value;
  endfunction

  function automatic logic [31:0] keep_mask(int unsigned bytes);
    if (bytes >= 32) return '1;
    return (32'h1 << bytes) - 32'h1;
  endfunction

  function automatic logic [63:0] tag_of(record_t record);
    return {record.mkey[31:8], record.va[51:12]};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 26) $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("[%.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void compare(string port, longint cycle, logic [255:0] expected, logic [255:0] seen);
    if (seen !== expected) begin
      mismatches++;
      if (mismatches <= 8)
        $display("MISMATCH %.3f ns, cycle %0d, port %s: expected %0h, seen %0h", $realtime, cycle, port,
                 expected, seen);
    end
  endfunction

  // Output comparison
  function automatic void compare_core_ports();
    compare("flt_ready", core_cycle, m_flt_ready, d_flt_ready);
    compare("rx_tready", core_cycle, m_rx_tready, d_rx_tready);
    compare("rpl_req", core_cycle, m_rpl_req, d_rpl_req);
    compare("rpl_tvalid", core_cycle, m_rpl_tvalid, d_rpl_tvalid);
    compare("rpl_tdata", core_cycle, m_rpl_tdata, d_rpl_tdata);
    compare("rpl_tkeep", core_cycle, m_rpl_tkeep, d_rpl_tkeep);
    compare("rpl_tlast", core_cycle, m_rpl_tlast, d_rpl_tlast);
    compare("rpl_tuser", core_cycle, m_rpl_tuser, d_rpl_tuser);
    compare("sch_valid", core_cycle, m_sch_valid, d_sch_valid);
    compare("sch_data", core_cycle, m_sch_data, d_sch_data);
    compare("rsp_valid", core_cycle, m_rsp_valid, d_rsp_valid);
    compare("rsp_data", core_cycle, m_rsp_data, d_rsp_data);
    compare("axi_awvalid", core_cycle, m_axi_awvalid, d_axi_awvalid);
    compare("axi_awaddr", core_cycle, m_axi_awaddr, d_axi_awaddr);
    compare("axi_awlen", core_cycle, m_axi_awlen, d_axi_awlen);
    compare("axi_awsize", core_cycle, m_axi_awsize, d_axi_awsize);
    compare("axi_awburst", core_cycle, m_axi_awburst, d_axi_awburst);
    compare("axi_wvalid", core_cycle, m_axi_wvalid, d_axi_wvalid);
    compare("axi_wdata", core_cycle, m_axi_wdata, d_axi_wdata);
    compare("axi_wstrb", core_cycle, m_axi_wstrb, d_axi_wstrb);
    compare("axi_wlast", core_cycle, m_axi_wlast, d_axi_wlast);
    compare("axi_bready", core_cycle, m_axi_bready, d_axi_bready);
    compare("db_ready", core_cycle, m_db_ready, d_db_ready);
  endfunction

  // Reset, zero-data and hold rules of the core outputs
  function automatic bit core_handshakes_low();
    return d_flt_ready !== 1'b1 && d_rx_tready !== 1'b1 && d_db_ready !== 1'b1 && d_rpl_req !== 1'b1 &&
           d_rpl_tvalid !== 1'b1 && d_sch_valid !== 1'b1 && d_rsp_valid !== 1'b1 &&
           d_axi_awvalid !== 1'b1 && d_axi_wvalid !== 1'b1 && d_axi_bready !== 1'b1;
  endfunction

  function automatic void check_core_rules();
    if (!rst_core_n && !core_handshakes_low()) fail("a ready or valid output is high during the core reset");
    if (d_rpl_tvalid !== 1'b1 && {d_rpl_tdata, d_rpl_tkeep, d_rpl_tlast, d_rpl_tuser} !== '0)
      fail("rpl_ data outputs are not zero while rpl_tvalid is low");
    if (d_sch_valid !== 1'b1 && d_sch_data !== '0) fail("sch_data is not zero while sch_valid is low");
    if (d_rsp_valid !== 1'b1 && d_rsp_data !== '0) fail("rsp_data is not zero while rsp_valid is low");
    if (d_axi_awvalid !== 1'b1 && {d_axi_awaddr, d_axi_awlen, d_axi_awsize, d_axi_awburst} !== '0)
      fail("write address outputs are not zero while axi_awvalid is low");
    if (d_axi_wvalid !== 1'b1 && {d_axi_wdata, d_axi_wstrb, d_axi_wlast} !== '0)
      fail("write data outputs are not zero while axi_wvalid is low");

    if (rst_core_n && !core_reset_mark) begin
      if (hold_rpl && (d_rpl_tvalid !== 1'b1 ||
                       {d_rpl_tdata, d_rpl_tkeep, d_rpl_tlast, d_rpl_tuser} !== hold_rpl_value))
        fail("a replay beat changed or was withdrawn before rpl_tready");
      if (hold_sch && (d_sch_valid !== 1'b1 || d_sch_data !== hold_sch_value))
        fail("a sch_ request changed or was withdrawn before sch_ready");
      if (hold_rsp && (d_rsp_valid !== 1'b1 || d_rsp_data !== hold_rsp_value))
        fail("a rsp_ request changed or was withdrawn before rsp_ready");
      if (hold_aw && (d_axi_awvalid !== 1'b1 ||
                      {d_axi_awaddr, d_axi_awlen, d_axi_awsize, d_axi_awburst} !== hold_aw_value))
        fail("the write address changed or was withdrawn before axi_awready");
      if (hold_w && (d_axi_wvalid !== 1'b1 || {d_axi_wdata, d_axi_wstrb, d_axi_wlast} !== hold_w_value))
        fail("the write data changed or was withdrawn before axi_wready");
    end

    hold_rpl = d_rpl_tvalid === 1'b1 && !rpl_tready;
    hold_rpl_value = {d_rpl_tdata, d_rpl_tkeep, d_rpl_tlast, d_rpl_tuser};
    hold_sch = d_sch_valid === 1'b1 && !sch_ready;
    hold_sch_value = d_sch_data;
    hold_rsp = d_rsp_valid === 1'b1 && !rsp_ready;
    hold_rsp_value = d_rsp_data;
    hold_aw = d_axi_awvalid === 1'b1 && !axi_awready;
    hold_aw_value = {d_axi_awaddr, d_axi_awlen, d_axi_awsize, d_axi_awburst};
    hold_w = d_axi_wvalid === 1'b1 && !axi_wready;
    hold_w_value = {d_axi_wdata, d_axi_wstrb, d_axi_wlast};
  endfunction

  // Fault records
  // The record is made when its packet is diverted, with the epoch of the last resume request seen.
  function automatic record_t make_record(int slot, logic [63:0] tag);
    record_t record;
    record.va = {12'($urandom), tag[39:0], 12'($urandom)};
    record.mkey = {tag[63:40], 8'($urandom)};
    record.qpn = $urandom;
    record.psn = psn_next[slot];
    record.slot = slot;
    record.dir = slot_dir[slot];
    record.epoch = 4'(resume_count[slot]);
    record.reserved = {$urandom, $urandom};
    made_at[{record.slot, record.psn}] = resume_count[slot];
    psn_next[slot] = (psn_next[slot] + 1) % (1 << 24);
    return record;
  endfunction

  function automatic logic [31:0] push_record(int slot, logic [63:0] tag);
    record_t record;
    release_late_records(slot);
    flush_markers(slot);
    record = make_record(slot, tag);
    flt_queue.push_back(record);
    return {record.slot, record.psn};
  endfunction

  function automatic void offer_late_record(int index);
    logic [63:0] tag = tag_of(late_records[index]);
    if (pages.exists(tag)) begin
      page_t page = pages[tag];
      page.in_queue++;
      pages[tag] = page;
    end
    flt_queue.push_back(late_records[index]);
    late_records.delete(index);
    late_due.delete(index);
  endfunction

  // Offer the held-back records that are due, or at once all of one slot to keep its records in order
  function automatic void release_late_records(int slot = -1);
    int index = 0;
    if (slot < 0) begin
      while (late_records.size() > 0 && late_due[0] <= core_cycle) offer_late_record(0);
      return;
    end
    while (index < late_records.size()) begin
      if (late_records[index].slot == slot) offer_late_record(index);
      else index++;
    end
  endfunction

  function automatic logic [63:0] new_tag();
    return {$urandom, $urandom};
  endfunction

  function automatic int new_slot();
    for (int i = 0; i < 256; i++) begin
      int slot = (slot_cursor + i) % 256;
      if (slot_phase[slot] == IDLE && received[slot].size() == 0) begin
        slot_cursor = (slot + 1) % 256;
        return slot;
      end
    end
    fail("no idle slot left");
    return 0;
  endfunction

  // Only the first record of a diversion lists the slot. Any other is skipped, as the slot is
  // still listed for that diversion or its resume has already been read.
  function automatic void accept_record(record_t record);
    record_info_t info;
    logic [63:0] tag = tag_of(record);
    logic [31:0] key = {record.slot, record.psn};
    int made = made_at.exists(key) ? made_at[key] : resume_count[record.slot];
    info.tag = tag;
    info.record = record;
    info.cycle = core_cycle;
    info.described = 1'b0;
    info.resumed = 1'b0;
    info.lists = made > joined_at[record.slot];
    if (records.exists(key)) fail("a record was offered twice");
    records[key] = info;
    records_accepted++;
    if (info.lists) begin
      joined_at[record.slot] = made;
      records_listing++;
      record_after_markers(record.slot);
      if (slot_phase[record.slot] != FAULTING) begin
        slot_phase[record.slot] = FAULTING;
        slot_tag[record.slot] = tag;
      end
    end
    if (pages.exists(tag)) begin
      page_t page = pages[tag];
      page.in_queue--;
      page.last_accept = core_cycle;
      pages[tag] = page;
    end
  endfunction

  function automatic void observe_flt();
    if (flt_valid && stats_on) flt_offered_cycles++;
    if (flt_valid && stats_on && d_flt_ready !== 1'b1) count_flt_hold();
    if (flt_valid && d_flt_ready === 1'b1 && flt_queue.size() > 0) begin
      accept_record(flt_queue.pop_front());
      if (stats_on) flt_taken_cycles++;
    end
  endfunction

  // Sort a held record by the reason that the interface allows
  function automatic void count_flt_hold();
    int open_entries = 0;
    int closed_entries = 0;
    for (int e = 0; e < entries; e++) begin
      if (int'(model.entry_state[e]) == MODEL_ENTRY_OPEN) open_entries++;
      if (int'(model.entry_state[e]) == MODEL_ENTRY_CLOSED) closed_entries++;
    end
    if (model.free_entry_count < 2) begin
      flt_held_few_entries++;
      flt_held_open_entries += open_entries;
      flt_held_closed_entries += closed_entries;
    end
    if (model.queue_count > 61) flt_held_queue_full++;
    if (model.queue_count > 0 && model.credits == '0) flt_held_no_credit++;
  endfunction

  // Receive stream
  function automatic void push_packet(int slot, int unsigned beats, int unsigned last_bytes = 0);
    packet_t packet;
    packet.id = packet_id++;
    packet.slot = slot;
    packet.psn = $urandom;
    packet.beats = beats;
    packet.last_bytes = last_bytes == 0 ? pick(1, 32) : last_bytes;
    packet.marker = 1'b0;
    packet.epoch = '0;
    packet.kind = PACKET;
    packet.need = 0;
    packet.answer = -1;
    rx_queue.push_back(packet);
  endfunction

  function automatic void push_rx_marker(int slot, logic [3:0] epoch, int kind, int answer);
    packet_t packet;
    packet.id = packet_id++;
    packet.slot = slot;
    packet.psn = $urandom;
    packet.beats = 1;
    packet.last_bytes = 0;
    packet.marker = 1'b1;
    packet.epoch = epoch;
    packet.kind = kind;
    packet.need = 0;
    packet.answer = answer;
    rx_queue.push_back(packet);
    if (kind == GENUINE) begin
      marker_t info = marker_log[answer];
      info.id = packet.id;
      marker_log[answer] = info;
    end
  endfunction

  // Send the marker that answers the slot's oldest unanswered resume request
  function automatic void push_marker(int slot);
    int index;
    if (owed[slot].size() == 0) begin
      fail($sformatf("no resume request of slot %0d is waiting for its marker", slot));
      return;
    end
    index = owed[slot].pop_front();
    markers_in_flight[slot]++;
    push_rx_marker(slot, marker_log[index].epoch, GENUINE, index);
  endfunction

  // Send a marker that answers no resume request; it must end no hold
  function automatic void push_stray_marker(int slot, logic [3:0] epoch);
    push_rx_marker(slot, epoch, JUNK, -1);
  endfunction

  // Stop diverting for the old fault: its markers go ahead of the new fault's packets.
  function automatic void flush_markers(int slot);
    while (owed[slot].size() > 0) push_marker(slot);
    if (slot_phase[slot] == RESUMING) slot_phase[slot] = MARKED;
  endfunction

  function automatic int unsigned packet_size();
    int draw = $urandom % 100;
    if (draw < 45) return pick(2, 8);
    if (draw < 80) return pick(9, 32);
    return pick(33, 128);
  endfunction

  // Reading a missing key can insert it in Verilator, so every lookup is guarded by its own if.
  function automatic bit fault_acked(logic [15:0] key);
    if (!faults.exists(key)) return 1'b0;
    return faults[key].acked;
  endfunction

  function automatic int fault_resumes(logic [15:0] key);
    if (!faults.exists(key)) return 0;
    return faults[key].resumes;
  endfunction

  // Marker outcomes
  function automatic void set_marker_state(int index, int state);
    marker_t info = marker_log[index];
    int slot = info.slot;
    if (info.state == state || info.state == MARKER_ENDS || info.state == MARKER_STRAY) return;
    if (info.state == MARKER_OPEN) markers_open[slot]--;
    if (info.state == MARKER_UNSURE) stray_possible--;
    if (state == MARKER_STRAY) stray_certain++;
    if (state == MARKER_UNSURE) stray_possible++;
    info.state = state;
    marker_log[index] = info;
  endfunction

  function automatic void new_marker(int slot, logic [3:0] epoch);
    marker_t info;
    info.slot = slot;
    info.epoch = epoch;
    info.number = resume_count[slot];
    info.id = 0;
    info.due = core_cycle + pick(5, marker_delay_max);
    info.first_record = -1;
    info.taken = -1;
    info.state = MARKER_OPEN;
    marker_log.push_back(info);
    owed[slot].push_back(marker_log.size() - 1);
    slot_markers[slot].push_back(marker_log.size() - 1);
    markers_open[slot]++;
    hold_ended[slot] = 1'b0;
  endfunction

  // A record of the slot can list it again before the replay engine reaches its marker.
  function automatic void record_after_markers(int slot);
    for (int i = 0; i < slot_markers[slot].size(); i++) begin
      int index = slot_markers[slot][i];
      marker_t info = marker_log[index];
      if (info.first_record < 0) begin
        info.first_record = core_cycle;
        marker_log[index] = info;
      end
      if (info.state == MARKER_OPEN) set_marker_state(index, MARKER_UNSURE);
    end
    slot_markers[slot].delete();
  endfunction

  function automatic bit slot_free(int slot);
    return slot_phase[slot] == IDLE && received[slot].size() == 0 && in_list[slot].size() == 0 &&
           owed[slot].size() == 0 && markers_in_flight[slot] == 0;
  endfunction

  function automatic void marker_taken(packet_t packet);
    int slot = packet.slot;
    marker_t info;
    listed_marker_t entry;
    entry.id = packet.id;
    entry.answer = packet.kind == GENUINE ? packet.answer : -1;
    entry.taken = core_cycle;
    if (packet.kind == JUNK) begin
      stray_certain++;
      // a marker for a free slot frees its cell in R1; any other waits in the slot's list
      if (!slot_free(slot)) begin
        in_list[slot].push_back(entry);
        listed_markers++;
      end
      return;
    end
    markers_taken[slot]++;
    markers_in_flight[slot]--;
    info = marker_log[packet.answer];
    info.taken = core_cycle;
    marker_log[packet.answer] = info;
    in_list[slot].push_back(entry);
    listed_markers++;
    // The slot is listed or read again before this marker is linked, so its epoch will not match.
    if (resume_count[slot] > info.number || (info.first_record >= 0 && info.first_record <= core_cycle - 2))
      set_marker_state(packet.answer, MARKER_STRAY);
    if (owed[slot].size() == 0 && markers_in_flight[slot] == 0 && slot_phase[slot] == MARKED)
      slot_phase[slot] = ENDING;
  endfunction

  // The slot is surely resumed: no record has listed it again since its last resume request.
  function automatic bit slot_resumed(int slot);
    return resume_count[slot] > 0 && joined_at[slot] < resume_count[slot] && !hold_ended[slot];
  endfunction

  // The replay engine has taken the marker at the head of the slot's list.
  function automatic void marker_reached(int slot);
    listed_marker_t entry = in_list[slot].pop_front();
    listed_markers--;
    watch_from[slot] = -1;
    if (entry.answer < 0 || marker_log[entry.answer].state != MARKER_OPEN) return;
    if (marker_log[entry.answer].number == resume_count[slot]) begin
      set_marker_state(entry.answer, MARKER_ENDS);
      hold_ended[slot] = 1'b1;
    end else begin
      set_marker_state(entry.answer, MARKER_STRAY);
    end
  endfunction

  // A marker behind a packet that has not started is reached only after the read of a new resume
  // request, so it is stray.
  function automatic void markers_overtaken(int slot);
    if (received[slot].size() == 0 || (rpl_active && rpl_packet.id == received[slot][0].id)) return;
    for (int i = 0; i < in_list[slot].size(); i++)
      if (in_list[slot][i].answer >= 0 && in_list[slot][i].id > received[slot][0].id)
        set_marker_state(in_list[slot][i].answer, MARKER_STRAY);
  endfunction

  // A replayed packet shows that every marker ahead of it in the list was reached.
  function automatic void markers_passed(int slot, int unsigned id);
    while (in_list[slot].size() > 0 && in_list[slot][0].id < id) marker_reached(slot);
  endfunction

  function automatic bit passes(int from, int to, int slot);
    return ((slot - from - 1) & 255) <= ((to - from - 1) & 255);
  endfunction

  // Markers leave no trace at the ports. Once the marker at the head of an eligible slot's list has no
  // packet ahead, the engine has reached it when its round-robin choice goes past the slot, or when
  // replay stays idle for longer than all listed markers could take.
  function automatic void settle_markers();
    int threshold = 16 + 3 * listed_markers;
    for (int slot = 0; slot < 256; slot++) begin
      listed_marker_t head;
      bit ready;
      if (in_list[slot].size() == 0) continue;
      head = in_list[slot][0];
      ready = core_cycle >= head.taken + 4 && (received[slot].size() == 0 || received[slot][0].id > head.id) &&
              slot_resumed(slot) && !(head.answer >= 0 && marker_log[head.answer].state == MARKER_UNSURE);
      if (!ready) watch_from[slot] = -1;
      else if (watch_from[slot] < 0) watch_from[slot] = core_cycle;
      else if ((started_slot >= 0 && last_served >= 0 && watch_from[slot] + 4 <= take_floor &&
                passes(last_served, started_slot, slot)) ||
               (rpl_idle_cycles >= threshold && core_cycle >= watch_from[slot] + threshold))
        marker_reached(slot);
    end
    if (started_slot >= 0) last_served = started_slot;
    started_slot = -1;
  endfunction

  // At the end of a drain every list is empty, so every marker has been reached.
  function automatic void settle_all();
    for (int slot = 0; slot < 256; slot++) begin
      while (in_list[slot].size() > 0) marker_reached(slot);
      for (int i = 0; i < slot_markers[slot].size(); i++)
        if (marker_log[slot_markers[slot][i]].state == MARKER_OPEN)
          set_marker_state(slot_markers[slot][i], MARKER_ENDS);
      if (slot_phase[slot] == ENDING && received[slot].size() == 0) slot_phase[slot] = IDLE;
    end
  endfunction

  function automatic void observe_rx();
    packet_t packet;
    bit allowed = rx_tvalid && m_rx_tready === 1'b1;
    bit taken = rx_tvalid && d_rx_tready === 1'b1;
    if (stats_on && allowed) rx_allowed_cycles++;
    if (stats_on && allowed && taken) rx_taken_cycles++;
    if (rx_tvalid && !taken) rx_stall_cycles++;
    rx_hold = rx_tvalid && !taken;
    if (!taken || rx_queue.size() == 0) return;
    packet = rx_queue[0];
    if (rx_beat + 1 >= packet.beats) begin
      void'(rx_queue.pop_front());
      rx_beat = 0;
      if (packet.marker) marker_taken(packet);
      else begin
        // packets behind the marker of resume n wait for resume n + 1
        packet.need = markers_taken[packet.slot] + 1;
        received[packet.slot].push_back(packet);
        held_packets++;
      end
    end else begin
      rx_beat++;
    end
  endfunction

  // Replay stream
  function automatic void observe_rpl();
    int slot;
    bit last;
    int latency;
    if (d_rpl_tvalid === 1'b1) begin
      if (!rpl_active) begin
        if (!grant_pending) fail("rpl_tvalid rose without a grant");
        else begin
          latency = int'(core_cycle - grant_cycle);
          if (latency > max_latency) max_latency = latency;
          if (latency > 5) fail($sformatf("replay latency of %0d cycles", latency));
          grant_pending = 1'b0;
        end
        rpl_active = 1'b1;
        rpl_beat = 0;
        rpl_bad = 1'b0;
        slot = d_rpl_tuser[7:0];
        replay_starts[slot]++;
        if (received[slot].size() == 0) begin
          fail($sformatf("a packet of slot %0d was replayed, but none was held", slot));
          rpl_bad = 1'b1;
        end else begin
          rpl_packet = received[slot][0];
          markers_passed(slot, rpl_packet.id);
          // The engine takes a packet only after issuing every read of the one before.
          take_floor = next_take_floor;
          next_take_floor = grant_cycle + rpl_packet.beats;
          if (resume_count[slot] < rpl_packet.need) begin
            early_replay_t early;
            early.slot = slot;
            early.need = rpl_packet.need;
            early.cycle = core_cycle;
            early_replays.push_back(early);
          end
        end
        started_slot = slot;
      end
      if (rpl_tready) begin
        if (!rpl_bad) begin
          last = rpl_beat + 1 == rpl_packet.beats;
          if (d_rpl_tdata !== beat_data(rpl_packet.id, rpl_beat) ||
              d_rpl_tkeep !== (last ? keep_mask(rpl_packet.last_bytes) : 32'hffffffff) ||
              d_rpl_tlast !== last ||
              d_rpl_tuser !== (rpl_beat == 0 ? {rpl_packet.psn, rpl_packet.slot} : {24'h0, rpl_packet.slot})) begin
            fail($sformatf("beat %0d of a replayed packet of slot %0d differs from the received packet",
                           rpl_beat, rpl_packet.slot));
            rpl_bad = 1'b1;
          end
        end
        if (d_rpl_tlast === 1'b1) begin
          if (received[rpl_packet.slot].size() > 0 && !rpl_bad) begin
            void'(received[rpl_packet.slot].pop_front());
            held_packets--;
            replayed++;
          end
          rpl_active = 1'b0;
        end else begin
          rpl_beat++;
        end
      end
    end

    if (d_rpl_req === 1'b1 && rpl_gnt) begin
      if (grant_pending) fail("a second grant was taken before the first beat");
      grant_pending = 1'b1;
      grant_cycle = core_cycle;
    end
    if (d_rpl_req === 1'b1) req_cycles++;
    else req_cycles = 0;
    if (d_rpl_req !== 1'b1 && d_rpl_tvalid !== 1'b1 && !grant_pending) rpl_idle_cycles++;
    else rpl_idle_cycles = 0;
  endfunction

  // A packet behind the marker of resume n must not leave before the fault of resume n + 1 was acknowledged.
  function automatic void check_early_replays(int slot, logic [15:0] key);
    early_replay_t keep[$];
    foreach (early_replays[i]) begin
      if (early_replays[i].slot != slot || early_replays[i].need != resume_count[slot]) begin
        keep.push_back(early_replays[i]);
      end else if (!fault_acked(key) || faults[key].ack_cycle >= early_replays[i].cycle) begin
        fail($sformatf("a packet of slot %0d behind the marker of resume %0d left in cycle %0d, %s",
                       slot, early_replays[i].need - 1, early_replays[i].cycle,
                       "before the next fault was acknowledged"));
      end
    end
    early_replays = keep;
  endfunction

  // Resume requests
  function automatic void check_resume(bit dir, logic [63:0] data);
    resume_t request = data;
    logic [15:0] key = {2'b00, request.index, request.gen};
    logic [31:0] record_key = {request.slot, request.psn};
    fault_info_t fault;
    record_info_t info;
    int slot = request.slot;
    resumes++;
    if (request.zero_high !== '0 || request.zero_index !== '0) fail("a resume request has nonzero reserved bits");
    resume_count[slot]++;
    if (request.epoch !== 4'(resume_count[slot]))
      fail($sformatf("resume request %0d of slot %0d carries epoch %0d", resume_count[slot], slot, request.epoch));
    if (!faults.exists(key)) begin
      fail($sformatf("resume request for slot %0d names fault (%0d, %0d), which was never described",
                     slot, request.index, request.gen));
      return;
    end
    fault = faults[key];
    if (!fault.acked) fail($sformatf("resume request for slot %0d names fault (%0d, %0d) before its acknowledgement",
                                     slot, request.index, request.gen));
    if (!records.exists(record_key)) begin
      fail($sformatf("resume request for slot %0d carries PSN %0h of no record", slot, request.psn));
      return;
    end
    info = records[record_key];
    if (info.record.dir != dir) fail($sformatf("resume request for slot %0d left on the wrong link", slot));
    if (info.tag != fault.tag) fail($sformatf("slot %0d resumed by a fault of another page", slot));
    if (info.cycle < fault.alloc_cycle || (fault.acked && info.cycle > fault.ack_cycle))
      fail($sformatf("slot %0d resumed by fault (%0d, %0d), which its record could not join",
                     slot, request.index, request.gen));
    if (info.resumed) fail($sformatf("slot %0d resumed twice for one record", slot));
    if (!info.lists)
      fail($sformatf("slot %0d resumed for a record of a diversion that it had already joined", slot));
    if (info.record.epoch != request.epoch - 4'd1)
      fail($sformatf("slot %0d resumed with epoch %0d for a record of epoch %0d", slot, request.epoch,
                     info.record.epoch));
    info.resumed = 1'b1;
    records[record_key] = info;
    fault.resumes++;
    faults[key] = fault;
    check_early_replays(slot, key);
    markers_overtaken(slot);

    // the receive pipeline owes one marker for every resume request
    new_marker(slot, request.epoch);
    if (slot_phase[slot] == FAULTING) slot_phase[slot] = RESUMING;
    if (pages.exists(fault.tag)) begin
      page_t page = pages[fault.tag];
      page.resumes++;
      pages[fault.tag] = page;
      if (page.acked && page.resumes >= page.joined) begin
        pages.delete(fault.tag);
        live_pages--;
      end
    end
  endfunction

  function automatic void observe_resume();
    if (d_sch_valid === 1'b1 && sch_ready) check_resume(1'b0, d_sch_data);
    if (d_rsp_valid === 1'b1 && rsp_ready) check_resume(1'b1, d_rsp_data);
  endfunction

  // Event-ring writes
  function automatic void note_ring_write(logic [7:0] addr, logic [31:0] data);
    case ({addr[7:2], 2'b00})
      RING_BASE_LO: ring_base_now[31:0] = data & 32'hffffffe0;
      RING_BASE_HI: ring_base_now[63:32] = data;
      RING_SIZE: begin
        ring_sizes.push_back(data[4:0] > 16 ? 16 : int'(data[4:0]));
        if (ring_sizes.size() > 4) void'(ring_sizes.pop_front());
      end
      default: return;
    endcase
    ring_bases.push_back(ring_base_now);
    if (ring_bases.size() > 4) void'(ring_bases.pop_front());
  endfunction

  function automatic void check_address();
    bit found = 1'b0;
    logic [63:0] offset;
    if (d_axi_awlen !== 8'd0 || d_axi_awsize !== 3'd5 || d_axi_awburst !== 2'd1)
      fail("axi_awlen, axi_awsize or axi_awburst is wrong");
    foreach (ring_bases[i]) begin
      foreach (ring_sizes[j]) begin
        offset = (64'(ring_writes) & ((64'd1 << ring_sizes[j]) - 64'd1)) << 5;
        if (d_axi_awaddr === (ring_bases[i] | offset)) found = 1'b1;
      end
    end
    if (!found) fail($sformatf("descriptor %0d written to %0h, off the ring", ring_writes, d_axi_awaddr));
  endfunction

  function automatic void host_notice(logic [15:0] key, logic [63:0] tag);
    host_item_t item;
    longint due = core_cycle + pick(host_delay_min, host_delay_max);
    if (host_auto) begin
      item.key = key;
      item.due = due;
      host_pending.push_back(item);
    end
    if (pages.exists(tag)) begin
      page_t page = pages[tag];
      page.described = 1'b1;
      page.key = key;
      page.close_at = due - 24;
      pages[tag] = page;
    end
  endfunction

  function automatic void take_descriptor(logic [255:0] data);
    descriptor_t descriptor = data;
    logic [31:0] record_key = {descriptor.slot, descriptor.psn};
    logic [15:0] key;
    record_info_t info;
    fault_info_t fault;
    int index = descriptor.index;
    descriptors++;
    if (descriptor.valid !== 1'b1 || descriptor.zero_high !== '0 || descriptor.zero_gen !== '0 ||
        descriptor.zero_index !== '0)
      fail("a descriptor has a wrong valid bit or nonzero reserved bits");
    if (index >= entries) begin
      fail($sformatf("descriptor names entry %0d", index));
      return;
    end
    if (!records.exists(record_key)) begin
      fail($sformatf("descriptor for slot %0d, PSN %0h names no record that was offered",
                     descriptor.slot, descriptor.psn));
      return;
    end
    info = records[record_key];
    if (descriptor.va !== info.record.va || descriptor.mkey !== info.record.mkey ||
        descriptor.qpn !== info.record.qpn || descriptor.dir !== info.record.dir)
      fail($sformatf("descriptor for slot %0d differs from its record", descriptor.slot));
    if (info.described) fail($sformatf("a second descriptor for one record of slot %0d", descriptor.slot));
    info.described = 1'b1;
    records[record_key] = info;
    if (descriptor.gen !== last_gen[index] + 8'd1)
      fail($sformatf("generation of entry %0d went from %0d to %0d", index, last_gen[index], descriptor.gen));
    if (index_open[index]) fail($sformatf("entry %0d was allocated again while its fault was open", index));
    key = {2'b00, descriptor.index, descriptor.gen};
    fault.tag = info.tag;
    fault.alloc_cycle = info.cycle;
    fault.acked = 1'b0;
    fault.ack_cycle = 0;
    fault.resumes = 0;
    faults[key] = fault;
    fault_order.push_back(key);
    last_gen[index] = descriptor.gen;
    index_open[index] = 1'b1;
    fault_of_tag[info.tag] = key;
    open_faults++;
    host_notice(key, info.tag);
  endfunction

  // A descriptor is in the ring only once its write got OKAY. A write that got any other
  // response must come again with the same address and descriptor.
  function automatic void observe_axi();
    if (d_axi_awvalid === 1'b1 && aw_done) fail("a second write address before the response");
    if (d_axi_wvalid === 1'b1 && w_done) fail("a second write data beat before the response");
    if (d_axi_awvalid === 1'b1 && axi_awready) begin
      aw_done = 1'b1;
      aw_stall = -1;
      write_address = d_axi_awaddr;
      if (!retry_due) check_address();
      else if (d_axi_awaddr !== retry_address)
        fail($sformatf("a retried write went to %0h, its failed write to %0h", d_axi_awaddr, retry_address));
      else if (d_axi_awlen !== 8'd0 || d_axi_awsize !== 3'd5 || d_axi_awburst !== 2'd1)
        fail("axi_awlen, axi_awsize or axi_awburst is wrong");
    end
    if (d_axi_wvalid === 1'b1 && axi_wready) begin
      w_done = 1'b1;
      w_stall = -1;
      write_data = d_axi_wdata;
      if (d_axi_wstrb !== '1 || d_axi_wlast !== 1'b1) fail("axi_wstrb or axi_wlast is wrong");
      if (retry_due && d_axi_wdata !== retry_data)
        fail($sformatf("a retried write carries %0h, its failed write %0h", d_axi_wdata, retry_data));
    end
    if (axi_bvalid && d_axi_bready === 1'b1) begin
      b_pending = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      if (axi_bresp == 2'b00) begin
        if (retry_due) retried_writes++;
        retry_due = 1'b0;
        last_ring_address = write_address;
        ring_writes++;
        take_descriptor(write_data);
      end else begin
        if (!retry_due) begin
          retry_address = write_address;
          retry_data = write_data;
        end
        retry_due = 1'b1;
        axi_error_count++;
      end
    end
  endfunction

  // Doorbells
  function automatic void push_doorbell(logic [7:0] index, logic [7:0] gen);
    db_queue.push_back({$urandom, $urandom_range(65535, 0), gen, index});
  endfunction

  function automatic void push_ack(logic [15:0] key);
    push_doorbell(key[15:8], key[7:0]);
  endfunction

  function automatic void doorbell_taken(logic [7:0] index, logic [7:0] gen);
    logic [15:0] key = {index, gen};
    fault_info_t fault;
    if (index < entries && faults.exists(key) && !fault_acked(key) && last_gen[index] == gen) begin
      fault = faults[key];
      fault.acked = 1'b1;
      fault.ack_cycle = core_cycle;
      faults[key] = fault;
      index_open[index] = 1'b0;
      open_faults--;
      if (pages.exists(fault.tag)) begin
        page_t page = pages[fault.tag];
        page.acked = 1'b1;
        pages[fault.tag] = page;
        if (page.resumes >= page.joined) begin
          pages.delete(fault.tag);
          live_pages--;
        end
      end
    end else begin
      stale_expected++;
    end
  endfunction

  function automatic void observe_db();
    logic [63:0] value;
    if (db_valid && d_db_ready === 1'b1 && db_queue.size() > 0) begin
      value = db_queue.pop_front();
      doorbell_taken(value[7:0], value[15:8]);
    end
  endfunction

  function automatic bit page_busy(logic [63:0] tag);
    if (!pages.exists(tag)) return 1'b0;
    return pages[tag].in_queue > 0 || core_cycle < pages[tag].last_accept + 3;
  endfunction

  // Host that acknowledges faults and returns credits
  function automatic void host_step();
    host_item_t item;
    fault_info_t fault;
    if (!host_auto) return;
    for (int i = 0; i < host_pending.size(); i++) begin
      item = host_pending[i];
      if (item.due > core_cycle) continue;
      if (!faults.exists(item.key) || fault_acked(item.key)) begin
        host_pending.delete(i);
        return;
      end
      fault = faults[item.key];
      if (page_busy(fault.tag)) begin
        item.due = core_cycle + 4;
        host_pending[i] = item;
        return;
      end
      host_pending.delete(i);
      push_ack(item.key);
      if (junk_doorbells && chance(3)) push_ack(item.key);
      credit_owed++;
      return;
    end
  endfunction

  function automatic void ack_all_described();
    host_item_t item;
    bit queued;
    foreach (faults[key]) begin
      if (faults[key].acked) continue;
      queued = 1'b0;
      foreach (host_pending[i]) if (host_pending[i].key == key) queued = 1'b1;
      if (queued) continue;
      item.key = key;
      item.due = core_cycle + pick(2, 12);
      host_pending.push_back(item);
    end
  endfunction

  // Workload generator
  function automatic int pool_slot(int phase, logic [63:0] tag, bit match_tag);
    int start;
    int slot;
    if (slot_pool.size() == 0) return -1;
    start = $urandom % slot_pool.size();
    for (int i = 0; i < slot_pool.size(); i++) begin
      slot = slot_pool[(start + i) % slot_pool.size()];
      if (slot_phase[slot] != phase) continue;
      if (match_tag && slot_tag[slot] != tag) continue;
      if (phase == IDLE && received[slot].size() != 0) continue;
      return slot;
    end
    return -1;
  endfunction

  function automatic int diverted_slot();
    int start;
    int slot;
    if (slot_pool.size() == 0) return -1;
    start = $urandom % slot_pool.size();
    for (int i = 0; i < slot_pool.size(); i++) begin
      slot = slot_pool[(start + i) % slot_pool.size()];
      if (slot_phase[slot] == FAULTING || slot_phase[slot] == RESUMING) return slot;
    end
    return -1;
  endfunction

  function automatic bit page_open(logic [63:0] tag);
    page_t page;
    if (!pages.exists(tag)) return 1'b0;
    page = pages[tag];
    return page.open && !(page.described && core_cycle >= page.close_at);
  endfunction

  // A record of epoch e - 1 must wait while the slot's marker of epoch e still waits in the block.
  function automatic bit epoch_wraps(int slot);
    logic [3:0] next = 4'(resume_count[slot] + 1);
    for (int i = 0; i < in_list[slot].size(); i++)
      if (in_list[slot][i].answer >= 0 && marker_log[in_list[slot][i].answer].epoch == next) return 1'b1;
    foreach (rx_queue[i])
      if (rx_queue[i].marker && rx_queue[i].slot == slot && rx_queue[i].epoch == next) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void generate_record();
    logic [63:0] tag;
    bit have = 1'b0;
    bit fresh = 1'b0;
    int slot = -1;
    page_t page;
    if (burst_has_tag && page_open(burst_tag) && chance(65)) begin
      tag = burst_tag;
      have = 1'b1;
    end else if (open_pages.size() > 0 && chance(40)) begin
      tag = open_pages[$urandom % open_pages.size()];
      have = page_open(tag);
    end
    if (!have && live_pages < live_limit && pool_slot(IDLE, '0, 1'b0) >= 0) begin
      tag = new_tag();
      page = '0;
      page.open = 1'b1;
      pages[tag] = page;
      open_pages.push_back(tag);
      live_pages++;
      have = 1'b1;
      fresh = 1'b1;
    end
    if (!have) return;
    if (!burst_has_tag) begin
      burst_tag = tag;
      burst_has_tag = 1'b1;
    end
    if (!fresh && chance(25)) slot = pool_slot(FAULTING, tag, 1'b1);
    if (slot < 0) slot = pool_slot(IDLE, '0, 1'b0);
    if (slot < 0) slot = pool_slot(FAULTING, tag, 1'b1);
    // now and then a slot faults again before its last hold has ended
    if (chance(6)) begin
      int again = pool_slot(RESUMING + $urandom % 3, '0, 1'b0);
      if (again >= 0 && !epoch_wraps(again)) slot = again;
    end
    if (slot < 0) return;
    page = pages[tag];
    if (slot_phase[slot] != FAULTING) begin
      page.joined++;
      slot_phase[slot] = FAULTING;
      slot_tag[slot] = tag;
    end else if (chance(10)) begin
      // a second record of the diversion, which may reach the block after the resume
      late_records.push_back(make_record(slot, tag));
      late_due.push_back(core_cycle + pick(60, 600));
      return;
    end
    page.in_queue++;
    pages[tag] = page;
    void'(push_record(slot, tag));
  endfunction

  function automatic void workload_step();
    int slot;
    for (int i = open_pages.size() - 1; i >= 0; i--)
      if (!page_open(open_pages[i])) open_pages.delete(i);
    release_late_records();

    if (workload_generate) begin
      if (burst_left == 0 && chance(burst_start_percent)) begin
        burst_left = pick(1, 16);
        burst_has_tag = 1'b0;
      end
      if (burst_left > 0) begin
        burst_left--;
        generate_record();
      end
      if (rx_burst_left == 0 && chance(rx_burst_start_percent)) rx_burst_left = pick(16, 400);
      if (rx_burst_left > 0) begin
        rx_burst_left--;
        if (rx_queue.size() < 2) begin
          slot = diverted_slot();
          if (slot >= 0) push_packet(slot, packet_size());
        end
      end
      if (chance(1) && chance(20)) begin
        // send a stray marker for a slot outside the pool
        slot = $urandom % 256;
        if (slot_phase[slot] == IDLE && received[slot].size() == 0) begin
          bit in_pool = 1'b0;
          foreach (slot_pool[i]) if (slot_pool[i] == slot) in_pool = 1'b1;
          if (!in_pool) push_stray_marker(slot, 4'($urandom));
        end
      end
    end
  endfunction

  function automatic void slot_step();
    for (int slot = 0; slot < 256; slot++) begin
      if (marker_auto && owed[slot].size() > 0 && core_cycle >= marker_log[owed[slot][0]].due) push_marker(slot);
      if (slot_phase[slot] == RESUMING && owed[slot].size() == 0) slot_phase[slot] = MARKED;
      if (slot_phase[slot] == MARKED && owed[slot].size() == 0 && markers_in_flight[slot] == 0)
        slot_phase[slot] = ENDING;
      if (slot_phase[slot] == ENDING && received[slot].size() == 0 && markers_open[slot] == 0 &&
          in_list[slot].size() == 0 && !(rpl_active && rpl_packet.slot == slot))
        slot_phase[slot] = IDLE;
    end
  endfunction

  // Core-domain drive, just after each clk_core edge
  function automatic void core_drive();
    packet_t packet;
    bit last;
    host_step();
    if (workload_on) workload_step();
    slot_step();

    flt_valid = flt_queue.size() > 0;
    flt_data = flt_valid ? flt_queue[0] : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    rx_tvalid = rx_queue.size() > 0 && (rx_hold || (!rx_paused && !chance(rx_gap_percent)));
    if (rx_tvalid) begin
      packet = rx_queue[0];
      last = rx_beat + 1 >= packet.beats;
      rx_tdata = packet.marker ? random_bits() : beat_data(packet.id, rx_beat);
      rx_tkeep = packet.marker ? 32'h0 : (last ? keep_mask(packet.last_bytes) : 32'hffffffff);
      rx_tlast = packet.marker ? 1'($urandom) : last;
      if (packet.marker) rx_tuser = {20'($urandom), packet.epoch, packet.slot};
      else rx_tuser = rx_beat == 0 ? {packet.psn, packet.slot} : $urandom;
    end else begin
      rx_tdata = random_bits();
      rx_tkeep = $urandom;
      rx_tlast = 1'($urandom);
      rx_tuser = $urandom;
    end

    case (gnt_mode)
      GNT_DELAY: rpl_gnt = req_cycles >= gnt_delay;
      GNT_OFF:   rpl_gnt = 1'b0;
      default:   rpl_gnt = chance(gnt_percent);
    endcase
    rpl_tready = chance(tready_percent);
    sch_ready = chance(sch_percent);
    rsp_ready = chance(rsp_percent);
    axi_awready = chance(aw_percent);
    axi_wready = chance(w_percent);
    if (write_stall_max > 0) begin
      // hold each channel off for a drawn number of cycles from its valid, then take it
      if (d_axi_awvalid === 1'b1 && aw_stall < 0) aw_stall = pick(write_stall_min, write_stall_max);
      if (d_axi_wvalid === 1'b1 && w_stall < 0) w_stall = pick(write_stall_min, write_stall_max);
      axi_awready = aw_stall == 0;
      axi_wready = w_stall == 0;
      if (aw_stall > 0) aw_stall--;
      if (w_stall > 0) w_stall--;
    end

    if (aw_done && w_done && !b_pending) begin
      b_pending = 1'b1;
      b_countdown = b_delay_plan.size() > 0 ? b_delay_plan.pop_front() : pick(0, b_delay_max);
      if (bresp_plan.size() > 0) b_resp_next = bresp_plan.pop_front();
      else b_resp_next = chance(bresp_error_percent) ? 2'(pick(1, 3)) : 2'b00;
    end
    if (b_pending && b_countdown > 0) b_countdown--;
    axi_bvalid = b_pending && b_countdown == 0;
    axi_bresp = axi_bvalid ? b_resp_next : 2'($urandom);

    db_valid = db_queue.size() > 0;
    db_data = db_valid ? db_queue[0] : {$urandom, $urandom};
  endfunction

  // Core-domain sample, just before each clk_core edge
  function automatic void core_sample();
    core_cycle++;
    if (!compare_on) return;
    compare_core_ports();
    check_core_rules();
    core_reset_mark = 1'b0;
    observe_flt();
    observe_rx();
    observe_rpl();
    settle_markers();
    observe_resume();
    observe_axi();
    observe_db();
    count_hazards();
  endfunction

  // Count the cycles that the stall tests aim at: a queue write while write data waits, and a
  // QP-state write while the walk waits to load a request. The model tells when they happen.
  function automatic void count_hazards();
    if (((d_axi_awvalid === 1'b1 && !axi_awready) || (d_axi_wvalid === 1'b1 && !axi_wready)) && model.f2_valid &&
        model.f2_miss)
      queue_writes_in_stall++;
    if (int'(model.walk_phase) == MODEL_WALK_LOAD && model.f3_valid && !model.listed[model.f3_slot] &&
        model.f3_epoch == model.epoch[model.f3_slot])
      walk_holds++;
  endfunction

  // Register master
  function automatic int unsigned reg_post(logic we, logic [7:0] addr, logic [31:0] wdata);
    reg_op_t op;
    op.we = we;
    op.addr = addr;
    op.wdata = wdata;
    op.id = reg_next_id++;
    reg_queue.push_back(op);
    if (we) note_ring_write(addr, wdata);
    return op.id;
  endfunction

  task automatic reg_wait_for(int unsigned id);
    int waited = 0;
    while (reg_completed < id) begin
      @(posedge clk_reg);
      if (++waited > 2000) begin
        fail($sformatf("register access %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    int unsigned id = reg_post(1'b1, addr, wdata);
    reg_wait_for(id);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata);
    int unsigned id = reg_post(1'b0, addr, '0);
    reg_wait_for(id);
    rdata = reg_results[id];
    if (reg_abandoned[id]) fail($sformatf("read of %02h was abandoned", addr));
  endtask

  function automatic void reg_finish(logic [31:0] rdata, bit abandoned);
    reg_results[reg_current.id] = rdata;
    reg_abandoned[reg_current.id] = abandoned;
    reg_completed = reg_current.id;
  endfunction

  function automatic void post_background_access();
    logic [7:0] addr;
    if (chance(80)) begin
      void'(reg_post(1'b0, $urandom_range(255, 0) & (chance(70) ? 8'h3f : 8'hff), '0));
    end else begin
      // write only where writes are ignored
      addr = 8'h10 + 8'($urandom_range(59, 0) * 4) + 8'($urandom_range(3, 0));
      void'(reg_post(1'b1, addr, $urandom));
    end
  endfunction

  function automatic void reg_drive();
    if (!rst_reg_n) begin
      if (reg_state == 1) reg_finish('0, 1'b1);
      reg_state = 0;
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = $urandom;
      reg_wdata = $urandom;
      return;
    end
    if (credit_return && credit_owed >= 2 && reg_queue.size() == 0) begin
      void'(reg_post(1'b1, CREDIT, credit_owed));
      credit_owed = 0;
    end
    if (reg_background && reg_state == 0 && reg_queue.size() == 0 && chance(40)) post_background_access();
    case (reg_state)
      0: begin
        if (reg_queue.size() > 0) begin
          reg_current = reg_queue.pop_front();
          reg_start_ps = reg_next_edge_ps;
          reg_req = 1'b1;
          reg_we = reg_current.we;
          reg_addr = reg_current.addr;
          reg_wdata = reg_current.wdata;
          reg_state = 1;
          reg_wait = 0;
        end else begin
          reg_req = 1'b0;
          reg_we = 1'($urandom);
          reg_addr = $urandom;
          reg_wdata = $urandom;
        end
      end
      2: reg_req = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic void reg_sample();
    reg_cycle++;
    if (!compare_on) return;
    if (d_reg_ack === 1'b1 && !reg_ack_high) reg_ack_rises++;
    reg_ack_high = d_reg_ack === 1'b1;
    compare("reg_ack", reg_cycle, m_reg_ack, d_reg_ack);
    compare("reg_rdata", reg_cycle, m_reg_rdata, d_reg_rdata);
    if (!rst_reg_n && d_reg_ack !== 1'b0) fail("reg_ack is high during the register reset");
    if (d_reg_ack !== 1'b1 && d_reg_rdata !== '0) fail("reg_rdata is not zero while reg_ack is low");
    case (reg_state)
      1: begin
        if (d_reg_ack === 1'b1) begin
          if (reg_current.we && d_reg_rdata !== '0) fail("reg_rdata is not zero for a write");
          reg_finish(d_reg_rdata, 1'b0);
          reg_state = 2;
          reg_wait = 0;
        end
      end
      2: begin
        if (d_reg_ack !== 1'b1) begin
          reg_state = 0;
        end else if (++reg_wait > 3) begin
          fail("reg_ack stayed high after reg_req fell");
          reg_state = 0;
        end
      end
      default: begin
        if (d_reg_ack === 1'b1) fail("reg_ack rose without a request");
      end
    endcase
  endfunction

  // Clocks
  task automatic wait_until_ps(longint target);
    real delay = ns(target) - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  function automatic longint next_reg_edge(longint from);
    longint edge_ps = from + reg_period_ps;
    longint offset = (edge_ps - (core_period_ps - core_high_ps)) % core_period_ps;
    // Keep the two clocks' edges apart: zero-delay models could order them either way.
    if (offset < 15 || offset > core_period_ps - 15) edge_ps += 30;
    return edge_ps;
  endfunction

  task automatic run_core_clock();
    int low_ps = core_period_ps - core_high_ps;
    core_next_edge_ps = low_ps;
    forever begin
      wait_until_ps(core_next_edge_ps - 1);
      core_sample();
      wait_until_ps(core_next_edge_ps);
      clk_core = 1'b1;
      core_next_edge_ps += core_period_ps;
      #(ns(DRIVE_PS));
      core_drive();
      #(ns(core_high_ps - DRIVE_PS));
      clk_core = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    longint edge_ps;
    reg_next_edge_ps = next_reg_edge(reg_phase_ps - reg_period_ps);
    forever begin
      edge_ps = reg_next_edge_ps;
      wait_until_ps(edge_ps - 1);
      reg_sample();
      wait_until_ps(edge_ps);
      clk_reg = 1'b1;
      reg_prev_edge_ps = edge_ps;
      reg_next_edge_ps = next_reg_edge(edge_ps);
      #(ns(DRIVE_PS));
      reg_drive();
      #(ns(reg_high_ps - DRIVE_PS));
      clk_reg = 1'b0;
    end
  endtask

  // Resets
  function automatic bit near_edge(longint now);
    longint core_prev = core_next_edge_ps - core_period_ps;
    longint times[6];
    times[0] = core_prev;
    times[1] = core_prev + core_high_ps;
    times[2] = core_next_edge_ps;
    times[3] = reg_prev_edge_ps;
    times[4] = reg_prev_edge_ps + reg_high_ps;
    times[5] = reg_next_edge_ps;
    foreach (times[i]) if (now > times[i] - 45 && now < times[i] + 45) return 1'b1;
    return 1'b0;
  endfunction

  task automatic off_edge();
    repeat (100) begin
      if (!near_edge(now_ps())) return;
      #(0.05);
    end
  endtask

  function automatic void flush_core_state();
    flt_queue.delete();
    late_records.delete();
    late_due.delete();
    records.delete();
    made_at.delete();
    faults.delete();
    fault_of_tag.delete();
    fault_order.delete();
    rx_queue.delete();
    db_queue.delete();
    host_pending.delete();
    pages.delete();
    open_pages.delete();
    for (int i = 0; i < 64; i++) begin
      last_gen[i] = '0;
      index_open[i] = 1'b0;
    end
    for (int slot = 0; slot < 256; slot++) begin
      received[slot].delete();
      slot_phase[slot] = IDLE;
      slot_tag[slot] = '0;
      resume_count[slot] = 0;
      markers_taken[slot] = 0;
      markers_in_flight[slot] = 0;
      markers_open[slot] = 0;
      joined_at[slot] = -1;
      owed[slot].delete();
      slot_markers[slot].delete();
      in_list[slot].delete();
      watch_from[slot] = -1;
      hold_ended[slot] = 1'b0;
    end
    rx_beat = 0;
    rx_hold = 1'b0;
    held_packets = 0;
    grant_pending = 1'b0;
    rpl_active = 1'b0;
    req_cycles = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_pending = 1'b0;
    credit_owed = 0;
    live_pages = 0;
    burst_left = 0;
    rx_burst_left = 0;
    records_accepted = 0;
    records_listing = 0;
    descriptors = 0;
    open_faults = 0;
    resumes = 0;
    replayed = 0;
    ring_writes = 0;
    axi_error_count = 0;
    retry_due = 1'b0;
    aw_stall = -1;
    w_stall = -1;
    bresp_plan.delete();
    b_delay_plan.delete();
    stale_expected = 0;
    stray_certain = 0;
    stray_possible = 0;
    marker_log.delete();
    listed_markers = 0;
    early_replays.delete();
    last_served = -1;
    started_slot = -1;
    take_floor = 0;
    next_take_floor = 0;
    rpl_idle_cycles = 0;
    rx_paused = 1'b0;
    ring_base_now = '0;
    ring_bases.delete();
    ring_bases.push_back('0);
    ring_sizes.delete();
    ring_sizes.push_back(0);
    hold_rpl = 1'b0;
    hold_sch = 1'b0;
    hold_rsp = 1'b0;
    hold_aw = 1'b0;
    hold_w = 1'b0;
  endfunction

  task automatic assert_core_reset();
    off_edge();
    rst_core_n = 1'b0;
    core_reset_mark = 1'b1;
    flush_core_state();
    #(0.002);
    if (compare_on && !core_handshakes_low()) fail("a ready or valid output stayed high after rst_core_n fell");
  endtask

  task automatic release_core_reset();
    off_edge();
    rst_core_n = 1'b1;
  endtask

  task automatic assert_reg_reset();
    off_edge();
    rst_reg_n = 1'b0;
    #(0.002);
    if (compare_on && d_reg_ack !== 1'b0) fail("reg_ack stayed high after rst_reg_n fell");
  endtask

  task automatic release_reg_reset();
    off_edge();
    rst_reg_n = 1'b1;
  endtask

  task automatic learn_entries();
    logic [31:0] status;
    reg_read(STATUS, status);
    entries = status[5:0];
    if (entries < 24 || entries > 48) begin
      fail($sformatf("STATUS shows %0d free entries after reset", entries));
      entries = 32;
    end
    if (status[15:8] != CELLS || status[22:16] != 0)
      fail($sformatf("STATUS reads %08h after reset", status));
  endtask

  task automatic reset_all();
    note("reset");
    assert_core_reset();
    assert_reg_reset();
    compare_on = 1'b1;
    repeat (5) @(posedge clk_reg);
    release_reg_reset();
    repeat (3) @(posedge clk_core);
    release_core_reset();
    repeat (4) @(posedge clk_core);
    learn_entries();
  endtask

  // Common steps of the tests
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic setup_ring(logic [63:0] base, int size, int credits);
    void'(reg_post(1'b1, RING_BASE_LO, base[31:0]));
    void'(reg_post(1'b1, RING_BASE_HI, base[63:32]));
    void'(reg_post(1'b1, RING_SIZE, size));
    void'(reg_post(1'b1, CREDIT, credits));
  endtask

  task automatic wait_descriptors(longint count, int limit = 3000);
    int waited = 0;
    while (descriptors < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("waited for descriptor %0d, saw %0d", count, descriptors));
        return;
      end
    end
  endtask

  task automatic wait_records_taken(int limit = 2000);
    int waited = 0;
    while (flt_queue.size() > 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%0d fault records were never taken", flt_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_rx_taken(int limit = 5000);
    int waited = 0;
    while (rx_queue.size() > 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%0d packets were never taken", rx_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_replayed(int slot, int limit = 3000);
    int waited = 0;
    while (received[slot].size() > 0 || (rpl_active && rpl_packet.slot == slot)) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%0d packets of slot %0d were never replayed", received[slot].size(), slot));
        return;
      end
    end
  endtask

  task automatic wait_resumes(int slot, int count, int limit = 3000);
    int waited = 0;
    while (resume_count[slot] < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("slot %0d saw %0d of %0d resume requests", slot, resume_count[slot], count));
        return;
      end
    end
  endtask

  // The marker follows its resume request, which may wait at sch_ or rsp_ after replay has begun.
  task automatic send_marker(int slot, int limit = 3000);
    int waited = 0;
    while (owed[slot].size() == 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("slot %0d has no resume request left to answer", slot));
        return;
      end
    end
    push_marker(slot);
  endtask

  task automatic wait_markers_settled(int slot, int limit = 3000);
    int waited = 0;
    while (markers_open[slot] > 0 || markers_in_flight[slot] > 0 || owed[slot].size() > 0 ||
           in_list[slot].size() > 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("the marker of slot %0d was never seen to end its hold", slot));
        return;
      end
    end
  endtask

  task automatic wait_fault_resumes(logic [15:0] key, int count, int limit = 2000);
    int waited = 0;
    while (fault_resumes(key) < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("fault (%0d, %0d) resumed %0d of %0d slots", key[15:8], key[7:0], fault_resumes(key), count));
        return;
      end
    end
  endtask

  task automatic fault_key_of(logic [63:0] tag, output logic [15:0] key);
    int waited = 0;
    while (!fault_of_tag.exists(tag)) begin
      @(posedge clk_core);
      if (++waited > 3000) begin
        fail("a fault was never described");
        key = '0;
        return;
      end
    end
    key = fault_of_tag[tag];
  endtask

  task automatic ack_tag(logic [63:0] tag);
    logic [15:0] key;
    fault_key_of(tag, key);
    push_ack(key);
  endtask

  function automatic logic [15:0] oldest_open_fault();
    foreach (fault_order[i]) if (!fault_acked(fault_order[i])) return fault_order[i];
    return 16'hffff;
  endfunction

  task automatic set_free(int target);
    logic [31:0] status;
    logic [15:0] key;
    int free;
    for (int round = 0; round < 200; round++) begin
      reg_read(STATUS, status);
      free = status[5:0];
      if (free == target) return;
      if (free > target) begin
        for (int i = 0; i < free - target; i++) void'(push_record(new_slot(), new_tag()));
        wait_records_taken();
        cycles(30);
      end else begin
        key = oldest_open_fault();
        if (key != 16'hffff) push_ack(key);
        cycles(30);
      end
    end
    fail($sformatf("could not bring the table to %0d free entries", target));
  endtask

  function automatic bit markers_owed();
    for (int slot = 0; slot < 256; slot++) if (owed[slot].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit block_busy();
    return markers_owed() || flt_queue.size() > 0 || late_records.size() > 0 || rx_queue.size() > 0 ||
           db_queue.size() > 0 || held_packets > 0 || host_pending.size() > 0 || open_faults > 0 || aw_done ||
           w_done || b_pending || retry_due || rpl_active || grant_pending || d_rpl_req === 1'b1 ||
           d_sch_valid === 1'b1 || d_rsp_valid === 1'b1 || d_axi_awvalid === 1'b1 || d_axi_wvalid === 1'b1;
  endfunction

  task automatic check_register(logic [7:0] addr, string name, longint expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, 32'(expected)));
  endtask

  task automatic drain_and_check();
    int quiet = 0;
    int waited = 0;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] addresses[10] = '{STATUS, FAULTS, COALESCED, STALE_ACKS, JOINS_SKIPPED, RESUMED, REPLAYED, PRODUCER,
                                  AXI_ERRORS, STRAY_MARKERS};
    string names[10] = '{"STATUS", "FAULTS", "COALESCED", "STALE_ACKS", "JOINS_SKIPPED", "RESUMED", "REPLAYED",
                         "PRODUCER", "AXI_ERRORS", "STRAY_MARKERS"};
    logic [31:0] counts[10];
    longint expected[10];
    note("draining");
    rx_paused = 1'b0;
    workload_generate = 1'b0;
    host_auto = 1'b1;
    host_delay_min = 4;
    host_delay_max = 20;
    marker_auto = 1'b1;
    marker_delay_max = 30;
    credit_return = 1'b1;
    junk_doorbells = 1'b0;
    gnt_mode = GNT_RANDOM;
    gnt_percent = 70;
    tready_percent = 85;
    sch_percent = 80;
    rsp_percent = 80;
    rx_gap_percent = 0;
    void'(reg_post(1'b1, CREDIT, 256));
    while (quiet < 300) begin
      @(posedge clk_core);
      if (waited % 64 == 0) ack_all_described();
      if (block_busy()) quiet = 0;
      else quiet++;
      if (++waited > 60000) begin
        fail($sformatf("the block did not drain: %0d packets held, %0d faults open, %0d records waiting",
                       held_packets, open_faults, flt_queue.size()));
        note($sformatf("%0d packets and %0d doorbells waiting, %0d acknowledgements due",
                       rx_queue.size(), db_queue.size(), host_pending.size()));
        note($sformatf("write %b%b%b, replay %b%b%b, resume %b%b", aw_done, w_done, b_pending, rpl_active,
                       grant_pending, d_rpl_req, d_sch_valid, d_rsp_valid));
        for (int slot = 0; slot < 256; slot++)
          if (received[slot].size() > 0) note($sformatf("slot %0d holds %0d packets", slot, received[slot].size()));
        break;
      end
    end
    settle_all();
    reg_background = 1'b0;
    credit_return = 1'b0;
    while (reg_state != 0 || reg_queue.size() > 0) @(posedge clk_reg);

    // Read them in one loop to keep the compiled bench small.
    note("checking the registers");
    expected = '{0, descriptors, records_accepted - descriptors, stale_expected, records_accepted - records_listing,
                 resumes, replayed, ring_writes, axi_error_count, 0};
    foreach (addresses[i]) reg_read(addresses[i], counts[i]);
    status = counts[0];
    if (status[5:0] != entries || status[15:8] != CELLS || status[22:16] != 0)
      fail($sformatf("STATUS reads %08h when drained", status));
    for (int i = 1; i < 9; i++)
      if (counts[i] !== 32'(expected[i])) fail($sformatf("%s reads %0d, expected %0d", names[i], counts[i],
                                                         32'(expected[i])));
    value = counts[9];
    if (value < stray_certain || value > stray_certain + stray_possible)
      fail($sformatf("STRAY_MARKERS reads %0d, expected %0d to %0d", value, stray_certain,
                     stray_certain + stray_possible));
    if (resumes != records_listing)
      fail($sformatf("%0d resume requests for %0d records that listed their slot", resumes, records_listing));
    if (early_replays.size() > 0)
      fail($sformatf("%0d packets of slot %0d left before the resume that they waited for", early_replays.size(),
                     early_replays[0].slot));
  endtask

  // Workload traffic
  task automatic workload_begin();
    logic [63:0] base = {$urandom, 32'h0} | (64'($urandom_range(255, 0)) << 12);
    setup_ring(base, 3, 8);
    slot_pool.delete();
    while (slot_pool.size() < 64) begin
      int slot = $urandom % 256;
      bit taken = 1'b0;
      foreach (slot_pool[i]) if (slot_pool[i] == slot) taken = 1'b1;
      if (!taken) slot_pool.push_back(slot);
    end
    gnt_mode = GNT_RANDOM;
    gnt_percent = 75;
    tready_percent = 90;
    sch_percent = 85;
    rsp_percent = 85;
    aw_percent = 80;
    w_percent = 80;
    b_delay_max = 4;
    bresp_error_percent = 3;
    host_auto = 1'b1;
    host_delay_min = 30;
    host_delay_max = 250;
    credit_return = 1'b1;
    marker_auto = 1'b1;
    marker_delay_max = 120;
    junk_doorbells = 1'b1;
    reg_background = 1'b1;
    rx_gap_percent = 0;
    live_limit = 24;
    workload_on = 1'b1;
    workload_generate = 1'b1;
  endtask

  task automatic test_workload();
    longint start;
    logic [63:0] base;
    reset_all();
    workload_begin();
    stats_on = 1'b1;
    start = core_cycle;
    for (int step = 0; step < WORKLOAD_CYCLES / 1000; step++) begin
      cycles(1000);
      if (step == WORKLOAD_CYCLES / 2000) begin
        // move the ring while descriptors are written
        base = {$urandom, 32'h0} | (64'($urandom_range(255, 0)) << 12);
        void'(reg_post(1'b1, RING_BASE_HI, base[63:32]));
        void'(reg_post(1'b1, RING_BASE_LO, base[31:0]));
      end
      if (step % 6 == 5)
        note($sformatf("%0d cycles, %0d records, %0d descriptors, %0d packets replayed", core_cycle - start,
                       records_accepted, descriptors, replayed));
    end
    drain_and_check();
    stats_on = 1'b0;
    $display("FIGURE intake_beats_per_cycle %.3f",
             rx_allowed_cycles == 0 ? 0.0 : real'(rx_taken_cycles) / real'(rx_allowed_cycles));
    $display("FIGURE fault_records_per_cycle %.3f",
             flt_offered_cycles == 0 ? 0.0 : real'(flt_taken_cycles) / real'(flt_offered_cycles));
    $display("FIGURE intake_held_cycles_few_entries %0d", flt_held_few_entries);
    $display("FIGURE intake_held_cycles_queue_full %0d", flt_held_queue_full);
    $display("FIGURE intake_held_cycles_no_credit %0d", flt_held_no_credit);
    $display("FIGURE intake_held_open_entries %.1f",
             flt_held_few_entries == 0 ? 0.0 : real'(flt_held_open_entries) / real'(flt_held_few_entries));
    $display("FIGURE intake_held_closed_entries %.1f",
             flt_held_few_entries == 0 ? 0.0 : real'(flt_held_closed_entries) / real'(flt_held_few_entries));
    $display("FIGURE cycles %0d", core_cycle - start);
  endtask

  // Back-to-back misses and the allocation candidate (R1, case 2)
  task automatic test_coalesce();
    longint base;
    logic [15:0] victim;
    reset_all();
    setup_ring(64'h0000_0040_0000_0000, 6, 4000);
    aw_percent = 100;
    w_percent = 100;

    note("back-to-back misses with many free entries");
    repeat (6) void'(push_record(new_slot(), new_tag()));
    wait_descriptors(6);

    note("back-to-back misses with two free entries");
    set_free(2);
    base = descriptors;
    repeat (4) void'(push_record(new_slot(), new_tag()));
    cycles(40);
    wait_descriptors(base + 2);
    if (flt_queue.size() != 2) fail($sformatf("%0d records taken with two free entries", 4 - flt_queue.size()));

    note("one free entry");
    push_ack(oldest_open_fault());
    cycles(40);
    if (flt_queue.size() != 2) fail("a record was taken with one free entry");

    note("two free entries again");
    push_ack(oldest_open_fault());
    wait_records_taken(300);
    wait_descriptors(base + 4);

    note("an entry freed during a burst of misses");
    for (int k = 0; k < 16; k++) begin
      set_free(k % 2 == 0 ? 3 : 2);
      victim = oldest_open_fault();
      if (k < 7) begin
        push_ack(victim);
        cycles(7 - k);
        repeat (k % 2 == 0 ? 3 : 2) void'(push_record(new_slot(), new_tag()));
      end else begin
        repeat (k % 2 == 0 ? 3 : 2) void'(push_record(new_slot(), new_tag()));
        cycles(k - 7);
        push_ack(victim);
      end
      wait_records_taken(600);
      cycles(20);
    end

    note("a full table, then entries freed on either side of the last one allocated");
    for (int k = 0; k < 4; k++) full_table_release();
    drain_and_check();
  endtask

  // The walk frees one entry at a time, so the candidate of a full table always finds a single
  // free entry. The descriptors show which entries the misses take.
  task automatic full_table_release();
    logic [31:0] status;
    logic [15:0] chosen[$];
    int last;
    longint base;
    set_free(2);
    base = descriptors;
    repeat (2) void'(push_record(new_slot(), new_tag()));
    wait_descriptors(base + 2);
    cycles(4);
    reg_read(STATUS, status);
    if (status[5:0] != 0) fail($sformatf("STATUS shows %0d free entries in a full table", status[5:0]));

    // acknowledge the first open entry above the last allocation, and one below it
    last = fault_order[fault_order.size() - 1][15:8];
    foreach (fault_order[i])
      if (!fault_acked(fault_order[i]) && fault_order[i][15:8] > last && chosen.size() == 0)
        chosen.push_back(fault_order[i]);
    foreach (fault_order[i])
      if (!fault_acked(fault_order[i]) && fault_order[i][15:8] < last && chosen.size() < 2)
        chosen.push_back(fault_order[i]);
    foreach (chosen[i]) push_ack(chosen[i]);
    cycles(30);
    base = descriptors;
    repeat (2) void'(push_record(new_slot(), new_tag()));
    wait_records_taken(600);
    wait_descriptors(base + 2);
  endtask

  // Packets, records and joins of one slot (R2, case 1)
  task automatic test_qp_order();
    int slot;
    int slots[5];
    int group[$];
    logic [63:0] tag;
    logic [63:0] second;
    logic [15:0] key;
    logic [15:0] second_key;
    reset_all();
    setup_ring(64'h0000_1234_0000_0000, 8, 4000);

    note("a record and a packet of one slot in one cycle, and in either order");
    for (int offset = -3; offset <= 3; offset++) begin
      slot = new_slot();
      tag = new_tag();
      group.push_back(slot);
      if (offset < 0) begin
        push_packet(slot, pick(2, 12));
        cycles(-offset);
        void'(push_record(slot, tag));
      end else begin
        void'(push_record(slot, tag));
        cycles(offset);
        push_packet(slot, pick(2, 12));
      end
      push_packet(slot, pick(2, 40));
      cycles(3);
      ack_tag(tag);
    end
    foreach (group[i]) wait_replayed(group[i]);
    foreach (group[i]) send_marker(group[i]);
    wait_rx_taken();

    note("packets of a slot during its replay, and a join during its replay");
    slot = new_slot();
    tag = new_tag();
    void'(push_record(slot, tag));
    repeat (4) push_packet(slot, 24);
    wait_rx_taken();
    tready_percent = 40;
    ack_tag(tag);
    while (replay_starts[slot] < 1) @(posedge clk_core);
    repeat (3) push_packet(slot, pick(6, 20));
    while (replay_starts[slot] < 2) @(posedge clk_core);
    second = new_tag();
    void'(push_record(slot, second));
    repeat (2) push_packet(slot, pick(2, 10));
    cycles(400);
    if (received[slot].size() == 0) fail("a slot that faulted again during its replay had all its packets replayed");
    ack_tag(second);
    wait_replayed(slot);
    send_marker(slot);
    tready_percent = 90;

    note("a slot that faults on a second page while listed on the first");
    tag = new_tag();
    second = new_tag();
    foreach (slots[i]) slots[i] = new_slot();
    for (int i = 0; i < 4; i++) begin
      void'(push_record(slots[i], tag));
      push_packet(slots[i], pick(2, 16));
    end
    void'(push_record(slots[1], second));
    void'(push_record(slots[4], second));
    void'(push_record(slots[2], second));
    push_packet(slots[4], pick(2, 16));
    fault_key_of(tag, key);
    fault_key_of(second, second_key);
    wait_rx_taken();
    // a marker for a listed slot is reached only after its walk, so it is stray
    push_stray_marker(slots[4], 4'd0);
    push_stray_marker(new_slot(), 4'($urandom));
    wait_rx_taken();
    push_ack(key);
    wait_fault_resumes(key, 4);
    cycles(50);
    if (fault_resumes(key) != 4) fail($sformatf("the first page resumed %0d slots", fault_resumes(key)));
    push_ack(second_key);
    wait_fault_resumes(second_key, 1);
    cycles(50);
    if (fault_resumes(second_key) != 1)
      fail($sformatf("the second page resumed %0d slots", fault_resumes(second_key)));
    drain_and_check();
  endtask

  // Records from new slots during a receive burst (R3)
  task automatic test_join_burst();
    int holders[4];
    int walkers[8];
    int newcomers[16];
    logic [31:0] keys[16];
    logic [63:0] hold_tag;
    logic [63:0] walk_tag;
    logic [63:0] burst_tags[4];
    longint first;
    reset_all();
    setup_ring(64'h0000_0000_8000_0000, 10, 4000);
    aw_percent = 100;
    w_percent = 100;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: sixteen new slots in sixteen cycles during a receive burst", round));
      hold_tag = new_tag();
      walk_tag = new_tag();
      foreach (holders[i]) begin
        holders[i] = new_slot();
        void'(push_record(holders[i], hold_tag));
      end
      foreach (walkers[i]) begin
        walkers[i] = new_slot();
        void'(push_record(walkers[i], walk_tag));
      end
      wait_records_taken();
      foreach (burst_tags[i]) burst_tags[i] = new_tag();
      foreach (newcomers[i]) newcomers[i] = new_slot();
      cycles(20);

      rx_gap_percent = 0;
      for (int i = 0; i < 12; i++) push_packet(holders[i % 4], 32);
      cycles(10 + round * 3);
      rx_stall_cycles = 0;
      ack_tag(walk_tag);
      cycles(round);
      foreach (newcomers[i]) begin
        case (round)
          0: keys[i] = push_record(newcomers[i], new_tag());
          1: keys[i] = push_record(newcomers[i], burst_tags[0]);
          default: keys[i] = push_record(newcomers[i], burst_tags[i % 4]);
        endcase
      end
      wait_records_taken(100);
      foreach (keys[i]) begin
        if (!records.exists(keys[i])) begin
          fail("a record of the burst was not taken");
        end else begin
          if (i == 0) first = records[keys[i]].cycle;
          if (records[keys[i]].cycle != first + i) fail("sixteen records from new slots were not taken in sixteen cycles");
        end
      end
      if (rx_stall_cycles != 0) fail($sformatf("rx_tready fell for %0d cycles during the burst", rx_stall_cycles));
      wait_rx_taken();
      ack_tag(hold_tag);
      ack_all_described();
      host_auto = 1'b1;
      host_delay_min = 2;
      host_delay_max = 10;
      foreach (holders[i]) wait_replayed(holders[i]);
      cycles(200);
      host_auto = 1'b0;
    end
    drain_and_check();
  endtask

  // Records on an acknowledged page during its walk (R4)
  task automatic test_ack_race();
    int members[6];
    int late;
    logic [63:0] tag;
    logic [15:0] key;
    logic [63:0] covered;
    reset_all();
    setup_ring(64'h0000_0000_0010_0000, 4, 4000);
    aw_percent = 100;
    w_percent = 100;
    for (int offset = -2; offset <= 22; offset++) begin
      if (offset % 6 == 0) note($sformatf("record %0d cycles after the acknowledgement", offset));
      tag = new_tag();
      foreach (members[i]) begin
        members[i] = new_slot();
        void'(push_record(members[i], tag));
      end
      push_packet(members[0], pick(2, 10));
      push_packet(members[5], pick(2, 10));
      fault_key_of(tag, key);
      late = new_slot();
      if (offset < 0) begin
        void'(push_record(late, tag));
        cycles(-offset);
        push_ack(key);
      end else begin
        push_ack(key);
        cycles(offset);
        void'(push_record(late, tag));
      end
      push_packet(late, pick(2, 6));
      cycles(40);
      if (fault_of_tag[tag] != key) push_ack(fault_of_tag[tag]);
      else if (offset > 0) fail("a record after the acknowledgement did not open a new fault");
      wait_replayed(late);
      wait_replayed(members[0]);
      wait_replayed(members[5]);
      send_marker(late);
    end
    drain_and_check();

    // Above, the entries closed just before a record on their page all have odd indexes. Here an
    // entry already covered is acknowledged alone, which moves the next allocation on by one.
    note("a record on each entry's page in the cycle after its close");
    host_auto = 1'b0;
    marker_auto = 1'b0;
    covered = '0;
    for (int round = 0; round < 4 * entries && covered != (64'd1 << entries) - 64'd1; round++) begin
      tag = new_tag();
      members[0] = new_slot();
      void'(push_record(members[0], tag));
      fault_key_of(tag, key);
      push_ack(key);
      if (covered[key[15:8]]) begin
        wait_fault_resumes(key, 1);
        send_marker(members[0]);
        continue;
      end
      covered[key[15:8]] = 1'b1;
      late = new_slot();
      cycles(1);
      void'(push_record(late, tag));
      cycles(40);
      if (fault_of_tag[tag] == key)
        fail($sformatf("a record in the cycle after the close joined entry %0d", key[15:8]));
      else
        push_ack(fault_of_tag[tag]);
      wait_resumes(late, 1);
      send_marker(members[0]);
      send_marker(late);
      wait_rx_taken();
    end
    if (covered != (64'd1 << entries) - 64'd1) fail("a record after the close did not meet every entry");
    drain_and_check();
  endtask

  // Each reset in each cycle of a register transfer (R5, case 4)
  task automatic start_credit_write(output int unsigned id, output longint start_ps);
    id = reg_post(1'b1, CREDIT, 1);
    do begin
      @(posedge clk_reg);
      #(ns(DRIVE_PS + 1));
    end while (!(reg_state == 1 && reg_current.id == id));
    start_ps = reg_start_ps;
    wait_until_ps(start_ps + 1);
  endtask

  task automatic check_after_reset(int expected_low, int expected_high, string what);
    logic [31:0] value;
    logic [31:0] pattern = $urandom;
    reg_write(RING_BASE_HI, pattern);
    reg_read(RING_BASE_HI, value);
    if (value !== pattern) fail($sformatf("%s: RING_BASE_HI reads %08h after writing %08h", what, value, pattern));
    reg_read(CREDIT, value);
    if (value < expected_low || value > expected_high)
      fail($sformatf("%s: CREDIT reads %0d, expected %0d to %0d", what, value, expected_low, expected_high));
  endtask

  task automatic test_reg_reset();
    int unsigned id;
    longint start_ps;
    logic [31:0] credit;
    logic [31:0] value;
    bit done_before;
    bit early;
    reset_all();

    note("core reset in each core cycle of a register write");
    for (int k = 0; k < 30; k++) begin
      start_credit_write(id, start_ps);
      cycles(k);
      #(ns(core_period_ps / 2));
      off_edge();
      done_before = reg_completed >= id;
      early = now_ps() < start_ps + core_period_ps;
      assert_core_reset();
      cycles(4);
      release_core_reset();
      reg_wait_for(id);
      if (reg_abandoned[id]) fail("a core reset abandoned a register access");
      if (done_before) check_after_reset(0, 0, "write finished before the core reset");
      // The handshake acts for two core edges after the fall, so an early write may be performed and lost
      else if (early) check_after_reset(0, 1, "write sent just before the core reset");
      else check_after_reset(0, 1, "write in flight in the core reset");
    end

    note("register reset in each register cycle of a write");
    for (int k = 0; k < 8; k++) begin
      reg_read(CREDIT, credit);
      start_credit_write(id, start_ps);
      repeat (k) @(posedge clk_reg);
      #(ns(reg_period_ps * (k % 4 + 1) / 5));
      off_edge();
      done_before = reg_state == 2 || reg_completed >= id;
      assert_reg_reset();
      repeat (4) @(posedge clk_reg);
      release_reg_reset();
      reg_wait_for(id);
      if (done_before) check_after_reset(credit + 1, credit + 1, "write finished before the register reset");
      else check_after_reset(credit, credit + 1, "write abandoned by the register reset");
    end

    note("both resets together");
    for (int k = 0; k < 6; k++) begin
      start_credit_write(id, start_ps);
      repeat (k) @(posedge clk_reg);
      #(ns(reg_period_ps / 3));
      off_edge();
      assert_core_reset();
      assert_reg_reset();
      repeat (4) @(posedge clk_reg);
      release_reg_reset();
      release_core_reset();
      reg_wait_for(id);
      check_after_reset(0, 1, "write in both resets");
    end

    note("register map");
    reg_write(CREDIT, 32'h0000_ffff);
    reg_write(CREDIT, 32'h0001_ffff);
    reg_read(CREDIT, value);
    if (value !== 32'd65535) fail($sformatf("CREDIT reads %0d after saturating", value));
    reg_write(RING_BASE_LO, 32'hffff_ffff);
    reg_read(RING_BASE_LO, value);
    if (value !== 32'hffff_ffe0) fail($sformatf("RING_BASE_LO reads %08h", value));
    reg_write(8'h07, 32'h1234_5678);
    reg_read(RING_BASE_HI, value);
    if (value !== 32'h1234_5678) fail("address bits 1:0 were not ignored");
    reg_write(RING_SIZE, 32'hffff_ff14);
    reg_read(RING_SIZE, value);
    reg_write(FAULTS, 32'hdead_beef);
    reg_write(8'h3c, 32'hdead_beef);
    for (int addr = 8'h38; addr < 256; addr += 12) begin
      reg_read(addr, value);
      if (value !== '0) fail($sformatf("unlisted address %02h reads %08h", addr, value));
    end
    reg_read(FAULTS, value);
    if (value !== '0) fail("a write changed FAULTS");

    test_scan_mode();
    void'(reg_post(1'b1, RING_BASE_LO, 32'h0));
    void'(reg_post(1'b1, RING_BASE_HI, 32'h0000_0100));
    void'(reg_post(1'b1, RING_SIZE, 5));
    void'(push_record(new_slot(), new_tag()));
    drain_and_check();
  endtask

  // Scan mode with the function clocks: both resets bypass their synchronizers
  task automatic scan_traffic();
    int slot = new_slot();
    logic [63:0] tag = new_tag();
    void'(push_record(slot, tag));
    push_packet(slot, pick(2, 10));
    ack_tag(tag);
    wait_replayed(slot);
    send_marker(slot);
    wait_rx_taken();
  endtask

  task automatic test_scan_mode();
    logic [31:0] value;
    logic [31:0] pattern;
    while (reg_state != 0 || reg_queue.size() > 0) @(posedge clk_reg);
    note("scan mode: a register access, traffic and each reset");
    off_edge();
    scan_mode = 1'b1;
    cycles(4);
    pattern = $urandom;
    reg_write(RING_BASE_HI, pattern);
    reg_read(RING_BASE_HI, value);
    if (value !== pattern) fail($sformatf("scan mode: RING_BASE_HI reads %08h after writing %08h", value, pattern));
    setup_ring(64'h0000_0000_0007_0000, 4, 64);
    scan_traffic();

    for (int k = 0; k < 3; k++) begin
      note($sformatf("scan mode: core reset at %0d/4 of a cycle", k + 1));
      push_packet(new_slot(), pick(2, 20));
      cycles(2);
      @(posedge clk_core);
      #(ns(core_period_ps * (k + 1) / 4));
      assert_core_reset();
      cycles(2 + k);
      #(ns(core_period_ps / 3));
      release_core_reset();
      learn_entries();
      setup_ring(64'h0000_0000_0007_0000, 4, 64);
      scan_traffic();
    end

    for (int k = 0; k < 3; k++) begin
      note($sformatf("scan mode: register reset at %0d/4 of a register cycle", k + 1));
      while (reg_state != 0 || reg_queue.size() > 0) @(posedge clk_reg);
      repeat (2) @(posedge clk_reg);
      #(ns(reg_period_ps * (k + 1) / 4));
      assert_reg_reset();
      repeat (2 + k) @(posedge clk_reg);
      #(ns(reg_period_ps / 3));
      release_reg_reset();
      pattern = $urandom;
      reg_write(RING_BASE_LO, pattern);
      reg_read(RING_BASE_LO, value);
      if (value !== (pattern & 32'hffff_ffe0))
        fail($sformatf("scan mode: RING_BASE_LO reads %08h after a register reset", value));
    end

    note("scan mode: both resets together");
    while (reg_state != 0 || reg_queue.size() > 0) @(posedge clk_reg);
    off_edge();
    assert_core_reset();
    assert_reg_reset();
    repeat (3) @(posedge clk_reg);
    release_reg_reset();
    cycles(1);
    release_core_reset();
    learn_entries();
    setup_ring(64'h0000_0000_0007_0000, 4, 64);
    scan_traffic();

    // leave scan mode only once both synchronizers are out of reset
    while (reg_state != 0 || reg_queue.size() > 0) @(posedge clk_reg);
    repeat (3) @(posedge clk_reg);
    off_edge();
    scan_mode = 1'b0;
    cycles(4);
  endtask

  // Grants against writes on the same memory pair (R6, case 5)
  task automatic test_pair_conflict();
    int resumed_slot;
    int holder;
    int freed;
    int writer;
    logic [63:0] tag;
    logic [63:0] holder_tag;
    logic [63:0] freed_tag;
    logic [63:0] writer_tag;
    reset_all();
    setup_ring(64'h0000_0000_0400_0000, 6, 4000);
    resumed_slot = new_slot();
    tag = new_tag();
    void'(push_record(resumed_slot, tag));
    ack_tag(tag);
    begin
      logic [15:0] key;
      fault_key_of(tag, key);
      wait_fault_resumes(key, 1);
    end
    for (int pattern = 0; pattern < 3; pattern++) begin
      note($sformatf("fragmented buffer, one cell held in %0d", pattern + 2));
      holder = new_slot();
      freed = new_slot();
      writer = new_slot();
      holder_tag = new_tag();
      freed_tag = new_tag();
      writer_tag = new_tag();
      void'(push_record(holder, holder_tag));
      void'(push_record(freed, freed_tag));
      void'(push_record(writer, writer_tag));
      for (int index = 0; index < CELLS - 4; index++)
        push_packet(index % (pattern + 2) == 0 ? holder : freed, pick(2, 8));
      wait_rx_taken();
      ack_tag(freed_tag);
      wait_replayed(freed);

      for (int delay = 0; delay < 8; delay++) begin
        gnt_mode = GNT_DELAY;
        gnt_delay = delay;
        if (delay % 2 == 0) begin
          push_packet(resumed_slot, pick(2, 20));
          push_packet(writer, 9);
        end else begin
          push_packet(writer, 9);
          push_packet(resumed_slot, pick(2, 20));
        end
        push_packet(writer, pick(2, 9));
        push_packet(writer, 9);
        push_packet(resumed_slot, 9);
        wait_rx_taken();
        wait_replayed(resumed_slot);
      end
      gnt_mode = GNT_RANDOM;
      ack_tag(holder_tag);
      ack_tag(writer_tag);
      wait_replayed(holder);
      wait_replayed(writer);
      send_marker(holder);
      send_marker(writer);
      send_marker(freed);
    end
    drain_and_check();

    note("every cell in use, then two cells freed in one cycle");
    for (int delay = 0; delay < RELEASE_DELAYS; delay++) double_release(delay);
    drain_and_check();
  endtask

  // After a reset the cells are taken in order: cells 0 to 9 for the early slot, 10 to 123 for the
  // held slot and 124 to 127 for the late slot. The early slot's replay frees cells 0 to 9, the held
  // slot takes cells 0 to 8 again, and a stray marker takes cell 9, the last free one. The grant of
  // the late slot's first packet comes before the marker, so that for some delay the read that frees
  // cell 124 falls in the marker's R1, where cell 9 is freed. The next cell is then 124, the first
  // free one after 9; taking cell 9 instead moves the later writes onto other memory pairs. The five
  // packets after the marker fit the cells that are free by then, and the next reset clears the rest.
  task automatic double_release(int delay);
    int early;
    int held;
    int late;
    logic [63:0] early_tag;
    logic [63:0] held_tag;
    logic [63:0] late_tag;
    reset_all();
    setup_ring(64'h0000_0000_0500_0000, 6, 4000);
    host_auto = 1'b0;
    marker_auto = 1'b0;
    tready_percent = 100;
    gnt_mode = GNT_OFF;
    gnt_percent = 100;
    early = new_slot();
    held = new_slot();
    late = new_slot();
    early_tag = new_tag();
    held_tag = new_tag();
    late_tag = new_tag();
    void'(push_record(early, early_tag));
    void'(push_record(held, held_tag));
    void'(push_record(late, late_tag));
    ack_tag(early_tag);
    wait_resumes(early, 1);

    // fill every cell, then free the early slot's cells
    repeat (10) push_packet(early, 2);
    repeat (114) push_packet(held, 2);
    repeat (4) push_packet(late, 8);
    wait_rx_taken();
    gnt_mode = GNT_RANDOM;
    wait_replayed(early);
    gnt_mode = GNT_OFF;
    ack_tag(late_tag);
    wait_resumes(late, 1);
    cycles(8);

    // refill cells 0 to 8, then grant and let the marker take cell 9 after the delay
    repeat (9) push_packet(held, 2);
    wait_rx_taken();
    cycles(4);
    gnt_mode = GNT_RANDOM;
    cycles(delay);
    push_stray_marker(new_slot(), 4'($urandom));
    for (int i = 0; i < 5; i++) push_packet(held, 2 + i * 3 % 7);
    wait_rx_taken();
    wait_replayed(late);
  endtask

  // Resets in mid-traffic at several phases (R7)
  task automatic test_reset_phase();
    reset_all();
    workload_begin();
    for (int i = 0; i < 7; i++) begin
      cycles(pick(300, 700));
      note($sformatf("core reset at %0d/8 of a cycle", i + 1));
      @(posedge clk_core);
      #(ns(core_period_ps * (i + 1) / 8));
      assert_core_reset();
      cycles(pick(4, 8));
      #(ns(core_period_ps * (7 - i) / 8));
      release_core_reset();
      cycles(3);
      workload_begin();
    end
    for (int i = 0; i < 4; i++) begin
      cycles(pick(300, 700));
      note($sformatf("register reset at %0d/5 of a register cycle", i + 1));
      @(posedge clk_reg);
      #(ns(reg_period_ps * (i + 1) / 5));
      assert_reg_reset();
      repeat (pick(4, 6)) @(posedge clk_reg);
      #(ns(reg_period_ps * (4 - i) / 5));
      release_reg_reset();
      // return credits that the reset may have abandoned
      void'(reg_post(1'b1, CREDIT, 4));
    end
    for (int i = 0; i < 2; i++) begin
      cycles(pick(300, 700));
      note("both resets in mid-traffic");
      @(posedge clk_core);
      #(ns(core_period_ps * (2 * i + 3) / 8));
      assert_core_reset();
      assert_reg_reset();
      repeat (pick(4, 6)) @(posedge clk_reg);
      release_reg_reset();
      cycles(pick(0, 3));
      release_core_reset();
      cycles(3);
      workload_begin();
    end
    cycles(1000);
    drain_and_check();
  endtask

  // Repeated and stale doorbells on a reused entry (R8)
  task automatic test_stale_ack();
    int rotation[8];
    logic [7:0] history[64][$];
    logic [63:0] tag;
    logic [15:0] key;
    int index;
    int uses;
    longint parked;
    reset_all();
    setup_ring(64'h0000_0000_0002_0000, 5, 2000);
    aw_percent = 100;
    w_percent = 100;
    b_delay_max = 0;
    sch_percent = 100;
    rsp_percent = 100;

    note("park all entries but two");
    for (int i = 0; i < entries - 2; i++) void'(push_record(new_slot(), new_tag()));
    wait_descriptors(entries - 2);
    parked = descriptors;
    foreach (rotation[i]) rotation[i] = new_slot();

    note("reuse the two free entries 520 times");
    for (int round = 0; round < 520; round++) begin
      tag = new_tag();
      void'(push_record(rotation[round % 8], tag));
      wait_descriptors(parked + round + 1);
      key = fault_of_tag[tag];
      index = key[15:8];
      history[index].push_back(key[7:0]);
      uses = history[index].size();
      if (uses == 5 || uses == 9) begin
        note($sformatf("doorbell from %0d uses ago on entry %0d", uses - 1, index));
        push_doorbell(index, history[index][0]);
        push_ack(key);
      end else if (uses == 257) begin
        note($sformatf("doorbell from 256 uses ago on entry %0d", index));
        push_doorbell(index, history[index][0]);
      end else begin
        push_ack(key);
      end
      if (round % 5 == 0) push_ack(key);
      if (round % 7 == 0) push_doorbell(8'(pick(entries, 255)), $urandom);
      wait_fault_resumes(key, 1, 300);
      if (round % 11 == 0) push_ack(key);
      if (round % 13 == 0 && uses > 2) push_doorbell(index, history[index][uses - 2]);
    end
    drain_and_check();
  endtask

  // Packets after a slot's last replay, then the marker (case 3)
  task automatic test_late_packet();
    int slot;
    logic [63:0] tag;
    int waited;
    reset_all();
    setup_ring(64'h0000_0000_0000_0800, 6, 4000);
    gnt_mode = GNT_DELAY;
    gnt_delay = 2;
    tready_percent = 100;
    for (int k = 0; k < 18; k++) begin
      if (k % 6 == 0) note($sformatf("packet %0d cycles into the last replay", k));
      slot = new_slot();
      tag = new_tag();
      void'(push_record(slot, tag));
      push_packet(slot, 3);
      push_packet(slot, pick(2, 12));
      wait_rx_taken();
      ack_tag(tag);
      waited = 0;
      while (!(received[slot].size() == 1 && d_rpl_req === 1'b1) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 2000) fail("the last held packet was never offered");
      cycles(k);
      push_packet(slot, 2 + k % 3);
      if (k % 3 == 0) send_marker(slot);
      wait_replayed(slot, 400);
      if (k % 3 == 1) begin
        cycles(k);
        push_packet(slot, 4);
        wait_replayed(slot, 400);
      end
      if (k % 3 != 0) send_marker(slot);
      wait_rx_taken();
    end
    gnt_mode = GNT_RANDOM;

    note("a second record of one diversion after its resume, then the next fault");
    foreach (LATE_RECORD_OFFSETS[i]) late_record(LATE_RECORD_OFFSETS[i]);
    drain_and_check();
  endtask

  // A late record may miss the closed entry and open a fault of its own, which is acknowledged but
  // must not resume the slot again. The marker of the first resume then ends the hold, and the packet
  // behind it waits for the next fault.
  task automatic late_record(int offset);
    int slot = new_slot();
    logic [63:0] tag = new_tag();
    logic [15:0] key;
    logic [15:0] next_key;
    record_t second;
    record_t next;
    longint base;
    int waited;
    gnt_mode = GNT_OFF;
    void'(push_record(slot, tag));
    second = make_record(slot, tag);
    push_packet(slot, pick(2, 8));
    fault_key_of(tag, key);
    wait_rx_taken();
    push_ack(key);
    cycles(offset);
    flt_queue.push_back(second);
    wait_records_taken();
    cycles(40);
    if (fault_of_tag[tag] != key) push_ack(fault_of_tag[tag]);
    wait_resumes(slot, 1);

    // marker 1, then the next fault's packet behind it while its record waits
    flush_markers(slot);
    next = make_record(slot, tag);
    push_packet(slot, pick(2, 8));
    wait_rx_taken();
    cycles(40);
    gnt_mode = GNT_RANDOM;
    waited = 0;
    while (received[slot].size() > 1 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_markers_settled(slot, 1000);
    cycles(30);
    if (received[slot].size() != 1) fail("the packet behind the first marker left before its own fault was taken");

    // the next fault resumes the slot once
    base = descriptors;
    flt_queue.push_back(next);
    wait_records_taken();
    wait_descriptors(base + 1);
    next_key = fault_of_tag[tag];
    push_ack(next_key);
    wait_resumes(slot, 2);
    wait_replayed(slot, 600);
    send_marker(slot);
    wait_rx_taken();
    cycles(40);
    if (resume_count[slot] != 2) fail($sformatf("slot %0d saw %0d resume requests for two faults", slot,
                                                resume_count[slot]));
  endtask

  // Forty-slot walk with replay withheld and the table nearly full (case 6)
  task automatic test_full_table();
    int members[40];
    logic [63:0] tag;
    logic [15:0] key;
    longint replayed_before;
    int waited;
    reset_all();
    setup_ring(64'h0000_0000_00a0_0000, 7, 4000);
    gnt_mode = GNT_OFF;
    aw_percent = 100;
    w_percent = 100;

    note("one page with forty slots");
    tag = new_tag();
    foreach (members[i]) begin
      members[i] = new_slot();
      void'(push_record(members[i], tag));
      push_packet(members[i], pick(2, 16));
    end
    fault_key_of(tag, key);
    wait_rx_taken();

    note("fill the table to one free entry");
    set_free(1);
    void'(push_record(new_slot(), new_tag()));
    cycles(30);
    if (flt_queue.size() != 1) fail("a record was taken with one free entry");

    note("acknowledge the forty-slot page with replay withheld");
    replayed_before = replayed;
    push_ack(key);
    wait_fault_resumes(key, 40, 1500);
    waited = 0;
    while (flt_queue.size() > 0 && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (flt_queue.size() > 0) fail("the walk did not free its entry while replay was withheld");
    if (replayed != replayed_before) fail("a packet was replayed without a grant");
    gnt_mode = GNT_RANDOM;
    drain_and_check();

    // Joins in increasing order make the walk descend, so the replay choice wraps at many places.
    host_auto = 1'b0;
    marker_auto = 1'b0;
    for (int round = 0; round < 4; round++) begin
      int group[$];
      note($sformatf("slots %0d mod 4 on one page", round));
      for (int slot = round; slot < 256; slot += 4) group.push_back(slot);
      sweep_round(group, round % 2 == 1);
    end
    drain_and_check();
    host_auto = 1'b0;
    marker_auto = 1'b0;
    for (int round = 0; round < 4; round++) begin
      int group[$];
      note($sformatf("slots %0d to %0d on one page", round * 64, round * 64 + 63));
      for (int slot = round * 64; slot < round * 64 + 64; slot++) group.push_back(slot);
      sweep_round(group, round % 2 == 0);
    end
    drain_and_check();
  endtask

  task automatic sweep_round(int group[$], bit withhold);
    logic [63:0] tag = new_tag();
    logic [15:0] key;
    foreach (group[i]) void'(push_record(group[i], tag));
    foreach (group[i]) begin
      push_packet(group[i], pick(2, 8));
      if (i % 3 == 0) push_packet(group[i], 2);
    end
    wait_rx_taken();
    fault_key_of(tag, key);
    gnt_mode = withhold ? GNT_OFF : GNT_RANDOM;
    push_ack(key);
    wait_fault_resumes(key, group.size(), 3000);
    cycles(20);
    gnt_mode = GNT_RANDOM;
    foreach (group[i]) wait_replayed(group[i]);

    // another packet into each emptied list, then the markers
    foreach (group[i]) push_packet(group[i], pick(2, 4));
    wait_rx_taken();
    foreach (group[i]) wait_replayed(group[i]);
    foreach (group[i]) send_marker(group[i]);
    wait_rx_taken();
  endtask

  // A slot that faults again before its marker arrives
  task automatic test_overlap_hold();
    int slot;
    int waited;
    logic [63:0] tag;
    logic [63:0] second;
    record_t delayed;
    reset_all();
    setup_ring(64'h0000_0000_0330_0000, 6, 4000);
    tready_percent = 100;

    note("marker behind a held packet, then a packet of the next fault whose record waits");
    for (int k = 0; k < 14; k++) begin
      slot = new_slot();
      tag = new_tag();
      void'(push_record(slot, tag));
      push_packet(slot, pick(2, 12));
      wait_rx_taken();
      gnt_mode = GNT_OFF;
      ack_tag(tag);
      wait_resumes(slot, 1);
      if (k % 2 == 1) push_packet(slot, pick(2, 6));
      send_marker(slot);

      // the next fault diverts a packet behind the marker while its record is held back
      second = new_tag();
      flush_markers(slot);
      delayed = make_record(slot, second);
      push_packet(slot, pick(2, 6));
      wait_rx_taken();
      gnt_mode = GNT_RANDOM;
      waited = 0;
      while (received[slot].size() > 1 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (k < 6) begin
        wait_markers_settled(slot);
        cycles(20 * k);
        if (received[slot].size() != 1) fail("the packet behind a marker left before its fault was taken");
      end else begin
        // offer the record in each cycle around the marker's replay step
        cycles(k - 6);
      end
      flt_queue.push_back(delayed);
      wait_records_taken();
      ack_tag(second);
      wait_replayed(slot);
      send_marker(slot);
      wait_rx_taken();
    end

    note("old marker held back until the next fault has been walked");
    for (int k = 0; k < 8; k++) begin
      slot = new_slot();
      tag = new_tag();
      void'(push_record(slot, tag));
      push_packet(slot, pick(2, 8));
      wait_rx_taken();
      ack_tag(tag);
      wait_resumes(slot, 1);
      wait_replayed(slot);
      if (k >= 4) cycles(k * 5);

      rx_paused = 1'b1;
      second = new_tag();
      void'(push_record(slot, second));
      if (k % 2 == 1) push_packet(slot, pick(2, 6));
      ack_tag(second);
      wait_resumes(slot, 2);
      cycles(k);
      rx_paused = 1'b0;
      push_packet(slot, pick(2, 6));
      wait_rx_taken();
      wait_replayed(slot, 600);
      send_marker(slot);
      wait_rx_taken();
    end

    note("stale marker of the other epoch between packets of a resumed slot");
    for (int k = 0; k < 4; k++) begin
      slot = new_slot();
      tag = new_tag();
      void'(push_record(slot, tag));
      push_packet(slot, pick(2, 8));
      wait_rx_taken();
      gnt_mode = GNT_OFF;
      ack_tag(tag);
      wait_resumes(slot, 1);
      push_stray_marker(slot, 4'(resume_count[slot] - 1 - k));
      push_packet(slot, pick(2, 8));
      wait_rx_taken();
      gnt_mode = GNT_RANDOM;
      wait_replayed(slot, 600);
      send_marker(slot);
      wait_rx_taken();
    end

    note("markers for free slots");
    wait_markers_settled(slot);
    cycles(4);
    for (int k = 0; k < 6; k++) begin
      push_stray_marker(k < 3 ? new_slot() : slot, 4'(k * 3));
      cycles(k);
    end
    wait_rx_taken();

    note("a marker that waits while its slot is resumed fifteen more times");
    for (int k = 0; k < 2; k++) epoch_limit(k + 1);
    drain_and_check();
  endtask

  // The first packet waits for its grant, so the marker of resume 1 waits behind it while the slot is
  // resumed up to epoch 0. That marker and the next fourteen are stray, and the marker of resume 16
  // ends the hold.
  task automatic epoch_limit(int spacing);
    int slot = new_slot();
    logic [63:0] tag = new_tag();
    longint replayed_before = replayed;
    logic [31:0] stray_before;
    logic [31:0] stray_after;
    gnt_mode = GNT_OFF;
    void'(push_record(slot, tag));
    push_packet(slot, pick(2, 8));
    wait_rx_taken();
    ack_tag(tag);
    wait_resumes(slot, 1);
    reg_read(STRAY_MARKERS, stray_before);
    for (int resume = 1; resume < 16; resume++) begin
      tag = new_tag();
      void'(push_record(slot, tag));
      if (resume % spacing == 0) push_packet(slot, pick(2, 6));
      ack_tag(tag);
      wait_resumes(slot, resume + 1);
    end
    flush_markers(slot);
    wait_rx_taken();
    cycles(20);
    if (replayed != replayed_before) fail("a packet was replayed without a grant");
    gnt_mode = GNT_RANDOM;
    wait_replayed(slot, 3000);
    wait_markers_settled(slot, 1000);
    reg_read(STRAY_MARKERS, stray_after);
    if (stray_after - stray_before != 15)
      fail($sformatf("STRAY_MARKERS rose by %0d for fifteen markers of past epochs", stray_after - stray_before));
  endtask

  // Error responses to descriptor writes
  task automatic test_bad_response();
    int slots[8];
    logic [63:0] page;
    logic [63:0] other;
    logic [63:0] base = 64'h0000_0000_0090_0000;
    logic [63:0] moved;
    logic [15:0] key;
    logic [31:0] value;
    longint errors_before;
    longint writes_before;
    reset_all();
    setup_ring(base, 4, 64);
    host_auto = 1'b0;
    marker_auto = 1'b0;
    aw_percent = 100;
    w_percent = 100;
    b_delay_max = 2;

    note("SLVERR on the first write of entry 0, then three hits and four other pages");
    bresp_plan.push_back(2'b10);
    page = new_tag();
    foreach (slots[i]) slots[i] = new_slot();
    void'(push_record(slots[0], page));
    push_packet(slots[0], pick(2, 8));
    wait_records_taken();
    cycles(6);
    for (int i = 1; i < 4; i++) begin
      void'(push_record(slots[i], page));
      push_packet(slots[i], pick(2, 8));
    end
    for (int i = 4; i < 8; i++) void'(push_record(slots[i], new_tag()));
    wait_records_taken();
    wait_rx_taken();
    wait_descriptors(5);
    fault_key_of(page, key);
    if (key != 16'h0001) fail($sformatf("page P has fault (%0d, %0d), expected (0, 1)", key[15:8], key[7:0]));
    check_register(FAULTS, "FAULTS", 5);
    check_register(COALESCED, "COALESCED", 3);
    check_register(PRODUCER, "PRODUCER", 5);
    check_register(AXI_ERRORS, "AXI_ERRORS", 1);
    reg_read(STATUS, value);
    if (value[5:0] != entries - 5) fail($sformatf("STATUS shows %0d free entries with five open", value[5:0]));

    note("acknowledge every fault; the four slots of page P resume");
    for (int i = 0; i < 5; i++) push_ack(fault_order[i]);
    wait_fault_resumes(key, 4);
    for (int i = 0; i < 4; i++) wait_replayed(slots[i]);
    for (int i = 0; i < 8; i++) send_marker(slots[i]);
    wait_rx_taken();

    note("several error responses in a row on one write");
    for (int round = 0; round < 12; round++) begin
      int count = round % 6 + 1;
      errors_before = axi_error_count;
      writes_before = ring_writes;
      for (int i = 0; i < count; i++) bresp_plan.push_back(i % 3 == 2 ? 2'b01 : (i % 2 == 0 ? 2'b10 : 2'b11));
      if (round % 4 == 3) b_delay_max = 12;
      page = new_tag();
      slots[0] = new_slot();
      slots[1] = new_slot();
      void'(push_record(slots[0], page));
      void'(push_record(slots[1], page));
      void'(push_record(new_slot(), new_tag()));
      push_packet(slots[1], pick(2, 6));
      wait_descriptors(descriptors + 2);
      if (axi_error_count - errors_before != count || ring_writes - writes_before != 2)
        fail($sformatf("%0d errors and %0d writes for %0d planned errors", axi_error_count - errors_before,
                       ring_writes - writes_before, count));
      b_delay_max = 2;
      ack_all_described();
      host_auto = 1'b1;
      host_delay_min = 2;
      host_delay_max = 10;
      fault_key_of(page, key);
      wait_fault_resumes(key, 2);
      wait_replayed(slots[1]);
      host_auto = 1'b0;
      send_marker(slots[0]);
      send_marker(slots[1]);
    end

    note("ring base rewritten between a failed write and its retry");
    for (int round = 0; round < 6; round++) begin
      moved = {32'(round + 1), 32'h00a0_0000 + 32'(round) * 32'h0001_0000};
      errors_before = axi_error_count;
      page = new_tag();
      other = new_tag();
      slots[0] = new_slot();
      slots[1] = new_slot();
      bresp_plan.push_back(round % 2 == 0 ? 2'b10 : 2'b11);
      if (round < 3) begin
        // rewrite while the failed write waits for its response
        b_delay_plan.push_back(140);
        void'(push_record(slots[0], page));
        while (!(aw_done && w_done)) @(posedge clk_core);
        void'(reg_post(1'b1, RING_BASE_HI, moved[63:32]));
        void'(reg_post(1'b1, RING_BASE_LO, moved[31:0]));
        while (reg_queue.size() > 0 || reg_state != 0) @(posedge clk_reg);
      end else begin
        // rewrite while the retry waits for axi_awready
        void'(push_record(slots[0], page));
        while (axi_error_count == errors_before) @(posedge clk_core);
        write_stall_min = 100;
        write_stall_max = 100;
        void'(reg_post(1'b1, RING_BASE_HI, moved[63:32]));
        void'(reg_post(1'b1, RING_BASE_LO, moved[31:0]));
        while (reg_queue.size() > 0 || reg_state != 0) @(posedge clk_reg);
      end
      void'(push_record(slots[1], other));
      wait_descriptors(descriptors + 2);
      write_stall_max = 0;
      if (last_ring_address !== (moved | ((64'(ring_writes - 1) & 64'hf) << 5)))
        fail($sformatf("the descriptor after the retry went to %0h, the moved ring is at %0h", last_ring_address,
                       moved));
      ack_all_described();
      host_auto = 1'b1;
      wait_resumes(slots[0], 1);
      wait_resumes(slots[1], 1);
      host_auto = 1'b0;
      send_marker(slots[0]);
      send_marker(slots[1]);
    end
    write_stall_max = 0;
    drain_and_check();
  endtask

  // Write channels held off while the queue takes new descriptors
  task automatic test_write_stall();
    reset_all();
    setup_ring(64'h0000_0000_0060_0000, 6, 4000);
    host_auto = 1'b1;
    host_delay_min = 4;
    host_delay_max = 40;
    marker_auto = 1'b1;
    marker_delay_max = 30;
    bresp_error_percent = 3;
    write_stall_min = 1;
    for (int step = 0; step < 6; step++) begin
      write_stall_max = step < 2 ? 6 : 20;
      note($sformatf("write channels held for 1 to %0d cycles", write_stall_max));
      repeat (1500) begin
        @(posedge clk_core);
        if (flt_queue.size() < 2 && chance(30)) void'(push_record(new_slot(), new_tag()));
      end
    end
    write_stall_max = 0;
    bresp_error_percent = 0;
    drain_and_check();
    $display("FIGURE queue_writes_in_write_stall %0d", queue_writes_in_stall);
    if (queue_writes_in_stall < 100)
      fail($sformatf("only %0d queue writes while a write waited", queue_writes_in_stall));
  endtask

  // Resume registers kept full while joins write the QP-state memory
  task automatic test_walk_stall();
    int members[$];
    int joiners[$];
    logic [63:0] tag;
    logic [63:0] others[3];
    logic [15:0] key;
    int waited;
    int phase;
    reset_all();
    setup_ring(64'h0000_0000_0070_0000, 6, 4000);
    for (int round = 0; round < 10; round++) begin
      host_auto = 1'b0;
      marker_auto = 1'b0;
      aw_percent = 100;
      w_percent = 100;
      note($sformatf("round %0d: a walk of twelve slots against full resume registers", round));
      members.delete();
      joiners.delete();
      tag = new_tag();
      foreach (others[i]) others[i] = new_tag();
      for (int i = 0; i < 12; i++) begin
        members.push_back(new_slot());
        void'(push_record(members[i], tag));
        push_packet(members[i], pick(2, 6));
      end
      fault_key_of(tag, key);
      wait_rx_taken();

      // hold both registers full for long stretches, with short windows that take one request
      sch_percent = 0;
      rsp_percent = 0;
      push_ack(key);
      waited = 0;
      phase = pick(20, 80);
      while (fault_resumes(key) < members.size() && waited < 6000) begin
        @(posedge clk_core);
        waited++;
        if (joiners.size() < 48 && chance(8)) begin
          joiners.push_back(new_slot());
          void'(push_record(joiners[$], others[$urandom % 3]));
        end
        if (--phase == 0) begin
          if (sch_percent == 0) begin
            sch_percent = 100;
            rsp_percent = 100;
            phase = pick(1, 2);
          end else begin
            sch_percent = 0;
            rsp_percent = 0;
            phase = pick(20, 80);
          end
        end
      end
      if (fault_resumes(key) < members.size())
        fail($sformatf("fault (%0d, %0d) resumed %0d of %0d slots", key[15:8], key[7:0], fault_resumes(key),
                       members.size()));
      sch_percent = 85;
      rsp_percent = 85;
      foreach (members[i]) wait_replayed(members[i]);
      drain_and_check();
    end
    $display("FIGURE walk_loads_held_over_joins %0d", walk_holds);
    if (walk_holds < 100) fail($sformatf("only %0d cycles with a join while the walk waited to load", walk_holds));
  endtask

  // Core reset in each core cycle of a register access, at several reset lengths
  task automatic test_reset_access();
    int lengths[2] = '{4, 11};
    string names[5] = '{"a write of CREDIT", "a read of CREDIT", "a write of STALE_ACKS",
                        "a read of STALE_ACKS", "a read of STATUS"};
    reset_all();
    for (int kind = 0; kind < 5; kind++) begin
      note($sformatf("core reset across %s", names[kind]));
      foreach (lengths[i]) begin
        // Sweep the read-only write and the STATUS read at the minimum length alone, to keep the run short
        if (kind >= 2 && i > 0) continue;
        for (int offset = -2; offset < 24; offset++) reset_during_access(kind, lengths[i], offset);
      end
    end
    setup_ring(64'h0000_0000_0080_0000, 4, 16);
    scan_traffic();
    drain_and_check();
  endtask

  // Kind 0 writes CREDIT, 1 reads it, 2 writes STALE_ACKS (read only), 3 reads it and 4 reads STATUS.
  task automatic reset_during_access(int kind, int length, int offset);
    logic [7:0] addr = kind < 2 ? CREDIT : (kind < 4 ? STALE_ACKS : STATUS);
    bit write = kind % 2 == 0 && kind < 4;
    logic [31:0] credit_before;
    logic [31:0] stale_before;
    logic [31:0] status_before;
    logic [31:0] value;
    int unsigned id;
    int unsigned rises;
    longint start_ps;
    bit acked_before;
    string what = $sformatf("%s %02h, reset %0d cycles from %0d", write ? "write" : "read", addr, length, offset);

    // known values ahead of the access
    if (kind < 2) begin
      reg_write(CREDIT, 32'(pick(1, 9)));
      reg_read(CREDIT, credit_before);
    end else if (kind < 4) begin
      repeat (2) push_doorbell(8'(pick(entries, 255)), $urandom);
      while (db_queue.size() > 0) @(posedge clk_core);
      cycles(3);
      reg_read(STALE_ACKS, stale_before);
    end else begin
      reg_read(STATUS, status_before);
    end
    while (reg_state != 0) @(posedge clk_reg);
    rises = reg_ack_rises;

    // start the access and drop the core reset in the chosen core cycle
    id = reg_post(write, addr, 32'h0003_0003);
    #(ns(DRIVE_PS + 1));
    while (!(reg_state == 1 && reg_current.id == id)) begin
      @(posedge clk_reg);
      #(ns(DRIVE_PS + 1));
    end
    start_ps = reg_start_ps + longint'(offset) * core_period_ps +
               core_period_ps * ((offset + length) % 4 * 2 + 1) / 8;
    if (now_ps() > start_ps) fail($sformatf("%s: the reset came late", what));
    wait_until_ps(start_ps);
    off_edge();
    acked_before = reg_completed >= id;
    assert_core_reset();
    cycles(length);
    #(ns(core_period_ps * ((offset + 2 * length) % 4 + 1) / 5));
    release_core_reset();
    reg_wait_for(id);
    while (reg_state != 0) @(posedge clk_reg);
    if (reg_abandoned[id]) fail($sformatf("%s: the access was abandoned", what));
    if (reg_ack_rises - rises != 1) fail($sformatf("%s: reg_ack rose %0d times", what, reg_ack_rises - rises));

    // a read returns the value before the reset or its reset value
    if (kind == 4) begin
      if (reg_results[id] !== status_before || status_before !== {16'h0, 8'(CELLS), 8'(entries)})
        fail($sformatf("%s: read %08h, %08h before the reset", what, reg_results[id], status_before));
    end else if (!write) begin
      logic [31:0] previous = kind == 1 ? credit_before : stale_before;
      if (reg_results[id] !== previous && reg_results[id] !== '0)
        fail($sformatf("%s: read %0d, expected %0d or zero", what, reg_results[id], previous));
      if (offset < 0 && reg_results[id] !== '0)
        fail($sformatf("%s: read %0d, requested during the reset", what, reg_results[id]));
      if (acked_before && reg_results[id] !== previous)
        fail($sformatf("%s: read %0d, acknowledged before the reset with %0d", what, reg_results[id], previous));
    end

    // only credits written after the reset remain, each once
    reg_read(CREDIT, value);
    if (kind == 0) begin
      if (value !== 32'd3 && value !== 32'd0) fail($sformatf("%s: CREDIT reads %0d, expected 0 or 3", what, value));
      if (offset < 0 && value !== 32'd3)
        fail($sformatf("%s: CREDIT reads %0d for a write requested during the reset", what, value));
      if (acked_before && value !== 32'd0)
        fail($sformatf("%s: CREDIT reads %0d for a write done before the reset", what, value));
    end else if (value !== '0) begin
      fail($sformatf("%s: CREDIT reads %0d", what, value));
    end
    if (kind == 2 || kind == 3) begin
      reg_read(STALE_ACKS, value);
      if (value !== '0) fail($sformatf("%s: STALE_ACKS reads %0d after the reset", what, value));
    end
    if (offset % 4 == 0) begin
      reg_read(CREDIT, credit_before);
      reg_write(CREDIT, 32'd7);
      reg_read(CREDIT, value);
      if (value !== credit_before + 32'd7)
        fail($sformatf("%s: CREDIT went from %0d to %0d for a write of 7", what, credit_before, value));
    end
  endtask

  // Replays in falling slot order, so that the search after the last served slot finds nothing each time
  // and every slot comes from the search that wraps to slot 0
  task automatic test_wrap_choice();
    int slot;
    logic [63:0] tag;
    reset_all();
    setup_ring(64'h0000_0000_0090_0000, 8, 4000);
    note("one fault a slot from slot 255 down, one slot in each group of four");
    for (int group = 63; group >= 0; group--) begin
      slot = 4 * group + group % 4;
      tag = new_tag();
      void'(push_record(slot, tag));
      push_packet(slot, pick(1, 3));
      wait_rx_taken();
      ack_tag(tag);
      wait_replayed(slot, 400);
      send_marker(slot);
    end
    wait_rx_taken();
    drain_and_check();
  endtask

  // Tests by name
  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "coalesce":      test_coalesce();
      "qp_order":      test_qp_order();
      "join_burst":    test_join_burst();
      "ack_race":      test_ack_race();
      "reg_reset":     test_reg_reset();
      "pair_conflict": test_pair_conflict();
      "reset_phase":   test_reset_phase();
      "stale_ack":     test_stale_ack();
      "late_packet":   test_late_packet();
      "full_table":    test_full_table();
      "overlap_hold":  test_overlap_hold();
      "bad_response":  test_bad_response();
      "write_stall":   test_write_stall();
      "walk_stall":    test_walk_stall();
      "reset_access":  test_reset_access();
      "wrap_choice":   test_wrap_choice();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Put every agent setting that a test may change back to its start value
  task automatic restore_agents();
    aw_percent = 80;
    w_percent = 80;
    b_delay_max = 4;
    bresp_error_percent = 0;
    bresp_plan.delete();
    b_delay_plan.delete();
    write_stall_min = 0;
    write_stall_max = 0;
    credit_return = 1'b0;
    gnt_delay = 0;
    gnt_mode = GNT_RANDOM;
    gnt_percent = 70;
    tready_percent = 90;
    sch_percent = 85;
    rsp_percent = 85;
    host_auto = 1'b0;
    host_delay_min = 30;
    host_delay_max = 250;
    junk_doorbells = 1'b0;
    live_limit = 24;
    marker_auto = 1'b0;
    marker_delay_max = 120;
    reg_background = 1'b0;
    rx_gap_percent = 0;
    rx_paused = 1'b0;
    workload_generate = 1'b0;
    workload_on = 1'b0;
    stats_on = 1'b0;
  endtask

  // Run control
  task automatic finish_run();
    $display("FIGURE replay_latency_cycles %0d", max_latency);
    $display("FIGURE port_mismatches %0d", mismatches);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, %0d port mismatches", test_name, errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_watchdog();
    #(ns(watchdog_ns * 1000));
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    finish_run();
  endtask

  task automatic run_error_limit();
    wait (errors > 200 || mismatches > 2000);
    fail("too many errors, stopping");
    finish_run();
  endtask

  initial begin
    static real period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    void'($urandom(seed));
    data_salt = $urandom;
    reg_phase_ps = pick(200, 3800);
    reg_high_ps = reg_period_ps / 2;
    for (int slot = 0; slot < 256; slot++) begin
      psn_next[slot] = $urandom & 32'h00ff_ffff;
      slot_dir[slot] = mix(slot + data_salt) & 1;
      replay_starts[slot] = 0;
    end
    flush_core_state();
    $display("%s: seed %0d, clk_core %0d ps, clk_reg %0d ps from %0d ps", test_name, seed, core_period_ps,
             reg_period_ps, reg_phase_ps);
    fork
      run_core_clock();
      run_reg_clock();
      run_watchdog();
      run_error_limit();
    join_none
    #(1.3);
    // Run each test of the plusarg in turn, joined by '+', each from the agents' defaults
    test_list = test_name;
    while (test_list.len() > 0) begin
      cut = test_list.len();
      for (int index = 0; index < test_list.len(); index++) begin
        if (test_list[index] == "+") begin
          cut = index;
          break;
        end
      end
      current_test = test_list.substr(0, cut - 1);
      test_list = cut < test_list.len() ? test_list.substr(cut + 1, test_list.len() - 1) : "";
      restore_agents();
      note($sformatf("test %s", current_test));
      run_test(current_test);
    end
    finish_run();
  end

endmodule
