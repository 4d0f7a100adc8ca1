// ============================================================================
// corvus_axi_memory.sv : AXI4 read memory holding the granule table
// ============================================================================

`timescale 1ns/1ps

module corvus_axi_memory
  import corvus_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [51:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  int           arready_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  logic         reorder,
  input  logic         hold_all,
  input  logic         hold_line_enable,
  input  logic         hold_line_new,
  input  logic [51:0]  hold_line,
  input  logic [63:0]  seed
);

  typedef struct {
    logic [3:0]   id;
    logic [51:0]  address;
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
    longint       due;
    bit           held;
  } read_t;

  read_t       reads [$];
  longint      cycle            = 0;
  longint      read_count       = 0;
  int          most_outstanding = 0;
  bit          presenting       = 0;
  logic [3:0]  presented_id;
  bit          ar_waiting       = 0;
  logic [3:0]  ar_waiting_id;
  logic [51:0] ar_waiting_address;
  logic [63:0] random_state;
  bit          seeded           = 0;
  int          reads_of_line [logic [51:0]];
  bit          fail_next [logic [51:0]];
  int          failed_reads_of_line [logic [51:0]];

  initial begin
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
  end

  function automatic int random_below(int limit);
    random_state = corvus_reference::mix64(random_state);
    return int'(random_state[31:0] % 32'(limit));
  endfunction

  function automatic bit id_in_use(logic [3:0] id);
    foreach (reads[index]) begin
      if (reads[index].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int outstanding();
    return reads.size();
  endfunction

  // The next read of this address returns SLVERR, and later reads OKAY
  function automatic void fail_next_read(logic [51:0] address);
    fail_next[address] = 1;
  endfunction

  // Read address channel
  task automatic take_address();
    read_t read;
    if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_arburst != 2'd1 || axi_araddr[3:0] != 4'd0) begin
      corvus_reference::fail($sformatf("AXI read %h with ARLEN %0d ARSIZE %0d ARBURST %0d is not one 16-byte beat",
                                       axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    if (id_in_use(axi_arid) || (presenting && presented_id == axi_arid)) begin
      corvus_reference::fail($sformatf("AXI ARID %0d reused while outstanding (address %h)", axi_arid, axi_araddr));
    end
    read.id      = axi_arid;
    read.address = axi_araddr;
    read.data    = corvus_reference::table_read(axi_araddr);
    read.resp    = 2'b00;
    read.last    = 1'b1;
    if (corvus_reference::error_lines.exists(axi_araddr)) begin
      if (corvus_reference::error_lines[axi_araddr] == corvus_reference::READ_SLAVE_ERROR) begin
        read.resp = 2'b10;
      end else begin
        read.last = 1'b0;
      end
    end
    if (fail_next.exists(axi_araddr)) begin
      fail_next.delete(axi_araddr);
      read.resp = 2'b10;
      if (failed_reads_of_line.exists(axi_araddr)) begin
        failed_reads_of_line[axi_araddr]++;
      end else begin
        failed_reads_of_line[axi_araddr] = 1;
      end
    end
    read.due  = cycle + latency_min + random_below(latency_max - latency_min + 1);
    read.held = hold_line_enable && hold_line_new && axi_araddr == hold_line;
    reads.push_back(read);
    read_count++;
    if (reads_of_line.exists(axi_araddr)) begin
      reads_of_line[axi_araddr]++;
    end else begin
      reads_of_line[axi_araddr] = 1;
    end
    if (reads.size() > most_outstanding) begin
      most_outstanding = reads.size();
    end
  endtask

  // Read data channel: one ready read, oldest first unless reordered. A
  // read of the held line waits while the hold lasts.
  task automatic choose_response();
    int chosen;
    int ready [$];
    foreach (reads[index]) begin
      if (reads[index].due <= cycle && !hold_all && !(hold_line_enable && reads[index].held)) begin
        ready.push_back(index);
      end
    end
    if (ready.size() == 0) begin
      return;
    end
    chosen       = reorder ? ready[random_below(ready.size())] : ready[0];
    presenting   = 1;
    presented_id = reads[chosen].id;
    axi_rvalid <= 1'b1;
    axi_rid    <= reads[chosen].id;
    axi_rdata  <= reads[chosen].data;
    axi_rresp  <= reads[chosen].resp;
    axi_rlast  <= reads[chosen].last;
    reads.delete(chosen);
  endtask

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed;
      seeded       = 1;
    end
    if (!rst_n) begin
      reads.delete();
      presenting = 0;
      ar_waiting = 0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      // Address held stable until accepted
      if (ar_waiting && (!axi_arvalid || axi_arid != ar_waiting_id || axi_araddr != ar_waiting_address)) begin
        corvus_reference::fail($sformatf("AXI read address %h (ARID %0d) withdrawn or changed before ARREADY",
                                         ar_waiting_address, ar_waiting_id));
      end
      ar_waiting         = axi_arvalid && !axi_arready;
      ar_waiting_id      = axi_arid;
      ar_waiting_address = axi_araddr;
      if (axi_arvalid && axi_arready) begin
        take_address();
      end
      if (presenting && axi_rready) begin
        presenting = 0;
        axi_rvalid <= 1'b0;
      end
      if (!presenting) begin
        choose_response();
      end
      axi_arready <= random_below(100) < arready_percent;
    end
    cycle++;
  end

endmodule
