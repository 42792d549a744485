// ----------------------------------------------------------------------------
// vbw_rast_in.sv : raster link skid register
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

  logic       push;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] entry_enable;
  logic [1:0] entry_clk;

  assign push       = rast_valid & rast_ready;
  assign count_next = count + {1'b0, push} - {1'b0, tile_take};

  // Ready is registered, so the second entry takes the tile that arrives in
  // the cycle after the first one filled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      rast_ready    <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ tile_take;
      count         <= count_next;
      rast_ready    <= raster_open_next & (count_next != 2'd2);
    end
  end

  assign tile_valid = count != 2'd0;
  assign empty      = count == 2'd0;

  // Entry storage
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
      data <= rast_data;
    end
  end

  assign tile = read_pointer ? g_entry[1].data : g_entry[0].data;

endmodule
