// ============================================================================
// corvus_l2_cache.sv : shared second-level check cache and fill return
// ============================================================================

module corvus_l2_cache
  import corvus_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Partition misses
  input  logic [3:0]                           miss_ready,
  input  logic [3:0][TABLE_LINE_BITS-1:0]      miss_line,
  input  logic [3:0][MISS_TAG_BITS-1:0]        miss_tag,
  output logic [3:0]                           miss_pop,

  // Table reader
  input  logic                                 id_available,
  input  logic [3:0]                           free_id,
  output logic                                 reserve_load,
  output logic                                 reserve_valid,
  output logic [3:0]                           reserve_id,
  output logic [1:0]                           reserve_part,
  output logic [MISS_TAG_BITS-1:0]             reserve_tag,
  output logic [TABLE_LINE_BITS-1:0]           reserve_line,
  output logic                                 hit_release_valid,
  output logic [3:0]                           hit_release_id,
  output logic                                 read_request_valid,
  output logic [3:0]                           read_request_id,
  input  logic [15:0]                          entry_live,
  input  logic [15:0][TABLE_LINE_BITS-1:0]     entry_line,
  input  logic                                 beat_valid,
  input  logic [1:0]                           beat_part,
  input  logic [MISS_TAG_BITS-1:0]             beat_tag,
  input  logic [127:0]                         beat_data,
  input  logic                                 beat_error,
  output logic                                 beat_space,
  input  logic                                 response_valid,
  input  logic [TABLE_LINE_BITS-1:0]           response_line,
  input  logic                                 response_error,
  input  logic                                 response_stale,

  // Drops and clears
  input  logic                                 drop_valid,
  input  logic [GRANULE_BITS-1:8]              drop_first,
  input  logic [GRANULE_BITS-1:8]              drop_last,
  input  logic                                 clear,
  output logic                                 invalidate,

  // Fills to the partitions
  output logic [3:0]                           fill_valid,
  output logic [MISS_TAG_BITS-1:0]             fill_tag,
  output logic [127:0]                         fill_data,
  output logic                                 fill_error
);

  localparam int SETS     = 256;
  localparam int GROUPS   = 32;
  localparam int TAG_BITS = 27;

  // Macro slot kinds. A lookup takes two slots (sets 2k and 2k+1). An
  // install reads both tag words, waits one slot for the compare and writes
  // both, because both ways' tags share one macro word.
  typedef enum logic [2:0] {
    SLOT_IDLE                = 3'd0,
    SLOT_LOOKUP_LOW          = 3'd1,
    SLOT_LOOKUP_HIGH         = 3'd2,
    SLOT_INSTALL_READ_LOW    = 3'd3,
    SLOT_INSTALL_READ_HIGH   = 3'd4,
    SLOT_INSTALL_WAIT        = 3'd5,
    SLOT_INSTALL_WRITE_LOW   = 3'd6,
    SLOT_INSTALL_WRITE_HIGH  = 3'd7
  } slot_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [SETS-1:0]            valid0_q;
  logic [SETS-1:0]            valid1_q;
  logic [SETS-1:0]            lru_q;

  slot_t                      access_kind_q;
  logic [7:0]                 access_set_q;
  logic [TAG_BITS-1:0]        access_tag_q;
  logic [1:0]                 access_part_q;
  logic [MISS_TAG_BITS-1:0]   access_miss_tag_q;
  logic [3:0]                 access_id_q;
  logic [63:0]                write_word_q;
  logic                       write_way_q;

  slot_t                      read_kind_q;
  logic [7:0]                 read_set_q;
  logic [TAG_BITS-1:0]        read_tag_q;
  logic [1:0]                 read_part_q;
  logic [MISS_TAG_BITS-1:0]   read_miss_tag_q;
  logic [3:0]                 read_id_q;

  slot_t                      compare_kind_q;
  logic [7:0]                 compare_set_q;
  logic [TAG_BITS-1:0]        compare_tag_q;
  logic [1:0]                 compare_part_q;
  logic [MISS_TAG_BITS-1:0]   compare_miss_tag_q;
  logic [3:0]                 compare_id_q;
  logic                       compare_valid0_q;
  logic                       compare_valid1_q;
  logic                       compare_lru_q;
  logic [2*TAG_BITS-1:0]      tag_word_q;
  logic [63:0]                way0_data_q;
  logic [63:0]                way1_data_q;

  logic                       low_hit_q;
  logic [63:0]                low_data_q;

  logic                       installer_busy_q;
  logic                       installer_started_q;
  logic                       installer_live_q;
  logic [TABLE_LINE_BITS-1:0] installer_line_q;
  logic [127:0]               installer_data_q;

  logic                       invalidate_q;
  logic [GROUPS-1:0]          invalidate_mask_q;

  logic [3:0]                 fill_valid_q;
  logic [MISS_TAG_BITS-1:0]   fill_tag_q;
  logic [127:0]               fill_data_q;
  logic                       fill_error_q;

  // --------------------------------------------------------------------------
  // Partition arbitration, round-robin
  // --------------------------------------------------------------------------
  logic [3:0]                 above_q;
  logic [3:0]                 miss_above;
  logic [3:0]                 miss_pick;
  logic [1:0]                 pick_part;
  logic [TABLE_LINE_BITS-1:0] pick_line;
  logic [MISS_TAG_BITS-1:0]   pick_tag;

  assign miss_above = miss_ready & above_q;

  always_comb begin
    if (|miss_above) begin
      miss_pick = miss_above & (~miss_above + 4'd1);
    end else begin
      miss_pick = miss_ready & (~miss_ready + 4'd1);
    end
  end

  always_comb begin
    pick_part = '0;
    pick_line = '0;
    pick_tag  = '0;
    for (int p = 0; p < 4; p++) begin
      if (miss_pick[p]) begin
        pick_part = pick_part | 2'(p);
        pick_line = pick_line | miss_line[p];
        pick_tag  = pick_tag | miss_tag[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // One read in flight per line
  // --------------------------------------------------------------------------
  // A lookup starts without taking its miss. In its first slot its line is
  // compared with the line of every live read entry (busy, not stale: its
  // data will be installed) and with the installer's. If one holds the
  // line, the lookup is cancelled and the miss stays at the head of its
  // partition's buffer, to look up again once that read has been installed
  // or hit. Otherwise the miss is taken and its read entry reserved in that
  // slot. So a line has at most one read in flight whose data will be
  // installed, and later misses are answered from the installed line.
  logic [TABLE_LINE_BITS-1:0] access_line;
  logic                       line_held;
  logic                       lookup_taken;
  logic                       lookup_cancelled;

  assign access_line = {access_tag_q, access_set_q[7:1]};

  always_comb begin
    line_held = installer_busy_q && (installer_line_q == access_line);
    for (int r = 0; r < 16; r++) begin
      line_held = line_held || (entry_live[r] && (entry_line[r] == access_line));
    end
  end

  assign lookup_taken     = (access_kind_q == SLOT_LOOKUP_LOW) && !line_held;
  assign lookup_cancelled = (access_kind_q == SLOT_LOOKUP_LOW) && line_held;

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------
  logic  decision_point;
  logic  install_pending;
  logic  start_install;
  logic  start_lookup;
  slot_t next_kind;

  assign decision_point  = (access_kind_q == SLOT_IDLE)
                        || (access_kind_q == SLOT_LOOKUP_HIGH)
                        || (access_kind_q == SLOT_INSTALL_WRITE_HIGH);
  assign install_pending = installer_busy_q && !installer_started_q;
  assign start_install   = decision_point && install_pending;
  assign start_lookup    = decision_point && !install_pending && (|miss_ready) && id_available;

  always_comb begin
    case (access_kind_q)
      SLOT_LOOKUP_LOW:        next_kind = slot_t'(line_held ? SLOT_IDLE : SLOT_LOOKUP_HIGH);
      SLOT_INSTALL_READ_LOW:  next_kind = SLOT_INSTALL_READ_HIGH;
      SLOT_INSTALL_READ_HIGH: next_kind = SLOT_INSTALL_WAIT;
      SLOT_INSTALL_WAIT:      next_kind = SLOT_INSTALL_WRITE_LOW;
      SLOT_INSTALL_WRITE_LOW: next_kind = SLOT_INSTALL_WRITE_HIGH;
      default: begin
        if (start_install) begin
          next_kind = SLOT_INSTALL_READ_LOW;
        end else if (start_lookup) begin
          next_kind = SLOT_LOOKUP_LOW;
        end else begin
          next_kind = SLOT_IDLE;
        end
      end
    endcase
  end

  assign miss_pop      = lookup_taken ? (4'd1 << access_part_q) : 4'd0;
  assign reserve_load  = (access_kind_q == SLOT_LOOKUP_LOW);
  assign reserve_valid = lookup_taken;
  assign reserve_id    = access_id_q;
  assign reserve_part  = access_part_q;
  assign reserve_tag   = access_miss_tag_q;
  assign reserve_line  = access_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_q <= '0;
    end else if (start_lookup) begin
      above_q <= ~((miss_pick << 1) - 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Compare of the captured tag word
  // --------------------------------------------------------------------------
  logic        match0;
  logic        match1;
  logic        hit;
  logic [63:0] hit_data;
  logic        victim;
  logic [63:0] install_word;

  assign match0   = compare_valid0_q && (tag_word_q[0 +: TAG_BITS] == compare_tag_q);
  assign match1   = compare_valid1_q && (tag_word_q[TAG_BITS +: TAG_BITS] == compare_tag_q);
  assign hit      = match0 || match1;
  assign hit_data = match0 ? way0_data_q : way1_data_q;

  // Victim: the way already holding the line, else an empty way, else LRU.
  always_comb begin
    if (match0) begin
      victim = 1'b0;
    end else if (match1) begin
      victim = 1'b1;
    end else if (!compare_valid0_q) begin
      victim = 1'b0;
    end else if (!compare_valid1_q) begin
      victim = 1'b1;
    end else begin
      victim = compare_lru_q;
    end
  end

  always_comb begin
    install_word = '0;
    if (victim) begin
      install_word[0 +: TAG_BITS]        = tag_word_q[0 +: TAG_BITS];
      install_word[TAG_BITS +: TAG_BITS] = compare_tag_q;
    end else begin
      install_word[0 +: TAG_BITS]        = compare_tag_q;
      install_word[TAG_BITS +: TAG_BITS] = tag_word_q[TAG_BITS +: TAG_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Access register, drives the macros
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      access_kind_q <= SLOT_IDLE;
    end else begin
      access_kind_q <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    case (next_kind)
      SLOT_LOOKUP_LOW: begin
        access_set_q      <= {pick_line[6:0], 1'b0};
        access_tag_q      <= pick_line[TABLE_LINE_BITS-1:7];
        access_part_q     <= pick_part;
        access_miss_tag_q <= pick_tag;
        access_id_q       <= free_id;
      end
      SLOT_INSTALL_READ_LOW: begin
        access_set_q <= {installer_line_q[6:0], 1'b0};
        access_tag_q <= installer_line_q[TABLE_LINE_BITS-1:7];
      end
      SLOT_INSTALL_WRITE_LOW: begin
        access_set_q <= {installer_line_q[6:0], 1'b0};
        write_word_q <= install_word;
        write_way_q  <= victim;
      end
      SLOT_LOOKUP_HIGH,
      SLOT_INSTALL_READ_HIGH: begin
        access_set_q[0] <= 1'b1;
      end
      SLOT_INSTALL_WRITE_HIGH: begin
        access_set_q[0] <= 1'b1;
        write_word_q    <= install_word;
        write_way_q     <= victim;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Macros: tags of both ways, one data macro per way
  // --------------------------------------------------------------------------
  logic        access_lookup;
  logic        access_read;
  logic        access_write;
  logic        tag_enable;
  logic [1:0]  data_enable;
  logic [63:0] install_half;
  logic [63:0] tag_read;
  logic [63:0] way0_read;
  logic [63:0] way1_read;

  assign access_lookup = (access_kind_q == SLOT_LOOKUP_LOW) || (access_kind_q == SLOT_LOOKUP_HIGH);
  assign access_read   = (access_kind_q == SLOT_INSTALL_READ_LOW) || (access_kind_q == SLOT_INSTALL_READ_HIGH);
  assign access_write  = ((access_kind_q == SLOT_INSTALL_WRITE_LOW) || (access_kind_q == SLOT_INSTALL_WRITE_HIGH))
                      && installer_live_q;
  assign tag_enable    = access_lookup || access_read || access_write;
  assign data_enable   = {access_lookup || (access_write && write_way_q),
                          access_lookup || (access_write && !write_way_q)};
  assign install_half  = (access_kind_q == SLOT_INSTALL_WRITE_HIGH) ? installer_data_q[127:64]
                                                           : installer_data_q[63:0];

  corvus_sram_256x64 u_tags (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (access_write),
    .address    (access_set_q),
    .write_data (write_word_q),
    .read_data  (tag_read)
  );

  corvus_sram_256x64 u_way0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (access_write),
    .address    (access_set_q),
    .write_data (install_half),
    .read_data  (way0_read)
  );

  corvus_sram_256x64 u_way1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (access_write),
    .address    (access_set_q),
    .write_data (install_half),
    .read_data  (way1_read)
  );

  // --------------------------------------------------------------------------
  // Read stage: macro outputs and valid bits
  // --------------------------------------------------------------------------
  // A cancelled lookup goes no further than its first macro read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_kind_q <= SLOT_IDLE;
    end else if (lookup_cancelled) begin
      read_kind_q <= SLOT_IDLE;
    end else begin
      read_kind_q <= access_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q      <= access_set_q;
    read_tag_q      <= access_tag_q;
    read_part_q     <= access_part_q;
    read_miss_tag_q <= access_miss_tag_q;
    read_id_q       <= access_id_q;
  end

  // The macro outputs are valid only in the cycle after a read, so they are
  // captured at once, behind a clock gate that opens only after a read.
  logic read_lookup;
  logic read_tags;
  logic tag_capture_clk;
  logic data_capture_clk;

  assign read_lookup = (read_kind_q == SLOT_LOOKUP_LOW) || (read_kind_q == SLOT_LOOKUP_HIGH);
  assign read_tags   = read_lookup || (read_kind_q == SLOT_INSTALL_READ_LOW) || (read_kind_q == SLOT_INSTALL_READ_HIGH);

  corvus_clock_gate u_tag_capture_gate (
    .clk         (clk),
    .enable      (read_tags),
    .test_enable (scan_en),
    .gated_clk   (tag_capture_clk)
  );

  corvus_clock_gate u_data_capture_gate (
    .clk         (clk),
    .enable      (read_lookup),
    .test_enable (scan_en),
    .gated_clk   (data_capture_clk)
  );

  always_ff @(posedge tag_capture_clk) begin
    tag_word_q <= tag_read[2*TAG_BITS-1:0];
  end

  always_ff @(posedge data_capture_clk) begin
    way0_data_q <= way0_read;
    way1_data_q <= way1_read;
  end

  // Set decode for the valid and LRU read
  logic [SETS-1:0] read_select;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      read_select[s] = (read_set_q == 8'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_kind_q <= SLOT_IDLE;
    end else begin
      compare_kind_q <= read_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_set_q      <= read_set_q;
    compare_tag_q      <= read_tag_q;
    compare_part_q     <= read_part_q;
    compare_miss_tag_q <= read_miss_tag_q;
    compare_id_q       <= read_id_q;
    compare_valid0_q   <= |(valid0_q & read_select);
    compare_valid1_q   <= |(valid1_q & read_select);
    compare_lru_q      <= |(lru_q & read_select);
  end

  // --------------------------------------------------------------------------
  // Lookup result
  // --------------------------------------------------------------------------
  logic compare_low;
  logic compare_high;
  logic lookup_fill;

  assign compare_low  = (compare_kind_q == SLOT_LOOKUP_LOW);
  assign compare_high = (compare_kind_q == SLOT_LOOKUP_HIGH);
  assign lookup_fill  = compare_high && low_hit_q && hit;

  logic low_clk;

  corvus_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (compare_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_hit_q  <= hit;
    low_data_q <= hit_data;
  end

  assign hit_release_valid  = lookup_fill;
  assign hit_release_id     = compare_id_q;
  assign read_request_valid = compare_high && !lookup_fill;
  assign read_request_id    = compare_id_q;

  // --------------------------------------------------------------------------
  // Installer
  // --------------------------------------------------------------------------
  // A response that is neither an error nor stale is copied from the fill
  // register and written into the cache. A clear, or a drop whose groups
  // include the line's two sets, stops it, and the same invalidation clears
  // any valid bit that its compare has set, so a valid bit never outlives
  // its write. Any other drop lets it finish: the read was not stale, so its
  // data is not older than that drop.
  logic handoff;
  logic handoff_covered;
  logic install_covered;
  logic installer_clk;

  assign handoff         = response_valid && !response_error && !response_stale;
  assign handoff_covered = invalidate_q && invalidate_mask_q[response_line[6:2]];
  assign install_covered = invalidate_q && invalidate_mask_q[installer_line_q[6:2]];

  always_ff @(posedge clk) begin
    if (reset) begin
      installer_busy_q    <= 1'b0;
      installer_started_q <= 1'b0;
      installer_live_q    <= 1'b0;
    end else begin
      if (handoff) begin
        installer_busy_q    <= 1'b1;
        installer_started_q <= 1'b0;
        installer_live_q    <= !handoff_covered;
      end else begin
        if (start_install) begin
          installer_started_q <= 1'b1;
        end
        if (access_kind_q == SLOT_INSTALL_WRITE_HIGH) begin
          installer_busy_q <= 1'b0;
        end
        if (install_covered) begin
          installer_live_q <= 1'b0;
        end
      end
    end
  end

  corvus_clock_gate u_installer_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (installer_clk)
  );

  always_ff @(posedge installer_clk) begin
    installer_line_q <= response_line;
    installer_data_q <= fill_data_q;
  end

  // A beat transferred in the next cycle passes the port register and loads
  // the fill register two edges later, which a hit fill would take only
  // from a lookup now in the access stage.
  assign beat_space = (access_kind_q != SLOT_LOOKUP_HIGH) && !installer_busy_q;

  // --------------------------------------------------------------------------
  // Drop and clear
  // --------------------------------------------------------------------------
  // Groups of eight sets. A range within one 32 MB block drops the groups it
  // spans; any wider range drops them all.
  logic              same_block;
  logic [4:0]        first_group;
  logic [4:0]        last_group;
  logic [GROUPS-1:0] drop_mask;

  assign same_block  = (drop_first[GRANULE_BITS-1:13] == drop_last[GRANULE_BITS-1:13]);
  assign first_group = drop_first[12:8];
  assign last_group  = drop_last[12:8];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      drop_mask[g] = !same_block || ((5'(g) >= first_group) && (5'(g) <= last_group));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= drop_valid || clear;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_mask_q <= ({GROUPS{clear}}) | ({GROUPS{drop_valid}} & drop_mask);
  end

  assign invalidate = invalidate_q;

  // --------------------------------------------------------------------------
  // Valid and LRU bits, written from the compare stage
  // --------------------------------------------------------------------------
  // An install marks its way valid when its tag read is compared, one cycle
  // before the macro write. No lookup reads the set in between, because the
  // install holds the macro slots until its last write.
  logic            compare_install;
  logic            update_lru;
  logic            lru_value;
  logic            set_way0;
  logic            set_way1;
  logic [SETS-1:0] compare_select;

  assign compare_install = ((compare_kind_q == SLOT_INSTALL_READ_LOW) || (compare_kind_q == SLOT_INSTALL_READ_HIGH))
                        && installer_live_q;
  assign update_lru      = compare_install || ((compare_low || compare_high) && hit);
  assign lru_value       = compare_install ? !victim : match0;
  assign set_way0        = compare_install && !victim;
  assign set_way1        = compare_install && victim;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      compare_select[s] = (compare_set_q == 8'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0_q <= '0;
      valid1_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (invalidate_q && invalidate_mask_q[s/8]) begin
          valid0_q[s] <= 1'b0;
          valid1_q[s] <= 1'b0;
        end else if (compare_select[s]) begin
          valid0_q[s] <= valid0_q[s] || set_way0;
          valid1_q[s] <= valid1_q[s] || set_way1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (compare_select[s] && update_lru) begin
        lru_q[s] <= lru_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill register, shared by the four partitions
  // --------------------------------------------------------------------------
  // A hit fill never meets a beat (see beat_space), so the data select
  // follows the compare stage's kind alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= '0;
    end else if (lookup_fill) begin
      fill_valid_q <= 4'd1 << compare_part_q;
    end else if (beat_valid) begin
      fill_valid_q <= 4'd1 << beat_part;
    end else begin
      fill_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_high) begin
      fill_tag_q   <= compare_miss_tag_q;
      fill_data_q  <= {hit_data, low_data_q};
      fill_error_q <= 1'b0;
    end else begin
      fill_tag_q   <= beat_tag;
      fill_data_q  <= beat_data;
      fill_error_q <= beat_error;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_tag   = fill_tag_q;
  assign fill_data  = fill_data_q;
  assign fill_error = fill_error_q;

endmodule
