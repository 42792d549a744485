// ----------------------------------------------------------------------------
// vbw_xcheck_tb.sv : four-state check of vbw_top control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module vbw_xcheck_tb;

  localparam int          RUN_CYCLES   = 3000;
  localparam int          FILL_LATENCY = 4;
  localparam logic [31:0] ID_VALUE     = 32'h5642_5701;
  localparam logic [2:0]  LESS         = 3'd1;
  localparam logic [2:0]  ALWAYS       = 3'd7;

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

  // HREADY follows the only slave but is held at 1 while the slave's output
  // is unknown, so that every input stays defined.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
  // Unknown output check
  // ==========================================================================

  // Outputs are tested with a reduction XOR, because this Icarus release
  // mis-evaluates $isunknown on some wide concatenations.
  function automatic string first_unknown();
    if ((^rast_ready) === 1'bx)    return "rast_ready";
    if ((^l2w_valid) === 1'bx)     return "l2w_valid";
    if ((^l2r_req_valid) === 1'bx) return "l2r_req_valid";
    if ((^l2r_rsp_ready) === 1'bx) return "l2r_rsp_ready";
    if ((^ahb_hreadyout) === 1'bx) return "ahb_hreadyout";
    if ((^ahb_hresp) === 1'bx)     return "ahb_hresp";
    if ((^scan_out) === 1'bx)      return "scan_out";
    return "";
  endfunction

  bit checking = 1'b0;

  always @(posedge clk_core or negedge clk_core or posedge clk_fabric or negedge clk_fabric) begin
    string name;
    if (checking) begin
      name = first_unknown();
      if (name != "") begin
        $display("xcheck: FAIL %s unknown at %0t", name, $realtime);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Raster link
  // ==========================================================================

  logic [255:0] tile_queue [$];
  int           tiles_accepted = 0;

  function automatic logic [255:0] make_tile(input logic [7:0] x, input logic [7:0] y,
                                             input logic [63:0] mask, input logic [23:0] z0,
                                             input logic [31:0] id, input logic [2:0] compare);
    return {53'd0, compare, y, x, id, 32'sd16, -32'sd8, z0, mask};
  endfunction

  always @(posedge clk_core) begin
    if (rast_valid && rast_ready) begin
      tiles_accepted <= tiles_accepted + 1;
      void'(tile_queue.pop_front());
    end
    if (tile_queue.size() != 0) begin
      rast_valid <= 1'b1;
      rast_data  <= tile_queue[0];
    end else begin
      rast_valid <= 1'b0;
      rast_data  <= '0;
    end
  end

  // ==========================================================================
  // L2 ports
  // ==========================================================================

  // Both readies drop for one cycle in seven to exercise back-pressure
  always @(posedge clk_core) begin
    l2w_ready     <= (core_cycle % 7) != 3;
    l2r_req_ready <= (core_cycle % 7) != 5;
  end

  int           write_beats = 0;
  int           read_requests = 0;
  int           read_responses = 0;
  logic [6:0]   request_tags [$];
  int           request_due [$];

  // Beat 0 answers as a one-plane record, every other beat as zeros
  function automatic logic [255:0] response_beat(input logic [6:0] tag);
    if (tag[3:0] == 4'd0)
      return {134'd0, 2'd0, 32'h0000_7000 | tag, 64'd0, 24'h80_0000};
    return '0;
  endfunction

  always @(posedge clk_core) begin
    if (l2w_valid && l2w_ready)
      write_beats <= write_beats + 1;

    if (l2r_req_valid && l2r_req_ready) begin
      read_requests <= read_requests + 1;
      request_tags.push_back(l2r_req_tag);
      request_due.push_back(core_cycle + FILL_LATENCY);
    end

    if (l2r_rsp_valid && l2r_rsp_ready) begin
      read_responses <= read_responses + 1;
      void'(request_tags.pop_front());
      void'(request_due.pop_front());
    end

    if (!rst_core_n) begin
      l2r_rsp_valid <= 1'b0;
      l2r_rsp_tag   <= '0;
      l2r_rsp_data  <= '0;
    end else if (!l2r_rsp_valid || l2r_rsp_ready) begin
      if (request_tags.size() != 0 && request_due[0] <= core_cycle) begin
        l2r_rsp_valid <= 1'b1;
        l2r_rsp_tag   <= request_tags[0];
        l2r_rsp_data  <= response_beat(request_tags[0]);
      end else begin
        l2r_rsp_valid <= 1'b0;
        l2r_rsp_tag   <= '0;
        l2r_rsp_data  <= '0;
      end
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge clk_fabric);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'b010;
    do @(posedge clk_fabric); while (!ahb_hready);

    ahb_hsel   <= 1'b0;
    ahb_haddr  <= '0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? write_data : '0;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    error     = ahb_hresp;
    ahb_hwdata <= '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id_read     = '0;
  logic        id_error    = 1'b1;
  logic        flush_error = 1'b1;

  task automatic register_sequence();
    logic [31:0] unused_data;
    ahb_transfer(1'b0, 8'h00, '0, id_read, id_error);
    wait (rast_ready === 1'b1);
    repeat (200) @(posedge clk_core);
    ahb_transfer(1'b1, 8'h18, 32'd2, unused_data, flush_error);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Resets
    // Both pins rise within one core cycle, so that the check also covers
    // the first edges after the fabric reset.
    repeat (10) @(posedge clk_fabric);
    #0.2 rst_fabric_n = 1'b1;
    @(posedge clk_core);
    #0.2 rst_core_n = 1'b1;
    checking = 1'b1;

    // Full-coverage tiles, slices 0 to 7, then five tags on one set of slice 0
    for (int slice = 0; slice < 8; slice++)
      tile_queue.push_back(make_tile(8'(slice % 4), 8'(slice / 4), '1, 24'h40_0000 + 24'(slice), 32'h100 + slice, ALWAYS));
    for (int way = 0; way < 5; way++)
      tile_queue.push_back(make_tile(8'(32 * way), 8'd8, '1, 24'h20_0000, 32'h200 + way, ALWAYS));

    // Partial tiles that miss and need a fill
    tile_queue.push_back(make_tile(8'd5, 8'd2, 64'h0000_0000_FFFF_FFFF, 24'h10_0000, 32'h300, LESS));
    tile_queue.push_back(make_tile(8'd10, 8'd3, 64'h00FF_00FF_00FF_00FF, 24'h10_0000, 32'h301, LESS));
    tile_queue.push_back(make_tile(8'd0, 8'd8, 64'hFFFF_0000_0000_0000, 24'h10_0000, 32'h302, LESS));

    // ID read, then a flush once the core is ready
    fork
      register_sequence();
    join_none

    while (core_cycle < RUN_CYCLES)
      @(posedge clk_core);

    $display("xcheck: %0d tiles, %0d write beats, %0d read requests, %0d responses, ID %h, flush %0s",
             tiles_accepted, write_beats, read_requests, read_responses, id_read, flush_error ? "ERROR" : "OKAY");
    if (tile_queue.size() != 0 || write_beats == 0 || read_responses == 0 || read_responses != read_requests)
      $display("xcheck: FAIL traffic incomplete at %0t", $realtime);
    else if (id_read !== ID_VALUE || id_error !== 1'b0 || flush_error !== 1'b0)
      $display("xcheck: FAIL AHB transfers at %0t", $realtime);
    $display("xcheck: end of run at %0t", $realtime);
    $finish;
  end

endmodule
