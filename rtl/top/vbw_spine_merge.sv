// ----------------------------------------------------------------------------
// vbw_spine_merge.sv : weighted round-robin merge of three inputs
// ----------------------------------------------------------------------------

module vbw_spine_merge #(
  parameter int         PAYLOAD_WIDTH = 273,
  parameter bit         HAS_WEST      = 1'b1,
  parameter logic [2:0] WEST_WEIGHT   = 3'd2,
  parameter logic [2:0] NORTH_ID      = 3'd0,
  parameter logic [2:0] SOUTH_ID      = 3'd4,
  parameter logic [2:0] OUT_CREDITS   = 3'd2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Node 0 has no west neighbour, so its instance leaves these inputs unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     west_valid,
  input  logic [PAYLOAD_WIDTH+2:0] west_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     west_pop,

  input  logic                     north_valid,
  input  logic [PAYLOAD_WIDTH-1:0] north_payload,
  output logic                     north_credit,

  input  logic                     south_valid,
  input  logic [PAYLOAD_WIDTH-1:0] south_payload,
  output logic                     south_credit,

  output logic                     out_valid,
  output logic [PAYLOAD_WIDTH+2:0] out_beat,
  input  logic                     out_pop
);

  localparam logic [1:0] POINTER_WEST  = 2'd0;
  localparam logic [1:0] POINTER_NORTH = 2'd1;
  localparam logic [1:0] POINTER_SOUTH = 2'd2;
  localparam logic [2:0] WEST_LAST     = (WEST_WEIGHT == 3'd0) ? 3'd0 : WEST_WEIGHT - 3'd1;
  localparam logic [1:0] POINTER_RESET = HAS_WEST ? POINTER_WEST : POINTER_NORTH;
  localparam logic [1:0] POINTER_AFTER_SOUTH = HAS_WEST ? POINTER_WEST : POINTER_NORTH;

  logic                     west_head_valid_next;
  logic [PAYLOAD_WIDTH+2:0] west_head;
  logic                     north_head_valid_next;
  logic [PAYLOAD_WIDTH-1:0] north_head;
  logic                     south_head_valid_next;
  logic [PAYLOAD_WIDTH-1:0] south_head;
  logic                     grant_west;
  logic                     grant_north;
  logic                     grant_south;
  logic                     grant_any;
  logic                     pick_west;
  logic                     pick_north;
  logic                     pick_south;
  logic                     can_send_next;
  logic [1:0]               pointer;
  logic [1:0]               pointer_next;
  logic [2:0]               west_run;
  logic [2:0]               west_run_next;
  logic [2:0]               credit_count;
  logic [2:0]               credit_count_next;
  logic                     credit_return;

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  // The arbiter reads only the look-ahead valid of each buffer.
  /* verilator lint_off PINCONNECTEMPTY */
  if (HAS_WEST) begin : g_west
    vbw_merge_buffer #(
      .WIDTH (PAYLOAD_WIDTH + 3)
    ) u_west_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .push            (west_valid),
      .push_data       (west_beat),
      .pop             (grant_west),
      .head_valid      (),
      .head_valid_next (west_head_valid_next),
      .head_data       (west_head)
    );
  end else begin : g_no_west
    assign west_head_valid_next = 1'b0;
    assign west_head            = '0;
  end

  vbw_merge_buffer #(
    .WIDTH (PAYLOAD_WIDTH)
  ) u_north_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (north_valid),
    .push_data       (north_payload),
    .pop             (grant_north),
    .head_valid      (),
    .head_valid_next (north_head_valid_next),
    .head_data       (north_head)
  );

  vbw_merge_buffer #(
    .WIDTH (PAYLOAD_WIDTH)
  ) u_south_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (south_valid),
    .push_data       (south_payload),
    .pop             (grant_south),
    .head_valid      (),
    .head_valid_next (south_head_valid_next),
    .head_data       (south_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The grant is registered, so the output select comes straight from flops.
  // It is decided a cycle ahead from the next state of the buffers, pointer
  // and credits, which gives the same grant in every cycle as a decision
  // made from the current state.
  assign grant_any = grant_west | grant_north | grant_south;

  // West keeps the grant for WEST_WEIGHT beats in a row, then each slice
  // gets one, which gives every slice upstream an equal share.
  always_comb begin
    pointer_next  = pointer;
    west_run_next = west_run;
    if (grant_west) begin
      pointer_next  = (west_run == WEST_LAST) ? POINTER_NORTH : POINTER_WEST;
      west_run_next = (west_run == WEST_LAST) ? 3'd0 : west_run + 3'd1;
    end else if (grant_north) begin
      pointer_next  = POINTER_SOUTH;
      west_run_next = 3'd0;
    end else if (grant_south) begin
      pointer_next  = POINTER_AFTER_SOUTH;
      west_run_next = 3'd0;
    end
  end

  always_comb begin
    pick_west  = 1'b0;
    pick_north = 1'b0;
    pick_south = 1'b0;
    case (pointer_next)
      POINTER_NORTH: begin
        pick_north = north_head_valid_next;
        pick_south = !north_head_valid_next & south_head_valid_next;
        pick_west  = !north_head_valid_next & !south_head_valid_next & west_head_valid_next;
      end
      POINTER_SOUTH: begin
        pick_south = south_head_valid_next;
        pick_west  = !south_head_valid_next & west_head_valid_next;
        pick_north = !south_head_valid_next & !west_head_valid_next & north_head_valid_next;
      end
      default: begin
        pick_west  = west_head_valid_next;
        pick_north = !west_head_valid_next & north_head_valid_next;
        pick_south = !west_head_valid_next & !north_head_valid_next & south_head_valid_next;
      end
    endcase
  end

  // A pop seen at the output frees its credit for the next grant, which
  // closes the loop to the next buffer in two cycles and keeps one beat per
  // cycle.
  assign credit_count_next = credit_count + {2'd0, credit_return} - {2'd0, grant_any};
  assign can_send_next     = (credit_count_next != 3'd0) | out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer     <= POINTER_RESET;
      west_run    <= 3'd0;
      grant_west  <= 1'b0;
      grant_north <= 1'b0;
      grant_south <= 1'b0;
    end else begin
      pointer     <= pointer_next;
      west_run    <= west_run_next;
      grant_west  <= pick_west & can_send_next;
      grant_north <= pick_north & can_send_next;
      grant_south <= pick_south & can_send_next;
    end
  end

  // ==========================================================================
  // Output and credits
  // ==========================================================================

  assign out_valid = grant_any;
  assign out_beat  = ({(PAYLOAD_WIDTH + 3){grant_west}}  & west_head)
                   | ({(PAYLOAD_WIDTH + 3){grant_north}} & {NORTH_ID, north_head})
                   | ({(PAYLOAD_WIDTH + 3){grant_south}} & {SOUTH_ID, south_head});

  // Downstream credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count  <= OUT_CREDITS;
    end else begin
      credit_return <= out_pop;
      credit_count  <= credit_count_next;
    end
  end

  // Upstream credits
  assign west_pop = grant_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      north_credit <= grant_north;
      south_credit <= grant_south;
    end
  end

endmodule
