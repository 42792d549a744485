// ----------------------------------------------------------------------------
// vbw_evict_packer.sv : eviction beats, raw gearbox and pending table
// ----------------------------------------------------------------------------

module vbw_evict_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job from the line eviction
  output logic         job_ready,
  input  logic         job_start,
  input  logic [12:0]  job_addr,
  input  logic [1:0]   job_format,
  input  logic [255:0] job_record,
  input  logic [63:0]  job_mask,
  input  logic [4:0]   job_slot,
  output logic         rows_done,

  // Raw row reads, one word per macro
  output logic [6:0]   raw_read,
  output logic [7:0]   raw_addr [7],
  input  logic [447:0] raw_data,

  // Eviction beats
  output logic         evict_valid,
  output logic [16:0]  evict_addr,
  output logic [255:0] evict_data,
  input  logic         evict_credit,
  input  logic         evict_ack,

  // Pending evictions
  input  logic [12:0]  query_addr,
  output logic         query_pending,
  output logic         all_acked
);

  localparam logic [1:0] FORMAT_TWO = 2'd1;
  localparam logic [1:0] FORMAT_RAW = 2'd2;
  localparam int         ENTRIES    = 4;

  // Job
  logic         job_clk;
  logic [12:0]  addr;
  logic [1:0]   format;
  logic [4:0]   slot;

  // Beat sequence
  logic         issuing;
  logic [3:0]   next_beat;
  logic         issue;
  logic         issue_last;
  logic [1:0]   credits;
  logic         first_valid;
  logic         first_last;
  logic [3:0]   first_beat;
  logic         second_valid;
  logic         second_last;
  logic [3:0]   second_beat;
  logic [255:0] beat_data;
  logic         out_clk;
  logic         out_last;

  // Pending table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_open;
  logic [12:0]        entry_addr  [ENTRIES];
  logic [4:0]         entry_count [ENTRIES];
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [1:0]         current;
  logic               table_full;

  // ==========================================================================
  // Job registers
  // ==========================================================================

  vbw_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_start),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    addr   <= job_addr;
    format <= job_format;
    slot   <= job_slot;
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  // Beat 0 always, beat 1 for two planes, beats 2 to 15 for raw
  assign issue      = issuing && (credits != 2'd0);
  assign issue_last = (next_beat == 4'd15) || ((next_beat == 4'd1) && (format != FORMAT_RAW)) ||
                      ((next_beat == 4'd0) && (format != FORMAT_TWO) && (format != FORMAT_RAW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      next_beat    <= 4'd0;
      credits      <= 2'd2;
      first_valid  <= 1'b0;
      first_last   <= 1'b0;
      first_beat   <= 4'd0;
      second_valid <= 1'b0;
      second_last  <= 1'b0;
      second_beat  <= 4'd0;
      evict_valid  <= 1'b0;
      evict_addr   <= 17'd0;
      out_last     <= 1'b0;
    end else begin
      if (job_start) begin
        issuing   <= 1'b1;
        next_beat <= 4'd0;
      end else if (issue) begin
        if (issue_last) begin
          issuing <= 1'b0;
        end
        if ((next_beat == 4'd0) && (format == FORMAT_RAW)) begin
          next_beat <= 4'd2;
        end else begin
          next_beat <= next_beat + 4'd1;
        end
      end
      credits <= credits - 2'(issue) + 2'(evict_credit);

      first_valid  <= issue;
      first_last   <= issue_last;
      first_beat   <= next_beat;
      second_valid <= first_valid;
      second_last  <= first_last;
      second_beat  <= first_beat;
      evict_valid  <= second_valid;
      out_last     <= second_valid && second_last;
      if (second_valid) begin
        evict_addr <= {addr, second_beat};
      end
    end
  end

  // Raw beat b (2 to 15) holds 64-bit words 4(b-2) to 4(b-2)+3, and word w
  // sits in row macro w mod 7 at row w / 7. The four words are read in the
  // issue cycle and are in the read registers two cycles later.
  always_comb begin
    raw_read = 7'd0;
    for (int m = 0; m < 7; m++) begin
      raw_addr[m] = 8'd0;
    end
    if (issue && (next_beat >= 4'd2)) begin
      for (int b = 0; b < 14; b++) begin
        if (next_beat == 4'(b + 2)) begin
          for (int i = 0; i < 4; i++) begin
            raw_read[(4*b+i)%7] = 1'b1;
            raw_addr[(4*b+i)%7] = {slot, 3'((4*b+i)/7)};
          end
        end
      end
    end
  end

  // The record and mask are taken from the SRAM read registers, which hold
  // them until every beat has left, because the line eviction waits for
  // rows_done before its next record read.
  always_comb begin
    beat_data = job_record;
    if (second_beat == 4'd1) begin
      beat_data = {192'd0, job_mask};
    end
    for (int b = 0; b < 14; b++) begin
      if (second_beat == 4'(b + 2)) begin
        for (int i = 0; i < 4; i++) begin
          beat_data[64*i +: 64] = raw_data[64*((4*b+i)%7) +: 64];
        end
      end
    end
  end

  vbw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    evict_data <= beat_data;
  end

  assign rows_done = !issuing && !first_valid && !second_valid;

  // ==========================================================================
  // Pending table
  // ==========================================================================

  // One entry per job, in send order. Acknowledges arrive in send order, so
  // each one belongs to the oldest entry with beats outstanding.
  assign table_full = (tail - head) == 3'(ENTRIES);
  assign job_ready  = rows_done && !evict_valid && !table_full;
  assign all_acked  = (entry_valid == '0) && rows_done && !evict_valid && !job_start;

  always_comb begin
    query_pending = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && (entry_addr[e] == query_addr)) begin
        query_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open  <= '0;
      head        <= 3'd0;
      tail        <= 3'd0;
      current     <= 2'd0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [4:0] count;
        count = entry_count[e];
        if (evict_valid && (current == 2'(e))) begin
          count = count + 5'd1;
        end
        if (evict_ack && (head[1:0] == 2'(e))) begin
          count = count - 5'd1;
        end
        if (entry_valid[e]) begin
          entry_count[e] <= count;
        end
        if (out_last && (current == 2'(e))) begin
          entry_open[e] <= 1'b0;
        end
        if (entry_valid[e] && (head[1:0] == 2'(e)) && (count == 5'd0) &&
            !(entry_open[e] && !(out_last && (current == 2'(e))))) begin
          entry_valid[e] <= 1'b0;
          head           <= head + 3'd1;
        end
      end
      if (job_start) begin
        entry_valid[tail[1:0]] <= 1'b1;
        entry_open[tail[1:0]]  <= 1'b1;
        entry_addr[tail[1:0]]  <= job_addr;
        entry_count[tail[1:0]] <= 5'd0;
        current                <= tail[1:0];
        tail                   <= tail + 3'd1;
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
      assert (!(job_start && !job_ready));
      assert (!(evict_ack && !entry_valid[head[1:0]]));
      assert (!((credits == 2'd2) && evict_credit && !issue));
    end
  end

endmodule
