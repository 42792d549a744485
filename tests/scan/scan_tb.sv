// ----------------------------------------------------------------------------
// scan_tb.sv : shift-mode testbench for a scan netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [63:0]       pattern = 64'h9e37_79b9_7f4a_7c15;
  integer            trace;

  // Both clocks at 10 ns, rising together
  always #5 clock = ~clock;

  // Device in shift
`ifdef SCAN_TOP
  vbw_top dut (
    .clk_core     (clock),
    .clk_fabric   (clock),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  vbw_slice dut (
    .clk      (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Pattern and trace
  // Each chain gets its own bit of a xorshift sequence. The clock rises at
  // 5 ns and every 10 ns after, the pattern changes 2.5 ns after a rising
  // edge and the outputs are sampled 2.5 ns before the next one.
  initial begin
    trace = $fopen(`SCAN_TRACE, "w");
    if (trace == 0) begin
      $display("scan_tb: cannot open the trace file");
      $finish;
    end
    #7.5;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      scan_in = pattern[Chains-1:0];
      #5;
      $fwrite(trace, "%h %h\n", scan_in, scan_out);
      #5;
    end
    $fclose(trace);
    $display("scan_tb: end of shift, %0d cycles", Cycles);
    $finish;
  end

endmodule
