// ----------------------------------------------------------------------------
// vbw_cdc_status.sv : core status bits into clk_fabric
// ----------------------------------------------------------------------------

module vbw_cdc_status (
  input  logic clk_fabric,
  input  logic clear_busy,
  input  logic flush_busy,
  input  logic core_ready,
  output logic clear_busy_seen,
  output logic flush_busy_seen,
  output logic core_ready_seen
);

  vbw_sync u_clear_busy_sync (
    .clk      (clk_fabric),
    .async_in (clear_busy),
    .sync_out (clear_busy_seen)
  );

  vbw_sync u_flush_busy_sync (
    .clk      (clk_fabric),
    .async_in (flush_busy),
    .sync_out (flush_busy_seen)
  );

  vbw_sync u_core_ready_sync (
    .clk      (clk_fabric),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

endmodule
