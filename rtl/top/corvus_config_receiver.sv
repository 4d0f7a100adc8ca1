// ============================================================================
// corvus_config_receiver.sv : configuration capture in the core clock
// ============================================================================

module corvus_config_receiver
  import corvus_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ring_reset_n,

  // Handshake from the ring clock
  input  logic        config_request,
  input  logic [48:0] config_data,
  output logic        config_acknowledge,

  // Configuration
  output logic        configured,
  output logic        configured_next,
  output logic        enable,
  output logic [51:4] table_base,
  output logic        clear
);

  // --------------------------------------------------------------------------
  // Request synchroniser and acknowledge
  // --------------------------------------------------------------------------
  // The acknowledge has no reset: it follows the request through a core
  // reset, so a handshake in flight completes. It rises only with a capture,
  // which waits for the reset to end.
  //
  // A capture also waits for ring_rst_n to read high through a synchroniser
  // in this clock. That does not show the ring node to be out of reset: the
  // node's reset synchroniser has no reset, so at power-up it shows its
  // power-up value until ring_clk has made two edges with ring_rst_n low,
  // and until then the node's request and data are undefined. The power-up
  // order of the two resets keeps a capture out of that window.
  logic request_sync;
  logic ring_running;
  logic acknowledge_q;
  logic capture;

  corvus_sync u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_sync)
  );

  corvus_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_reset_n),
    .sync_out (ring_running)
  );

  assign capture = request_sync && ring_running && !acknowledge_q && !reset;

  always_ff @(posedge clk) begin
    if (acknowledge_q) begin
      acknowledge_q <= request_sync;
    end else begin
      acknowledge_q <= capture;
    end
  end

  assign config_acknowledge = acknowledge_q;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic        configured_q;
  logic        enable_q;
  logic [51:4] base_q;
  logic        clear_q;
  logic        changed;

  // The first delivery after a core reset always counts as a change.
  assign changed = !configured_q || (config_data[48] != enable_q) || (config_data[47:0] != base_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      configured_q <= 1'b0;
      enable_q     <= 1'b0;
      clear_q      <= 1'b0;
    end else begin
      clear_q <= capture && changed;
      if (capture) begin
        configured_q <= 1'b1;
        enable_q     <= config_data[48];
      end
    end
  end

  // The base has no reset: nothing reads it before the first capture after
  // a core reset.
  logic base_clk;

  corvus_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= config_data[47:0];
  end

  assign configured      = configured_q;
  assign configured_next = !reset && (configured_q || capture);
  assign enable          = enable_q;
  assign table_base      = base_q;
  assign clear           = clear_q;

endmodule
