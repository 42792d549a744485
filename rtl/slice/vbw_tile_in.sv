// ----------------------------------------------------------------------------
// vbw_tile_in.sv : input tile FIFO with issue and retire pointers
// ----------------------------------------------------------------------------

module vbw_tile_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slice-edge register
  input  logic         in_valid,
  input  logic [200:0] in_data,

  // Issue candidate
  output logic         cand_valid,
  output logic         cand_bypass,
  output logic [2:0]   cand_index,
  output logic [12:0]  cand_addr,
  output logic         cand_flush,

  // Pointer controls
  input  logic         issue,
  input  logic         rewind,
  input  logic [2:0]   rewind_index,
  input  logic         retire,
  output logic         tile_credit,

  // Entry read port
  input  logic [2:0]   read_index,
  output logic [63:0]  read_cover,
  output logic [119:0] read_tile,
  output logic [2:0]   read_func,
  output logic [12:0]  read_addr,
  output logic         read_full,

  // Latency check
  input  logic [2:0]   age_index,
  output logic [4:0]   age,
  output logic         contended
);

  logic [201:0] entry [8];
  logic [3:0]   tail;
  logic [3:0]   issue_ptr;
  logic [3:0]   retire_ptr;
  logic         in_full;
  logic         unissued;
  logic [12:0]  head_addr;
  logic         head_flush;
  logic [2:0]   rewind_offset;

  logic [4:0]   entry_age [8];
  logic [7:0]   entry_contended;

  // ==========================================================================
  // Storage
  // ==========================================================================

  assign in_full = (&in_data[63:0]) && (in_data[186:184] == 3'd7);

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [201:0] word;

    vbw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid && (tail[2:0] == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_full, in_data};
    end

    assign entry[e] = word;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign rewind_offset = rewind_index - retire_ptr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= 4'd0;
      issue_ptr   <= 4'd0;
      retire_ptr  <= 4'd0;
      tile_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        tail <= tail + 4'd1;
      end
      if (rewind) begin
        issue_ptr <= retire_ptr + {1'b0, rewind_offset};
      end else if (issue) begin
        issue_ptr <= issue_ptr + 4'd1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 4'd1;
      end
      tile_credit <= retire;
    end
  end

  // ==========================================================================
  // Issue candidate
  // ==========================================================================

  assign unissued = issue_ptr != tail;
  assign head_addr  = entry[issue_ptr[2:0]][199:187];
  assign head_flush = entry[issue_ptr[2:0]][200];

  assign cand_valid  = unissued || in_valid;
  assign cand_bypass = !unissued;
  assign cand_index  = issue_ptr[2:0];
  assign cand_addr   = unissued ? head_addr : in_data[199:187];
  assign cand_flush  = unissued ? head_flush : in_data[200];

  // ==========================================================================
  // Read port
  // ==========================================================================

  assign read_cover = entry[read_index][63:0];
  assign read_tile  = entry[read_index][183:64];
  assign read_func  = entry[read_index][186:184];
  assign read_addr  = entry[read_index][199:187];
  assign read_full  = entry[read_index][201];

  // ==========================================================================
  // Latency check
  // ==========================================================================

  // Acceptance age of every entry and whether it ever waited, for the
  // uncontended latency assertion only.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (in_valid && (tail[2:0] == 3'(e))) begin
        entry_age[e]       <= 5'd1;
        entry_contended[e] <= !(issue && !unissued);
      end else begin
        if (entry_age[e] != 5'd31) begin
          entry_age[e] <= entry_age[e] + 5'd1;
        end
        if (rewind) begin
          entry_contended[e] <= 1'b1;
        end
      end
    end
  end

  assign age       = entry_age[age_index];
  assign contended = entry_contended[age_index];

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
      assert (!(in_valid && ((tail - retire_ptr) == 4'd8)));
      assert (!(retire && (retire_ptr == issue_ptr)));
    end
  end

endmodule
