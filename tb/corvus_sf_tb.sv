// ============================================================================
// corvus_sf_tb.sv : self-checking top-level testbench of Corvus-SF
// ============================================================================

`timescale 1ns/1ps

module corvus_sf_tb;

  import corvus_pkg::*;
  import corvus_reference::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  localparam real    RING_PERIOD_NS     = 10.0;
  localparam int     HIT_WINDOW         = 4000;
  localparam int     HIT_LATENCY_MAX    = 5;
  localparam int     QUEUE_DEPTH        = 128;
  localparam int     HAZARD_DEPTH       = 16;
  localparam logic [3:0] NODE_ID        = 4'd5;
  localparam int     FAILURES_SHOWN     = 40;
  localparam int     RESET_ACTS         = 5;
  localparam int     COMPLETION_DRAIN   = 8;
  localparam int     RELEASE_WAIT_MOST  = 16;
  localparam int     STALE_OFFSET_FIRST = 10;
  localparam int     STALE_OFFSET_LAST  = 21;

  string       test_name = "workload";
  int          seed      = 1;
  real         period_ns = 1.176;
  longint      watchdog_cycles;
  logic [63:0] random_state;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         req_valid      [4];
  logic         req_ready      [4];
  logic [95:0]  req_data       [4];
  logic         verdict_valid  [4];
  logic         verdict_ready  [4];
  logic [31:0]  verdict_data   [4];
  logic         maint_valid    [4];
  logic [63:0]  maint_data     [4];
  logic         maint_credit   [4];

  logic         command_valid    = 1'b0;
  logic         command_ready;
  logic [127:0] command_data     = '0;
  logic         completion_valid;
  logic         completion_ready = 1'b0;
  logic [31:0]  completion_data;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  corvus_sf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .req0_valid       (req_valid[0]),
    .req0_ready       (req_ready[0]),
    .req0_data        (req_data[0]),
    .verdict0_valid   (verdict_valid[0]),
    .verdict0_ready   (verdict_ready[0]),
    .verdict0_data    (verdict_data[0]),
    .maint0_valid     (maint_valid[0]),
    .maint0_data      (maint_data[0]),
    .maint0_credit    (maint_credit[0]),
    .req1_valid       (req_valid[1]),
    .req1_ready       (req_ready[1]),
    .req1_data        (req_data[1]),
    .verdict1_valid   (verdict_valid[1]),
    .verdict1_ready   (verdict_ready[1]),
    .verdict1_data    (verdict_data[1]),
    .maint1_valid     (maint_valid[1]),
    .maint1_data      (maint_data[1]),
    .maint1_credit    (maint_credit[1]),
    .req2_valid       (req_valid[2]),
    .req2_ready       (req_ready[2]),
    .req2_data        (req_data[2]),
    .verdict2_valid   (verdict_valid[2]),
    .verdict2_ready   (verdict_ready[2]),
    .verdict2_data    (verdict_data[2]),
    .maint2_valid     (maint_valid[2]),
    .maint2_data      (maint_data[2]),
    .maint2_credit    (maint_credit[2]),
    .req3_valid       (req_valid[3]),
    .req3_ready       (req_ready[3]),
    .req3_data        (req_data[3]),
    .verdict3_valid   (verdict_valid[3]),
    .verdict3_ready   (verdict_ready[3]),
    .verdict3_data    (verdict_data[3]),
    .maint3_valid     (maint_valid[3]),
    .maint3_data      (maint_data[3]),
    .maint3_credit    (maint_credit[3]),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_data     (command_data),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (NODE_ID),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Partners
  // --------------------------------------------------------------------------
  localparam logic [1:0] CREDIT_FULL   = 2'd0;
  localparam logic [1:0] CREDIT_SLOW   = 2'd1;
  localparam logic [1:0] CREDIT_BURSTY = 2'd2;
  localparam logic [1:0] CREDIT_HELD   = 2'd3;

  logic [1:0]  slice_mode     [4] = '{CREDIT_FULL, CREDIT_FULL, CREDIT_FULL, CREDIT_FULL};
  int          slice_period   [4] = '{4, 4, 4, 4};
  logic        slice_withhold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] slice_seed     [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    corvus_slice_model u_slice (
      .clk          (clk),
      .rst_n        (rst_n),
      .maint_valid  (maint_valid[slice]),
      .maint_data   (maint_data[slice]),
      .maint_credit (maint_credit[slice]),
      .mode         (slice_mode[slice]),
      .period       (slice_period[slice]),
      .withhold     (slice_withhold[slice]),
      .seed         (slice_seed[slice])
    );
  end

  int          memory_arready_percent = 100;
  int          memory_latency_min     = 4;
  int          memory_latency_max     = 12;
  logic        memory_reorder         = 1'b0;
  logic        memory_hold_all        = 1'b0;
  logic        memory_hold_enable     = 1'b0;
  logic        memory_hold_new        = 1'b1;
  logic [51:0] memory_hold_line       = '0;
  logic [63:0] memory_seed;

  corvus_axi_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .arready_percent  (memory_arready_percent),
    .latency_min      (memory_latency_min),
    .latency_max      (memory_latency_max),
    .reorder          (memory_reorder),
    .hold_all         (memory_hold_all),
    .hold_line_enable (memory_hold_enable),
    .hold_line_new    (memory_hold_new),
    .hold_line        (memory_hold_line),
    .seed             (memory_seed)
  );

  corvus_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (NODE_ID)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic logic [63:0] random64();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[31:0] % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count and reset state
  // --------------------------------------------------------------------------
  longint cycle             = 0;
  int     low_run           = 0;
  int     high_run          = 0;
  int     core_resets       = 0;
  bit     closed            = 1;
  bit     quiet             = 1;
  bit     configured_known  = 0;
  longint ready_seen_cycle  = NEVER;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Request drivers
  // --------------------------------------------------------------------------
  localparam int SOURCE_HIT     = 0;
  localparam int SOURCE_WINDOW  = 1;
  localparam int SOURCE_EDGE    = 2;
  localparam int SOURCE_POINTER = 3;
  localparam int SOURCES        = 4;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_PULSE  = 4;

  bit          generating      [4];
  int          request_percent [4];
  int          weight          [4][SOURCES];
  logic [39:0] window_first    [2];
  logic [39:0] window_last     [2];
  logic [51:0] pa_list         [4][$];
  int          ready_mode      [4];
  int          ready_percent   [4];
  int          ready_stretch   [4];
  bit          ready_level     [4];
  longint      ready_pulse     [4];
  bit          presented       [4];
  logic [95:0] presented_word  [4];
  bit          txn_busy        [4][int];
  int          fixed_world     [4];
  logic [11:0] next_txn        [4];
  int          pointer_change  = -1;
  logic [51:0] hit_lines [$];
  int          hit_position    [4];

  function automatic void traffic_off();
    for (int p = 0; p < 4; p++) begin
      generating[p] = 0;
    end
  endfunction

  function automatic void traffic(int percent, int hit, int window, int boundary, int pointer);
    for (int p = 0; p < 4; p++) begin
      generating[p]                = 1;
      request_percent[p]           = percent;
      weight[p][SOURCE_HIT]        = hit;
      weight[p][SOURCE_WINDOW]     = window;
      weight[p][SOURCE_EDGE]       = boundary;
      weight[p][SOURCE_POINTER]    = pointer;
    end
  endfunction

  function automatic void readiness(int mode, int percent);
    for (int p = 0; p < 4; p++) begin
      ready_mode[p]    = mode;
      ready_percent[p] = percent;
    end
  endfunction

  function automatic void set_window(int which, logic [39:0] first, logic [39:0] last);
    window_first[which] = first;
    window_last[which]  = last;
  endfunction

  // Any granule of a window, on this partition's slice
  function automatic logic [51:0] window_pa(int p, int which);
    logic [63:0] span;
    logic [63:0] pick;
    logic [39:0] granule;
    logic [63:0] bits;
    span    = {24'd0, window_last[which]} - {24'd0, window_first[which]} + 64'd1;
    pick    = random64() % span;
    granule = window_first[which] + pick[39:0];
    bits    = random64();
    return {granule, bits[11:8], 2'(p), bits[5:0]};
  endfunction

  // Two ways of one set in turn, so every request hits the other way
  function automatic logic [51:0] hit_pa(int p);
    logic [51:0] base;
    logic [63:0] bits;
    int          position;
    position       = hit_position[p];
    hit_position[p] = (position + 1) % hit_lines.size();
    base = hit_lines[position];
    bits = random64();
    return {base[51:18], bits[17:8], 2'(p), bits[5:0]};
  endfunction

  // A line near this slice's flush pointer of the watched change
  function automatic logic [51:0] pointer_pa(int p);
    logic [46:0] line;
    logic [46:0] first_line;
    logic [46:0] last_line;
    logic [63:0] bits;
    int          id;
    id = pointer_change;
    if (id < 0 || id >= changes.size() || !change_open(id)) begin
      return window_pa(p, 0);
    end
    first_line = first_line_of(changes[id].first, p);
    last_line  = changes[id].end_line[p] - 47'd4;
    line       = changes[id].next_line[p] + 47'(4 * random_range(0, 12)) - 47'd24;
    if (changes[id].next_line[p] < first_line + 47'd24) begin
      line = first_line + 47'(4 * random_below(12));
    end
    if (line > last_line || line[46]) begin
      line = last_line;
    end
    bits = random64();
    return {line[45:0], bits[5:0]};
  endfunction

  function automatic logic [51:0] generated_pa(int p);
    int total;
    int pick;
    total = 0;
    for (int source = 0; source < SOURCES; source++) begin
      total += weight[p][source];
    end
    pick = random_below(total > 0 ? total : 1);
    if (pick < weight[p][SOURCE_HIT] && hit_lines.size() > 0) begin
      return hit_pa(p);
    end
    pick -= weight[p][SOURCE_HIT];
    if (pick < weight[p][SOURCE_WINDOW]) begin
      return window_pa(p, 0);
    end
    pick -= weight[p][SOURCE_WINDOW];
    if (pick < weight[p][SOURCE_EDGE]) begin
      return window_pa(p, 1);
    end
    return pointer_pa(p);
  endfunction

  function automatic logic [95:0] request_word(int p, logic [51:0] pa);
    logic [95:0] word;
    logic [63:0] bits;
    bits = random64();
    while (txn_busy[p].exists(int'(next_txn[p]))) begin
      next_txn[p]++;
    end
    txn_busy[p][int'(next_txn[p])] = 1;
    word                          = '0;
    word[REQ_PA_LSB +: 52]        = pa;
    word[REQ_OP_LSB +: 2]         = {1'b0, bits[0]};
    word[REQ_WORLD_LSB +: 2]      = fixed_world[p] >= 0 ? 2'(fixed_world[p]) : bits[2:1];
    word[REQ_TXN_LSB +: 12]       = next_txn[p];
    word[REQ_SOURCE_LSB +: 12]    = bits[15:4];
    word[95:80]                   = bits[31:16];
    next_txn[p]++;
    return word;
  endfunction

  task automatic drive_partition(int p);
    bit ready;
    if (!rst_n) begin
      presented[p] = 0;
      txn_busy[p].delete();
      req_valid[p]     <= 1'b0;
      verdict_ready[p] <= 1'b0;
      return;
    end
    if (presented[p] && req_ready[p]) begin
      presented[p] = 0;
    end
    if (verdict_valid[p] && verdict_ready[p]) begin
      txn_busy[p].delete(int'(verdict_data[p][VER_TXN_LSB +: 12]));
    end
    if (!presented[p]) begin
      if (pa_list[p].size() > 0) begin
        presented_word[p] = request_word(p, pa_list[p].pop_front());
        presented[p]      = 1;
      end else if (generating[p] && random_below(100) < request_percent[p]) begin
        presented_word[p] = request_word(p, generated_pa(p));
        presented[p]      = 1;
      end
    end
    case (ready_mode[p])
      READY_HIGH: begin
        ready = 1;
      end
      READY_RANDOM: begin
        ready = random_below(100) < ready_percent[p];
      end
      READY_LOW: begin
        ready = 0;
      end
      READY_PULSE: begin
        ready = cycle + 1 == ready_pulse[p];
      end
      default: begin
        if (ready_stretch[p] == 0) begin
          ready_level[p]   = !ready_level[p];
          ready_stretch[p] = ready_level[p] ? random_range(1, 6) : random_range(1, 40);
        end
        ready_stretch[p]--;
        ready = ready_level[p];
      end
    endcase
    req_valid[p]     <= presented[p];
    req_data[p]      <= presented_word[p];
    verdict_ready[p] <= ready;
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      drive_partition(p);
    end
  end

  // --------------------------------------------------------------------------
  // Command driver and completion readiness
  // --------------------------------------------------------------------------
  localparam int COMPLETION_HIGH   = 0;
  localparam int COMPLETION_RANDOM = 1;
  localparam int COMPLETION_LOW    = 2;

  logic [127:0] release_fifo [$];
  logic [127:0] change_fifo [$];
  bit           command_presented    = 0;
  bit           command_is_release   = 0;
  int           completion_mode      = COMPLETION_HIGH;
  int           completion_ready_run = 0;
  int           release_waited       = 0;
  longint       last_command_cycle   = NEVER;
  int           completion_percent   = 100;
  logic [15:0]  next_tag             = 16'h0100;
  int           software_active      = 0;

  function automatic logic [127:0] change_word(logic [15:0] tag, logic [39:0] first, logic [39:0] last,
                                               logic [1:0] old_world, logic [1:0] new_world);
    logic [127:0] word;
    word                            = '0;
    word[CMD_OP_LSB +: 2]           = CMD_OP_CHANGE;
    word[CMD_OLD_WORLD_LSB +: 2]    = old_world;
    word[CMD_NEW_WORLD_LSB +: 2]    = new_world;
    word[CMD_FIRST_LSB +: 40]       = first;
    word[CMD_LAST_LSB +: 40]        = last;
    word[CMD_TAG_LSB +: 16]         = tag;
    return word;
  endfunction

  function automatic logic [127:0] release_word(logic [15:0] tag, int tracker);
    logic [127:0] word;
    word                          = '0;
    word[CMD_OP_LSB +: 2]         = CMD_OP_RELEASE;
    word[CMD_TRACKER_LSB +: 4]    = 4'(tracker);
    word[CMD_TAG_LSB +: 16]       = tag;
    return word;
  endfunction

  always @(posedge clk) begin
    logic [127:0] word;
    if (!rst_n) begin
      command_presented = 0;
      release_fifo.delete();
      change_fifo.delete();
      command_valid    <= 1'b0;
      completion_ready <= 1'b0;
    end else begin
      if (command_presented && command_ready) begin
        if (command_is_release) begin
          void'(release_fifo.pop_front());
        end else begin
          void'(change_fifo.pop_front());
        end
      end
      command_presented = 0;
      word              = command_data;
      if (release_fifo.size() > 0) begin
        command_presented  = 1;
        command_is_release = 1;
        word               = release_fifo[0];
      end else if (change_fifo.size() > 0) begin
        command_presented  = 1;
        command_is_release = 0;
        word               = change_fifo[0];
      end
      command_valid <= command_presented;
      command_data  <= word;
      case (completion_mode)
        COMPLETION_HIGH:   completion_ready <= 1'b1;
        COMPLETION_RANDOM: completion_ready <= random_below(100) < completion_percent;
        default:           completion_ready <= 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  typedef struct {
    int          partition;
    logic [31:0] word;
    longint      cycle;
  } verdict_record_t;

  request_t        inflight [4][int];
  verdict_record_t verdict_records [$];
  bit              verdict_held     [4];
  logic [31:0]     verdict_previous [4];
  bit              completion_held  = 0;
  logic [31:0]     completion_previous;
  bit              queue_exact      = 0;

  bit              hit_window_open  = 0;
  longint          window_accepts   [4];
  longint          hit_latency_most = 0;
  longint          hit_verdicts     = 0;
  longint          reevaluated      = 0;
  longint          verdicts_checked = 0;
  longint          requests_seen    = 0;
  int              inflight_most    [4];
  bit              ready_fell       [4];
  bit              hit_expected     [4][logic [33:0]];
  bit              pulse_taken      [4];
  logic [31:0]     pulse_word       [4];
  logic [46:0]     watch_line       [4];
  longint          watch_cycle      [4];
  longint          accepted_last    [4];
  bit              verdict_logging  [4];
  longint          verdict_log      [4][logic [33:0]];

  // Answers by request address
  typedef struct {
    longint      accepted;
    longint      answered;
    logic [31:0] word;
  } answer_t;

  bit              answer_logging   [4];
  answer_t         answers          [logic [51:0]];

  // Read addresses and beats
  localparam int   BASE_LAG = 16;

  bit              requested_lines [logic [33:0]];
  int              config_done_history [$];
  int              read_floor       = 0;
  bit              read_waiting     = 0;
  logic [51:0]     read_address_of_id [16];
  longint          read_first_by_config [int];
  longint          read_last_by_config  [int];
  logic [51:0]     watched_address  = '1;
  longint          watched_beats    [$];

  function automatic int inflight_total();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++) begin
      total += inflight[p].size();
    end
    return total;
  endfunction

  function automatic void on_core_reset(longint now);
    for (int p = 0; p < 4; p++) begin
      inflight[p].delete();
      verdict_held[p] = 0;
    end
    verdict_records.delete();
    completion_held      = 0;
    completion_ready_run = 0;
    release_waited       = 0;
    last_command_cycle   = NEVER;
    configured_known     = 0;
    ready_seen_cycle = NEVER;
    closed_seen.delete();
    read_waiting = 0;
    note_reset(now);
    core_resets++;
  endfunction

  // Reports each port found open, with the cycle counted from the reset
  // edge, once per reset
  string  closed_seen [string];
  int     closed_last [string];

  function automatic void closed_port(bit open, string name);
    string when;
    if (open && !rst_n) begin
      closed_last[name] = low_run - 1;
    end
    if (!open || closed_seen.exists(name)) begin
      return;
    end
    when = rst_n ? $sformatf("%0d cycles after rst_n rose", high_run - 1)
                 : $sformatf("%0d cycles after rst_n fell", low_run - 1);
    closed_seen[name] = when;
    fail($sformatf("cycle %0d: %s high during reset, %s", cycle, name, when));
  endfunction

  function automatic void check_closed();
    closed_port(command_ready,    "command_ready");
    closed_port(completion_valid, "completion_valid");
    closed_port(axi_arvalid,      "axi_arvalid");
    closed_port(axi_rready,       "axi_rready");
    for (int p = 0; p < 4; p++) begin
      closed_port(req_ready[p],     $sformatf("req%0d_ready", p));
      closed_port(verdict_valid[p], $sformatf("verdict%0d_valid", p));
      closed_port(maint_valid[p],   $sformatf("maint%0d_valid", p));
    end
  endfunction

  function automatic void check_verdict_records(longint now);
    verdict_record_t record;
    request_t        request;
    int              txn;
    string           problem;
    while (verdict_records.size() > 0 && verdict_records[0].cycle < now) begin
      record = verdict_records.pop_front();
      txn    = int'(record.word[VER_TXN_LSB +: 12]);
      if (!inflight[record.partition].exists(txn)) begin
        fail($sformatf("cycle %0d: verdict%0d %h for txn %h, which is not in flight (lost or repeated)",
                       record.cycle, record.partition, record.word, txn));
        continue;
      end
      request = inflight[record.partition][txn];
      inflight[record.partition].delete(txn);
      verdicts_checked++;
      problem = check_verdict(request, record.word, record.cycle);
      if (problem != "") begin
        fail($sformatf("cycle %0d: verdict%0d: %s", record.cycle, record.partition, problem));
      end
      if (request.hit_expected && record.cycle - request.accepted_cycle > HIT_LATENCY_MAX) begin
        fail($sformatf("cycle %0d: verdict%0d for txn %h (pa %h), whose line the check cache must hold, came %0d cycles after its request",
                       record.cycle, record.partition, txn, request.pa, record.cycle - request.accepted_cycle));
      end
      if (request.measured) begin
        hit_verdicts++;
        if (record.cycle - request.accepted_cycle > hit_latency_most) begin
          hit_latency_most = record.cycle - request.accepted_cycle;
        end
        if (record.cycle - request.accepted_cycle > HIT_LATENCY_MAX) begin
          fail($sformatf("cycle %0d: verdict%0d for txn %h of a hit came %0d cycles after its request (at most %0d)",
                         record.cycle, record.partition, txn, record.cycle - request.accepted_cycle, HIT_LATENCY_MAX));
        end
      end
    end
  endfunction

  function automatic void monitor_partition(int p, longint now);
    request_t    request;
    logic [95:0] word;
    int          txn;
    // Verdict held: request fields stay, world may be evaluated again
    if (verdict_held[p]) begin
      if (!verdict_valid[p] || verdict_data[p][11:0] != verdict_previous[p][11:0]
          || verdict_data[p][31:30] != verdict_previous[p][31:30] || verdict_data[p][23:12] != verdict_previous[p][23:12]) begin
        fail($sformatf("cycle %0d: verdict%0d %h withdrawn or changed to %h (%b) before verdict_ready",
                       now, p, verdict_previous[p], verdict_data[p], verdict_valid[p]));
      end else if (verdict_data[p][25:24] != verdict_previous[p][25:24]) begin
        reevaluated++;
      end
    end
    verdict_held[p]     = verdict_valid[p] && !verdict_ready[p];
    verdict_previous[p] = verdict_data[p];
    if (verdict_valid[p] && verdict_ready[p]) begin
      verdict_records.push_back('{p, verdict_data[p], now});
      txn = int'(verdict_data[p][VER_TXN_LSB +: 12]);
      if (verdict_logging[p] && inflight[p].exists(txn)) begin
        verdict_log[p][inflight[p][txn].pa[51:18]] = now;
      end
      if (answer_logging[p] && inflight[p].exists(txn)) begin
        answers[inflight[p][txn].pa] = '{inflight[p][txn].accepted_cycle, now, verdict_data[p]};
      end
      if (now == ready_pulse[p]) begin
        pulse_taken[p] = 1;
        pulse_word[p]  = verdict_data[p];
      end
    end
    if (!req_ready[p]) begin
      ready_fell[p] = 1;
    end

    if (req_ready[p] && ready_seen_cycle == NEVER) begin
      ready_seen_cycle = now;
    end
    if (req_valid[p] && req_ready[p]) begin
      word = req_data[p];
      txn  = int'(word[REQ_TXN_LSB +: 12]);
      request.pa             = word[REQ_PA_LSB +: 52];
      request.op             = word[REQ_OP_LSB +: 2];
      request.world          = word[REQ_WORLD_LSB +: 2];
      request.txn            = word[REQ_TXN_LSB +: 12];
      request.source         = word[REQ_SOURCE_LSB +: 12];
      request.accepted_cycle = now;
      request.config_first   = config_done;
      request.measured       = hit_window_open;
      request.hit_expected   = hit_expected[p].exists(word[REQ_PA_LSB + 18 +: 34]);
      if (inflight[p].exists(txn)) begin
        fail($sformatf("cycle %0d: req%0d txn %h accepted twice in flight", now, p, txn));
      end
      inflight[p][txn] = request;
      requested_lines[word[REQ_PA_LSB + 18 +: 34]] = 1;
      accepted_last[p] = now;
      requests_seen++;
      if (hit_window_open) begin
        window_accepts[p]++;
      end
      if (inflight[p].size() > inflight_most[p]) begin
        inflight_most[p] = inflight[p].size();
      end
    end
  endfunction

  // Every read is at TABLE_BASE + PA[51:18] x 16 (Corvus-SF interface,
  // section 7), whole: for a line that a request has asked for, and a base
  // that the core may hold, from the configuration finished a little before
  // the address was first presented to the newest one sent
  function automatic void check_read_address(longint now);
    logic [51:0] offset;
    int          matched;
    string       bases;
    matched = -1;
    for (int index = config_begun; index >= read_floor && matched < 0; index--) begin
      offset = axi_araddr - configs[index].base;
      if (offset[51:38] == '0 && offset[3:0] == '0 && requested_lines.exists(offset[37:4])) begin
        matched = index;
      end
    end
    if (matched < 0) begin
      bases = "";
      for (int index = read_floor; index <= config_begun; index++) begin
        bases = {bases, $sformatf(" %h", configs[index].base)};
      end
      fail($sformatf("cycle %0d: AXI read address %h (ARID %0d) is not TABLE_BASE + line x 16 for a table base in force and a requested line; bases:%s",
                     now, axi_araddr, axi_arid, bases));
      return;
    end
    if (!read_first_by_config.exists(matched)) begin
      read_first_by_config[matched] = now;
    end
    read_last_by_config[matched] = now;
  endfunction

  function automatic void monitor_reads(longint now);
    config_done_history.push_back(config_done);
    if (config_done_history.size() > BASE_LAG) begin
      void'(config_done_history.pop_front());
    end
    if (axi_arvalid && !read_waiting) begin
      read_floor = config_done_history[0];
    end
    if (axi_arvalid && axi_arready) begin
      read_address_of_id[axi_arid] = axi_araddr;
      check_read_address(now);
    end
    read_waiting = axi_arvalid && !axi_arready;
    if (axi_rvalid && axi_rready && read_address_of_id[axi_rid] == watched_address) begin
      watched_beats.push_back(now);
    end
  endfunction

  // A completion may be on its way: an error not yet reported, a command
  // just taken, an allocation that the head of the queue can take, or a
  // retirement whose credits have all returned
  function automatic bit completion_pending(longint now);
    int head;
    int held;
    bit blocked;
    if (expected_errors.size() > 0 || (last_command_cycle != NEVER && now - last_command_cycle <= 4)) begin
      return 1;
    end
    head = -1;
    foreach (changes[id]) begin
      if (changes[id].allocated_cycle == NEVER && changes[id].aborted_cycle == NEVER) begin
        head = id;
        break;
      end
    end
    held    = 0;
    blocked = 0;
    foreach (holder[tracker]) begin
      if (holder[tracker] >= 0) begin
        held++;
        if (changes[holder[tracker]].issued_cycle != NEVER && changes[holder[tracker]].outstanding == 0) begin
          return 1;
        end
        if (head >= 0 && ranges_overlap(changes[head].first, changes[head].last,
                                        changes[holder[tracker]].first, changes[holder[tracker]].last)) begin
          blocked = 1;
        end
      end
    end
    return head >= 0 && held < NUM_TRACKERS && !blocked;
  endfunction

  task automatic monitor();
    longint now;
    string  problem;
    logic [1:0] op;
    now = cycle;
    if (!rst_n) begin
      if (low_run == 0) begin
        on_core_reset(now);
      end
      low_run++;
      high_run = 0;
    end else begin
      if (high_run == 0) begin
        foreach (closed_last[name]) begin
          $display("note: cycle %0d: %s last high %0d cycles after rst_n fell", now, name, closed_last[name]);
        end
        closed_last.delete();
      end
      high_run++;
      low_run = 0;
    end
    closed = (!rst_n && low_run > RESET_ACTS) || (rst_n && high_run <= RESET_ACTS);
    quiet  = !rst_n || high_run <= RESET_ACTS;
    if (closed) begin
      check_closed();
    end
    if (!quiet) begin
      // Credits, then clean-invalidates, then the verdicts of the cycle before
      for (int p = 0; p < 4; p++) begin
        if (maint_credit[p]) begin
          problem = note_credit(p, now);
          if (problem != "") begin
            fail($sformatf("cycle %0d: %s", now, problem));
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (maint_valid[p]) begin
          if ({1'b0, maint_data[p][MAINT_LINE_LSB +: 46]} == watch_line[p]) begin
            watch_cycle[p] = now;
          end
          problem = note_maint(p, maint_data[p], now);
          if (problem != "") begin
            fail($sformatf("cycle %0d: %s", now, problem));
          end
        end
      end
      check_verdict_records(now);
      for (int p = 0; p < 4; p++) begin
        monitor_partition(p, now);
      end
      monitor_reads(now);
      if (!configured_known && ready_seen_cycle != NEVER && now > ready_seen_cycle + 8) begin
        configured_known = 1;
      end

      // Commands. A release may wait only while the completion queue could
      // hold a completion, whose depth is not stated, and never long while
      // completion_ready is high.
      op = command_data[CMD_OP_LSB +: 2];
      if (completion_ready && !completion_valid && !completion_pending(now)) begin
        completion_ready_run++;
      end else begin
        completion_ready_run = 0;
      end
      if (command_valid && op == CMD_OP_RELEASE && !command_ready && configured_known
          && completion_ready_run > COMPLETION_DRAIN) begin
        fail($sformatf("cycle %0d: release %h not taken at once (command_ready low)", now, command_data));
      end
      if (command_valid && op == CMD_OP_RELEASE && !command_ready && configured_known && completion_ready) begin
        release_waited++;
      end else begin
        release_waited = 0;
      end
      if (release_waited == RELEASE_WAIT_MOST + 1) begin
        fail($sformatf("cycle %0d: release %h waited %0d cycles with completion_ready high", now, command_data, RELEASE_WAIT_MOST));
      end
      if (command_valid && command_ready) begin
        last_command_cycle = now;
        configured_known   = 1;
        if (queue_exact && op == CMD_OP_CHANGE && queued_changes >= QUEUE_DEPTH) begin
          fail($sformatf("cycle %0d: change accepted with %0d changes already queued", now, queued_changes));
        end
        note_command(command_data, now);
      end

      // Completions
      if (completion_held && (!completion_valid || completion_data != completion_previous)) begin
        fail($sformatf("cycle %0d: completion %h withdrawn or changed before completion_ready", now, completion_previous));
      end
      completion_held     = completion_valid && !completion_ready;
      completion_previous = completion_data;
      if (completion_valid && completion_ready) begin
        problem = note_completion(completion_data, now);
        if (problem != "") begin
          fail($sformatf("cycle %0d: %s", now, problem));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    monitor();
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Software: ring configuration
  // --------------------------------------------------------------------------
  logic        mirror_enable  = 1'b0;
  logic [51:0] mirror_base    = '0;

  task automatic ring_write_config(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL:       mirror_enable       = data[0];
      REG_TABLE_BASE_LO: mirror_base[31:4]   = data[31:4];
      default:           mirror_base[51:32]  = data[19:0];
    endcase
    config_begin(mirror_enable, mirror_base);
    u_ring.write(address, data, 1);
    @(posedge clk);
    config_end();
  endtask

  task automatic configure(input logic [51:0] base, input logic enable);
    ring_write_config(REG_TABLE_BASE_LO, {base[31:4], 4'd0});
    ring_write_config(REG_TABLE_BASE_HI, {12'd0, base[51:32]});
    ring_write_config(REG_CONTROL, {31'd0, enable});
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    int          polls;
    polls  = 0;
    status = '0;
    while (!status[0] && polls < 200) begin
      u_ring.read(REG_STATUS, status);
      polls++;
    end
    if (!status[0]) begin
      fail("STATUS never showed the configuration delivered");
    end
  endtask

  // --------------------------------------------------------------------------
  // Software: world changes
  // --------------------------------------------------------------------------
  function automatic logic [51:0] base_now();
    config_t current;
    current = config_now();
    return current.base;
  endfunction

  function automatic logic [15:0] take_tag();
    next_tag++;
    return next_tag;
  endfunction

  task automatic send_change(input logic [15:0] tag, input logic [39:0] first, input logic [39:0] last,
                             input logic [1:0] old_world, input logic [1:0] new_world);
    change_fifo.push_back(change_word(tag, first, last, old_world, new_world));
  endtask

  // Returns the tracker, or -1 after a core reset
  task automatic wait_allocated(input logic [15:0] tag, output int tracker);
    int     id;
    int     resets;
    longint waited;
    resets  = core_resets;
    waited  = 0;
    tracker = -1;
    forever begin
      @(posedge clk);
      waited++;
      if (core_resets != resets) begin
        return;
      end
      id = find_change(tag);
      if (id >= 0 && changes[id].allocated_cycle != NEVER) begin
        tracker = changes[id].tracker;
        return;
      end
      if (waited > 400000) begin
        fail($sformatf("change %h never allocated", tag));
        return;
      end
    end
  endtask

  task automatic wait_done(input logic [15:0] tag);
    int     id;
    int     resets;
    longint waited;
    resets = core_resets;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      id = find_change(tag);
      if (core_resets != resets || id < 0) begin
        return;
      end
      if (changes[id].done_cycle != NEVER || changes[id].aborted_cycle != NEVER) begin
        return;
      end
      if (waited > 600000) begin
        fail($sformatf("change %h never done", tag));
        return;
      end
    end
  endtask

  // Change, table write and release, as the home node's software runs it
  task automatic world_change(input logic [39:0] first, input logic [39:0] last, input logic [1:0] new_world,
                              input int write_delay, input int release_delay);
    logic [15:0] tag;
    logic [1:0]  old_world;
    int          tracker;
    int          resets;
    software_active++;
    tag       = take_tag();
    old_world = table_world(base_now(), first);
    send_change(tag, first, last, old_world, new_world);
    wait_allocated(tag, tracker);
    resets = core_resets;
    if (tracker >= 0) begin
      wait_cycles(2 + write_delay);
    end
    if (tracker >= 0 && core_resets == resets) begin
      table_write_range(base_now(), first, last, new_world);
      wait_cycles(release_delay);
      release_fifo.push_back(release_word(tag, tracker));
      wait_done(tag);
    end
    software_active--;
  endtask

  task automatic world_change_background(input logic [39:0] first, input logic [39:0] last, input logic [1:0] new_world,
                                         input int write_delay, input int release_delay);
    fork
      world_change(first, last, new_world, write_delay, release_delay);
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Quiet periods and resets
  // --------------------------------------------------------------------------
  function automatic bit requests_drained();
    bit idle;
    idle = inflight_total() == 0 && verdict_records.size() == 0 && u_memory.reads.size() == 0
           && !u_memory.presenting;
    for (int p = 0; p < 4; p++) begin
      idle &= !presented[p] && pa_list[p].size() == 0;
    end
    return idle;
  endfunction

  function automatic bit drained();
    return software_active == 0 && change_fifo.size() == 0 && release_fifo.size() == 0 && !command_presented
           && requests_drained();
  endfunction

  task automatic quiesce(input longint limit);
    longint waited;
    traffic_off();
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("cycle %0d: no quiet after %0d cycles: %0d requests in flight, %0d software flows, %0d changes and %0d releases unsent, %0d reads outstanding",
                     cycle, limit, inflight_total(), software_active, change_fifo.size(), release_fifo.size(),
                     u_memory.reads.size()));
    end
    wait_cycles(4);
  endtask

  // Every request answered and every read returned, with changes still
  // running
  task automatic settle(input longint limit);
    longint waited;
    waited = 0;
    while (!requests_drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!requests_drained()) begin
      fail($sformatf("cycle %0d: requests not answered after %0d cycles: %0d in flight, %0d reads outstanding",
                     cycle, limit, inflight_total(), u_memory.reads.size()));
    end
    wait_cycles(4);
  endtask

  task automatic wait_software(input longint limit);
    longint waited;
    waited = 0;
    while (software_active > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (software_active > 0) begin
      fail($sformatf("cycle %0d: %0d world changes still running after %0d cycles", cycle, software_active, limit));
    end
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Hit set
  // --------------------------------------------------------------------------
  // Sixteen sets of two ways each: way 1 differs from way 0 in PA[26]
  localparam logic [51:0] HIT_BASE = 52'h0_0123_4000_0000;

  function automatic void make_hit_set();
    hit_lines.delete();
    for (int set = 0; set < 16; set++) begin
      hit_lines.push_back(HIT_BASE + (52'(set) << 18));
      hit_lines.push_back(HIT_BASE + (52'(set) << 18) + (52'd1 << 26));
    end
  endfunction

  task automatic warm_hit_set();
    for (int p = 0; p < 4; p++) begin
      foreach (hit_lines[index]) begin
        pa_list[p].push_back({hit_lines[index][51:18], 10'(index), 2'(p), 6'd0});
      end
    end
    quiesce(20000);
  endtask

  // Requests every cycle on every partition, all hits, ready always high
  task automatic measure_hits(output real lookups_per_cycle);
    longint reads_before;
    longint least;
    readiness(READY_HIGH, 100);
    traffic(100, 1, 0, 0, 0);
    wait_cycles(20);
    reads_before = u_memory.read_count;
    for (int p = 0; p < 4; p++) begin
      window_accepts[p] = 0;
    end
    @(posedge clk);
    hit_window_open = 1;
    wait_cycles(HIT_WINDOW);
    hit_window_open = 0;
    traffic_off();
    least = window_accepts[0];
    for (int p = 1; p < 4; p++) begin
      if (window_accepts[p] < least) begin
        least = window_accepts[p];
      end
    end
    lookups_per_cycle = real'(least) / real'(HIT_WINDOW);
    if (u_memory.read_count != reads_before) begin
      fail($sformatf("%0d table reads during the hit-only window", u_memory.read_count - reads_before));
    end
    quiesce(20000);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // Granule regions used by the tests, far apart
  localparam logic [39:0] REGION_A = 40'h00_1230_0000;
  localparam logic [39:0] REGION_B = 40'h00_4560_0000;
  localparam logic [39:0] REGION_C = 40'h07_8900_0000;
  localparam logic [39:0] LAST_GRANULE = 40'hFF_FFFF_FFFF;
  localparam logic [51:0] BASE_A   = 52'h0_0080_0000_0000;
  localparam logic [51:0] BASE_B   = 52'h0_00C0_0010_0000;

  real figure_lookups = 0.0;

  function automatic logic [1:0] other_world(logic [1:0] world);
    return world + 2'(random_range(1, 3));
  endfunction

  task automatic start_run();
    make_hit_set();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    wait_configured();
    configure(BASE_A, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Check-cache replacement, drops and the shared cache
  // --------------------------------------------------------------------------
  // Table lines of the cache cases. Both bases are multiples of 256 lines, so
  // line base + s falls in L1 set s and in the L2 sets of pair s mod 128
  // (Corvus-SF specification, section 1.2).
  localparam logic [33:0] L1_LINES    = 34'h0_2800_0000;
  localparam logic [33:0] L2_LINES    = 34'h0_2C00_0000;
  localparam int          READS_ANY   = 0;
  localparam int          READS_NONE  = 1;
  localparam int          READS_AGAIN = 2;

  function automatic int line_reads(logic [33:0] line);
    logic [51:0] address;
    address = table_address(base_now(), {line, 6'd0});
    return u_memory.reads_of_line.exists(address) ? u_memory.reads_of_line[address] : 0;
  endfunction

  // One request to each line on every partition of the mask. With hits set,
  // each verdict must come within the hit bound. The memory reads of each
  // line are then checked as asked: none, or at least one more.
  task automatic request_lines(input logic [33:0] lines [$], input logic [3:0] mask, input bit hits,
                               input int reads_expected, input string what);
    int          reads [$];
    logic [33:0] wrong [$];
    logic [63:0] bits;
    foreach (lines[index]) begin
      reads.push_back(line_reads(lines[index]));
    end
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        foreach (lines[index]) begin
          bits = random64();
          pa_list[p].push_back({lines[index], bits[9:0], 2'(p), bits[15:10]});
          if (hits) begin
            hit_expected[p][lines[index]] = 1;
          end
        end
      end
    end
    settle(100000);
    for (int p = 0; p < 4; p++) begin
      hit_expected[p].delete();
    end
    foreach (lines[index]) begin
      if ((reads_expected == READS_NONE && line_reads(lines[index]) != reads[index])
          || (reads_expected == READS_AGAIN && line_reads(lines[index]) == reads[index])) begin
        wrong.push_back(lines[index]);
      end
    end
    if (wrong.size() > 0) begin
      fail($sformatf("%s: %0d table lines (first %h) %s from memory again", what, wrong.size(), wrong[0],
                     reads_expected == READS_NONE ? "read" : "not read"));
    end
  endtask

  // Partition 0 reads the lines from memory, and the others find them in
  // the L2
  task automatic fill_lines(input logic [33:0] lines [$]);
    request_lines(lines, 4'b0001, 0, READS_ANY, "");
    request_lines(lines, 4'b1110, 0, READS_ANY, "");
  endtask

  // Lines A, B and C in every L1 set: A and then B fill both ways, A hits,
  // so C replaces B and A hits again
  task automatic cache_replacement();
    logic [33:0] way_a [$];
    logic [33:0] way_b [$];
    logic [33:0] way_c [$];
    for (int set = 0; set < 256; set++) begin
      way_a.push_back(L1_LINES + 34'(set));
      way_b.push_back(L1_LINES + 34'(256 + set));
      way_c.push_back(L1_LINES + 34'(512 + set));
    end
    fill_lines(way_a);
    fill_lines(way_b);
    request_lines(way_a, 4'b1111, 1, READS_NONE, "A after A and B were filled");
    fill_lines(way_c);
    request_lines(way_a, 4'b1111, 1, READS_NONE, "A after C replaced the least recently used way");
  endtask

  // A change over the lines of L1 sets low to high (wrapping past 255). The
  // lines of every other set still hit without a read, and each line that
  // holds a granule of the range is read again and gives the new world.
  task automatic cache_drop_window(input logic [7:0] low, input logic [7:0] high);
    logic [33:0] first_line;
    logic [33:0] last_line;
    logic [33:0] line;
    logic [39:0] first;
    logic [39:0] last;
    logic [1:0]  old_first;
    logic [1:0]  old_last;
    logic [1:0]  new_world;
    logic [33:0] beside [$];
    logic [33:0] range_lines [$];
    logic [5:0]  slots [$];
    logic [33:0] window [$];
    int          reads [$];
    first_line = L1_LINES + 34'(low);
    last_line  = first_line + 34'(8'(high - low));
    first      = {first_line, 6'd63};
    last       = {last_line, 6'd0};
    old_first  = table_world(base_now(), first);
    old_last   = table_world(base_now(), last);
    new_world  = old_first + 2'd1;
    while (new_world == old_first || new_world == old_last) begin
      new_world++;
    end
    for (int set = 0; set < 256; set++) begin
      line = L1_LINES + 34'(set);
      if (8'(set - int'(low)) <= 8'(high - low)) begin
        window.push_back(line);
        if (line >= first_line && line <= last_line) begin
          range_lines.push_back(line);
          slots.push_back(line == first_line ? 6'd63 : 6'd0);
          for (int slot = 0; slot < 64 && line != first_line && line != last_line; slot++) begin
            if (table_world(base_now(), {line, 6'(slot)}) != new_world) begin
              slots[slots.size() - 1] = 6'(slot);
            end
          end
        end
      end else begin
        beside.push_back(line);
      end
    end
    world_change(first, last, new_world, 0, 0);
    request_lines(beside, 4'b1111, 1, READS_NONE, $sformatf("line beside retired L1 sets %h to %h", low, high));

    foreach (range_lines[index]) begin
      reads.push_back(line_reads(range_lines[index]));
    end
    for (int p = 0; p < 4; p++) begin
      foreach (range_lines[index]) begin
        pa_list[p].push_back({range_lines[index], slots[index], 4'(index), 2'(p), 6'd0});
      end
    end
    settle(100000);
    foreach (range_lines[index]) begin
      if (line_reads(range_lines[index]) == reads[index]) begin
        fail($sformatf("table line %h of a retired range was not read again", range_lines[index]));
      end
    end

    // Every set of the window filled again for the next case
    request_lines(window, 4'b1111, 0, READS_ANY, "");
  endtask

  // Lines D and E miss together in every L1 set, so the second of the two
  // fills takes the way that the first left, and both then hit
  task automatic cache_concurrent_misses();
    logic [33:0] both [$];
    for (int set = 0; set < 256; set++) begin
      both.push_back(L1_LINES + 34'(768 + set));
      both.push_back(L1_LINES + 34'(1024 + set));
    end
    fill_lines(both);
    request_lines(both, 4'b1111, 1, READS_NONE, "D and E after both missed together");
    request_lines(both, 4'b1111, 1, READS_NONE, "D and E hit again");
  endtask

  // Lines X and Y fill both ways of every L2 pair from partition 0. Other
  // partitions find both in the L2, X last, so Z replaces Y and X stays.
  task automatic cache_shared();
    logic [33:0] way_x [$];
    logic [33:0] way_y [$];
    logic [33:0] way_z [$];
    for (int pair = 0; pair < 128; pair++) begin
      way_x.push_back(L2_LINES + 34'(pair));
      way_y.push_back(L2_LINES + 34'(128 + pair));
      way_z.push_back(L2_LINES + 34'(256 + pair));
    end
    for (int index = way_z.size() - 1; index > 0; index--) begin
      int          other;
      logic [33:0] swap;
      other        = random_below(index + 1);
      swap         = way_z[index];
      way_z[index] = way_z[other];
      way_z[other] = swap;
    end
    // Filter disabled and enabled again, so that every L2 set starts empty
    ring_write_config(REG_CONTROL, 32'd0);
    wait_cycles(20);
    ring_write_config(REG_CONTROL, 32'd1);
    request_lines(way_x, 4'b0001, 0, READS_ANY, "");
    request_lines(way_y, 4'b0001, 0, READS_ANY, "");
    request_lines(way_y, 4'b0010, 0, READS_NONE, "Y of another partition's fill served from the L2");
    request_lines(way_x, 4'b0010, 0, READS_NONE, "X of another partition's fill served from the L2");
    request_lines(way_z, 4'b0100, 0, READS_ANY, "");
    request_lines(way_x, 4'b1000, 0, READS_NONE, "X, more recently used than Y, after Z filled its L2 pair");
    request_lines(way_y, 4'b1000, 0, READS_AGAIN, "Y, the least recently used L2 way, after Z filled its pair");
  endtask

  // Lines of granules first to last on every partition
  task automatic request_granules(input logic [39:0] first, input logic [39:0] last);
    logic [63:0] bits;
    for (logic [39:0] granule = first; granule <= last; granule++) begin
      for (int p = 0; p < 4; p++) begin
        bits = random64();
        pa_list[p].push_back({granule, bits[5:2], 2'(p), bits[11:6]});
      end
    end
    settle(100000);
  endtask

  // Drops and clears against the state that each leaves behind. The run's
  // first change takes tracker 0, and a change allocated while it is held
  // takes tracker 1.
  task automatic test_drops();
    logic [33:0] way_a [$];
    logic [33:0] way_b [$];
    logic [33:0] way_a_rest [$];
    logic [33:0] single [$];
    logic [39:0] held_first;
    logic [39:0] first;
    logic [39:0] last;
    int          id;
    for (int set = 0; set < 256; set++) begin
      way_a.push_back(L1_LINES + 34'(set));
      way_b.push_back(L1_LINES + 34'(256 + set));
      if (set != 158) begin
        way_a_rest.push_back(L1_LINES + 34'(set));
      end
    end

    // Small range: only its own sets are dropped
    fill_lines(way_a);
    cache_drop_window(8'h0E, 8'h0F);

    // A second tracker retires while the first is held
    held_first = REGION_A;
    world_change_background(held_first, held_first + 40'd63, other_world(table_world(base_now(), held_first)), 600, 0);
    wait_cycles(100);
    first = REGION_B + 40'd8;
    last  = first + 40'd3;
    world_change(first, last, other_world(table_world(base_now(), first)), 0, 0);
    id = changes.size() - 1;
    if (changes[id].tracker != 1) begin
      $display("note: the change beside a held one took tracker %0d", changes[id].tracker);
    end
    request_granules(first - 40'd1, last + 40'd1);
    wait_software(20000);
    request_granules(held_first, held_first + 40'd3);

    // Both ways of every set filled on partition 0, then a table base change
    request_lines(way_a, 4'b0001, 0, READS_ANY, "");
    request_lines(way_b, 4'b0001, 0, READS_ANY, "");
    configure(BASE_B, 1'b1);

    // Every line misses and is read again. Sets 14 and 158 share the low
    // half of the set number, so the fill of set 14 comes just before the
    // lookup of set 158.
    single.push_back(L1_LINES + 34'(512 + 14));
    request_lines(single, 4'b0001, 0, READS_AGAIN, "line of set 14 after a table base change");
    single.delete();
    single.push_back(L1_LINES + 34'(158));
    request_lines(single, 4'b0001, 0, READS_AGAIN, "line of set 158 after a fill of set 14");
    request_lines(way_b, 4'b0001, 0, READS_AGAIN, "second way after a table base change");
    request_lines(way_a_rest, 4'b0001, 0, READS_AGAIN, "first way after a table base change");

    drop_install_race();
    // Run in a process of its own: the simulator compiles each process
    // as one function, and the test body's is already large
    fork
      install_drop_sweep();
    join
  endtask

  // A miss that chose its way before a retirement dropped its set, and is
  // filled after the drop, validates only the way that it fills. Line A of
  // one L1 set stands alone in way 0 of partition 0; a change over one
  // granule of A runs, and a miss of another line B of the set is sent one
  // cycle later after the release in each round, from 16 cycles before the
  // retirement's drop to 6 after it (the release-to-done span is measured
  // in a first round). A must then miss and read the new world.
  task automatic drop_install_race();
    logic [33:0] line_a;
    logic [33:0] single [$];
    logic [39:0] granule;
    logic [15:0] tag;
    int          tracker;
    int          id;
    longint      released;
    longint      span;
    memory_latency_min = 4;
    memory_latency_max = 4;
    memory_reorder     = 1'b0;
    readiness(READY_HIGH, 100);
    line_a  = L1_LINES + 34'h47 + 34'(256 * 16);
    granule = {line_a, 6'd9};
    span    = 0;
    for (int round = -1; round <= 22; round++) begin
      // The set is dropped and A alone fills way 0
      world_change(granule, granule, other_world(table_world(base_now(), granule)), 0, 0);
      single.delete();
      single.push_back(line_a);
      request_lines(single, 4'b0001, 0, READS_AGAIN, "line of a set that a retirement dropped");

      // The change, with B sent at this round's cycle after the release;
      // round -1 measures the cycles from the release to the completion
      software_active++;
      tag = take_tag();
      send_change(tag, granule, granule, table_world(base_now(), granule),
                  other_world(table_world(base_now(), granule)));
      wait_allocated(tag, tracker);
      if (tracker < 0) begin
        software_active--;
        fail("the change of the drop race was not allocated");
        return;
      end
      id = find_change(tag);
      wait_cycles(2);
      table_write_range(base_now(), granule, granule, changes[id].new_world);
      released = cycle;
      release_fifo.push_back(release_word(tag, tracker));
      if (round >= 0) begin
        wait_cycles(int'(span) - 20 + round);
        pa_list[0].push_back({line_a + 34'(256 * (17 + round)), 10'(round), 2'd0, 6'd0});
      end
      wait_done(tag);
      software_active--;
      if (round < 0) begin
        span = changes[id].done_cycle - released;
        $display("note: release to done %0d cycles (%0d, %0d)", span, released, changes[id].done_cycle);
      end
      settle(20000);
      request_lines(single, 4'b0001, 0, READS_AGAIN,
                    $sformatf("line of a set dropped while a miss of the set sent %0d cycles after the release waited", span - 20 + round));
    end
  endtask

  // An L2 install of a line that the L2 macros still hold from before a
  // drop, met by the drop of a change in another group of L2 sets. Line L
  // is dropped by a change of its granule SWEEP_GRANULE (upper half), then
  // partition 0 misses on it and its read is held. A change of
  // SWEEP_OTHER walks with every credit withheld. The read and the
  // credits are let go with the round's spacing, and every partition then
  // asks for every granule of L, whose verdicts must carry the new world.
  localparam logic [39:0] SWEEP_GRANULE   = REGION_C + 40'h4_0028;
  localparam logic [39:0] SWEEP_OTHER     = REGION_C + 40'h4_0200;
  localparam int          SWEEP_DROP_LAST = 12;
  localparam int          SWEEP_ATTEMPTS  = 3;
  localparam int          SWEEP_ROUNDS_MOST = 64;
  localparam int          SWEEP_MEMORY_AT = 40;

  // Offsets are counted from the first beat of L's read data
  task automatic install_drop_round(input int spacing, output longint credit_offset, output longint done_offset);
    logic [33:0] line;
    logic [15:0] tag;
    logic [63:0] bits;
    int          tracker;
    int          id;
    int          reads;
    int          waited;
    int          memory_at;
    int          credit_at;
    int          failures_before;
    line          = SWEEP_GRANULE[39:6];
    credit_offset = NEVER;
    done_offset   = NEVER;

    // L dropped, then missed by partition 0 with its read held
    world_change(SWEEP_GRANULE, SWEEP_GRANULE, other_world(table_world(base_now(), SWEEP_GRANULE)), 0, 0);
    memory_hold_line   = table_address(base_now(), SWEEP_GRANULE);
    memory_hold_new    = 1'b1;
    memory_hold_enable = 1'b1;
    watched_address    = memory_hold_line;
    watched_beats.delete();
    reads = line_reads(line);
    pa_list[0].push_back({line, 6'd0, 4'd0, 2'd0, 6'd0});
    waited = 0;
    while (line_reads(line) == reads && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (line_reads(line) == reads) begin
      memory_hold_enable = 1'b0;
      fail($sformatf("install sweep: partition 0's miss of line %h made no read", line));
      return;
    end

    // The other change walks with every credit withheld
    for (int slice = 0; slice < 4; slice++) begin
      slice_withhold[slice] = 1'b1;
    end
    tag = take_tag();
    software_active++;
    send_change(tag, SWEEP_OTHER, SWEEP_OTHER, table_world(base_now(), SWEEP_OTHER),
                other_world(table_world(base_now(), SWEEP_OTHER)));
    wait_allocated(tag, tracker);
    if (tracker < 0) begin
      software_active--;
      fail("install sweep: the other change was not allocated");
      return;
    end
    id = find_change(tag);
    table_write_range(base_now(), SWEEP_OTHER, SWEEP_OTHER, changes[id].new_world);
    release_fifo.push_back(release_word(tag, tracker));
    waited = 0;
    while (changes[id].issued_cycle == NEVER && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);

    // Read and credits let go, spacing cycles apart. The read goes at a
    // fixed step, so that a change of spacing moves only the credits.
    memory_at = SWEEP_MEMORY_AT;
    credit_at = SWEEP_MEMORY_AT + spacing;
    if (credit_at < 0) begin
      credit_at = 0;
    end
    for (int step = 0; step <= memory_at || step <= credit_at; step++) begin
      if (step == memory_at) begin
        memory_hold_enable = 1'b0;
      end
      if (step == credit_at) begin
        for (int slice = 0; slice < 4; slice++) begin
          slice_withhold[slice] = 1'b0;
        end
      end
      @(posedge clk);
    end
    wait_done(tag);
    software_active--;
    settle(20000);
    if (watched_beats.size() == 0 || changes[id].done_cycle == NEVER) begin
      fail($sformatf("install sweep: no read data of line %h, or the other change not done", line));
      return;
    end
    credit_offset = changes[id].credited_cycle - watched_beats[0];
    done_offset   = changes[id].done_cycle - watched_beats[0];

    // Every granule of L on every partition
    failures_before = failures;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < 64; slot++) begin
        bits = random64();
        pa_list[p].push_back({line, 6'(slot), bits[3:0], 2'(p), bits[9:4]});
      end
    end
    settle(20000);
    if (failures != failures_before) begin
      fail($sformatf("install sweep: granules of line %h after its change to world %0d, with the last credit of a change in another L2 group %0d cycles after the line's read data: wrong verdicts (above)",
                     line, table_world(base_now(), SWEEP_GRANULE), credit_offset));
    end
  endtask

  // The drop falls after the other change's last credit and before its
  // done (Corvus-SF interface, section 5.2, step 5), at a fixed distance
  // from that credit. Round 0 leaves L alone in way 0 of its L2 sets and
  // measures the spacing. The last credit is then placed at every offset
  // from 1 - span to SWEEP_DROP_LAST - 1 from the beat, span being the
  // credit-to-done distance, so that wherever the drop sits in that span it
  // meets every cycle from the beat to SWEEP_DROP_LAST cycles after it. The
  // L2 install of the line lies in those cycles. The read data comes only
  // in cycles with axi_rready high, so a round whose credit lands off its
  // target is run again with the spacing corrected.
  task automatic install_drop_sweep();
    longint credit_offset;
    longint done_offset;
    longint base_offset;
    longint span;
    longint first;
    longint last;
    longint target;
    bit     calibrated;
    int     attempt;
    int     correction;
    int     missing;
    bit     covered [longint];
    memory_latency_min = 4;
    memory_latency_max = 4;
    memory_reorder     = 1'b0;
    readiness(READY_HIGH, 100);
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice]     = CREDIT_HELD;
      slice_withhold[slice] = 1'b0;
    end
    calibrated = 0;
    base_offset = 0;
    span       = 0;
    first      = 0;
    last       = -1;
    target     = 0;
    attempt    = 0;
    correction = 0;

    // One call site only: each call of a task that waits is expanded in
    // the simulator's code, and this one is large.
    for (int round = 0; round < SWEEP_ROUNDS_MOST && (!calibrated || target <= last); round++) begin
      install_drop_round(calibrated ? int'(target - base_offset) + correction : 0, credit_offset, done_offset);
      if (credit_offset == NEVER) begin
        break;
      end
      if (!calibrated) begin
        calibrated  = 1;
        base_offset = credit_offset;
        span        = done_offset - credit_offset;
        first       = 1 - span;
        last        = SWEEP_DROP_LAST - 1;
        target      = first;
      end else begin
        if (done_offset - credit_offset != span) begin
          fail($sformatf("install sweep: done came %0d cycles after the last credit, %0d in the first round",
                         done_offset - credit_offset, span));
        end
        covered[credit_offset] = 1;
        correction += int'(target - credit_offset);
        attempt++;
        if (covered.exists(target) || attempt == SWEEP_ATTEMPTS) begin
          attempt = 0;
          target++;
          while (target <= last && covered.exists(target)) begin
            target++;
          end
        end
      end
    end

    missing = calibrated ? 0 : 1;
    for (longint offset = first; offset <= last; offset++) begin
      if (!covered.exists(offset)) begin
        missing++;
      end
    end
    $display("note: install sweep: last credit at %0d offsets from %0d to %0d cycles after the read data, done %0d cycles after it",
             covered.size(), first, last, span);
    if (missing > 0) begin
      fail($sformatf("install sweep: the last credit missed %0d of the offsets %0d to %0d from the line's read data", missing, first, last));
    end
    watched_address = '1;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_FULL;
    end
  endtask

  // Sustained traffic: the figures of the specification and the activity
  // for power
  task automatic test_workload();
    int          id;
    logic [15:0] tag;
    int          tracker;
    logic [39:0] first;
    logic [39:0] last;
    warm_hit_set();
    measure_hits(figure_lookups);

    // 2 MB change at full credit rate, with mixed traffic over it
    first = REGION_A;
    last  = REGION_A + 40'd511;
    set_window(0, first - 40'd600, last + 40'd600);
    set_window(1, first - 40'd4, first + 40'd4);
    readiness(READY_RANDOM, 90);
    memory_latency_min = 8;
    memory_latency_max = 60;
    memory_reorder     = 1'b1;
    traffic(70, 40, 35, 5, 0);
    wait_cycles(300);
    tag = take_tag();
    software_active++;
    send_change(tag, first, last, table_world(base_now(), first), 2'd2);
    wait_allocated(tag, tracker);
    id             = find_change(tag);
    pointer_change = id;
    traffic(70, 40, 25, 5, 10);
    wait_cycles(30);
    table_write_range(base_now(), first, last, 2'd2);
    release_fifo.push_back(release_word(tag, tracker));
    wait_done(tag);
    software_active--;
    if (changes[id].issued_cycle == NEVER || changes[id].released_cycle == NEVER) begin
      fail("the 2 MB change did not complete its walk");
    end else begin
      $display("FIGURE world_change_cycles %0d", changes[id].issued_cycle - changes[id].released_cycle);
    end

    // More changes under sustained traffic
    set_window(0, REGION_B, REGION_B + 40'd4095);
    set_window(1, REGION_A - 40'd40, REGION_A + 40'd40);
    traffic(80, 30, 50, 10, 10);
    for (int round = 0; round < 4; round++) begin
      first = REGION_B + 40'(round * 1024 + random_below(200));
      last  = first + 40'(random_range(0, 100));
      world_change_background(first, last, 2'(random_below(4)), random_range(0, 40), random_range(0, 40));
      wait_cycles(1500);
    end
    wait_software(200000);
    quiesce(50000);
    $display("FIGURE lookups_per_cycle %0.3f", figure_lookups);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_most);
  endtask

  // Held verdicts for one line in each of slices 0 to 2, released for the
  // single cycle m - 2, m - 1 or m around that line's clean-invalidate in
  // cycle m. The walk runs at full credit rate, so m is predicted six lines
  // ahead.
  task automatic crossing_pulses(input int id);
    logic [46:0] line      [3];
    longint      predicted [3];
    logic [1:0]  expected;
    longint      waited;
    bit          busy;
    for (int p = 0; p < 3; p++) begin
      generating[p] = 0;
    end
    waited = 0;
    busy   = 1;
    while (busy && waited < 3000) begin
      @(posedge clk);
      waited++;
      busy = 0;
      for (int p = 0; p < 3; p++) begin
        busy |= inflight[p].size() > 0 || presented[p] || pa_list[p].size() > 0;
      end
    end
    for (int p = 0; p < 3; p++) begin
      line[p]        = changes[id].next_line[p] + 47'(4 * (80 + 40 * p));
      predicted[p]   = NEVER;
      pulse_taken[p] = 0;
      ready_mode[p]  = READY_LOW;
      watch_line[p]  = line[p] - 47'd24;
      watch_cycle[p] = NEVER;
      for (int index = 0; index < 3; index++) begin
        pa_list[p].push_back({line[p][45:0], 6'(index * 16)});
      end
    end

    // Pulses placed from the clean-invalidate six lines earlier
    waited = 0;
    while ((predicted[0] == NEVER || predicted[1] == NEVER || predicted[2] == NEVER) && waited < 3000) begin
      @(posedge clk);
      waited++;
      for (int p = 0; p < 3; p++) begin
        if (predicted[p] == NEVER && watch_cycle[p] != NEVER) begin
          predicted[p]   = watch_cycle[p] + 6;
          ready_pulse[p] = predicted[p] - 2 + p;
          ready_mode[p]  = READY_PULSE;
          watch_line[p]  = line[p];
          watch_cycle[p] = NEVER;
        end
      end
    end
    while (cycle < predicted[2] + 4 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end

    for (int p = 0; p < 3; p++) begin
      expected = p == 0 ? changes[id].old_world : changes[id].new_world;
      if (watch_cycle[p] == NEVER || watch_cycle[p] != predicted[p]) begin
        fail($sformatf("clean-invalidate of line %h on maint%0d in cycle %0d, predicted %0d", line[p][45:0], p,
                       watch_cycle[p], predicted[p]));
      end else if (!pulse_taken[p]) begin
        fail($sformatf("no verdict%0d transferred in cycle %0d, m %0d", p, ready_pulse[p], predicted[p]));
      end else if (pulse_word[p][VER_WORLD_LSB +: 2] != expected) begin
        fail($sformatf("verdict%0d %h transferred in cycle m %0d of line %h's clean-invalidate has world %0d, expected %0d",
                       p, pulse_word[p], ready_pulse[p] - predicted[p], line[p][45:0],
                       pulse_word[p][VER_WORLD_LSB +: 2], expected));
      end
      ready_mode[p]  = READY_BURSTY;
      ready_pulse[p] = NEVER;
      watch_line[p]  = '1;
      generating[p]  = 1;
    end
  endtask

  // The pointer of every slice has passed the granule
  function automatic bit pointer_passed(int id, logic [39:0] granule);
    bit passed;
    passed = 1;
    for (int slice = 0; slice < 4; slice++) begin
      passed &= changes[id].next_line[slice] >= end_line_of(granule, slice);
    end
    return passed || changes[id].issued_cycle != NEVER;
  endfunction

  // Four verdicts held on every partition, in the verdict stage, the output
  // register and both skid entries, while a change over some of their
  // granules retires. Each must leave with the new world (Corvus-SF
  // interface, section 6.2). The lines are cached beforehand and no line is
  // read again, so all four were looked up before the drop. The four must
  // leave in the four cycles after verdict_ready rises, which shows that
  // they were all held, since the verdict stage holds no more (Corvus-SF
  // interface, section 3.2).
  localparam int HELD_VERDICTS = 4;

  task automatic held_retirement();
    logic [3:0]  inside_masks [4];
    logic [39:0] first;
    logic [39:0] last;
    logic [39:0] granule;
    logic [51:0] held_pa [4][HELD_VERDICTS];
    logic [33:0] line;
    logic [1:0]  new_world;
    logic [15:0] tag;
    int          tracker;
    int          reads;
    longint      opened [4];
    longint      taken [4][$];
    inside_masks = '{4'b0100, 4'b1010, 4'b0111, 4'b1101};
    quiesce(20000);
    readiness(READY_HIGH, 100);
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_FULL;
    end

    for (int round = 0; round < 4; round++) begin
      first     = REGION_C + 40'(round * 256);
      last      = first + 40'd3;
      line      = first[39:6];
      new_world = 2'(random_range(1, 3));
      for (int p = 0; p < 4; p++) begin
        for (int index = 0; index < HELD_VERDICTS; index++) begin
          granule           = inside_masks[round][index] ? first + 40'(index) : last + 40'(8 + index);
          held_pa[p][index] = {granule, 4'(index), 2'(p), 6'd0};
          pa_list[p].push_back(held_pa[p][index]);
        end
      end
      settle(20000);
      reads = line_reads(line);

      // Change allocated, then four requests held on each partition
      tag = take_tag();
      software_active++;
      send_change(tag, first, last, table_world(base_now(), first), new_world);
      wait_allocated(tag, tracker);
      if (tracker < 0) begin
        fail("held verdicts at retirement: the change was not allocated");
        software_active--;
        return;
      end
      readiness(READY_LOW, 0);
      wait_cycles(2);
      for (int p = 0; p < 4; p++) begin
        for (int index = 0; index < HELD_VERDICTS; index++) begin
          pa_list[p].push_back(held_pa[p][index]);
        end
      end
      wait_cycles(40);
      for (int p = 0; p < 4; p++) begin
        if (presented[p] || pa_list[p].size() != 0 || inflight[p].size() != HELD_VERDICTS || !verdict_valid[p]) begin
          fail($sformatf("held verdicts at retirement, round %0d: partition %0d holds %0d requests, verdict_valid %b",
                         round, p, inflight[p].size(), verdict_valid[p]));
        end
      end

      // Retirement with every verdict held
      table_write_range(base_now(), first, last, new_world);
      release_fifo.push_back(release_word(tag, tracker));
      wait_done(tag);
      software_active--;
      wait_cycles(4);
      if (line_reads(line) != reads) begin
        fail($sformatf("held verdicts at retirement, round %0d: table line %h read again while its requests were held",
                       round, line));
      end

      // Four transfers in the first four cycles after opening
      for (int p = 0; p < 4; p++) begin
        opened[p] = NEVER;
        taken[p].delete();
      end
      readiness(READY_HIGH, 100);
      for (int step = 0; step < 3 * HELD_VERDICTS; step++) begin
        @(posedge clk);
        for (int p = 0; p < 4; p++) begin
          if (verdict_ready[p] && opened[p] == NEVER) begin
            opened[p] = cycle;
          end
          if (verdict_valid[p] && verdict_ready[p]) begin
            taken[p].push_back(cycle - opened[p]);
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (taken[p].size() != HELD_VERDICTS || taken[p][HELD_VERDICTS - 1] != HELD_VERDICTS - 1) begin
          fail($sformatf("held verdicts at retirement, round %0d: partition %0d transferred %0d verdicts in the %0d cycles after verdict_ready rose, not %0d in the first %0d",
                         round, p, taken[p].size(), 3 * HELD_VERDICTS, HELD_VERDICTS, HELD_VERDICTS));
        end
      end
      quiesce(20000);
    end
  endtask

  // Verdicts near the moving pointer, held across the pointer and across
  // retirement, with lines at both ends of each range cached beforehand
  task automatic test_pointer();
    logic [39:0] first;
    logic [39:0] last;
    logic [15:0] tag;
    int          tracker;
    int          id;
    for (int round = 0; round < 3; round++) begin
      first = REGION_A + 40'(round * 8192) + 40'(random_below(64));
      last  = first + 40'(round == 0 ? 255 : 63);
      for (int p = 0; p < 4; p++) begin
        for (int granule = 0; granule < 4; granule++) begin
          pa_list[p].push_back({first + 40'(granule), 4'(granule), 2'(p), 6'd0});
          pa_list[p].push_back({last - 40'(granule), 4'(granule), 2'(p), 6'd0});
        end
      end
      quiesce(20000);
      set_window(0, first - 40'd8, last + 40'd8);
      set_window(1, last - 40'd2, last + 40'd2);
      for (int slice = 0; slice < 4; slice++) begin
        slice_mode[slice]   = round == 1 ? CREDIT_SLOW : (round == 2 ? CREDIT_BURSTY : CREDIT_FULL);
        slice_period[slice] = 3 + slice;
      end
      readiness(READY_BURSTY, 0);
      traffic(60, 0, 30, 10, 60);

      // Requests every cycle to the cached first granules around the allocation
      if (round == 1) begin
        set_window(0, first, first + 40'd3);
        traffic(100, 0, 100, 0, 0);
        readiness(READY_RANDOM, 30);
      end
      tag = take_tag();
      software_active++;
      send_change(tag, first, last, table_world(base_now(), first), other_world(table_world(base_now(), first)));
      wait_allocated(tag, tracker);
      id             = find_change(tag);
      pointer_change = id;
      if (round == 1) begin
        readiness(READY_LOW, 0);
      end
      wait_cycles(random_range(2, 30));
      table_write_range(base_now(), first, last, changes[id].new_world);
      release_fifo.push_back(release_word(tag, tracker));
      if (round == 0) begin
        crossing_pulses(id);
      end

      // Held until the pointer has passed them, then hits behind the pointer
      if (round == 1) begin
        while (!pointer_passed(id, first + 40'd3)) begin
          @(posedge clk);
        end
        set_window(0, first - 40'd8, last + 40'd8);
        readiness(READY_BURSTY, 0);
        traffic(60, 0, 30, 10, 60);
        for (int p = 0; p < 4; p++) begin
          for (int granule = 0; granule < 4; granule++) begin
            pa_list[p].push_back({first + 40'(granule), 4'(granule), 2'(p), 6'd0});
          end
        end
      end

      // Hold every verdict from near the end of the walk to after done
      while (changes[id].issued_cycle == NEVER && changes[id].next_line[3] + 47'd160 < changes[id].end_line[3]) begin
        @(posedge clk);
      end
      traffic(100, 0, 0, 40, 60);
      readiness(READY_LOW, 0);
      wait_done(tag);
      wait_cycles(12);
      traffic_off();
      readiness(READY_HIGH, 100);
      software_active--;
      quiesce(100000);
    end
    fork
      held_retirement();
    join
  endtask

  // Slow, bursty and withheld credits; done waits for the last credits
  task automatic test_credits();
    logic [39:0] first;
    logic [15:0] tag;
    int          tracker;
    int          id;
    slice_mode[0]     = CREDIT_SLOW;
    slice_period[0]   = 7;
    slice_mode[1]     = CREDIT_BURSTY;
    slice_mode[2]     = CREDIT_HELD;
    slice_withhold[2] = 1'b1;
    slice_mode[3]     = CREDIT_FULL;
    set_window(0, REGION_A, REGION_A + 40'd200);
    set_window(1, REGION_A + 40'd60, REGION_A + 40'd70);
    readiness(READY_RANDOM, 80);
    traffic(50, 0, 50, 10, 40);
    for (int round = 0; round < 3; round++) begin
      world_change_background(REGION_A + 40'(round * 64), REGION_A + 40'(round * 64 + 15), 2'(round + 1),
                              random_range(0, 20), random_range(0, 20));
    end
    wait_cycles(50);
    pointer_change = changes.size() - 1;
    wait_cycles(1500);
    slice_withhold[2] = 1'b0;
    wait_software(200000);
    quiesce(20000);

    // Done waits for the credits of the last clean-invalidates
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice]     = CREDIT_HELD;
      slice_withhold[slice] = 1'b1;
    end
    first = REGION_A + 40'd1000;
    set_window(0, first - 40'd2, first + 40'd9);
    traffic(40, 0, 50, 0, 50);
    tag = take_tag();
    software_active++;
    send_change(tag, first, first + 40'd7, table_world(base_now(), first), 2'd3);
    wait_allocated(tag, tracker);
    id             = find_change(tag);
    pointer_change = id;
    table_write_range(base_now(), first, first + 40'd7, 2'd3);
    release_fifo.push_back(release_word(tag, tracker));
    wait_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      slice_withhold[slice] = 1'b0;
    end
    while (changes[id].issued_cycle == NEVER && changes[id].aborted_cycle == NEVER) begin
      @(posedge clk);
      for (int slice = 0; slice < 4; slice++) begin
        if (changes[id].next_line[slice] + 47'd12 >= changes[id].end_line[slice]) begin
          slice_withhold[slice] = 1'b1;
        end
      end
    end
    wait_cycles(400);
    if (changes[id].done_cycle != NEVER) begin
      fail("done reported while the last clean-invalidates had no credit back");
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_withhold[slice] = 1'b0;
    end
    wait_done(tag);
    software_active--;

    // Bursty credits on every slice with two trackers sharing the walk
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_BURSTY;
    end
    set_window(0, REGION_B - 40'd4, REGION_B + 40'd140);
    traffic(50, 0, 50, 0, 50);
    world_change_background(REGION_B, REGION_B + 40'd63, 2'd1, 5, 5);
    world_change_background(REGION_B + 40'd70, REGION_B + 40'd133, 2'd2, 5, 5);
    wait_cycles(20);
    pointer_change = changes.size() - 1;
    wait_software(200000);
    quiesce(20000);
  endtask

  // Fills racing allocation, table write, release and retirement, and a
  // stale fill that returns after its line's change is done
  task automatic test_races();
    logic [39:0] first;
    logic [39:0] last;
    logic [15:0] tag;
    int          tracker;
    int          id;
    int          reads;
    logic [51:0] held_pa;
    memory_latency_min = 20;
    memory_latency_max = 250;
    memory_reorder     = 1'b1;
    readiness(READY_RANDOM, 85);
    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        0:       first = REGION_A + 40'(round * 4096) + 40'd5;
        1:       first = REGION_A + 40'(round * 4096) + 40'd60;
        2:       first = REGION_A + 40'(round * 4096) + 40'd33;
        default: first = REGION_A + 40'(round * 4096) + 40'd63;
      endcase
      last = first + 40'(round % 4 == 0 ? 35 : (round % 4 == 1 ? 135 : (round % 4 == 2 ? 0 : 1)));
      set_window(0, first - 40'd70, last + 40'd70);
      set_window(1, first - 40'd1, first);
      traffic(60, 0, 60, 20, 20);
      wait_cycles(random_range(0, 300));
      pointer_change = changes.size();
      world_change(first, last, other_world(table_world(base_now(), first)), random_range(0, 150), random_range(0, 200));
      wait_cycles(random_range(0, 100));
    end
    quiesce(100000);

    // Stale fill: the line's read is held until after the change is done
    first   = REGION_B + 40'd17;
    last    = first + 40'd3;
    held_pa = {first + 40'd1, 12'h000};
    memory_latency_min = 4;
    memory_latency_max = 12;
    memory_hold_line   = table_address(base_now(), first);
    memory_hold_enable = 1'b1;
    pa_list[0].push_back(held_pa);
    wait_cycles(100);
    if (u_memory.reads_of_line.exists(memory_hold_line) == 0) begin
      fail("the stale-fill case issued no read of its line");
    end
    memory_hold_new = 1'b0;
    tag = take_tag();
    software_active++;
    send_change(tag, first, last, table_world(base_now(), first), other_world(table_world(base_now(), first)));
    wait_allocated(tag, tracker);
    id = find_change(tag);
    table_write_range(base_now(), first, last, changes[id].new_world);
    release_fifo.push_back(release_word(tag, tracker));
    wait_done(tag);
    software_active--;
    wait_cycles(20);

    // A second partition misses the line while the stale read is held
    reads = u_memory.reads_of_line[memory_hold_line];
    pa_list[1].push_back({first + 40'd2, 4'd0, 2'd1, 6'd0});
    for (int waited = 0; waited < 2000 && (pa_list[1].size() > 0 || presented[1] || inflight[1].size() > 0); waited++) begin
      @(posedge clk);
    end
    if (u_memory.reads_of_line[memory_hold_line] == reads) begin
      fail("a second partition's miss of a line whose stale read was held made no read");
    end
    memory_hold_enable = 1'b0;
    memory_hold_new    = 1'b1;
    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
      for (int p = 0; p < 4; p++) begin
        pa_list[p].push_back({first + 40'(repeat_count % 4), 4'd0, 2'(p), 6'd0});
      end
      wait_cycles(3);
    end
    quiesce(20000);
    if (u_memory.reads_of_line[memory_hold_line] < 2) begin
      fail("the line of a stale fill was not read again after its change was done");
    end
    stale_fill_sweep();
    // Run in a process of its own: the simulator compiles each process
    // as one function, and the test body's is already large
    fork
      shared_line_reads();
    join
  endtask

  // A stale fill released at each offset from the credits that let its
  // change retire, so that some fill write meets the drop edge. Its change
  // covers one granule, whose 16 lines a slice takes on its 16 credits.
  task automatic stale_fill_sweep();
    logic [39:0] first;
    logic [51:0] address;
    logic [15:0] tag;
    int          tracker;
    int          id;
    memory_latency_min = 4;
    memory_latency_max = 4;
    memory_reorder     = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_HELD;
    end
    for (int offset = STALE_OFFSET_FIRST; offset <= STALE_OFFSET_LAST; offset++) begin
      first   = REGION_B + 40'(8192 + offset * 64 + offset % 61);
      address = table_address(base_now(), first);
      memory_hold_line   = address;
      memory_hold_enable = 1'b1;
      memory_hold_new    = 1'b1;
      for (int p = 0; p < 4; p++) begin
        pa_list[p].push_back({first, 4'd0, 2'(p), 6'd0});
      end
      wait_cycles(40);
      memory_hold_new = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        slice_withhold[slice] = 1'b1;
      end

      tag = take_tag();
      software_active++;
      send_change(tag, first, first, table_world(base_now(), first), other_world(table_world(base_now(), first)));
      wait_allocated(tag, tracker);
      id = find_change(tag);
      table_write_range(base_now(), first, first, changes[id].new_world);
      release_fifo.push_back(release_word(tag, tracker));
      while (changes[id].issued_cycle == NEVER) begin
        @(posedge clk);
      end
      wait_cycles(2);
      for (int slice = 0; slice < 4; slice++) begin
        slice_withhold[slice] = 1'b0;
      end
      wait_cycles(offset);
      memory_hold_enable = 1'b0;
      wait_done(tag);
      software_active--;
      wait_cycles(8);
      for (int q = 0; q < 4; q++) begin
        pa_list[q].push_back({first, 4'd1, 2'(q), 6'd0});
      end
      quiesce(20000);
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_FULL;
    end
  endtask

  // Misses of several partitions to one table line share a single memory
  // read (Corvus-SF specification, section 1.2). Partitions 1 and 2 miss on
  // a line in the same cycle with nothing else in flight, and partitions 0
  // and 3 miss on it once it is installed. Then all four partitions miss on
  // fresh lines, a few cycles apart.
  localparam logic [33:0] SHARED_LINES  = REGION_C[39:6] + 34'h100;
  localparam int          SHARED_TRIALS = 8;
  localparam int          SHARED_SKEW   = 4;

  task automatic shared_line_reads();
    logic [33:0] line;
    logic [33:0] single [$];
    int          start [4];
    int          reads;
    memory_latency_min = 20;
    memory_latency_max = 20;
    memory_reorder     = 1'b0;
    readiness(READY_HIGH, 100);
    quiesce(20000);

    // Two partitions in one cycle
    line  = SHARED_LINES;
    reads = line_reads(line);
    pa_list[1].push_back({line, 6'd3, 4'd0, 2'd1, 6'd0});
    pa_list[2].push_back({line, 6'd44, 4'd0, 2'd2, 6'd0});
    settle(20000);
    if (accepted_last[1] == NEVER || accepted_last[1] != accepted_last[2]) begin
      fail($sformatf("shared line: the misses of partitions 1 and 2 were accepted in cycles %0d and %0d, not in one cycle",
                     accepted_last[1], accepted_last[2]));
    end
    if (line_reads(line) - reads != 1) begin
      fail($sformatf("shared line: misses of line %h from partitions 1 and 2 in one cycle made %0d reads, expected one",
                     line, line_reads(line) - reads));
    end
    single.push_back(line);
    request_lines(single, 4'b1001, 0, READS_NONE, "shared line: misses of partitions 0 and 3 after the line was installed");

    // Four partitions, a few cycles apart
    for (int trial = 0; trial < SHARED_TRIALS; trial++) begin
      line  = SHARED_LINES + 34'(1 + trial);
      reads = line_reads(line);
      for (int p = 0; p < 4; p++) begin
        start[p] = random_range(0, SHARED_SKEW);
      end
      for (int step = 0; step <= SHARED_SKEW; step++) begin
        for (int p = 0; p < 4; p++) begin
          if (start[p] == step) begin
            pa_list[p].push_back({line, 6'(random_below(64)), 4'd0, 2'(p), 6'd0});
          end
        end
        @(posedge clk);
      end
      settle(20000);
      if (line_reads(line) - reads != 1) begin
        fail($sformatf("shared line: misses of line %h from partitions 0 to 3, sent in steps %0d %0d %0d %0d, made %0d reads, expected one",
                       line, start[0], start[1], start[2], start[3], line_reads(line) - reads));
      end
    end
  endtask

  // A 64 MB change with misses next to its range during the walk. The
  // check-cache cases run in the first part of the walk.
  task automatic test_large_change();
    logic [39:0] first;
    logic [39:0] last;
    first = REGION_C + 40'd1;
    last  = REGION_C + 40'd16384;
    memory_latency_min = 10;
    memory_latency_max = 80;
    memory_reorder     = 1'b1;
    world_change_background(first, last, other_world(table_world(base_now(), first)), 20, 20);
    wait_cycles(40);
    pointer_change = changes.size() - 1;

    // Check caches
    cache_replacement();
    for (int group = 0; group < 16; group++) begin
      cache_drop_window(8'(16 * group + 15), 8'(16 * group + 16));
    end
    cache_drop_window(8'h00, 8'h01);
    cache_drop_window(8'h0E, 8'h0F);
    cache_drop_window(8'h4E, 8'h4F);
    cache_drop_window(8'h90, 8'h91);
    cache_drop_window(8'hF0, 8'hF1);
    cache_drop_window(8'h6E, 8'h71);
    cache_concurrent_misses();
    cache_shared();

    // Credits withheld and returned in bursts, with requests near the pointer
    set_window(0, first - 40'd64, first + 40'd64);
    set_window(1, last - 40'd64, last + 40'd64);
    readiness(READY_RANDOM, 90);
    traffic(40, 0, 20, 10, 70);
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_HELD;
    end
    for (int burst = 0; burst < 24; burst++) begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_withhold[slice] = random_below(4) != 0;
      end
      wait_cycles(random_range(20, 80));
      for (int slice = 0; slice < 4; slice++) begin
        slice_withhold[slice] = 1'b0;
      end
      wait_cycles(random_range(2, 20));
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_FULL;
    end
    if (changes[pointer_change].issued_cycle != NEVER) begin
      fail("the 64 MB walk ended before the check-cache and credit cases did");
    end

    // Misses next to the range
    set_window(0, first - 40'd64, first + 40'd64);
    set_window(1, last - 40'd64, last + 40'd64);
    readiness(READY_RANDOM, 90);
    traffic(10, 0, 40, 40, 20);
    while (software_active > 0) begin
      wait_cycles(1000);
      if (random_below(4) == 0) begin
        traffic(40, 0, 50, 50, 0);
      end else begin
        traffic(8, 0, 40, 40, 20);
      end
    end
    traffic(60, 0, 50, 50, 0);
    wait_cycles(2000);
    quiesce(50000);
  endtask

  // Hazard queue filled while fills are stalled, requests every cycle
  // Lines A and then B fill both ways of 16 L1 sets of partition 2, one
  // line at a time, and A hits, so B is the least recently used line of
  // each set. With the reads held, misses of C in the 16 sets are all
  // outstanding together. Each C must replace B, and A must still hit
  // (Corvus-SF interface, section 3.2).
  task automatic concurrent_victims();
    logic [33:0] way_a [$];
    logic [33:0] way_b [$];
    logic [33:0] way_c [$];
    logic [33:0] single [$];
    longint      reads_before;
    quiesce(50000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 12;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;
    for (int set = 0; set < HAZARD_DEPTH; set++) begin
      way_a.push_back(L1_LINES + 34'(set));
      way_b.push_back(L1_LINES + 34'(256 + set));
      way_c.push_back(L1_LINES + 34'(512 + set));
    end

    // Filter disabled and enabled again, so that every set starts empty
    ring_write_config(REG_CONTROL, 32'd0);
    wait_cycles(20);
    ring_write_config(REG_CONTROL, 32'd1);
    foreach (way_a[index]) begin
      single.delete();
      single.push_back(way_a[index]);
      request_lines(single, 4'b0100, 0, READS_ANY, "");
    end
    foreach (way_b[index]) begin
      single.delete();
      single.push_back(way_b[index]);
      request_lines(single, 4'b0100, 0, READS_ANY, "");
    end
    request_lines(way_a, 4'b0100, 1, READS_NONE, "A after A and B filled one at a time");

    // Every miss of C outstanding at once
    memory_hold_all = 1'b1;
    reads_before    = u_memory.read_count;
    foreach (way_c[index]) begin
      pa_list[2].push_back({way_c[index], 10'(index), 2'd2, 6'd0});
    end
    wait_cycles(300);
    if (u_memory.read_count - reads_before != HAZARD_DEPTH) begin
      fail($sformatf("concurrent victims: %0d reads of %0d misses of partition 2 outstanding together",
                     u_memory.read_count - reads_before, HAZARD_DEPTH));
    end
    memory_hold_all = 1'b0;
    settle(20000);
    request_lines(way_a, 4'b0100, 1, READS_NONE, "A after C replaced the least recently used way with 16 misses outstanding");
    request_lines(way_c, 4'b0100, 1, READS_NONE, "C after its fill with 16 misses outstanding");
  endtask

  // Fills of two table lines of one L1 set reach partition 1 in consecutive
  // cycles: the L2 hit fill of line A next to the AXI4 beat of line B. The
  // second fill is received while the first is installed, so it must take
  // the other way and carry the first one's tag in its tag word. The read
  // of B is held, and released at a swept offset from the request of A.
  // Fills are not seen at the ports. A first trial, with B released long
  // after A is answered, gives the cycles from A's request to its verdict
  // and from B's beat to its verdict. Each fill wakes its request at one
  // latency, so in a later trial the fills were one cycle apart when those
  // two predicted verdict cycles are. A and B must then both hit
  // (Corvus-SF interface, section 3.2).
  localparam logic [33:0] ADJACENT_A          = L1_LINES + 34'(256 * 32);
  localparam logic [33:0] ADJACENT_B          = L1_LINES + 34'(256 * 33);
  localparam int          ADJACENT_SET        = 8'h80;
  localparam int          ADJACENT_ALONE      = 60;
  localparam int          ADJACENT_OFFSETS    = 16;
  localparam int          ADJACENT_MET        = 2;

  // Lines A and B of set ADJACENT_SET + trial, with the read of B released
  // offset cycles after A is sent. Returns A's request-to-verdict cycles and
  // B's beat-to-verdict cycles.
  task automatic adjacent_trial(input int trial, input int offset, output longint a_latency, output longint b_latency);
    logic [33:0] line_a;
    logic [33:0] line_b;
    logic [33:0] single [$];
    int          reads;
    int          waited;
    line_a = ADJACENT_A + 34'(ADJACENT_SET + trial);
    line_b = ADJACENT_B + 34'(ADJACENT_SET + trial);
    a_latency = NEVER;
    b_latency = NEVER;

    // A into the L2 through partition 0
    single.push_back(line_a);
    request_lines(single, 4'b0001, 0, READS_ANY, "");

    // Read of B held
    memory_hold_line   = table_address(base_now(), {line_b, 6'd0});
    memory_hold_enable = 1'b1;
    memory_hold_new    = 1'b1;
    watched_address    = memory_hold_line;
    watched_beats.delete();
    reads = line_reads(line_b);
    pa_list[1].push_back({line_b, 10'(trial), 2'd1, 6'd0});
    waited = 0;
    while (line_reads(line_b) == reads && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    memory_hold_new = 1'b0;

    // A misses in the L1 and hits in the L2, B released
    verdict_log[1].delete();
    verdict_logging[1] = 1;
    pa_list[1].push_back({line_a, 10'(trial), 2'd1, 6'd0});
    wait_cycles(offset);
    memory_hold_enable = 1'b0;
    settle(20000);
    verdict_logging[1] = 0;
    watched_address    = '1;
    if (watched_beats.size() != 1 || !verdict_log[1].exists(line_a) || !verdict_log[1].exists(line_b)) begin
      fail($sformatf("adjacent fills: %0d beats of line %h and verdicts of %0d of lines %h and %h on partition 1",
                     watched_beats.size(), line_b, verdict_log[1].size(), line_a, line_b));
      return;
    end
    a_latency = verdict_log[1][line_a] - accepted_last[1];
    b_latency = verdict_log[1][line_b] - watched_beats[0];
  endtask

  task automatic adjacent_fills();
    logic [33:0] both [$];
    longint      a_alone;
    longint      b_alone;
    longint      a_latency;
    longint      b_latency;
    longint      distance;
    int          met;
    quiesce(50000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 4;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;

    // Each fill alone
    adjacent_trial(0, ADJACENT_ALONE, a_alone, b_alone);
    $display("note: adjacent fills: alone, %0d cycles from request of A and %0d from beat of B to verdict",
             a_alone, b_alone);

    met = 0;
    for (int offset = 0; offset < ADJACENT_OFFSETS; offset++) begin
      adjacent_trial(1 + offset, offset, a_latency, b_latency);
      if (a_latency == NEVER) begin
        continue;
      end
      distance = (watched_beats[0] + b_alone) - (accepted_last[1] + a_alone);
      if (distance == 1 || distance == -1) begin
        met++;
      end
      $display("note: adjacent fills: release offset %0d, fill of B %0d cycles after fill of A", offset, distance);
    end
    if (met < ADJACENT_MET) begin
      fail($sformatf("adjacent fills: fills one cycle apart in %0d of %0d trials, expected at least %0d",
                     met, ADJACENT_OFFSETS, ADJACENT_MET));
    end

    // Both lines of every set hit, with no read
    for (int trial = 0; trial <= ADJACENT_OFFSETS; trial++) begin
      both.push_back(ADJACENT_A + 34'(ADJACENT_SET + trial));
      both.push_back(ADJACENT_B + 34'(ADJACENT_SET + trial));
    end
    request_lines(both, 4'b0010, 1, READS_NONE, "A and B after their fills reached partition 1 back to back");
    request_lines(both, 4'b0010, 1, READS_NONE, "A and B hit again");
  endtask

  // A read error taken before a retirement's drop, by a request that still
  // waits for its lookup. On partition p, a change of granule G (one
  // non-secure granule of line X, to root) is allocated, and a root request
  // for G misses and waits in the hazard queue while its read of X is held.
  // Six hits of line H behind it fill the verdict stage, the output register,
  // the skid and the input register, with verdict_ready low, so G cannot
  // repeat its lookup. The read of X then returns SLVERR, and the change is
  // written, released and done before verdict_ready rises. The fault rests
  // on a read requested before the drop, so G must leave with fault = 0 and
  // either the tracker's new world with tracker = 1 or the table's world from
  // a second read of X (Corvus-SF interface, sections 3.1 and 6.2).
  localparam logic [33:0] FAULT_LINES = 34'h0_3000_0000;
  localparam int          FAULT_HITS  = 6;
  localparam int          FAULT_HELD  = FAULT_HITS + 1;
  localparam int          FAULT_WAIT  = 400;

  task automatic fault_at_retirement();
    logic [33:0] line_x;
    logic [33:0] line_h;
    logic [33:0] single [$];
    logic [51:0] address;
    logic [39:0] granule;
    logic [15:0] tag;
    logic [31:0] verdict;
    logic [1:0]  world;
    int          tracker;
    int          id;
    int          txn;
    int          reads;
    int          waited;
    bit          found;
    bit          held;
    longint      accepted;
    longint      beat;
    longint      answered;
    quiesce(20000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 12;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice]     = CREDIT_FULL;
      slice_withhold[slice] = 1'b0;
    end

    for (int p = 0; p < 4; p++) begin
      line_x  = FAULT_LINES + 34'(16 * p);
      line_h  = line_x + 34'd1;
      address = table_address(base_now(), {line_x, 6'd0});

      // A non-secure granule of X, which no cache holds
      found = 0;
      for (int slot = 0; slot < 64 && !found; slot++) begin
        granule = {line_x, 6'(slot)};
        found   = table_world(base_now(), granule) == WORLD_NONSECURE;
      end
      if (!found || line_reads(line_x) != 0) begin
        fail($sformatf("fault at retirement, partition %0d: line %h has no non-secure granule or was read before", p, line_x));
        return;
      end

      // H cached in partition p
      single.delete();
      single.push_back(line_h);
      request_lines(single, 4'(1 << p), 0, READS_ANY, "");

      // Change of G allocated and not released
      tag = take_tag();
      software_active++;
      send_change(tag, granule, granule, WORLD_NONSECURE, WORLD_ROOT);
      wait_allocated(tag, tracker);
      if (tracker < 0) begin
        software_active--;
        fail($sformatf("fault at retirement, partition %0d: the change of granule %h was not allocated", p, granule));
        return;
      end
      id = find_change(tag);
      wait_cycles(2);

      // G, then six hits of H, with verdict_ready low and the read of X held
      memory_hold_line   = address;
      memory_hold_new    = 1'b1;
      memory_hold_enable = 1'b1;
      u_memory.fail_next_read(address);
      watched_address = address;
      watched_beats.delete();
      reads          = line_reads(line_x);
      ready_mode[p]  = READY_LOW;
      fixed_world[p] = int'(WORLD_ROOT);
      pa_list[p].push_back({granule, 4'd0, 2'(p), 6'd0});
      for (int index = 0; index < FAULT_HITS; index++) begin
        pa_list[p].push_back({line_h, 6'(index), 4'(index), 2'(p), 6'd0});
      end
      waited = 0;
      held   = 0;
      while (!held && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
        held = line_reads(line_x) == reads + 1 && pa_list[p].size() == 0 && !presented[p]
               && inflight[p].size() == FAULT_HELD && verdict_valid[p] && !req_ready[p];
      end
      wait_cycles(8);
      held &= !req_ready[p] && inflight[p].size() == FAULT_HELD;
      txn = -1;
      foreach (inflight[p][index]) begin
        if (inflight[p][index].pa[51:12] == granule) begin
          txn = index;
        end
      end
      if (!held || txn < 0) begin
        memory_hold_enable = 1'b0;
        ready_mode[p]      = READY_HIGH;
        fixed_world[p]     = -1;
        fail($sformatf("fault at retirement, partition %0d: %0d reads of line %h, %0d requests in flight, req_ready %b; G not held behind %0d hits",
                       p, line_reads(line_x) - reads, line_x, inflight[p].size(), req_ready[p], FAULT_HITS));
        return;
      end

      // Read of X answered with SLVERR while G waits
      memory_hold_enable = 1'b0;
      waited = 0;
      while (watched_beats.size() == 0 && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
      if (watched_beats.size() != 1 || !u_memory.failed_reads_of_line.exists(address)
          || req_ready[p] || inflight[p].size() != FAULT_HELD) begin
        fail($sformatf("fault at retirement, partition %0d: %0d beats of line %h, SLVERR %0d, %0d requests in flight, req_ready %b",
                       p, watched_beats.size(), line_x,
                       u_memory.failed_reads_of_line.exists(address) ? u_memory.failed_reads_of_line[address] : 0,
                       inflight[p].size(), req_ready[p]));
      end
      beat            = watched_beats.size() > 0 ? watched_beats[0] : NEVER;
      watched_address = '1;

      // Table written, change released and done, verdicts still held
      table_write_range(base_now(), granule, granule, WORLD_ROOT);
      release_fifo.push_back(release_word(tag, tracker));
      wait_done(tag);
      software_active--;
      wait_cycles(4);
      if (changes[id].done_cycle == NEVER || !inflight[p].exists(txn) || line_reads(line_x) != reads + 1) begin
        fail($sformatf("fault at retirement, partition %0d: change done %b, G in flight %b, %0d reads of line %h before verdict_ready rose",
                       p, changes[id].done_cycle != NEVER, inflight[p].exists(txn), line_reads(line_x) - reads, line_x));
      end

      // G's verdict after verdict_ready rises
      accepted      = inflight[p].exists(txn) ? inflight[p][txn].accepted_cycle : NEVER;
      ready_mode[p] = READY_HIGH;
      found  = 0;
      waited = 0;
      while (!found && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
        if (verdict_valid[p] && verdict_ready[p] && int'(verdict_data[p][VER_TXN_LSB +: 12]) == txn) begin
          found    = 1;
          verdict  = verdict_data[p];
          answered = cycle;
        end
      end
      fixed_world[p] = -1;
      if (!found) begin
        fail($sformatf("fault at retirement, partition %0d: no verdict for granule %h within %0d cycles of verdict_ready rising",
                       p, granule, FAULT_WAIT));
        return;
      end
      $display("note: fault at retirement, partition %0d: request in cycle %0d, SLVERR beat %0d, release %0d, done %0d, verdict %0d",
               p, accepted, beat, changes[id].released_cycle, changes[id].done_cycle, answered);
      settle(20000);
      world = verdict[VER_WORLD_LSB +: 2];
      if (verdict[VER_FAULT_BIT] || !verdict[VER_ALLOW_BIT] || world != WORLD_ROOT
          || (!verdict[VER_TRACKER_BIT] && line_reads(line_x) != reads + 2)) begin
        fail($sformatf("fault at retirement, partition %0d: verdict %h for granule %h has world %0d allow %0d tracker %0d fault %0d after tracker %0d retired, with %0d reads of line %h; a request still waiting for its lookup at retirement takes the new world %0d with tracker = 1 or repeats the lookup, since a fault may rest only on a read requested after the drop (Corvus-SF interface, sections 3.1 and 6.2)",
                       p, verdict, granule, world, verdict[VER_ALLOW_BIT], verdict[VER_TRACKER_BIT], verdict[VER_FAULT_BIT],
                       tracker, line_reads(line_x) - reads, line_x, WORLD_ROOT));
      end
    end
  endtask

  // Ten requests of one table line wait in the hazard queue when its read
  // returns SLVERR, and a change of a single granule G of that line retires
  // before verdict_ready rises. They take slots 0 to 9 in the order sent,
  // which mixes granules below G, G itself and above G, so that slot 5 holds
  // G and slot 6 a granule below it. Requests for G must leave with fault =
  // 0, the others with fault = 1, allow = 0 and world 0 (Corvus-SF
  // interface, section 6.2).
  localparam logic [33:0] SPREAD_LINES = 34'h0_3000_0100;
  localparam int          SPREAD_MISSES = 10;
  localparam int          SPREAD_HELD   = SPREAD_MISSES + FAULT_HITS;
  localparam int          SPREAD_OFFSET [SPREAD_MISSES] = '{0, -1, 1, 0, 2, 0, -2, 0, -3, 3};

  task automatic faults_around_retirement();
    logic [33:0] line_x;
    logic [33:0] line_h;
    logic [33:0] single [$];
    logic [51:0] address;
    logic [39:0] granule;
    logic [39:0] wanted  [SPREAD_MISSES];
    logic [51:0] pa      [SPREAD_MISSES];
    int          txn     [SPREAD_MISSES];
    logic [31:0] verdict [SPREAD_MISSES];
    bit          answered [SPREAD_MISSES];
    logic [15:0] tag;
    logic [1:0]  world;
    int          tracker;
    int          id;
    int          reads;
    int          waited;
    int          count;
    int          index;
    bit          found;
    bit          held;
    quiesce(20000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 12;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice]     = CREDIT_FULL;
      slice_withhold[slice] = 1'b0;
    end

    for (int p = 0; p < 4; p++) begin
      line_x  = SPREAD_LINES + 34'(16 * p);
      line_h  = line_x + 34'd1;
      address = table_address(base_now(), {line_x, 6'd0});

      // Non-secure G with three granules either side
      found = 0;
      for (int slot = 3; slot < 61 && !found; slot++) begin
        granule = {line_x, 6'(slot)};
        found   = table_world(base_now(), granule) == WORLD_NONSECURE;
      end
      if (!found || line_reads(line_x) != 0) begin
        fail($sformatf("faults around retirement, partition %0d: line %h has no non-secure granule or was read before", p, line_x));
        return;
      end
      for (int k = 0; k < SPREAD_MISSES; k++) begin
        wanted[k]   = granule + 40'(SPREAD_OFFSET[k]);
        pa[k]       = {wanted[k], 4'(k), 2'(p), 6'd0};
        txn[k]      = -1;
        answered[k] = 0;
      end

      // H cached in partition p
      single.delete();
      single.push_back(line_h);
      request_lines(single, 4'(1 << p), 0, READS_ANY, "");

      // Change of G allocated and not released
      tag = take_tag();
      software_active++;
      send_change(tag, granule, granule, WORLD_NONSECURE, WORLD_ROOT);
      wait_allocated(tag, tracker);
      if (tracker < 0) begin
        software_active--;
        fail($sformatf("faults around retirement, partition %0d: the change of granule %h was not allocated", p, granule));
        return;
      end
      id = find_change(tag);
      wait_cycles(2);

      // Ten misses of X, then six hits of H, with verdict_ready low and the
      // read of X held
      memory_hold_line   = address;
      memory_hold_new    = 1'b1;
      memory_hold_enable = 1'b1;
      u_memory.fail_next_read(address);
      watched_address = address;
      watched_beats.delete();
      reads          = line_reads(line_x);
      ready_mode[p]  = READY_LOW;
      fixed_world[p] = int'(WORLD_ROOT);
      for (int k = 0; k < SPREAD_MISSES; k++) begin
        pa_list[p].push_back(pa[k]);
      end
      for (int hit = 0; hit < FAULT_HITS; hit++) begin
        pa_list[p].push_back({line_h, 6'(hit), 4'(hit), 2'(p), 6'd0});
      end
      waited = 0;
      held   = 0;
      while (!held && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
        held = line_reads(line_x) == reads + 1 && pa_list[p].size() == 0 && !presented[p]
               && inflight[p].size() == SPREAD_HELD && verdict_valid[p] && !req_ready[p];
      end
      wait_cycles(8);
      held &= !req_ready[p] && inflight[p].size() == SPREAD_HELD;
      count = 0;
      foreach (inflight[p][key]) begin
        for (int k = 0; k < SPREAD_MISSES; k++) begin
          if (inflight[p][key].pa == pa[k]) begin
            txn[k] = key;
            count++;
          end
        end
      end
      if (!held || count != SPREAD_MISSES) begin
        memory_hold_enable = 1'b0;
        ready_mode[p]      = READY_HIGH;
        fixed_world[p]     = -1;
        fail($sformatf("faults around retirement, partition %0d: %0d reads of line %h, %0d requests in flight with %0d of %0d misses, req_ready %b; misses not held behind %0d hits",
                       p, line_reads(line_x) - reads, line_x, inflight[p].size(), count, SPREAD_MISSES, req_ready[p], FAULT_HITS));
        return;
      end

      // Read of X answered with SLVERR while all ten wait
      memory_hold_enable = 1'b0;
      waited = 0;
      while (watched_beats.size() == 0 && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
      if (watched_beats.size() != 1 || !u_memory.failed_reads_of_line.exists(address)
          || req_ready[p] || inflight[p].size() != SPREAD_HELD) begin
        fail($sformatf("faults around retirement, partition %0d: %0d beats of line %h, SLVERR %0d, %0d requests in flight, req_ready %b",
                       p, watched_beats.size(), line_x,
                       u_memory.failed_reads_of_line.exists(address) ? u_memory.failed_reads_of_line[address] : 0,
                       inflight[p].size(), req_ready[p]));
      end
      watched_address = '1;
      for (int k = 0; k < SPREAD_MISSES; k++) begin
        if (wanted[k] != granule) begin
          fault_allowed[pa[k]] = 1;
        end
      end

      // Table written, change released and done, verdicts still held
      table_write_range(base_now(), granule, granule, WORLD_ROOT);
      release_fifo.push_back(release_word(tag, tracker));
      wait_done(tag);
      software_active--;
      wait_cycles(4);
      if (changes[id].done_cycle == NEVER || inflight[p].size() != SPREAD_HELD || line_reads(line_x) != reads + 1) begin
        fail($sformatf("faults around retirement, partition %0d: change done %b, %0d requests in flight, %0d reads of line %h before verdict_ready rose",
                       p, changes[id].done_cycle != NEVER, inflight[p].size(), line_reads(line_x) - reads, line_x));
      end

      // Verdicts of the ten after verdict_ready rises
      ready_mode[p] = READY_HIGH;
      count  = 0;
      waited = 0;
      while (count < SPREAD_MISSES && waited < FAULT_WAIT) begin
        @(posedge clk);
        waited++;
        if (verdict_valid[p] && verdict_ready[p]) begin
          for (int k = 0; k < SPREAD_MISSES; k++) begin
            if (!answered[k] && int'(verdict_data[p][VER_TXN_LSB +: 12]) == txn[k]) begin
              answered[k] = 1;
              verdict[k]  = verdict_data[p];
              count++;
            end
          end
        end
      end
      fixed_world[p] = -1;
      if (count != SPREAD_MISSES) begin
        fault_allowed.delete();
        fail($sformatf("faults around retirement, partition %0d: verdicts for %0d of %0d misses of line %h within %0d cycles of verdict_ready rising",
                       p, count, SPREAD_MISSES, line_x, FAULT_WAIT));
        return;
      end
      settle(20000);
      fault_allowed.delete();

      // G takes the new world or repeats its lookup, the others keep the fault
      for (int k = 0; k < SPREAD_MISSES; k++) begin
        world = verdict[k][VER_WORLD_LSB +: 2];
        if (wanted[k] == granule) begin
          if (verdict[k][VER_FAULT_BIT] || !verdict[k][VER_ALLOW_BIT] || world != WORLD_ROOT
              || (!verdict[k][VER_TRACKER_BIT] && line_reads(line_x) != reads + 2)) begin
            fail($sformatf("faults around retirement, partition %0d: verdict %h for request %0d (granule %h) has world %0d allow %0d tracker %0d fault %0d after tracker %0d, which covers it, retired; it must take world %0d with tracker = 1 or repeat its lookup (Corvus-SF interface, section 6.2)",
                           p, verdict[k], k, wanted[k], world, verdict[k][VER_ALLOW_BIT], verdict[k][VER_TRACKER_BIT],
                           verdict[k][VER_FAULT_BIT], tracker, WORLD_ROOT));
          end
        end else if (!verdict[k][VER_FAULT_BIT] || verdict[k][VER_ALLOW_BIT] || world != 2'd0) begin
          fail($sformatf("faults around retirement, partition %0d: verdict %h for request %0d (granule %h, %s the range of tracker %0d at %h) has world %0d allow %0d fault %0d; a request outside the retiring range keeps the fault of its failed read (Corvus-SF interface, section 6.2)",
                         p, verdict[k], k, wanted[k], wanted[k] < granule ? "below" : "above", tracker, granule,
                         world, verdict[k][VER_ALLOW_BIT], verdict[k][VER_FAULT_BIT]));
        end
      end
      $display("note: faults around retirement, partition %0d: %0d misses of line %h answered after tracker %0d retired, %0d reads",
               p, SPREAD_MISSES, line_x, tracker, line_reads(line_x) - reads);
    end
  endtask

  // A read error that arrives while a request waiting for it is being looked
  // up. On partition p, request A misses on line X and request B of the same
  // line follows it by a swept offset. A twin trial on a fresh line with an
  // OKAY read tells, for each offset, whether B waited for the fill: B then
  // repeats its lookup and takes longer than the hit bound, while a B looked
  // up after the fill hits within it. The last offset at which B waited puts
  // its lookup closest to the fill. Trials with SLVERR on the read then use
  // that offset and the one before it, with B at the same distance from the
  // beat as in its twin. A and a B that waited must leave with fault = 1
  // (Corvus-SF interface, section 6.2, a fill with an AXI4 error).
  localparam logic [33:0] LOOKUP_LINES        = 34'h0_3800_0000;
  localparam int          LOOKUP_OFFSET_MOST  = 40;

  task automatic lookup_trial(input int p, input logic [33:0] line, input int offset, input bit failing,
                              output longint distance, output longint latency, output logic [31:0] first_word,
                              output logic [31:0] second_word);
    logic [51:0] address;
    logic [51:0] pa_first;
    logic [51:0] pa_second;
    settle(20000);
    address   = table_address(base_now(), {line, 6'd0});
    pa_first  = {line, 6'd0, 4'd0, 2'(p), 6'd0};
    pa_second = {line, 6'd1, 4'd1, 2'(p), 6'd0};
    distance    = NEVER;
    latency     = NEVER;
    first_word  = '0;
    second_word = '0;
    if (failing) begin
      u_memory.fail_next_read(address);
      fault_allowed[pa_first]  = 1;
      fault_allowed[pa_second] = 1;
    end
    watched_address = address;
    watched_beats.delete();
    answers.delete();
    answer_logging[p] = 1;

    // A, then B offset cycles later
    pa_list[p].push_back(pa_first);
    wait_cycles(offset);
    pa_list[p].push_back(pa_second);
    settle(20000);
    answer_logging[p] = 0;
    watched_address   = '1;
    fault_allowed.delete();
    if (watched_beats.size() == 0 || !answers.exists(pa_first) || !answers.exists(pa_second)) begin
      fail($sformatf("fault in lookup, partition %0d: %0d beats of line %h and %0d of its two requests answered",
                     p, watched_beats.size(), line, answers.size()));
      return;
    end
    distance    = answers[pa_second].accepted - watched_beats[0];
    latency     = answers[pa_second].answered - answers[pa_second].accepted;
    first_word  = answers[pa_first].word;
    second_word = answers[pa_second].word;
  endtask

  task automatic fault_in_lookup();
    logic [33:0] line;
    logic [31:0] first_word;
    logic [31:0] second_word;
    longint      distance;
    longint      latency;
    longint      twin_distance [int];
    int          last_waited;
    int          trial;
    quiesce(20000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 4;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;
    trial = 0;

    for (int p = 0; p < 4; p++) begin
      // Twins with an OKAY read, until B no longer waits
      twin_distance.delete();
      last_waited = -1;
      for (int offset = 1; offset <= LOOKUP_OFFSET_MOST; offset++) begin
        line = LOOKUP_LINES + 34'(trial);
        trial++;
        lookup_trial(p, line, offset, 0, distance, latency, first_word, second_word);
        twin_distance[offset] = distance;
        if (latency > HIT_LATENCY_MAX) begin
          last_waited = offset;
        end else if (last_waited > 0) begin
          break;
        end
      end
      if (last_waited < 2) begin
        fail($sformatf("fault in lookup, partition %0d: no offset up to %0d at which the second request waited for the fill and the next did not",
                       p, LOOKUP_OFFSET_MOST));
        continue;
      end

      // SLVERR at the last two offsets at which B waited
      for (int offset = last_waited - 1; offset <= last_waited; offset++) begin
        line = LOOKUP_LINES + 34'(trial);
        trial++;
        lookup_trial(p, line, offset, 1, distance, latency, first_word, second_word);
        if (distance != twin_distance[offset]) begin
          fail($sformatf("fault in lookup, partition %0d: offset %0d puts the second request %0d cycles after the beat, %0d in the trial with an OKAY read",
                         p, offset, distance, twin_distance[offset]));
        end else if (!first_word[VER_FAULT_BIT] || !second_word[VER_FAULT_BIT]) begin
          fail($sformatf("fault in lookup, partition %0d: verdicts %h and %h of two requests that waited for a read of line %h answered with SLVERR, the second accepted %0d cycles after the beat; both must have fault = 1 (Corvus-SF interface, section 6.2)",
                         p, first_word, second_word, line, distance));
        end
      end
      $display("note: fault in lookup, partition %0d: the second request last waited at offset %0d, %0d cycles after the beat",
               p, last_waited, twin_distance[last_waited]);
    end
  endtask

  // Seven misses outstanding on one partition, six of them held. On
  // partition p, six fresh lines miss while the memory answers after
  // MISSES_HELD_LATENCY cycles, so their reads stay outstanding. A seventh
  // line then misses with a short latency. Its request must be answered
  // while the six reads are still held, because responses return in any
  // order and a miss waits only for its own table line (Corvus-SF interface,
  // sections 3.2 and 7). After the six return, the seventh line must hit.
  localparam logic [33:0] MISSES_LINES        = 34'h0_3A00_0000;
  localparam int          MISSES_HELD         = 6;
  localparam int          MISSES_HELD_LATENCY = 1500;
  localparam int          MISSES_ANSWER_MOST  = 200;

  task automatic miss_beside_held_reads();
    logic [33:0] held [$];
    logic [33:0] single [$];
    logic [33:0] line;
    logic [51:0] pa;
    int          taken;
    int          waited;
    quiesce(20000);
    readiness(READY_HIGH, 100);
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;

    for (int p = 0; p < 4; p++) begin
      held.delete();
      for (int index = 0; index < MISSES_HELD; index++) begin
        held.push_back(MISSES_LINES + 34'(64 * p + index));
      end
      line = MISSES_LINES + 34'(64 * p + MISSES_HELD);
      pa   = {line, 6'd0, 4'd0, 2'(p), 6'd0};

      // Six misses with slow reads
      settle(20000);
      memory_latency_min = MISSES_HELD_LATENCY;
      memory_latency_max = MISSES_HELD_LATENCY;
      foreach (held[index]) begin
        pa_list[p].push_back({held[index], 6'd0, 4'(index), 2'(p), 6'd0});
      end
      taken  = 0;
      waited = 0;
      while (taken < MISSES_HELD && waited < MISSES_ANSWER_MOST) begin
        @(posedge clk);
        waited++;
        taken = 0;
        foreach (held[index]) begin
          taken += line_reads(held[index]) > 0 ? 1 : 0;
        end
      end
      if (taken < MISSES_HELD) begin
        fail($sformatf("miss beside held reads, partition %0d: %0d of %0d reads taken", p, taken, MISSES_HELD));
      end

      // Seventh miss with a fast read
      memory_latency_min = 4;
      memory_latency_max = 4;
      answers.delete();
      answer_logging[p] = 1;
      pa_list[p].push_back(pa);
      waited = 0;
      while (!answers.exists(pa) && waited < MISSES_ANSWER_MOST) begin
        @(posedge clk);
        waited++;
      end
      if (!answers.exists(pa) || u_memory.reads.size() < MISSES_HELD) begin
        fail($sformatf("miss beside held reads, partition %0d: line %h %s within %0d cycles, with %0d reads outstanding; a miss waits only for its own table line (Corvus-SF interface, sections 3.2 and 7)",
                       p, line, answers.exists(pa) ? "answered" : "not answered", MISSES_ANSWER_MOST,
                       u_memory.reads.size()));
      end
      settle(20000);
      answer_logging[p] = 0;

      // Seventh line held in the check cache
      single.delete();
      single.push_back(line);
      request_lines(single, 4'(1 << p), 1, READS_NONE, $sformatf("line filled beside %0d held reads", MISSES_HELD));
    end
    memory_latency_min = 4;
    memory_latency_max = 12;
  endtask

  // Faulted requests leaving the hazard queue one per cycle while their
  // tracker retires. On partition p a change of granule G is allocated, and
  // sixteen requests of G, as many as the hazard queue holds, miss on G's
  // table line X, whose read is held and then answered with SLVERR. The
  // slices hold their credits until the walk has issued every line. The beat
  // and the credits are let go a swept number of cycles apart, so that the
  // sixteen leave the queue at a different distance from the retirement in
  // each trial. A request that left before the retirement takes the
  // tracker's world with tracker = 1, and one still queued repeats its lookup
  // and reads X again. No request of G may leave with fault = 1, since a
  // tracker covered it from its transfer on (Corvus-SF interface, sections
  // 3.1 and 6.2).
  localparam logic [33:0] REPLAY_LINES        = 34'h0_3C00_0000;
  localparam int          REPLAY_MISSES       = 16;
  localparam int          REPLAY_OFFSET_LEAST = -3;
  localparam int          REPLAY_OFFSET_MOST  = 60;

  task automatic replay_trial(input int p, input logic [33:0] line, input int offset, input int lag,
                              output int tracked, output int repeated, output longint distance);
    logic [51:0] address;
    logic [51:0] pa [REPLAY_MISSES];
    logic [39:0] granule;
    logic [31:0] word;
    logic [15:0] tag;
    int          tracker;
    int          id;
    int          reads;
    int          waited;
    bit          found;
    bit          held;
    longint      credits;
    longint      beat;
    tracked  = 0;
    repeated = 0;
    distance = 0;
    settle(20000);
    address = table_address(base_now(), {line, 6'd0});

    // Non-secure G in X, which no cache holds
    found = 0;
    for (int slot = 0; slot < 64 && !found; slot++) begin
      granule = {line, 6'(slot)};
      found   = table_world(base_now(), granule) == WORLD_NONSECURE;
    end
    if (!found || line_reads(line) != 0) begin
      fail($sformatf("replay at retirement, partition %0d: line %h has no non-secure granule or was read before", p, line));
      return;
    end
    for (int k = 0; k < REPLAY_MISSES; k++) begin
      pa[k] = {granule, 4'(k), 2'(p), 6'(k)};
    end

    // Change of G allocated, credits held
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice]     = CREDIT_HELD;
      slice_withhold[slice] = 1'b1;
    end
    tag = take_tag();
    software_active++;
    send_change(tag, granule, granule, WORLD_NONSECURE, WORLD_ROOT);
    wait_allocated(tag, tracker);
    if (tracker < 0) begin
      software_active--;
      fail($sformatf("replay at retirement, partition %0d: the change of granule %h was not allocated", p, granule));
      return;
    end
    id = find_change(tag);
    wait_cycles(2);

    // Sixteen misses of X with its read held
    memory_hold_line   = address;
    memory_hold_new    = 1'b1;
    memory_hold_enable = 1'b1;
    u_memory.fail_next_read(address);
    watched_address = address;
    watched_beats.delete();
    answers.delete();
    answer_logging[p] = 1;
    reads = line_reads(line);
    for (int k = 0; k < REPLAY_MISSES; k++) begin
      pa_list[p].push_back(pa[k]);
    end
    waited = 0;
    held   = 0;
    while (!held && waited < FAULT_WAIT) begin
      @(posedge clk);
      waited++;
      held = line_reads(line) == reads + 1 && pa_list[p].size() == 0 && !presented[p]
             && inflight[p].size() == REPLAY_MISSES;
    end

    // Walk issued with every credit held
    table_write_range(base_now(), granule, granule, WORLD_ROOT);
    release_fifo.push_back(release_word(tag, tracker));
    waited = 0;
    while (changes[id].issued_cycle == NEVER && waited < FAULT_WAIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (!held || changes[id].issued_cycle == NEVER || answers.size() != 0) begin
      fail($sformatf("replay at retirement, partition %0d: %0d reads of line %h, %0d requests in flight, %0d answered, walk %s; the misses were not held",
                     p, line_reads(line) - reads, line, inflight[p].size(), answers.size(),
                     changes[id].issued_cycle == NEVER ? "not issued" : "issued"));
    end

    // Credits back and the SLVERR beat let go offset cycles apart, the beat
    // first for a negative offset. The read port takes a beat only in some
    // cycles, so lag moves both by one cycle against it.
    wait_cycles(lag);
    if (offset < 0) begin
      memory_hold_enable = 1'b0;
      wait_cycles(-offset);
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_withhold[slice] = 1'b0;
    end
    credits = cycle;
    if (offset >= 0) begin
      wait_cycles(offset);
      memory_hold_enable = 1'b0;
    end
    wait_done(tag);
    software_active--;
    settle(20000);
    answer_logging[p] = 0;
    watched_address   = '1;
    beat     = watched_beats.size() > 0 ? watched_beats[0] : NEVER;
    distance = beat - credits;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_FULL;
    end

    // Tracker's world or a repeated lookup, never the fault
    for (int k = 0; k < REPLAY_MISSES; k++) begin
      if (!answers.exists(pa[k])) begin
        fail($sformatf("replay at retirement, partition %0d: request %0d (pa %h) not answered", p, k, pa[k]));
        continue;
      end
      word = answers[pa[k]].word;
      if (word[VER_FAULT_BIT] || word[VER_WORLD_LSB +: 2] != WORLD_ROOT) begin
        fail($sformatf("replay at retirement, partition %0d: verdict %h of request %0d (granule %h) in cycle %0d has world %0d tracker %0d fault %0d, SLVERR beat %0d, credits from %0d, done %0d; a request that a tracker covers from its transfer on never leaves with fault = 1, and one still in the hazard queue at the retirement repeats its lookup (Corvus-SF interface, sections 3.1 and 6.2)",
                       p, word, k, granule, answers[pa[k]].answered, word[VER_WORLD_LSB +: 2], word[VER_TRACKER_BIT],
                       word[VER_FAULT_BIT], beat, credits, changes[id].done_cycle));
      end
      if (word[VER_TRACKER_BIT]) begin
        tracked++;
      end else begin
        repeated++;
      end
    end
    $display("note: replay at retirement, partition %0d, offset %0d, lag %0d: SLVERR beat %0d, credits from %0d, done %0d, %0d with the tracker, %0d repeated",
             p, offset, lag, beat, credits, changes[id].done_cycle, tracked, repeated);
  endtask

  task automatic replay_at_retirement();
    int     tracked;
    int     repeated;
    int     trial;
    int     mixed;
    int     repeated_at [longint];
    longint distance;
    longint nearest_all;
    longint farthest_none;
    longint gap;
    bit     every_lag_repeated;
    quiesce(20000);
    readiness(READY_HIGH, 100);
    memory_latency_min     = 4;
    memory_latency_max     = 4;
    memory_reorder         = 1'b0;
    memory_arready_percent = 100;
    trial = 0;

    // From a beat ahead of the credits, where every request leaves before
    // the retirement, to offsets where every request is still queued at it.
    // Each trial is checked, and every distance from beat to credits in
    // between must have been tried, so that the retirement meets each of
    // the sixteen replays in some trial.
    for (int p = 0; p < 4; p++) begin
      mixed = 0;
      repeated_at.delete();
      every_lag_repeated = 0;
      for (int offset = REPLAY_OFFSET_LEAST; offset <= REPLAY_OFFSET_MOST && !every_lag_repeated; offset++) begin
        every_lag_repeated = 1;
        for (int lag = 0; lag < 2; lag++) begin
          replay_trial(p, REPLAY_LINES + 34'(trial), offset, lag, tracked, repeated, distance);
          trial++;
          repeated_at[distance] = repeated;
          every_lag_repeated &= tracked == 0;
          if (tracked > 0 && repeated > 0) begin
            mixed++;
          end
        end
      end
      nearest_all   = NEVER;
      farthest_none = -NEVER;
      foreach (repeated_at[d]) begin
        if (repeated_at[d] == REPLAY_MISSES && d < nearest_all) begin
          nearest_all = d;
        end
        if (repeated_at[d] == 0 && d > farthest_none) begin
          farthest_none = d;
        end
      end
      gap = NEVER;
      if (farthest_none != -NEVER && nearest_all != NEVER) begin
        for (longint d = farthest_none + 1; d < nearest_all && gap == NEVER; d++) begin
          if (!repeated_at.exists(d)) begin
            gap = d;
          end
        end
      end
      $display("note: replay at retirement, partition %0d: %0d trials with the retirement among the %0d replays, beat %0d to %0d cycles after the credits",
               p, mixed, REPLAY_MISSES, farthest_none, nearest_all);
      if (nearest_all == NEVER || farthest_none == -NEVER || gap != NEVER || mixed == 0) begin
        fail($sformatf("replay at retirement, partition %0d: offsets %0d to %0d gave %0d trials with the retirement among the %0d replays, none repeated with the beat up to %0d cycles after the credits, all repeated from %0d cycles, first distance not tried %0d",
                       p, REPLAY_OFFSET_LEAST, REPLAY_OFFSET_MOST, mixed, REPLAY_MISSES, farthest_none, nearest_all,
                       gap));
      end
    end
    memory_latency_max = 12;
  endtask

  task automatic test_hazard();
    logic [51:0] line_address;
    int          reads;
    int          held_before_reset [4];
    memory_hold_all = 1'b1;
    set_window(0, REGION_A, REGION_A + 40'h3FFF_FFFF);
    readiness(READY_HIGH, 100);
    for (int p = 0; p < 4; p++) begin
      inflight_most[p] = 0;
    end
    traffic(100, 0, 100, 0, 0);
    wait_cycles(600);
    for (int p = 0; p < 4; p++) begin
      if (inflight_most[p] > HAZARD_DEPTH) begin
        fail($sformatf("req%0d accepted %0d misses with no fill back (hazard queue of %0d)", p, inflight_most[p], HAZARD_DEPTH));
      end
      if (inflight_most[p] < HAZARD_DEPTH) begin
        $display("note: req%0d held %0d requests with fills stalled", p, inflight_most[p]);
      end
      held_before_reset[p] = inflight_most[p];
    end

    // A core reset with every hazard queue full and the fills still held
    // empties the queues (interface, section 1.1): each partition takes as
    // many misses again as before it, with no fill returned in between.
    core_reset(10);
    for (int p = 0; p < 4; p++) begin
      inflight_most[p] = 0;
    end
    wait_configured();
    wait_cycles(600);
    for (int p = 0; p < 4; p++) begin
      if (inflight_most[p] < held_before_reset[p]) begin
        fail($sformatf("req%0d accepted %0d misses after a core reset with fills stalled, %0d before it",
                       p, inflight_most[p], held_before_reset[p]));
      end
    end
    memory_latency_min     = 1;
    memory_latency_max     = 30;
    memory_reorder         = 1'b1;
    memory_arready_percent = 30;
    memory_hold_all        = 1'b0;
    wait_cycles(3000);
    traffic_off();
    quiesce(50000);

    // Requests to one line share its fill and start no second read
    memory_arready_percent = 100;
    memory_hold_all        = 1'b1;
    line_address           = table_address(base_now(), REGION_B + 40'd128);
    for (int index = 0; index < 10; index++) begin
      pa_list[0].push_back({REGION_B + 40'd128 + 40'(index), 4'd0, 2'd0, 6'd0});
    end
    wait_cycles(200);
    reads = u_memory.reads_of_line.exists(line_address) ? u_memory.reads_of_line[line_address] : 0;
    if (reads != 1) begin
      fail($sformatf("ten requests to one table line with its fill outstanding made %0d reads", reads));
    end
    memory_hold_all = 1'b0;
    quiesce(20000);

    // Requests every cycle to one line while its fill returns and is written
    for (int trial = 0; trial < 4; trial++) begin
      memory_latency_min = 6 + 5 * trial;
      memory_latency_max = memory_latency_min;
      for (int index = 0; index < 24; index++) begin
        for (int p = 0; p < 4; p++) begin
          pa_list[p].push_back({REGION_B + 40'(4096 + 64 * trial + index), 4'(index), 2'(p), 6'd0});
        end
      end
      quiesce(20000);
    end

    // verdict_ready low for 100 cycles with requests every cycle
    set_window(0, REGION_B + 40'd4096, REGION_B + 40'd4351);
    readiness(READY_LOW, 0);
    traffic(100, 0, 100, 0, 0);
    for (int p = 0; p < 4; p++) begin
      ready_fell[p] = 0;
    end
    wait_cycles(100);
    traffic_off();
    for (int p = 0; p < 4; p++) begin
      if (!ready_fell[p]) begin
        fail($sformatf("req%0d_ready stayed high through 100 cycles of verdict_ready low", p));
      end
    end
    readiness(READY_HIGH, 100);
    quiesce(20000);

    // Hazard queue full with slow fills and a change in progress
    memory_latency_min     = 40;
    memory_latency_max     = 200;
    memory_arready_percent = 50;
    set_window(1, REGION_B, REGION_B + 40'd255);
    traffic(100, 0, 70, 30, 0);
    world_change_background(REGION_B + 40'd10, REGION_B + 40'd40, 2'd1, 30, 30);
    wait_cycles(3000);
    wait_software(100000);
    quiesce(100000);
    fork
      concurrent_victims();
    join
    fork
      adjacent_fills();
    join
    fork
      fault_at_retirement();
    join
    fork
      faults_around_retirement();
    join
    fork
      fault_in_lookup();
    join
    fork
      miss_beside_held_reads();
    join
    fork
      replay_at_retirement();
    join
  endtask

  // Each reset alone in mid-traffic, a configuration write in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    longint      accepted_before;
    logic [39:0] first;
    memory_latency_min = 20;
    memory_latency_max = 100;
    memory_reorder     = 1'b1;
    set_window(0, REGION_A, REGION_A + 40'd2047);
    set_window(1, REGION_A + 40'd500, REGION_A + 40'd520);
    readiness(READY_RANDOM, 85);
    traffic(70, 30, 50, 10, 10);

    // Core reset alone, with a change walking and its completion held
    world_change_background(REGION_A + 40'd256, REGION_A + 40'd767, 2'd1, 10, 10);
    wait_cycles(40);
    pointer_change = changes.size() - 1;
    wait_cycles(1500);
    completion_mode = COMPLETION_LOW;
    world_change_background(REGION_A + 40'd1500, REGION_A + 40'd1501, 2'd2, 0, 0);
    wait_cycles(30);
    core_reset(10);
    completion_mode = COMPLETION_HIGH;
    world_change_background(REGION_A + 40'd1600, REGION_A + 40'd1663, 2'd3, 5, 5);
    wait_configured();
    u_ring.read(REG_CONTROL, value);
    if (value[0] != 1'b1) begin
      fail("CONTROL lost its value in a core reset");
    end
    u_ring.read(REG_TABLE_BASE_HI, value);
    if (value != {12'd0, BASE_A[51:32]}) begin
      fail($sformatf("TABLE_BASE_HI reads %h after a core reset, expected %h", value, {12'd0, BASE_A[51:32]}));
    end
    wait_cycles(2000);
    quiesce(100000);

    // Ring reset alone: the core goes on serving
    traffic(70, 30, 50, 10, 10);
    wait_cycles(100);
    accepted_before = requests_seen;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    u_ring.read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read %h right after the ring reset, expected %h", value, ID_VALUE));
    end
    if (requests_seen == accepted_before) begin
      fail("no request accepted during the ring reset");
    end
    u_ring.read(REG_CONTROL, value);
    if (value[0] != 1'b0) begin
      fail("CONTROL not back to its reset value after the ring reset");
    end
    mirror_enable = 1'b0;
    mirror_base   = '0;
    wait_cycles(200);
    configure(BASE_A, 1'b1);
    wait_cycles(500);

    // Table base change with a read of the old table held across it
    memory_hold_line   = table_address(base_now(), REGION_A + 40'd900);
    memory_hold_enable = 1'b1;
    pa_list[1].push_back({REGION_A + 40'd900, 4'd0, 2'd1, 6'd0});
    wait_cycles(60);
    configure(BASE_B, 1'b1);
    memory_hold_enable = 1'b0;
    wait_cycles(50);
    for (int p = 0; p < 4; p++) begin
      pa_list[p].push_back({REGION_A + 40'd900, 4'd0, 2'(p), 6'd0});
    end
    wait_cycles(1500);

    // Disabled and enabled again in mid-traffic
    ring_write_config(REG_CONTROL, 32'd0);
    wait_cycles(800);
    ring_write_config(REG_CONTROL, 32'd1);
    wait_cycles(800);

    // Run in a process of its own: the simulator compiles each process
    // as one function, and the test body's is already large
    fork
      base_write_reads();
    join
    set_window(0, REGION_A, REGION_A + 40'd2047);
    readiness(READY_RANDOM, 85);
    traffic(70, 30, 50, 10, 10);

    // Core reset while misses are outstanding, with a command in the first cycle after it
    memory_latency_min = 150;
    memory_latency_max = 300;
    wait_cycles(200);
    first = REGION_A + 40'd1800;
    fork
      begin
        core_reset(6);
        world_change(first, first + 40'd3, 2'd0, 0, 0);
      end
    join_none
    wait_cycles(20);
    wait_configured();
    wait_cycles(1500);
    quiesce(100000);
  endtask

  // Table base writes while reads queue for the address path. Every
  // request misses, and TABLE_BASE_LO (three writes in four) or
  // TABLE_BASE_HI is written again and again. The two TABLE_BASE_LO values
  // differ in bits 31 to 28 and in bits 27 to 4, so that an address with
  // bits 51 to 28 of one base and 27 to 4 of the other matches no base in
  // the read address monitor. A write has met the reads when the last read
  // with the old base and the first with the new one are at most
  // BASE_WRITE_GAP cycles apart: about two reads of the address path and
  // the refill of the L2 pipeline after the clear.
  localparam int          BASE_WRITES      = 80;
  localparam int          BASE_WRITES_MET  = 60;
  localparam int          BASE_WRITE_GAP   = 12;
  localparam logic [31:0] BASE_LOW  [2]    = '{32'h3C5A_9E70, 32'hC1A3_6180};
  localparam logic [19:0] BASE_HIGH [2]    = '{20'h0_0C4B, 20'h0_9F21};

  task automatic base_write_reads();
    logic [51:0] restore;
    int          old_config;
    int          new_config;
    int          met;
    int          low_writes;
    int          high_writes;
    restore            = base_now();
    memory_latency_min = 20;
    memory_latency_max = 60;
    memory_reorder     = 1'b1;
    set_window(0, REGION_A, REGION_A + 40'h3FF_FFFF);
    readiness(READY_HIGH, 100);
    traffic(100, 0, 100, 0, 0);
    wait_cycles(200);
    met         = 0;
    low_writes  = 0;
    high_writes = 0;
    for (int write = 0; write < BASE_WRITES; write++) begin
      old_config = config_begun;
      if (write % 4 == 3) begin
        ring_write_config(REG_TABLE_BASE_HI, {12'd0, BASE_HIGH[high_writes % 2]});
        high_writes++;
      end else begin
        ring_write_config(REG_TABLE_BASE_LO, BASE_LOW[low_writes % 2]);
        low_writes++;
      end
      new_config = config_begun;
      wait_cycles(random_range(10, 30));
      if (read_last_by_config.exists(old_config) && read_first_by_config.exists(new_config)
          && read_first_by_config[new_config] - read_last_by_config[old_config] <= BASE_WRITE_GAP) begin
        met++;
      end
    end
    $display("note: %0d of %0d table base writes met reads with both bases", met, BASE_WRITES);
    if (met < BASE_WRITES_MET) begin
      fail($sformatf("table base writes: only %0d of %0d had reads with the old and the new base within %0d cycles",
                     met, BASE_WRITES, BASE_WRITE_GAP));
    end
    traffic_off();
    quiesce(50000);
    configure(restore, 1'b1);
  endtask

  // Ranges at both ends of the address space and a table that wraps
  task automatic test_address_ends();
    configure(52'hF_FFFF_FFFF_FC00, 1'b1);
    set_window(0, 40'd0, 40'd80);
    set_window(1, LAST_GRANULE - 40'd80, LAST_GRANULE);
    readiness(READY_RANDOM, 90);
    traffic(60, 0, 50, 50, 0);
    wait_cycles(500);
    world_change_background(40'd0, 40'd40, 2'd1, 10, 10);
    world_change_background(LAST_GRANULE - 40'd40, LAST_GRANULE, 2'd2, 10, 10);
    wait_cycles(30);
    pointer_change = changes.size() - 1;
    traffic(60, 0, 40, 40, 20);
    while (software_active > 0) begin
      @(posedge clk);
    end
    world_change_background(LAST_GRANULE, LAST_GRANULE, 2'd3, 5, 5);
    world_change_background(40'd0, 40'd0, 2'd3, 5, 5);
    wait_cycles(30);
    pointer_change = changes.size() - 1;
    while (software_active > 0) begin
      @(posedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      pa_list[p].push_back({LAST_GRANULE, 4'hF, 2'(p), 6'h3C});
      pa_list[p].push_back({40'd0, 4'd0, 2'(p), 6'd0});
    end
    wait_cycles(1000);
    quiesce(50000);
  endtask

  // Changes waiting at the head of the queue, a full queue, and errors
  task automatic test_commands();
    logic [15:0] tag_first;
    logic [15:0] tag_second;
    logic [15:0] tags [$];
    int          trackers [$];
    int          tracker;
    int          tracker_second;
    logic [39:0] first;
    set_window(0, REGION_A - 40'd4, REGION_A + 40'd300);
    set_window(1, REGION_B, REGION_B + 40'd4000);
    readiness(READY_RANDOM, 80);
    traffic(40, 0, 70, 30, 0);

    // A change overlapping an allocated tracker, with that tracker's release behind it
    software_active++;
    tag_first = take_tag();
    send_change(tag_first, REGION_A, REGION_A + 40'd63, table_world(base_now(), REGION_A), 2'd1);
    wait_allocated(tag_first, tracker);
    tag_second = take_tag();
    send_change(tag_second, REGION_A + 40'd32, REGION_A + 40'd95, 2'd1, 2'd2);
    wait_cycles(100);
    table_write_range(base_now(), REGION_A, REGION_A + 40'd63, 2'd1);
    release_fifo.push_back(release_word(tag_first, tracker));
    wait_done(tag_first);
    wait_allocated(tag_second, tracker_second);
    table_write_range(base_now(), REGION_A + 40'd32, REGION_A + 40'd95, 2'd2);
    release_fifo.push_back(release_word(tag_second, tracker_second));
    wait_done(tag_second);
    software_active--;

    // Every tracker busy, then the queue filled behind them, with a change
    // overlapping the first tracker at its head
    software_active++;
    completion_mode    = COMPLETION_RANDOM;
    completion_percent = 50;
    for (int index = 0; index < NUM_TRACKERS; index++) begin
      tags.push_back(take_tag());
      first = REGION_B + 40'(index * 16);
      send_change(tags[index], first, first, table_world(base_now(), first), 2'd3);
    end
    for (int index = 0; index < NUM_TRACKERS; index++) begin
      wait_allocated(tags[index], tracker);
      trackers.push_back(tracker);
    end
    completion_mode = COMPLETION_HIGH;
    wait_cycles(10);
    queue_exact = 1;
    for (int index = 0; index < QUEUE_DEPTH + 3; index++) begin
      first = index == 0 ? REGION_B : REGION_B + 40'd1024 + 40'(index * 8);
      world_change_background(first, first + 40'(index % 3), 2'(index), random_range(0, 10), random_range(0, 10));
    end
    wait_cycles(QUEUE_DEPTH + 200);
    if (queued_changes != QUEUE_DEPTH || change_fifo.size() != 3) begin
      fail($sformatf("with every tracker busy, %0d changes were taken into the queue (expected %0d), %0d left waiting",
                     queued_changes, QUEUE_DEPTH, change_fifo.size()));
    end
    queue_exact = 0;

    // Releases taken while the queue is full. The head waits for the first
    // tracker, released last, and every change behind it waits too.
    completion_mode    = COMPLETION_RANDOM;
    completion_percent = 40;
    for (int index = 0; index < NUM_TRACKERS; index++) begin
      first = REGION_B + 40'(index * 16);
      table_write_range(base_now(), first, first, 2'd3);
    end
    for (int index = 1; index < NUM_TRACKERS; index++) begin
      release_fifo.push_back(release_word(tags[index], trackers[index]));
      wait_cycles(random_range(0, 30));
    end
    for (int index = 1; index < NUM_TRACKERS; index++) begin
      wait_done(tags[index]);
    end
    wait_cycles(100);
    if (queued_changes != QUEUE_DEPTH) begin
      fail($sformatf("%0d changes allocated past a head that overlaps an allocated tracker", QUEUE_DEPTH - queued_changes));
    end
    completion_mode = COMPLETION_HIGH;
    wait_cycles(COMPLETION_DRAIN + 4);
    release_fifo.push_back(release_word(tags[0], trackers[0]));
    wait_done(tags[0]);
    software_active--;
    quiesce(300000);
    completion_mode = COMPLETION_HIGH;

    // Erroneous commands change no state
    release_fifo.push_back(release_word(take_tag(), 3));
    release_fifo.push_back(release_word(take_tag(), 15));
    change_fifo.push_back(change_word(take_tag(), REGION_A + 40'd9, REGION_A + 40'd8, 2'd0, 2'd1));
    change_fifo.push_back(change_word(take_tag(), REGION_A, REGION_A, 2'd0, 2'd1) | 128'd2);
    change_fifo.push_back(change_word(take_tag(), REGION_A, REGION_A, 2'd0, 2'd1) | 128'd3);
    wait_cycles(100);
    software_active++;
    tag_first = take_tag();
    send_change(tag_first, REGION_A + 40'd200, REGION_A + 40'd263, table_world(base_now(), REGION_A + 40'd200), 2'd0);
    wait_allocated(tag_first, tracker);
    table_write_range(base_now(), REGION_A + 40'd200, REGION_A + 40'd263, 2'd0);
    release_fifo.push_back(release_word(tag_first, tracker));
    release_fifo.push_back(release_word(tag_first, tracker));
    wait_done(tag_first);
    software_active--;
    wait_cycles(100);
    if (expected_errors.size() != 0) begin
      fail($sformatf("%0d erroneous commands had no error completion", expected_errors.size()));
    end
    quiesce(50000);

    // Errors on every cycle while completion_ready is held low, then with
    // changes and completion_ready at random
    completion_mode = COMPLETION_LOW;
    for (int index = 0; index < 12; index++) begin
      release_fifo.push_back(release_word(take_tag(), index % NUM_TRACKERS));
    end
    wait_cycles(60);
    completion_mode = COMPLETION_HIGH;
    wait_cycles(60);
    if (expected_errors.size() != 0 || release_fifo.size() != 0) begin
      fail($sformatf("%0d error completions missing, %0d releases unsent", expected_errors.size(), release_fifo.size()));
    end
    completion_mode    = COMPLETION_RANDOM;
    completion_percent = 15;
    for (int index = 0; index < 6; index++) begin
      first = REGION_A + 40'(400 + index * 8);
      world_change_background(first, first + 40'd1, 2'(index), 0, 0);
      for (int error = 0; error < 3; error++) begin
        release_fifo.push_back(release_word(take_tag(), 15));
      end
    end
    wait_software(50000);
    completion_mode = COMPLETION_HIGH;
    quiesce(50000);
    if (expected_errors.size() != 0) begin
      fail($sformatf("%0d erroneous commands had no error completion", expected_errors.size()));
    end
  endtask

  // Read errors, healing, and the filter disabled
  task automatic test_axi_errors();
    logic [51:0] address;
    longint      reads_before;
    for (int index = 0; index < 6; index++) begin
      address = table_address(base_now(), REGION_A + 40'(index * 64));
      error_lines[address] = index < 3 ? READ_SLAVE_ERROR : READ_LAST_LOW;
    end
    set_window(0, REGION_A, REGION_A + 40'd383);
    set_window(1, REGION_A + 40'd60, REGION_A + 40'd68);
    memory_latency_min = 5;
    memory_latency_max = 40;
    memory_reorder     = 1'b1;
    readiness(READY_RANDOM, 80);
    traffic(60, 0, 70, 30, 0);
    wait_cycles(2000);
    quiesce(30000);

    // An error line inside a change: the tracker answers
    set_window(0, REGION_A + 40'd120, REGION_A + 40'd200);
    traffic(60, 0, 80, 0, 20);
    world_change_background(REGION_A + 40'd128, REGION_A + 40'd191, 2'd2, 50, 50);
    wait_cycles(30);
    pointer_change = changes.size() - 1;
    wait_software(50000);
    quiesce(20000);

    // Healed: the next request misses again and reads the table
    error_lines.delete();
    set_window(0, REGION_A, REGION_A + 40'd383);
    traffic(60, 0, 70, 30, 0);
    wait_cycles(1500);
    quiesce(30000);

    // Disabled: bypass verdicts without a lookup
    ring_write_config(REG_CONTROL, 32'd0);
    wait_cycles(20);
    reads_before = u_memory.read_count;
    set_window(0, REGION_B, REGION_B + 40'h3FFF);
    traffic(80, 0, 100, 0, 0);
    wait_cycles(800);
    quiesce(20000);
    if (u_memory.read_count != reads_before) begin
      fail($sformatf("%0d table reads while the filter was disabled", u_memory.read_count - reads_before));
    end
    traffic(50, 0, 100, 0, 0);
    world_change_background(REGION_B + 40'd8, REGION_B + 40'd9, 2'd3, 5, 5);
    wait_software(20000);
    wait_cycles(100);
    ring_write_config(REG_CONTROL, 32'd1);
    traffic(70, 0, 100, 0, 0);
    wait_cycles(1000);
    quiesce(30000);

    // Register errors and a packet for another node
    begin
      logic [31:0] value;
      u_ring.access(RING_OP_READ, 8'h40, '0, 1, value);
      u_ring.access(RING_OP_WRITE, REG_ID, 32'h1, 1, value);
      u_ring.access(RING_OP_WRITE, REG_STATUS, 32'h1, 1, value);
      u_ring.read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      end
      u_ring.read(REG_TABLE_BASE_LO, value);
      if (value != {BASE_A[31:4], 4'd0}) begin
        fail($sformatf("TABLE_BASE_LO reads %h, expected %h", value, {BASE_A[31:4], 4'd0}));
      end
      u_ring.pass_through(NODE_ID + 4'd1);
    end
  endtask

  // Back-pressure on every port with mixed traffic and changes
  task automatic test_backpressure();
    set_window(0, REGION_A, REGION_A + 40'd4095);
    set_window(1, REGION_A + 40'd1000, REGION_A + 40'd1100);
    memory_latency_min     = 2;
    memory_latency_max     = 80;
    memory_reorder         = 1'b1;
    memory_arready_percent = 30;
    completion_mode        = COMPLETION_RANDOM;
    completion_percent     = 30;
    for (int slice = 0; slice < 4; slice++) begin
      slice_mode[slice] = CREDIT_BURSTY;
    end
    readiness(READY_RANDOM, 35);
    traffic(80, 20, 50, 20, 10);
    for (int round = 0; round < 12; round++) begin
      logic [39:0] first;
      first = REGION_A + 40'(random_below(4000));
      world_change_background(first, first + 40'(random_below(40)), 2'(random_below(4)), random_range(0, 60), random_range(0, 60));
      pointer_change = changes.size() - 1;
      if (round % 6 == 5) begin
        readiness(READY_BURSTY, 0);
      end else if (round % 6 == 2) begin
        readiness(READY_RANDOM, 35);
      end
      wait_cycles(random_range(50, 700));
    end
    wait_software(300000);
    quiesce(100000);
    completion_mode = COMPLETION_HIGH;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  task automatic finish_run();
    $display("summary: %0d requests, %0d verdicts checked, %0d evaluated again while held, %0d table reads (most outstanding %0d)",
             requests_seen, verdicts_checked, reevaluated, u_memory.read_count, u_memory.most_outstanding);
    for (int index = 0; index < CASES; index++) begin
      $display("summary: %0d verdicts by %s", case_counts[index], case_name(index));
    end
    $display("summary: clean-invalidates %0d %0d %0d %0d, %0d changes, %0d core resets",
             maint_count[0], maint_count[1], maint_count[2], maint_count[3], changes.size(), core_resets - 1);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p]       = 1'b0;
      req_data[p]        = '0;
      verdict_ready[p]   = 1'b0;
      generating[p]      = 0;
      request_percent[p] = 0;
      ready_mode[p]      = READY_HIGH;
      ready_percent[p]   = 100;
      ready_stretch[p]   = 0;
      ready_level[p]     = 0;
      presented[p]       = 0;
      presented_word[p]  = '0;
      next_txn[p]        = 12'(p * 512);
      hit_position[p]    = 0;
      fixed_world[p]     = -1;
      window_accepts[p]  = 0;
      inflight_most[p]   = 0;
      verdict_held[p]    = 0;
      verdict_previous[p] = '0;
      ready_pulse[p]      = NEVER;
      ready_fell[p]       = 0;
      pulse_taken[p]      = 0;
      watch_line[p]       = '1;
      watch_cycle[p]      = NEVER;
      accepted_last[p]    = NEVER;
      verdict_logging[p]  = 0;
      answer_logging[p]   = 0;
      for (int source = 0; source < SOURCES; source++) begin
        weight[p][source] = 0;
      end
    end
    for (int which = 0; which < 2; which++) begin
      window_first[which] = REGION_A;
      window_last[which]  = REGION_A;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed));
    memory_seed  = mix64(random_state ^ 64'h1);
    for (int slice = 0; slice < 4; slice++) begin
      slice_seed[slice] = mix64(random_state ^ 64'(slice + 2));
    end
    table_lines.delete();
    error_lines.delete();
    config_reset();
    changes_reset();
    for (int index = 0; index < CASES; index++) begin
      case_counts[index] = 0;
    end
    watchdog_cycles = test_name == "large_change" ? 400000 : 150000;
    $display("run: test %s, seed %0d, clk period %0.3f ns, %0d trackers", test_name, seed, period_ns, NUM_TRACKERS);

    // Watchdog, and an early end once failures pile up
    fork
      begin
        longint waited;
        waited = 0;
        while (waited < watchdog_cycles && failures < FAILURES_SHOWN) begin
          @(posedge clk);
          waited++;
        end
        if (failures < FAILURES_SHOWN) begin
          fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        end
        finish_run();
      end
    join_none

    start_run();
    case (test_name)
      "workload":     test_workload();
      "pointer":      test_pointer();
      "credits":      test_credits();
      "races":        test_races();
      "large_change": test_large_change();
      "hazard":       test_hazard();
      "resets":       test_resets();
      "address_ends": test_address_ends();
      "commands":     test_commands();
      "axi_errors":   test_axi_errors();
      "backpressure": test_backpressure();
      "drops":        test_drops();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce(50000);
    if (expected_errors.size() != 0) begin
      fail($sformatf("%0d erroneous commands had no error completion", expected_errors.size()));
    end
    foreach (changes[id]) begin
      if (change_open(id)) begin
        fail($sformatf("change %h (granules %h to %h) never completed", changes[id].tag, changes[id].first, changes[id].last));
      end
    end
    finish_run();
  end

endmodule
