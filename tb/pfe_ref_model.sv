// Pollux-PFE reference model

module pfe_ref_model #(
  parameter int FT_ENTRIES = 24
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // fault intake
  input  logic         flt_valid,
  output logic         flt_ready,
  input  logic [191:0] flt_data,

  // receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [31:0]  rx_tuser,

  // replay stream
  output logic         rpl_req,
  input  logic         rpl_gnt,
  output logic         rpl_tvalid,
  input  logic         rpl_tready,
  output logic [255:0] rpl_tdata,
  output logic [31:0]  rpl_tkeep,
  output logic         rpl_tlast,
  output logic [31:0]  rpl_tuser,

  // transmit scheduler link
  output logic         sch_valid,
  input  logic         sch_ready,
  output logic [63:0]  sch_data,

  // responder link
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // event ring writes
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // doorbell
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [63:0]  db_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  localparam int ENTRIES = FT_ENTRIES;
  localparam int CELLS = 128;
  localparam int SLOTS = 256;
  localparam int QUEUE_DEPTH = 64;
  localparam int FIFO_DEPTH = 3;

  typedef enum logic [1:0] {ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED} entry_state_e;
  typedef enum logic [1:0] {WALK_IDLE, WALK_READ, WALK_DATA, WALK_LOAD} walk_phase_e;
  typedef enum logic [2:0] {REPLAY_IDLE, REPLAY_MARKER, REPLAY_FIRST, REPLAY_HOLD, REPLAY_REQUEST,
                            REPLAY_STREAM} replay_phase_e;
  typedef enum logic [1:0] {WRITER_IDLE, WRITER_FETCH, WRITER_ISSUE, WRITER_RESPONSE} writer_phase_e;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [31:0]  user;
  } beat_t;

  // reset synchronizers
  logic [1:0] core_reset_sync;
  logic [1:0] port_reset_sync;
  logic [1:0] port_half_reset_sync;
  logic [1:0] core_half_reset_sync;
  logic [1:0] core_half_run_sync;
  logic       core_up;
  logic       port_up;
  logic       port_half_up;
  logic       core_half_up;
  logic       core_half_run;

  // fault table
  entry_state_e entry_state [ENTRIES];
  logic [63:0]  entry_tag [ENTRIES];
  logic [7:0]   entry_gen [ENTRIES];
  logic [7:0]   entry_head [ENTRIES];
  logic         entry_head_valid [ENTRIES];
  int           entry_candidate;
  logic         entry_candidate_valid;

  // fault pipeline
  logic         f0_valid;
  logic [191:0] f0_record;
  logic         f2_valid;
  logic         f2_miss;
  int           f2_entry;
  logic [191:0] f2_record;
  logic         f3_valid;
  int           f3_entry;
  logic [7:0]   f3_slot;
  logic [7:0]   f3_gen;
  logic [23:0]  f3_psn;
  logic         f3_dir;
  logic [3:0]   f3_epoch;

  // doorbell check
  logic         doorbell_valid;
  logic [15:0]  doorbell_id;

  // slot state
  logic         listed [SLOTS];
  logic         resumed [SLOTS];
  logic [3:0]   epoch [SLOTS];
  logic [63:0]  qp_word [SLOTS];
  logic         list_valid [SLOTS];
  logic [6:0]   list_head [SLOTS];
  logic [6:0]   list_tail [SLOTS];

  // resume walk
  walk_phase_e  walk_phase;
  int           walk_entry;
  logic [7:0]   walk_slot;
  logic [63:0]  walk_word;
  logic [3:0]   walk_epoch;

  // resume request registers
  logic         sch_full;
  logic [63:0]  sch_request;
  logic         rsp_full;
  logic [63:0]  rsp_request;

  // hold buffer cells
  logic         cell_free [CELLS];
  logic [6:0]   cell_next [CELLS];
  logic [2:0]   cell_count [CELLS];
  logic         cell_eop [CELLS];
  logic [4:0]   cell_bytes [CELLS];
  logic [23:0]  cell_psn [CELLS];
  logic         cell_marker [CELLS];
  logic [3:0]   cell_epoch [CELLS];
  logic [255:0] cell_beat [CELLS][8];
  int           cell_candidate;
  logic         cell_candidate_valid;

  // rx intake
  logic         rx_in_packet;
  int           rx_cell;
  int           rx_cell_beats;
  int           rx_first_cell;
  logic [7:0]   rx_slot;
  logic         r0_valid;
  logic         r0_marker;
  logic [3:0]   r0_epoch;
  logic         r0_first;
  logic         r0_last;
  logic         r0_continued;
  int           r0_cell;
  int           r0_beat;
  int           r0_previous_cell;
  int           r0_first_cell;
  logic [7:0]   r0_slot;
  logic [23:0]  r0_psn;
  logic [255:0] r0_data;
  logic [31:0]  r0_keep;
  logic         r1_valid;
  logic         r1_marker;
  logic [7:0]   r1_slot;
  int           r1_first_cell;
  int           r1_last_cell;

  // replay
  int            replay_last_served;
  logic          choice_valid;
  logic [7:0]    choice_slot;
  replay_phase_e replay_phase;
  logic [7:0]    replay_slot;
  int            replay_cell;
  int            replay_beat;
  logic          replay_done;
  logic          hold_valid;
  beat_t         hold_beat;
  logic          read_valid;
  logic          read_to_hold;
  beat_t         read_beat;
  beat_t         fifo [FIFO_DEPTH];
  int            fifo_count;
  logic          rpl_req_q;
  logic          grant_q;

  // descriptor queue and event writer
  logic [255:0]  desc_queue [QUEUE_DEPTH];
  int            queue_read;
  int            queue_write;
  int            queue_count;
  writer_phase_e writer_phase;
  logic [255:0]  writer_descriptor;
  logic          aw_valid_q;
  logic [63:0]   aw_addr_q;
  logic          w_valid_q;
  logic [255:0]  w_data_q;
  logic          b_ready_q;

  // registers and counters
  logic [31:0]  ring_base_lo;
  logic [31:0]  ring_base_hi;
  logic [4:0]   ring_size;
  logic [15:0]  credits;
  logic [31:0]  producer;
  logic [31:0]  count_faults;
  logic [31:0]  count_coalesced;
  logic [31:0]  count_stale_acks;
  logic [31:0]  count_joins_skipped;
  logic [31:0]  count_resumed;
  logic [31:0]  count_replayed;
  logic [31:0]  count_axi_errors;
  logic [31:0]  count_stray_markers;

  // register handshake, core half
  logic         req_meta;
  logic         req_sync;
  logic         req_seen;
  logic         access_pending;
  logic         ack_toggle;
  logic [31:0]  access_rdata;

  // register handshake, register half
  logic         req_toggle;
  logic         ack_meta;
  logic         ack_sync;
  logic         ack_seen;
  logic         port_busy;
  logic         ack_q;
  logic [31:0]  rdata_q;
  logic [7:0]   port_addr;
  logic         port_we;
  logic [31:0]  port_wdata;

  // derived counts
  int           free_entry_count;
  int           free_cell_count;

  // Search from the position after start, with wrap-around. Start itself is
  // searched last, and only when include_start is set.
  function automatic int search_after(input logic [SLOTS-1:0] vector, input int size, input int start,
                                      input logic include_start);
    for (int step = 1; step <= size; step++) begin
      int position;
      position = (start + step) % size;
      if (step == size && !include_start)
        return -1;
      if (vector[position])
        return position;
    end
    return -1;
  endfunction

  function automatic logic [63:0] page_tag(input logic [191:0] record);
    return {record[95:72], record[51:12]};
  endfunction

  function automatic logic [255:0] make_descriptor(input logic [191:0] record, input int entry,
                                                   input logic [7:0] gen);
    logic [255:0] descriptor;
    descriptor = '0;
    descriptor[152:0] = record[152:0];
    descriptor[165:160] = 6'(entry);
    descriptor[175:168] = gen;
    descriptor[255] = 1'b1;
    return descriptor;
  endfunction

  function automatic logic [63:0] make_qp_word(input int entry, input logic [7:0] gen, input logic [7:0] next,
                                               input logic next_valid, input logic dir, input logic [23:0] psn);
    logic [63:0] word;
    word = '0;
    word[5:0] = 6'(entry);
    word[15:8] = gen;
    word[23:16] = next;
    word[24] = next_valid;
    word[25] = dir;
    word[55:32] = psn;
    return word;
  endfunction

  function automatic logic [63:0] make_request(input logic [7:0] slot, input logic [63:0] word,
                                               input logic [3:0] slot_epoch);
    logic [63:0] request;
    request = '0;
    request[7:0] = slot;
    request[31:8] = word[55:32];
    request[37:32] = word[5:0];
    request[47:40] = word[15:8];
    request[51:48] = slot_epoch;
    return request;
  endfunction

  function automatic logic [31:0] keep_mask(input logic [4:0] bytes);
    return 32'((33'd1 << (int'(bytes) + 1)) - 33'd1);
  endfunction

  function automatic logic [63:0] ring_address();
    int size;
    logic [63:0] offset;
    size = (ring_size > 5'd16) ? 16 : int'(ring_size);
    offset = ({32'b0, producer} & ((64'd1 << size) - 64'd1)) << 5;
    return {ring_base_hi, ring_base_lo[31:5], 5'b0} | offset;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] address);
    logic [31:0] status;
    int entries_free;
    int cells_free;
    entries_free = 0;
    cells_free = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_state[e] == ENTRY_FREE)
        entries_free++;
    for (int c = 0; c < CELLS; c++)
      if (cell_free[c])
        cells_free++;
    status = '0;
    status[5:0] = 6'(entries_free);
    status[15:8] = 8'(cells_free);
    status[22:16] = 7'(queue_count);
    case (address[7:2])
      6'h00: return {ring_base_lo[31:5], 5'b0};
      6'h01: return ring_base_hi;
      6'h02: return {27'b0, ring_size};
      6'h03: return {16'b0, credits};
      6'h04: return producer;
      6'h05: return status;
      6'h06: return count_faults;
      6'h07: return count_coalesced;
      6'h08: return count_stale_acks;
      6'h09: return count_joins_skipped;
      6'h0A: return count_resumed;
      6'h0B: return count_replayed;
      6'h0C: return count_axi_errors;
      6'h0D: return count_stray_markers;
      default: return '0;
    endcase
  endfunction

  // synchronize the resets
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_reset_sync <= '0;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  always @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n)
      port_reset_sync <= '0;
    else
      port_reset_sync <= {port_reset_sync[0], 1'b1};

  // Both halves of the handshake use plain synchronizers of the register
  // reset, so the core half stops detecting before the register half clears.
  always @(posedge clk_reg)
    port_half_reset_sync <= {port_half_reset_sync[0], rst_reg_n};

  always @(posedge clk_core)
    core_half_reset_sync <= {core_half_reset_sync[0], rst_reg_n};

  // The core half detects and performs accesses on its own plain copy of the core
  // reset, so it stops two edges after the fall and runs again two edges after the core.
  always @(posedge clk_core)
    core_half_run_sync <= {core_half_run_sync[0], core_up};

  assign core_up = scan_mode ? rst_core_n : core_reset_sync[1];
  assign port_up = scan_mode ? rst_reg_n : port_reset_sync[1];
  assign port_half_up = scan_mode ? rst_reg_n : port_half_reset_sync[1];
  assign core_half_up = scan_mode ? rst_reg_n : core_half_reset_sync[1];
  assign core_half_run = scan_mode ? rst_core_n : core_half_run_sync[1];

  // drive the outputs from state
  always_comb begin
    free_entry_count = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_state[e] == ENTRY_FREE)
        free_entry_count++;
    free_cell_count = 0;
    for (int c = 0; c < CELLS; c++)
      if (cell_free[c])
        free_cell_count++;

    scan_out = '0;

    flt_ready = core_up && free_entry_count >= 2 && queue_count <= QUEUE_DEPTH - 3;
    rx_tready = core_up && ((rx_in_packet && rx_cell_beats < 8) || cell_candidate_valid);
    db_ready = core_up;

    rpl_req = core_up && rpl_req_q;
    rpl_tvalid = core_up && fifo_count > 0;
    rpl_tdata = rpl_tvalid ? fifo[0].data : '0;
    rpl_tkeep = rpl_tvalid ? fifo[0].keep : '0;
    rpl_tlast = rpl_tvalid ? fifo[0].last : 1'b0;
    rpl_tuser = rpl_tvalid ? fifo[0].user : '0;

    sch_valid = core_up && sch_full;
    sch_data = sch_valid ? sch_request : '0;
    rsp_valid = core_up && rsp_full;
    rsp_data = rsp_valid ? rsp_request : '0;

    axi_awvalid = core_up && aw_valid_q;
    axi_awaddr = axi_awvalid ? aw_addr_q : '0;
    axi_awlen = '0;
    axi_awsize = axi_awvalid ? 3'd5 : 3'd0;
    axi_awburst = axi_awvalid ? 2'd1 : 2'd0;
    axi_wvalid = core_up && w_valid_q;
    axi_wdata = axi_wvalid ? w_data_q : '0;
    axi_wstrb = axi_wvalid ? '1 : '0;
    axi_wlast = axi_wvalid;
    axi_bready = core_up && b_ready_q;

    reg_ack = port_up && ack_q;
    reg_rdata = reg_ack ? rdata_q : '0;
  end

  // step the core
  always @(posedge clk_core) begin : core_step
    logic flt_take;
    logic rx_take;
    logic db_take;
    logic grant;
    logic beat_out;
    logic sch_taken;
    logic rsp_taken;
    logic aw_taken;
    logic w_taken;
    logic b_taken;
    logic register_write;
    logic hit;
    int hit_entry;
    logic allocate;
    logic [SLOTS-1:0] free_vector;
    logic qp_write;
    int doorbell_entry;
    int lowest_closed;
    logic walk_reads;
    logic [7:0] walk_read_slot;
    logic load_sch;
    logic load_rsp;
    logic [63:0] load_request;
    logic marker;
    logic new_cell;
    int take_cell;
    int take_beat;
    logic allocate_cell;
    logic pair_written;
    int written_pair;
    logic link;
    logic [SLOTS-1:0] eligible;
    int choice;
    logic issue;
    logic issue_first;
    beat_t issue_beat;
    logic packet_removed;
    logic marker_step;
    logic marker_stray;
    logic marker_free;
    logic element_removed;
    logic [7:0] removed_slot;
    int removed_cell;
    logic removal_empties;
    beat_t next_fifo [FIFO_DEPTH];
    int next_fifo_count;
    logic fetch;
    int credit_sum;

    if (!core_up) begin
      // clear the core state
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[e] <= ENTRY_FREE;
        entry_gen[e] <= '0;
        entry_head_valid[e] <= 1'b0;
      end
      entry_candidate <= 0;
      entry_candidate_valid <= 1'b1;
      f0_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      doorbell_valid <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        listed[s] <= 1'b0;
        resumed[s] <= 1'b0;
        epoch[s] <= '0;
        list_valid[s] <= 1'b0;
      end
      walk_phase <= WALK_IDLE;
      sch_full <= 1'b0;
      rsp_full <= 1'b0;
      for (int c = 0; c < CELLS; c++)
        cell_free[c] <= 1'b1;
      cell_candidate <= 0;
      cell_candidate_valid <= 1'b1;
      rx_in_packet <= 1'b0;
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      replay_last_served <= SLOTS - 1;
      choice_valid <= 1'b0;
      replay_phase <= REPLAY_IDLE;
      replay_done <= 1'b0;
      hold_valid <= 1'b0;
      read_valid <= 1'b0;
      fifo_count <= 0;
      rpl_req_q <= 1'b0;
      grant_q <= 1'b0;
      queue_read <= 0;
      queue_write <= 0;
      queue_count <= 0;
      writer_phase <= WRITER_IDLE;
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      b_ready_q <= 1'b0;
      ring_base_lo <= '0;
      ring_base_hi <= '0;
      ring_size <= '0;
      credits <= '0;
      producer <= '0;
      count_faults <= '0;
      count_coalesced <= '0;
      count_stale_acks <= '0;
      count_joins_skipped <= '0;
      count_resumed <= '0;
      count_replayed <= '0;
      count_axi_errors <= '0;
      count_stray_markers <= '0;
    end else begin
      // sample transfers
      flt_take = flt_valid && flt_ready;
      rx_take = rx_tvalid && rx_tready;
      db_take = db_valid && db_ready;
      grant = rpl_req && rpl_gnt;
      beat_out = rpl_tvalid && rpl_tready;
      sch_taken = sch_valid && sch_ready;
      rsp_taken = rsp_valid && rsp_ready;
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      b_taken = axi_bready && axi_bvalid;
      register_write = access_pending && core_half_up && core_half_run && port_we;

      // compare the record in F1, allocate on a miss
      hit = 1'b0;
      hit_entry = 0;
      if (f0_valid)
        for (int e = 0; e < ENTRIES; e++)
          if (entry_state[e] == ENTRY_OPEN && entry_tag[e] == page_tag(f0_record)) begin
            hit = 1'b1;
            hit_entry = e;
          end
      allocate = f0_valid && !hit;
      if (allocate) begin
        entry_state[entry_candidate] <= ENTRY_OPEN;
        entry_tag[entry_candidate] <= page_tag(f0_record);
        entry_gen[entry_candidate] <= entry_gen[entry_candidate] + 8'd1;
        entry_head_valid[entry_candidate] <= 1'b0;
        count_faults <= count_faults + 1;
      end
      // Count a hit at the F1 edge, where a miss counts in FAULTS.
      if (f0_valid && hit)
        count_coalesced <= count_coalesced + 1;

      // choose the next fault-table candidate
      free_vector = '0;
      for (int e = 0; e < ENTRIES; e++)
        free_vector[e] = (entry_state[e] == ENTRY_FREE);
      if (allocate || !entry_candidate_valid) begin
        int found;
        found = search_after(free_vector, ENTRIES, entry_candidate, !entry_candidate_valid);
        entry_candidate_valid <= (found >= 0);
        if (found >= 0)
          entry_candidate <= found;
      end

      f2_valid <= f0_valid;
      f2_miss <= allocate;
      f2_entry <= allocate ? entry_candidate : hit_entry;
      f2_record <= f0_record;
      f0_valid <= flt_take;
      if (flt_take)
        f0_record <= flt_data;

      // queue the descriptor of a miss in F2, pass the join on
      if (f2_valid && f2_miss) begin
        desc_queue[queue_write] <= make_descriptor(f2_record, f2_entry, entry_gen[f2_entry]);
        queue_write <= (queue_write + 1) % QUEUE_DEPTH;
      end
      f3_valid <= f2_valid;
      f3_entry <= f2_entry;
      f3_slot <= f2_record[151:144];
      f3_gen <= entry_gen[f2_entry];
      f3_psn <= f2_record[143:120];
      f3_dir <= f2_record[152];
      f3_epoch <= f2_record[156:153];

      // link the slot at the head of the entry's list in F3
      // A late record, of a diversion whose resume has been read, is skipped like a listed slot's.
      qp_write = f3_valid && !listed[f3_slot] && f3_epoch == epoch[f3_slot];
      if (f3_valid && !qp_write)
        count_joins_skipped <= count_joins_skipped + 1;
      if (qp_write) begin
        qp_word[f3_slot] <= make_qp_word(f3_entry, f3_gen, entry_head[f3_entry], entry_head_valid[f3_entry],
                                         f3_dir, f3_psn);
        entry_head[f3_entry] <= f3_slot;
        entry_head_valid[f3_entry] <= 1'b1;
      end

      // check the doorbell taken last cycle
      if (doorbell_valid) begin
        doorbell_entry = int'(doorbell_id[7:0]);
        if (doorbell_entry < ENTRIES && entry_state[doorbell_entry] == ENTRY_OPEN &&
            entry_gen[doorbell_entry] == doorbell_id[15:8])
          entry_state[doorbell_entry] <= ENTRY_CLOSED;
        else
          count_stale_acks <= count_stale_acks + 1;
      end
      doorbell_valid <= db_take;
      if (db_take)
        doorbell_id <= db_data[15:0];

      // step the resume walk
      walk_reads = 1'b0;
      walk_read_slot = '0;
      load_sch = 1'b0;
      load_rsp = 1'b0;
      load_request = '0;
      case (walk_phase)
        WALK_IDLE: begin
          lowest_closed = -1;
          for (int e = ENTRIES - 1; e >= 0; e--)
            if (entry_state[e] == ENTRY_CLOSED)
              lowest_closed = e;
          // Wait on the lowest closed entry while a join for it is in flight.
          // Higher closed entries are not taken around it.
          if (lowest_closed >= 0 && !(f2_valid && f2_entry == lowest_closed) &&
              !(f3_valid && f3_entry == lowest_closed)) begin
            if (!entry_head_valid[lowest_closed]) begin
              entry_state[lowest_closed] <= ENTRY_FREE;
            end else begin
              // The first read goes out in the cycle after the take.
              walk_entry <= lowest_closed;
              walk_slot <= entry_head[lowest_closed];
              walk_phase <= WALK_READ;
            end
          end
        end
        WALK_READ: begin
          if (!qp_write) begin
            walk_reads = 1'b1;
            walk_read_slot = walk_slot;
            walk_word <= qp_word[walk_slot];
            walk_epoch <= epoch[walk_slot] + 4'd1;
            walk_phase <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          walk_phase <= WALK_LOAD;
        end
        WALK_LOAD: begin
          load_request = make_request(walk_slot, walk_word, walk_epoch);
          if (walk_word[25])
            load_rsp = !rsp_full || rsp_taken;
          else
            load_sch = !sch_full || sch_taken;
          if (load_sch || load_rsp) begin
            count_resumed <= count_resumed + 1;
            if (walk_word[24]) begin
              walk_slot <= walk_word[23:16];
              walk_phase <= WALK_READ;
            end else begin
              entry_state[walk_entry] <= ENTRY_FREE;
              walk_phase <= WALK_IDLE;
            end
          end
        end
        default: walk_phase <= WALK_IDLE;
      endcase

      // load or empty the resume request registers
      if (sch_taken)
        sch_full <= 1'b0;
      if (load_sch) begin
        sch_full <= 1'b1;
        sch_request <= load_request;
      end
      if (rsp_taken)
        rsp_full <= 1'b0;
      if (load_rsp) begin
        rsp_full <= 1'b1;
        rsp_request <= load_request;
      end

      // write the beat and its cell's metadata in R0
      pair_written = 1'b0;
      written_pair = 0;
      if (r0_valid)
        cell_marker[r0_cell] <= r0_marker;
      if (r0_valid && r0_marker)
        cell_epoch[r0_cell] <= r0_epoch;
      if (r0_valid && !r0_marker) begin
        pair_written = 1'b1;
        written_pair = (r0_cell + r0_beat) % 4;
        cell_beat[r0_cell][r0_beat] <= r0_data;
        cell_count[r0_cell] <= 3'(r0_beat);
        cell_eop[r0_cell] <= r0_last;
        cell_bytes[r0_cell] <= 5'($countones(r0_keep) - 1);
        if (r0_first)
          cell_psn[r0_cell] <= r0_psn;
        if (r0_continued)
          cell_next[r0_previous_cell] <= 7'(r0_cell);
      end
      r1_valid <= r0_valid && (r0_marker || r0_last);
      r1_marker <= r0_marker;
      r1_slot <= r0_slot;
      r1_first_cell <= r0_first_cell;
      r1_last_cell <= r0_cell;

      // take a beat, allocating a cell at a packet start or a full cell
      // A marker takes a cell of its own but leaves the packet state alone.
      allocate_cell = 1'b0;
      r0_valid <= rx_take;
      if (rx_take) begin
        marker = !rx_in_packet && rx_tkeep == '0;
        new_cell = !rx_in_packet || rx_cell_beats == 8;
        take_cell = new_cell ? cell_candidate : rx_cell;
        take_beat = new_cell ? 0 : rx_cell_beats;
        if (new_cell) begin
          allocate_cell = 1'b1;
          cell_free[take_cell] <= 1'b0;
        end
        r0_marker <= marker;
        r0_epoch <= rx_tuser[11:8];
        r0_first <= !rx_in_packet;
        r0_last <= marker || rx_tlast;
        r0_continued <= rx_in_packet && new_cell;
        r0_cell <= take_cell;
        r0_beat <= take_beat;
        r0_previous_cell <= rx_cell;
        r0_first_cell <= rx_in_packet ? rx_first_cell : take_cell;
        r0_slot <= rx_in_packet ? rx_slot : rx_tuser[7:0];
        r0_psn <= rx_tuser[31:8];
        r0_data <= rx_tdata;
        r0_keep <= rx_tkeep;
        if (!marker) begin
          rx_in_packet <= !rx_tlast;
          rx_cell <= take_cell;
          rx_cell_beats <= take_beat + 1;
          if (!rx_in_packet) begin
            rx_slot <= rx_tuser[7:0];
            rx_first_cell <= take_cell;
          end
        end
      end

      // choose the next cell candidate
      free_vector = '0;
      for (int c = 0; c < CELLS; c++)
        free_vector[c] = cell_free[c];
      if (allocate_cell || !cell_candidate_valid) begin
        int found;
        found = search_after(free_vector, CELLS, cell_candidate, !cell_candidate_valid);
        cell_candidate_valid <= (found >= 0);
        if (found >= 0)
          cell_candidate <= found;
      end

      // register the round-robin choice of an eligible slot
      for (int s = 0; s < SLOTS; s++)
        eligible[s] = resumed[s] && list_valid[s];
      choice = search_after(eligible, SLOTS, replay_last_served, 1'b1);
      choice_valid <= (choice >= 0);
      choice_slot <= 8'(choice);

      // step the replay engine
      issue = 1'b0;
      issue_first = 1'b0;
      marker_step = 1'b0;
      case (replay_phase)
        REPLAY_IDLE: begin
          // A take for a marker moves the round-robin position like a take for a packet.
          if (choice_valid && eligible[choice_slot]) begin
            replay_slot <= choice_slot;
            replay_cell <= int'(list_head[choice_slot]);
            replay_beat <= 0;
            replay_done <= 1'b0;
            replay_last_served <= int'(choice_slot);
            replay_phase <= cell_marker[list_head[choice_slot]] ? REPLAY_MARKER : REPLAY_FIRST;
          end
        end
        REPLAY_MARKER: begin
          marker_step = 1'b1;
          replay_phase <= REPLAY_IDLE;
        end
        REPLAY_FIRST: begin
          if (!(pair_written && written_pair == replay_cell % 4)) begin
            issue = 1'b1;
            issue_first = 1'b1;
            replay_phase <= REPLAY_HOLD;
          end
        end
        REPLAY_HOLD: begin
          if (hold_valid && fifo_count == 0 && !read_valid) begin
            rpl_req_q <= 1'b1;
            replay_phase <= REPLAY_REQUEST;
          end
        end
        REPLAY_REQUEST: begin
          if (grant) begin
            rpl_req_q <= 1'b0;
            grant_q <= 1'b1;
            replay_phase <= REPLAY_STREAM;
          end
        end
        REPLAY_STREAM: begin
          if (replay_done)
            replay_phase <= REPLAY_IDLE;
          else if (!(pair_written && written_pair == (replay_cell + replay_beat) % 4) &&
                   fifo_count + (read_valid ? 1 : 0) < FIFO_DEPTH)
            issue = 1'b1;
        end
        default: replay_phase <= REPLAY_IDLE;
      endcase

      // read one beat and step to the next
      // The packet leaves its slot's list at the edge that issues its last
      // read, and each cell is freed at the edge that issues its own last read.
      packet_removed = 1'b0;
      removed_slot = replay_slot;
      removed_cell = replay_cell;
      read_valid <= issue;
      read_to_hold <= issue_first;
      if (issue) begin
        issue_beat.data = cell_beat[replay_cell][replay_beat];
        issue_beat.last = cell_eop[replay_cell] && replay_beat == int'(cell_count[replay_cell]);
        issue_beat.keep = issue_beat.last ? keep_mask(cell_bytes[replay_cell]) : '1;
        issue_beat.user = {issue_first ? cell_psn[replay_cell] : 24'b0, replay_slot};
        read_beat <= issue_beat;
        if (replay_beat == int'(cell_count[replay_cell])) begin
          cell_free[replay_cell] <= 1'b1;
          if (cell_eop[replay_cell]) begin
            packet_removed = 1'b1;
            replay_done <= 1'b1;
            if (replay_phase == REPLAY_STREAM)
              replay_phase <= REPLAY_IDLE;
          end else begin
            replay_cell <= int'(cell_next[replay_cell]);
            replay_beat <= 0;
          end
        end else begin
          replay_beat <= replay_beat + 1;
        end
      end

      // fill the holding register and the output FIFO
      if (read_valid && read_to_hold) begin
        hold_valid <= 1'b1;
        hold_beat <= read_beat;
      end
      if (grant_q) begin
        hold_valid <= 1'b0;
        grant_q <= 1'b0;
      end
      next_fifo = fifo;
      next_fifo_count = fifo_count;
      if (beat_out) begin
        if (fifo[0].last)
          count_replayed <= count_replayed + 1;
        for (int i = 0; i < FIFO_DEPTH - 1; i++)
          next_fifo[i] = next_fifo[i + 1];
        next_fifo_count--;
      end
      if (grant_q) begin
        next_fifo[next_fifo_count] = hold_beat;
        next_fifo_count++;
      end
      if (read_valid && !read_to_hold) begin
        next_fifo[next_fifo_count] = read_beat;
        next_fifo_count++;
      end
      fifo <= next_fifo;
      fifo_count <= next_fifo_count;

      // retire a marker reached by the replay engine
      if (marker_step)
        cell_free[replay_cell] <= 1'b1;

      // link a packet or marker to its slot's list in R1, or drop a marker for a free slot
      marker_free = r1_valid && r1_marker && !listed[r1_slot] && !resumed[r1_slot] && !list_valid[r1_slot];
      if (marker_free)
        cell_free[r1_first_cell] <= 1'b1;
      link = r1_valid && !marker_free;
      element_removed = packet_removed || marker_step;
      removal_empties = element_removed && list_tail[removed_slot] == 7'(removed_cell);
      if (element_removed) begin
        if (removal_empties)
          list_valid[removed_slot] <= 1'b0;
        else
          list_head[removed_slot] <= cell_next[removed_cell];
      end
      if (link) begin
        if (!list_valid[r1_slot] || (removal_empties && removed_slot == r1_slot)) begin
          list_valid[r1_slot] <= 1'b1;
          list_head[r1_slot] <= 7'(r1_first_cell);
        end else begin
          cell_next[list_tail[r1_slot]] <= 7'(r1_first_cell);
        end
        list_tail[r1_slot] <= 7'(r1_last_cell);
      end

      // update the slot flags, in rising priority
      // A join or walk read in the marker's step overrides only the flags. A marker of
      // another epoch still counts as stray.
      marker_stray = marker_step && cell_epoch[replay_cell] != epoch[replay_slot];
      if (marker_step && !marker_stray)
        resumed[replay_slot] <= 1'b0;
      count_stray_markers <= count_stray_markers + 32'(marker_free) + 32'(marker_stray);
      if (walk_reads) begin
        listed[walk_read_slot] <= 1'b0;
        resumed[walk_read_slot] <= 1'b1;
        epoch[walk_read_slot] <= epoch[walk_read_slot] + 4'd1;
      end
      if (qp_write) begin
        listed[f3_slot] <= 1'b1;
        resumed[f3_slot] <= 1'b0;
      end

      // step the event writer
      // Count a descriptor out of the queue at the writer's read.
      fetch = writer_phase == WRITER_IDLE && queue_count > 0 && credits != '0 && !(f2_valid && f2_miss);
      queue_count <= queue_count + ((f2_valid && f2_miss) ? 1 : 0) - (fetch ? 1 : 0);
      case (writer_phase)
        WRITER_IDLE: begin
          if (fetch) begin
            writer_descriptor <= desc_queue[queue_read];
            // The ring address is taken from the registers of the read cycle.
            aw_addr_q <= ring_address();
            queue_read <= (queue_read + 1) % QUEUE_DEPTH;
            writer_phase <= WRITER_FETCH;
          end
        end
        WRITER_FETCH: begin
          aw_valid_q <= 1'b1;
          w_valid_q <= 1'b1;
          w_data_q <= writer_descriptor;
          writer_phase <= WRITER_ISSUE;
        end
        WRITER_ISSUE: begin
          if (aw_taken)
            aw_valid_q <= 1'b0;
          if (w_taken)
            w_valid_q <= 1'b0;
          if ((!aw_valid_q || aw_taken) && (!w_valid_q || w_taken)) begin
            b_ready_q <= 1'b1;
            writer_phase <= WRITER_RESPONSE;
          end
        end
        // Send the same address and descriptor again after an error response,
        // without a new read or credit.
        WRITER_RESPONSE: begin
          if (b_taken) begin
            b_ready_q <= 1'b0;
            if (axi_bresp == 2'b00) begin
              producer <= producer + 1;
              writer_phase <= WRITER_IDLE;
            end else begin
              count_axi_errors <= count_axi_errors + 1;
              writer_phase <= WRITER_FETCH;
            end
          end
        end
        default: writer_phase <= WRITER_IDLE;
      endcase

      // A credit return and a credit take in one cycle are summed before
      // the saturation at 65,535.
      credit_sum = int'(credits) - (fetch ? 1 : 0);
      if (register_write && port_addr[7:2] == 6'h03)
        credit_sum += int'(port_wdata[15:0]);
      credits <= (credit_sum > 65535) ? 16'hFFFF : 16'(credit_sum);

      // apply a register write
      if (register_write) begin
        case (port_addr[7:2])
          6'h00: ring_base_lo <= {port_wdata[31:5], 5'b0};
          6'h01: ring_base_hi <= port_wdata;
          // Keep the size as written, since values above 16 only act as 16.
          6'h02: ring_size <= port_wdata[4:0];
          default: ;
        endcase
      end

`ifdef PFE_REF_MODEL_TRACE
      if (allocate)
        $display("%t model: fault entry %0d allocated", $time, entry_candidate);
      if (f0_valid && hit)
        $display("%t model: record hits entry %0d", $time, hit_entry);
      if (walk_reads)
        $display("%t model: walk reads slot %0d", $time, walk_read_slot);
      if (load_sch || load_rsp)
        $display("%t model: resume request %h", $time, load_request);
      if (issue)
        $display("%t model: replay reads cell %0d beat %0d", $time, replay_cell, replay_beat);
      if (link && r1_marker)
        $display("%t model: slot %0d links marker of epoch %0d in cell %0d", $time, r1_slot,
                 cell_epoch[r1_first_cell], r1_first_cell);
      if (link && !r1_marker)
        $display("%t model: slot %0d links cells %0d..%0d", $time, r1_slot, r1_first_cell, r1_last_cell);
      if (f3_valid)
        $display("%t model: join for slot %0d, epoch %0d, %s", $time, f3_slot, f3_epoch,
                 qp_write ? "lists it" : (listed[f3_slot] ? "skipped, listed" : "skipped, late"));
      if (marker_free)
        $display("%t model: marker for free slot %0d", $time, r1_slot);
      if (marker_step)
        $display("%t model: replay reaches marker of slot %0d, epoch %0d, %s", $time, replay_slot,
                 cell_epoch[replay_cell], marker_stray ? "stray" : "hold ends");
      if (fetch)
        $display("%t model: writer reads descriptor", $time);
      if (access_pending && core_half_up && core_half_run)
        $display("%t model: register access %h we %b", $time, port_addr, port_we);
`endif
    end
  end

  // pass accesses to the core
  // The core reset reaches this half only through its own synchronizer. An access
  // performed in the two cycles after the fall is acknowledged, but a write there is
  // lost to the reset. A request waits, undetected, until the copy rises again.
  // An access still pending when the register reset arrives is dropped.
  always @(posedge clk_core) begin
    if (!core_half_up) begin
      req_meta <= 1'b0;
      req_sync <= 1'b0;
      req_seen <= 1'b0;
      access_pending <= 1'b0;
      ack_toggle <= 1'b0;
      access_rdata <= '0;
    end else begin
      req_meta <= req_toggle;
      req_sync <= req_meta;
      if (access_pending) begin
        if (core_half_run) begin
          access_pending <= 1'b0;
          ack_toggle <= !ack_toggle;
          access_rdata <= port_we ? 32'b0 : register_value(port_addr);
        end
      end else if (core_half_run && req_sync != req_seen) begin
        req_seen <= req_sync;
        access_pending <= 1'b1;
      end
    end
  end

  // start accesses and acknowledge them
  // The read data is captured with the acknowledge, so nothing in the core
  // can change it while reg_ack is high. No access starts from the moment the
  // register reset is asserted, before this half has been cleared.
  always @(posedge clk_reg) begin
    if (!port_half_up) begin
      req_toggle <= 1'b0;
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
      ack_seen <= 1'b0;
      port_busy <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_meta <= ack_toggle;
      ack_sync <= ack_meta;
      if (ack_sync != ack_seen) begin
        ack_seen <= ack_sync;
        ack_q <= 1'b1;
        rdata_q <= port_we ? 32'b0 : access_rdata;
        port_busy <= 1'b0;
      end else if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
        rdata_q <= '0;
      end
      if (port_up && reg_req && !ack_q && !port_busy) begin
        port_addr <= reg_addr;
        port_we <= reg_we;
        port_wdata <= reg_wdata;
        req_toggle <= !req_toggle;
        port_busy <= 1'b1;
      end
    end
  end

endmodule
