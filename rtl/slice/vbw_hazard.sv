// ----------------------------------------------------------------------------
// vbw_hazard.sv : in-flight tile table, forward and stall
// ----------------------------------------------------------------------------

module vbw_hazard (
  input  logic        clk,
  input  logic        rst_n,

  // Issue candidate
  input  logic [12:0] cand_addr,
  output logic        forward,
  output logic        stall,

  // Table updates
  input  logic        issue,
  input  logic        cancel,
  input  logic [3:0]  cancel_stage
);

  localparam int ENTRIES = 4;

  // A tile leaves the table after stage 14, where its record write is issued.
  localparam logic [3:0] LAST_STAGE = 4'd14;

  // An older tile up to stage 9 writes its record at or after the new
  // tile's record read, so a match with it must wait.
  localparam logic [3:0] WINDOW = 4'd9;

  logic [ENTRIES-1:0] valid;
  logic [12:0]        addr  [ENTRIES];
  logic [3:0]         stage [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] youngest;
  logic [ENTRIES-1:0] window;
  logic [1:0]         free_index;
  logic               free_found;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The youngest tile has the lowest stage, since stages of live entries
  // differ.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i]    = valid[i] && (addr[i] == cand_addr);
      window[i]   = stage[i] <= WINDOW;
      youngest[i] = valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if ((j != i) && valid[j] && (stage[j] < stage[i])) begin
          youngest[i] = 1'b0;
        end
      end
    end
  end

  assign forward = |(match & youngest);
  assign stall   = !forward && (|(match & window));

  // ==========================================================================
  // Table
  // ==========================================================================

  always_comb begin
    free_index = 2'd0;
    free_found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = 2'(i);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i]) begin
          if ((stage[i] == LAST_STAGE) || (cancel && (stage[i] <= cancel_stage))) begin
            valid[i] <= 1'b0;
          end
        end
      end
      if (issue) begin
        valid[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue && (free_index == 2'(i))) begin
        addr[i]  <= cand_addr;
        stage[i] <= 4'd1;
      end else if (valid[i] && (stage[i] != 4'd15)) begin
        stage[i] <= stage[i] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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
      assert (!(issue && !free_found));
      assert (!(issue && cancel));
      assert (!(forward && stall));
    end
  end

endmodule
