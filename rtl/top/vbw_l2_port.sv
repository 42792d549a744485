// ----------------------------------------------------------------------------
// vbw_l2_port.sv : L2 write and read port registers
// ----------------------------------------------------------------------------

module vbw_l2_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   l2_base,

  // Write port
  input  logic         write_push,
  input  logic [275:0] write_beat,
  output logic         write_pop,
  output logic         l2w_valid,
  input  logic         l2w_ready,
  output logic [26:0]  l2w_addr,
  output logic [255:0] l2w_data,
  output logic         ack_valid,
  output logic [2:0]   ack_slice,

  // Read request
  input  logic         read_push,
  input  logic [19:0]  read_beat,
  output logic         read_pop,
  output logic         l2r_req_valid,
  input  logic         l2r_req_ready,
  output logic [26:0]  l2r_req_addr,
  output logic [6:0]   l2r_req_tag,

  // Read response
  input  logic         l2r_rsp_valid,
  output logic         l2r_rsp_ready,
  input  logic [6:0]   l2r_rsp_tag,
  input  logic [255:0] l2r_rsp_data,
  output logic         fill_valid,
  output logic [6:0]   fill_tag,
  output logic [255:0] fill_data
);

  logic [2:0]   write_slice;
  logic         write_first;
  logic [6:0]   write_base;
  logic [6:0]   write_job_base [8];
  logic [7:0]   write_job_enable;
  logic [7:0]   write_job_clk;
  logic [26:0]  write_addr;
  logic [285:0] write_entry;
  logic         output_load;
  logic         output_clk;
  logic [285:0] output_entry;
  logic         store_push;
  logic         store_pop;
  logic         store_nonempty;
  logic [1:0]   store_write_pointer;
  logic [1:0]   store_read_pointer;
  logic [1:0]   store_count;
  logic [2:0]   store_enable;
  logic [2:0]   store_clk;
  logic [285:0] store_head;
  logic [2:0]   read_slice;
  logic         read_first;
  logic [6:0]   read_base;
  logic [6:0]   read_job_base [8];
  logic [7:0]   read_job_enable;
  logic [7:0]   read_job_clk;
  logic [26:0]  read_addr;
  logic [33:0]  request_head;
  logic         response_clk;

  // ==========================================================================
  // Job bases
  // ==========================================================================

  // A command can change the copy of L2_BASE while an eviction or a fill is
  // open, so each slice keeps the value that its job's beat 0 took at entry
  // and the later beats use it. Beat 0 leads every job, and the beats of one
  // slice keep their order along the spine.
  assign write_slice = write_beat[275:273];
  assign write_first = write_beat[259:256] == 4'd0;
  assign read_slice  = read_beat[19:17];
  assign read_first  = read_beat[3:0] == 4'd0;

  for (genvar s = 0; s < 8; s++) begin : g_job
    logic [6:0] write_held;
    logic [6:0] read_held;

    assign write_job_enable[s] = write_push & write_first & (write_slice == 3'(s));
    assign read_job_enable[s]  = read_push & read_first & (read_slice == 3'(s));

    vbw_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_job_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (write_job_clk[s])
    );

    vbw_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_job_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (read_job_clk[s])
    );

    always_ff @(posedge write_job_clk[s]) begin
      write_held <= l2_base;
    end

    always_ff @(posedge read_job_clk[s]) begin
      read_held <= l2_base;
    end

    assign write_job_base[s] = write_held;
    assign read_job_base[s]  = read_held;
  end

  assign write_base = write_first ? l2_base : write_job_base[write_slice];
  assign read_base  = read_first ? l2_base : read_job_base[read_slice];

  // ==========================================================================
  // Write FIFO
  // ==========================================================================

  // Beat address {L2_BASE, y, x, beat} with y = {ly, row} and x = {lx, column}
  assign write_addr  = {write_base, write_beat[272:266], write_slice[2], write_beat[265:260], write_slice[1:0], write_beat[259:256]};
  assign write_entry = {write_slice, write_addr, write_beat[255:0]};

  // The head of the four entries sits in an output register, so the port
  // is driven straight from flops. The other three form a ring store.
  assign write_pop      = l2w_valid & l2w_ready;
  assign store_nonempty = store_count != 2'd0;
  assign output_load    = (!l2w_valid | l2w_ready) & (store_nonempty | write_push);
  assign store_pop      = output_load & store_nonempty;
  assign store_push     = write_push & (store_nonempty | (l2w_valid & !l2w_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2w_valid           <= 1'b0;
      store_write_pointer <= 2'd0;
      store_read_pointer  <= 2'd0;
      store_count         <= 2'd0;
    end else begin
      l2w_valid           <= output_load | (l2w_valid & !l2w_ready);
      store_write_pointer <= store_push ? ((store_write_pointer == 2'd2) ? 2'd0 : store_write_pointer + 2'd1) : store_write_pointer;
      store_read_pointer  <= store_pop ? ((store_read_pointer == 2'd2) ? 2'd0 : store_read_pointer + 2'd1) : store_read_pointer;
      store_count         <= store_count + {1'b0, store_push} - {1'b0, store_pop};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_store
    logic [285:0] data;

    assign store_enable[i] = store_push & (store_write_pointer == 2'(i));

    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    always_ff @(posedge store_clk[i]) begin
      data <= write_entry;
    end
  end

  always_comb begin
    case (store_read_pointer)
      2'd1:    store_head = g_store[1].data;
      2'd2:    store_head = g_store[2].data;
      default: store_head = g_store[0].data;
    endcase
  end

  vbw_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_entry <= store_nonempty ? store_head : write_entry;
  end

  assign l2w_addr = output_entry[282:256];
  assign l2w_data = output_entry[255:0];

  // Acknowledge of the accepted beat, in write order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= write_pop;
    end
  end

  always_ff @(posedge clk) begin
    ack_slice <= output_entry[285:283];
  end

  // ==========================================================================
  // Read request queue
  // ==========================================================================

  assign read_addr = {read_base, read_beat[16:10], read_slice[2], read_beat[9:4], read_slice[1:0], read_beat[3:0]};
  assign read_pop  = l2r_req_valid & l2r_req_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  vbw_merge_buffer #(
    .WIDTH (34)
  ) u_request_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (read_push),
    .push_data       ({read_addr, read_slice, read_beat[3:0]}),
    .pop             (read_pop),
    .head_valid      (l2r_req_valid),
    .head_valid_next (),
    .head_data       (request_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign l2r_req_addr = request_head[33:7];
  assign l2r_req_tag  = request_head[6:0];

  // ==========================================================================
  // Read response
  // ==========================================================================

  // Every fill buffer is reserved before its request leaves the slice, so
  // the response port is always ready once out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2r_rsp_ready <= 1'b0;
      fill_valid    <= 1'b0;
    end else begin
      l2r_rsp_ready <= 1'b1;
      fill_valid    <= l2r_rsp_valid & l2r_rsp_ready;
    end
  end

  vbw_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (l2r_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fill_tag  <= l2r_rsp_tag;
    fill_data <= l2r_rsp_data;
  end

endmodule
