// ----------------------------------------------------------------------------
// vbw_top.sv : Ishizuchi-VBW top level
// ----------------------------------------------------------------------------

module vbw_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // Raster link
  input  logic         rast_valid,
  output logic         rast_ready,
  // Bits 255:203 of the tile are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] rast_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // L2 write port
  output logic         l2w_valid,
  input  logic         l2w_ready,
  output logic [26:0]  l2w_addr,
  output logic [255:0] l2w_data,

  // L2 read port
  output logic         l2r_req_valid,
  input  logic         l2r_req_ready,
  output logic [26:0]  l2r_req_addr,
  output logic [6:0]   l2r_req_tag,
  input  logic         l2r_rsp_valid,
  output logic         l2r_rsp_ready,
  input  logic [6:0]   l2r_rsp_tag,
  input  logic [255:0] l2r_rsp_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan, chains 32 to 35 are stitched into the top after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         fabric_rst_core_n;
  logic [3:0]   slice_rst_n;

  // Tile path
  logic         rast_ready_reg;
  logic         raster_open_next;
  logic         raster_valid;
  logic [202:0] raster_tile;
  logic         raster_take;
  logic         raster_empty;
  logic         clear_valid;
  logic [202:0] clear_tile;
  logic         clear_take;
  logic         clear_start;
  logic         clear_mode;
  logic         clear_done;
  logic         marker_start;
  logic         marker_done;
  logic         head_empty;
  logic [7:0]   credit_return;
  logic [7:0]   distributor_valid;
  logic [200:0] distributor_word;
  logic [7:0]   flush_done;

  // Command and configuration
  logic         core_ready;
  logic         clear_busy;
  logic         flush_busy;
  logic         reload_done;
  logic         command_request;
  logic         command_request_flush;
  logic         command_accept;
  logic         command_refuse;
  logic [6:0]   l2_base;
  logic [23:0]  clear_depth;
  logic [31:0]  clear_id;
  logic [31:0]  clear_rect;

  // Fabric side
  logic         clear_busy_seen;
  logic         flush_busy_seen;
  logic         core_ready_seen;
  logic         register_write;
  logic [2:0]   register_index;
  logic [31:0]  register_write_data;
  logic [31:0]  register_read_data;
  logic         command_idle;
  logic         command_start;
  logic         command_flush;
  logic         command_withdraw;
  logic         command_answer;
  logic         command_accepted;
  logic [6:0]   fabric_l2_base;
  logic [23:0]  fabric_clear_depth;
  logic [31:0]  fabric_clear_id;
  logic [31:0]  fabric_clear_rect;
  logic         ahb_hreadyout_reg;
  logic         ahb_hresp_reg;
  logic [31:0]  ahb_hrdata_reg;

  // L2 port
  logic         l2w_valid_reg;
  logic         l2r_req_valid_reg;
  logic         l2r_rsp_ready_reg;
  logic         write_pop;
  logic         read_pop;
  logic         ack_valid;
  logic [2:0]   ack_slice;
  logic         fill_valid;
  logic [6:0]   fill_tag;
  logic [255:0] fill_data;

  // Slice ports, slice s sits in column s % 4, row s / 4
  logic [7:0]   slice_tile_valid;
  logic [7:0]   slice_tile_credit;
  logic [7:0]   slice_evict_valid;
  logic [16:0]  slice_evict_addr [8];
  logic [255:0] slice_evict_data [8];
  logic [7:0]   slice_evict_credit;
  logic [7:0]   slice_evict_ack;
  logic [7:0]   slice_fill_req_valid;
  logic [16:0]  slice_fill_req_addr [8];
  logic [7:0]   slice_fill_req_credit;
  logic [7:0]   slice_fill_rsp_valid;
  logic [7:0]   slice_flush_done;

  // Spine node ports, indexed by node
  logic [1:0]   node_tile_in_valid [4];
  logic [1:0]   node_tile_in_pass_valid [4];
  logic [200:0] node_tile_in_word [4];
  logic [200:0] node_tile_word [4];
  logic [1:0]   node_outer_tile_credit [4];
  logic [1:0]   node_outer_flush_done [4];
  logic [1:0]   node_tile_credit [4];
  logic [1:0]   node_flush_done [4];
  logic         node_west_evict_valid [4];
  logic [275:0] node_west_evict_beat [4];
  logic         node_east_evict_valid [4];
  logic [275:0] node_east_evict_beat [4];
  logic         node_east_evict_pop [4];
  logic         node_west_fill_req_valid [4];
  logic [19:0]  node_west_fill_req_beat [4];
  logic         node_east_fill_req_valid [4];
  logic [19:0]  node_east_fill_req_beat [4];
  logic         node_east_fill_req_pop [4];
  logic         node_east_fill_valid [4];
  logic [6:0]   node_east_fill_tag [4];
  logic [255:0] node_east_fill_data [4];
  logic [6:0]   node_fill_tag [4];
  logic [255:0] node_fill_data [4];
  logic         node_east_ack_valid [4];
  logic [2:0]   node_east_ack_slice [4];

  // The end nodes of each chain drive these outputs with constants or
  // leave them unused by construction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   node_tile_pass_valid [4];
  logic [1:0]   node_tile_credit_pass [4];
  logic [1:0]   node_flush_done_pass [4];
  logic         node_west_evict_pop [4];
  logic         node_west_fill_req_pop [4];
  logic         node_west_fill_valid [4];
  logic         node_west_ack_valid [4];
  logic [2:0]   node_west_ack_slice [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Resets
  // ==========================================================================

  vbw_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .rst_sync_n (core_rst_n)
  );

  vbw_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .rst_pin_n  (rst_fabric_n),
    .rst_sync_n (fabric_rst_n)
  );

  // Resets the core side of the command handshake
  vbw_reset_sync u_fabric_reset_core_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_fabric_n),
    .rst_sync_n (fabric_rst_core_n)
  );

  // ==========================================================================
  // Outputs held low by the core reset pin
  // ==========================================================================

  assign rast_ready    = rast_ready_reg & rst_core_n;
  assign l2w_valid     = l2w_valid_reg & rst_core_n;
  assign l2r_req_valid = l2r_req_valid_reg & rst_core_n;
  assign l2r_rsp_ready = l2r_rsp_ready_reg & rst_core_n;

  // The fabric reset pin forces an idle OKAY response with zero read data.
  // After the pin rises, HREADYOUT stays low until the synchronized reset
  // ends, so a transfer issued in the first cycle waits instead of being lost.
  assign ahb_hreadyout = !rst_fabric_n | (ahb_hreadyout_reg & fabric_rst_n);
  assign ahb_hresp     = ahb_hresp_reg & rst_fabric_n & fabric_rst_n;
  assign ahb_hrdata    = ahb_hrdata_reg & {32{rst_fabric_n & fabric_rst_n}};

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  vbw_ahb_slave u_ahb_slave (
    .clk                 (clk_fabric),
    .rst_n               (fabric_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout_reg),
    .ahb_hresp           (ahb_hresp_reg),
    .ahb_hrdata          (ahb_hrdata_reg),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .core_ready          (core_ready_seen),
    .command_idle        (command_idle),
    .command_start       (command_start),
    .command_flush       (command_flush),
    .command_withdraw    (command_withdraw),
    .command_answer      (command_answer),
    .command_accepted    (command_accepted)
  );

  vbw_csr u_csr (
    .clk          (clk_fabric),
    .rst_n        (fabric_rst_n),
    .write_enable (register_write),
    .index        (register_index),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .clear_busy   (clear_busy_seen),
    .flush_busy   (flush_busy_seen),
    .core_ready   (core_ready_seen),
    .l2_base      (fabric_l2_base),
    .clear_depth  (fabric_clear_depth),
    .clear_id     (fabric_clear_id),
    .clear_rect   (fabric_clear_rect)
  );

  // ==========================================================================
  // Clock domain crossings
  // ==========================================================================

  vbw_cdc_command u_cdc_command (
    .clk_fabric        (clk_fabric),
    .fabric_rst_n      (fabric_rst_n),
    .start             (command_start),
    .start_flush       (command_flush),
    .withdraw          (command_withdraw),
    .idle              (command_idle),
    .answer            (command_answer),
    .accepted          (command_accepted),
    .clk_core          (clk_core),
    .fabric_rst_core_n (fabric_rst_core_n),
    .request           (command_request),
    .request_flush     (command_request_flush),
    .accept            (command_accept),
    .refuse            (command_refuse)
  );

  vbw_cdc_config u_cdc_config (
    .scan_en            (scan_en),
    .clk_fabric         (clk_fabric),
    .fabric_rst_n       (fabric_rst_n),
    .command_load       (command_start),
    .fabric_l2_base     (fabric_l2_base),
    .fabric_clear_depth (fabric_clear_depth),
    .fabric_clear_id    (fabric_clear_id),
    .fabric_clear_rect  (fabric_clear_rect),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .command_accept     (command_accept),
    .reload_done        (reload_done),
    .l2_base            (l2_base),
    .clear_depth        (clear_depth),
    .clear_id           (clear_id),
    .clear_rect         (clear_rect)
  );

  vbw_cdc_status u_cdc_status (
    .clk_fabric      (clk_fabric),
    .clear_busy      (clear_busy),
    .flush_busy      (flush_busy),
    .core_ready      (core_ready),
    .clear_busy_seen (clear_busy_seen),
    .flush_busy_seen (flush_busy_seen),
    .core_ready_seen (core_ready_seen)
  );

  // ==========================================================================
  // Core control and tile path
  // ==========================================================================

  vbw_core_ctrl u_core_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .reload_done      (reload_done),
    .command_request  (command_request),
    .command_flush    (command_request_flush),
    .command_accept   (command_accept),
    .command_refuse   (command_refuse),
    .raster_open_next (raster_open_next),
    .raster_empty     (raster_empty),
    .head_empty       (head_empty),
    .clear_start      (clear_start),
    .clear_mode       (clear_mode),
    .clear_done       (clear_done),
    .marker_start     (marker_start),
    .marker_done      (marker_done),
    .flush_done       (flush_done),
    .core_ready       (core_ready),
    .clear_busy       (clear_busy),
    .flush_busy       (flush_busy)
  );

  vbw_rast_in u_rast_in (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .raster_open_next (raster_open_next),
    .rast_valid       (rast_valid),
    .rast_ready       (rast_ready_reg),
    .rast_data        (rast_data[202:0]),
    .tile_valid       (raster_valid),
    .tile             (raster_tile),
    .tile_take        (raster_take),
    .empty            (raster_empty)
  );

  vbw_fast_clear u_fast_clear (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (clear_start),
    .clear_depth (clear_depth),
    .clear_id    (clear_id),
    .clear_rect  (clear_rect),
    .tile_valid  (clear_valid),
    .tile        (clear_tile),
    .tile_take   (clear_take),
    .done        (clear_done)
  );

  vbw_distributor u_distributor (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .raster_valid  (raster_valid),
    .raster_tile   (raster_tile),
    .raster_take   (raster_take),
    .clear_mode    (clear_mode),
    .clear_valid   (clear_valid),
    .clear_tile    (clear_tile),
    .clear_take    (clear_take),
    .marker_start  (marker_start),
    .marker_done   (marker_done),
    .head_empty    (head_empty),
    .credit_return (credit_return),
    .out_valid     (distributor_valid),
    .out_word      (distributor_word)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  // Tiles leave the distributor at the centre of the spine through node 1
  // (columns 0 and 1) or node 2 (columns 2 and 3), so no hop is longer than
  // one column.
  assign node_tile_in_valid[0]      = node_tile_pass_valid[1];
  assign node_tile_in_valid[1]      = {distributor_valid[5], distributor_valid[1]};
  assign node_tile_in_valid[2]      = {distributor_valid[6], distributor_valid[2]};
  assign node_tile_in_valid[3]      = node_tile_pass_valid[2];
  assign node_tile_in_pass_valid[0] = 2'b00;
  assign node_tile_in_pass_valid[1] = {distributor_valid[4], distributor_valid[0]};
  assign node_tile_in_pass_valid[2] = {distributor_valid[7], distributor_valid[3]};
  assign node_tile_in_pass_valid[3] = 2'b00;
  assign node_tile_in_word[0]       = node_tile_word[1];
  assign node_tile_in_word[1]       = distributor_word;
  assign node_tile_in_word[2]       = distributor_word;
  assign node_tile_in_word[3]       = node_tile_word[2];

  assign node_outer_tile_credit[0] = 2'b00;
  assign node_outer_tile_credit[1] = node_tile_credit[0];
  assign node_outer_tile_credit[2] = node_tile_credit[3];
  assign node_outer_tile_credit[3] = 2'b00;
  assign node_outer_flush_done[0]  = 2'b00;
  assign node_outer_flush_done[1]  = node_flush_done[0];
  assign node_outer_flush_done[2]  = node_flush_done[3];
  assign node_outer_flush_done[3]  = 2'b00;

  // Tile credits and flush completion by slice, {south, north} per node
  assign credit_return = {node_tile_credit_pass[2][1], node_tile_credit[2][1], node_tile_credit[1][1], node_tile_credit_pass[1][1],
                          node_tile_credit_pass[2][0], node_tile_credit[2][0], node_tile_credit[1][0], node_tile_credit_pass[1][0]};
  assign flush_done    = {node_flush_done_pass[2][1], node_flush_done[2][1], node_flush_done[1][1], node_flush_done_pass[1][1],
                          node_flush_done_pass[2][0], node_flush_done[2][0], node_flush_done[1][0], node_flush_done_pass[1][0]};

  // Eviction and fill request chains run east, responses and acknowledges west
  for (genvar k = 0; k < 4; k++) begin : g_chain
    if (k == 0) begin : g_west_end
      assign node_west_evict_valid[k]    = 1'b0;
      assign node_west_evict_beat[k]     = '0;
      assign node_west_fill_req_valid[k] = 1'b0;
      assign node_west_fill_req_beat[k]  = '0;
    end else begin : g_west_link
      assign node_west_evict_valid[k]    = node_east_evict_valid[k-1];
      assign node_west_evict_beat[k]     = node_east_evict_beat[k-1];
      assign node_west_fill_req_valid[k] = node_east_fill_req_valid[k-1];
      assign node_west_fill_req_beat[k]  = node_east_fill_req_beat[k-1];
    end

    if (k == 3) begin : g_east_end
      assign node_east_evict_pop[k]    = write_pop;
      assign node_east_fill_req_pop[k] = read_pop;
      assign node_east_fill_valid[k]   = fill_valid;
      assign node_east_fill_tag[k]     = fill_tag;
      assign node_east_fill_data[k]    = fill_data;
      assign node_east_ack_valid[k]    = ack_valid;
      assign node_east_ack_slice[k]    = ack_slice;
    end else begin : g_east_link
      assign node_east_evict_pop[k]    = node_west_evict_pop[k+1];
      assign node_east_fill_req_pop[k] = node_west_fill_req_pop[k+1];
      assign node_east_fill_valid[k]   = node_west_fill_valid[k+1];
      assign node_east_fill_tag[k]     = node_fill_tag[k+1];
      assign node_east_fill_data[k]    = node_fill_data[k+1];
      assign node_east_ack_valid[k]    = node_west_ack_valid[k+1];
      assign node_east_ack_slice[k]    = node_west_ack_slice[k+1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_node
    vbw_spine_node #(
      .NODE (k)
    ) u_node (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[k]),
      .tile_in_valid         (node_tile_in_valid[k]),
      .tile_in_pass_valid    (node_tile_in_pass_valid[k]),
      .outer_tile_credit     (node_outer_tile_credit[k]),
      .outer_flush_done      (node_outer_flush_done[k]),
      .tile_in_word          (node_tile_in_word[k]),
      .north_tile_valid      (slice_tile_valid[k]),
      .south_tile_valid      (slice_tile_valid[k+4]),
      .tile_word             (node_tile_word[k]),
      .tile_pass_valid       (node_tile_pass_valid[k]),
      .north_tile_credit     (slice_tile_credit[k]),
      .south_tile_credit     (slice_tile_credit[k+4]),
      .north_flush_done      (slice_flush_done[k]),
      .south_flush_done      (slice_flush_done[k+4]),
      .tile_credit           (node_tile_credit[k]),
      .tile_credit_pass      (node_tile_credit_pass[k]),
      .flush_done            (node_flush_done[k]),
      .flush_done_pass       (node_flush_done_pass[k]),
      .west_evict_valid      (node_west_evict_valid[k]),
      .west_evict_beat       (node_west_evict_beat[k]),
      .west_evict_pop        (node_west_evict_pop[k]),
      .north_evict_valid     (slice_evict_valid[k]),
      .north_evict_addr      (slice_evict_addr[k]),
      .north_evict_data      (slice_evict_data[k]),
      .north_evict_credit    (slice_evict_credit[k]),
      .south_evict_valid     (slice_evict_valid[k+4]),
      .south_evict_addr      (slice_evict_addr[k+4]),
      .south_evict_data      (slice_evict_data[k+4]),
      .south_evict_credit    (slice_evict_credit[k+4]),
      .east_evict_valid      (node_east_evict_valid[k]),
      .east_evict_beat       (node_east_evict_beat[k]),
      .east_evict_pop        (node_east_evict_pop[k]),
      .west_fill_req_valid   (node_west_fill_req_valid[k]),
      .west_fill_req_beat    (node_west_fill_req_beat[k]),
      .west_fill_req_pop     (node_west_fill_req_pop[k]),
      .north_fill_req_valid  (slice_fill_req_valid[k]),
      .north_fill_req_addr   (slice_fill_req_addr[k]),
      .north_fill_req_credit (slice_fill_req_credit[k]),
      .south_fill_req_valid  (slice_fill_req_valid[k+4]),
      .south_fill_req_addr   (slice_fill_req_addr[k+4]),
      .south_fill_req_credit (slice_fill_req_credit[k+4]),
      .east_fill_req_valid   (node_east_fill_req_valid[k]),
      .east_fill_req_beat    (node_east_fill_req_beat[k]),
      .east_fill_req_pop     (node_east_fill_req_pop[k]),
      .east_fill_valid       (node_east_fill_valid[k]),
      .east_fill_tag         (node_east_fill_tag[k]),
      .east_fill_data        (node_east_fill_data[k]),
      .north_fill_valid      (slice_fill_rsp_valid[k]),
      .south_fill_valid      (slice_fill_rsp_valid[k+4]),
      .fill_tag              (node_fill_tag[k]),
      .fill_data             (node_fill_data[k]),
      .west_fill_valid       (node_west_fill_valid[k]),
      .east_ack_valid        (node_east_ack_valid[k]),
      .east_ack_slice        (node_east_ack_slice[k]),
      .north_evict_ack       (slice_evict_ack[k]),
      .south_evict_ack       (slice_evict_ack[k+4]),
      .west_ack_valid        (node_west_ack_valid[k]),
      .west_ack_slice        (node_west_ack_slice[k])
    );
  end

  // ==========================================================================
  // L2 ports
  // ==========================================================================

  vbw_l2_port u_l2_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .l2_base       (l2_base),
    .write_push    (node_east_evict_valid[3]),
    .write_beat    (node_east_evict_beat[3]),
    .write_pop     (write_pop),
    .l2w_valid     (l2w_valid_reg),
    .l2w_ready     (l2w_ready),
    .l2w_addr      (l2w_addr),
    .l2w_data      (l2w_data),
    .ack_valid     (ack_valid),
    .ack_slice     (ack_slice),
    .read_push     (node_east_fill_req_valid[3]),
    .read_beat     (node_east_fill_req_beat[3]),
    .read_pop      (read_pop),
    .l2r_req_valid (l2r_req_valid_reg),
    .l2r_req_ready (l2r_req_ready),
    .l2r_req_addr  (l2r_req_addr),
    .l2r_req_tag   (l2r_req_tag),
    .l2r_rsp_valid (l2r_rsp_valid),
    .l2r_rsp_ready (l2r_rsp_ready_reg),
    .l2r_rsp_tag   (l2r_rsp_tag),
    .l2r_rsp_data  (l2r_rsp_data),
    .fill_valid    (fill_valid),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice chains are gated with the scan enable, so that in functional mode
  // the chain ports of the far slices carry no path across the die.
  logic [3:0] slice_scan_out [8];

  for (genvar s = 0; s < 8; s++) begin : g_slice
    vbw_slice u_slice (
      .clk             (clk_core),
      .rst_n           (slice_rst_n[s % 4]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*s +: 4] & {4{scan_en}}),
      .scan_out        (slice_scan_out[s]),
      .tile_valid      (slice_tile_valid[s]),
      .tile_data       (node_tile_word[s % 4]),
      .tile_credit     (slice_tile_credit[s]),
      .evict_valid     (slice_evict_valid[s]),
      .evict_addr      (slice_evict_addr[s]),
      .evict_data      (slice_evict_data[s]),
      .evict_credit    (slice_evict_credit[s]),
      .evict_ack       (slice_evict_ack[s]),
      .fill_req_valid  (slice_fill_req_valid[s]),
      .fill_req_addr   (slice_fill_req_addr[s]),
      .fill_req_credit (slice_fill_req_credit[s]),
      .fill_rsp_valid  (slice_fill_rsp_valid[s]),
      .fill_rsp_beat   (node_fill_tag[s % 4][3:0]),
      .fill_rsp_data   (node_fill_data[s % 4]),
      .flush_done      (slice_flush_done[s])
    );

    assign scan_out[4*s +: 4] = slice_scan_out[s] & {4{scan_en}};
  end

  assign scan_out[35:32] = 4'b0000;

endmodule
