// -----------------------------------------------------------------------------
// sequencer.sv: ingress order sequencer top
// -----------------------------------------------------------------------------

module sequencer
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [63:0]  in0_tdata,
  input  logic [7:0]   in0_tkeep,
  input  logic [3:0]   in0_tuser,
  input  logic         in0_tlast,
  input  logic         in0_tvalid,
  output logic         in0_tready,

  input  logic [63:0]  in1_tdata,
  input  logic [7:0]   in1_tkeep,
  input  logic [3:0]   in1_tuser,
  input  logic         in1_tlast,
  input  logic         in1_tvalid,
  output logic         in1_tready,

  input  logic [63:0]  in2_tdata,
  input  logic [7:0]   in2_tkeep,
  input  logic [3:0]   in2_tuser,
  input  logic         in2_tlast,
  input  logic         in2_tvalid,
  output logic         in2_tready,

  input  logic [63:0]  in3_tdata,
  input  logic [7:0]   in3_tkeep,
  input  logic [3:0]   in3_tuser,
  input  logic         in3_tlast,
  input  logic         in3_tvalid,
  output logic         in3_tready,

  input  logic [63:0]  in4_tdata,
  input  logic [7:0]   in4_tkeep,
  input  logic [3:0]   in4_tuser,
  input  logic         in4_tlast,
  input  logic         in4_tvalid,
  output logic         in4_tready,

  input  logic [63:0]  in5_tdata,
  input  logic [7:0]   in5_tkeep,
  input  logic [3:0]   in5_tuser,
  input  logic         in5_tlast,
  input  logic         in5_tvalid,
  output logic         in5_tready,

  input  logic [63:0]  in6_tdata,
  input  logic [7:0]   in6_tkeep,
  input  logic [3:0]   in6_tuser,
  input  logic         in6_tlast,
  input  logic         in6_tvalid,
  output logic         in6_tready,

  input  logic [63:0]  in7_tdata,
  input  logic [7:0]   in7_tkeep,
  input  logic [3:0]   in7_tuser,
  input  logic         in7_tlast,
  input  logic         in7_tvalid,
  output logic         in7_tready,

  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic [30:0]  eg_tuser,
  output logic         eg_tlast,
  output logic         eg_tvalid,
  input  logic         eg_tready,

  input  logic [63:0]  time_in,
  input  logic         time_in_valid,
  output logic [63:0]  time_out,
  output logic         time_out_valid,

  input  logic [7:0]   ring_rx,
  input  logic         ring_rx_valid,
  input  logic         ring_rx_sof,
  output logic [7:0]   ring_tx,
  output logic         ring_tx_valid,
  output logic         ring_tx_sof,
  output logic         ring_alert,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset;
  logic ring_reset;

  seq_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (reset)
  );

  seq_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress pins as arrays
  // ---------------------------------------------------------------------------

  logic [63:0] port_tdata  [PORTS];
  logic [7:0]  port_tkeep  [PORTS];
  logic [3:0]  port_tuser  [PORTS];
  logic        port_tlast  [PORTS];
  logic        port_tvalid [PORTS];
  logic        port_tready [PORTS];

  assign port_tdata[0]  = in0_tdata;
  assign port_tkeep[0]  = in0_tkeep;
  assign port_tuser[0]  = in0_tuser;
  assign port_tlast[0]  = in0_tlast;
  assign port_tvalid[0] = in0_tvalid;
  assign in0_tready     = port_tready[0];

  assign port_tdata[1]  = in1_tdata;
  assign port_tkeep[1]  = in1_tkeep;
  assign port_tuser[1]  = in1_tuser;
  assign port_tlast[1]  = in1_tlast;
  assign port_tvalid[1] = in1_tvalid;
  assign in1_tready     = port_tready[1];

  assign port_tdata[2]  = in2_tdata;
  assign port_tkeep[2]  = in2_tkeep;
  assign port_tuser[2]  = in2_tuser;
  assign port_tlast[2]  = in2_tlast;
  assign port_tvalid[2] = in2_tvalid;
  assign in2_tready     = port_tready[2];

  assign port_tdata[3]  = in3_tdata;
  assign port_tkeep[3]  = in3_tkeep;
  assign port_tuser[3]  = in3_tuser;
  assign port_tlast[3]  = in3_tlast;
  assign port_tvalid[3] = in3_tvalid;
  assign in3_tready     = port_tready[3];

  assign port_tdata[4]  = in4_tdata;
  assign port_tkeep[4]  = in4_tkeep;
  assign port_tuser[4]  = in4_tuser;
  assign port_tlast[4]  = in4_tlast;
  assign port_tvalid[4] = in4_tvalid;
  assign in4_tready     = port_tready[4];

  assign port_tdata[5]  = in5_tdata;
  assign port_tkeep[5]  = in5_tkeep;
  assign port_tuser[5]  = in5_tuser;
  assign port_tlast[5]  = in5_tlast;
  assign port_tvalid[5] = in5_tvalid;
  assign in5_tready     = port_tready[5];

  assign port_tdata[6]  = in6_tdata;
  assign port_tkeep[6]  = in6_tkeep;
  assign port_tuser[6]  = in6_tuser;
  assign port_tlast[6]  = in6_tlast;
  assign port_tvalid[6] = in6_tvalid;
  assign in6_tready     = port_tready[6];

  assign port_tdata[7]  = in7_tdata;
  assign port_tkeep[7]  = in7_tkeep;
  assign port_tuser[7]  = in7_tuser;
  assign port_tlast[7]  = in7_tlast;
  assign port_tvalid[7] = in7_tvalid;
  assign in7_tready     = port_tready[7];

  // ---------------------------------------------------------------------------
  // Chip time
  // ---------------------------------------------------------------------------

  logic [TIME_BITS-1:0] stamp_time   [PORTS];
  logic                 stamp_valid  [PORTS];
  logic                 stamp_ready  [PORTS];
  logic                 stamp_strobe [PORTS];
  logic                 hub_strobe;

  seq_time_dist u_time_dist (
    .clk            (clk),
    .reset          (reset),
    .time_in        (time_in),
    .time_in_valid  (time_in_valid),
    .time_out       (time_out),
    .time_out_valid (time_out_valid),
    .stamp_time     (stamp_time),
    .stamp_valid    (stamp_valid),
    .stamp_ready    (stamp_ready),
    .stamp_strobe   (stamp_strobe),
    .hub_strobe     (hub_strobe)
  );

  // ---------------------------------------------------------------------------
  // Configuration from the CSR
  // ---------------------------------------------------------------------------

  logic [7:0]              rate       [SESSIONS];
  logic [TOKEN_BITS-1:0]   burst      [SESSIONS];
  logic                    cap_enable [SESSIONS];
  logic                    mask       [SESSIONS];
  logic [3:0]              threshold  [SESSIONS];
  logic                    flush_valid;
  logic [SESSION_BITS-1:0] flush_session;

  logic                    session_alert [SESSIONS];
  logic [3:0]              session_used  [SESSIONS];
  logic [EPOCH_BITS-1:0]   session_epoch [SESSIONS];

  // ---------------------------------------------------------------------------
  // Hub-facing signals
  // ---------------------------------------------------------------------------

  logic                    commit_valid   [PORTS];
  logic                    commit_ready   [PORTS];
  logic [LOCAL_BITS-1:0]   commit_session [PORTS];
  logic [SLOT_BITS-1:0]    commit_slot    [PORTS];
  logic [TIME_BITS-1:0]    commit_time    [PORTS];
  logic [AGE_BITS-1:0]     commit_age     [PORTS];
  logic [LENGTH_BITS-1:0]  commit_length  [PORTS];
  logic [EPOCH_BITS-1:0]   commit_epoch   [PORTS];
  logic                    commit_stale   [PORTS];

  logic                    release_valid;
  logic [PORT_BITS-1:0]    release_port;
  logic [LOCAL_BITS-1:0]   release_session;
  logic [COUNT_BITS-1:0]   release_count;

  logic                    meta_access_valid  [PORTS];
  logic                    meta_access_write  [PORTS];
  logic [SLOT_BITS-1:0]    meta_access_slot   [PORTS];
  logic [TIME_BITS-1:0]    meta_write_time    [PORTS];
  logic [LENGTH_BITS-1:0]  meta_write_length  [PORTS];
  logic [AGE_BITS-1:0]     meta_write_age     [PORTS];
  logic                    meta_read_valid    [PORTS];
  logic [TIME_BITS-1:0]    meta_read_time     [PORTS];
  logic [LENGTH_BITS-1:0]  meta_read_length   [PORTS];
  logic [AGE_BITS-1:0]     meta_read_age      [PORTS];

  logic                    sorter_insert_valid;
  entry_t                  sorter_insert_entry;
  logic                    sorter_pop;
  logic                    sorter_head_valid;
  entry_t                  sorter_head_entry;

  logic                    bank_rd_valid [PORTS];
  logic [7:0]              bank_rd_addr;
  logic                    tag_valid;
  logic                    tag_last;
  logic [15:0]             tag_keep;
  logic [30:0]             tag_tuser;

  logic                    beat_sent;
  logic                    message_sent;
  logic                    age_saturated;
  logic                    stale_discard;

  // ---------------------------------------------------------------------------
  // Ingress ports, payload banks and meta stores
  // ---------------------------------------------------------------------------

  logic         wr_valid_a [PORTS];
  logic [7:0]   wr_addr_a  [PORTS];
  logic [63:0]  wr_data_a  [PORTS];
  logic         wr_ready_a [PORTS];
  logic         wr_valid_b [PORTS];
  logic [7:0]   wr_addr_b  [PORTS];
  logic [63:0]  wr_data_b  [PORTS];
  logic         wr_ready_b [PORTS];
  logic [127:0] bank_data  [PORTS];
  logic         bank_valid [PORTS];

  logic drop_malformed [PORTS];
  logic drop_no_slot   [PORTS];
  logic drop_masked    [PORTS];
  logic drop_reset     [PORTS];
  logic accepted       [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic [EPOCH_BITS-1:0] port_epoch     [SESSIONS_PER_PORT];
    logic                  port_mask      [SESSIONS_PER_PORT];
    logic [3:0]            port_threshold [SESSIONS_PER_PORT];
    logic                  port_alert     [SESSIONS_PER_PORT];
    logic [3:0]            port_used      [SESSIONS_PER_PORT];

    for (genvar local_session = 0; local_session < SESSIONS_PER_PORT; local_session++) begin : g_session
      assign port_epoch[local_session]     = session_epoch[port*SESSIONS_PER_PORT + local_session];
      assign port_mask[local_session]      = mask[port*SESSIONS_PER_PORT + local_session];
      assign port_threshold[local_session] = threshold[port*SESSIONS_PER_PORT + local_session];
      assign session_alert[port*SESSIONS_PER_PORT + local_session] = port_alert[local_session];
      assign session_used[port*SESSIONS_PER_PORT + local_session]  = port_used[local_session];
    end

    seq_ingress_port #(.PORT_INDEX(port)) u_ingress (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .s_tdata           (port_tdata[port]),
      .s_tkeep           (port_tkeep[port]),
      .s_tuser           (port_tuser[port]),
      .s_tlast           (port_tlast[port]),
      .s_tvalid          (port_tvalid[port]),
      .s_tready          (port_tready[port]),
      .stamp_time        (stamp_time[port]),
      .stamp_ready       (stamp_ready[port]),
      .age_strobe        (stamp_strobe[port]),
      .session_epoch     (port_epoch),
      .session_mask      (port_mask),
      .session_threshold (port_threshold),
      .release_valid     (release_valid),
      .release_port      (release_port),
      .release_session   (release_session),
      .release_count     (release_count),
      .wr_valid_a        (wr_valid_a[port]),
      .wr_addr_a         (wr_addr_a[port]),
      .wr_data_a         (wr_data_a[port]),
      .wr_ready_a        (wr_ready_a[port]),
      .wr_valid_b        (wr_valid_b[port]),
      .wr_addr_b         (wr_addr_b[port]),
      .wr_data_b         (wr_data_b[port]),
      .wr_ready_b        (wr_ready_b[port]),
      .commit_valid      (commit_valid[port]),
      .commit_ready      (commit_ready[port]),
      .commit_session    (commit_session[port]),
      .commit_slot       (commit_slot[port]),
      .commit_time       (commit_time[port]),
      .commit_age        (commit_age[port]),
      .commit_length     (commit_length[port]),
      .commit_epoch      (commit_epoch[port]),
      .commit_stale      (commit_stale[port]),
      .session_alert     (port_alert),
      .session_used      (port_used),
      .drop_malformed    (drop_malformed[port]),
      .drop_no_slot      (drop_no_slot[port]),
      .drop_masked       (drop_masked[port]),
      .drop_reset        (drop_reset[port]),
      .accepted          (accepted[port])
    );

    seq_payload_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .rd_valid      (bank_rd_valid[port]),
      .rd_addr       (bank_rd_addr),
      .wr_valid_a    (wr_valid_a[port]),
      .wr_addr_a     (wr_addr_a[port]),
      .wr_data_a     (wr_data_a[port]),
      .wr_ready_a    (wr_ready_a[port]),
      .wr_valid_b    (wr_valid_b[port]),
      .wr_addr_b     (wr_addr_b[port]),
      .wr_data_b     (wr_data_b[port]),
      .wr_ready_b    (wr_ready_b[port]),
      .rd_data       (bank_data[port]),
      .rd_data_valid (bank_valid[port])
    );

    seq_meta_store u_meta (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .age_strobe   (hub_strobe),
      .access_valid (meta_access_valid[port]),
      .access_write (meta_access_write[port]),
      .access_slot  (meta_access_slot[port]),
      .write_time   (meta_write_time[port]),
      .write_length (meta_write_length[port]),
      .write_age    (meta_write_age[port]),
      .read_valid   (meta_read_valid[port]),
      .read_time    (meta_read_time[port]),
      .read_length  (meta_read_length[port]),
      .read_age     (meta_read_age[port])
    );

  end

  // ---------------------------------------------------------------------------
  // Sorter
  // ---------------------------------------------------------------------------

  seq_sorter u_sorter (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .age_strobe   (hub_strobe),
    .insert_valid (sorter_insert_valid),
    .insert_entry (sorter_insert_entry),
    .pop          (sorter_pop),
    .head_valid   (sorter_head_valid),
    .head_entry   (sorter_head_entry)
  );

  // ---------------------------------------------------------------------------
  // Hub: session table, insert arbiter, scheduler
  // ---------------------------------------------------------------------------

  // hub begin

  // Hub links
  logic [1:0]              slot_phase;

  logic                    commit_load   [PORTS];
  entry_t                  commit_entry  [PORTS];
  logic                    commit_cancel [PORTS];
  logic                    commit_held   [PORTS];
  logic                    walker_load;
  entry_t                  walker_entry;
  logic                    walker_cancel;
  logic                    walker_held;
  logic                    grant_take;
  logic                    grant_valid;
  entry_t                  grant_entry;
  logic                    grant_walker;
  logic [PORT_BITS-1:0]    grant_port;
  logic                    reinsert_load;
  entry_t                  reinsert_entry;
  logic                    reinsert_take;
  logic                    reinsert_valid;
  entry_t                  reinsert_request;

  logic                    head_bad;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [LENGTH_BITS-1:0]  head_length;
  logic                    grant_bad;
  logic                    grant_blocked;
  logic [SLOT_BITS-1:0]    grant_slot;
  logic [LENGTH_BITS-1:0]  grant_length;
  logic                    reinsert_bad;
  logic                    reinsert_blocked;
  logic [SLOT_BITS-1:0]    reinsert_slot;
  logic [LENGTH_BITS-1:0]  reinsert_length;
  logic                    grant_accept;
  logic                    grant_drop;
  logic                    reinsert_accept;
  logic                    reinsert_drop;
  logic                    discard;
  logic                    pop_valid;
  logic [SESSION_BITS-1:0] pop_session;
  logic [PORT_BITS-1:0]    pop_port;
  logic [SLOT_BITS-1:0]    pop_slot;
  logic [LENGTH_BITS-1:0]  pop_length;

  seq_session_table u_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .age_strobe        (hub_strobe),
    .slot_phase        (slot_phase),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_session    (commit_session),
    .commit_slot       (commit_slot),
    .commit_time       (commit_time),
    .commit_age        (commit_age),
    .commit_length     (commit_length),
    .commit_epoch      (commit_epoch),
    .commit_stale      (commit_stale),
    .release_valid     (release_valid),
    .release_port      (release_port),
    .release_session   (release_session),
    .release_count     (release_count),
    .session_epoch     (session_epoch),
    .meta_access_valid (meta_access_valid),
    .meta_access_write (meta_access_write),
    .meta_access_slot  (meta_access_slot),
    .meta_write_time   (meta_write_time),
    .meta_write_length (meta_write_length),
    .meta_write_age    (meta_write_age),
    .meta_read_valid   (meta_read_valid),
    .meta_read_time    (meta_read_time),
    .meta_read_length  (meta_read_length),
    .meta_read_age     (meta_read_age),
    .rate              (rate),
    .burst             (burst),
    .cap_enable        (cap_enable),
    .mask              (mask),
    .flush_valid       (flush_valid),
    .flush_session     (flush_session),
    .commit_load       (commit_load),
    .commit_entry      (commit_entry),
    .commit_cancel     (commit_cancel),
    .commit_held       (commit_held),
    .walker_load       (walker_load),
    .walker_entry      (walker_entry),
    .walker_cancel     (walker_cancel),
    .walker_held       (walker_held),
    .reinsert_load     (reinsert_load),
    .reinsert_entry    (reinsert_entry),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .grant_walker      (grant_walker),
    .grant_port        (grant_port),
    .reinsert_valid    (reinsert_valid),
    .reinsert_request  (reinsert_request),
    .head_valid        (sorter_head_valid),
    .head_entry        (sorter_head_entry),
    .head_bad          (head_bad),
    .head_slot         (head_slot),
    .head_length       (head_length),
    .grant_bad         (grant_bad),
    .grant_blocked     (grant_blocked),
    .grant_slot        (grant_slot),
    .grant_length      (grant_length),
    .reinsert_bad      (reinsert_bad),
    .reinsert_blocked  (reinsert_blocked),
    .reinsert_slot     (reinsert_slot),
    .reinsert_length   (reinsert_length),
    .grant_accept      (grant_accept),
    .grant_drop        (grant_drop),
    .reinsert_accept   (reinsert_accept),
    .reinsert_drop     (reinsert_drop),
    .discard           (discard),
    .pop_valid         (pop_valid),
    .pop_session       (pop_session),
    .pop_port          (pop_port),
    .pop_slot          (pop_slot),
    .pop_length        (pop_length)
  );

  seq_insert_arbiter u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .age_strobe       (hub_strobe),
    .commit_load      (commit_load),
    .commit_entry     (commit_entry),
    .commit_cancel    (commit_cancel),
    .commit_held      (commit_held),
    .walker_load      (walker_load),
    .walker_entry     (walker_entry),
    .walker_cancel    (walker_cancel),
    .walker_held      (walker_held),
    .grant_take       (grant_take),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_walker     (grant_walker),
    .grant_port       (grant_port),
    .reinsert_load    (reinsert_load),
    .reinsert_entry   (reinsert_entry),
    .reinsert_take    (reinsert_take),
    .reinsert_valid   (reinsert_valid),
    .reinsert_request (reinsert_request)
  );

  seq_scheduler u_scheduler (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .age_strobe       (hub_strobe),
    .slot_phase       (slot_phase),
    .head_valid       (sorter_head_valid),
    .head_entry       (sorter_head_entry),
    .insert_valid     (sorter_insert_valid),
    .insert_entry     (sorter_insert_entry),
    .pop              (sorter_pop),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_take       (grant_take),
    .reinsert_valid   (reinsert_valid),
    .reinsert_request (reinsert_request),
    .reinsert_take    (reinsert_take),
    .head_bad         (head_bad),
    .head_slot        (head_slot),
    .head_length      (head_length),
    .grant_bad        (grant_bad),
    .grant_blocked    (grant_blocked),
    .grant_slot       (grant_slot),
    .grant_length     (grant_length),
    .reinsert_bad     (reinsert_bad),
    .reinsert_blocked (reinsert_blocked),
    .reinsert_slot    (reinsert_slot),
    .reinsert_length  (reinsert_length),
    .grant_accept     (grant_accept),
    .grant_drop       (grant_drop),
    .reinsert_accept  (reinsert_accept),
    .reinsert_drop    (reinsert_drop),
    .discard          (discard),
    .pop_valid        (pop_valid),
    .pop_session      (pop_session),
    .pop_port         (pop_port),
    .pop_slot         (pop_slot),
    .pop_length       (pop_length),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_addr     (bank_rd_addr),
    .tag_valid        (tag_valid),
    .tag_last         (tag_last),
    .tag_keep         (tag_keep),
    .tag_tuser        (tag_tuser),
    .beat_sent        (beat_sent),
    .age_saturated    (age_saturated),
    .stale_discard    (stale_discard)
  );

  // hub end

  // ---------------------------------------------------------------------------
  // Read path and egress
  // ---------------------------------------------------------------------------

  logic         gather_valid;
  logic [127:0] gather_data;
  logic [15:0]  gather_keep;
  logic         gather_last;
  logic [30:0]  gather_tuser;

  seq_read_path u_read_path (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .tag_valid  (tag_valid),
    .tag_last   (tag_last),
    .tag_keep   (tag_keep),
    .tag_tuser  (tag_tuser),
    .bank_data  (bank_data),
    .bank_valid (bank_valid),
    .out_valid  (gather_valid),
    .out_data   (gather_data),
    .out_keep   (gather_keep),
    .out_last   (gather_last),
    .out_tuser  (gather_tuser)
  );

  seq_egress u_egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (gather_valid),
    .in_data      (gather_data),
    .in_keep      (gather_keep),
    .in_last      (gather_last),
    .in_tuser     (gather_tuser),
    .m_tdata      (eg_tdata),
    .m_tkeep      (eg_tkeep),
    .m_tuser      (eg_tuser),
    .m_tlast      (eg_tlast),
    .m_tvalid     (eg_tvalid),
    .m_tready     (eg_tready),
    .beat_sent    (beat_sent),
    .message_sent (message_sent)
  );

  // ---------------------------------------------------------------------------
  // Control ring and registers
  // ---------------------------------------------------------------------------

  logic        ring_write_valid;
  logic [15:0] ring_write_address;
  logic [7:0]  ring_write_data;
  logic        ring_read_request;
  logic [15:0] ring_read_address;
  logic        ring_read_done;
  logic [7:0]  ring_read_data;
  logic        ring_core_in_reset;

  logic        csr_write_valid;
  logic [15:0] csr_write_address;
  logic [7:0]  csr_write_data;
  logic        csr_read_valid;
  logic [15:0] csr_read_address;
  logic [7:0]  csr_read_data;
  logic        csr_read_data_valid;
  logic        alert_any;

  seq_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .rx_data       (ring_rx),
    .rx_valid      (ring_rx_valid),
    .rx_sof        (ring_rx_sof),
    .tx_data       (ring_tx),
    .tx_valid      (ring_tx_valid),
    .tx_sof        (ring_tx_sof),
    .write_valid   (ring_write_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_request  (ring_read_request),
    .read_address  (ring_read_address),
    .read_done     (ring_read_done),
    .read_data     (ring_read_data),
    .core_in_reset (ring_core_in_reset)
  );

  seq_ring_cdc u_ring_cdc (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_write_valid   (ring_write_valid),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .ring_read_request  (ring_read_request),
    .ring_read_address  (ring_read_address),
    .ring_read_done     (ring_read_done),
    .ring_read_data     (ring_read_data),
    .ring_core_in_reset (ring_core_in_reset),
    .ring_alert_sync    (ring_alert),
    .clk                (clk),
    .reset              (reset),
    .write_valid        (csr_write_valid),
    .write_address      (csr_write_address),
    .write_data         (csr_write_data),
    .read_valid         (csr_read_valid),
    .read_address       (csr_read_address),
    .read_data          (csr_read_data),
    .read_data_valid    (csr_read_data_valid),
    .alert_any          (alert_any)
  );

  seq_csr u_csr (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (csr_write_valid),
    .write_address   (csr_write_address),
    .write_data      (csr_write_data),
    .read_valid      (csr_read_valid),
    .read_address    (csr_read_address),
    .read_data       (csr_read_data),
    .read_data_valid (csr_read_data_valid),
    .rate            (rate),
    .burst           (burst),
    .cap_enable      (cap_enable),
    .mask            (mask),
    .threshold       (threshold),
    .flush_valid     (flush_valid),
    .flush_session   (flush_session),
    .session_alert   (session_alert),
    .session_used    (session_used),
    .drop_malformed  (drop_malformed),
    .drop_no_slot    (drop_no_slot),
    .drop_masked     (drop_masked),
    .drop_reset      (drop_reset),
    .accepted        (accepted),
    .age_saturated   (age_saturated),
    .stale_discard   (stale_discard),
    .message_sent    (message_sent),
    .alert_any       (alert_any)
  );

endmodule
