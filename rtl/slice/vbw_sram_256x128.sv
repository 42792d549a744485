// ----------------------------------------------------------------------------
// vbw_sram_256x128.sv : record SRAM wrapper, registered read data
// ----------------------------------------------------------------------------

module vbw_sram_256x128 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          read_en,
  input  logic          write_en,
  input  logic          write_through,
  input  logic [7:0]    addr,
  input  logic [127:0]  write_data,
  output logic [127:0]  read_data
);

  logic         read_pending;
  logic         capture_clk;
  logic [127:0] macro_data;

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data capture
  // The macro output is valid only in the cycle after a read, so the capture
  // register is clocked only then and holds the word afterwards. When
  // write_through is set in that cycle, the address just read is being
  // written, so the register takes the written word instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
    end
  end

  vbw_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= write_through ? write_data : macro_data;
  end

  // Single port rule
  // The state is arbitrary until a reset has acted. At the top the reset
  // reaches this module through four registers, which hold random values
  // after power-up and can pulse it low for up to three cycles, so the checks
  // start only after four reset cycles in a row. The counter and the flag
  // are read by the checks alone.
  int unsigned reset_cycles;
  bit          reset_seen;

  initial begin
    reset_cycles = 0;
    reset_seen   = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
    if (rst_n && reset_seen) begin
      assert (!(read_en && write_en));
      assert (!write_through || (read_pending && write_en));
    end
  end

endmodule
