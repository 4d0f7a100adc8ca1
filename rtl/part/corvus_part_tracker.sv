// ============================================================================
// corvus_part_tracker.sv : local copies of the tracker table and pointers
// ============================================================================

module corvus_part_tracker
  import corvus_pkg::*;
  import corvus_part_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Tracker pins
  input  logic                                       tracker_load_valid,
  input  logic [TRACKER_ID_BITS-1:0]                 tracker_load_id,
  input  logic [GRANULE_BITS-1:0]                    tracker_load_first,
  input  logic [GRANULE_BITS-1:0]                    tracker_load_last,
  input  logic [1:0]                                 tracker_load_old,
  input  logic [1:0]                                 tracker_load_new,
  input  logic [NUM_TRACKERS-1:0]                    tracker_active,
  input  logic                                       tracker_retire_valid,
  input  logic [TRACKER_ID_BITS-1:0]                 tracker_retire_id,
  input  logic [NUM_TRACKERS*POINTER_BITS-1:0]       tracker_pointer,

  // Table copy
  output logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0]  first,
  output logic [NUM_TRACKERS-1:0][GRANULE_BITS-1:0]  last,
  output logic [NUM_TRACKERS-1:0][1:0]               old_world,
  output logic [NUM_TRACKERS-1:0][1:0]               new_world,
  output logic [NUM_TRACKERS-1:0]                    live,
  output logic [NUM_TRACKERS-1:0]                    active,
  output logic [NUM_TRACKERS-1:0][POINTER_BITS-1:0]  pointer,

  // Load in progress, one-hot by tracker
  output logic [NUM_TRACKERS-1:0]                    load_select,
  output logic [GRANULE_BITS-1:0]                    load_first,
  output logic [GRANULE_BITS-1:0]                    load_last,

  // Retirement in progress, one-hot by tracker
  output logic [NUM_TRACKERS-1:0]                    retire_select,
  output logic [1:0]                                 retire_world,
  output logic [GRANULE_BITS-1:0]                    retire_first,
  output logic [GRANULE_BITS-1:0]                    retire_last,

  // Drop of the retired range, one cycle later
  output logic                                       drop_valid,
  output logic [SET_BITS-1:0]                        drop_low,
  output logic [SET_BITS-1:0]                        drop_high,
  output logic                                       drop_all
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic                       load_valid;
  logic [TRACKER_ID_BITS-1:0] load_id;
  logic [1:0]                 load_old;
  logic [1:0]                 load_new;
  logic                       retire_valid;
  logic [TRACKER_ID_BITS-1:0] retire_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid   <= 1'b0;
      active       <= '0;
      retire_valid <= 1'b0;
    end else begin
      load_valid   <= tracker_load_valid;
      active       <= tracker_active;
      retire_valid <= tracker_retire_valid;
    end
  end

  // The pointer bus carries the next value, so this copy equals the top's
  // pointer register in every cycle. The load fields are not gated because
  // the valid pin has too little of the cycle left to reach a clock gate.
  always_ff @(posedge clk) begin
    retire_id  <= tracker_retire_id;
    pointer    <= tracker_pointer;
    load_id    <= tracker_load_id;
    load_first <= tracker_load_first;
    load_last  <= tracker_load_last;
    load_old   <= tracker_load_old;
    load_new   <= tracker_load_new;
  end

  // --------------------------------------------------------------------------
  // Sets covered by the loaded range
  // --------------------------------------------------------------------------
  // A range of 256 table lines or more covers every set, otherwise the sets
  // from its first table line's index to its last one's, wrapping at 255.
  logic [TABLE_LINE_BITS-1:0] load_span;
  logic                       load_all;

  assign load_span = load_last[GRANULE_BITS-1:6] - load_first[GRANULE_BITS-1:6];
  assign load_all  = (load_span >= TABLE_LINE_BITS'(SET_COUNT - 1));

  // --------------------------------------------------------------------------
  // Table entries
  // --------------------------------------------------------------------------
  logic [NUM_TRACKERS-1:0][SET_BITS-1:0] set_low;
  logic [NUM_TRACKERS-1:0][SET_BITS-1:0] set_high;
  logic [NUM_TRACKERS-1:0]               all_sets;

  for (genvar t = 0; t < NUM_TRACKERS; t++) begin : g_entry
    logic                    entry_clk;
    logic [GRANULE_BITS-1:0] entry_first;
    logic [GRANULE_BITS-1:0] entry_last;
    logic [1:0]              entry_old;
    logic [1:0]              entry_new;
    logic [SET_BITS-1:0]     entry_low;
    logic [SET_BITS-1:0]     entry_high;
    logic                    entry_all;

    assign load_select[t]   = load_valid & (load_id == TRACKER_ID_BITS'(t));
    assign retire_select[t] = retire_valid & (retire_id == TRACKER_ID_BITS'(t));

    corvus_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_select[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_first <= load_first;
      entry_last  <= load_last;
      entry_old   <= load_old;
      entry_new   <= load_new;
      entry_low   <= load_first[13:6];
      entry_high  <= load_last[13:6];
      entry_all   <= load_all;
    end

    assign first[t]     = entry_first;
    assign last[t]      = entry_last;
    assign old_world[t] = entry_old;
    assign new_world[t] = entry_new;
    assign set_low[t]   = entry_low;
    assign set_high[t]  = entry_high;
    assign all_sets[t]  = entry_all;

    // Live from load to retirement; live ranges never overlap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[t] <= 1'b0;
      end else if (load_select[t]) begin
        live[t] <= 1'b1;
      end else if (retire_select[t]) begin
        live[t] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retirement
  // --------------------------------------------------------------------------
  logic                retire_known;
  logic [SET_BITS-1:0] retire_low;
  logic [SET_BITS-1:0] retire_high;
  logic                retire_all;

  always_comb begin
    retire_world = '0;
    retire_first = '0;
    retire_last  = '0;
    retire_low   = '0;
    retire_high  = '0;
    retire_all   = 1'b0;
    for (int t = 0; t < NUM_TRACKERS; t++) begin
      retire_world = retire_world | ({2{retire_select[t]}} & new_world[t]);
      retire_first = retire_first | ({GRANULE_BITS{retire_select[t]}} & first[t]);
      retire_last  = retire_last | ({GRANULE_BITS{retire_select[t]}} & last[t]);
      retire_low   = retire_low | ({SET_BITS{retire_select[t]}} & set_low[t]);
      retire_high  = retire_high | ({SET_BITS{retire_select[t]}} & set_high[t]);
      retire_all   = retire_all | (retire_select[t] & all_sets[t]);
    end
  end

  assign retire_known = |retire_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= retire_known;
    end
  end

  always_ff @(posedge clk) begin
    drop_low  <= retire_low;
    drop_high <= retire_high;
    drop_all  <= retire_all;
  end

endmodule
