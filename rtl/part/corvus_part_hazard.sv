// ============================================================================
// corvus_part_hazard.sv : hazard queue and replay register
// ============================================================================

module corvus_part_hazard
  import corvus_pkg::*;
  import corvus_part_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Entry, one cycle after stage L
  input  logic                     enqueue_valid,
  input  slot_t                    enqueue_state,
  input  logic [MISS_TAG_BITS-1:0] enqueue_tag,
  input  request_t                 enqueue_request,

  // Fill answered
  input  logic                     wake_valid,
  input  logic [MISS_TAG_BITS-1:0] wake_tag,
  input  logic                     wake_fault,

  // Retirement in progress, with the retiring tracker's range
  input  logic                     retire_valid,
  input  logic [GRANULE_BITS-1:0]  retire_first,
  input  logic [GRANULE_BITS-1:0]  retire_last,

  // Replay into stage A
  input  logic                     replay_pop,
  output logic                     replay_valid,
  output logic                     replay_fault,
  output request_t                 replay
);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  slot_t    [QUEUE_DEPTH-1:0]                    state;
  logic     [QUEUE_DEPTH-1:0][MISS_TAG_BITS-1:0] tag;
  request_t [QUEUE_DEPTH-1:0]                    payload;
  logic     [QUEUE_DEPTH-1:0]                    free;
  logic     [QUEUE_DEPTH-1:0]                    ready;
  logic     [QUEUE_DEPTH-1:0]                    free_select;
  logic     [QUEUE_DEPTH-1:0]                    ready_select;
  logic     [QUEUE_DEPTH-1:0]                    covered;
  logic                                          replay_load;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_status
    assign free[i]  = (state[i] == SLOT_FREE);
    assign ready[i] = (state[i] == SLOT_READY) | (state[i] == SLOT_FAULT);
  end

  // --------------------------------------------------------------------------
  // Failed fills and retirement
  // --------------------------------------------------------------------------
  // A fill that failed before a retirement was read before its drop, so it
  // answers no request that the retiring tracker covers (Corvus-SF
  // interface, section 6.2). Such a request repeats its lookup instead of
  // leaving with a fault: a slot that holds it, or takes it in the cycle of
  // the retirement, becomes ready, and the replay register drops its fault.
  // Requests outside the range keep their fault. Stage L applies the same
  // rule to a fault that it hands to the queue.
  function automatic logic retire_covers(input request_t request);
    return retire_valid & (request.line[LINE_BITS-1:6] >= retire_first) &
           (request.line[LINE_BITS-1:6] <= retire_last);
  endfunction

  assign free_select  = lowest_one(free);
  assign ready_select = lowest_one(ready);
  assign replay_load  = (~replay_valid | replay_pop) & (|ready);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // A wake in the cycle of the entry itself applies here, since the slot is
  // not yet waiting.
  logic  arriving_woken;
  slot_t arriving_state;

  assign arriving_woken = wake_valid & (enqueue_state == SLOT_WAIT) & (enqueue_tag == wake_tag);

  always_comb begin
    if (!arriving_woken) begin
      arriving_state = enqueue_state;
    end else if (wake_fault) begin
      arriving_state = SLOT_FAULT;
    end else begin
      arriving_state = SLOT_READY;
    end
    if ((arriving_state == SLOT_FAULT) & retire_covers(enqueue_request)) begin
      arriving_state = SLOT_READY;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic                     enqueue_here;
    logic                     woken;
    logic                     slot_covered;
    logic                     slot_clk;
    logic [MISS_TAG_BITS-1:0] slot_tag;
    request_t                 slot_payload;

    assign enqueue_here = enqueue_valid & free_select[i];
    assign woken        = wake_valid & (state[i] == SLOT_WAIT) & (tag[i] == wake_tag);
    assign slot_covered = retire_covers(payload[i]);
    assign covered[i]   = slot_covered;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= SLOT_FREE;
      end else if (enqueue_here) begin
        state[i] <= arriving_state;
      end else if (replay_load & ready_select[i]) begin
        state[i] <= SLOT_FREE;
      end else if (woken) begin
        state[i] <= (wake_fault & ~slot_covered) ? SLOT_FAULT : SLOT_READY;
      end else if ((state[i] == SLOT_FAULT) & slot_covered) begin
        state[i] <= SLOT_READY;
      end
    end

    corvus_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (enqueue_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag     <= enqueue_tag;
      slot_payload <= enqueue_request;
    end

    assign tag[i]     = slot_tag;
    assign payload[i] = slot_payload;
  end

  // --------------------------------------------------------------------------
  // Replay register
  // --------------------------------------------------------------------------
  request_t replay_next;
  logic     replay_fault_next;
  logic     replay_clk;

  always_comb begin
    replay_next       = '0;
    replay_fault_next = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      replay_next       = replay_next | ({REQUEST_BITS{ready_select[i]}} & payload[i]);
      replay_fault_next = replay_fault_next | (ready_select[i] & (state[i] == SLOT_FAULT) & ~covered[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (replay_pop) begin
      replay_valid <= 1'b0;
    end
  end

  corvus_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay <= replay_next;
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_fault <= replay_fault_next;
    end else if (retire_covers(replay)) begin
      replay_fault <= 1'b0;
    end
  end

endmodule
