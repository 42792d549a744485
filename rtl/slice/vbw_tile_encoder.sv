// ----------------------------------------------------------------------------
// vbw_tile_encoder.sv : format choice and record assembly
// ----------------------------------------------------------------------------

module vbw_tile_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stored record and tile, loaded ahead of the decision
  input  logic         base_load,
  input  logic [127:0] record_a,
  input  logic [127:0] record_b,
  input  logic [119:0] tile_word,

  // Pipeline decision
  input  logic         decide,
  input  logic         forward,
  input  logic [63:0]  pass,
  input  logic [63:0]  pixel_select,

  // Raw sequence result
  input  logic         raw_finish,
  input  logic         raw_any_pass,
  input  logic         raw_all_pass,
  input  logic [4:0]   raw_slot,
  input  logic         raw_dirty,

  // Write register
  output logic [127:0] write_a,
  output logic [127:0] write_b,
  output logic [63:0]  write_mask,
  output logic         write_needed,
  output logic         turn_raw,
  output logic         raw_now,
  output logic [31:0]  tile_id
);

  localparam logic [1:0] FORMAT_ONE = 2'd0;
  localparam logic [1:0] FORMAT_TWO = 2'd1;
  localparam logic [1:0] FORMAT_RAW = 2'd2;

  logic         base_clk;
  logic         write_clk;

  logic [127:0] base_a;
  logic [127:0] base_b;
  logic [119:0] tile_copy;

  logic [127:0] from_a;
  logic [127:0] from_b;
  logic         from_two;
  logic [63:0]  source1;
  logic         any_new;
  logic         any_old0;
  logic         any_old1;

  logic [127:0] next_a;
  logic [127:0] next_b;
  logic [63:0]  next_mask;
  logic         next_needed;
  logic         next_raw;

  // ==========================================================================
  // Base and tile registers
  // ==========================================================================

  vbw_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (base_load),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_a    <= record_a;
    base_b    <= record_b;
    tile_copy <= tile_word;
  end

  assign tile_id = tile_copy[119:88];

  // ==========================================================================
  // Source set
  // ==========================================================================

  // A forwarded tile starts from the previous tile's result, which is still
  // in the write register.
  assign from_a   = forward ? write_a : base_a;
  assign from_b   = forward ? write_b : base_b;
  assign from_two = from_a[121:120] == FORMAT_TWO;

  assign source1 = from_two ? (forward ? write_mask : pixel_select) : 64'd0;

  assign any_new  = |pass;
  assign any_old0 = |(~pass & ~source1);
  assign any_old1 = |(~pass & source1);

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  always_comb begin
    next_a      = from_a;
    next_b      = from_b;
    next_mask   = source1;
    next_needed = 1'b0;
    next_raw    = 1'b0;

    if (raw_finish) begin
      next_b      = 128'd0;
      next_mask   = 64'd0;
      next_needed = raw_any_pass;
      if (raw_all_pass) begin
        next_a = {5'd0, 1'b1, FORMAT_ONE, tile_copy};
      end else begin
        next_a = {raw_slot, raw_dirty | raw_any_pass, FORMAT_RAW, 120'd0};
      end
    end else if (!any_new) begin
      next_needed = 1'b0;
    end else if (any_old0 && any_old1) begin
      next_raw = 1'b1;
    end else if (!any_old0 && !any_old1) begin
      next_a      = {5'd0, 1'b1, FORMAT_ONE, tile_copy};
      next_b      = 128'd0;
      next_mask   = 64'd0;
      next_needed = 1'b1;
    end else begin
      next_a      = {5'd0, 1'b1, FORMAT_TWO, (any_old0 ? from_a[119:0] : from_b[119:0])};
      next_b      = {8'd0, tile_copy};
      next_mask   = pass;
      next_needed = 1'b1;
    end
  end

  // A tile turning raw keeps its base planes, IDs and per-pixel source in
  // the write register, where the row write-back takes its kept IDs from.
  assign raw_now = decide && next_raw;

  vbw_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (decide | raw_finish),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_a    <= next_a;
    write_b    <= next_b;
    write_mask <= next_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_needed <= 1'b0;
      turn_raw     <= 1'b0;
    end else if (decide || raw_finish) begin
      write_needed <= next_needed;
      turn_raw     <= next_raw;
    end
  end

endmodule
