// ----------------------------------------------------------------------------
// vbw_raw_store.sv : raw row macros, slot list and row merge
// ----------------------------------------------------------------------------

module vbw_raw_store #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Raw sequence rows
  input  logic              engine_active,
  input  logic              engine_read,
  input  logic              engine_write,
  input  logic [7:0]        engine_addr,
  input  logic [7:0]        engine_line,
  input  logic              engine_half,
  input  logic              use_raw_ids,
  input  logic [23:0]       result_depth [LANES],
  input  logic [LANES-1:0]  result_pass,
  input  logic [7:0]        kept_source,
  input  logic [31:0]       tile_id,
  input  logic [31:0]       base_id0,
  input  logic [31:0]       base_id1,

  // Eviction reads, one word per macro
  input  logic [6:0]        packer_read,
  input  logic [7:0]        packer_addr [7],

  // Fill writes, one word per macro
  input  logic [6:0]        fill_write,
  input  logic [7:0]        fill_addr [7],
  input  logic [63:0]       fill_data [7],

  // Registered read data
  output logic [447:0]      row_data,

  // Slot list
  input  logic              alloc,
  input  logic [7:0]        alloc_line,
  output logic [4:0]        alloc_slot,
  input  logic              release_slot,
  input  logic [4:0]        release_index,
  input  logic              release_all,
  output logic              free_low,

  // Reserve walk
  input  logic              reserve_next,
  output logic              reserve_occupied,
  output logic [7:0]        reserve_line,

  // Raw record write, checked against the owner table
  input  logic              record_keep,
  input  logic [4:0]        record_slot,
  input  logic [7:0]        record_line
);

  logic [31:0]  free;
  logic [7:0]   owner [32];
  logic [255:0] id_delay1;
  logic [255:0] id_delay2;
  logic         delay_clk;
  logic [447:0] merged;
  logic [31:0]  free_less_one;
  logic [4:0]   reserve_slot;

  // ==========================================================================
  // Row merge
  // ==========================================================================

  vbw_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (engine_active),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  // The stored IDs of a row are delayed to meet the lane results of the
  // same row two cycles after the read data register.
  always_ff @(posedge delay_clk) begin
    for (int j = 0; j < 8; j++) begin
      id_delay1[32*j +: 32] <= row_data[56*j+24 +: 32];
    end
    id_delay2 <= id_delay1;
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [31:0] kept_id;
      logic [3:0]  lane;
      lane = {engine_half, 3'(j)};
      if (use_raw_ids) begin
        kept_id = id_delay2[32*j +: 32];
      end else if (kept_source[j]) begin
        kept_id = base_id1;
      end else begin
        kept_id = base_id0;
      end
      merged[56*j +: 24]    = result_depth[lane];
      merged[56*j+24 +: 32] = result_pass[lane] ? tile_id : kept_id;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar m = 0; m < 7; m++) begin : g_macro
    logic        read_en;
    logic        write_en;
    logic [7:0]  addr;
    logic [63:0] write_data;

    assign read_en    = engine_read | packer_read[m];
    assign write_en   = engine_write | fill_write[m];
    assign addr       = (engine_read | engine_write) ? engine_addr : (packer_read[m] ? packer_addr[m] : fill_addr[m]);
    assign write_data = engine_write ? merged[64*m +: 64] : fill_data[m];

    vbw_sram_256x64 u_row_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_en       (read_en),
      .write_en      (write_en),
      .write_through (1'b0),
      .addr          (addr),
      .write_data    (write_data),
      .read_data     (row_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Slot list
  // ==========================================================================

  always_comb begin
    alloc_slot = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (free[s]) begin
        alloc_slot = 5'(s);
      end
    end
  end

  assign free_less_one = free - 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free         <= '1;
      free_low     <= 1'b0;
      reserve_slot <= 5'd0;
    end else begin
      if (release_all) begin
        free <= '1;
      end else begin
        if (alloc) begin
          free[alloc_slot] <= 1'b0;
        end
        if (release_slot) begin
          free[release_index] <= 1'b1;
        end
      end
      free_low <= (free & free_less_one) == 32'd0;
      if (reserve_next) begin
        reserve_slot <= reserve_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      owner[alloc_slot] <= alloc_line;
    end
  end

  assign reserve_occupied = !free[reserve_slot];
  assign reserve_line     = owner[reserve_slot];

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
      assert (!(alloc && !free[alloc_slot]));
      assert (!(release_slot && free[release_index] && !release_all));
      assert (!((engine_read || engine_write) && (|packer_read)));
      assert (!((engine_read || engine_write) && (|fill_write)));
      assert (!((|packer_read) && (|fill_write)));
      // The engine rows and a raw record write only use a slot that their
      // line holds.
      if (engine_read || engine_write) begin
        assert (!free[engine_addr[7:3]] && (owner[engine_addr[7:3]] == engine_line));
      end
      if (record_keep) begin
        assert (!free[record_slot] && (owner[record_slot] == record_line));
      end
    end
  end

endmodule
