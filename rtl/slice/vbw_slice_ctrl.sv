// ----------------------------------------------------------------------------
// vbw_slice_ctrl.sv : issue, pipeline stages and slice sequences
// ----------------------------------------------------------------------------

module vbw_slice_ctrl #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // Input FIFO
  input  logic              cand_valid,
  input  logic              cand_bypass,
  input  logic [2:0]        cand_index,
  input  logic [12:0]       cand_addr,
  input  logic              cand_flush,
  output logic              fifo_issue,
  output logic              fifo_rewind,
  output logic [2:0]        fifo_rewind_index,
  output logic              fifo_retire,
  output logic [2:0]        fifo_read_index,
  input  logic [12:0]       fifo_read_addr,
  input  logic              fifo_read_full,
  output logic [2:0]        fifo_age_index,
  input  logic [4:0]        fifo_age,
  input  logic              fifo_contended,

  // Hazard table
  input  logic              hazard_forward,
  input  logic              hazard_bypass,
  output logic              hazard_issue,
  output logic              hazard_cancel,
  output logic [3:0]        hazard_cancel_stage,

  // Tag pipeline
  output logic              lookup_probe,
  output logic              lookup_start,
  output logic [5:0]        lookup_set,
  output logic [6:0]        lookup_tag,
  output logic              lookup_cancel,
  input  logic              lookup_hit,
  input  logic [1:0]        lookup_way,
  output logic              touch,
  output logic [5:0]        touch_set,
  output logic [1:0]        touch_way,
  output logic [5:0]        victim_set,
  input  logic [1:0]        victim_way,
  input  logic              victim_valid,
  output logic [7:0]        query_line,
  input  logic              query_valid,
  output logic              tag_read,
  output logic [7:0]        tag_read_line,
  output logic              tag_alloc,
  output logic [7:0]        tag_alloc_line,
  output logic [6:0]        tag_alloc_tag,
  output logic              tag_invalidate,
  output logic [7:0]        tag_invalidate_line,
  output logic              tag_invalidate_all,

  // Record, mask and state SRAM requests
  output logic              record_read,
  output logic              record_write,
  output logic              record_write_raw,
  output logic              record_through,
  output logic [7:0]        record_addr,
  input  logic [7:0]        record_state,

  // Depth lanes
  output logic              tile_load,
  output logic              lanes_load,
  output logic              lanes_forward,
  output logic              lanes_use_raw,
  output logic              lanes_batch_valid,
  output logic [1:0]        lanes_batch,
  output logic [1:0]        lanes_entry,
  output logic              lanes_step,
  output logic              lanes_bank_hold,
  output logic [1:0]        lanes_result_entry,
  input  logic [LANES-1:0]  lanes_result_pass,

  // Tile encoder
  output logic              encoder_base_load,
  output logic              encoder_decide,
  output logic              encoder_forward,
  output logic              encoder_raw_finish,
  output logic              encoder_raw_any_pass,
  output logic              encoder_raw_all_pass,
  output logic [4:0]        encoder_raw_slot,
  output logic              encoder_raw_dirty,
  input  logic              encoder_write_needed,
  input  logic              encoder_turn_raw,
  input  logic              encoder_raw_now,

  // Raw store
  output logic              raw_engine_active,
  output logic              raw_engine_read,
  output logic              raw_engine_write,
  output logic [7:0]        raw_engine_addr,
  output logic [7:0]        raw_engine_line,
  output logic              raw_engine_half,
  output logic [2:0]        raw_engine_row,
  output logic              raw_use_raw_ids,
  output logic              raw_record_keep,
  output logic [4:0]        raw_record_slot,
  output logic [7:0]        raw_record_line,
  output logic              raw_alloc,
  output logic [7:0]        raw_alloc_line,
  input  logic [4:0]        raw_alloc_slot,
  output logic              raw_release,
  output logic [4:0]        raw_release_index,
  output logic              raw_release_all,
  input  logic              raw_free_low,
  output logic              raw_reserve_next,
  input  logic              raw_reserve_occupied,
  input  logic [7:0]        raw_reserve_line,

  // Eviction packer
  input  logic              packer_ready,
  input  logic              packer_rows_done,
  input  logic              packer_all_acked,
  output logic              packer_start,
  output logic [5:0]        packer_set,

  // Fill
  output logic              fill_start,
  output logic [7:0]        fill_line,
  output logic [12:0]       fill_addr,
  output logic              fill_zero,
  input  logic              fill_done,

  // Flush
  output logic              flush_done
);


  localparam int STAGES = 14;

  localparam logic [1:0] FORMAT_RAW = 2'd2;

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    MISS_VICTIM,
    MISS_FILL,
    MISS_WAIT,
    MISS_TAG,
    BANK_WAIT,
    BANK_ROWS,
    FLUSH_LINE,
    FLUSH_NEXT,
    FLUSH_CLEAR,
    FLUSH_ACK,
    RESERVE_SCAN,
    EVICT_READ,
    EVICT_WAIT,
    EVICT_CHECK,
    EVICT_ROWS,
    EVICT_FREE,
    SETTLE
  } state_t;

  typedef enum logic [1:0] {
    TASK_MISS,
    TASK_FLUSH,
    TASK_RESERVE
  } task_t;

  // Pipeline stages
  logic [STAGES:1]  stage_valid;
  logic [2:0]       stage_index   [1:STAGES];
  logic [STAGES:1]  stage_forward;
  logic [6:1]       stage_bypass;
  logic [STAGES:1]  stage_fresh;
  logic [5:0]       stage_set     [1:STAGES];
  logic [6:0]       stage_tag     [1:7];
  logic [1:0]       stage_way     [1:STAGES];
  logic             hit6;

  // Issue and retire
  logic [1:0]       phase;
  logic             grid_open;
  logic             pipe_empty;
  logic             issue_tile;
  logic             issue_flush;
  logic             replay_exempt;
  logic             retire_tile;
  logic             write_tile;
  logic             bank_last;
  logic [12:0]      stage6_addr;
  logic [12:0]      stage7_addr;
  logic             match_park;
  logic             match_engine;
  logic             match_tail;
  logic             raw_match;
  logic             raw_dead;
  logic             raw_ending;
  logic             raw_hold;
  logic             raw_throttle;

  // Cancel
  logic             cancel_at13;
  logic             raw_at7;
  logic             park_at7;
  logic             leave_at7;
  logic             plane_tail;
  logic             drop_engine;
  logic             drop_raw;
  logic             cancel_at6;
  logic             cancel;
  logic [3:0]       kill_stage;
  logic [2:0]       cancel_index;
  logic [7:0]       cancel_line;
  logic [5:0]       cancel_set;
  task_t            cancel_task;

  // Sequences
  state_t           state;
  state_t           evict_return;
  task_t            pending;
  logic [2:0]       seq_index;
  logic [7:0]       seq_line;
  logic [5:0]       seq_set;
  logic [7:0]       evict_line;
  logic [7:0]       walk_line;
  logic [4:0]       row_count;

  // Parked raw tile
  logic             park_valid;
  logic [2:0]       park_index;
  logic [7:0]       park_line;
  logic [12:0]      park_addr;
  logic [4:0]       park_slot;
  logic             park_dirty;

  // Raw row engine
  logic             engine_take;
  logic             engine_valid;
  logic [3:0]       engine_count;
  logic [2:0]       engine_index;
  logic [7:0]       engine_line;
  logic [12:0]      engine_addr;
  logic [4:0]       engine_slot;
  logic             engine_dirty;
  logic             engine_any_pass;
  logic             engine_all_pass;
  logic             engine_first;
  logic             engine_last;
  logic             engine_load;
  logic             row_write;
  logic [2:0]       engine_row;
  logic [7:0]       half_pass;
  logic             engine_same;
  logic             park_same;

  // Raw record write
  logic             tail_valid;
  logic             tail_finish;
  logic             tail_write;
  logic [7:0]       tail_line;
  logic [12:0]      tail_addr;
  logic [4:0]       tail_slot;
  logic             tail_dirty;
  logic             tail_any_pass;
  logic             tail_all_pass;
  logic             raw_idle;

  // Registered lane controls
  logic [STAGES:1]  next_valid;
  logic             pipe_batch_valid;
  logic [1:0]       pipe_batch;
  logic             pipe_step;
  logic             raw_lanes;
  logic             raw_batch_valid;
  logic [1:0]       raw_batch;
  logic             raw_step;
  logic             raw_next_active;
  logic [3:0]       raw_next_count;
  logic             raw_next_compute;
  logic [2:0]       raw_next_row;

  // ==========================================================================
  // Stage tracking
  // ==========================================================================

  assign pipe_empty = !(|stage_valid);

  // The slot grid restarts only at an empty pipeline, so an issue never meets
  // a cancel at stage 6, 7 or 13.
  assign grid_open = pipe_empty || (phase == 2'd0);

  always_comb begin
    next_valid[1] = issue_tile;
    for (int s = 1; s < STAGES; s++) begin
      next_valid[s+1] = stage_valid[s] && !(cancel && (s <= int'(kill_stage)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      phase       <= 2'd0;
    end else begin
      stage_valid <= next_valid;
      if (issue_tile && pipe_empty) begin
        phase <= 2'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[1]   <= cand_index;
    stage_forward[1] <= hazard_forward;
    stage_bypass[1]  <= hazard_bypass;
    stage_fresh[1]   <= cand_bypass;
    stage_set[1]     <= {cand_addr[8:6], cand_addr[2:0]};
    stage_tag[1]     <= {cand_addr[12:9], cand_addr[5:3]};
    stage_way[1]     <= 2'd0;
    for (int s = 1; s < 7; s++) begin
      stage_tag[s+1] <= stage_tag[s];
    end
    for (int s = 1; s < 6; s++) begin
      stage_bypass[s+1] <= stage_bypass[s];
    end
    for (int s = 1; s < STAGES; s++) begin
      stage_index[s+1]   <= stage_index[s];
      stage_forward[s+1] <= stage_forward[s];
      stage_fresh[s+1]   <= stage_fresh[s];
      stage_set[s+1]     <= stage_set[s];
      stage_way[s+1]     <= stage_way[s];
    end
    stage_way[6] <= lookup_way;
    hit6         <= lookup_hit;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // While the rows run, one tile at a time goes down to stage 7. With a tile
  // parked, the next one is issued no earlier than count 8, so that it reaches
  // stage 7 at count 15 or later, when the park has moved on to the engine.
  // A tile at stage 7 therefore always finds the park free. No tile issues
  // while a one-plane tail may take out the tiles behind it.
  assign raw_throttle = (engine_valid && (|stage_valid[6:1])) ||
                        (park_valid && !(engine_valid && engine_count[3])) ||
                        engine_same || park_same;

  // The tile replayed after its own fill may issue below the raw reserve: its
  // line either holds the slot that the fill took or the fill took none.
  assign issue_tile = (state == IDLE) && cand_valid && !cand_flush && grid_open &&
                      (!raw_free_low || replay_exempt) && !raw_throttle;
  assign issue_flush = (state == IDLE) && cand_valid && cand_flush;

  assign lookup_probe = (state == IDLE) && cand_valid;
  assign lookup_start = issue_tile;
  assign lookup_set   = {cand_addr[8:6], cand_addr[2:0]};
  assign lookup_tag   = {cand_addr[12:9], cand_addr[5:3]};
  assign hazard_issue = issue_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_exempt <= 1'b0;
    end else if (state == MISS_TAG) begin
      replay_exempt <= 1'b1;
    end else if (issue_tile || cancel) begin
      replay_exempt <= 1'b0;
    end
  end

  // ==========================================================================
  // Cancel
  // ==========================================================================

  // A tile on the line of a parked, running or finishing raw tile has read its
  // record before that tile's record write. A raw-line tile parks behind it,
  // since its stale record still names the line's slot, unless that tile's
  // pixels all pass and the line turns into one plane. Any other tile leaves
  // at stage 7 and is issued again. The compares are registered at stage 6
  // to keep them off the cancel path.
  assign stage6_addr = {stage_tag[6][6:3], stage_set[6][5:3], stage_tag[6][2:0], stage_set[6][2:0]};
  assign stage7_addr = {stage_tag[7][6:3], stage_set[7][5:3], stage_tag[7][2:0], stage_set[7][2:0]};

  assign match_park   = park_valid && (stage6_addr == park_addr);
  assign match_engine = engine_valid && (stage6_addr == engine_addr);
  assign match_tail   = tail_valid && (stage6_addr == tail_addr);

  always_ff @(posedge clk) begin
    raw_match  <= match_park || match_engine || match_tail;
    raw_dead   <= match_tail && tail_all_pass;
    raw_ending <= match_engine && engine_last;
  end

  // A match with count 15 learns the tail's result one cycle later
  assign raw_hold = raw_dead || (raw_ending && tail_all_pass);

  // A tile turning raw (stage 13) cancels the younger tiles and stays. A tile
  // on a raw line (stage 7) leaves the pipeline for the park, and the younger
  // tiles are issued again. Every other tile at stage 7 that meets a raw tile
  // ahead of it is issued again itself. A miss (stage 6) leaves the pipeline
  // to be replayed after the fill. The oldest wins.
  assign cancel_at13 = stage_valid[13] && encoder_raw_now;
  assign raw_at7     = !stage_forward[7] && (record_state[1:0] == FORMAT_RAW);
  assign park_at7    = stage_valid[7] && raw_at7 && !raw_hold;
  assign leave_at7   = stage_valid[7] && (raw_at7 || raw_match || park_valid || engine_valid);
  assign cancel_at6  = stage_valid[6] && !hit6;

  // A tail whose pixels all passed turns its line into one plane and frees
  // the slot. A tile of that line behind it, in the engine at count 0 or in
  // the park, is taken out with every younger tile and issued again. Both
  // line compares are registered at count 15.
  assign plane_tail  = tail_finish && tail_all_pass;
  assign drop_engine = plane_tail && engine_same;
  assign drop_raw    = plane_tail && (engine_same || park_same);

  always_comb begin
    cancel       = 1'b1;
    cancel_task  = TASK_MISS;
    kill_stage   = 4'd12;
    cancel_index = stage_index[13] + 3'd1;
    cancel_set   = stage_set[13];
    cancel_line  = {stage_set[13], stage_way[13]};
    if (cancel_at13) begin
      kill_stage = 4'd12;
    end else if (drop_raw) begin
      kill_stage   = 4'd7;
      cancel_index = drop_engine ? engine_index : park_index;
    end else if (leave_at7) begin
      kill_stage   = 4'd7;
      cancel_index = stage_index[7] + {2'd0, park_at7};
    end else if (cancel_at6) begin
      cancel_task  = TASK_MISS;
      kill_stage   = 4'd6;
      cancel_index = stage_index[6];
      cancel_set   = stage_set[6];
      cancel_line  = {stage_set[6], stage_way[6]};
    end else begin
      cancel = 1'b0;
    end
  end

  assign fifo_rewind         = cancel;
  assign fifo_rewind_index   = cancel_index;
  assign hazard_cancel       = cancel;
  assign hazard_cancel_stage = kill_stage;
  assign lookup_cancel       = cancel;
  assign lanes_bank_hold     = cancel_at13;

  // ==========================================================================
  // Retire
  // ==========================================================================

  assign retire_tile = stage_valid[14] && !encoder_turn_raw;
  assign write_tile  = retire_tile && encoder_write_needed;
  assign bank_last   = (state == BANK_ROWS) && (row_count[2:0] == 3'd7);

  assign fifo_issue  = issue_tile || issue_flush;
  assign fifo_retire = retire_tile || tail_write || bank_last ||
                       ((state == FLUSH_ACK) && packer_all_acked);

  // The three retire sources never meet, and a turning-raw tile never
  // retires while a raw record is pending, so the line is chosen by flops.
  assign touch = retire_tile || tail_write || bank_last;

  always_comb begin
    touch_set = seq_line[7:2];
    touch_way = seq_line[1:0];
    if (stage_valid[14]) begin
      touch_set = stage_set[14];
      touch_way = stage_way[14];
    end else if (tail_valid) begin
      touch_set = tail_line[7:2];
      touch_way = tail_line[1:0];
    end
  end

  // ==========================================================================
  // Record SRAM requests
  // ==========================================================================

  always_comb begin
    record_read      = 1'b0;
    record_write     = 1'b0;
    record_write_raw = 1'b0;
    record_addr      = 8'd0;
    if (stage_valid[5] && lookup_hit) begin
      record_read = 1'b1;
      record_addr = {stage_set[5], lookup_way};
    end
    if (write_tile) begin
      record_write = 1'b1;
      record_addr  = {stage_set[14], stage_way[14]};
    end
    if (tail_write) begin
      record_write = encoder_write_needed;
      record_addr  = tail_line;
    end
    case (state)
      BANK_WAIT: begin
        record_write     = 1'b1;
        record_write_raw = 1'b1;
        record_addr      = {stage_set[14], stage_way[14]};
      end
      EVICT_READ: begin
        record_read = 1'b1;
        record_addr = evict_line;
      end
      default: begin
      end
    endcase
  end

  // A tile two slots behind a tile of its own address reads the record one
  // cycle before that tile writes it. The read registers then take the write
  // data in place of the macro output.
  assign record_through = stage_valid[6] && stage_bypass[6] && write_tile;

  // ==========================================================================
  // Lanes and encoder
  // ==========================================================================

  always_comb begin
    fifo_read_index    = seq_index;
    tile_load          = 1'b0;
    lanes_load         = 1'b0;
    lanes_forward      = 1'b0;
    lanes_result_entry = 2'd0;
    encoder_base_load  = 1'b0;

    // The tile's operands are read from the FIFO one stage ahead of the lane
    // load, so the load cycle starts from registers. The raw engine takes the
    // read port and the lanes for its own tile, and a tile at stage 6 or 7
    // then leaves the pipeline at stage 7 anyway.
    if (stage_valid[6]) begin
      fifo_read_index = stage_index[6];
      tile_load       = 1'b1;
    end
    if (engine_first) begin
      fifo_read_index   = engine_index;
      tile_load         = 1'b1;
      encoder_base_load = 1'b1;
    end
    if (stage_valid[7] && !engine_valid) begin
      lanes_load    = 1'b1;
      lanes_forward = stage_forward[7];
    end
    if (engine_load) begin
      lanes_load = 1'b1;
    end
    // The base and tile registers of a tile turning raw feed its row
    // write-back, so the younger tile at stage 9 must not reload them.
    if (stage_valid[9]) begin
      fifo_read_index   = stage_index[9];
      encoder_base_load = !cancel_at13;
    end
    if (state == BANK_ROWS) begin
      lanes_result_entry = row_count[2:1];
    end
  end

  // Batch controls are registered from the next stage state and the next
  // row count, because they fan out to every lane's operand select.
  assign raw_next_active = engine_take || (engine_valid && !engine_last && !drop_engine);
  assign raw_next_count  = engine_take ? 4'd0 : (engine_count + 4'd1);

  // Rows are evaluated two cycles after their read, at counts 2-5 and 10-13
  always_comb begin
    raw_next_compute = 1'b0;
    raw_next_row     = 3'd0;
    if ((raw_next_count >= 4'd2) && (raw_next_count < 4'd6)) begin
      raw_next_compute = 1'b1;
      raw_next_row     = 3'(raw_next_count - 4'd2);
    end else if ((raw_next_count >= 4'd10) && (raw_next_count < 4'd14)) begin
      raw_next_compute = 1'b1;
      raw_next_row     = 3'(raw_next_count - 4'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_batch_valid <= 1'b0;
      pipe_batch       <= 2'd0;
      pipe_step        <= 1'b0;
      raw_lanes        <= 1'b0;
      raw_batch_valid  <= 1'b0;
      raw_batch        <= 2'd0;
      raw_step         <= 1'b0;
    end else begin
      pipe_batch_valid <= |next_valid[11:8];
      pipe_batch       <= {next_valid[10] || next_valid[11], next_valid[9] || next_valid[11]};
      pipe_step        <= |next_valid[10:8];
      raw_lanes        <= raw_next_active;
      raw_batch_valid  <= raw_next_active && raw_next_compute;
      raw_batch        <= raw_next_active ? raw_next_row[2:1] : 2'd0;
      raw_step         <= raw_next_active && raw_next_compute && raw_next_row[0] && (raw_next_row != 3'd7);
    end
  end

  assign lanes_use_raw     = raw_lanes;
  assign lanes_batch_valid = pipe_batch_valid || raw_batch_valid;
  assign lanes_batch       = pipe_batch | raw_batch;
  assign lanes_entry       = pipe_batch;
  assign lanes_step        = pipe_step || raw_step;

  assign encoder_decide  = stage_valid[13];
  assign encoder_forward = stage_forward[13];

  // ==========================================================================
  // Raw line park
  // ==========================================================================

  // A tile on a raw line waits here for the row engine with the slot and
  // dirty bit of its record, because the record registers move on to the
  // younger tiles. A tile turning raw rewinds the FIFO behind itself, which
  // issues the parked tile again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (cancel_at13 || drop_raw) begin
      park_valid <= 1'b0;
    end else if (park_at7) begin
      park_valid <= 1'b1;
    end else if (engine_take) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_at7) begin
      park_index <= stage_index[7];
      park_line  <= {stage_set[7], stage_way[7]};
      park_addr  <= {stage_tag[7][6:3], stage_set[7][5:3], stage_tag[7][2:0], stage_set[7][2:0]};
      park_slot  <= record_state[7:3];
      park_dirty <= record_state[2];
    end
  end

  // ==========================================================================
  // Raw row engine
  // ==========================================================================

  // The engine takes the parked tile once no compressed tile is left in the
  // lanes or the encoder, and back to back with its previous tile. Rows 0-3
  // are read, evaluated and written back four cycles after their read, then
  // rows 4-7, so that reads and write-backs of the single-port row macros
  // never meet. Count 0 loads the tile and encoder registers from the FIFO and
  // count 1 the lane operands.
  assign engine_take  = park_valid && (!engine_valid || engine_last) && !(|stage_valid[STAGES:8]) && !drop_raw;
  assign row_write    = engine_count[2];
  assign engine_row   = {engine_count[3], engine_count[1:0]};
  assign half_pass    = engine_row[0] ? lanes_result_pass[15:8] : lanes_result_pass[7:0];

  // Count 0, 1 and 15 are registered flags, since the take cannot fall on
  // count 14.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_first <= 1'b0;
      engine_load  <= 1'b0;
      engine_last  <= 1'b0;
    end else begin
      engine_first <= engine_take;
      engine_load  <= engine_first && !drop_engine;
      engine_last  <= engine_valid && (engine_count == 4'd14);
      if (engine_take) begin
        engine_valid <= 1'b1;
      end else if (engine_last || drop_engine) begin
        engine_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_take) begin
      engine_count    <= 4'd0;
      engine_index    <= park_index;
      engine_line     <= park_line;
      engine_addr     <= park_addr;
      engine_slot     <= park_slot;
      engine_dirty    <= park_dirty;
      engine_any_pass <= 1'b0;
      engine_all_pass <= 1'b1;
    end else if (engine_valid) begin
      engine_count <= engine_count + 4'd1;
      if (row_write) begin
        engine_any_pass <= engine_any_pass || (|half_pass);
        engine_all_pass <= engine_all_pass && (&half_pass);
      end
    end
    // The turn-raw rows use the engine's slot register
    if (state == BANK_WAIT) begin
      engine_slot <= raw_alloc_slot;
    end
  end

  // Tiles that follow the one in count 15 on its line, flags of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_same <= 1'b0;
      park_same   <= 1'b0;
    end else begin
      engine_same <= engine_last && engine_take && (park_addr == engine_addr);
      park_same   <= engine_last && park_at7 && (stage7_addr == engine_addr);
    end
  end

  assign raw_engine_active = engine_valid;
  assign raw_engine_read   = engine_valid && !row_write;
  assign raw_engine_write  = (engine_valid && row_write) || (state == BANK_ROWS);
  assign raw_engine_row    = (state == BANK_ROWS) ? row_count[2:0] : engine_row;
  assign raw_engine_addr   = {engine_slot, raw_engine_row};
  assign raw_engine_line   = (state == BANK_ROWS) ? seq_line : engine_line;
  assign raw_engine_half   = raw_engine_row[0];
  assign raw_use_raw_ids   = engine_valid;

  // ==========================================================================
  // Raw record write
  // ==========================================================================

  // The record of a raw tile is assembled in the cycle after its last row and
  // written in the next cycle without a record read, which is at most one
  // cycle later, while the engine already runs the next tile.
  assign tail_write = tail_valid && !tail_finish && !stage_valid[5];
  assign raw_idle   = !park_valid && !engine_valid && !tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid  <= 1'b0;
      tail_finish <= 1'b0;
    end else if (engine_last) begin
      tail_valid  <= 1'b1;
      tail_finish <= 1'b1;
    end else if (tail_finish) begin
      tail_finish <= 1'b0;
    end else if (tail_write) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_last) begin
      tail_line     <= engine_line;
      tail_addr     <= engine_addr;
      tail_slot     <= engine_slot;
      tail_dirty    <= engine_dirty;
      tail_any_pass <= engine_any_pass || (|half_pass);
      tail_all_pass <= engine_all_pass && (&half_pass);
    end
  end

  assign encoder_raw_finish   = tail_valid && tail_finish;
  assign encoder_raw_any_pass = tail_any_pass;
  assign encoder_raw_all_pass = tail_all_pass;
  assign encoder_raw_slot     = tail_slot;
  assign encoder_raw_dirty    = tail_dirty;

  assign raw_record_keep = tail_write && encoder_write_needed && !tail_all_pass;
  assign raw_record_slot = tail_slot;
  assign raw_record_line = tail_line;

  // ==========================================================================
  // Sequences
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      evict_return <= IDLE;
      pending      <= TASK_MISS;
      seq_index    <= 3'd0;
      seq_line     <= 8'd0;
      seq_set      <= 6'd0;
      evict_line   <= 8'd0;
      walk_line    <= 8'd0;
      row_count    <= 5'd0;
      flush_done   <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        // A tile leaving at stage 7 or a one-plane tail rewinds the FIFO, so
        // IDLE stays
        IDLE: begin
          if (cancel_at13) begin
            state <= BANK_WAIT;
          end else if (leave_at7 || drop_raw) begin
            state <= IDLE;
          end else if (cancel) begin
            state     <= DRAIN;
            pending   <= cancel_task;
            seq_index <= cancel_index;
            seq_line  <= cancel_line;
            seq_set   <= cancel_set;
          end else if (issue_flush) begin
            state   <= DRAIN;
            pending <= TASK_FLUSH;
          end else if (raw_free_low && !replay_exempt) begin
            state   <= DRAIN;
            pending <= TASK_RESERVE;
          end
        end

        // A cancel during the drain comes from a tile older than any earlier
        // canceller, so its task replaces the pending one. A tile leaving at
        // stage 7, or one taken out by a one-plane tail, rewinds the FIFO to
        // before the flush marker, and IDLE asks for a reserve again, so the
        // pending task is dropped.
        DRAIN: begin
          if (cancel_at13) begin
            state <= BANK_WAIT;
          end else if (leave_at7 || drop_raw) begin
            state <= IDLE;
          end else if (cancel) begin
            pending   <= cancel_task;
            seq_index <= cancel_index;
            seq_line  <= cancel_line;
            seq_set   <= cancel_set;
          end else if (pipe_empty && raw_idle) begin
            case (pending)
              TASK_MISS:  state <= MISS_VICTIM;
              TASK_FLUSH: state <= FLUSH_LINE;
              default:    state <= RESERVE_SCAN;
            endcase
            walk_line <= 8'd0;
          end
        end

        // Miss
        MISS_VICTIM: begin
          seq_line <= {seq_set, victim_way};
          if (victim_valid) begin
            evict_line   <= {seq_set, victim_way};
            evict_return <= MISS_FILL;
            state        <= EVICT_READ;
          end else begin
            state <= MISS_FILL;
          end
        end

        MISS_FILL: begin
          state <= MISS_WAIT;
        end

        MISS_WAIT: begin
          if (fill_done) begin
            state <= MISS_TAG;
          end
        end

        MISS_TAG: begin
          state <= SETTLE;
        end

        // Tile turning raw
        BANK_WAIT: begin
          seq_line  <= {stage_set[14], stage_way[14]};
          row_count <= 5'd0;
          state     <= BANK_ROWS;
        end

        BANK_ROWS: begin
          row_count <= row_count + 5'd1;
          if (bank_last) begin
            state <= SETTLE;
          end
        end

        // Flush walk
        FLUSH_LINE: begin
          if (query_valid) begin
            evict_line   <= walk_line;
            evict_return <= FLUSH_NEXT;
            state        <= EVICT_READ;
          end else begin
            state <= FLUSH_NEXT;
          end
        end

        FLUSH_NEXT: begin
          walk_line <= walk_line + 8'd1;
          if (walk_line == 8'd255) begin
            state <= FLUSH_CLEAR;
          end else begin
            state <= FLUSH_LINE;
          end
        end

        FLUSH_CLEAR: begin
          state <= FLUSH_ACK;
        end

        FLUSH_ACK: begin
          if (packer_all_acked) begin
            flush_done <= 1'b1;
            state      <= SETTLE;
          end
        end

        // Raw slot reserve
        RESERVE_SCAN: begin
          if (raw_reserve_occupied) begin
            evict_line   <= raw_reserve_line;
            evict_return <= SETTLE;
            state        <= EVICT_READ;
          end
        end

        // Line eviction
        EVICT_READ: begin
          state <= EVICT_WAIT;
        end

        EVICT_WAIT: begin
          state <= EVICT_CHECK;
        end

        EVICT_CHECK: begin
          if (!record_state[2]) begin
            state <= EVICT_FREE;
          end else if (packer_ready) begin
            state <= EVICT_ROWS;
          end
        end

        EVICT_ROWS: begin
          if (packer_rows_done) begin
            state <= EVICT_FREE;
          end
        end

        EVICT_FREE: begin
          state <= evict_return;
        end

        // The free-slot flag is registered, so one cycle passes before issue
        // looks at it again.
        SETTLE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequence requests
  // ==========================================================================

  assign victim_set = seq_set;
  assign query_line = walk_line;

  assign tag_read      = state == EVICT_READ;
  assign tag_read_line = evict_line;

  assign tag_alloc      = state == MISS_TAG;
  assign tag_alloc_line = seq_line;
  assign tag_alloc_tag  = {fifo_read_addr[12:9], fifo_read_addr[5:3]};

  assign tag_invalidate      = state == EVICT_FREE;
  assign tag_invalidate_line = evict_line;
  assign tag_invalidate_all  = state == FLUSH_CLEAR;

  assign packer_start = (state == EVICT_CHECK) && record_state[2] && packer_ready;
  assign packer_set   = evict_line[7:2];

  assign fill_start = state == MISS_FILL;
  assign fill_line  = seq_line;
  assign fill_addr  = fifo_read_addr;
  assign fill_zero  = fifo_read_full;

  assign raw_alloc      = state == BANK_WAIT;
  assign raw_alloc_line = {stage_set[14], stage_way[14]};

  always_comb begin
    raw_release       = 1'b0;
    raw_release_index = record_state[7:3];
    if ((state == EVICT_FREE) && (record_state[1:0] == FORMAT_RAW)) begin
      raw_release = 1'b1;
    end
    if (tail_write && tail_all_pass) begin
      raw_release       = 1'b1;
      raw_release_index = tail_slot;
    end
  end

  assign raw_release_all  = state == FLUSH_CLEAR;
  assign raw_reserve_next = state == RESERVE_SCAN;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assign fifo_age_index = stage_index[14];

  // The state is arbitrary until a reset has acted. At the top the reset
  // reaches this module through four registers, which hold random values
  // after power-up and can pulse it low for up to three cycles, so the checks
  // start only after four reset cycles in a row. The counter and the flag
  // are read by the checks alone.
  int unsigned reset_cycles;
  bit          reset_seen;

  initial begin
    reset_cycles = 0;
    reset_seen   = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
    if (rst_n && reset_seen) begin
      // An uncontended compressed hit writes its record at most 17 cycles
      // after acceptance at the slice-edge register.
      if (write_tile && stage_fresh[14] && !fifo_contended) begin
        assert (({1'b0, fifo_age} + 6'd1) <= 6'd17);
      end
      assert (!(issue_tile && cancel));
      assert (!(record_read && record_write));
      assert (!record_through || (stage_valid[14] && record_write && !record_read));
      assert (!record_through || ({stage_set[6], stage_way[6]} == {stage_set[14], stage_way[14]}));
      assert ((state != BANK_WAIT) || (stage_valid[14] && encoder_turn_raw));
      assert (!(engine_take && cancel_at13));
      assert (!((state == BANK_ROWS) && !raw_idle));
      assert (!(engine_last && tail_valid));
      assert (!(retire_tile && tail_write));
      assert (!(bank_last && (stage_valid[14] || tail_valid)));
      assert (!(tail_write && stage_valid[14]));
      assert (!(tail_write && record_read));
      assert (!(park_at7 && park_valid && !engine_take && !drop_raw));
      assert (engine_first == (engine_valid && (engine_count == 4'd0)));
      assert (engine_last == (engine_valid && (engine_count == 4'd15)));
      assert (!(engine_last && park_valid && !engine_take));
      assert (!drop_engine || engine_first);
      assert (!drop_raw || !(|stage_valid[STAGES:8]));
      assert (!(drop_raw && cancel_at13));
      // After the assembly of a one-plane tail no tile of its line stays in
      // the park or the engine.
      if (tail_valid && !tail_finish && tail_all_pass) begin
        assert (!(park_valid && (park_addr == tail_addr)));
        assert (!(engine_valid && (engine_addr == tail_addr)));
      end
    end
  end

endmodule
