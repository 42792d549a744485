// ----------------------------------------------------------------------------
// vbw_spine_node.sv : spine stage under one slice column
// ----------------------------------------------------------------------------

module vbw_spine_node #(
  parameter int NODE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         slice_rst_n,

  // Tile delivery, bit 0 north and bit 1 south
  input  logic [1:0]   tile_in_valid,
  // Nodes 0 and 3 are the ends of the delivery path and pass nothing on.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   tile_in_pass_valid,
  input  logic [1:0]   outer_tile_credit,
  input  logic [1:0]   outer_flush_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [200:0] tile_in_word,
  output logic         north_tile_valid,
  output logic         south_tile_valid,
  output logic [200:0] tile_word,
  output logic [1:0]   tile_pass_valid,

  // Tile credit and flush return
  input  logic         north_tile_credit,
  input  logic         south_tile_credit,
  input  logic         north_flush_done,
  input  logic         south_flush_done,
  output logic [1:0]   tile_credit,
  output logic [1:0]   tile_credit_pass,
  output logic [1:0]   flush_done,
  output logic [1:0]   flush_done_pass,

  // Eviction merge
  input  logic         west_evict_valid,
  input  logic [275:0] west_evict_beat,
  output logic         west_evict_pop,
  input  logic         north_evict_valid,
  input  logic [16:0]  north_evict_addr,
  input  logic [255:0] north_evict_data,
  output logic         north_evict_credit,
  input  logic         south_evict_valid,
  input  logic [16:0]  south_evict_addr,
  input  logic [255:0] south_evict_data,
  output logic         south_evict_credit,
  output logic         east_evict_valid,
  output logic [275:0] east_evict_beat,
  input  logic         east_evict_pop,

  // Fill request merge
  input  logic         west_fill_req_valid,
  input  logic [19:0]  west_fill_req_beat,
  output logic         west_fill_req_pop,
  input  logic         north_fill_req_valid,
  input  logic [16:0]  north_fill_req_addr,
  output logic         north_fill_req_credit,
  input  logic         south_fill_req_valid,
  input  logic [16:0]  south_fill_req_addr,
  output logic         south_fill_req_credit,
  output logic         east_fill_req_valid,
  output logic [19:0]  east_fill_req_beat,
  input  logic         east_fill_req_pop,

  // Fill response, broadcast west
  input  logic         east_fill_valid,
  input  logic [6:0]   east_fill_tag,
  input  logic [255:0] east_fill_data,
  output logic         north_fill_valid,
  output logic         south_fill_valid,
  output logic [6:0]   fill_tag,
  output logic [255:0] fill_data,
  output logic         west_fill_valid,

  // Eviction acknowledge, returned west
  input  logic         east_ack_valid,
  input  logic [2:0]   east_ack_slice,
  output logic         north_evict_ack,
  output logic         south_evict_ack,
  output logic         west_ack_valid,
  output logic [2:0]   west_ack_slice
);

  localparam logic [1:0] COLUMN      = NODE[1:0];
  localparam logic [2:0] NORTH_SLICE = {1'b0, COLUMN};
  localparam logic [2:0] SOUTH_SLICE = {1'b1, COLUMN};
  localparam bit         PASSES      = (NODE == 1) || (NODE == 2);

  logic tile_enable;
  logic tile_clk;
  logic fill_enable;
  logic fill_clk;

  // Slice reset stage
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // ==========================================================================
  // Tile delivery
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_tile_valid <= 1'b0;
      south_tile_valid <= 1'b0;
    end else begin
      north_tile_valid <= tile_in_valid[0];
      south_tile_valid <= tile_in_valid[1];
    end
  end

  if (PASSES) begin : g_pass
    assign tile_enable = |{tile_in_valid, tile_in_pass_valid};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_pass_valid  <= 2'b00;
        tile_credit_pass <= 2'b00;
        flush_done_pass  <= 2'b00;
      end else begin
        tile_pass_valid  <= tile_in_pass_valid;
        tile_credit_pass <= outer_tile_credit;
        flush_done_pass  <= outer_flush_done;
      end
    end
  end else begin : g_end
    assign tile_enable      = |tile_in_valid;
    assign tile_pass_valid  = 2'b00;
    assign tile_credit_pass = 2'b00;
    assign flush_done_pass  = 2'b00;
  end

  vbw_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_word <= tile_in_word;
  end

  // Own column credits and flush completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_credit <= 2'b00;
      flush_done  <= 2'b00;
    end else begin
      tile_credit <= {south_tile_credit, north_tile_credit};
      flush_done  <= {south_flush_done, north_flush_done};
    end
  end

  // ==========================================================================
  // Eviction and fill request merges
  // ==========================================================================

  vbw_spine_merge #(
    .PAYLOAD_WIDTH (273),
    .HAS_WEST      (NODE != 0),
    .WEST_WEIGHT   (3'(2 * NODE)),
    .NORTH_ID      (NORTH_SLICE),
    .SOUTH_ID      (SOUTH_SLICE),
    .OUT_CREDITS   ((NODE == 3) ? 3'd4 : 3'd2)
  ) u_evict_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .west_valid    (west_evict_valid),
    .west_beat     (west_evict_beat),
    .west_pop      (west_evict_pop),
    .north_valid   (north_evict_valid),
    .north_payload ({north_evict_addr, north_evict_data}),
    .north_credit  (north_evict_credit),
    .south_valid   (south_evict_valid),
    .south_payload ({south_evict_addr, south_evict_data}),
    .south_credit  (south_evict_credit),
    .out_valid     (east_evict_valid),
    .out_beat      (east_evict_beat),
    .out_pop       (east_evict_pop)
  );

  vbw_spine_merge #(
    .PAYLOAD_WIDTH (17),
    .HAS_WEST      (NODE != 0),
    .WEST_WEIGHT   (3'(2 * NODE)),
    .NORTH_ID      (NORTH_SLICE),
    .SOUTH_ID      (SOUTH_SLICE),
    .OUT_CREDITS   (3'd2)
  ) u_fill_req_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .west_valid    (west_fill_req_valid),
    .west_beat     (west_fill_req_beat),
    .west_pop      (west_fill_req_pop),
    .north_valid   (north_fill_req_valid),
    .north_payload (north_fill_req_addr),
    .north_credit  (north_fill_req_credit),
    .south_valid   (south_fill_req_valid),
    .south_payload (south_fill_req_addr),
    .south_credit  (south_fill_req_credit),
    .out_valid     (east_fill_req_valid),
    .out_beat      (east_fill_req_beat),
    .out_pop       (east_fill_req_pop)
  );

  // ==========================================================================
  // Fill response and acknowledge return
  // ==========================================================================

  // The slice field of the tag and of the acknowledge is {row, column}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_fill_valid <= 1'b0;
      south_fill_valid <= 1'b0;
      north_evict_ack  <= 1'b0;
      south_evict_ack  <= 1'b0;
    end else begin
      north_fill_valid <= east_fill_valid & (east_fill_tag[6:4] == NORTH_SLICE);
      south_fill_valid <= east_fill_valid & (east_fill_tag[6:4] == SOUTH_SLICE);
      north_evict_ack  <= east_ack_valid & (east_ack_slice == NORTH_SLICE);
      south_evict_ack  <= east_ack_valid & (east_ack_slice == SOUTH_SLICE);
    end
  end

  if (NODE != 0) begin : g_west_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_fill_valid <= 1'b0;
        west_ack_valid  <= 1'b0;
      end else begin
        west_fill_valid <= east_fill_valid & (east_fill_tag[5:4] < COLUMN);
        west_ack_valid  <= east_ack_valid & (east_ack_slice[1:0] < COLUMN);
      end
    end

    always_ff @(posedge clk) begin
      west_ack_slice <= east_ack_slice;
    end

    assign fill_enable = east_fill_valid;
  end else begin : g_west_end
    assign west_fill_valid = 1'b0;
    assign west_ack_valid  = 1'b0;
    assign west_ack_slice  = 3'd0;
    assign fill_enable     = east_fill_valid & (east_fill_tag[5:4] == COLUMN);
  end

  vbw_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_enable),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag  <= east_fill_tag;
    fill_data <= east_fill_data;
  end

endmodule
