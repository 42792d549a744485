// ----------------------------------------------------------------------------
// vbw_depth_lanes.sv : lane groups, replicated operands and winner banks
// ----------------------------------------------------------------------------

module vbw_depth_lanes #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Operand load, one cycle before batch 0
  input  logic               load,
  input  logic [87:0]        new_plane,
  input  logic [87:0]        old0_plane,
  input  logic [87:0]        old1_plane,
  input  logic [63:0]        coverage,
  input  logic [63:0]        select,
  input  logic [2:0]         func,
  input  logic               forward,

  // Batch controls
  input  logic               batch_valid,
  input  logic [1:0]         batch,
  input  logic [1:0]         entry,
  input  logic               step,
  input  logic               use_raw,
  input  logic               bank_hold,
  input  logic [23:0]        raw_depth [8],

  // Winner banks
  output logic [63:0]        pass,
  output logic [63:0]        pixel_select,
  input  logic [1:0]         result_entry,
  output logic [23:0]        result_depth [LANES],
  output logic [LANES-1:0]   result_pass
);

  localparam int GROUPS = LANES / 4;
  localparam int BATCHES = 64 / LANES;

  // Operand set of one plane in one group
  typedef struct packed {
    logic signed [31:0] sx;
    logic signed [33:0] sx3;
    logic signed [31:0] sy;
  } slopes_t;

  logic signed [36:0] new_init  [GROUPS];
  logic signed [36:0] old0_init [GROUPS];
  logic signed [36:0] old1_init [GROUPS];
  slopes_t            new_slopes;
  slopes_t            old0_slopes;
  slopes_t            old1_slopes;

  logic               compare_valid;
  logic [1:0]         compare_entry;

  // ==========================================================================
  // Operand precompute
  // ==========================================================================

  function automatic slopes_t plane_slopes(input logic [63:0] slopes);
    slopes_t result;
    result.sx  = slopes[31:0];
    result.sy  = slopes[63:32];
    result.sx3 = 34'(result.sx) + (34'(result.sx) <<< 1);
    return result;
  endfunction

  // Row base of a group: z0 * 256, plus dz/dy for the odd row, plus 4 dz/dx
  // for the right half of the row.
  function automatic logic signed [36:0] row_init(
    input logic [87:0] plane,
    input int          group
  );
    logic signed [36:0] result;
    result = 37'({5'd0, plane[23:0], 8'd0});
    if ((group % 4) >= 2) begin
      result = result + 37'(signed'(plane[87:56]));
    end
    if ((group % 2) == 1) begin
      result = result + (37'(signed'(plane[55:24])) <<< 2);
    end
    return result;
  endfunction

  assign new_slopes  = plane_slopes(new_plane[87:24]);
  assign old0_slopes = plane_slopes(old0_plane[87:24]);
  assign old1_slopes = plane_slopes(old1_plane[87:24]);

  for (genvar g = 0; g < GROUPS; g++) begin : g_init
    assign new_init[g]  = row_init(new_plane, g);
    assign old0_init[g] = row_init(old0_plane, g);
    assign old1_init[g] = row_init(old1_plane, g);
  end

  // ==========================================================================
  // Compare stage timing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_entry <= 2'd0;
    end else begin
      compare_valid <= batch_valid && !bank_hold;
      compare_entry <= entry;
    end
  end

  // ==========================================================================
  // Lane groups
  // ==========================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic               load_clk;
    logic               row_clk;
    logic               stage_clk;
    logic [3:0]         bank_clk;

    slopes_t            new_copy;
    slopes_t            old0_copy;
    slopes_t            old1_copy;
    logic signed [36:0] new_row;
    logic signed [36:0] old0_row;
    logic signed [36:0] old1_row;
    logic [15:0]        coverage_copy;
    logic [15:0]        select_copy;
    logic [2:0]         func_copy;
    logic               forward_copy;

    // Group clock gates
    vbw_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    vbw_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (load | step),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    vbw_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (batch_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_bank_gate
      vbw_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (compare_valid && (compare_entry == 2'(k)) && !bank_hold),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[k])
      );
    end

    // Replicated operands
    always_ff @(posedge load_clk) begin
      new_copy     <= new_slopes;
      old0_copy    <= old0_slopes;
      old1_copy    <= old1_slopes;
      func_copy    <= func;
      forward_copy <= forward;
      for (int k = 0; k < BATCHES; k++) begin
        for (int j = 0; j < 4; j++) begin
          coverage_copy[4*k+j]  <= coverage[LANES*k+4*g+j];
          select_copy[4*k+j] <= select[LANES*k+4*g+j];
        end
      end
    end

    // Row bases, advanced by two rows after each batch
    always_ff @(posedge row_clk) begin
      if (load) begin
        new_row  <= new_init[g];
        old0_row <= old0_init[g];
        old1_row <= old1_init[g];
      end else begin
        new_row  <= new_row + (37'(new_copy.sy) <<< 1);
        old0_row <= old0_row + (37'(old0_copy.sy) <<< 1);
        old1_row <= old1_row + (37'(old1_copy.sy) <<< 1);
      end
    end

    // Lanes
    for (genvar j = 0; j < 4; j++) begin : g_lane
      localparam int LANE = 4 * g + j;

      logic [23:0] bank_depth [4];
      logic [3:0]  bank_pass;
      logic [3:0]  bank_select;

      vbw_lane #(
        .OFFSET (j)
      ) u_lane (
        .stage_clk   (stage_clk),
        .bank_clk    (bank_clk),
        .new_row     (new_row),
        .new_sx      (new_copy.sx),
        .new_sx3     (new_copy.sx3),
        .old0_row    (old0_row),
        .old0_sx     (old0_copy.sx),
        .old0_sx3    (old0_copy.sx3),
        .old1_row    (old1_row),
        .old1_sx     (old1_copy.sx),
        .old1_sx3    (old1_copy.sx3),
        .coverage       (coverage_copy[4*batch+j]),
        .select      (select_copy[4*batch+j]),
        .func        (func_copy),
        .forward     (forward_copy),
        .use_raw     (use_raw),
        .raw_depth   (raw_depth[LANE%8]),
        .bank_entry  (compare_entry),
        .bank_depth  (bank_depth),
        .bank_pass   (bank_pass),
        .bank_select (bank_select)
      );

      for (genvar k = 0; k < BATCHES; k++) begin : g_pixel
        assign pass[LANES*k+LANE]         = bank_pass[k];
        assign pixel_select[LANES*k+LANE] = bank_select[k];
      end

      assign result_depth[LANE] = bank_depth[result_entry];
      assign result_pass[LANE]  = bank_pass[result_entry];
    end
  end

endmodule
