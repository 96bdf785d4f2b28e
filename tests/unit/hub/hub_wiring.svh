// -----------------------------------------------------------------------------
// hub_wiring.svh: hub instances as wired in the top
// -----------------------------------------------------------------------------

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
    .scan_en           (1'b0),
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
    .scan_en          (1'b0),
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
    .scan_en          (1'b0),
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
