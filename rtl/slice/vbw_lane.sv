// ----------------------------------------------------------------------------
// vbw_lane.sv : one depth-test lane with its winner bank
// ----------------------------------------------------------------------------

module vbw_lane #(
  parameter int OFFSET = 0
) (
  input  logic              stage_clk,
  input  logic [3:0]        bank_clk,

  // Plane operands of the current batch
  input  logic signed [36:0] new_row,
  input  logic signed [31:0] new_sx,
  input  logic signed [33:0] new_sx3,
  input  logic signed [36:0] old0_row,
  input  logic signed [31:0] old0_sx,
  input  logic signed [33:0] old0_sx3,
  input  logic signed [36:0] old1_row,
  input  logic signed [31:0] old1_sx,
  input  logic signed [33:0] old1_sx3,

  // Pixel and tile controls
  input  logic              coverage,
  input  logic              select,
  input  logic [2:0]        func,
  input  logic              forward,
  input  logic              use_raw,
  input  logic [23:0]       raw_depth,

  // Compare stage controls
  input  logic [1:0]        bank_entry,

  // Winner bank
  output logic [23:0]       bank_depth [4],
  output logic [3:0]        bank_pass,
  output logic [3:0]        bank_select
);

  logic signed [36:0] new_offset;
  logic signed [36:0] old0_offset;
  logic signed [36:0] old1_offset;
  logic signed [36:0] old_row;
  logic signed [36:0] old_offset;
  logic signed [28:0] new_shifted;
  logic signed [28:0] old_shifted;
  logic [28:0]        stage_new;
  logic [28:0]        stage_old;
  logic [23:0]        new_depth;
  logic [23:0]        old_depth;
  logic               stage_coverage;
  logic               stage_select;
  logic [2:0]         stage_func;
  logic               stage_forward;

  logic [23:0]        stored;
  logic               less;
  logic               equal;
  logic               func_true;
  logic               pass;
  logic [23:0]        winner;

  // ==========================================================================
  // Plane evaluation
  // ==========================================================================

  function automatic logic signed [36:0] lane_offset(
    input logic signed [31:0] sx,
    input logic signed [33:0] sx3
  );
    logic signed [36:0] result;
    case (OFFSET)
      0:       result = 37'sd0;
      1:       result = 37'(sx);
      2:       result = 37'(sx) <<< 1;
      default: result = 37'(sx3);
    endcase
    return result;
  endfunction

  // Depth is the plane sum shifted right by 8 and clamped to 24 bits
  function automatic logic [23:0] clamp_depth(input logic [28:0] shifted);
    logic [23:0] result;
    if (shifted[28]) begin
      result = 24'd0;
    end else if (|shifted[27:24]) begin
      result = 24'hFF_FFFF;
    end else begin
      result = shifted[23:0];
    end
    return result;
  endfunction

  assign new_offset  = lane_offset(new_sx, new_sx3);
  assign old0_offset = lane_offset(old0_sx, old0_sx3);
  assign old1_offset = lane_offset(old1_sx, old1_sx3);

  assign old_row    = select ? old1_row : old0_row;
  assign old_offset = select ? old1_offset : old0_offset;

  assign new_shifted = 29'((new_row + new_offset) >>> 8);
  assign old_shifted = 29'((old_row + old_offset) >>> 8);

  // The sums are registered before the clamp to keep the adder alone in
  // this stage. A raw depth passes the clamp unchanged.
  always_ff @(posedge stage_clk) begin
    stage_new     <= new_shifted;
    stage_old     <= use_raw ? {5'd0, raw_depth} : old_shifted;
    stage_coverage   <= coverage;
    stage_select  <= select;
    stage_func    <= func;
    stage_forward <= forward;
  end

  // ==========================================================================
  // Compare and winner
  // ==========================================================================

  assign new_depth = clamp_depth(stage_new);
  assign old_depth = clamp_depth(stage_old);

  // A forwarded tile compares against the previous tile's winner, which is
  // still in the bank entry that this batch is about to overwrite.
  assign stored = stage_forward ? bank_depth[bank_entry] : old_depth;

  assign less  = new_depth < stored;
  assign equal = new_depth == stored;

  always_comb begin
    case (stage_func)
      3'd0:    func_true = 1'b0;
      3'd1:    func_true = less;
      3'd2:    func_true = equal;
      3'd3:    func_true = less | equal;
      3'd4:    func_true = !less && !equal;
      3'd5:    func_true = !equal;
      3'd6:    func_true = !less;
      default: func_true = 1'b1;
    endcase
  end

  assign pass   = stage_coverage & func_true;
  assign winner = pass ? new_depth : stored;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [23:0] depth_q;
    logic        pass_q;
    logic        select_q;

    always_ff @(posedge bank_clk[k]) begin
      depth_q  <= winner;
      pass_q   <= pass;
      select_q <= stage_select;
    end

    assign bank_depth[k]  = depth_q;
    assign bank_pass[k]   = pass_q;
    assign bank_select[k] = select_q;
  end

endmodule
