// ============================================================================
// corvus_sf.sv : Corvus-SF top, four partitions and the spine
// ============================================================================

module corvus_sf
  import corvus_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // Slice 0
  input  logic                        req0_valid,
  output logic                        req0_ready,
  input  logic [95:0]                 req0_data,
  output logic                        verdict0_valid,
  input  logic                        verdict0_ready,
  output logic [31:0]                 verdict0_data,
  output logic                        maint0_valid,
  output logic [63:0]                 maint0_data,
  input  logic                        maint0_credit,

  // Slice 1
  input  logic                        req1_valid,
  output logic                        req1_ready,
  input  logic [95:0]                 req1_data,
  output logic                        verdict1_valid,
  input  logic                        verdict1_ready,
  output logic [31:0]                 verdict1_data,
  output logic                        maint1_valid,
  output logic [63:0]                 maint1_data,
  input  logic                        maint1_credit,

  // Slice 2
  input  logic                        req2_valid,
  output logic                        req2_ready,
  input  logic [95:0]                 req2_data,
  output logic                        verdict2_valid,
  input  logic                        verdict2_ready,
  output logic [31:0]                 verdict2_data,
  output logic                        maint2_valid,
  output logic [63:0]                 maint2_data,
  input  logic                        maint2_credit,

  // Slice 3
  input  logic                        req3_valid,
  output logic                        req3_ready,
  input  logic [95:0]                 req3_data,
  output logic                        verdict3_valid,
  input  logic                        verdict3_ready,
  output logic [31:0]                 verdict3_data,
  output logic                        maint3_valid,
  output logic [63:0]                 maint3_data,
  input  logic                        maint3_credit,

  // World-change commands and completions
  input  logic                        command_valid,
  output logic                        command_ready,
  input  logic [127:0]                command_data,
  output logic                        completion_valid,
  input  logic                        completion_ready,
  output logic [31:0]                 completion_data,

  // AXI4 read
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [3:0]                  axi_arid,
  output logic [51:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [3:0]                  axi_rid,
  input  logic [127:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [47:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [47:0]                 ring_out_data,
  input  logic [3:0]                  ring_node_id,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS_TOP-1:0]  scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each reset is synchronised in its own clock and then used synchronously,
  // so it takes effect on the third edge. Every partition takes its reset
  // from a register of its own.
  logic       core_reset_sync_n;
  logic       ring_reset_sync_n;
  logic       core_reset;
  logic       ring_reset;
  logic [3:0] part_reset_n_q;

  corvus_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  corvus_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_sync_n)
  );

  assign core_reset = !core_reset_sync_n;
  assign ring_reset = !ring_reset_sync_n;

  always_ff @(posedge clk) begin
    part_reset_n_q <= {4{core_reset_sync_n}};
  end

  // --------------------------------------------------------------------------
  // Register ring and configuration
  // --------------------------------------------------------------------------
  logic        config_request;
  logic [48:0] config_word;
  logic        config_acknowledge;
  logic        configured;
  logic        configured_next;
  logic        config_enable;
  logic [51:4] table_base;
  logic        config_clear;

  corvus_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .config_request     (config_request),
    .config_data        (config_word),
    .config_acknowledge (config_acknowledge),
    .core_configured    (configured)
  );

  corvus_config_receiver u_config_receiver (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .ring_reset_n       (ring_reset_sync_n),
    .config_request     (config_request),
    .config_data        (config_word),
    .config_acknowledge (config_acknowledge),
    .configured         (configured),
    .configured_next    (configured_next),
    .enable             (config_enable),
    .table_base         (table_base),
    .clear              (config_clear)
  );

  // --------------------------------------------------------------------------
  // Command queue, tracker table and completions
  // --------------------------------------------------------------------------
  logic                                  room;
  logic                                  room_next;
  logic                                  command_open;
  logic                                  command_taken;
  logic                                  command_quiet;
  logic                                  release_valid;
  logic [TRACKER_ID_BITS-1:0]            release_id;
  logic                                  release_allowed;
  logic                                  error_valid;
  logic [TRACKER_ID_BITS-1:0]            error_tracker;
  logic [15:0]                           error_tag;
  logic                                  head_valid;
  logic [GRANULE_BITS-1:0]               head_first;
  logic [GRANULE_BITS-1:0]               head_last;
  logic [1:0]                            head_old;
  logic [1:0]                            head_new;
  logic [15:0]                           head_tag;
  logic                                  head_pop;
  logic                                  event_valid;
  logic [1:0]                            event_kind;
  logic [TRACKER_ID_BITS-1:0]            event_tracker;
  logic [15:0]                           event_tag;
  logic                                  announce_valid;
  logic [TRACKER_ID_BITS-1:0]            announce_id;
  logic                                  done_valid;
  logic [TRACKER_ID_BITS-1:0]            done_id;
  logic [3:0][NUM_TRACKERS-1:0]          complete;
  logic [NUM_TRACKERS-1:0]               released;
  logic [NUM_TRACKERS-1:0]               load_select;
  logic [TRACKER_ID_BITS-1:0]            evaluate_id;
  logic [GRANULE_BITS-1:0]               evaluate_last;
  logic                                  load_valid;
  logic [TRACKER_ID_BITS-1:0]            load_id;
  logic [GRANULE_BITS-1:0]               load_first;
  logic [GRANULE_BITS-1:0]               load_last;
  logic [1:0]                            load_old;
  logic [1:0]                            load_new;
  logic [NUM_TRACKERS-1:0]               active;
  logic                                  retire_valid;
  logic [TRACKER_ID_BITS-1:0]            retire_id;
  logic                                  drop_valid;
  logic [GRANULE_BITS-1:8]               drop_first;
  logic [GRANULE_BITS-1:8]               drop_last;

  corvus_command_queue u_command_queue (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .configured_next (configured_next),
    .room_next       (room_next),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_data    (command_data),
    .command_open    (command_open),
    .command_taken   (command_taken),
    .command_quiet   (command_quiet),
    .release_valid   (release_valid),
    .release_id      (release_id),
    .release_allowed (release_allowed),
    .error_valid     (error_valid),
    .error_tracker   (error_tracker),
    .error_tag       (error_tag),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_old        (head_old),
    .head_new        (head_new),
    .head_tag        (head_tag),
    .head_pop        (head_pop)
  );

  corvus_tracker_table u_tracker_table (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_old        (head_old),
    .head_new        (head_new),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .release_valid   (release_valid),
    .release_id      (release_id),
    .release_allowed (release_allowed),
    .room            (room),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_tracker   (event_tracker),
    .event_tag       (event_tag),
    .announce_valid  (announce_valid),
    .announce_id     (announce_id),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .complete        (complete),
    .released        (released),
    .load_select     (load_select),
    .evaluate_id     (evaluate_id),
    .evaluate_last   (evaluate_last),
    .load_valid      (load_valid),
    .load_id         (load_id),
    .load_first      (load_first),
    .load_last       (load_last),
    .load_old        (load_old),
    .load_new        (load_new),
    .active          (active),
    .retire_valid    (retire_valid),
    .retire_id       (retire_id),
    .drop_valid      (drop_valid),
    .drop_first      (drop_first),
    .drop_last       (drop_last)
  );

  corvus_completion_queue u_completion_queue (
    .clk              (clk),
    .reset            (core_reset),
    .command_open     (command_open),
    .command_taken    (command_taken),
    .command_quiet    (command_quiet),
    .room             (room),
    .room_next        (room_next),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_tracker    (event_tracker),
    .event_tag        (event_tag),
    .done_valid       (done_valid),
    .done_id          (done_id),
    .error_valid      (error_valid),
    .error_tracker    (error_tracker),
    .error_tag        (error_tag),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .announce_valid   (announce_valid),
    .announce_id      (announce_id)
  );

  // --------------------------------------------------------------------------
  // Flush pointers, one instance beside each partition
  // --------------------------------------------------------------------------
  logic [3:0][NUM_TRACKERS*POINTER_BITS-1:0] pointer_next;
  logic [3:0]                                flush_valid;
  logic [3:0][63:0]                          flush_data;
  logic [3:0]                                credit_return;

  corvus_slice_pointers #(.SLICE(2'd0)) u_slice_pointers0 (
    .clk           (clk),
    .reset         (core_reset),
    .released      (released),
    .load_select   (load_select),
    .load_first    (load_first),
    .evaluate_id   (evaluate_id),
    .evaluate_last (evaluate_last),
    .complete      (complete[0]),
    .pointer_next  (pointer_next[0]),
    .flush_valid   (flush_valid[0]),
    .flush_data    (flush_data[0]),
    .credit_return (credit_return[0])
  );

  corvus_slice_pointers #(.SLICE(2'd1)) u_slice_pointers1 (
    .clk           (clk),
    .reset         (core_reset),
    .released      (released),
    .load_select   (load_select),
    .load_first    (load_first),
    .evaluate_id   (evaluate_id),
    .evaluate_last (evaluate_last),
    .complete      (complete[1]),
    .pointer_next  (pointer_next[1]),
    .flush_valid   (flush_valid[1]),
    .flush_data    (flush_data[1]),
    .credit_return (credit_return[1])
  );

  corvus_slice_pointers #(.SLICE(2'd2)) u_slice_pointers2 (
    .clk           (clk),
    .reset         (core_reset),
    .released      (released),
    .load_select   (load_select),
    .load_first    (load_first),
    .evaluate_id   (evaluate_id),
    .evaluate_last (evaluate_last),
    .complete      (complete[2]),
    .pointer_next  (pointer_next[2]),
    .flush_valid   (flush_valid[2]),
    .flush_data    (flush_data[2]),
    .credit_return (credit_return[2])
  );

  corvus_slice_pointers #(.SLICE(2'd3)) u_slice_pointers3 (
    .clk           (clk),
    .reset         (core_reset),
    .released      (released),
    .load_select   (load_select),
    .load_first    (load_first),
    .evaluate_id   (evaluate_id),
    .evaluate_last (evaluate_last),
    .complete      (complete[3]),
    .pointer_next  (pointer_next[3]),
    .flush_valid   (flush_valid[3]),
    .flush_data    (flush_data[3]),
    .credit_return (credit_return[3])
  );

  // --------------------------------------------------------------------------
  // Miss storage, second-level cache and table reader
  // --------------------------------------------------------------------------
  logic [3:0]                            miss_valid;
  logic [3:0][TABLE_LINE_BITS-1:0]       miss_line;
  logic [3:0][MISS_TAG_BITS-1:0]         miss_tag;
  logic [3:0]                            miss_ready;
  logic [3:0][TABLE_LINE_BITS-1:0]       miss_head_line;
  logic [3:0][MISS_TAG_BITS-1:0]         miss_head_tag;
  logic [3:0]                            miss_pop;
  logic                                  id_available;
  logic [3:0]                            free_id;
  logic                                  reserve_load;
  logic                                  reserve_valid;
  logic [3:0]                            reserve_id;
  logic [1:0]                            reserve_part;
  logic [MISS_TAG_BITS-1:0]              reserve_tag;
  logic [TABLE_LINE_BITS-1:0]            reserve_line;
  logic                                  hit_release_valid;
  logic [3:0]                            hit_release_id;
  logic                                  read_request_valid;
  logic [3:0]                            read_request_id;
  logic [15:0]                           entry_live;
  logic [15:0][TABLE_LINE_BITS-1:0]      entry_line;
  logic                                  beat_valid;
  logic [1:0]                            beat_part;
  logic [MISS_TAG_BITS-1:0]              beat_tag;
  logic [127:0]                          beat_data;
  logic                                  beat_error;
  logic                                  beat_space;
  logic                                  response_valid;
  logic [TABLE_LINE_BITS-1:0]            response_line;
  logic                                  response_error;
  logic                                  response_stale;
  logic                                  invalidate;
  logic [3:0]                            fill_valid;
  logic [MISS_TAG_BITS-1:0]              fill_tag;
  logic [127:0]                          fill_data;
  logic                                  fill_error;

  corvus_miss_buffer u_miss_buffer0 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .miss_valid (miss_valid[0]),
    .miss_line  (miss_line[0]),
    .miss_tag   (miss_tag[0]),
    .head_valid (miss_ready[0]),
    .head_line  (miss_head_line[0]),
    .head_tag   (miss_head_tag[0]),
    .head_pop   (miss_pop[0])
  );

  corvus_miss_buffer u_miss_buffer1 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .miss_valid (miss_valid[1]),
    .miss_line  (miss_line[1]),
    .miss_tag   (miss_tag[1]),
    .head_valid (miss_ready[1]),
    .head_line  (miss_head_line[1]),
    .head_tag   (miss_head_tag[1]),
    .head_pop   (miss_pop[1])
  );

  corvus_miss_buffer u_miss_buffer2 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .miss_valid (miss_valid[2]),
    .miss_line  (miss_line[2]),
    .miss_tag   (miss_tag[2]),
    .head_valid (miss_ready[2]),
    .head_line  (miss_head_line[2]),
    .head_tag   (miss_head_tag[2]),
    .head_pop   (miss_pop[2])
  );

  corvus_miss_buffer u_miss_buffer3 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .miss_valid (miss_valid[3]),
    .miss_line  (miss_line[3]),
    .miss_tag   (miss_tag[3]),
    .head_valid (miss_ready[3]),
    .head_line  (miss_head_line[3]),
    .head_tag   (miss_head_tag[3]),
    .head_pop   (miss_pop[3])
  );

  corvus_l2_cache u_l2_cache (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .miss_ready         (miss_ready),
    .miss_line          (miss_head_line),
    .miss_tag           (miss_head_tag),
    .miss_pop           (miss_pop),
    .id_available       (id_available),
    .free_id            (free_id),
    .reserve_load       (reserve_load),
    .reserve_valid      (reserve_valid),
    .reserve_id         (reserve_id),
    .reserve_part       (reserve_part),
    .reserve_tag        (reserve_tag),
    .reserve_line       (reserve_line),
    .hit_release_valid  (hit_release_valid),
    .hit_release_id     (hit_release_id),
    .read_request_valid (read_request_valid),
    .read_request_id    (read_request_id),
    .entry_live         (entry_live),
    .entry_line         (entry_line),
    .beat_valid         (beat_valid),
    .beat_part          (beat_part),
    .beat_tag           (beat_tag),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .beat_space         (beat_space),
    .response_valid     (response_valid),
    .response_line      (response_line),
    .response_error     (response_error),
    .response_stale     (response_stale),
    .drop_valid         (drop_valid),
    .drop_first         (drop_first),
    .drop_last          (drop_last),
    .clear              (config_clear),
    .invalidate         (invalidate),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .fill_data          (fill_data),
    .fill_error         (fill_error)
  );

  corvus_table_reader u_table_reader (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .configured         (configured),
    .table_base         (table_base),
    .invalidate         (invalidate),
    .id_available       (id_available),
    .free_id            (free_id),
    .reserve_load       (reserve_load),
    .reserve_valid      (reserve_valid),
    .reserve_id         (reserve_id),
    .reserve_part       (reserve_part),
    .reserve_tag        (reserve_tag),
    .reserve_line       (reserve_line),
    .hit_release_valid  (hit_release_valid),
    .hit_release_id     (hit_release_id),
    .read_request_valid (read_request_valid),
    .read_request_id    (read_request_id),
    .entry_live         (entry_live),
    .entry_line         (entry_line),
    .beat_valid         (beat_valid),
    .beat_part          (beat_part),
    .beat_tag           (beat_tag),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .beat_space         (beat_space),
    .response_valid     (response_valid),
    .response_line      (response_line),
    .response_error     (response_error),
    .response_stale     (response_stale),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  corvus_part u_part0 (
    .clk                  (clk),
    .rst_n                (part_reset_n_q[0]),
    .req_valid            (req0_valid),
    .req_ready            (req0_ready),
    .req_data             (req0_data),
    .verdict_valid        (verdict0_valid),
    .verdict_ready        (verdict0_ready),
    .verdict_data         (verdict0_data),
    .maint_valid          (maint0_valid),
    .maint_data           (maint0_data),
    .maint_credit         (maint0_credit),
    .tracker_load_valid   (load_valid),
    .tracker_load_id      (load_id),
    .tracker_load_first   (load_first),
    .tracker_load_last    (load_last),
    .tracker_load_old     (load_old),
    .tracker_load_new     (load_new),
    .tracker_active       (active),
    .tracker_retire_valid (retire_valid),
    .tracker_retire_id    (retire_id),
    .tracker_pointer      (pointer_next[0]),
    .tracker_flush_valid  (flush_valid[0]),
    .tracker_flush_data   (flush_data[0]),
    .tracker_credit       (credit_return[0]),
    .miss_valid           (miss_valid[0]),
    .miss_line            (miss_line[0]),
    .miss_tag             (miss_tag[0]),
    .fill_valid           (fill_valid[0]),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .config_valid         (configured),
    .config_enable        (config_enable),
    .config_clear         (config_clear),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*0 +: 2]),
    .scan_out             (scan_out[2*0 +: 2])
  );

  corvus_part u_part1 (
    .clk                  (clk),
    .rst_n                (part_reset_n_q[1]),
    .req_valid            (req1_valid),
    .req_ready            (req1_ready),
    .req_data             (req1_data),
    .verdict_valid        (verdict1_valid),
    .verdict_ready        (verdict1_ready),
    .verdict_data         (verdict1_data),
    .maint_valid          (maint1_valid),
    .maint_data           (maint1_data),
    .maint_credit         (maint1_credit),
    .tracker_load_valid   (load_valid),
    .tracker_load_id      (load_id),
    .tracker_load_first   (load_first),
    .tracker_load_last    (load_last),
    .tracker_load_old     (load_old),
    .tracker_load_new     (load_new),
    .tracker_active       (active),
    .tracker_retire_valid (retire_valid),
    .tracker_retire_id    (retire_id),
    .tracker_pointer      (pointer_next[1]),
    .tracker_flush_valid  (flush_valid[1]),
    .tracker_flush_data   (flush_data[1]),
    .tracker_credit       (credit_return[1]),
    .miss_valid           (miss_valid[1]),
    .miss_line            (miss_line[1]),
    .miss_tag             (miss_tag[1]),
    .fill_valid           (fill_valid[1]),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .config_valid         (configured),
    .config_enable        (config_enable),
    .config_clear         (config_clear),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*1 +: 2]),
    .scan_out             (scan_out[2*1 +: 2])
  );

  corvus_part u_part2 (
    .clk                  (clk),
    .rst_n                (part_reset_n_q[2]),
    .req_valid            (req2_valid),
    .req_ready            (req2_ready),
    .req_data             (req2_data),
    .verdict_valid        (verdict2_valid),
    .verdict_ready        (verdict2_ready),
    .verdict_data         (verdict2_data),
    .maint_valid          (maint2_valid),
    .maint_data           (maint2_data),
    .maint_credit         (maint2_credit),
    .tracker_load_valid   (load_valid),
    .tracker_load_id      (load_id),
    .tracker_load_first   (load_first),
    .tracker_load_last    (load_last),
    .tracker_load_old     (load_old),
    .tracker_load_new     (load_new),
    .tracker_active       (active),
    .tracker_retire_valid (retire_valid),
    .tracker_retire_id    (retire_id),
    .tracker_pointer      (pointer_next[2]),
    .tracker_flush_valid  (flush_valid[2]),
    .tracker_flush_data   (flush_data[2]),
    .tracker_credit       (credit_return[2]),
    .miss_valid           (miss_valid[2]),
    .miss_line            (miss_line[2]),
    .miss_tag             (miss_tag[2]),
    .fill_valid           (fill_valid[2]),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .config_valid         (configured),
    .config_enable        (config_enable),
    .config_clear         (config_clear),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*2 +: 2]),
    .scan_out             (scan_out[2*2 +: 2])
  );

  corvus_part u_part3 (
    .clk                  (clk),
    .rst_n                (part_reset_n_q[3]),
    .req_valid            (req3_valid),
    .req_ready            (req3_ready),
    .req_data             (req3_data),
    .verdict_valid        (verdict3_valid),
    .verdict_ready        (verdict3_ready),
    .verdict_data         (verdict3_data),
    .maint_valid          (maint3_valid),
    .maint_data           (maint3_data),
    .maint_credit         (maint3_credit),
    .tracker_load_valid   (load_valid),
    .tracker_load_id      (load_id),
    .tracker_load_first   (load_first),
    .tracker_load_last    (load_last),
    .tracker_load_old     (load_old),
    .tracker_load_new     (load_new),
    .tracker_active       (active),
    .tracker_retire_valid (retire_valid),
    .tracker_retire_id    (retire_id),
    .tracker_pointer      (pointer_next[3]),
    .tracker_flush_valid  (flush_valid[3]),
    .tracker_flush_data   (flush_data[3]),
    .tracker_credit       (credit_return[3]),
    .miss_valid           (miss_valid[3]),
    .miss_line            (miss_line[3]),
    .miss_tag             (miss_tag[3]),
    .fill_valid           (fill_valid[3]),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .config_valid         (configured),
    .config_enable        (config_enable),
    .config_clear         (config_clear),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*3 +: 2]),
    .scan_out             (scan_out[2*3 +: 2])
  );

  // --------------------------------------------------------------------------
  // Scan chains of the top, stitched by the flow
  // --------------------------------------------------------------------------
  assign scan_out[9:8] = 2'b00;

endmodule
