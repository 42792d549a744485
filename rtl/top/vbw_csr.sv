// ----------------------------------------------------------------------------
// vbw_csr.sv : AHB register file on clk_fabric
// ----------------------------------------------------------------------------

module vbw_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [2:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        clear_busy,
  input  logic        flush_busy,
  input  logic        core_ready,
  output logic [6:0]  l2_base,
  output logic [23:0] clear_depth,
  output logic [31:0] clear_id,
  output logic [31:0] clear_rect
);

  // Register index, byte offset / 4
  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_STATUS      = 3'd1;
  localparam logic [2:0] INDEX_L2_BASE     = 3'd2;
  localparam logic [2:0] INDEX_CLEAR_DEPTH = 3'd3;
  localparam logic [2:0] INDEX_CLEAR_ID    = 3'd4;
  localparam logic [2:0] INDEX_CLEAR_RECT  = 3'd5;

  localparam logic [31:0] BLOCK_ID = 32'h5642_5701;

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_base     <= 7'd0;
      clear_depth <= 24'hFF_FFFF;
      clear_id    <= 32'd0;
      clear_rect  <= 32'd0;
    end else if (write_enable) begin
      case (index)
        INDEX_L2_BASE:     l2_base     <= write_data[6:0];
        INDEX_CLEAR_DEPTH: clear_depth <= write_data[23:0];
        INDEX_CLEAR_ID:    clear_id    <= write_data;
        INDEX_CLEAR_RECT:  clear_rect  <= write_data;
        default:           ;
      endcase
    end
  end

  // Reads, COMMAND reads as zero
  always_comb begin
    case (index)
      INDEX_ID:          read_data = BLOCK_ID;
      INDEX_STATUS:      read_data = {29'd0, core_ready, flush_busy, clear_busy};
      INDEX_L2_BASE:     read_data = {25'd0, l2_base};
      INDEX_CLEAR_DEPTH: read_data = {8'd0, clear_depth};
      INDEX_CLEAR_ID:    read_data = clear_id;
      INDEX_CLEAR_RECT:  read_data = clear_rect;
      default:           read_data = 32'd0;
    endcase
  end

endmodule
