// ============================================================================
// corvus_part.sv : check partition, one per slice
// ============================================================================

module corvus_part
  import corvus_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Requests and verdicts
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [95:0]                          req_data,
  output logic                                 verdict_valid,
  input  logic                                 verdict_ready,
  output logic [31:0]                          verdict_data,

  // Maintenance issue
  output logic                                 maint_valid,
  output logic [63:0]                          maint_data,
  input  logic                                 maint_credit,

  // Trackers
  input  logic                                 tracker_load_valid,
  input  logic [TRACKER_ID_BITS-1:0]           tracker_load_id,
  input  logic [GRANULE_BITS-1:0]              tracker_load_first,
  input  logic [GRANULE_BITS-1:0]              tracker_load_last,
  input  logic [1:0]                           tracker_load_old,
  input  logic [1:0]                           tracker_load_new,
  input  logic [NUM_TRACKERS-1:0]              tracker_active,
  input  logic                                 tracker_retire_valid,
  input  logic [TRACKER_ID_BITS-1:0]           tracker_retire_id,
  input  logic [NUM_TRACKERS*POINTER_BITS-1:0] tracker_pointer,
  input  logic                                 tracker_flush_valid,
  input  logic [63:0]                          tracker_flush_data,
  output logic                                 tracker_credit,

  // Misses and fills
  output logic                                 miss_valid,
  output logic [TABLE_LINE_BITS-1:0]           miss_line,
  output logic [MISS_TAG_BITS-1:0]             miss_tag,
  input  logic                                 fill_valid,
  input  logic [MISS_TAG_BITS-1:0]             fill_tag,
  input  logic [127:0]                         fill_data,
  input  logic                                 fill_error,

  // Configuration
  input  logic                                 config_valid,
  input  logic                                 config_enable,
  input  logic                                 config_clear,

  // Scan
  input  logic                                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_PART-1:0]          scan_out
);

  import corvus_part_pkg::*;

  // --------------------------------------------------------------------------
  // Reset pin register
  // --------------------------------------------------------------------------
  // Last stage of the reset tree. The pin sees one flop and the reset net
  // gets a whole cycle. Another stage would leave the ports open past the
  // fifth edge after the top's reset input falls.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Configuration pin registers
  // --------------------------------------------------------------------------
  logic configured;
  logic enabled;
  logic clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configured <= 1'b0;
      enabled    <= 1'b0;
      clear      <= 1'b0;
    end else begin
      configured <= config_valid;
      enabled    <= config_enable;
      clear      <= config_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0] tracker_first;
  logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0] tracker_last;
  logic [NUM_TRACKERS-1:0][1:0]              tracker_old;
  logic [NUM_TRACKERS-1:0][1:0]              tracker_new;
  logic [NUM_TRACKERS-1:0]                   tracker_live;
  logic [NUM_TRACKERS-1:0]                   active;
  logic [NUM_TRACKERS-1:0][POINTER_BITS-1:0] pointer;
  logic [NUM_TRACKERS-1:0]                   load_select;
  logic [GRANULE_BITS-1:0]                   load_first;
  logic [GRANULE_BITS-1:0]                   load_last;
  logic [NUM_TRACKERS-1:0]                   retire_select;
  logic [1:0]                                retire_world;
  logic [GRANULE_BITS-1:0]                   retire_first;
  logic [GRANULE_BITS-1:0]                   retire_last;
  logic                                      drop_valid;
  logic [SET_BITS-1:0]                       drop_low;
  logic [SET_BITS-1:0]                       drop_high;
  logic                                      drop_all;
  logic                                      mark_stale;

  logic                                      head_valid;
  request_t                                  head;
  logic                                      head_pop;
  logic                                      release_slot;
  logic                                      replay_valid;
  logic                                      replay_fault;
  request_t                                  replay;
  logic                                      replay_pop;
  logic                                      issue_allowed;

  logic [TABLE_LINE_BITS-1:0]                probe_line;
  logic                                      probe_match;
  logic [MISS_TAG_BITS-1:0]                  probe_tag;
  logic [MISS_TAG_BITS-1:0]                  free_tag;
  logic                                      allocate_valid;
  logic [TABLE_LINE_BITS-1:0]                allocate_line;
  logic                                      install_busy;
  logic                                      install_valid;
  logic [SET_BITS-1:0]                       install_set;
  logic [TAG_BITS-1:0]                       install_tag;
  logic [WORD_BITS-1:0]                      install_word;
  logic [127:0]                              install_data;
  logic                                      install_way;
  logic                                      wake_valid;
  logic [MISS_TAG_BITS-1:0]                  wake_tag;
  logic                                      wake_fault;

  logic                                      read_valid;
  logic [SET_BITS-1:0]                       read_set;
  logic                                      check_valid;
  logic [SET_BITS-1:0]                       check_set;
  logic [TAG_BITS-1:0]                       check_tag;
  logic                                      check_upper;
  logic                                      hit;
  logic [BANK_BITS-1:0]                      hit_data;
  logic [WORD_BITS-1:0]                      tag_word;
  logic                                      victim_way;

  logic                                      enqueue_valid;
  slot_t                                     enqueue_state;
  logic [MISS_TAG_BITS-1:0]                  enqueue_tag;
  request_t                                  enqueue_request;
  logic                                      lookup_valid;
  logic                                      lookup_load;
  lookup_t                                   lookup_entry;

  // --------------------------------------------------------------------------
  // Stale marking
  // --------------------------------------------------------------------------
  // Fills are marked on the retirement and again on the cycle of its drop,
  // which also covers a miss sent in the cycle between.
  assign mark_stale = clear | (|retire_select) | drop_valid;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  corvus_part_intake u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .configured   (configured),
    .head_pop     (head_pop),
    .release_slot (release_slot),
    .head_valid   (head_valid),
    .head         (head)
  );

  corvus_part_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .tracker_load_valid   (tracker_load_valid),
    .tracker_load_id      (tracker_load_id),
    .tracker_load_first   (tracker_load_first),
    .tracker_load_last    (tracker_load_last),
    .tracker_load_old     (tracker_load_old),
    .tracker_load_new     (tracker_load_new),
    .tracker_active       (tracker_active),
    .tracker_retire_valid (tracker_retire_valid),
    .tracker_retire_id    (tracker_retire_id),
    .tracker_pointer      (tracker_pointer),
    .first                (tracker_first),
    .last                 (tracker_last),
    .old_world            (tracker_old),
    .new_world            (tracker_new),
    .live                 (tracker_live),
    .active               (active),
    .pointer              (pointer),
    .load_select          (load_select),
    .load_first           (load_first),
    .load_last            (load_last),
    .retire_select        (retire_select),
    .retire_world         (retire_world),
    .retire_first         (retire_first),
    .retire_last          (retire_last),
    .drop_valid           (drop_valid),
    .drop_low             (drop_low),
    .drop_high            (drop_high),
    .drop_all             (drop_all)
  );

  corvus_part_lookup u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enabled         (enabled),
    .head_valid      (head_valid),
    .head            (head),
    .head_pop        (head_pop),
    .replay_valid    (replay_valid),
    .replay_fault    (replay_fault),
    .replay          (replay),
    .replay_pop      (replay_pop),
    .release_slot    (release_slot),
    .install_busy    (install_busy),
    .issue_allowed   (issue_allowed),
    .tracker_first   (tracker_first),
    .tracker_last    (tracker_last),
    .tracker_live    (tracker_live),
    .load_select     (load_select),
    .load_first      (load_first),
    .load_last       (load_last),
    .retire_select   (retire_select),
    .retire_world    (retire_world),
    .probe_line      (probe_line),
    .probe_match     (probe_match),
    .probe_tag       (probe_tag),
    .free_tag        (free_tag),
    .allocate_valid  (allocate_valid),
    .allocate_line   (allocate_line),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .wake_fault      (wake_fault),
    .read_valid      (read_valid),
    .read_set        (read_set),
    .check_valid     (check_valid),
    .check_set       (check_set),
    .check_tag       (check_tag),
    .check_upper     (check_upper),
    .hit             (hit),
    .hit_data        (hit_data),
    .enqueue_valid   (enqueue_valid),
    .enqueue_state   (enqueue_state),
    .enqueue_tag     (enqueue_tag),
    .lookup_valid    (lookup_valid),
    .lookup_load     (lookup_load),
    .lookup_entry    (lookup_entry)
  );

  corvus_part_cache u_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_valid    (read_valid),
    .read_set      (read_set),
    .check_valid   (check_valid),
    .check_set     (check_set),
    .check_tag     (check_tag),
    .check_upper   (check_upper),
    .hit           (hit),
    .hit_data      (hit_data),
    .tag_word      (tag_word),
    .victim_way    (victim_way),
    .install_valid (install_valid),
    .install_set   (install_set),
    .install_tag   (install_tag),
    .install_word  (install_word),
    .install_data  (install_data),
    .install_way   (install_way),
    .drop_valid    (drop_valid),
    .drop_low      (drop_low),
    .drop_high     (drop_high),
    .drop_all      (drop_all),
    .clear         (clear)
  );

  corvus_part_miss u_miss (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_tag       (miss_tag),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .probe_line     (probe_line),
    .probe_match    (probe_match),
    .probe_tag      (probe_tag),
    .free_tag       (free_tag),
    .allocate_valid (allocate_valid),
    .allocate_line  (allocate_line),
    .allocate_word  (tag_word),
    .allocate_way   (victim_way),
    .mark_stale     (mark_stale),
    .install_busy   (install_busy),
    .install_valid  (install_valid),
    .install_set    (install_set),
    .install_tag    (install_tag),
    .install_word   (install_word),
    .install_data   (install_data),
    .install_way    (install_way),
    .wake_valid     (wake_valid),
    .wake_tag       (wake_tag),
    .wake_fault     (wake_fault)
  );

  corvus_part_hazard u_hazard (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enqueue_valid   (enqueue_valid),
    .enqueue_state   (enqueue_state),
    .enqueue_tag     (enqueue_tag),
    .enqueue_request (enqueue_request),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .wake_fault      (wake_fault),
    .retire_valid    (|retire_select),
    .retire_first    (retire_first),
    .retire_last     (retire_last),
    .replay_pop      (replay_pop),
    .replay_valid    (replay_valid),
    .replay_fault    (replay_fault),
    .replay          (replay)
  );

  corvus_part_verdict u_verdict (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_load     (lookup_load),
    .lookup_entry    (lookup_entry),
    .issue_allowed   (issue_allowed),
    .stage_v_request (enqueue_request),
    .active          (active),
    .pointer         (pointer),
    .old_world       (tracker_old),
    .new_world       (tracker_new),
    .load_select     (load_select),
    .load_first      (load_first),
    .load_last       (load_last),
    .retire_select   (retire_select),
    .retire_world    (retire_world),
    .verdict_valid   (verdict_valid),
    .verdict_ready   (verdict_ready),
    .verdict_data    (verdict_data)
  );

  corvus_part_maint u_maint (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .tracker_flush_valid (tracker_flush_valid),
    .tracker_flush_data  (tracker_flush_data),
    .tracker_credit      (tracker_credit),
    .maint_valid         (maint_valid),
    .maint_data          (maint_data),
    .maint_credit        (maint_credit)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis; the RTL ties them off.
  assign scan_out = '0;

endmodule
