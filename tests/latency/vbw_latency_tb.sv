// ----------------------------------------------------------------------------
// vbw_latency_tb.sv : isolated compressed hits for the latency observer
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module vbw_latency_tb;

  localparam int          ROUNDS        = 8;
  localparam int          LINES         = 2;
  localparam int          GAP           = 30;
  localparam int          MIN_TILES     = 8 * LINES * ROUNDS;
  localparam int          LATENCY_LIMIT = 17;
  localparam int          FILL_LATENCY  = 6;
  localparam logic [2:0]  ALWAYS        = 3'd7;
  localparam logic [63:0] HALF_MASK     = 64'h0F0F_0F0F_0F0F_0F0F;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         clk_fabric    = 1'b0;
  logic         rst_fabric_n  = 1'b0;
  logic         rast_valid    = 1'b0;
  wire          rast_ready;
  logic [255:0] rast_data     = '0;
  wire          l2w_valid;
  logic         l2w_ready     = 1'b1;
  wire  [26:0]  l2w_addr;
  wire  [255:0] l2w_data;
  wire          l2r_req_valid;
  logic         l2r_req_ready = 1'b1;
  wire  [26:0]  l2r_req_addr;
  wire  [6:0]   l2r_req_tag;
  logic         l2r_rsp_valid = 1'b0;
  wire          l2r_rsp_ready;
  logic [6:0]   l2r_rsp_tag   = '0;
  logic [255:0] l2r_rsp_data  = '0;
  logic         ahb_hsel      = 1'b0;
  logic [7:0]   ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_en       = 1'b0;
  logic [35:0]  scan_in       = '0;
  wire  [35:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  vbw_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_data     (rast_data),
    .l2w_valid     (l2w_valid),
    .l2w_ready     (l2w_ready),
    .l2w_addr      (l2w_addr),
    .l2w_data      (l2w_data),
    .l2r_req_valid (l2r_req_valid),
    .l2r_req_ready (l2r_req_ready),
    .l2r_req_addr  (l2r_req_addr),
    .l2r_req_tag   (l2r_req_tag),
    .l2r_rsp_valid (l2r_rsp_valid),
    .l2r_rsp_ready (l2r_rsp_ready),
    .l2r_rsp_tag   (l2r_rsp_tag),
    .l2r_rsp_data  (l2r_rsp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.4715 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Observers
  // ==========================================================================

  bit measuring = 1'b0;
  int paired    [8];
  int worst     [8];
  int errors    [8];
  int waiting   [8];
  int fills_in_window = 0;

  for (genvar s = 0; s < 8; s++) begin : g_observer
    vbw_latency_observer #(
      .SLICE (s)
    ) u_observer (
      .clk           (clk_core),
      .measuring     (measuring),
      .tile_valid    (dut.g_slice[s].u_slice.tile_valid),
      .tile_data     (dut.g_slice[s].u_slice.tile_data),
      .record_a_ce   (dut.g_slice[s].u_slice.u_record_a.u_macro.ce_in),
      .record_a_we   (dut.g_slice[s].u_slice.u_record_a.u_macro.we_in),
      .record_a_addr (dut.g_slice[s].u_slice.u_record_a.u_macro.addr_in),
      .record_a_data (dut.g_slice[s].u_slice.u_record_a.u_macro.wd_in),
      .record_b_ce   (dut.g_slice[s].u_slice.u_record_b.u_macro.ce_in),
      .record_b_we   (dut.g_slice[s].u_slice.u_record_b.u_macro.we_in),
      .paired        (paired[s]),
      .worst         (worst[s]),
      .errors        (errors[s]),
      .waiting       (waiting[s])
    );
  end

  // ==========================================================================
  // L2 ports
  // ==========================================================================

  // Every read returns zeros. The measured tiles hit, so a read request
  // inside the window is counted as a workload fault.
  int read_tags [$];
  int read_due  [$];

  always @(posedge clk_core) begin
    if (l2r_rsp_valid)
      void'(read_tags.pop_front());
    if (l2r_rsp_valid)
      void'(read_due.pop_front());
    if (l2r_req_valid && l2r_req_ready) begin
      read_tags.push_back(l2r_req_tag);
      read_due.push_back(core_cycle + FILL_LATENCY);
      if (measuring)
        fills_in_window = fills_in_window + 1;
    end
    l2r_rsp_valid <= (read_due.size() != 0) && (read_due[0] <= core_cycle) && rst_core_n;
    l2r_rsp_tag   <= (read_tags.size() != 0) ? 7'(read_tags[0]) : 7'd0;
  end

  // ==========================================================================
  // Raster link
  // ==========================================================================

  // Tile (x, y) of slice s, line k: x = 4*k + s[1:0], y = s[2], which puts
  // the lines of a slice in different sets.
  function automatic logic [255:0] tile(int slice, int line, logic [63:0] mask, int seed);
    logic [255:0] word;
    word          = '0;
    word[63:0]    = mask;
    word[87:64]   = 24'(32'h0010_0000 + 32'h0001_0101 * seed);
    word[119:88]  = 32'(seed % 7 - 3) <<< 4;
    word[151:120] = 32'(seed % 5 - 2) <<< 4;
    word[183:152] = 32'hA000_0000 + 32'(seed);
    word[191:184] = 8'(4 * line + slice % 4);
    word[199:192] = 8'(slice / 4);
    word[202:200] = ALWAYS;
    return word;
  endfunction

  task automatic send(logic [255:0] word, int gap);
    @(negedge clk_core);
    rast_data  = word;
    rast_valid = 1'b1;
    do
      @(posedge clk_core);
    while (!rast_ready);
    @(negedge clk_core);
    rast_valid = 1'b0;
    rast_data  = '0;
    repeat (gap) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int tiles_sent;
  int total_paired;
  int total_errors;
  int total_waiting;
  int max_latency;

  initial begin
    // both resets, then the configuration reload
    #20;
    rst_fabric_n = 1'b1;
    #5;
    rst_core_n = 1'b1;
    while (!rast_ready && core_cycle < 400)
      @(posedge clk_core);
    if (!rast_ready) begin
      $display("latency: FAIL rast_ready never rose after reset");
      $finish;
    end

    // A full tile with ALWAYS allocates its line without a fill, so every
    // measured line is present and holds one plane before the window opens.
    for (int slice = 0; slice < 8; slice++)
      for (int line = 0; line < LINES; line++)
        send(tile(slice, line, '1, 1000 + 8 * line + slice), 0);
    repeat (300) @(negedge clk_core);

    // Isolated hits that stay compressed: a full tile gives one plane, a
    // half tile over one plane or over the same two planes gives two planes.
    measuring  = 1'b1;
    tiles_sent = 0;
    for (int round = 0; round < ROUNDS; round++)
      for (int slice = 0; slice < 8; slice++)
        for (int line = 0; line < LINES; line++) begin
          send(tile(slice, line, (round % 3 == 2) ? '1 : HALF_MASK, 16 * round + 2 * slice + line), GAP);
          tiles_sent++;
        end
    repeat (100) @(negedge clk_core);
    measuring = 1'b0;

    // Results
    total_paired  = 0;
    total_errors  = 0;
    total_waiting = 0;
    max_latency   = 0;
    for (int s = 0; s < 8; s++) begin
      $display("latency: slice %0d, %0d tiles paired, maximum %0d cycles", s, paired[s], worst[s]);
      total_paired  += paired[s];
      total_errors  += errors[s];
      total_waiting += waiting[s];
      if (worst[s] > max_latency)
        max_latency = worst[s];
    end
    $display("latency: %0d tiles sent, %0d tiles paired, maximum latency %0d cycles (limit %0d)",
             tiles_sent, total_paired, max_latency, LATENCY_LIMIT);
    if (fills_in_window != 0)
      $display("latency: FAIL %0d fill requests in the window, the workload must hit", fills_in_window);
    else if (total_errors != 0)
      $display("latency: FAIL %0d ambiguous or unexpected record writes", total_errors);
    else if (total_waiting != 0)
      $display("latency: FAIL %0d tiles never paired with a record write", total_waiting);
    else if (total_paired < MIN_TILES)
      $display("latency: FAIL %0d tiles paired, at least %0d required", total_paired, MIN_TILES);
    else if (max_latency > LATENCY_LIMIT)
      $display("latency: FAIL maximum latency %0d cycles, limit %0d", max_latency, LATENCY_LIMIT);
    else
      $display("latency: PASS");
    $display("latency: end of run");
    $finish;
  end

  initial begin
    #20000;
    $display("latency: FAIL watchdog at cycle %0d", core_cycle);
    $finish;
  end

endmodule
