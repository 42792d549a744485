// ----------------------------------------------------------------------------
// vbw_distributor.sv : in-order tile distributor with slice credits
// ----------------------------------------------------------------------------

module vbw_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sources
  input  logic         raster_valid,
  input  logic [202:0] raster_tile,
  output logic         raster_take,
  input  logic         clear_mode,
  input  logic         clear_valid,
  input  logic [202:0] clear_tile,
  output logic         clear_take,
  input  logic         marker_start,
  output logic         marker_done,
  output logic         head_empty,

  // Spine
  input  logic [7:0]   credit_return,
  output logic [7:0]   out_valid,
  output logic [200:0] out_word
);

  localparam logic [3:0] SLICE_CREDITS = 4'd8;

  logic         marker_active;
  logic [2:0]   marker_slice;
  logic         marker_take;
  logic         source_valid;
  logic [202:0] source_tile;
  logic [2:0]   source_slice;
  logic [200:0] source_word;
  logic         head_valid;
  logic [7:0]   head_select;
  logic [200:0] head_word;
  logic         head_load;
  logic         head_send;
  logic         head_clk;
  logic         out_clk;
  logic [7:0]   credit_returned;
  logic [7:0]   credit_available;
  logic [7:0]   slice_sent;

  // ==========================================================================
  // Source selection
  // ==========================================================================

  // Raster tiles have drained before a command switches the source.
  assign source_valid = marker_active | (clear_mode ? clear_valid : raster_valid);
  assign source_tile  = clear_mode ? clear_tile : raster_tile;

  // Slice word, slice = {y[0], x[1:0]}, local address = {y[7:1], x[7:2]}
  always_comb begin
    if (marker_active) begin
      source_word  = {1'b1, 200'd0};
      source_slice = marker_slice;
    end else begin
      source_word  = {1'b0, source_tile[199:193], source_tile[191:186], source_tile[202:200], source_tile[183:0]};
      source_slice = {source_tile[192], source_tile[185:184]};
    end
  end

  assign head_load   = source_valid & (!head_valid | head_send);
  assign marker_take = head_load & marker_active;
  assign clear_take  = head_load & !marker_active & clear_mode;
  assign raster_take = head_load & !marker_active & !clear_mode;

  // Flush markers, one to every slice in slice order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_active <= 1'b0;
      marker_slice  <= 3'd0;
      marker_done   <= 1'b0;
    end else if (marker_start) begin
      marker_active <= 1'b1;
      marker_slice  <= 3'd0;
      marker_done   <= 1'b0;
    end else begin
      marker_active <= marker_active & !(marker_take & (marker_slice == 3'd7));
      marker_slice  <= marker_slice + {2'd0, marker_take};
      marker_done   <= marker_take & (marker_slice == 3'd7);
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_select <= 8'd0;
    end else if (head_load) begin
      head_valid  <= 1'b1;
      head_select <= 8'd1 << source_slice;
    end else if (head_send) begin
      head_valid  <= 1'b0;
      head_select <= 8'd0;
    end
  end

  vbw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= source_word;
  end

  assign head_empty = !head_valid;
  assign head_send  = head_valid & ((head_select & credit_available) != 8'd0);

  // ==========================================================================
  // Slice credits
  // ==========================================================================

  assign slice_sent = head_send ? head_select : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 8'd0;
    end else begin
      credit_returned <= credit_return;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [3:0] count;
    logic [3:0] count_next;

    assign count_next = count + {3'd0, credit_returned[s]} - {3'd0, slice_sent[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count               <= SLICE_CREDITS;
        credit_available[s] <= 1'b1;
      end else begin
        count               <= count_next;
        credit_available[s] <= count_next != 4'd0;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
    end else begin
      out_valid <= slice_sent;
    end
  end

  vbw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (head_send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= head_word;
  end

endmodule
