// ----------------------------------------------------------------------------
// vbw_rast_in.sv : raster link input register and skid buffer
// ----------------------------------------------------------------------------

module vbw_rast_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         raster_open_next,
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [202:0] rast_data,
  output logic         tile_valid,
  output logic [202:0] tile,
  input  logic         tile_take,
  output logic         empty
);

  logic         input_valid;
  logic [202:0] input_tile;
  logic         input_clk;
  logic         skid_valid;
  logic [202:0] skid_head;
  logic         push;
  logic         pop;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [2:0]   held_next;
  logic [1:0]   entry_enable;
  logic [1:0]   entry_clk;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The link pins reach only this register, so the input budget and the wire
  // from the north edge see no logic but the valid qualifier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rast_valid & rast_ready;
    end
  end

  vbw_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (rast_ready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tile <= rast_data;
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // The distributor takes the input register directly while the buffer is
  // empty. A tile it does not take moves into the buffer.
  assign skid_valid = count != 2'd0;
  assign pop        = tile_take & skid_valid;
  assign push       = input_valid & !(tile_take & !skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign entry_enable[0] = push & !write_pointer;
  assign entry_enable[1] = push & write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [202:0] data;

    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= input_tile;
    end
  end

  assign skid_head  = read_pointer ? g_entry[1].data : g_entry[0].data;
  assign tile_valid = skid_valid | input_valid;
  assign tile       = skid_valid ? skid_head : input_tile;
  assign empty      = !tile_valid;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready leaves rast_valid out of its cone, so it counts a transfer in every
  // cycle that ready is high. Ready rises only when the tiles held after this
  // cycle and one more transfer fit in the two buffer entries.
  assign held_next = {1'b0, count} + {2'd0, input_valid} + {2'd0, rast_ready} - {2'd0, tile_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
    end else begin
      rast_ready <= raster_open_next & (held_next <= 3'd1);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The state is arbitrary until the first reset has acted, so the checks
  // start only after it. The flag is read by the checks alone.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && (count == 2'd2)));
      assert (!(tile_take && !tile_valid));
    end
  end

endmodule
