// ============================================================================
// corvus_reference.sv : reference model of verdicts, trackers and table
// ============================================================================

`timescale 1ns/1ps

package corvus_reference;

  import corvus_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Granule table in memory
  // --------------------------------------------------------------------------
  // Lines never written hold a fixed hash of their address, so any part of
  // the 52-bit space can be read without storing it.
  logic [127:0] table_lines [logic [51:0]];

  // Injected read errors by line address
  localparam int READ_SLAVE_ERROR = 1;
  localparam int READ_LAST_LOW    = 2;
  int           error_lines [logic [51:0]];

  // Requests, by address, that waited on a single failed read and may leave
  // with a fault besides their other outcomes
  bit           fault_allowed [logic [51:0]];

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] default_line(logic [51:0] address);
    logic [63:0] low;
    logic [63:0] high;
    low  = mix64({12'd0, address});
    high = mix64(low ^ 64'h5851_F42D_4C95_7F2D);
    return {high, low};
  endfunction

  function automatic logic [127:0] table_read(logic [51:0] address);
    if (table_lines.exists(address)) begin
      return table_lines[address];
    end
    return default_line(address);
  endfunction

  function automatic logic [51:0] table_address(logic [51:0] base, logic [39:0] granule);
    logic [51:0] offset;
    offset = {14'd0, granule[39:6], 4'd0};
    return base + offset;
  endfunction

  function automatic logic [1:0] table_world(logic [51:0] base, logic [39:0] granule);
    logic [127:0] line;
    line = table_read(table_address(base, granule));
    return line[2 * granule[5:0] +: 2];
  endfunction

  // --------------------------------------------------------------------------
  // Configuration history
  // --------------------------------------------------------------------------
  // A request may be answered under any configuration from the one in force
  // when it transferred to the newest one sent before its verdict.
  typedef struct packed {
    logic        enable;
    logic [51:0] base;
  } config_t;

  config_t configs[$];
  int      config_done  = 0;
  int      config_begun = 0;

  function automatic void config_reset();
    config_t initial_config;
    initial_config.enable = 1'b0;
    initial_config.base   = '0;
    configs.delete();
    configs.push_back(initial_config);
    config_done  = 0;
    config_begun = 0;
  endfunction

  function automatic void config_begin(logic enable, logic [51:0] base);
    config_t next_config;
    next_config.enable = enable;
    next_config.base   = base;
    configs.push_back(next_config);
    config_begun = configs.size() - 1;
  endfunction

  function automatic void config_end();
    config_done = config_begun;
  endfunction

  function automatic config_t config_now();
    return configs[config_done];
  endfunction

  // --------------------------------------------------------------------------
  // World changes
  // --------------------------------------------------------------------------
  typedef struct {
    logic [15:0]      tag;
    logic [39:0]      first;
    logic [39:0]      last;
    logic [1:0]       old_world;
    logic [1:0]       new_world;
    int               tracker;
    longint           command_cycle;
    longint           allocated_cycle;
    longint           released_cycle;
    longint           issued_cycle;
    longint           credited_cycle;
    longint           done_cycle;
    longint           aborted_cycle;
    logic [3:0][46:0] next_line;
    logic [3:0][46:0] end_line;
    int               outstanding;
  } change_t;

  change_t changes[$];
  int      holder [16];
  int      slice_ops [4][$];
  int      slice_credits [4];
  longint  expected_errors [logic [15:0]];
  int      expected_error_tracker [logic [15:0]];
  int      queued_changes = 0;
  int      maint_count [4];

  function automatic void changes_reset();
    changes.delete();
    expected_errors.delete();
    expected_error_tracker.delete();
    for (int tracker = 0; tracker < 16; tracker++) begin
      holder[tracker] = -1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_ops[slice].delete();
      slice_credits[slice] = MAINT_CREDITS;
      maint_count[slice]   = 0;
    end
    queued_changes = 0;
  endfunction

  function automatic int find_change(logic [15:0] tag);
    for (int id = changes.size() - 1; id >= 0; id--) begin
      if (changes[id].tag == tag) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic bit change_open(int id);
    return changes[id].done_cycle == NEVER && changes[id].aborted_cycle == NEVER;
  endfunction

  // The table may change only while an allocated tracker covers the range
  function automatic bit write_covered(logic [39:0] first, logic [39:0] last);
    foreach (changes[id]) begin
      if (changes[id].allocated_cycle != NEVER && change_open(id)
          && first >= changes[id].first && last <= changes[id].last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Software's table write
  function automatic void table_write_range(logic [51:0] base, logic [39:0] first, logic [39:0] last,
                                            logic [1:0] world);
    logic [33:0]  index;
    logic [39:0]  granule;
    logic [51:0]  address;
    logic [127:0] line;
    if (!write_covered(first, last)) begin
      fail($sformatf("table write of granules %h to %h, which no allocated tracker covers", first, last));
    end
    index = first[39:6];
    forever begin
      address = table_address(base, {index, 6'd0});
      line    = table_read(address);
      for (int slot = 0; slot < 64; slot++) begin
        granule = {index, slot[5:0]};
        if (granule >= first && granule <= last) begin
          line[2 * slot +: 2] = world;
        end
      end
      table_lines[address] = line;
      if (index == last[39:6]) begin
        break;
      end
      index++;
    end
  endfunction

  function automatic bit ranges_overlap(logic [39:0] first_a, logic [39:0] last_a,
                                        logic [39:0] first_b, logic [39:0] last_b);
    return first_a <= last_b && first_b <= last_a;
  endfunction

  function automatic logic [46:0] first_line_of(logic [39:0] granule, int slice);
    return {1'b0, granule, 6'd0} + 47'(slice);
  endfunction

  function automatic logic [46:0] end_line_of(logic [39:0] granule, int slice);
    return {1'b0, granule, 6'd0} + 47'd64 + 47'(slice);
  endfunction

  // Core reset: every change in progress is lost with the trackers.
  function automatic void note_reset(longint cycle);
    foreach (changes[id]) begin
      if (change_open(id)) begin
        changes[id].aborted_cycle = cycle;
      end
    end
    expected_errors.delete();
    expected_error_tracker.delete();
    for (int tracker = 0; tracker < 16; tracker++) begin
      holder[tracker] = -1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_ops[slice].delete();
      slice_credits[slice] = MAINT_CREDITS;
    end
    queued_changes = 0;
  endfunction

  // Command transfer
  function automatic void note_command(logic [127:0] word, longint cycle);
    logic [1:0]  op;
    logic [15:0] tag;
    int          tracker;
    int          id;
    change_t     change;
    op      = word[CMD_OP_LSB +: 2];
    tag     = word[CMD_TAG_LSB +: 16];
    tracker = int'(word[CMD_TRACKER_LSB +: 4]);
    if (op == CMD_OP_CHANGE) begin
      change.tag             = tag;
      change.old_world       = word[CMD_OLD_WORLD_LSB +: 2];
      change.new_world       = word[CMD_NEW_WORLD_LSB +: 2];
      change.first           = word[CMD_FIRST_LSB +: 40];
      change.last            = word[CMD_LAST_LSB +: 40];
      change.tracker         = -1;
      change.command_cycle   = cycle;
      change.allocated_cycle = NEVER;
      change.released_cycle  = NEVER;
      change.issued_cycle    = NEVER;
      change.credited_cycle  = NEVER;
      change.done_cycle      = NEVER;
      change.aborted_cycle   = NEVER;
      change.outstanding     = 0;
      for (int slice = 0; slice < 4; slice++) begin
        change.next_line[slice] = first_line_of(change.first, slice);
        change.end_line[slice]  = end_line_of(change.last, slice);
      end
      if (change.first > change.last) begin
        expected_errors[tag]        = cycle;
        expected_error_tracker[tag] = -1;
      end else begin
        changes.push_back(change);
        queued_changes++;
      end
    end else if (op == CMD_OP_RELEASE) begin
      id = holder[tracker];
      if (id < 0 || changes[id].released_cycle != NEVER) begin
        expected_errors[tag]        = cycle;
        expected_error_tracker[tag] = tracker;
      end else begin
        changes[id].released_cycle = cycle;
      end
    end else begin
      expected_errors[tag]        = cycle;
      expected_error_tracker[tag] = -1;
    end
  endfunction

  // Completion transfer
  function automatic string note_completion(logic [31:0] word, longint cycle);
    logic [1:0]  kind;
    logic [15:0] tag;
    int          tracker;
    int          id;
    string       problem;
    kind    = word[CPL_KIND_LSB +: 2];
    tracker = int'(word[CPL_TRACKER_LSB +: 4]);
    tag     = word[CPL_TAG_LSB +: 16];
    problem = "";
    if (word[31:22] != '0) begin
      return $sformatf("completion %h has bits 31:22 set", word);
    end
    case (kind)
      CPL_ALLOCATED: begin
        id = -1;
        foreach (changes[index]) begin
          if (changes[index].allocated_cycle == NEVER && changes[index].aborted_cycle == NEVER) begin
            id = index;
            break;
          end
        end
        if (id < 0) begin
          return $sformatf("allocated completion (tag %h, tracker %0d) with no change waiting", tag, tracker);
        end
        if (changes[id].tag != tag) begin
          return $sformatf("allocated completion for tag %h, but the oldest waiting change has tag %h",
                           tag, changes[id].tag);
        end
        if (tracker >= NUM_TRACKERS) begin
          return $sformatf("allocated completion names tracker %0d of %0d", tracker, NUM_TRACKERS);
        end
        if (holder[tracker] >= 0) begin
          return $sformatf("tracker %0d allocated to tag %h while it still holds tag %h",
                           tracker, tag, changes[holder[tracker]].tag);
        end
        foreach (holder[other]) begin
          if (holder[other] >= 0) begin
            if (ranges_overlap(changes[id].first, changes[id].last,
                               changes[holder[other]].first, changes[holder[other]].last)) begin
              problem = $sformatf("tag %h allocated while its range overlaps tracker %0d (tag %h)",
                                  tag, other, changes[holder[other]].tag);
            end
          end
        end
        changes[id].allocated_cycle = cycle;
        changes[id].tracker         = tracker;
        holder[tracker]             = id;
        queued_changes--;
        return problem;
      end
      CPL_DONE: begin
        id = holder[tracker];
        if (id < 0) begin
          return $sformatf("done completion for tracker %0d, which holds no change", tracker);
        end
        if (changes[id].tag != tag) begin
          problem = $sformatf("done completion for tracker %0d has tag %h, expected %h",
                              tracker, tag, changes[id].tag);
        end else if (changes[id].released_cycle == NEVER) begin
          problem = $sformatf("done for tracker %0d (tag %h) before its release", tracker, tag);
        end else if (changes[id].issued_cycle == NEVER) begin
          problem = $sformatf("done for tracker %0d (tag %h) with lines not issued: next lines %h %h %h %h",
                              tracker, tag, changes[id].next_line[0], changes[id].next_line[1],
                              changes[id].next_line[2], changes[id].next_line[3]);
        end else if (changes[id].outstanding != 0 || changes[id].credited_cycle >= cycle) begin
          problem = $sformatf("done for tracker %0d (tag %h) with %0d clean-invalidates not yet credited",
                              tracker, tag, changes[id].outstanding);
        end
        changes[id].done_cycle = cycle;
        holder[tracker]        = -1;
        return problem;
      end
      CPL_ERROR: begin
        if (!expected_errors.exists(tag)) begin
          return $sformatf("error completion for tag %h, which had no erroneous command", tag);
        end
        if (expected_error_tracker[tag] >= 0 && expected_error_tracker[tag] != tracker) begin
          problem = $sformatf("error completion for tag %h names tracker %0d, the release named %0d",
                              tag, tracker, expected_error_tracker[tag]);
        end
        expected_errors.delete(tag);
        expected_error_tracker.delete(tag);
        return problem;
      end
      default: begin
        return $sformatf("completion %h has reserved kind 3", word);
      end
    endcase
  endfunction

  // Clean-invalidate presented on a maintenance port
  function automatic string note_maint(int slice, logic [63:0] word, longint cycle);
    int          tracker;
    int          id;
    logic [46:0] line;
    logic [46:0] expected;
    string       problem;
    change_t     change;
    tracker = int'(word[MAINT_TRACKER_LSB +: 4]);
    line    = {1'b0, word[MAINT_LINE_LSB +: 46]};
    problem = "";
    maint_count[slice]++;
    slice_credits[slice]--;
    if (slice_credits[slice] < 0) begin
      problem = $sformatf("maint%0d issued line %h beyond its credits", slice, line[45:0]);
    end
    if (word[MAINT_OP_LSB +: 2] != MAINT_OP_CLEAN_INVALIDATE || word[63:52] != '0) begin
      return $sformatf("maint%0d word %h is not a well-formed clean-invalidate", slice, word);
    end
    if (line[1:0] != slice[1:0]) begin
      return $sformatf("maint%0d carries line %h of slice %0d", slice, line[45:0], line[1:0]);
    end
    id = holder[tracker];
    if (id < 0) begin
      return $sformatf("maint%0d line %h from tracker %0d, which holds no change", slice, line[45:0], tracker);
    end
    slice_ops[slice].push_back(id);
    changes[id].outstanding++;
    if (changes[id].released_cycle == NEVER || changes[id].released_cycle >= cycle) begin
      problem = $sformatf("maint%0d line %h from tracker %0d (tag %h) before its release",
                          slice, line[45:0], tracker, changes[id].tag);
    end
    expected = changes[id].next_line[slice];
    if (expected == changes[id].end_line[slice]) begin
      return $sformatf("maint%0d line %h from tracker %0d (tag %h) after its last line",
                       slice, line[45:0], tracker, changes[id].tag);
    end
    if (line != expected) begin
      problem = $sformatf("maint%0d line %h from tracker %0d (tag %h), expected line %h next",
                          slice, line[45:0], tracker, changes[id].tag, expected[45:0]);
      if (line > expected && line < changes[id].end_line[slice]) begin
        expected = line;
      end
    end
    // Written through a copy: Verilator cannot assign a variable slice of
    // a packed member of a queued struct in place.
    change                   = changes[id];
    change.next_line[slice]  = expected + 47'd4;
    if (change.next_line == change.end_line) begin
      change.issued_cycle = cycle;
    end
    changes[id] = change;
    return problem;
  endfunction

  // Credit returned by a slice
  function automatic string note_credit(int slice, longint cycle);
    int id;
    if (slice_ops[slice].size() == 0) begin
      return $sformatf("slice %0d returned a credit with no clean-invalidate outstanding", slice);
    end
    id = slice_ops[slice].pop_front();
    slice_credits[slice]++;
    changes[id].outstanding--;
    if (changes[id].outstanding == 0 && changes[id].issued_cycle != NEVER) begin
      changes[id].credited_cycle = cycle;
    end
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------
  typedef struct {
    logic [51:0] pa;
    logic [1:0]  op;
    logic [1:0]  world;
    logic [11:0] txn;
    logic [11:0] source;
    longint      accepted_cycle;
    int          config_first;
    bit          measured;
    bit          hit_expected;
  } request_t;

  // Outcome bits as in the verdict word (bypass, fault, tracker, allow,
  // world), with the case that allows it above them
  typedef logic [5:0] outcome_t;
  typedef logic [8:0] candidate_t;

  localparam logic [2:0] CASE_TABLE       = 3'd0;
  localparam logic [2:0] CASE_TRACKER_OLD = 3'd1;
  localparam logic [2:0] CASE_TRACKER_NEW = 3'd2;
  localparam logic [2:0] CASE_RETIRED     = 3'd3;
  localparam logic [2:0] CASE_FAULT       = 3'd4;
  localparam logic [2:0] CASE_BYPASS      = 3'd5;
  localparam int         CASES            = 6;
  int case_counts [CASES];

  function automatic string case_name(int index);
    case (index)
      0:       return "table";
      1:       return "tracker old";
      2:       return "tracker new";
      3:       return "retiring";
      4:       return "fault";
      default: return "bypass";
    endcase
  endfunction

  function automatic logic allowed(logic [1:0] access_world, logic [1:0] granule_world);
    return access_world == granule_world || access_world == WORLD_ROOT;
  endfunction

  function automatic candidate_t plain_outcome(logic [2:0] reason, logic [1:0] access_world, logic [1:0] world);
    return {reason, 1'b0, 1'b0, 1'b0, allowed(access_world, world), world};
  endfunction

  function automatic candidate_t tracker_outcome(logic [2:0] reason, logic [1:0] access_world, logic [1:0] world);
    return {reason, 1'b0, 1'b0, 1'b1, allowed(access_world, world), world};
  endfunction

  function automatic candidate_t table_outcome(logic [1:0] access_world, logic [51:0] base, logic [39:0] granule);
    if (error_lines.exists(table_address(base, granule))) begin
      return {CASE_FAULT, 6'b01_0000};
    end
    return plain_outcome(CASE_TABLE, access_world, table_world(base, granule));
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    return $sformatf("world %0d allow %0d tracker %0d fault %0d bypass %0d",
                     outcome[1:0], outcome[2], outcome[3], outcome[4], outcome[5]);
  endfunction

  // Outcomes that the specification allows for a verdict transferred in
  // cycle v. It is called at edge v+2, so a clean-invalidate of the
  // request's line in cycle v+1 has already been noted (section 6.1).
  function automatic void enabled_outcomes(request_t request, logic [51:0] base, longint cycle,
                                           ref candidate_t outcomes[$]);
    logic [39:0] granule;
    logic [46:0] line;
    int          slice;
    bit          strict;
    bit          behind;
    candidate_t  strict_outcomes[$];
    granule = request.pa[51:12];
    line    = {1'b0, request.pa[51:6]};
    slice   = int'(request.pa[7:6]);
    strict  = 0;
    foreach (changes[id]) begin
      if (granule < changes[id].first || granule > changes[id].last) begin
        continue;
      end
      if (changes[id].command_cycle >= cycle || changes[id].aborted_cycle < cycle) begin
        continue;
      end
      if (cycle <= changes[id].allocated_cycle) begin
        // Not yet reported: the tracker may already answer with the old world
        outcomes.push_back(tracker_outcome(CASE_TRACKER_OLD, request.world, changes[id].old_world));
      end else if (cycle <= changes[id].done_cycle) begin
        // Allocated: the tracker alone answers, by the flush pointer
        strict = 1;
        behind = line < changes[id].next_line[slice];
        if (behind) begin
          strict_outcomes.push_back(tracker_outcome(CASE_TRACKER_NEW, request.world, changes[id].new_world));
        end else begin
          strict_outcomes.push_back(tracker_outcome(CASE_TRACKER_OLD, request.world, changes[id].old_world));
        end
        if (changes[id].credited_cycle < cycle) begin
          strict_outcomes.push_back(plain_outcome(CASE_RETIRED, request.world, changes[id].new_world));
          strict_outcomes.push_back(table_outcome(request.world, base, granule));
        end
      end else if (request.accepted_cycle <= changes[id].done_cycle) begin
        // Accepted before the retirement
        outcomes.push_back(tracker_outcome(CASE_RETIRED, request.world, changes[id].new_world));
        outcomes.push_back(plain_outcome(CASE_RETIRED, request.world, changes[id].new_world));
      end
    end
    if (strict) begin
      outcomes = strict_outcomes;
      return;
    end
    outcomes.push_back(table_outcome(request.world, base, granule));
  endfunction

  function automatic string check_verdict(request_t request, logic [31:0] verdict, longint cycle);
    candidate_t outcomes[$];
    outcome_t   found;
    string      listing;
    config_t    candidate;
    if (verdict[VER_SOURCE_LSB +: 12] != request.source || verdict[VER_OP_LSB +: 2] != request.op) begin
      return $sformatf("verdict %h for txn %h does not return source %h and op %0d",
                       verdict, request.txn, request.source, request.op);
    end
    for (int index = request.config_first; index <= config_begun; index++) begin
      candidate = configs[index];
      if (!candidate.enable) begin
        outcomes.push_back({CASE_BYPASS, 1'b1, 1'b0, 1'b0, 1'b1, request.world});
      end else begin
        enabled_outcomes(request, candidate.base, cycle, outcomes);
      end
    end
    if (fault_allowed.exists(request.pa)) begin
      outcomes.push_back({CASE_FAULT, 6'b01_0000});
    end
    found = verdict[29:24];
    foreach (outcomes[index]) begin
      if (outcomes[index][5:0] == found) begin
        case_counts[outcomes[index][8:6]]++;
        return "";
      end
    end
    listing = "";
    foreach (outcomes[index]) begin
      listing = {listing, " {", outcome_text(outcomes[index][5:0]), "}"};
    end
    return $sformatf("verdict for txn %h (pa %h, world %0d, accepted in cycle %0d): %s; allowed:%s",
                     request.txn, request.pa, request.world, request.accepted_cycle,
                     outcome_text(found), listing);
  endfunction

endpackage
