// ============================================================================
// corvus_part_lookup.sv : stages A and L of the check pipeline
// ============================================================================

module corvus_part_lookup
  import corvus_pkg::*;
  import corvus_part_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       enabled,

  // Sources
  input  logic                                       head_valid,
  input  request_t                                   head,
  output logic                                       head_pop,
  input  logic                                       replay_valid,
  input  logic                                       replay_fault,
  input  request_t                                   replay,
  output logic                                       replay_pop,
  output logic                                       release_slot,

  // Issue conditions
  input  logic                                       install_busy,
  input  logic                                       issue_allowed,

  // Trackers
  input  logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0]  tracker_first,
  input  logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0]  tracker_last,
  input  logic [NUM_TRACKERS-1:0]                    tracker_live,
  input  logic [NUM_TRACKERS-1:0]                    load_select,
  input  logic [GRANULE_BITS-1:0]                    load_first,
  input  logic [GRANULE_BITS-1:0]                    load_last,
  input  logic [NUM_TRACKERS-1:0]                    retire_select,
  input  logic [1:0]                                 retire_world,

  // Outstanding fills
  output logic [TABLE_LINE_BITS-1:0]                 probe_line,
  input  logic                                       probe_match,
  input  logic [MISS_TAG_BITS-1:0]                   probe_tag,
  input  logic [MISS_TAG_BITS-1:0]                   free_tag,
  output logic                                       allocate_valid,
  output logic [TABLE_LINE_BITS-1:0]                 allocate_line,
  input  logic                                       wake_valid,
  input  logic [MISS_TAG_BITS-1:0]                   wake_tag,
  input  logic                                       wake_fault,

  // Check cache
  output logic                                       read_valid,
  output logic [SET_BITS-1:0]                        read_set,
  output logic                                       check_valid,
  output logic [SET_BITS-1:0]                        check_set,
  output logic [TAG_BITS-1:0]                        check_tag,
  output logic                                       check_upper,
  input  logic                                       hit,
  input  logic [BANK_BITS-1:0]                       hit_data,

  // Hazard queue, one cycle after stage L
  output logic                                       enqueue_valid,
  output slot_t                                      enqueue_state,
  output logic [MISS_TAG_BITS-1:0]                   enqueue_tag,

  // Stage V
  output logic                                       lookup_valid,
  output logic                                       lookup_load,
  output lookup_t                                    lookup_entry
);

  // --------------------------------------------------------------------------
  // Stage L register
  // --------------------------------------------------------------------------
  logic                     stage_l_valid;
  kind_t                    stage_l_kind;
  request_t                 stage_l_request;
  follow_t                  stage_l_follow;
  logic [MISS_TAG_BITS-1:0] stage_l_wait_tag;
  logic                     stage_l_forward;

  // ==========================================================================
  // Stage A
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Issue, replays first
  // --------------------------------------------------------------------------
  logic     issue;
  request_t item;
  logic     item_fault;

  assign issue      = issue_allowed & ~install_busy & (replay_valid | head_valid);
  assign item       = replay_valid ? replay : head;
  assign item_fault = replay_valid & replay_fault;
  assign replay_pop = issue & replay_valid;
  assign head_pop   = issue & ~replay_valid;

  // --------------------------------------------------------------------------
  // Hazard check and macro read
  // --------------------------------------------------------------------------
  // A request one cycle behind a lookup of the same line cannot see that
  // lookup's allocation in the probe yet, so it is marked and joins the
  // allocation in stage L.
  kind_t item_kind;
  logic  item_forward;

  assign probe_line   = item.line[LINE_BITS-1:12];
  assign read_valid   = issue & enabled & ~item_fault;
  assign read_set     = item.line[19:12];
  assign item_forward = stage_l_valid & (stage_l_kind == KIND_LOOKUP) & (stage_l_request.line[LINE_BITS-1:12] == item.line[LINE_BITS-1:12]);

  always_comb begin
    if (!enabled) begin
      item_kind = KIND_BYPASS;
    end else if (item_fault) begin
      item_kind = KIND_FAULT;
    end else if (probe_match) begin
      item_kind = KIND_WAIT;
    end else begin
      item_kind = KIND_LOOKUP;
    end
  end

  // --------------------------------------------------------------------------
  // Tracker compare
  // --------------------------------------------------------------------------
  follow_t item_range;
  follow_t item_follow;

  assign item_range.retired       = 1'b0;
  assign item_range.retired_world = WORLD_NONSECURE;

  corvus_part_range u_range (
    .granule  (item.line[LINE_BITS-1:6]),
    .first    (tracker_first),
    .last     (tracker_last),
    .live     (tracker_live),
    .in_range (item_range.in_range)
  );

  corvus_part_follow u_item_follow (
    .granule       (item.line[LINE_BITS-1:6]),
    .follow        (item_range),
    .load_select   (load_select),
    .load_first    (load_first),
    .load_last     (load_last),
    .retire_select (retire_select),
    .retire_world  (retire_world),
    .follow_next   (item_follow)
  );

  // --------------------------------------------------------------------------
  // Stage L register load
  // --------------------------------------------------------------------------
  logic stage_l_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_l_valid <= 1'b0;
    end else begin
      stage_l_valid <= issue;
    end
  end

  corvus_clock_gate u_stage_l_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage_l_clk)
  );

  always_ff @(posedge stage_l_clk) begin
    stage_l_kind     <= item_kind;
    stage_l_request  <= item;
    stage_l_follow   <= item_follow;
    stage_l_wait_tag <= probe_tag;
    stage_l_forward  <= item_forward;
  end

  // ==========================================================================
  // Stage L
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Tag compare outcome
  // --------------------------------------------------------------------------
  logic                     allocated;
  logic [MISS_TAG_BITS-1:0] allocated_tag;
  logic                     joined;
  logic                     lookup_hit;
  logic                     lookup_miss;
  logic                     answered;

  assign check_valid = stage_l_valid & (stage_l_kind == KIND_LOOKUP);
  assign check_set   = stage_l_request.line[19:12];
  assign check_tag   = stage_l_request.line[LINE_BITS-1:20];
  assign check_upper = stage_l_request.line[11];
  assign joined      = stage_l_forward & allocated;
  assign lookup_hit  = check_valid & ~joined & hit;
  assign lookup_miss = check_valid & ~joined & ~hit;
  assign answered    = stage_l_valid & ((stage_l_kind == KIND_BYPASS) | (stage_l_kind == KIND_FAULT) | lookup_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= lookup_miss;
    end
  end

  always_ff @(posedge clk) begin
    allocated_tag <= free_tag;
  end

  assign allocate_valid = lookup_miss;
  assign allocate_line  = stage_l_request.line[LINE_BITS-1:12];

  // --------------------------------------------------------------------------
  // Hazard queue entry
  // --------------------------------------------------------------------------
  // Registered, so that the late hit ends at one flop instead of the slot
  // logic. The queue takes the request from the stage V register a cycle
  // later. A request that waits on a fill answered in this very cycle enters
  // already released, since the wake does not reach it otherwise. A new miss
  // cannot be answered yet, which keeps the free tag off the wake compare.
  logic                     waiting;
  logic [MISS_TAG_BITS-1:0] known_tag;
  logic [MISS_TAG_BITS-1:0] wait_tag;
  logic                     woken;
  logic                     retire_covered;
  slot_t                    wait_state;

  assign waiting   = joined | (stage_l_kind == KIND_WAIT);
  assign known_tag = joined ? allocated_tag : stage_l_wait_tag;
  assign wait_tag  = waiting ? known_tag : free_tag;
  assign woken     = wake_valid & waiting & (wake_tag == known_tag);

  // A fill that fails in the cycle of a retirement covering the request
  // does not answer it: the request repeats its lookup, as in the hazard
  // queue.
  assign retire_covered = |(retire_select & stage_l_follow.in_range);

  always_comb begin
    if (!woken) begin
      wait_state = SLOT_WAIT;
    end else if (wake_fault & ~retire_covered) begin
      wait_state = SLOT_FAULT;
    end else begin
      wait_state = SLOT_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
    end else begin
      enqueue_valid <= stage_l_valid & ~answered;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_state <= wait_state;
    enqueue_tag   <= wait_tag;
  end

  // --------------------------------------------------------------------------
  // Stage V register load
  // --------------------------------------------------------------------------
  follow_t stage_l_follow_next;

  corvus_part_follow u_stage_l_follow (
    .granule       (stage_l_request.line[LINE_BITS-1:6]),
    .follow        (stage_l_follow),
    .load_select   (load_select),
    .load_first    (load_first),
    .load_last     (load_last),
    .retire_select (retire_select),
    .retire_world  (retire_world),
    .follow_next   (stage_l_follow_next)
  );

  assign release_slot         = answered;
  assign lookup_valid         = stage_l_valid;
  assign lookup_load          = answered;
  assign lookup_entry.request = stage_l_request;
  assign lookup_entry.follow  = stage_l_follow_next;
  assign lookup_entry.bypass  = (stage_l_kind == KIND_BYPASS);
  assign lookup_entry.fault   = (stage_l_kind == KIND_FAULT);
  assign lookup_entry.data    = hit_data;

endmodule
