// ----------------------------------------------------------------------------
// vbw_cdc_command.sv : four-phase command handshake
// ----------------------------------------------------------------------------

module vbw_cdc_command (
  // Fabric side
  input  logic clk_fabric,
  input  logic fabric_rst_n,
  input  logic start,
  input  logic start_flush,
  input  logic withdraw,
  output logic idle,
  output logic answer,
  output logic accepted,

  // Core side, reset by the fabric reset synchronized to clk_core
  input  logic clk_core,
  input  logic fabric_rst_core_n,
  output logic request,
  output logic request_flush,
  input  logic accept,
  input  logic refuse
);

  localparam logic [1:0] QUIET_CYCLES = 2'd3;

  logic       request_clear_fabric;
  logic       request_flush_fabric;
  logic       waiting;
  logic       accept_seen;
  logic       refuse_seen;
  logic [1:0] quiet_count;
  logic       request_clear_seen;
  logic       request_flush_seen;
  logic       request_seen;
  logic       request_armed;
  logic       accept_core;
  logic       refuse_core;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // Clear and flush travel on separate one-hot request lines, so no
  // multi-bit value crosses with the request.
  assign waiting  = request_clear_fabric | request_flush_fabric;
  assign answer   = waiting & !withdraw & (accept_seen | refuse_seen);
  assign accepted = accept_seen;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      request_clear_fabric <= 1'b0;
      request_flush_fabric <= 1'b0;
    end else if (start) begin
      request_clear_fabric <= !start_flush;
      request_flush_fabric <= start_flush;
    end else if (answer | withdraw) begin
      request_clear_fabric <= 1'b0;
      request_flush_fabric <= 1'b0;
    end
  end

  // A withdrawn request may still draw a late answer, so the channel counts
  // as idle only after three quiet cycles with both answers low.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      quiet_count <= 2'd0;
    end else if (waiting | accept_seen | refuse_seen) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign idle = quiet_count == QUIET_CYCLES;

  vbw_sync u_accept_sync (
    .clk      (clk_fabric),
    .async_in (accept_core),
    .sync_out (accept_seen)
  );

  vbw_sync u_refuse_sync (
    .clk      (clk_fabric),
    .async_in (refuse_core),
    .sync_out (refuse_seen)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  vbw_sync u_request_clear_sync (
    .clk      (clk_core),
    .async_in (request_clear_fabric),
    .sync_out (request_clear_seen)
  );

  vbw_sync u_request_flush_sync (
    .clk      (clk_core),
    .async_in (request_flush_fabric),
    .sync_out (request_flush_seen)
  );

  assign request_seen  = request_clear_seen | request_flush_seen;
  assign request       = request_seen & request_armed & !accept_core & !refuse_core;
  assign request_flush = request_flush_seen;

  // A request still seen when this side leaves the fabric reset was raised
  // before it, and its answer has been cleared. It is ignored until it falls,
  // so it is never taken as a new command.
  always_ff @(posedge clk_core) begin
    if (!fabric_rst_core_n) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  // Answer held until the request falls
  always_ff @(posedge clk_core) begin
    if (!fabric_rst_core_n) begin
      accept_core <= 1'b0;
      refuse_core <= 1'b0;
    end else begin
      accept_core <= request_seen & (accept_core | accept);
      refuse_core <= request_seen & (refuse_core | refuse);
    end
  end

endmodule
