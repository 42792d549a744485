// ----------------------------------------------------------------------------
// vbw_evict_packer_formal.sv : retire property of the pending-eviction table
// ----------------------------------------------------------------------------

module vbw_evict_packer_formal #(
  parameter bit COUNT_TERM = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic [12:0]  job_addr,
  input  logic [1:0]   job_format,
  input  logic [255:0] job_record,
  input  logic [63:0]  job_mask,
  input  logic [4:0]   job_slot,
  input  logic [447:0] raw_data,
  input  logic         evict_credit,
  input  logic         evict_ack,
  input  logic [12:0]  query_addr
);

  logic         job_ready;
  logic         rows_done;
  logic [6:0]   raw_read;
  logic [7:0]   raw_addr [7];
  logic         evict_valid;
  logic [16:0]  evict_addr;
  logic [255:0] evict_data;
  logic         query_pending;
  logic         all_acked;

  vbw_evict_packer u_packer (.*);

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // One reset cycle, then a job starts only with job_ready
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!job_start || job_ready);
  end

  // ==========================================================================
  // Retire property
  // ==========================================================================

  // The retire condition of entry e without its head compare, which sign-off
  // mutant 103 removes for entry 3. COUNT_TERM at 0 also drops the count
  // term, and the proof must then fail.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [4:0] count;
    logic       retire;

    always_comb begin
      count = u_packer.entry_count[e];
      if (evict_valid && (u_packer.current == 2'(e))) begin
        count = count + 5'd1;
      end
      if (evict_ack && (u_packer.head[1:0] == 2'(e))) begin
        count = count - 5'd1;
      end
    end

    assign retire = u_packer.entry_valid[e] && (!COUNT_TERM || (count == 5'd0)) &&
                    !(u_packer.entry_open[e] && !(u_packer.out_last && (u_packer.current == 2'(e))));

    always_comb begin
      if (started && rst_n) begin
        early_retire : assert (!(retire && (u_packer.head[1:0] != 2'(e))));
      end
    end
  end

endmodule
