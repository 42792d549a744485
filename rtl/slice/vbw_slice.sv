// ----------------------------------------------------------------------------
// vbw_slice.sv : visibility buffer slice, hardened partition
// ----------------------------------------------------------------------------

module vbw_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Tiles
  input  logic         tile_valid,
  input  logic [200:0] tile_data,
  output logic         tile_credit,

  // Evictions
  output logic         evict_valid,
  output logic [16:0]  evict_addr,
  output logic [255:0] evict_data,
  input  logic         evict_credit,
  input  logic         evict_ack,

  // Fills
  output logic         fill_req_valid,
  output logic [16:0]  fill_req_addr,
  input  logic         fill_req_credit,
  input  logic         fill_rsp_valid,
  input  logic [3:0]   fill_rsp_beat,
  input  logic [255:0] fill_rsp_data,

  // Flush
  output logic         flush_done
);

  localparam logic [1:0] FORMAT_TWO = 2'd1;
  localparam logic [1:0] FORMAT_RAW = 2'd2;

  // Slice-edge registers
  logic         rst_edge_n;
  logic         tile_valid_q;
  logic [200:0] tile_data_q;
  logic         tile_clk;
  logic         evict_credit_q;
  logic         evict_ack_q;
  logic         fill_req_credit_q;
  logic         fill_rsp_valid_q;
  logic [3:0]   fill_rsp_beat_q;
  logic [255:0] fill_rsp_data_q;
  logic         fill_rsp_clk;

  // Input FIFO
  logic         cand_valid;
  logic         cand_bypass;
  logic [2:0]   cand_index;
  logic [12:0]  cand_addr;
  logic         cand_flush;
  logic         fifo_issue;
  logic         fifo_rewind;
  logic [2:0]   fifo_rewind_index;
  logic         fifo_retire;
  logic [2:0]   fifo_read_index;
  logic [63:0]  fifo_read_cover;
  logic [119:0] fifo_read_tile;
  logic [2:0]   fifo_read_func;
  logic [12:0]  fifo_read_addr;
  logic         fifo_read_full;
  logic [2:0]   fifo_age_index;
  logic [4:0]   fifo_age;
  logic         fifo_contended;

  // Hazard table
  logic         hazard_forward;
  logic         hazard_bypass;
  logic         hazard_issue;
  logic         hazard_cancel;
  logic [3:0]   hazard_cancel_stage;

  // Tag pipeline
  logic         lookup_probe;
  logic         lookup_start;
  logic [5:0]   lookup_set;
  logic [6:0]   lookup_tag;
  logic         lookup_cancel;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic         touch;
  logic [5:0]   touch_set;
  logic [1:0]   touch_way;
  logic [5:0]   victim_set;
  logic [1:0]   victim_way;
  logic         victim_valid;
  logic [7:0]   query_line;
  logic         query_valid;
  logic         tag_read;
  logic [7:0]   tag_read_line;
  logic [6:0]   tag_read_data;
  logic         tag_alloc;
  logic [7:0]   tag_alloc_line;
  logic [6:0]   tag_alloc_tag;
  logic         tag_invalidate;
  logic [7:0]   tag_invalidate_line;
  logic         tag_invalidate_all;

  // Record, mask and state memories
  logic         ctrl_record_read;
  logic         ctrl_record_write;
  logic         ctrl_record_write_raw;
  logic         ctrl_record_through;
  logic [7:0]   ctrl_record_addr;
  logic [127:0] pipe_record_a;
  logic [127:0] pipe_record_b;
  logic [63:0]  pipe_mask;
  logic         record_write;
  logic         mask_write;
  logic [7:0]   record_addr;
  logic [127:0] record_a_in;
  logic [127:0] record_b_in;
  logic [63:0]  mask_in;
  logic [127:0] record_a;
  logic [127:0] record_b;
  logic [63:0]  mask;
  logic [63:0]  stored_select;

  // Tile operands
  logic         tile_load;
  logic         operand_clk;
  logic [87:0]  operand_plane;
  logic [63:0]  operand_coverage;
  logic [2:0]   operand_func;

  // Lanes
  logic             lanes_load;
  logic             lanes_forward;
  logic             lanes_use_raw;
  logic             lanes_batch_valid;
  logic [1:0]       lanes_batch;
  logic [1:0]       lanes_entry;
  logic             lanes_step;
  logic             lanes_bank_hold;
  logic [1:0]       lanes_result_entry;
  logic [63:0]      pass;
  logic [63:0]      pixel_select;
  logic [23:0]      result_depth [LANES];
  logic [LANES-1:0] result_pass;

  // Encoder
  logic         encoder_base_load;
  logic         encoder_decide;
  logic         encoder_forward;
  logic         encoder_raw_finish;
  logic         encoder_raw_any_pass;
  logic         encoder_raw_all_pass;
  logic [4:0]   encoder_raw_slot;
  logic         encoder_raw_dirty;
  logic [127:0] write_a;
  logic [127:0] write_b;
  logic [63:0]  write_mask;
  logic         write_needed;
  logic         turn_raw;
  logic         raw_now;
  logic [31:0]  tile_id;

  // Raw store
  logic         raw_engine_active;
  logic         raw_engine_read;
  logic         raw_engine_write;
  logic [7:0]   raw_engine_addr;
  logic [7:0]   raw_engine_line;
  logic         raw_engine_half;
  logic [2:0]   raw_engine_row;
  logic         raw_use_raw_ids;
  logic         ctrl_raw_alloc;
  logic [7:0]   ctrl_raw_alloc_line;
  logic         raw_alloc;
  logic [7:0]   raw_alloc_line;
  logic [4:0]   raw_alloc_slot;
  logic         raw_release;
  logic [4:0]   raw_release_index;
  logic         raw_release_all;
  logic         raw_free_low;
  logic         raw_reserve_next;
  logic         raw_reserve_occupied;
  logic [7:0]   raw_reserve_line;
  logic         raw_record_keep;
  logic [4:0]   raw_record_slot;
  logic [7:0]   raw_record_line;
  logic [447:0] row_data;
  logic [23:0]  row_depth [8];

  // Packer
  logic         packer_ready;
  logic         packer_rows_done;
  logic         packer_all_acked;
  logic         packer_start;
  logic [5:0]   packer_set;
  logic [12:0]  packer_addr;
  logic [6:0]   packer_raw_read;
  logic [7:0]   packer_raw_addr [7];
  logic         packer_query_pending;

  // Fill
  logic         fill_start;
  logic [7:0]   fill_line;
  logic [12:0]  fill_addr;
  logic         fill_zero;
  logic         fill_done;
  logic [12:0]  fill_pending_addr;
  logic         fill_record_write;
  logic         fill_mask_write;
  logic [7:0]   fill_record_line;
  logic [127:0] fill_record_a;
  logic [127:0] fill_record_b;
  logic [63:0]  fill_mask;
  logic [6:0]   fill_raw_write;
  logic [7:0]   fill_raw_addr [7];
  logic [63:0]  fill_raw_data [7];
  logic         fill_slot_alloc;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, so the scan inputs have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'd0;

  // ==========================================================================
  // Slice-edge input registers
  // ==========================================================================

  // The reset is registered at the edge like every other input, because it
  // fans out to every control flop of the slice.
  always_ff @(posedge clk) begin
    rst_edge_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      tile_valid_q      <= 1'b0;
      evict_credit_q    <= 1'b0;
      evict_ack_q       <= 1'b0;
      fill_req_credit_q <= 1'b0;
      fill_rsp_valid_q  <= 1'b0;
      fill_rsp_beat_q   <= 4'd0;
    end else begin
      tile_valid_q      <= tile_valid;
      evict_credit_q    <= evict_credit;
      evict_ack_q       <= evict_ack;
      fill_req_credit_q <= fill_req_credit;
      fill_rsp_valid_q  <= fill_rsp_valid;
      fill_rsp_beat_q   <= fill_rsp_beat;
    end
  end

  vbw_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_valid),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_data_q <= tile_data;
  end

  vbw_clock_gate u_fill_rsp_gate (
    .clk       (clk),
    .enable    (fill_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_rsp_clk)
  );

  always_ff @(posedge fill_rsp_clk) begin
    fill_rsp_data_q <= fill_rsp_data;
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  vbw_tile_in u_tile_in (
    .clk          (clk),
    .rst_n        (rst_edge_n),
    .scan_en      (scan_en),
    .in_valid     (tile_valid_q),
    .in_data      (tile_data_q),
    .cand_valid   (cand_valid),
    .cand_bypass  (cand_bypass),
    .cand_index   (cand_index),
    .cand_addr    (cand_addr),
    .cand_flush   (cand_flush),
    .issue        (fifo_issue),
    .rewind       (fifo_rewind),
    .rewind_index (fifo_rewind_index),
    .retire       (fifo_retire),
    .tile_credit  (tile_credit),
    .read_index   (fifo_read_index),
    .read_cover   (fifo_read_cover),
    .read_tile    (fifo_read_tile),
    .read_func    (fifo_read_func),
    .read_addr    (fifo_read_addr),
    .read_full    (fifo_read_full),
    .age_index    (fifo_age_index),
    .age          (fifo_age),
    .contended    (fifo_contended)
  );

  // ==========================================================================
  // Hazard table and tag pipeline
  // ==========================================================================

  vbw_hazard u_hazard (
    .clk          (clk),
    .rst_n        (rst_edge_n),
    .cand_addr    (cand_addr),
    .issue        (hazard_issue),
    .cancel       (hazard_cancel),
    .cancel_stage (hazard_cancel_stage),
    .forward      (hazard_forward),
    .bypass       (hazard_bypass)
  );

  vbw_tag_pipe u_tag_pipe (
    .clk             (clk),
    .rst_n           (rst_edge_n),
    .scan_en         (scan_en),
    .lookup_probe    (lookup_probe),
    .lookup_start    (lookup_start),
    .lookup_set      (lookup_set),
    .lookup_tag      (lookup_tag),
    .lookup_cancel   (lookup_cancel),
    .lookup_hit      (lookup_hit),
    .lookup_way      (lookup_way),
    .touch           (touch),
    .touch_set       (touch_set),
    .touch_way       (touch_way),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .victim_valid    (victim_valid),
    .query_line      (query_line),
    .query_valid     (query_valid),
    .tag_read        (tag_read),
    .tag_read_line   (tag_read_line),
    .tag_read_data   (tag_read_data),
    .alloc           (tag_alloc),
    .alloc_line      (tag_alloc_line),
    .alloc_tag       (tag_alloc_tag),
    .invalidate      (tag_invalidate),
    .invalidate_line (tag_invalidate_line),
    .invalidate_all  (tag_invalidate_all)
  );

  // ==========================================================================
  // Record, mask and state memories
  // ==========================================================================

  // A tile turning raw writes a raw record with its new slot, while the
  // write register keeps the base planes for the row write-back.
  assign pipe_record_a = ctrl_record_write_raw ? {raw_alloc_slot, 1'b1, FORMAT_RAW, 120'd0} : write_a;
  assign pipe_record_b = ctrl_record_write_raw ? 128'd0 : write_b;
  assign pipe_mask     = ctrl_record_write_raw ? 64'd0 : write_mask;

  // Fills write only while the pipeline is drained, so the two sources never
  // meet.
  assign record_write = ctrl_record_write | fill_record_write;
  assign mask_write   = ctrl_record_write | fill_mask_write;
  assign record_addr  = (fill_record_write | fill_mask_write) ? fill_record_line : ctrl_record_addr;
  assign record_a_in  = fill_record_write ? fill_record_a : pipe_record_a;
  assign record_b_in  = fill_record_write ? fill_record_b : pipe_record_b;
  assign mask_in      = fill_mask_write ? fill_mask : pipe_mask;

  vbw_sram_256x128 u_record_a (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .scan_en       (scan_en),
    .read_en       (ctrl_record_read),
    .write_en      (record_write),
    .write_through (ctrl_record_through),
    .addr          (record_addr),
    .write_data    (record_a_in),
    .read_data     (record_a)
  );

  vbw_sram_256x128 u_record_b (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .scan_en       (scan_en),
    .read_en       (ctrl_record_read),
    .write_en      (record_write),
    .write_through (ctrl_record_through),
    .addr          (record_addr),
    .write_data    (record_b_in),
    .read_data     (record_b)
  );

  vbw_sram_256x64 u_mask (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .scan_en       (scan_en),
    .read_en       (ctrl_record_read),
    .write_en      (mask_write),
    .write_through (ctrl_record_through),
    .addr          (record_addr),
    .write_data    (mask_in),
    .read_data     (mask)
  );

  assign stored_select = (record_a[121:120] == FORMAT_TWO) ? mask : 64'd0;

  // ==========================================================================
  // Depth lanes and encoder
  // ==========================================================================

  vbw_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (tile_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_plane    <= fifo_read_tile[87:0];
    operand_coverage <= fifo_read_cover;
    operand_func     <= fifo_read_func;
  end

  for (genvar j = 0; j < 8; j++) begin : g_row_depth
    assign row_depth[j] = row_data[56*j +: 24];
  end

  vbw_depth_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .scan_en       (scan_en),
    .load          (lanes_load),
    .new_plane     (operand_plane),
    .old0_plane    (record_a[87:0]),
    .old1_plane    (record_b[87:0]),
    .coverage      (operand_coverage),
    .select        (stored_select),
    .func          (operand_func),
    .forward       (lanes_forward),
    .batch_valid   (lanes_batch_valid),
    .batch         (lanes_batch),
    .entry         (lanes_entry),
    .step          (lanes_step),
    .use_raw       (lanes_use_raw),
    .bank_hold     (lanes_bank_hold),
    .raw_depth     (row_depth),
    .pass          (pass),
    .pixel_select  (pixel_select),
    .result_entry  (lanes_result_entry),
    .result_depth  (result_depth),
    .result_pass   (result_pass)
  );

  vbw_tile_encoder u_encoder (
    .clk          (clk),
    .rst_n        (rst_edge_n),
    .scan_en      (scan_en),
    .base_load    (encoder_base_load),
    .record_a     (record_a),
    .record_b     (record_b),
    .tile_word    (fifo_read_tile),
    .decide       (encoder_decide),
    .forward      (encoder_forward),
    .pass         (pass),
    .pixel_select (pixel_select),
    .raw_finish   (encoder_raw_finish),
    .raw_any_pass (encoder_raw_any_pass),
    .raw_all_pass (encoder_raw_all_pass),
    .raw_slot     (encoder_raw_slot),
    .raw_dirty    (encoder_raw_dirty),
    .write_a      (write_a),
    .write_b      (write_b),
    .write_mask   (write_mask),
    .write_needed (write_needed),
    .turn_raw     (turn_raw),
    .raw_now      (raw_now),
    .tile_id      (tile_id)
  );

  // ==========================================================================
  // Raw store
  // ==========================================================================

  assign raw_alloc      = ctrl_raw_alloc | fill_slot_alloc;
  assign raw_alloc_line = fill_slot_alloc ? fill_record_line : ctrl_raw_alloc_line;

  vbw_raw_store #(
    .LANES (LANES)
  ) u_raw_store (
    .clk              (clk),
    .rst_n            (rst_edge_n),
    .scan_en          (scan_en),
    .engine_active    (raw_engine_active),
    .engine_read      (raw_engine_read),
    .engine_write     (raw_engine_write),
    .engine_addr      (raw_engine_addr),
    .engine_line      (raw_engine_line),
    .engine_half      (raw_engine_half),
    .use_raw_ids      (raw_use_raw_ids),
    .result_depth     (result_depth),
    .result_pass      (result_pass),
    .kept_source      (write_mask[8*raw_engine_row +: 8]),
    .tile_id          (tile_id),
    .base_id0         (write_a[119:88]),
    .base_id1         (write_b[119:88]),
    .packer_read      (packer_raw_read),
    .packer_addr      (packer_raw_addr),
    .fill_write       (fill_raw_write),
    .fill_addr        (fill_raw_addr),
    .fill_data        (fill_raw_data),
    .row_data         (row_data),
    .alloc            (raw_alloc),
    .alloc_line       (raw_alloc_line),
    .alloc_slot       (raw_alloc_slot),
    .release_slot     (raw_release),
    .release_index    (raw_release_index),
    .release_all      (raw_release_all),
    .free_low         (raw_free_low),
    .reserve_next     (raw_reserve_next),
    .reserve_occupied (raw_reserve_occupied),
    .reserve_line     (raw_reserve_line),
    .record_keep      (raw_record_keep),
    .record_slot      (raw_record_slot),
    .record_line      (raw_record_line)
  );

  // ==========================================================================
  // Eviction packer and fill
  // ==========================================================================

  // Tile address from the tag and set of the line
  assign packer_addr = {tag_read_data[6:3], packer_set[5:3], tag_read_data[2:0], packer_set[2:0]};

  vbw_evict_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .scan_en       (scan_en),
    .job_ready     (packer_ready),
    .job_start     (packer_start),
    .job_addr      (packer_addr),
    .job_format    (record_a[121:120]),
    .job_record    ({8'd0, record_b[119:0], 6'd0, record_a[121:120], record_a[119:0]}),
    .job_mask      (mask),
    .job_slot      (record_a[127:123]),
    .rows_done     (packer_rows_done),
    .raw_read      (packer_raw_read),
    .raw_addr      (packer_raw_addr),
    .raw_data      (row_data),
    .evict_valid   (evict_valid),
    .evict_addr    (evict_addr),
    .evict_data    (evict_data),
    .evict_credit  (evict_credit_q),
    .evict_ack     (evict_ack_q),
    .query_addr    (fill_pending_addr),
    .query_pending (packer_query_pending),
    .all_acked     (packer_all_acked)
  );

  vbw_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_edge_n),
    .start         (fill_start),
    .start_line    (fill_line),
    .start_addr    (fill_addr),
    .start_zero    (fill_zero),
    .done          (fill_done),
    .pending_addr  (fill_pending_addr),
    .pending_match (packer_query_pending),
    .req_valid     (fill_req_valid),
    .req_addr      (fill_req_addr),
    .req_credit    (fill_req_credit_q),
    .rsp_valid     (fill_rsp_valid_q),
    .rsp_beat      (fill_rsp_beat_q),
    .rsp_data      (fill_rsp_data_q),
    .record_write  (fill_record_write),
    .mask_write    (fill_mask_write),
    .line          (fill_record_line),
    .record_a      (fill_record_a),
    .record_b      (fill_record_b),
    .mask          (fill_mask),
    .raw_write     (fill_raw_write),
    .raw_addr      (fill_raw_addr),
    .raw_data      (fill_raw_data),
    .slot_alloc    (fill_slot_alloc),
    .slot_index    (raw_alloc_slot)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  vbw_slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_edge_n),
    .cand_valid           (cand_valid),
    .cand_bypass          (cand_bypass),
    .cand_index           (cand_index),
    .cand_addr            (cand_addr),
    .cand_flush           (cand_flush),
    .fifo_issue           (fifo_issue),
    .fifo_rewind          (fifo_rewind),
    .fifo_rewind_index    (fifo_rewind_index),
    .fifo_retire          (fifo_retire),
    .fifo_read_index      (fifo_read_index),
    .fifo_read_addr       (fifo_read_addr),
    .fifo_read_full       (fifo_read_full),
    .fifo_age_index       (fifo_age_index),
    .fifo_age             (fifo_age),
    .fifo_contended       (fifo_contended),
    .hazard_forward       (hazard_forward),
    .hazard_bypass        (hazard_bypass),
    .hazard_issue         (hazard_issue),
    .hazard_cancel        (hazard_cancel),
    .hazard_cancel_stage  (hazard_cancel_stage),
    .lookup_probe         (lookup_probe),
    .lookup_start         (lookup_start),
    .lookup_set           (lookup_set),
    .lookup_tag           (lookup_tag),
    .lookup_cancel        (lookup_cancel),
    .lookup_hit           (lookup_hit),
    .lookup_way           (lookup_way),
    .touch                (touch),
    .touch_set            (touch_set),
    .touch_way            (touch_way),
    .victim_set           (victim_set),
    .victim_way           (victim_way),
    .victim_valid         (victim_valid),
    .query_line           (query_line),
    .query_valid          (query_valid),
    .tag_read             (tag_read),
    .tag_read_line        (tag_read_line),
    .tag_alloc            (tag_alloc),
    .tag_alloc_line       (tag_alloc_line),
    .tag_alloc_tag        (tag_alloc_tag),
    .tag_invalidate       (tag_invalidate),
    .tag_invalidate_line  (tag_invalidate_line),
    .tag_invalidate_all   (tag_invalidate_all),
    .record_read          (ctrl_record_read),
    .record_write         (ctrl_record_write),
    .record_write_raw     (ctrl_record_write_raw),
    .record_through       (ctrl_record_through),
    .record_addr          (ctrl_record_addr),
    .record_state         (record_a[127:120]),
    .tile_load            (tile_load),
    .lanes_load           (lanes_load),
    .lanes_forward        (lanes_forward),
    .lanes_use_raw        (lanes_use_raw),
    .lanes_batch_valid    (lanes_batch_valid),
    .lanes_batch          (lanes_batch),
    .lanes_entry          (lanes_entry),
    .lanes_step           (lanes_step),
    .lanes_bank_hold      (lanes_bank_hold),
    .lanes_result_entry   (lanes_result_entry),
    .lanes_result_pass    (result_pass),
    .encoder_base_load    (encoder_base_load),
    .encoder_decide       (encoder_decide),
    .encoder_forward      (encoder_forward),
    .encoder_raw_finish   (encoder_raw_finish),
    .encoder_raw_any_pass (encoder_raw_any_pass),
    .encoder_raw_all_pass (encoder_raw_all_pass),
    .encoder_raw_slot     (encoder_raw_slot),
    .encoder_raw_dirty    (encoder_raw_dirty),
    .encoder_write_needed (write_needed),
    .encoder_turn_raw     (turn_raw),
    .encoder_raw_now      (raw_now),
    .raw_engine_active    (raw_engine_active),
    .raw_engine_read      (raw_engine_read),
    .raw_engine_write     (raw_engine_write),
    .raw_engine_addr      (raw_engine_addr),
    .raw_engine_line      (raw_engine_line),
    .raw_engine_half      (raw_engine_half),
    .raw_engine_row       (raw_engine_row),
    .raw_use_raw_ids      (raw_use_raw_ids),
    .raw_record_keep      (raw_record_keep),
    .raw_record_slot      (raw_record_slot),
    .raw_record_line      (raw_record_line),
    .raw_alloc            (ctrl_raw_alloc),
    .raw_alloc_line       (ctrl_raw_alloc_line),
    .raw_alloc_slot       (raw_alloc_slot),
    .raw_release          (raw_release),
    .raw_release_index    (raw_release_index),
    .raw_release_all      (raw_release_all),
    .raw_free_low         (raw_free_low),
    .raw_reserve_next     (raw_reserve_next),
    .raw_reserve_occupied (raw_reserve_occupied),
    .raw_reserve_line     (raw_reserve_line),
    .packer_ready         (packer_ready),
    .packer_rows_done     (packer_rows_done),
    .packer_all_acked     (packer_all_acked),
    .packer_start         (packer_start),
    .packer_set           (packer_set),
    .fill_start           (fill_start),
    .fill_line            (fill_line),
    .fill_addr            (fill_addr),
    .fill_zero            (fill_zero),
    .fill_done            (fill_done),
    .flush_done           (flush_done)
  );

endmodule
