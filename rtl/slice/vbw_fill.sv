// ----------------------------------------------------------------------------
// vbw_fill.sv : fill requests and response unpacking
// ----------------------------------------------------------------------------

module vbw_fill (
  input  logic         clk,
  input  logic         rst_n,

  // Miss sequence
  input  logic         start,
  input  logic [7:0]   start_line,
  input  logic [12:0]  start_addr,
  input  logic         start_zero,
  output logic         done,

  // Pending eviction check
  output logic [12:0]  pending_addr,
  input  logic         pending_match,

  // Fill requests
  output logic         req_valid,
  output logic [16:0]  req_addr,
  input  logic         req_credit,

  // Fill responses
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_beat,
  input  logic [255:0] rsp_data,

  // Record, mask and state writes
  output logic         record_write,
  output logic         mask_write,
  output logic [7:0]   line,
  output logic [127:0] record_a,
  output logic [127:0] record_b,
  output logic [63:0]  mask,

  // Raw row writes, one word per macro
  output logic [6:0]   raw_write,
  output logic [7:0]   raw_addr [7],
  output logic [63:0]  raw_data [7],
  output logic         slot_alloc,
  input  logic [4:0]   slot_index
);

  localparam logic [1:0] FORMAT_ONE = 2'd0;
  localparam logic [1:0] FORMAT_TWO = 2'd1;
  localparam logic [1:0] FORMAT_RAW = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ZERO,
    WAIT_EVICT,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [12:0] addr;
  logic        zero;
  logic [4:0]  next_beat;
  logic [4:0]  last_beat;
  logic [4:0]  expected;
  logic [1:0]  credits;
  logic [1:0]  format;
  logic [4:0]  slot;
  logic        send;
  logic [1:0]  response_format;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Beats 0 and 1 are requested first; beats 2 to 15 follow only when beat 0
  // says the tile is raw.
  assign send = (state == RUN) && (next_beat <= last_beat) && (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      line      <= 8'd0;
      addr      <= 13'd0;
      zero      <= 1'b0;
      next_beat <= 5'd0;
      last_beat <= 5'd1;
      expected  <= 5'd0;
      credits   <= 2'd2;
      format    <= FORMAT_ONE;
      slot      <= 5'd0;
      req_valid <= 1'b0;
      req_addr  <= 17'd0;
      done      <= 1'b0;
    end else begin
      done      <= 1'b0;
      req_valid <= send;
      if (send) begin
        req_addr  <= {addr, next_beat[3:0]};
        next_beat <= next_beat + 5'd1;
      end
      credits <= credits - 2'(send) + 2'(req_credit);

      case (state)
        IDLE: begin
          if (start) begin
            line      <= start_line;
            addr      <= start_addr;
            zero      <= start_zero;
            next_beat <= 5'd0;
            last_beat <= 5'd1;
            expected  <= 5'd0;
            if (start_zero) begin
              state <= ZERO;
            end else begin
              state <= WAIT_EVICT;
            end
          end
        end

        ZERO: begin
          state <= FINISH;
        end

        WAIT_EVICT: begin
          if (!pending_match) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (rsp_valid) begin
            expected <= expected + 5'd1;
            if (rsp_beat == 4'd0) begin
              format <= response_format;
              slot   <= slot_index;
              if (response_format == FORMAT_RAW) begin
                last_beat <= 5'd15;
              end
            end
            if ((rsp_beat == 4'd15) || ((rsp_beat == 4'd1) && (format != FORMAT_RAW))) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pending_addr = addr;

  // ==========================================================================
  // Response writes
  // ==========================================================================

  // A stored format of 3 is read as one plane
  assign response_format = (rsp_data[121:120] == 2'd3) ? FORMAT_ONE : rsp_data[121:120];

  always_comb begin
    record_write = 1'b0;
    mask_write   = 1'b0;
    slot_alloc   = 1'b0;
    record_a     = 128'd0;
    record_b     = 128'd0;
    mask         = 64'd0;
    if (state == ZERO) begin
      record_write = 1'b1;
      mask_write   = 1'b1;
    end else if ((state == RUN) && rsp_valid) begin
      if (rsp_beat == 4'd0) begin
        record_write = 1'b1;
        slot_alloc   = response_format == FORMAT_RAW;
        record_a     = {(slot_alloc ? slot_index : 5'd0), 1'b0, response_format, rsp_data[119:0]};
        record_b     = {8'd0, rsp_data[247:128]};
      end
      if (rsp_beat == 4'd1) begin
        mask_write = 1'b1;
        mask       = (format == FORMAT_TWO) ? rsp_data[63:0] : 64'd0;
      end
    end
  end

  // Raw beat b (2 to 15) holds 64-bit words 4(b-2) to 4(b-2)+3 of the tile's
  // raw rows. Word w is stored in row macro w mod 7 at row w / 7, so the four
  // words of a beat go to four different macros in one cycle.
  always_comb begin
    raw_write = 7'd0;
    for (int m = 0; m < 7; m++) begin
      raw_addr[m] = 8'd0;
      raw_data[m] = 64'd0;
    end
    if ((state == RUN) && rsp_valid && (rsp_beat >= 4'd2)) begin
      for (int b = 0; b < 14; b++) begin
        if (rsp_beat == 4'(b + 2)) begin
          for (int i = 0; i < 4; i++) begin
            raw_write[(4*b+i)%7] = 1'b1;
            raw_addr[(4*b+i)%7]  = {slot, 3'((4*b+i)/7)};
            raw_data[(4*b+i)%7]  = rsp_data[64*i +: 64];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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
      assert (!(rsp_valid && (state != RUN)));
      assert (!(rsp_valid && (5'(rsp_beat) != expected)));
      assert (!(start && (state != IDLE)));
      assert (!(send && zero));
    end
  end

endmodule
