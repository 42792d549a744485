// ----------------------------------------------------------------------------
// vbw_core_ctrl.sv : core readiness and command sequencing
// ----------------------------------------------------------------------------

module vbw_core_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reload_done,

  // Command channel
  input  logic       command_request,
  input  logic       command_flush,
  output logic       command_accept,
  output logic       command_refuse,

  // Tile path
  output logic       raster_open_next,
  input  logic       raster_empty,
  input  logic       head_empty,
  output logic       clear_start,
  output logic       clear_mode,
  input  logic       clear_done,
  output logic       marker_start,
  input  logic       marker_done,
  input  logic [7:0] flush_done,

  // Status
  output logic       core_ready,
  output logic       clear_busy,
  output logic       flush_busy
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR_WALK,
    CLEAR_TAIL,
    FLUSH_MARK,
    FLUSH_WAIT
  } state_t;

  localparam logic [5:0] HOLD_CYCLES = 6'd32;

  state_t     state;
  state_t     state_next;
  logic [5:0] hold_count;
  logic       core_ready_next;
  logic       flush_command;
  logic       drained;
  logic [7:0] slice_flushed;

  // ==========================================================================
  // Readiness after reset
  // ==========================================================================

  assign core_ready_next = (hold_count == HOLD_CYCLES) & reload_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 6'd0;
      core_ready <= 1'b0;
    end else begin
      hold_count <= hold_count + {5'd0, hold_count != HOLD_CYCLES};
      core_ready <= core_ready_next;
    end
  end

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  // Requests are ignored while the core is not ready, so the fabric side
  // withdraws them when it sees core_ready low.
  assign command_accept = command_request & core_ready & (state == IDLE);
  assign command_refuse = command_request & core_ready & (state != IDLE);

  assign drained      = raster_empty & head_empty;
  assign clear_start  = (state == DRAIN) & drained & !flush_command;
  assign marker_start = (state == DRAIN) & drained & flush_command;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_accept)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (drained & flush_command)
          state_next = FLUSH_MARK;
        else if (drained)
          state_next = CLEAR_WALK;
      end
      CLEAR_WALK: begin
        if (clear_done)
          state_next = CLEAR_TAIL;
      end
      CLEAR_TAIL: begin
        if (head_empty)
          state_next = IDLE;
      end
      FLUSH_MARK: begin
        if (marker_done)
          state_next = FLUSH_WAIT;
      end
      FLUSH_WAIT: begin
        if (slice_flushed == 8'hFF)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The raster link closes in the cycle a command is accepted, so every tile
  // taken so far is ahead of the command.
  assign raster_open_next = core_ready_next & (state_next == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      clear_mode    <= 1'b0;
      flush_command <= 1'b0;
      clear_busy    <= 1'b0;
      flush_busy    <= 1'b0;
    end else begin
      state         <= state_next;
      clear_mode    <= state_next == CLEAR_WALK;
      flush_command <= command_accept ? command_flush : flush_command;
      clear_busy    <= (state_next != IDLE) & (command_accept ? !command_flush : !flush_command);
      flush_busy    <= (state_next != IDLE) & (command_accept ? command_flush : flush_command);
    end
  end

  // Flush completion of every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_flushed <= 8'd0;
    end else if (marker_start) begin
      slice_flushed <= 8'd0;
    end else begin
      slice_flushed <= slice_flushed | flush_done;
    end
  end

endmodule
