// ----------------------------------------------------------------------------
// vbw_latency_observer.sv : slice tile to record write latency
// ----------------------------------------------------------------------------

module vbw_latency_observer #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         measuring,

  // Slice tile port
  input  logic         tile_valid,
  input  logic [200:0] tile_data,

  // Record macro pins
  input  logic         record_a_ce,
  input  logic         record_a_we,
  input  logic [7:0]   record_a_addr,
  input  logic [127:0] record_a_data,
  input  logic         record_b_ce,
  input  logic         record_b_we,

  // Results
  output int           paired,
  output int           worst,
  output int           errors,
  output int           waiting
);

  localparam logic [1:0] FORMAT_RAW = 2'd2;

  longint   cycle;
  longint   accept_cycle;
  logic [5:0] accept_set;
  bit       record_a_write;
  bit       record_b_write;
  int       latency;

  initial begin
    cycle   = 0;
    paired  = 0;
    worst   = 0;
    errors  = 0;
    waiting = 0;
  end

  function automatic void fault(string text);
    errors = errors + 1;
    $display("latency: FAIL slice %0d cycle %0d: %s", SLICE, cycle, text);
  endfunction

  // Both sides are taken at the same edge: the tile as the slice-edge
  // register samples it, and the write as the macro samples its pins.
  always @(posedge clk) begin
    cycle = cycle + 1;
    record_a_write = (record_a_ce === 1'b1) && (record_a_we === 1'b1);
    record_b_write = (record_b_ce === 1'b1) && (record_b_we === 1'b1);

    if (measuring) begin
      // Record write
      if (record_a_write != record_b_write)
        fault($sformatf("record A write %0d and record B write %0d in one cycle", record_a_write, record_b_write));
      if (record_a_write || record_b_write) begin
        if (waiting == 0)
          fault($sformatf("record write at line %0d with no tile waiting", record_a_addr));
        else if (record_a_addr[7:2] != accept_set)
          fault($sformatf("record write at line %0d, set %0d, while the tile waiting is in set %0d",
                          record_a_addr, record_a_addr[7:2], accept_set));
        else if (record_a_data[121:120] == FORMAT_RAW)
          fault($sformatf("record write at line %0d is raw, not a compressed tile", record_a_addr));
        else begin
          latency = int'(cycle - accept_cycle);
          paired  = paired + 1;
          if (latency > worst)
            worst = latency;
          waiting = 0;
        end
      end

      // Tile acceptance
      if (tile_valid === 1'b1) begin
        if (waiting != 0)
          fault($sformatf("tile accepted while the tile of cycle %0d still waits for its record write", accept_cycle));
        if (tile_data[200])
          fault("flush marker in the measured workload");
        accept_cycle = cycle;
        accept_set   = {tile_data[195:193], tile_data[189:187]};
        waiting      = 1;
      end
    end
  end

endmodule
