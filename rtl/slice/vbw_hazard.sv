// ----------------------------------------------------------------------------
// vbw_hazard.sv : in-flight tile table and forward selects
// ----------------------------------------------------------------------------

module vbw_hazard (
  input  logic        clk,
  input  logic        rst_n,

  // Issue candidate
  input  logic [12:0] cand_addr,
  output logic        forward,
  output logic        bypass,

  // Table updates
  input  logic        issue,
  input  logic        cancel,
  input  logic [3:0]  cancel_stage
);

  localparam int ENTRIES = 4;

  // A tile leaves the table after stage 14, where its record write is issued.
  localparam logic [3:0] LAST_STAGE = 4'd14;

  // Tiles enter four cycles apart, so the tiles in flight then sit at stages
  // 4, 8 and 12. The tile at stage 12 writes its record before the new tile
  // reads it and needs no select.
  localparam logic [3:0] ONE_AHEAD   = 4'd4;
  localparam logic [3:0] TWO_AHEAD   = 4'd8;
  localparam logic [3:0] THREE_AHEAD = 4'd12;

  logic [ENTRIES-1:0] valid;
  logic [12:0]        addr  [ENTRIES];
  logic [3:0]         stage [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] one_ahead;
  logic [ENTRIES-1:0] two_ahead;
  logic [1:0]         free_index;
  logic               free_found;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Stages of live entries differ, so both select vectors are one-hot. The
  // entry one slot ahead is the youngest in flight and wins when it matches.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i]     = valid[i] && (addr[i] == cand_addr);
      one_ahead[i] = stage[i] == ONE_AHEAD;
      two_ahead[i] = stage[i] == TWO_AHEAD;
    end
  end

  assign forward = |(match & one_ahead);
  assign bypass  = !forward && (|(match & two_ahead));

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
      assert (!(forward && bypass));
      // The selects hold only on the slot grid
      for (int i = 0; i < ENTRIES; i++) begin
        if (issue && valid[i]) begin
          assert ((stage[i] == ONE_AHEAD) || (stage[i] == TWO_AHEAD) || (stage[i] == THREE_AHEAD));
        end
      end
    end
  end

endmodule
