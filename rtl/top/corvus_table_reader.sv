// ============================================================================
// corvus_table_reader.sv : AXI4 read master for granule table lines
// ============================================================================

module corvus_table_reader
  import corvus_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       configured,
  input  logic [51:4]                table_base,
  input  logic                       invalidate,

  // Read identifiers
  output logic                       id_available,
  output logic [3:0]                 free_id,
  input  logic                       reserve_load,
  input  logic                       reserve_valid,
  input  logic [3:0]                 reserve_id,
  input  logic [1:0]                 reserve_part,
  input  logic [MISS_TAG_BITS-1:0]   reserve_tag,
  input  logic [TABLE_LINE_BITS-1:0] reserve_line,
  input  logic                       hit_release_valid,
  input  logic [3:0]                 hit_release_id,
  input  logic                       read_request_valid,
  input  logic [3:0]                 read_request_id,
  output logic [15:0]                entry_live,
  output logic [15:0][TABLE_LINE_BITS-1:0] entry_line,

  // Read data into the fill register
  output logic                       beat_valid,
  output logic [1:0]                 beat_part,
  output logic [MISS_TAG_BITS-1:0]   beat_tag,
  output logic [127:0]               beat_data,
  output logic                       beat_error,
  input  logic                       beat_space,

  // Install request one cycle later
  output logic                       response_valid,
  output logic [TABLE_LINE_BITS-1:0] response_line,
  output logic                       response_error,
  output logic                       response_stale,

  // AXI4 read
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [3:0]                 axi_arid,
  output logic [51:0]                axi_araddr,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [3:0]                 axi_rid,
  input  logic [127:0]               axi_rdata,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast
);

  localparam int READS = 16;

  // --------------------------------------------------------------------------
  // Read table
  // --------------------------------------------------------------------------
  logic [READS-1:0]           busy_q;
  logic [READS-1:0]           request_q;
  logic [READS-1:0]           stale_q;
  logic [1:0]                 part_q [READS];
  logic [MISS_TAG_BITS-1:0]   tag_q  [READS];
  logic [TABLE_LINE_BITS-1:0] line_q [READS];
  logic [READS-1:0]           free_pick;
  logic [READS-1:0]           request_pick;
  logic [READS-1:0]           pick_q;
  logic                       pick_valid_q;
  logic [3:0]                 pick_id;
  logic                       issue_start;
  logic                       beat_take_q;
  logic [3:0]                 beat_id_q;

  assign free_pick    = ~busy_q & (busy_q + READS'(1));
  assign id_available = !(&busy_q);

  always_comb begin
    free_id = '0;
    pick_id = '0;
    for (int r = 0; r < READS; r++) begin
      if (free_pick[r]) begin
        free_id = free_id | 4'(r);
      end
      if (pick_q[r]) begin
        pick_id = pick_id | 4'(r);
      end
    end
  end

  assign request_pick = request_q & (~request_q + READS'(1));

  // A read whose lookup started before a drop or clear is stale: its data may
  // predate the drop, or its address the new table base.
  //
  // A lookup loads its entry's registers and clears its stale bit in its
  // first slot, whether or not its line check then cancels it
  // (reserve_load), since a free entry's registers and stale bit are read
  // by nothing. Only the busy bit waits for the line check (reserve_valid),
  // which keeps the compare off the clock gates' enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q    <= '0;
      request_q <= '0;
      stale_q   <= '0;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (reserve_valid && reserve_id == 4'(r)) begin
          busy_q[r] <= 1'b1;
        end else if ((hit_release_valid && hit_release_id == 4'(r))
                     || (beat_take_q && beat_id_q == 4'(r))) begin
          busy_q[r] <= 1'b0;
        end
        if (reserve_load && reserve_id == 4'(r)) begin
          stale_q[r] <= 1'b0;
        end else if (invalidate) begin
          stale_q[r] <= 1'b1;
        end
        if (read_request_valid && read_request_id == 4'(r)) begin
          request_q[r] <= 1'b1;
        end else if (issue_start && pick_q[r]) begin
          request_q[r] <= 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_entry
    logic entry_clk;

    corvus_clock_gate u_gate (
      .clk         (clk),
      .enable      (reserve_load && reserve_id == 4'(r)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]                 part_entry;
    logic [MISS_TAG_BITS-1:0]   tag_entry;
    logic [TABLE_LINE_BITS-1:0] line_entry;

    always_ff @(posedge entry_clk) begin
      part_entry <= reserve_part;
      tag_entry  <= reserve_tag;
      line_entry <= reserve_line;
    end

    assign part_q[r] = part_entry;
    assign tag_q[r]  = tag_entry;
    assign line_q[r] = line_entry;

    assign entry_line[r] = line_entry;
  end

  // An entry that is busy and not stale holds its line from its lookup to
  // its hit or beat, and the second-level cache takes no other miss of that
  // line meanwhile. A stale entry's data is never installed, so it holds
  // nothing.
  assign entry_live = busy_q & ~stale_q;

  // --------------------------------------------------------------------------
  // Line read port, shared by the address and the install request
  // --------------------------------------------------------------------------
  logic [READS-1:0]           line_select;
  logic [TABLE_LINE_BITS-1:0] line_read;

  always_comb begin
    line_read = '0;
    for (int r = 0; r < READS; r++) begin
      line_select[r] = beat_take_q ? (beat_id_q == 4'(r)) : pick_q[r];
      line_read      = line_read | ({TABLE_LINE_BITS{line_select[r]}} & line_q[r]);
    end
  end

  // --------------------------------------------------------------------------
  // Read address, one read at a time
  // --------------------------------------------------------------------------
  // The 48-bit sum of table base and line is split over two stages. Stage 0
  // takes the whole base, the low half into the sum and the high half into
  // a register, so that a read never mixes two bases.
  logic                       address_busy_q;
  logic [1:0]                 address_stage_q;
  logic [3:0]                 address_id_q;
  logic [TABLE_LINE_BITS-1:0] address_line_q;
  logic [24:0]                sum_low_q;
  logic [51:28]               base_high_q;
  logic                       arvalid_q;
  logic [3:0]                 arid_q;
  logic [51:0]                araddr_q;

  // The next read is picked a cycle ahead and held until the line port is
  // free of an install request.
  assign issue_start = pick_valid_q && !address_busy_q && !beat_take_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
    end else if (issue_start) begin
      pick_valid_q <= 1'b0;
    end else if (!pick_valid_q && (request_q != '0)) begin
      pick_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid_q) begin
      pick_q <= request_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_busy_q  <= 1'b0;
      address_stage_q <= '0;
      arvalid_q       <= 1'b0;
    end else begin
      if (issue_start) begin
        address_busy_q  <= 1'b1;
        address_stage_q <= 2'd0;
      end else if (address_busy_q && address_stage_q != 2'd2) begin
        address_stage_q <= address_stage_q + 1'b1;
      end else if (arvalid_q && axi_arready) begin
        address_busy_q <= 1'b0;
      end
      if (address_busy_q && address_stage_q == 2'd1) begin
        arvalid_q <= 1'b1;
      end else if (axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      address_id_q   <= pick_id;
      address_line_q <= line_read;
    end
    if (address_stage_q == 2'd0) begin
      sum_low_q   <= {1'b0, table_base[27:4]} + {1'b0, address_line_q[23:0]};
      base_high_q <= table_base[51:28];
    end
    if (address_stage_q == 2'd1) begin
      arid_q   <= address_id_q;
      araddr_q <= {base_high_q + {14'd0, address_line_q[33:24]} + {23'd0, sum_low_q[24]},
                   sum_low_q[23:0],
                   4'd0};
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_arid    = arid_q;
  assign axi_araddr  = araddr_q;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;

  // --------------------------------------------------------------------------
  // Read data port register
  // --------------------------------------------------------------------------
  // Every read data input is registered before use. rready is raised for
  // single cycles only, so the port register holds at most one beat, which
  // always moves on into the fill register in the next cycle. beat_space
  // says that the fill register is free at that edge and the installer at
  // the one after.
  logic         rready_q;
  logic         rready_last_q;
  logic         rvalid_q;
  logic [3:0]   rid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         beat_arrival;
  logic         port_clk;

  assign beat_arrival = rvalid_q && rready_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= configured && beat_space && !rready_q && !beat_arrival && !beat_take_q;
    end
  end

  // No reset: a beat that arrives in reset finds no busy read
  always_ff @(posedge clk) begin
    rvalid_q      <= axi_rvalid;
    rready_last_q <= rready_q;
  end

  corvus_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rid_q   <= axi_rid;
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    rlast_q <= axi_rlast;
  end

  assign axi_rready = rready_q;

  // --------------------------------------------------------------------------
  // Beat into the fill register
  // --------------------------------------------------------------------------
  logic beat_busy;
  logic beat_error_q;

  always_comb begin
    beat_busy = 1'b0;
    beat_part = '0;
    beat_tag  = '0;
    for (int r = 0; r < READS; r++) begin
      if (rid_q == 4'(r)) begin
        beat_busy = busy_q[r];
      end
      beat_part = beat_part | ({2{rid_q == 4'(r)}} & part_q[r]);
      beat_tag  = beat_tag | ({MISS_TAG_BITS{rid_q == 4'(r)}} & tag_q[r]);
    end
  end

  assign beat_valid = beat_arrival && beat_busy;
  assign beat_data  = rdata_q;
  assign beat_error = (rresp_q != 2'b00) || !rlast_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_take_q <= 1'b0;
    end else begin
      beat_take_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id_q    <= rid_q;
    beat_error_q <= beat_error;
  end

  always_comb begin
    response_stale = 1'b0;
    for (int r = 0; r < READS; r++) begin
      if (beat_id_q == 4'(r)) begin
        response_stale = stale_q[r];
      end
    end
  end

  assign response_valid = beat_take_q;
  assign response_line  = line_read;
  assign response_error = beat_error_q;

endmodule
