// ----------------------------------------------------------------------------
// vbw_cdc_config.sv : configuration copy and its reload handshake
// ----------------------------------------------------------------------------

module vbw_cdc_config (
  input  logic        scan_en,

  // Fabric side
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        command_load,
  input  logic [6:0]  fabric_l2_base,
  input  logic [23:0] fabric_clear_depth,
  input  logic [31:0] fabric_clear_id,
  input  logic [31:0] fabric_clear_rect,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        command_accept,
  output logic        reload_done,
  output logic [6:0]  l2_base,
  output logic [23:0] clear_depth,
  output logic [31:0] clear_id,
  output logic [31:0] clear_rect
);

  typedef enum logic [1:0] {
    RELOAD_WAIT,
    RELOAD_REQUEST,
    RELOAD_RELEASE,
    RELOAD_DONE
  } reload_t;

  localparam logic [94:0] CONFIG_RESET = {7'd0, 24'hFF_FFFF, 32'd0, 32'd0};

  logic        reload_request;
  logic        reload_request_seen;
  logic        reload_ack;
  logic        reload_ack_seen;
  logic        held_load;
  logic        held_clk;
  logic [94:0] held_config;
  reload_t     reload_state;
  logic        reload_sample;
  logic        copy_enable;
  logic        copy_clk;
  logic [94:0] copy_config;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      reload_ack <= 1'b0;
    end else begin
      reload_ack <= reload_request_seen;
    end
  end

  vbw_sync u_request_sync (
    .clk      (clk_fabric),
    .async_in (reload_request),
    .sync_out (reload_request_seen)
  );

  // The held copy changes only as a handshake opens, never while the core
  // side may be sampling it, and the core samples it only after seeing the
  // request or acknowledge that opened it. No load is made in fabric reset,
  // because the registers may still hold a write that the reset is cancelling.
  assign held_load = (command_load | (reload_request_seen & !reload_ack)) & fabric_rst_n;

  vbw_clock_gate u_held_gate (
    .clk       (clk_fabric),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_config <= {fabric_l2_base, fabric_clear_depth, fabric_clear_id, fabric_clear_rect};
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  vbw_sync u_ack_sync (
    .clk      (clk_core),
    .async_in (reload_ack),
    .sync_out (reload_ack_seen)
  );

  // Reload after every core reset: wait for a quiet channel, request, sample
  // on the acknowledge, release, then wait for the acknowledge to fall.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reload_state <= RELOAD_WAIT;
    end else begin
      case (reload_state)
        RELOAD_WAIT: begin
          if (!reload_ack_seen)
            reload_state <= RELOAD_REQUEST;
        end
        RELOAD_REQUEST: begin
          if (reload_ack_seen)
            reload_state <= RELOAD_RELEASE;
        end
        RELOAD_RELEASE: begin
          if (!reload_ack_seen)
            reload_state <= RELOAD_DONE;
        end
        default: begin
          reload_state <= RELOAD_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reload_request <= 1'b0;
    end else begin
      reload_request <= (reload_state == RELOAD_WAIT || reload_state == RELOAD_REQUEST) & !reload_ack_seen;
    end
  end

  assign reload_sample = (reload_state == RELOAD_REQUEST) & reload_ack_seen;
  assign reload_done   = reload_state == RELOAD_DONE;

  // Configuration copy
  assign copy_enable = reload_sample | command_accept | !core_rst_n;

  vbw_clock_gate u_copy_gate (
    .clk       (clk_core),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      copy_config <= CONFIG_RESET;
    end else begin
      copy_config <= held_config;
    end
  end

  assign l2_base     = copy_config[94:88];
  assign clear_depth = copy_config[87:64];
  assign clear_id    = copy_config[63:32];
  assign clear_rect  = copy_config[31:0];

endmodule
