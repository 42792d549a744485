// ----------------------------------------------------------------------------
// vbw_fast_clear.sv : fast-clear rectangle walker
// ----------------------------------------------------------------------------

module vbw_fast_clear (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [23:0]  clear_depth,
  input  logic [31:0]  clear_id,
  input  logic [31:0]  clear_rect,
  output logic         tile_valid,
  output logic [202:0] tile,
  input  logic         tile_take,
  output logic         done
);

  localparam logic [2:0] COMPARE_ALWAYS = 3'd7;

  logic [7:0] x_first;
  logic [7:0] y_first;
  logic [7:0] x_last;
  logic [7:0] y_last;
  logic [7:0] x;
  logic [7:0] y;
  logic       rect_empty;
  logic       row_end;
  logic       walk_end;

  assign x_first    = clear_rect[7:0];
  assign y_first    = clear_rect[15:8];
  assign x_last     = clear_rect[23:16];
  assign y_last     = clear_rect[31:24];
  assign rect_empty = (x_first > x_last) | (y_first > y_last);
  assign row_end    = x == x_last;
  assign walk_end   = row_end & (y == y_last);

  // Walk, x inner and y outer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      done       <= 1'b0;
      x          <= 8'd0;
      y          <= 8'd0;
    end else if (start) begin
      tile_valid <= !rect_empty;
      done       <= rect_empty;
      x          <= x_first;
      y          <= y_first;
    end else if (tile_take) begin
      tile_valid <= !walk_end;
      done       <= walk_end;
      x          <= row_end ? x_first : x + 8'd1;
      y          <= row_end ? y + 8'd1 : y;
    end else begin
      done       <= 1'b0;
    end
  end

  // Full mask, zero slopes, compare ALWAYS
  assign tile = {COMPARE_ALWAYS, y, x, clear_id, 32'd0, 32'd0, clear_depth, {64{1'b1}}};

endmodule
