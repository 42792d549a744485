// ----------------------------------------------------------------------------
// vbw_reset_sync.sv : reset pin synchronizer, active low
// ----------------------------------------------------------------------------

// The pin is sampled as data because no ASAP7 scan flop has an asynchronous
// reset, so the synchronized reset follows the pin two cycles later.
module vbw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  vbw_sync u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_sync_n)
  );

endmodule
