// Pollux-PFE top level

module pollux_pfe #(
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

  import pfe_pkg::*;

  localparam int INDEX_BITS = entry_index_bits(FT_ENTRIES);

  // resets
  logic core_run;
  logic core_reset;
  logic reg_run;
  logic reg_local_sync;
  logic reg_to_core_sync;
  logic reg_handshake_reset;
  logic core_handshake_reset;
  logic core_to_handshake_sync;
  logic core_handshake_run;

  // fault intake to descriptor queue and QP state
  logic                               desc_write;
  logic [255:0]                       desc_data;
  logic [QUEUE_COUNT_BITS-1:0]        queued_descriptors;
  logic                               join_valid;
  logic [7:0]                         join_slot;
  logic [INDEX_BITS-1:0]              join_index;
  logic [7:0]                         join_gen;
  logic [23:0]                        join_psn;
  logic                               join_dir;
  logic [3:0]                         join_epoch;
  logic [7:0]                         join_head_slot;
  logic                               join_head_valid;
  logic                               link_valid;
  logic [7:0]                         link_slot;

  // fault table entries and the walk
  logic [FT_ENTRIES-1:0]              entry_open;
  logic [FT_ENTRIES-1:0]              entry_closed;
  logic [FT_ENTRIES-1:0][7:0]         entry_gen;
  logic [FT_ENTRIES-1:0][7:0]         head_slot;
  logic [FT_ENTRIES-1:0]              head_valid;
  logic [FT_ENTRIES-1:0]              join_busy;
  logic [FT_ENTRIES-1:0]              close_mask;
  logic [FT_ENTRIES-1:0]              release_mask;
  logic                               walk_read;
  logic [7:0]                         walk_slot;
  logic                               walk_granted;
  logic [7:0]                         walk_next;
  logic                               walk_next_valid;
  logic                               walk_dir;
  logic [23:0]                        walk_psn;
  logic [INDEX_FIELD_BITS-1:0]        walk_index;
  logic [7:0]                         walk_gen;
  logic [3:0]                         walk_epoch;

  // slot flags
  logic [7:0]                         query_slot;
  logic                               query_listed;
  logic [3:0]                         query_epoch;
  logic                               resume_valid;
  logic [7:0]                         resume_slot;
  logic [3:0]                         resume_epoch;

  // rx intake, slot lists and replay
  logic                               write_valid;
  logic [1:0]                         write_pair;
  logic [7:0]                         write_address;
  logic [255:0]                       write_data;
  logic                               read_valid;
  logic [1:0]                         read_pair;
  logic [7:0]                         read_address;
  logic [255:0]                       read_data;
  logic                               packet_valid;
  logic [7:0]                         packet_slot;
  logic [6:0]                         packet_first;
  logic [6:0]                         packet_last;
  logic                               packet_append;
  logic [6:0]                         packet_tail;
  logic                               marker_valid;
  logic                               marker_stray;
  logic [255:0]                       eligible;
  logic [7:0]                         lookup_slot;
  logic                               lookup_eligible;
  logic [6:0]                         lookup_head;
  logic                               remove_valid;
  logic [7:0]                         remove_slot;
  logic [6:0]                         remove_cell;
  logic [6:0]                         remove_next;
  logic                               remove_marker;
  logic [3:0]                         remove_epoch;
  logic [6:0]                         meta_cell;
  logic [6:0]                         meta_next;
  logic [2:0]                         meta_count;
  logic                               meta_eop;
  logic [4:0]                         meta_bytes;
  logic [23:0]                        meta_psn;
  logic                               meta_marker;
  logic [3:0]                         meta_epoch;
  logic                               free_valid;
  logic [6:0]                         free_cell;
  logic [7:0]                         free_cells;

  // registers
  logic                               request_toggle;
  logic                               request_write;
  logic [5:0]                         request_address;
  logic [31:0]                        request_write_data;
  logic                               acknowledge_toggle;
  logic [31:0]                        register_read_data;
  logic [63:0]                        ring_base;
  logic [4:0]                         ring_size;
  logic                               credit_write;
  logic [CREDIT_BITS-1:0]             credit_add;
  logic [CREDIT_BITS-1:0]             credits;
  logic [31:0]                        producer;
  logic [FREE_COUNT_BITS-1:0]         free_entries;

  // events
  logic                               fault_event;
  logic                               coalesced_event;
  logic                               stale_ack_event;
  logic                               join_skipped_event;
  logic                               resumed_event;
  logic                               replayed_event;
  logic                               axi_error_event;
  logic                               stray_marker_event;
  logic                               stray_marker_second_event;

  // Leave the scan outputs to chain stitching in the layout
  assign scan_out = '0;

  // Synchronize the core and register resets
  pfe_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_run)
  );

  pfe_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_run)
  );

  assign core_reset = ~core_run;

  // Reset both halves of the register handshake from the register reset alone
  pfe_sync u_reg_reset_local (
    .clk      (clk_reg),
    .reset    (1'b0),
    .async_in (rst_reg_n),
    .sync_out (reg_local_sync)
  );

  pfe_sync u_reg_reset_to_core (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (rst_reg_n),
    .sync_out (reg_to_core_sync)
  );

  assign reg_handshake_reset = scan_mode ? ~rst_reg_n : ~reg_local_sync;
  assign core_handshake_reset = scan_mode ? ~rst_reg_n : ~reg_to_core_sync;

  // Stop the core half of the handshake on a copy of the core reset that a plain synchronizer
  // asserts and releases. core_run itself asserts asynchronously and only gates the outputs. The
  // copy follows core_run rather than the port, so the handshake never runs before the core.
  pfe_sync u_core_reset_to_handshake (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (core_run),
    .sync_out (core_to_handshake_sync)
  );

  assign core_handshake_run = scan_mode ? rst_core_n : core_to_handshake_sync;

  // Fault intake and table
  pfe_fault_table #(.FT_ENTRIES(FT_ENTRIES)) u_fault (
    .clk                (clk_core),
    .reset              (core_reset),
    .run                (core_run),
    .scan_en            (scan_en),
    .flt_valid          (flt_valid),
    .flt_ready          (flt_ready),
    .flt_data           (flt_data),
    .queued_descriptors (queued_descriptors),
    .desc_write         (desc_write),
    .desc_data          (desc_data),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .join_index         (join_index),
    .join_gen           (join_gen),
    .join_psn           (join_psn),
    .join_dir           (join_dir),
    .join_epoch         (join_epoch),
    .join_head_slot     (join_head_slot),
    .join_head_valid    (join_head_valid),
    .link_valid         (link_valid),
    .link_slot          (link_slot),
    .entry_open         (entry_open),
    .entry_closed       (entry_closed),
    .entry_gen          (entry_gen),
    .head_slot          (head_slot),
    .head_valid         (head_valid),
    .join_busy          (join_busy),
    .close_mask         (close_mask),
    .release_mask       (release_mask),
    .fault_event        (fault_event),
    .coalesced_event    (coalesced_event),
    .free_entries       (free_entries)
  );

  // Descriptor queue and event writer
  pfe_desc_queue u_desc (
    .clk                (clk_core),
    .reset              (core_reset),
    .run                (core_run),
    .desc_write         (desc_write),
    .desc_data          (desc_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .credit_write       (credit_write),
    .credit_add         (credit_add),
    .credits            (credits),
    .producer           (producer),
    .queued_descriptors (queued_descriptors),
    .axi_error_event    (axi_error_event)
  );

  // QP state and joins
  pfe_qp_state #(.FT_ENTRIES(FT_ENTRIES)) u_qps (
    .clk                (clk_core),
    .reset              (core_reset),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .join_index         (join_index),
    .join_gen           (join_gen),
    .join_psn           (join_psn),
    .join_dir           (join_dir),
    .join_epoch         (join_epoch),
    .join_head_slot     (join_head_slot),
    .join_head_valid    (join_head_valid),
    .link_valid         (link_valid),
    .link_slot          (link_slot),
    .query_slot         (query_slot),
    .query_listed       (query_listed),
    .query_epoch        (query_epoch),
    .resume_valid       (resume_valid),
    .resume_slot        (resume_slot),
    .resume_epoch       (resume_epoch),
    .walk_read          (walk_read),
    .walk_slot          (walk_slot),
    .walk_granted       (walk_granted),
    .walk_next          (walk_next),
    .walk_next_valid    (walk_next_valid),
    .walk_dir           (walk_dir),
    .walk_psn           (walk_psn),
    .walk_index         (walk_index),
    .walk_gen           (walk_gen),
    .walk_epoch         (walk_epoch),
    .join_skipped_event (join_skipped_event)
  );

  // Doorbells and the resume walk
  pfe_resume #(.FT_ENTRIES(FT_ENTRIES)) u_resume (
    .clk                (clk_core),
    .reset              (core_reset),
    .run                (core_run),
    .db_valid           (db_valid),
    .db_ready           (db_ready),
    .db_data            (db_data),
    .entry_open         (entry_open),
    .entry_closed       (entry_closed),
    .entry_gen          (entry_gen),
    .head_slot          (head_slot),
    .head_valid         (head_valid),
    .join_busy          (join_busy),
    .close_mask         (close_mask),
    .release_mask       (release_mask),
    .walk_read          (walk_read),
    .walk_slot          (walk_slot),
    .walk_granted       (walk_granted),
    .walk_next          (walk_next),
    .walk_next_valid    (walk_next_valid),
    .walk_dir           (walk_dir),
    .walk_psn           (walk_psn),
    .walk_index         (walk_index),
    .walk_gen           (walk_gen),
    .walk_epoch         (walk_epoch),
    .sch_valid          (sch_valid),
    .sch_ready          (sch_ready),
    .sch_data           (sch_data),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .stale_ack_event    (stale_ack_event),
    .resumed_event      (resumed_event)
  );

  // Receive intake
  pfe_rx_intake u_rx (
    .clk                (clk_core),
    .reset              (core_reset),
    .run                (core_run),
    .scan_en            (scan_en),
    .rx_tvalid          (rx_tvalid),
    .rx_tready          (rx_tready),
    .rx_tdata           (rx_tdata),
    .rx_tkeep           (rx_tkeep),
    .rx_tlast           (rx_tlast),
    .rx_tuser           (rx_tuser),
    .write_valid        (write_valid),
    .write_pair         (write_pair),
    .write_address      (write_address),
    .write_data         (write_data),
    .packet_valid       (packet_valid),
    .packet_slot        (packet_slot),
    .packet_first       (packet_first),
    .packet_last        (packet_last),
    .packet_append      (packet_append),
    .packet_tail        (packet_tail),
    .marker_valid       (marker_valid),
    .marker_stray       (marker_stray),
    .meta_cell          (meta_cell),
    .meta_next          (meta_next),
    .meta_count         (meta_count),
    .meta_eop           (meta_eop),
    .meta_bytes         (meta_bytes),
    .meta_psn           (meta_psn),
    .meta_marker        (meta_marker),
    .meta_epoch         (meta_epoch),
    .free_valid         (free_valid),
    .free_cell          (free_cell),
    .free_cells         (free_cells)
  );

  // Slot flags and packet lists
  pfe_slot_table u_slots (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .link_valid         (link_valid),
    .link_slot          (link_slot),
    .resume_valid       (resume_valid),
    .resume_slot        (resume_slot),
    .resume_epoch       (resume_epoch),
    .query_slot         (query_slot),
    .query_listed       (query_listed),
    .query_epoch        (query_epoch),
    .packet_valid       (packet_valid),
    .packet_slot        (packet_slot),
    .packet_first       (packet_first),
    .packet_last        (packet_last),
    .packet_append      (packet_append),
    .packet_tail        (packet_tail),
    .marker_valid       (marker_valid),
    .marker_stray       (marker_stray),
    .eligible           (eligible),
    .lookup_slot        (lookup_slot),
    .lookup_eligible    (lookup_eligible),
    .lookup_head        (lookup_head),
    .remove_valid       (remove_valid),
    .remove_slot        (remove_slot),
    .remove_cell        (remove_cell),
    .remove_next        (remove_next),
    .remove_marker      (remove_marker),
    .remove_epoch       (remove_epoch),
    .stray_marker_event (stray_marker_event),
    .stray_marker_second_event (stray_marker_second_event)
  );

  // Hold buffer
  pfe_hold_buffer u_hold (
    .clk                (clk_core),
    .write_valid        (write_valid),
    .write_pair         (write_pair),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_valid         (read_valid),
    .read_pair          (read_pair),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // Replay
  pfe_replay u_replay (
    .clk                (clk_core),
    .reset              (core_reset),
    .run                (core_run),
    .eligible           (eligible),
    .lookup_slot        (lookup_slot),
    .lookup_eligible    (lookup_eligible),
    .lookup_head        (lookup_head),
    .remove_valid       (remove_valid),
    .remove_slot        (remove_slot),
    .remove_cell        (remove_cell),
    .remove_next        (remove_next),
    .remove_marker      (remove_marker),
    .remove_epoch       (remove_epoch),
    .meta_cell          (meta_cell),
    .meta_next          (meta_next),
    .meta_count         (meta_count),
    .meta_eop           (meta_eop),
    .meta_bytes         (meta_bytes),
    .meta_psn           (meta_psn),
    .meta_marker        (meta_marker),
    .meta_epoch         (meta_epoch),
    .free_valid         (free_valid),
    .free_cell          (free_cell),
    .write_valid        (write_valid),
    .write_pair         (write_pair),
    .read_valid         (read_valid),
    .read_pair          (read_pair),
    .read_address       (read_address),
    .read_data          (read_data),
    .rpl_req            (rpl_req),
    .rpl_gnt            (rpl_gnt),
    .rpl_tvalid         (rpl_tvalid),
    .rpl_tready         (rpl_tready),
    .rpl_tdata          (rpl_tdata),
    .rpl_tkeep          (rpl_tkeep),
    .rpl_tlast          (rpl_tlast),
    .rpl_tuser          (rpl_tuser),
    .replayed_event     (replayed_event)
  );

  // Core registers and counters
  pfe_reg_block u_regs (
    .clk                (clk_core),
    .reset              (core_reset),
    .handshake_run      (core_handshake_run),
    .handshake_reset    (core_handshake_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (register_read_data),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .credit_write       (credit_write),
    .credit_add         (credit_add),
    .credits            (credits),
    .producer           (producer),
    .free_entries       (free_entries),
    .free_cells         (free_cells),
    .queued_descriptors (queued_descriptors),
    .fault_event        (fault_event),
    .coalesced_event    (coalesced_event),
    .stale_ack_event    (stale_ack_event),
    .join_skipped_event (join_skipped_event),
    .resumed_event      (resumed_event),
    .replayed_event     (replayed_event),
    .axi_error_event    (axi_error_event),
    .stray_marker_event (stray_marker_event),
    .stray_marker_second_event (stray_marker_second_event)
  );

  // Register port in the register clock
  pfe_reg_port u_regport (
    .clk                (clk_reg),
    .reset              (reg_handshake_reset),
    .run                (reg_run),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (register_read_data)
  );

endmodule
