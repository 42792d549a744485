// ----------------------------------------------------------------------------
// vbw_tag_pipe.sv : tag lookup, valid bits, LRU and allocation
// ----------------------------------------------------------------------------

module vbw_tag_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lookup, one way a cycle from the issue cycle
  input  logic        lookup_probe,
  input  logic        lookup_start,
  input  logic [5:0]  lookup_set,
  input  logic [6:0]  lookup_tag,
  input  logic        lookup_cancel,
  output logic        lookup_hit,
  output logic [1:0]  lookup_way,

  // Replacement
  input  logic        touch,
  input  logic [5:0]  touch_set,
  input  logic [1:0]  touch_way,
  input  logic [5:0]  victim_set,
  output logic [1:0]  victim_way,
  output logic        victim_valid,

  // Line state for the sequences
  input  logic [7:0]  query_line,
  output logic        query_valid,
  input  logic        tag_read,
  input  logic [7:0]  tag_read_line,
  output logic [6:0]  tag_read_data,
  input  logic        alloc,
  input  logic [7:0]  alloc_line,
  input  logic [6:0]  alloc_tag,
  input  logic        invalidate,
  input  logic [7:0]  invalidate_line,
  input  logic        invalidate_all
);

  logic [255:0] line_valid;
  logic [5:0]   order [64];

  // Lookup stages 1 to 5
  logic [5:1]   look_valid;
  logic [5:0]   look_set   [1:5];
  logic [6:0]   look_tag   [1:5];
  logic [3:0]   look_lines [1:5];
  logic [2:0]   look_hits  [3:5];

  logic         way_pending;
  logic [1:0]   read_way;
  logic         sram_read;
  logic [7:0]   sram_addr;
  // The tag word holds the tag in bits 6:0 and zeros above, which are never
  // read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  sram_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         way_hit;
  logic [3:0]   hits;

  logic [3:0]   victim_lines;
  logic [5:0]   victim_order;
  logic [1:0]   lru_way;

  // ==========================================================================
  // Tag SRAM
  // ==========================================================================

  // Ways 1 to 3 of an issued lookup are read on the three cycles after the
  // issue. The slot grid keeps the next issue off those cycles, so way 0 of
  // the candidate is read whenever the port is otherwise free.
  assign way_pending = |look_valid[3:1];

  always_comb begin
    read_way = 2'd0;
    for (int s = 1; s <= 3; s++) begin
      if (look_valid[s]) begin
        read_way = 2'(s);
      end
    end
  end

  always_comb begin
    sram_read = 1'b0;
    sram_addr = {lookup_set, 2'd0};
    if (alloc) begin
      sram_addr = alloc_line;
    end else if (tag_read) begin
      sram_read = 1'b1;
      sram_addr = tag_read_line;
    end else if (way_pending) begin
      sram_read = 1'b1;
      sram_addr = {look_set[read_way], read_way};
    end else if (lookup_probe) begin
      sram_read = 1'b1;
    end
  end

  vbw_sram_256x32 u_tag_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (sram_read),
    .write_en   (alloc),
    .addr       (sram_addr),
    .write_data ({25'd0, alloc_tag}),
    .read_data  (sram_data)
  );

  assign tag_read_data = sram_data[6:0];

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // Way w data is registered at stage w + 2 and compared in that cycle
  assign way_hit = sram_data[6:0] == look_tag[5];
  assign hits    = {look_lines[5][3] && way_hit, look_hits[5]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= '0;
    end else begin
      look_valid[1] <= lookup_start;
      for (int s = 1; s < 5; s++) begin
        look_valid[s+1] <= look_valid[s] && !lookup_cancel;
      end
      if (lookup_cancel) begin
        look_valid[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    look_set[1]   <= lookup_set;
    look_tag[1]   <= lookup_tag;
    look_lines[1] <= line_valid[{lookup_set, 2'd0} +: 4];
    for (int s = 1; s < 5; s++) begin
      look_set[s+1]   <= look_set[s];
      look_tag[s+1]   <= look_tag[s];
      look_lines[s+1] <= look_lines[s];
    end
    look_hits[3] <= {2'd0, look_lines[2][0] && (sram_data[6:0] == look_tag[2])};
    look_hits[4] <= {1'b0, look_lines[3][1] && (sram_data[6:0] == look_tag[3]), look_hits[3][0]};
    look_hits[5] <= {look_lines[4][2] && (sram_data[6:0] == look_tag[4]), look_hits[4][1:0]};
  end

  assign lookup_hit = look_valid[5] && (|hits);

  always_comb begin
    lookup_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hits[w]) begin
        lookup_way = 2'(w);
      end
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (invalidate_all) begin
      line_valid <= '0;
    end else begin
      if (alloc) begin
        line_valid[alloc_line] <= 1'b1;
      end
      if (invalidate) begin
        line_valid[invalidate_line] <= 1'b0;
      end
    end
  end

  assign query_valid = line_valid[query_line];

  // ==========================================================================
  // Replacement
  // ==========================================================================

  // True LRU per set as a matrix of pairwise ages, bits 01, 02, 03, 12, 13,
  // 23: a set bit means the lower way is the less recently used of the pair.
  function automatic logic [5:0] touch_order(input logic [5:0] old_order, input logic [1:0] way);
    logic [5:0] result;
    int         bit_index;
    result    = old_order;
    bit_index = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (way == 2'(i)) begin
          result[bit_index] = 1'b0;
        end else if (way == 2'(j)) begin
          result[bit_index] = 1'b1;
        end
        bit_index++;
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        order[s] <= 6'd0;
      end
    end else if (touch) begin
      order[touch_set] <= touch_order(order[touch_set], touch_way);
    end
  end

  assign victim_lines = line_valid[{victim_set, 2'd0} +: 4];
  assign victim_order = order[victim_set];

  always_comb begin
    if (victim_order[0] && victim_order[1] && victim_order[2]) begin
      lru_way = 2'd0;
    end else if (!victim_order[0] && victim_order[3] && victim_order[4]) begin
      lru_way = 2'd1;
    end else if (!victim_order[1] && !victim_order[3] && victim_order[5]) begin
      lru_way = 2'd2;
    end else begin
      lru_way = 2'd3;
    end
  end

  // An invalid way is taken first
  always_comb begin
    victim_way   = lru_way;
    victim_valid = 1'b1;
    for (int w = 3; w >= 0; w--) begin
      if (!victim_lines[w]) begin
        victim_way   = 2'(w);
        victim_valid = 1'b0;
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
      assert (!(look_valid[5] && ((hits & (hits - 4'd1)) != 4'd0)));
      assert (!(alloc && tag_read));
      assert (!(alloc && way_pending));
      assert (!(tag_read && way_pending));
      assert (!(lookup_start && way_pending));
    end
  end

endmodule
