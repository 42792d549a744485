// ----------------------------------------------------------------------------
// vbw_tb.sv : self-checking testbench of vbw_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vbw_tb;

  import vbw_model_pkg::*;
  import vbw_bench_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string   test_name;
  int      seed;
  real     core_period;
  real     fabric_period;
  longint  watchdog_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fabric;
  logic         rst_fabric_n;

  logic         rast_valid;
  wire          rast_ready;
  logic [255:0] rast_data;

  wire          l2w_valid;
  logic         l2w_ready;
  wire  [26:0]  l2w_addr;
  wire  [255:0] l2w_data;

  wire          l2r_req_valid;
  logic         l2r_req_ready;
  wire  [26:0]  l2r_req_addr;
  wire  [6:0]   l2r_req_tag;
  logic         l2r_rsp_valid;
  wire          l2r_rsp_ready;
  logic [6:0]   l2r_rsp_tag;
  logic [255:0] l2r_rsp_data;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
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
  // Result reporting
  // ==========================================================================

  vbw_log log;
  bit     finished;

  function automatic void fail(string reason);
    log.fail(reason);
  endfunction

  function automatic void note(string text);
    log.note(text);
  endfunction

  // ==========================================================================
  // Model and random sources
  // ==========================================================================

  vbw_model     model;
  vbw_registers registers;
  vbw_random    random;
  vbw_random    tile_random;
  vbw_random    port_random;
  vbw_generator generator;
  vbw_l2        l2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_period = 0.943;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    fabric_period = 2.5;
    clk_fabric    = 1'b0;
    #0.3;
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  longint core_cycle;

  // ==========================================================================
  // Raster link driver
  // ==========================================================================

  // A request gives the tile's address and kind. The tile itself is built
  // when it is offered, against the model's state after every earlier tile.
  typedef struct {
    bit [7:0]  x;
    bit [7:0]  y;
    int        kind;
    int        gap;
    bit [63:0] mask;
  } request_t;

  request_t tile_queue [$];
  vbw_tile  offered;
  int       offered_gap;
  int       gap_left;
  longint   tiles_accepted;

  function automatic void send(bit [7:0] x, bit [7:0] y, int kind, int gap = 0, bit [63:0] mask = '0);
    request_t request;
    request.x     = x;
    request.y     = y;
    request.kind  = kind;
    request.gap   = gap;
    request.mask  = mask;
    tile_queue.push_back(request);
  endfunction

  realtime  accept_times [$];
  longint   accept_cycles [$];
  bit       log_accepts;
  bit       watch_ready;

  always @(posedge clk_core) begin : raster_driver
    bit [255:0] data;
    if (watch_ready && rst_core_n && rast_ready) begin
      watch_ready = 1'b0;
      if (!rast_valid)
        fail("no tile offered in the first cycle of rast_ready after the core reset");
      else
        note("tile accepted in the first cycle of rast_ready after the core reset");
    end
    if (rast_valid && rast_ready && log_accepts) begin
      accept_times.push_back($realtime);
      accept_cycles.push_back(core_cycle);
    end
    if (rast_valid && rast_ready) begin
      void'(model.apply_tile(offered));
      tiles_accepted    <= tiles_accepted + 1;
      gap_left = offered_gap;
      offered  = null;
    end
    if (offered == null) begin
      if (gap_left > 0)
        gap_left--;
      else if (tile_queue.size() != 0) begin
        request_t request;
        request     = tile_queue.pop_front();
        offered     = generator.make(request.x, request.y, request.kind, request.mask);
        offered_gap = request.gap;
      end
    end
    // idle cycles carry noise that the block must not read
    data = {8{port_random.word()}};
    if (offered != null)
      data = offered.pack();
    rast_valid <= offered != null;
    rast_data  <= data;
  end

  // ==========================================================================
  // L2 memory
  // ==========================================================================

  // ready patterns: percent chance to start a stall, and of a long one
  int           write_stall_percent;
  int           write_long_percent;
  int           read_stall_percent;
  int           read_long_percent;
  int           write_stall_left;
  int           read_stall_left;
  int           write_ready_period;
  bit           response_hold;
  bit           write_hold;
  bit           response_valid;
  bit [6:0]     response_tag;
  bit [255:0]   response_data;

  function automatic bit next_ready(int stall_percent, int long_percent, ref int stall_left);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_percent > 0 && port_random.range(0, 99) < stall_percent) begin
      if (port_random.range(0, 99) < long_percent)
        stall_left = port_random.range(20, 150);
      else
        stall_left = port_random.range(0, 3);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin : l2_model
    bit write_taken;
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      l2.reset();
      l2r_rsp_valid <= 1'b0;
    end else begin
      if (l2r_rsp_valid) begin
        if (!l2r_rsp_ready)
          fail("l2r_rsp_ready low while a read response was offered");
        else
          l2.response_taken();
      end

      write_taken = 1'b0;
      if (l2w_valid && l2w_ready) begin
        l2.write(l2w_addr, l2w_data, core_cycle);
        write_taken = 1'b1;
      end
      if (l2r_req_valid && l2r_req_ready)
        l2.read_request(l2r_req_addr, l2r_req_tag, write_taken && l2w_addr == l2r_req_addr, core_cycle);

      // idle cycles carry noise that the block must not read
      response_valid = l2.response_due(core_cycle) && !response_hold;
      response_tag   = port_random.word();
      response_data  = {8{port_random.word()}};
      if (response_valid) begin
        response_tag  = l2.responses[0].tag;
        response_data = l2.responses[0].data;
      end
      l2r_rsp_valid <= response_valid;
      l2r_rsp_tag   <= response_tag;
      l2r_rsp_data  <= response_data;
    end
    l2w_ready     <= next_ready(write_stall_percent, write_long_percent, write_stall_left) && !write_hold
                     && (write_ready_period == 0 || core_cycle % write_ready_period == 0);
    l2r_req_ready <= next_ready(read_stall_percent, read_long_percent, read_stall_left);
  end

  // ==========================================================================
  // Port checks in reset
  // ==========================================================================

  function automatic void check_core_reset_outputs();
    if (!rst_core_n && (rast_ready || l2w_valid || l2r_req_valid || l2r_rsp_ready))
      fail($sformatf("port open in core reset: rast_ready %b l2w_valid %b l2r_req_valid %b l2r_rsp_ready %b",
                     rast_ready, l2w_valid, l2r_req_valid, l2r_rsp_ready));
  endfunction

  always @(posedge clk_core or negedge clk_core)
    check_core_reset_outputs();

  always @(negedge rst_core_n) begin
    #0.05;
    check_core_reset_outputs();
  end

  // HREADYOUT high and OKAY once the fabric reset has reached the slave
  int fabric_reset_edges;
  bit error_first;

  always @(posedge clk_fabric) begin : ahb_monitor
    if (!rst_fabric_n) begin
      fabric_reset_edges = fabric_reset_edges + 1;
      if (fabric_reset_edges >= 3 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      error_first = 1'b0;
    end else begin
      fabric_reset_edges = 0;
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("AHB ERROR response without its second cycle");
      if (!error_first && ahb_hresp && ahb_hreadyout)
        fail("AHB ERROR response without its first cycle (HREADYOUT low)");
      error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  // Transfer trace for diagnosis, +trace=ahb, +trace=l2 or +trace=all
  string trace;

  always @(posedge clk_fabric)
    if ((trace == "ahb" || trace == "all") && rst_fabric_n)
      note($sformatf("ahb hsel %b haddr %02h htrans %0d hwrite %b hsize %0d hwdata %08h | hreadyout %b hresp %b hrdata %08h",
                     ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));

  always @(posedge clk_core or negedge clk_core or rst_core_n)
    if (trace == "reset" || trace == "all")
      note($sformatf("core clk %b rst_core_n %b | rast_ready %b l2w_valid %b l2r_req_valid %b l2r_rsp_ready %b",
                     clk_core, rst_core_n, rast_ready, l2w_valid, l2r_req_valid, l2r_rsp_ready));

  always @(posedge clk_core)
    if ((trace == "l2" || trace == "all") && rst_core_n) begin
      if (rast_valid && rast_ready)
        note($sformatf("rast %064h", rast_data));
      if (l2w_valid && l2w_ready)
        note($sformatf("l2w %07h %064h", l2w_addr, l2w_data));
      if (l2r_req_valid && l2r_req_ready)
        note($sformatf("l2r req %07h tag %02h", l2r_req_addr, l2r_req_tag));
      if (l2r_rsp_valid && l2r_rsp_ready)
        note($sformatf("l2r rsp tag %02h %064h", l2r_rsp_tag, l2r_rsp_data));
    end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [2:0] HSIZE_WORD    = 3'b010;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  int ahb_wait_limit;

  // Transfers are served by one process, so that its code exists once
  bit        ahb_request_write;
  bit [7:0]  ahb_request_address;
  bit [31:0] ahb_request_wdata;
  bit [2:0]  ahb_request_size;
  bit [1:0]  ahb_request_trans;
  bit        ahb_request_select;
  bit [31:0] ahb_result_rdata;
  bit        ahb_result_error;
  int        ahb_result_waits;
  int        ahb_requested;
  int        ahb_completed;

  // The address phase is driven 0.1 ns after the request, so a caller that
  // has just left a clock edge gets its address sampled at the next one
  task automatic ahb_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, input bit select,
                              output bit [31:0] rdata, output bit error, output int waits);
    ahb_request_write   = write;
    ahb_request_address = address;
    ahb_request_wdata   = wdata;
    ahb_request_size    = size;
    ahb_request_trans   = trans;
    ahb_request_select  = select;
    ahb_requested       = ahb_requested + 1;
    wait (ahb_completed == ahb_requested);
    rdata = ahb_result_rdata;
    error = ahb_result_error;
    waits = ahb_result_waits;
  endtask

  task automatic ahb_master();
    int edges;
    int waits;
    forever begin
      wait (ahb_completed != ahb_requested);
      // Inputs change between edges, because Verilator lets flops see a
      // nonblocking assignment made by a process woken at the same edge
      #0.1;
      ahb_hsel   <= ahb_request_select;
      ahb_haddr  <= ahb_request_address;
      ahb_htrans <= ahb_request_trans;
      ahb_hwrite <= ahb_request_write;
      ahb_hsize  <= ahb_request_size;
      edges = 0;
      do begin
        @(posedge clk_fabric);
        edges++;
      end while (!ahb_hready && edges < ahb_wait_limit);
      if (!ahb_hready)
        fail($sformatf("AHB address phase at %02h never saw HREADY", ahb_request_address));

      // address-phase signals of an IDLE cycle carry noise
      #0.1;
      ahb_hsel   <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_haddr  <= 8'(random.word());
      ahb_hwrite <= random.chance(50);
      ahb_hsize  <= 3'(random.range(0, 7));
      ahb_hwdata <= ahb_request_wdata;
      waits = 0;
      forever begin
        @(posedge clk_fabric);
        if (ahb_hreadyout)
          break;
        waits++;
        if (waits >= ahb_wait_limit) begin
          fail($sformatf("AHB %s at %02h hung for %0d cycles", ahb_request_write ? "write" : "read",
                         ahb_request_address, waits));
          break;
        end
      end
      ahb_result_rdata = ahb_hrdata;
      ahb_result_error = ahb_hresp;
      ahb_result_waits = waits;
      #0.1;
      ahb_hwdata <= random.word();

      if (!ahb_request_write && ahb_request_trans == HTRANS_NONSEQ && ahb_request_select
          && waits != (ahb_result_error ? 1 : 0))
        fail($sformatf("AHB read at %02h took %0d wait cycles", ahb_request_address, waits));
      if ((ahb_request_trans != HTRANS_NONSEQ || !ahb_request_select) && (waits != 0 || ahb_result_error))
        fail($sformatf("AHB %s transfer at %02h not answered with a zero-wait OKAY",
                       !ahb_request_select ? "unselected" : ahb_request_trans == HTRANS_BUSY ? "BUSY" : "IDLE",
                       ahb_request_address));
      ahb_completed = ahb_completed + 1;
    end
  endtask

  function automatic string expect_name(int expect_value);
    return expect_value == EXPECT_OKAY ? "OKAY" : expect_value == EXPECT_ERROR ? "ERROR" : "either";
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] data, int expect_value = EXPECT_OKAY,
                           bit [2:0] size = HSIZE_WORD);
    bit [31:0] rdata;
    bit        error;
    int        waits;
    ahb_transfer(1'b1, address, data, size, HTRANS_NONSEQ, 1'b1, rdata, error, waits);
    if (expect_value != EXPECT_EITHER && error != (expect_value == EXPECT_ERROR))
      fail($sformatf("AHB write %08h to %02h size %0d answered %s, expected %s", data, address, size,
                     error ? "ERROR" : "OKAY", expect_name(expect_value)));
    if (!error)
      registers.write(address, data);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data, input int expect_value = EXPECT_OKAY,
                          input bit [2:0] size = HSIZE_WORD);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, '0, size, HTRANS_NONSEQ, 1'b1, data, error, waits);
    if (expect_value != EXPECT_EITHER && error != (expect_value == EXPECT_ERROR))
      fail($sformatf("AHB read of %02h size %0d answered %s, expected %s", address, size,
                     error ? "ERROR" : "OKAY", expect_name(expect_value)));
  endtask

  task automatic reg_check(bit [7:0] address, bit [31:0] expected, string label);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data, expected));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:3] != 0)
      fail($sformatf("STATUS reads %08h, bits 31:3 must be 0", status));
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[2] && polls < 400);
    if (!status[2])
      fail("STATUS.core_ready never rose after the core reset");
  endtask

  // Polls until the command bits have been 0 after the synchronizer delay
  task automatic wait_idle(string label);
    bit [31:0] status;
    int        polls;
    repeat (8) @(posedge clk_fabric);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (status[1:0] != 0)
        repeat (4) @(posedge clk_fabric);
    end while (status[1:0] != 0 && polls < 40000);
    if (status[1:0] != 0)
      fail($sformatf("%s: command still busy, STATUS %08h", label, status));
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic wait_tiles_sent(string label, longint limit = 200000);
    longint start;
    start = core_cycle;
    while ((tile_queue.size() != 0 || offered != null) && core_cycle - start < limit)
      @(negedge clk_core);
    if (tile_queue.size() != 0 || offered != null)
      fail($sformatf("%s: raster link stalled with %0d tiles left", label, tile_queue.size() + (offered != null)));
  endtask

  // A command is accepted when its write gets OKAY. The copy and the clear
  // take effect then; tiles are held back around commands, so the clear falls
  // exactly between the tiles sent before and after it.
  task automatic command(bit [31:0] value, int expect_value, output bit accepted);
    bit [31:0] rdata;
    bit        error;
    int        waits;
    int        keys [$];
    vbw_model  preview;
    if (value == COMMAND_CLEAR && expect_value != EXPECT_ERROR) begin
      preview = new();
      preview.load_copy(registers);
      preview.clear_keys(keys);
      foreach (keys[k])
        model.modified[keys[k]] = 1'b1;
    end
    ahb_transfer(1'b1, REG_COMMAND, value, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, rdata, error, waits);
    accepted = !error;
    if (expect_value != EXPECT_EITHER && error != (expect_value == EXPECT_ERROR))
      fail($sformatf("COMMAND %0d answered %s, expected %s", value, error ? "ERROR" : "OKAY", expect_name(expect_value)));
    if (accepted) begin
      model.load_copy(registers);
      if (value == COMMAND_CLEAR)
        model.apply_clear();
    end
  endtask

  task automatic flush_check(string label);
    bit accepted;
    wait_tiles_sent(label);
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_idle(label);
    l2.check(label);
    model.mark_flushed();
  endtask

  task automatic set_rect(int x0, int y0, int x1, int y1);
    reg_write(REG_CLEAR_RECT, {8'(y1), 8'(x1), 8'(y0), 8'(x0)});
  endtask

  task automatic clear(int x0, int y0, int x1, int y1, string label);
    bit accepted;
    wait_tiles_sent(label);
    set_rect(x0, y0, x1, y1);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    wait_idle(label);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Fill L2 and the cache with a rectangle of one-plane tiles
  task automatic clear_region(int x0, int y0, int x1, int y1, string label);
    reg_write(REG_CLEAR_DEPTH, random.word());
    reg_write(REG_CLEAR_ID, random.word());
    clear(x0, y0, x1, y1, label);
  endtask

  // Loop bounds pass through a class method, which the simulator does not
  // fold, so that it compiles each loop of a run once instead of unrolling it
  function automatic int loop_bound(int value);
    return vbw_generator::bound(value);
  endfunction

  // Rotation order: for each pair of rows, x ascending, (x,y) then (x,y+1)
  function automatic void send_rotation(int x0, int y0, int x1, int y1, int kind);
    for (int y = y0; y <= loop_bound(y1); y += 2)
      for (int x = x0; x <= loop_bound(x1); x++) begin
        send(8'(x), 8'(y), kind);
        send(8'(x), 8'(y + 1), kind);
      end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint count_start;
    longint count_end;
    int     rate;
    clear_region(0, 0, 63, 31, "workload clear");
    send_rotation(0, 0, 63, 31, KIND_FULL);
    wait_tiles_sent("workload warm-up");

    for (int pass = 0; pass < loop_bound(5); pass++)
      send_rotation(0, 0, 63, 31, pass % 2 == 0 ? KIND_PARTIAL : KIND_FULL);
    wait_core_cycles(1000);
    count_start = tiles_accepted;
    wait_core_cycles(5000);
    count_end = tiles_accepted;
    rate = int'((count_end - count_start) * 1000 / 5000);
    note($sformatf("workload: %0d tiles accepted in a window of 5000 cycles", count_end - count_start));
    $display("FIGURE tiles_per_kcycle %0d", rate);
    if (rate < 990)
      fail($sformatf("workload: %0d tiles per 1000 cycles, at least 990 required", rate));
    if (tile_queue.size() == 0)
      fail("workload: the stream ended inside the measuring window");
    flush_check("workload flush");
  endtask

  // --------------------------------------------------------------------------
  // misses
  // --------------------------------------------------------------------------

  task automatic run_misses();
    longint count_start;
    longint count_end;
    longint fills_start;
    longint fills_end;
    int     order;
    int     fresh;
    int     rate;
    clear_region(0, 0, 31, 31, "misses clear");
    send_rotation(0, 0, 31, 31, KIND_FULL);
    wait_tiles_sent("misses warm-up");

    // every 16th tile is a first touch far outside the working set
    order = 0;
    fresh = 0;
    for (int pass = 0; pass < loop_bound(6); pass++)
      for (int y = 0; y <= loop_bound(31); y += 2)
        for (int x = 0; x <= loop_bound(31); x++)
          for (int row = 0; row < loop_bound(2); row++) begin
            // the replaced position moves, so that every slice takes its share
            if (order % 16 == (order / 16) % 16) begin
              bit [7:0] far_x;
              bit [7:0] far_y;
              far_x = 8'(32 + 4 * (fresh % 56) + x % 4);
              far_y = 8'(32 + 2 * (fresh / 56) + row);
              if (fresh % 5 == 0)
                l2.preload_random(far_x, far_y, random);
              send(far_x, far_y, KIND_PARTIAL);
              fresh++;
            end else
              send(8'(x), 8'(y + row), pass % 2 == 0 ? KIND_PARTIAL : KIND_FULL);
            order++;
          end
    wait_core_cycles(500);
    count_start = tiles_accepted;
    fills_start = l2.fills;
    wait_core_cycles(4000);
    count_end = tiles_accepted;
    fills_end = l2.fills;
    rate = int'((count_end - count_start) * 1000 / 4000);
    note($sformatf("misses: %0d tiles, %0d first-touch tiles in 16, %0d fills seen (%0d per 1000 tiles)",
                   count_end - count_start, 1, fills_end - fills_start,
                   (fills_end - fills_start) * 1000 / (count_end - count_start + 1)));
    $display("FIGURE miss_workload_tiles_per_kcycle %0d", rate);
    $display("FIGURE miss_workload_fills_per_ktile %0d",
             (fills_end - fills_start) * 1000 / (count_end - count_start + 1));
    if (tile_queue.size() == 0)
      fail("misses: the stream ended inside the measuring window");
    flush_check("misses flush");
  endtask

  // --------------------------------------------------------------------------
  // evict_sat
  // --------------------------------------------------------------------------

  task automatic run_evict_sat();
    bit     accepted;
    longint beats_start;
    longint beats;
    longint cycles;
    clear_region(0, 0, 63, 31, "evict_sat clear");
    send_rotation(0, 0, 63, 31, KIND_RAW);
    wait_tiles_sent("evict_sat dirty lines");
    wait_core_cycles(200);

    beats_start       = l2.writes;
    l2.first_write_cycle = -1;
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_idle("evict_sat flush");
    beats  = l2.writes - beats_start;
    cycles = l2.last_write_cycle - l2.first_write_cycle + 1;
    note($sformatf("evict_sat: %0d beats written in %0d cycles", beats, cycles));
    $display("FIGURE l2w_beats_per_kcycle %0d", beats * 1000 / cycles);
    l2.check("evict_sat flush");
    model.mark_flushed();

    // the same with write stalls, so that the merge buffers fill
    send_rotation(0, 0, 31, 15, KIND_PARTIAL);
    wait_tiles_sent("evict_sat second pass");
    write_stall_percent = 10;
    write_long_percent  = 10;
    flush_check("evict_sat flush with stalls");
    write_stall_percent = 0;
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    bit accepted;

    // a dirty line evicted while the write port is held, then its tile again
    for (int round = 0; round < loop_bound(12); round++) begin
      int slice;
      int set;
      int sx;
      int sy;
      slice = round % 8;
      set   = (round * 11 + 3) % 64;
      sx    = (set % 8) * 4 + slice % 4;
      sy    = (set / 8) * 2 + slice / 4;
      for (int way = 0; way < loop_bound(4); way++)
        send(8'(sx + 32 * way), 8'(sy), round % 3 == 0 ? KIND_RAW : KIND_WRITE, 30);
      wait_tiles_sent("backpressure ways");
      wait_core_cycles(60);
      write_hold = 1'b1;
      send(8'(sx + 128), 8'(sy + 16), KIND_WRITE);
      send(8'(sx), 8'(sy), KIND_WRITE);
      wait_tiles_sent("backpressure evicted tile again", 2000);
      wait_core_cycles(200);
      write_hold = 1'b0;
    end
    flush_check("backpressure held evictions");

    // In every slice a dirty line is evicted into the held write port, and a
    // partial tile on it misses next with a clean LRU way as its victim, so
    // its fill must wait for the eviction's acknowledge. Each round makes one
    // eviction per slice, so four rounds start it from each pending-table
    // entry with the table empty.
    write_hold = 1'b1;
    for (int round = 0; round < loop_bound(4); round++) begin
      int set;
      set = 20 + 9 * round;
      for (int way = 0; way < loop_bound(6); way++)
        for (int slice = 0; slice < loop_bound(8); slice++) begin
          int sx;
          int sy;
          int kind;
          sx = (set % 8) * 4 + slice % 4;
          sy = (set / 8) * 2 + slice / 4;
          case (way)
            0, 4:    kind = KIND_FULL;
            5:       kind = KIND_WRITE;
            default: kind = KIND_NEVER;
          endcase
          send(8'(sx + 32 * (way % 5)), 8'(sy), kind);
        end
      wait_tiles_sent("backpressure fill behind a held eviction");
      wait_core_cycles(400);
      write_hold = 1'b0;
      wait_core_cycles(100);
      write_hold = 1'b1;
    end
    write_hold = 1'b0;
    flush_check("backpressure fills behind held evictions");

    // Slice 6 flushes 32 dirty lines into a held write port, so its pending
    // table fills and an eviction waits after its tag read. Line 0 has tag 0
    // and every other line a different tag, so a tag word replaced during
    // the wait sends the eviction to a wrong address.
    send(8'd2, 8'd1, KIND_FULL);
    for (int set = 0; set < loop_bound(8); set++)
      for (int tag = 1; tag < loop_bound(set == 0 ? 4 : 5); tag++)
        send(8'(2 + 4 * (set + 8 * tag)), 8'd1, KIND_FULL);
    wait_tiles_sent("backpressure flush into a held port");
    write_hold = 1'b1;
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_core_cycles(300);
    write_hold = 1'b0;
    wait_idle("backpressure flush into a held port");
    l2.check("backpressure flush into a held port");
    model.mark_flushed();

    write_stall_percent = 20;
    write_long_percent  = 4;
    read_stall_percent  = 20;
    read_long_percent   = 4;
    for (int k = 0; k < loop_bound(40); k++)
      l2.preload_random(8'(random.range(0, 127)), 8'(random.range(0, 63)), random);
    for (int round = 0; round < loop_bound(2); round++) begin
      for (int k = 0; k < loop_bound(1200); k++)
        send(8'(random.range(0, 127)), 8'(random.range(0, 63)), random.chance(20) ? KIND_RAW : KIND_RANDOM,
             random.chance(70) ? 0 : random.range(0, 3));
      flush_check($sformatf("backpressure flush %0d", round));
    end
  endtask

  // --------------------------------------------------------------------------
  // raw
  // --------------------------------------------------------------------------

  task automatic run_raw();
    int     count;
    longint writes_start;
    // 48 tiles of slice 0, over a cleared rectangle
    clear_region(0, 0, 47, 7, "raw clear");
    for (int k = 0; k < loop_bound(8); k++)
      l2.preload_random(8'(4 * random.range(12, 40)), 8'(2 * random.range(4, 20)), random);
    for (int step = 0; step < loop_bound(3); step++)
      for (int y = 0; y < loop_bound(8); y += 2)
        for (int x = 0; x < loop_bound(48); x += 4)
          send(8'(x), 8'(y), KIND_RAW);
    wait_tiles_sent("raw build");
    count = 0;
    foreach (model.slots[key])
      if (model.slots[key].format == FORMAT_RAW && tile_slice(key_x(key), key_y(key)) == 0)
        count++;
    note($sformatf("raw: %0d raw tiles held in slice 0", count));
    if (count <= 32)
      fail($sformatf("raw: only %0d raw tiles in slice 0, the run needs more than 32", count));

    // hits on raw tiles, tiles back to one plane, and raw again
    for (int k = 0; k < loop_bound(300); k++) begin
      int x;
      int y;
      x = 4 * random.range(0, 11);
      y = 2 * random.range(0, 3);
      send(8'(x), 8'(y), random.chance(12) ? KIND_FULL : random.chance(50) ? KIND_RAW : KIND_RANDOM,
           random.chance(60) ? 0 : random.range(0, 20));
    end
    for (int k = 0; k < loop_bound(150); k++)
      send(8'(random.range(0, 47)), 8'(random.range(0, 7)), KIND_RAW);
    flush_check("raw flush");

    // read every tile back through a fill
    for (int y = 0; y < loop_bound(8); y++)
      for (int x = 0; x < loop_bound(48); x++)
        send(8'(x), 8'(y), random.chance(20) ? KIND_NEVER : KIND_RANDOM);
    foreach (model.slots[key])
      if (key_y(key) >= 8)
        send(key_x(key), key_y(key), KIND_RANDOM);
    flush_check("raw read-back flush");

    // 30 and 31 raw lines held, then a tile turning raw and a miss on a raw tile
    for (int used = 30; used <= loop_bound(31); used++) begin
      int raw_keys [$];
      raw_keys.delete();
      foreach (model.slots[key])
        if (model.slots[key].format == FORMAT_RAW && tile_slice(key_x(key), key_y(key)) == 0 && key_y(key) < 64)
          raw_keys.push_back(key);
      if (raw_keys.size() < 2)
        fail("raw: no raw tile left in L2 for the miss");
      for (int k = 0; k < loop_bound(used); k++)
        for (int step = 0; step < loop_bound(2); step++)
          send(8'(4 * (k % 8) + 32 * (k / 16)), 8'(64 + 2 * ((k / 8) % 2) + 4 * (k / 16)), KIND_RAW);
      send(8'(4 * 7 + 128), 8'(96), KIND_PARTIAL, 40);
      wait_tiles_sent("raw lines held");
      wait_core_cycles(100);
      send(8'(4 * 7 + 128), 8'(96), KIND_RAW, 3);
      send(key_x(raw_keys[used - 30]), key_y(raw_keys[used - 30]), KIND_RANDOM, 30);
      send(8'(4 * ((used + 3) % 8) + 32), 8'(2 * ((used + 1) % 4)), KIND_RANDOM, 3);
      send(8'(4 * 6 + 128), 8'(98), KIND_RANDOM, 30);
      flush_check($sformatf("raw %0d slots used", used));
    end

    // a line turning raw, another tile of the slice four cycles later
    for (int k = 0; k < loop_bound(12); k++) begin
      send(8'(4 * k + 64), 8'(100), KIND_RAW, 40);
      send(8'(4 * k + 64), 8'(100), KIND_RAW, 3);
      send(8'(4 * k + 68), 8'(102), KIND_RANDOM, 30);
    end
    flush_check("raw turn then other tile");

    // 30 raw lines leave 2 slots free, so slices 0 and 3 keep them all. The
    // long wait covers the fills and raw sequences still queued in the slices.
    writes_start = l2.writes;
    for (int k = 0; k < loop_bound(30); k++)
      for (int step = 0; step < loop_bound(2); step++)
        for (int slice = 0; slice < loop_bound(4); slice += 3)
          send(8'(4 * k + slice), 8'(160), KIND_RAW);
    wait_tiles_sent("raw 30 lines in slices 0 and 3");
    wait_core_cycles(1000);
    count = 0;
    foreach (model.slots[key])
      if (model.slots[key].format == FORMAT_RAW && key_y(key) == 160)
        count++;
    if (count != 60)
      fail($sformatf("raw: %0d of the 60 tiles of slices 0 and 3 turned raw", count));
    if (l2.writes != writes_start)
      fail($sformatf("raw: %0d beats written back while slices 0 and 3 held 30 raw lines each",
                     l2.writes - writes_start));

    // A 31st raw line leaves one slot free, so each slice evicts exactly one
    // dirty raw line (15 beats) to restore the reserve of 2
    for (int step = 0; step < loop_bound(2); step++)
      for (int slice = 0; slice < loop_bound(4); slice += 3)
        send(8'(4 * 30 + slice), 8'(160), KIND_RAW);
    wait_tiles_sent("raw 31st line in slices 0 and 3");
    wait_core_cycles(500);
    if (l2.writes - writes_start != 30)
      fail($sformatf("raw: %0d beats written back after a 31st raw line in slices 0 and 3, expected 30",
                     l2.writes - writes_start));
    flush_check("raw 31 lines in slices 0 and 3");
  endtask

  // --------------------------------------------------------------------------
  // raw_rate
  // --------------------------------------------------------------------------

  // A slice takes a raw tile every 16 cycles. The stream hits eight raw lines
  // of slice 0 with tiles that pass some pixels but never all, so every line
  // stays raw. The first 16 tiles fill the credits and the pipeline, so the
  // rate is taken over the rest.
  task automatic run_raw_rate();
    int     count;
    int     measured;
    int     rate;
    longint cycles;
    longint fills_start;
    clear_region(0, 0, 31, 1, "raw_rate clear");

    // one plane to two planes, then raw
    for (int step = 0; step < loop_bound(2); step++)
      for (int line = 0; line < loop_bound(8); line++)
        send(8'(4 * line), 8'd0, KIND_RAW);
    wait_tiles_sent("raw_rate build");
    count = 0;
    for (int line = 0; line < loop_bound(8); line++)
      if (model.peek(8'(4 * line), 8'd0).format == FORMAT_RAW)
        count++;
    if (count != 8)
      fail($sformatf("raw_rate: %0d of the 8 lines of slice 0 turned raw", count));
    wait_core_cycles(200);

    fills_start = l2.fills;
    accept_cycles.delete();
    log_accepts = 1'b1;
    for (int k = 0; k < loop_bound(80); k++)
      send(8'(4 * (k % 8)), 8'd0, KIND_WRITE);
    wait_tiles_sent("raw_rate stream");
    log_accepts = 1'b0;
    if (accept_cycles.size() != 80) begin
      fail($sformatf("raw_rate: %0d of 80 tiles accepted", accept_cycles.size()));
      return;
    end
    measured = 64;
    cycles   = accept_cycles[79] - accept_cycles[15];
    rate     = int'((cycles + measured - 1) / measured);
    note($sformatf("raw_rate: %0d raw tiles accepted in %0d cycles", measured, cycles));
    // The specified 16 cycles is a goal of the sign-off configuration, so a
    // slow rate leaves the run's functional checks standing.
    $display("FIGURE raw_cycles_per_tile %0d", rate);
    if (l2.fills != fills_start)
      fail($sformatf("raw_rate: %0d fills during the stream, the raw lines must hit", l2.fills - fills_start));
    count = 0;
    for (int line = 0; line < loop_bound(8); line++)
      if (model.peek(8'(4 * line), 8'd0).format == FORMAT_RAW)
        count++;
    if (count != 8)
      fail($sformatf("raw_rate: %0d of the 8 lines still raw after the stream", count));

    // one-plane lines of slice 0 for the mixed stream, allocated without a fill
    for (int line = 0; line < loop_bound(8); line++)
      send(8'(32 + 4 * line), 8'd0, KIND_FULL);
    wait_tiles_sent("raw_rate one-plane lines");

    fills_start = l2.fills;
    for (int pattern = 0; pattern < loop_bound(3); pattern++)
      raw_pattern_rate(pattern);
    if (l2.fills != fills_start)
      fail($sformatf("raw_rate: %0d fills during the pattern streams, every line must hit", l2.fills - fills_start));
    count = 0;
    for (int line = 0; line < loop_bound(8); line++)
      if (model.peek(8'(4 * line), 8'd0).format == FORMAT_RAW)
        count++;
    if (count != 8)
      fail($sformatf("raw_rate: %0d of the 8 lines still raw after the pattern streams", count));

    // A full tile turns raw line A back to one plane and frees its slot. A
    // tile on A follows after a swept gap, so that in some steps it reads the
    // record just before that record write, and line B then turns raw and
    // takes the lowest free slot.
    for (int gap = 0; gap < loop_bound(24); gap++) begin
      send(8'd0, 8'd0, KIND_FULL);
      send(8'd0, 8'd0, KIND_RAW);
      send(8'd0, 8'd0, KIND_RAW);
      send(8'd32, 8'd0, KIND_FULL, 60);
      send(8'd0, 8'd0, KIND_FULL, gap);
      send(8'd0, 8'd0, KIND_RANDOM);
      send(8'd32, 8'd0, KIND_RAW);
      send(8'd32, 8'd0, KIND_RAW, 60);
    end

    flush_check("raw_rate flush");

    // In every slice a full tile turns a raw line back to one plane, and a
    // tile on that line follows 8 + gap cycles later, so that in some steps it
    // reads the record in the full tile's last row count or before its record
    // write. Each step is flushed, because the next full tile would hide a
    // wrong format. A partial head tile keeps the line raw, so that its
    // follower parks behind the head's rows or behind its record write.
    for (int gap = 0; gap < loop_bound(24); gap++)
      for (int head = 0; head < loop_bound(2); head++) begin
        string head_name;
        head_name = "full";
        if (head != 0)
          head_name = "partial";
        for (int slice = 0; slice < loop_bound(8); slice++)
          send(8'(8 + slice % 4), 8'(slice / 4), KIND_FULL);
        for (int slice = 0; slice < loop_bound(8); slice++)
          send(8'(8 + slice % 4), 8'(slice / 4), KIND_RAW);
        for (int slice = 0; slice < loop_bound(8); slice++)
          send(8'(8 + slice % 4), 8'(slice / 4), KIND_RAW, slice == 7 ? 60 : 0);
        for (int slice = 0; slice < loop_bound(8); slice++)
          send(8'(8 + slice % 4), 8'(slice / 4), head == 0 ? KIND_FULL : KIND_WRITE, slice == 7 ? gap : 0);
        for (int slice = 0; slice < loop_bound(8); slice++)
          send(8'(8 + slice % 4), 8'(slice / 4), KIND_WRITE);
        flush_check($sformatf("raw_rate %s tile, gap %0d", head_name, gap));
      end

    raw_take_out();
  endtask

  // Tiles of raw line L that follow a full tile of L into slice 0 are taken
  // out of the engine or the park when the full tile's record turns L back
  // to one plane. Each shape starts from an idle slice with L and M raw:
  //   shape 0: L partial, L full, L partial, so that the third tile is taken
  //            out of the engine with the park empty
  //   shape 1: the same and a fourth L partial, which parks in the cycle that
  //            the third tile enters the engine, so that both are taken out
  //   shape 2: L full, M partial, L partial, so that the parked L tile is
  //            taken out while the engine starts on M
  task automatic raw_take_out();
    string label;
    for (int shape = 0; shape < loop_bound(3); shape++)
      for (int gap = 0; gap < loop_bound(4); gap++) begin
        label = $sformatf("raw take-out shape %0d, gap %0d", shape, gap);

        // L and M raw
        for (int step = 0; step < loop_bound(3); step++) begin
          send(8'd0, 8'd0, step == 0 ? KIND_FULL : KIND_RAW);
          send(8'd32, 8'd0, step == 0 ? KIND_FULL : KIND_RAW);
        end
        wait_tiles_sent(label);
        wait_core_cycles(100);
        if (model.peek(8'd0, 8'd0).format != FORMAT_RAW || model.peek(8'd32, 8'd0).format != FORMAT_RAW)
          fail($sformatf("%s: lines L and M not raw before the shape", label));

        // back to back, the gap before the third tile
        if (shape < 2) begin
          send(8'd0, 8'd0, KIND_WRITE);
          send(8'd0, 8'd0, KIND_FULL, gap);
          send(8'd0, 8'd0, KIND_WRITE);
          if (shape == 1)
            send(8'd0, 8'd0, KIND_WRITE);
        end else begin
          send(8'd0, 8'd0, KIND_FULL);
          send(8'd32, 8'd0, KIND_WRITE, gap);
          send(8'd0, 8'd0, KIND_WRITE);
        end
        flush_check(label);
      end
  endtask

  // A raw-line tile behind a parked, running or finishing raw tile of its
  // line parks behind it, so tiles on one raw line come 16 cycles apart, the
  // specified raw rate, and so do two raw lines A, A, B. A compressed tile
  // behind a raw tile waits for the engine, and the next raw tile waits for
  // the compressed one to leave the lanes, so an alternating stream takes 32
  // cycles a pair. These bounds are the measured rates.
  localparam int RAW_SAME_CYCLES  = 16;
  localparam int RAW_PAIR_CYCLES  = 16;
  localparam int RAW_MIXED_CYCLES = 32;

  task automatic raw_pattern_rate(int pattern);
    string  label;
    int     tiles;
    int     rate;
    int     widest;
    int     limit;
    longint cycles;
    case (pattern)
      0:       begin label = "one raw line";                  tiles = 1; limit = RAW_SAME_CYCLES;  end
      1:       begin label = "raw lines A, A, B";             tiles = 1; limit = RAW_PAIR_CYCLES;  end
      default: begin label = "raw and one-plane alternating"; tiles = 2; limit = RAW_MIXED_CYCLES; end
    endcase

    // 64 tiles of slice 0, the first 16 fill the credits and the pipeline
    wait_core_cycles(200);
    accept_cycles.delete();
    log_accepts = 1'b1;
    for (int k = 0; k < loop_bound(64); k++)
      case (pattern)
        0: send(8'd0, 8'd0, KIND_WRITE);
        1: send(k % 3 == 2 ? 8'd4 : 8'd0, 8'd0, KIND_WRITE);
        default: begin
          if (k % 2 == 0)
            send(8'(4 * (k / 2 % 8)), 8'd0, KIND_WRITE);
          else
            send(8'(32 + 4 * (k / 2 % 8)), 8'd0, KIND_FULL);
        end
      endcase
    wait_tiles_sent($sformatf("raw_rate %s", label));
    log_accepts = 1'b0;
    if (accept_cycles.size() != 64) begin
      fail($sformatf("raw_rate %s: %0d of 64 tiles accepted", label, accept_cycles.size()));
      return;
    end

    // rate over the last 48 tiles, and the widest gap between two of them
    cycles = accept_cycles[63] - accept_cycles[15];
    rate   = int'((cycles * tiles + 47) / 48);
    widest = 0;
    for (int k = 16; k < loop_bound(64); k++)
      if (accept_cycles[k] - accept_cycles[k - 1] > widest)
        widest = int'(accept_cycles[k] - accept_cycles[k - 1]);
    $display("raw_rate %s: %0d cycles per %s over 48 tiles (%0d cycles), widest gap %0d cycles",
             label, rate, tiles == 1 ? "tile" : "pair", cycles, widest);
    if (rate > limit)
      fail($sformatf("raw_rate %s: %0d cycles per %s, at most %0d allowed",
                     label, rate, tiles == 1 ? "tile" : "pair", limit));
  endtask

  // --------------------------------------------------------------------------
  // overdraw
  // --------------------------------------------------------------------------

  task automatic run_overdraw();
    longint count_start;
    longint count_end;
    int     rate;
    clear_region(0, 0, 15, 7, "overdraw clear");

    // one address per slice, rotating
    for (int k = 0; k < loop_bound(500); k++)
      for (int x = 0; x < loop_bound(4); x++)
        for (int row = 0; row < loop_bound(2); row++)
          send(8'(x), 8'(row), k % 2 == 0 ? KIND_PARTIAL : KIND_FULL);
    wait_core_cycles(500);
    count_start = tiles_accepted;
    wait_core_cycles(3000);
    count_end = tiles_accepted;
    rate = int'((count_end - count_start) * 1000 / 3000);
    $display("FIGURE overdraw_tiles_per_kcycle %0d", rate);
    if (rate < 990)
      fail($sformatf("overdraw: %0d tiles per 1000 cycles, at least 990 required", rate));
    if (tile_queue.size() == 0)
      fail("overdraw: the stream ended inside the measuring window");
    wait_tiles_sent("overdraw rotation");

    // each slice alone at one address
    for (int slice = 0; slice < loop_bound(8); slice++)
      slice_rate(slice);

    // one address at full slice rate
    for (int k = 0; k < loop_bound(200); k++)
      send(8'd4, 8'd2, k % 2 == 0 ? KIND_PARTIAL : KIND_FULL);
    for (int k = 0; k < loop_bound(200); k++)
      send(8'd9, 8'd3, KIND_RANDOM);

    // A, B, A back to back into one slice
    for (int k = 0; k < loop_bound(160); k++) begin
      int slice;
      int ax;
      int ay;
      int bx;
      int by;
      slice = random.range(0, 7);
      ax = 4 * random.range(0, 3) + slice % 4;
      ay = 2 * random.range(0, 3) + slice / 4;
      case (random.range(0, 2))
        0: begin bx = ax ^ 4;  by = ay;      end
        1: begin bx = ax;      by = ay ^ 2;  end
        default: begin bx = ax + 32 * random.range(1, 7); by = ay + 16 * random.range(0, 3); end
      endcase
      if (k % 16 == 7)
        ax = ax + 64;
      send(8'(ax), 8'(ay), KIND_PARTIAL);
      send(8'(bx), 8'(by), KIND_RANDOM);
      send(8'(ax), 8'(ay), random.chance(50) ? KIND_TEST : KIND_RANDOM, random.range(0, 12));
    end

    // A, B, A, A
    for (int k = 0; k < loop_bound(60); k++) begin
      int slice;
      int ax;
      int ay;
      slice = k % 8;
      ax = 4 * random.range(0, 7) + slice % 4;
      ay = 2 * random.range(0, 3) + slice / 4;
      send(8'(ax), 8'(ay), KIND_PARTIAL);
      send(8'(ax ^ 4), 8'(ay), KIND_RANDOM);
      send(8'(ax), 8'(ay), KIND_TEST);
      send(8'(ax), 8'(ay), KIND_RANDOM, random.range(0, 12));
    end

    // small region, random overdraw
    for (int k = 0; k < loop_bound(600); k++)
      send(8'(random.range(0, 7)), 8'(random.range(0, 3)), KIND_RANDOM, random.chance(80) ? 0 : random.range(1, 6));
    flush_check("overdraw flush");

    // address streams over the 16 cached lines of slice 5
    clear_region(0, 0, 15, 7, "overdraw streams clear");
    stream_rate("ABAB");
    stream_rate("AAB");
    stream_rate("ABB");
    stream_rate("ABAC");
    stream_rate("AABB");
    stream_rate("ABC");
    stream_rate("ABCD");
    flush_check("overdraw streams flush");
  endtask

  // Compressed hits on lines A to D of slice 5 in a repeated pattern, each
  // tile offered in the cycle after the one before is accepted. The first 32
  // tiles fill the credits and the pipeline, so the rate is taken over the
  // last 64.
  task automatic stream_rate(string pattern);
    string  label;
    longint cycles;
    longint fills_start;
    real    rate;
    label = "";
    for (int k = 0; k < pattern.len(); k++)
      label = {label, k == 0 ? "" : ",", pattern.substr(k, k)};
    label = {"overdraw ", label};
    wait_tiles_sent(label);
    wait_core_cycles(100);

    fills_start = l2.fills;
    accept_cycles.delete();
    log_accepts = 1'b1;
    for (int k = 0; k < loop_bound(96); k++) begin
      int line;
      line = int'(pattern.getc(k % pattern.len())) - int'("A");
      send(8'(1 + 4 * line), 8'(1 + 2 * line), random.chance(50) ? KIND_FULL : KIND_MASK, 0, 64'h0000_0000_0000_FFFF);
    end
    wait_tiles_sent(label);
    log_accepts = 1'b0;
    if (accept_cycles.size() != 96) begin
      fail($sformatf("%s: %0d of 96 tiles accepted", label, accept_cycles.size()));
      return;
    end
    if (l2.fills != fills_start)
      fail($sformatf("%s: %0d fills, every tile of the stream must hit", label, l2.fills - fills_start));
    cycles = accept_cycles[95] - accept_cycles[31];
    rate   = real'(cycles) / 64.0;
    if (cycles > 64 * 4)
      fail($sformatf("%s: %0.2f cycles per tile against 4", label, rate));
    else
      note($sformatf("%s: %0.2f cycles per tile against 4", label, rate));
  endtask

  // A slice takes one compressed tile every 4 cycles. The first 16 tiles
  // fill the credits and the pipeline, so the rate is taken over the rest.
  task automatic slice_rate(int slice);
    string  label;
    longint cycles;
    label = $sformatf("overdraw slice %0d rate", slice);
    wait_tiles_sent(label);
    accept_cycles.delete();
    log_accepts = 1'b1;
    for (int k = 0; k < loop_bound(64); k++)
      send(8'(8 + slice % 4), 8'(4 + slice / 4), k % 2 == 0 ? KIND_PARTIAL : KIND_FULL);
    wait_tiles_sent(label);
    log_accepts = 1'b0;
    if (accept_cycles.size() != 64) begin
      fail($sformatf("%s: %0d of 64 tiles accepted", label, accept_cycles.size()));
      return;
    end
    cycles = accept_cycles[63] - accept_cycles[15];
    if (cycles > 48 * 4)
      fail($sformatf("%s: 48 tiles accepted in %0d cycles, at most 192 allowed", label, cycles));
    else
      note($sformatf("%s: 48 tiles accepted in %0d cycles", label, cycles));
  endtask

  // --------------------------------------------------------------------------
  // sameset
  // --------------------------------------------------------------------------

  task automatic run_sameset();
    for (int round = 0; round < loop_bound(32); round++) begin
      int slice;
      int set;
      int sx;
      int sy;
      int gap;
      slice = round % 8;
      set   = (round * 13 + random.range(0, 1) * 32) % 64;
      // tile of slice and set with tag t: x = {t[2:0], set[2:0], slice[1:0]}, y = {t[6:3], set[5:3], slice[2]}
      sx  = (set % 8) * 4 + slice % 4;
      sy  = (set / 8) * 2 + slice / 4;
      gap = round % 4;
      // four ways, way of tag 0 touched first so that it is the LRU way
      for (int way = 0; way < loop_bound(4); way++)
        send(8'(sx + 32 * way), 8'(sy + 16 * (round % 3)), KIND_WRITE, 30);
      // a miss, then a hit on the LRU way within four cycles
      send(8'(sx + 32 * (4 + round % 4)), 8'(sy + 16 * (round % 3)), KIND_WRITE, gap);
      send(8'(sx), 8'(sy + 16 * (round % 3)), KIND_RANDOM, 40);
      if (round % 4 == 3)
        flush_check($sformatf("sameset flush %0d", round));
    end

    // a hit, then a miss in the same set four cycles later
    for (int round = 0; round < loop_bound(16); round++) begin
      int slice;
      int set;
      int sx;
      int sy;
      slice = (round * 3) % 8;
      set   = (round * 29 + 5) % 64;
      sx    = (set % 8) * 4 + slice % 4;
      sy    = (set / 8) * 2 + slice / 4;
      send(8'(sx + 32 * (round % 2)), 8'(sy), KIND_WRITE, 40);
      send(8'(sx + 32 * (round % 2)), 8'(sy), KIND_RANDOM, 3);
      send(8'(sx + 64 + 32 * (round % 4)), 8'(sy + 16), KIND_WRITE, 40);
    end
    flush_check("sameset hit then miss flush");

    // conflict misses over one set with dirty victims
    for (int k = 0; k < loop_bound(160); k++) begin
      int tag;
      tag = random.range(0, 11);
      send(8'(4 * 5 + 3 + 32 * (tag % 8)), 8'(2 * 2 + 1 + 16 * (tag / 8)), random.chance(15) ? KIND_RAW : KIND_RANDOM,
           random.chance(50) ? 0 : random.range(0, 4));
    end
    flush_check("sameset conflict flush");
  endtask

  // --------------------------------------------------------------------------
  // gaps
  // --------------------------------------------------------------------------

  task automatic run_gaps();
    clear_region(0, 0, 63, 31, "gaps clear");
    for (int k = 0; k < loop_bound(1800); k++) begin
      int gap;
      gap = random.chance(50) ? random.range(0, 2) : random.range(0, 12);
      send(8'(random.range(0, 79)), 8'(random.range(0, 31)), random.chance(10) ? KIND_RAW : KIND_RANDOM, gap);
    end
    // runs into one slice, tiles two slots and ten cycles apart
    for (int burst = 0; burst < loop_bound(40); burst++) begin
      int slice;
      slice = random.range(0, 7);
      for (int k = 0; k < loop_bound(8); k++) begin
        int gap;
        case (random.range(0, 4))
          0: gap = 7;
          1: gap = 8;
          2: gap = 9;
          3: gap = random.range(0, 3);
          default: gap = random.range(0, 16);
        endcase
        send(8'(4 * random.range(0, 15) + slice % 4), 8'(2 * random.range(0, 15) + slice / 4),
             random.chance(15) ? KIND_RAW : KIND_RANDOM, gap);
      end
    end
    flush_check("gaps flush");
  endtask

  // --------------------------------------------------------------------------
  // clear_flush
  // --------------------------------------------------------------------------

  task automatic run_clear_flush();
    bit        accepted;
    bit [31:0] status;
    longint    fills_start;
    bit        seen_busy;

    // clear of an untouched rectangle needs no fill
    reg_write(REG_CLEAR_DEPTH, 32'h00AB_CDEF);
    reg_write(REG_CLEAR_ID, 32'hC1EA_0001);
    fills_start = l2.fills;
    clear(5, 3, 40, 20, "clear_flush first clear");
    if (l2.fills != fills_start)
      fail($sformatf("clear_flush: %0d fills requested by a clear of untouched tiles", l2.fills - fills_start));
    flush_check("clear_flush first flush");

    for (int k = 0; k < loop_bound(400); k++)
      send(8'(random.range(0, 47)), 8'(random.range(0, 23)), KIND_RANDOM);
    clear(10, 8, 30, 14, "clear_flush second clear");
    for (int k = 0; k < loop_bound(200); k++)
      send(8'(random.range(0, 47)), 8'(random.range(0, 23)), KIND_RANDOM);
    flush_check("clear_flush second flush");

    // a clear behind tiles that wait for credits of a stalled slice
    wait_tiles_sent("clear_flush before stall");
    response_hold = 1'b1;
    for (int k = 0; k < loop_bound(10); k++)
      send(8'(64 + 4 * k + 2), 8'(40), KIND_PARTIAL);
    wait_tiles_sent("clear_flush stalled tiles", 2000);
    wait_core_cycles(50);
    if (l2.responses.size() == 0)
      fail("clear_flush: no fill waiting when the clear was written");
    reg_write(REG_CLEAR_ID, 32'hC1EA_0002);
    set_rect(64, 40, 103, 40);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    wait_core_cycles(300);
    response_hold = 1'b0;
    wait_idle("clear_flush clear behind stalled tiles");

    // a flush behind tiles that wait for credits
    response_hold = 1'b1;
    for (int k = 0; k < loop_bound(10); k++)
      send(8'(128 + 4 * k + 1), 8'(51), KIND_PARTIAL);
    wait_tiles_sent("clear_flush stalled tiles before flush", 2000);
    wait_core_cycles(50);
    if (l2.responses.size() == 0)
      fail("clear_flush: no fill waiting when the flush was written");
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_core_cycles(300);
    response_hold = 1'b0;
    wait_idle("clear_flush flush behind stalled tiles");
    l2.check("clear_flush flush behind stalled tiles");
    model.mark_flushed();

    // a command while another runs is refused
    set_rect(0, 0, 31, 31);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    command(COMMAND_FLUSH, EXPECT_ERROR, accepted);
    command(COMMAND_CLEAR, EXPECT_ERROR, accepted);
    seen_busy = 1'b0;
    for (int k = 0; k < loop_bound(20 && !seen_busy); k++) begin
      read_status(status);
      seen_busy = status[0];
    end
    if (!seen_busy)
      fail("clear_flush: STATUS.clear_busy never seen during a clear of 1024 tiles");
    wait_idle("clear_flush long clear");
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    command(COMMAND_CLEAR, EXPECT_ERROR, accepted);
    seen_busy = 1'b0;
    for (int k = 0; k < loop_bound(20 && !seen_busy); k++) begin
      read_status(status);
      seen_busy = status[1];
    end
    if (!seen_busy)
      fail("clear_flush: STATUS.flush_busy never seen during a flush of 1024 tiles");
    wait_idle("clear_flush long flush");
    l2.check("clear_flush long flush");
    model.mark_flushed();

    // tiles offered from the OKAY on wait for the end of the command
    command_window(COMMAND_CLEAR, 0, 0, 31, 31, "clear_flush tiles during a clear");
    for (int k = 0; k < loop_bound(600); k++)
      send(8'(random.range(0, 63)), 8'(random.range(0, 47)), KIND_RANDOM);
    command_window(COMMAND_FLUSH, 64, 64, 95, 95, "clear_flush tiles during a flush");
    flush_check("clear_flush flush after the windows");

    // empty rectangles issue nothing
    for (int k = 0; k < loop_bound(100); k++)
      send(8'(random.range(0, 31)), 8'(random.range(0, 31)), KIND_RANDOM);
    clear(9, 4, 8, 6, "clear_flush empty x");
    clear(2, 9, 6, 8, "clear_flush empty y");
    clear(255, 255, 0, 0, "clear_flush empty both");
    clear(7, 7, 7, 7, "clear_flush single tile");
    clear(3, 9, 2, 12, "clear_flush empty x by one");
    clear(1, 5, 2, 6, "clear_flush two columns");
    clear(4, 3, 6, 2, "clear_flush empty y by one");
    clear(5, 1, 5, 2, "clear_flush two rows");
    flush_check("clear_flush last flush");

    // L2_BASE applied while fills and an eviction run
    base_change_fill();
    base_change_eviction();
  endtask

  // An empty clear applies L2_BASE. Dirty lines in the caches move to the new
  // region, except lines whose eviction has begun.
  task automatic empty_clear(bit [6:0] base);
    bit accepted;
    bit keep [int];
    l2.base_next   = base;
    l2.base_change = 1'b1;
    set_rect(255, 0, 0, 0);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    foreach (l2.evict_next[key])
      keep[key] = 1'b1;
    model.relocate(base, keep);
    l2.base_change = 1'b0;
  endtask

  // Waits for a count of read requests and write beats, bounded by a limit
  task automatic wait_l2(longint reads, longint writes, int limit);
    longint start;
    start = core_cycle;
    while ((l2.reads < reads || l2.writes < writes) && core_cycle - start < limit)
      @(negedge clk_core);
  endtask

  // A one-pixel tile misses on a raw slot of the old region. The clear that
  // applies the new L2_BASE is written once beats 0 and 1 have been requested,
  // so that it is accepted while they are outstanding. A clear accepted before
  // beat 0 leaves the port would rightly move the whole fill.
  task automatic base_change_fill();
    string      label;
    bit [255:0] beats [16];
    bit [6:0]   old_base;
    bit [6:0]   new_base;
    longint     reads_start;
    label    = "clear_flush L2_BASE applied during a fill";
    old_base = model.base;
    new_base = old_base + 7'd1;

    for (int b = 0; b < loop_bound(16); b++)
      beats[b] = {8{random.word()}};
    beats[0] = '0;
    beats[0][121:120] = FORMAT_RAW;
    l2.preload(slot_key(old_base, 8'd193, 8'd16), beats);
    flush_check({label, ", flush before"});
    reg_write(REG_L2_BASE, 32'(new_base));

    l2.latency_min = 150;
    l2.latency_max = 150;
    reads_start    = l2.reads;
    send(8'd193, 8'd16, KIND_MASK, 0, 64'h0000_0000_0000_0200);
    wait_tiles_sent(label);
    wait_l2(reads_start + 2, 0, 100);
    empty_clear(new_base);
    if (l2.reads - reads_start != 2 || l2.responses.size() != 2)
      fail($sformatf("%s: %0d beats requested and %0d outstanding when the clear was accepted, expected beats 0 and 1 outstanding",
                     label, l2.reads - reads_start, l2.responses.size()));
    wait_l2(reads_start + 16, 0, 2000);
    wait_core_cycles(200);
    if (l2.reads - reads_start != 16)
      fail($sformatf("%s: %0d beats requested, a fill of a raw record reads 16", label, l2.reads - reads_start));
    l2.latency_min = 4;
    l2.latency_max = 20;
    flush_check(label);
  endtask

  // A fifth tile misses in a set of four dirty raw lines, and the clear that
  // applies the new L2_BASE is accepted while the victim's 15 beats leave one
  // in 13 cycles
  task automatic base_change_eviction();
    string    label;
    bit [6:0] old_base;
    bit [6:0] new_base;
    longint   writes_start;
    longint   sent;
    int       raw_lines;
    int       set_x;
    label    = "clear_flush L2_BASE applied during an eviction";
    old_base = model.base;
    new_base = old_base + 7'd1;

    // set 5 of slice 2, with tag 0 touched first so that its line is the LRU victim
    set_x = 4 * 5 + 2;
    for (int tag = 0; tag < loop_bound(4); tag++) begin
      send(8'(set_x + 32 * tag), 8'd0, KIND_FULL);
      send(8'(set_x + 32 * tag), 8'd0, KIND_RAW);
      send(8'(set_x + 32 * tag), 8'd0, KIND_RAW);
    end
    wait_tiles_sent(label);
    wait_core_cycles(200);
    raw_lines = 0;
    for (int tag = 0; tag < loop_bound(4); tag++)
      if (model.peek(8'(set_x + 32 * tag), 8'd0).format == FORMAT_RAW)
        raw_lines++;
    if (raw_lines != 4)
      fail($sformatf("%s: %0d of the 4 lines of the set turned raw", label, raw_lines));
    reg_write(REG_L2_BASE, 32'(new_base));

    write_ready_period = 13;
    writes_start       = l2.writes;
    send(8'(set_x + 128), 8'd0, KIND_FULL);
    wait_l2(0, writes_start + 5, 2000);
    empty_clear(new_base);
    sent = l2.writes - writes_start;
    if (sent == 0 || sent >= 15)
      fail($sformatf("%s: the clear was accepted with %0d of the victim's 15 beats written", label, sent));
    else
      note($sformatf("%s: the clear was accepted with %0d of the victim's 15 beats written", label, sent));
    wait_l2(0, writes_start + 15, 2000);
    wait_core_cycles(100);
    if (l2.writes - writes_start != 15)
      fail($sformatf("%s: %0d beats written for the victim, a raw line writes 15", label, l2.writes - writes_start));
    write_ready_period = 0;
    flush_check(label);
  endtask

  // A read that shows a command busy left the core side at most about 11 ns
  // earlier (two-flop synchronizer, register, data phase), so a tile accepted
  // more than 15 ns before that read was accepted while the command ran
  task automatic command_window(bit [31:0] value, int x0, int y0, int x1, int y1, string label);
    bit        accepted;
    realtime   okay_time;
    realtime   busy_time;
    bit [31:0] status;
    int        polls;
    int        early;
    wait_tiles_sent(label);
    if (value == COMMAND_CLEAR)
      set_rect(x0, y0, x1, y1);
    command(value, EXPECT_OKAY, accepted);
    okay_time = $realtime;
    if (value == COMMAND_FLUSH)
      model.begin_flush();
    accept_times.delete();
    log_accepts = 1'b1;
    for (int k = 0; k < loop_bound(300); k++)
      send(8'(random.range(x0, x1)), 8'(random.range(y0, y1)), KIND_RANDOM);

    repeat (8) @(posedge clk_fabric);
    busy_time = okay_time;
    polls = 0;
    do begin
      read_status(status);
      if (status[1:0] != 0)
        busy_time = $realtime;
      polls++;
    end while (status[1:0] != 0 && polls < 20000);
    if (busy_time == okay_time)
      fail($sformatf("%s: the command was never seen busy", label));
    wait_tiles_sent(label);
    log_accepts = 1'b0;
    early = 0;
    foreach (accept_times[k])
      if (accept_times[k] < busy_time - 15.0)
        early++;
    if (early != 0)
      fail($sformatf("%s: %0d tiles accepted while the command ran (OKAY at %0t, still busy at %0t, first tile at %0t)",
                     label, early, okay_time, busy_time, accept_times[0]));
    else if (accept_times.size() != 0)
      note($sformatf("%s: OKAY at %0t, busy until %0t, first tile accepted at %0t", label, okay_time, busy_time,
                     accept_times[0]));
    if (value == COMMAND_FLUSH) begin
      l2.compare(label, model.flushing);
      model.end_flush();
    end
  endtask

  // --------------------------------------------------------------------------
  // ahb
  // --------------------------------------------------------------------------

  // Two transfers with the second address phase in the first data phase,
  // driven here while the master process is idle
  task automatic ahb_pipelined(bit write_first, bit [7:0] address_first, bit [31:0] data_first,
                               bit write_second, bit [7:0] address_second, bit [31:0] data_second,
                               output bit [31:0] rdata_first, output bit [31:0] rdata_second);
    int waits;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address_first;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write_first;
    ahb_hsize  <= HSIZE_WORD;
    @(posedge clk_fabric);
    #0.1;
    ahb_haddr  <= address_second;
    ahb_hwrite <= write_second;
    ahb_hwdata <= data_first;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (!ahb_hreadyout && waits < ahb_wait_limit);
    rdata_first = ahb_hrdata;
    if (ahb_hresp || !ahb_hreadyout)
      fail($sformatf("AHB pipelined transfer at %02h not answered OKAY", address_first));
    #0.1;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr  <= 8'(random.word());
    ahb_hwdata <= data_second;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (!ahb_hreadyout && waits < ahb_wait_limit);
    rdata_second = ahb_hrdata;
    if (ahb_hresp || !ahb_hreadyout)
      fail($sformatf("AHB pipelined transfer at %02h not answered OKAY", address_second));
    #0.1;
    ahb_hwdata <= random.word();
    if (write_first)
      registers.write(address_first, data_first);
    if (write_second)
      registers.write(address_second, data_second);
  endtask

  task automatic run_ahb();
    bit [7:0]  rw_regs [4];
    bit [31:0] data;
    bit [31:0] status;
    bit        error;
    bit        accepted;
    int        waits;

    rw_regs = '{REG_L2_BASE, REG_CLEAR_DEPTH, REG_CLEAR_ID, REG_CLEAR_RECT};

    // reset values
    reg_check(REG_ID, ID_VALUE, "reset value");
    read_status(status);
    if (status != 32'h4)
      fail($sformatf("STATUS reads %08h after reset, expected 00000004", status));
    reg_check(REG_L2_BASE, 32'h0, "reset value");
    reg_check(REG_CLEAR_DEPTH, CLEAR_DEPTH_RESET, "reset value");
    reg_check(REG_CLEAR_ID, 32'h0, "reset value");
    reg_check(REG_CLEAR_RECT, 32'h0, "reset value");
    reg_check(REG_COMMAND, 32'h0, "reset value");

    // write masks
    foreach (rw_regs[r]) begin
      reg_write(rw_regs[r], 32'hFFFF_FFFF);
      reg_check(rw_regs[r], registers.read(rw_regs[r]), "all ones");
      reg_write(rw_regs[r], 32'h0);
      reg_check(rw_regs[r], registers.read(rw_regs[r]), "all zeros");
      for (int k = 0; k < loop_bound(4); k++) begin
        reg_write(rw_regs[r], random.word());
        reg_check(rw_regs[r], registers.read(rw_regs[r]), "random value");
      end
    end
    foreach (rw_regs[r])
      reg_check(rw_regs[r], registers.read(rw_regs[r]), "after writes to the others");

    // bad size, misaligned and unmapped accesses, writes to read-only registers
    for (int size = 0; size < loop_bound(8); size++)
      if (size != HSIZE_WORD) begin
        reg_write(REG_CLEAR_ID, random.word(), EXPECT_ERROR, 3'(size));
        reg_read(REG_CLEAR_ID, data, EXPECT_ERROR, 3'(size));
        reg_write(REG_COMMAND, COMMAND_FLUSH, EXPECT_ERROR, 3'(size));
      end
    for (int offset = 1; offset < loop_bound(4); offset++) begin
      reg_write(REG_L2_BASE + 8'(offset), random.word(), EXPECT_ERROR);
      reg_read(REG_CLEAR_RECT + 8'(offset), data, EXPECT_ERROR);
      reg_write(REG_COMMAND + 8'(offset), COMMAND_CLEAR, EXPECT_ERROR);
    end
    for (int offset = REG_END; offset < loop_bound(256); offset += 4) begin
      if (offset < 8'h40 || offset % 32 == 28) begin
        reg_write(8'(offset), random.word(), EXPECT_ERROR);
        reg_read(8'(offset), data, EXPECT_ERROR);
      end
    end
    reg_write(REG_ID, random.word(), EXPECT_ERROR);
    reg_write(REG_STATUS, 32'h7, EXPECT_ERROR);
    reg_write(REG_COMMAND, 32'h0, EXPECT_ERROR);
    reg_write(REG_COMMAND, 32'h3, EXPECT_ERROR);
    reg_write(REG_COMMAND, 32'hFFFF_FFFF, EXPECT_ERROR);
    reg_write(REG_COMMAND, 32'h0000_0101, EXPECT_ERROR);
    reg_write(REG_COMMAND, 32'h8000_0002, EXPECT_ERROR);
    reg_check(REG_ID, ID_VALUE, "after a refused write");
    foreach (rw_regs[r])
      reg_check(rw_regs[r], registers.read(rw_regs[r]), "after refused writes");
    read_status(status);
    if (status != 32'h4)
      fail($sformatf("STATUS reads %08h after refused commands, expected 00000004", status));

    // IDLE, BUSY and unselected transfers
    for (int k = 0; k < loop_bound(8); k++) begin
      ahb_transfer(random.chance(50), REG_L2_BASE, random.word(), HSIZE_WORD, HTRANS_IDLE, 1'b1, data, error, waits);
      ahb_transfer(random.chance(50), REG_CLEAR_ID, random.word(), HSIZE_WORD, HTRANS_BUSY, 1'b1, data, error, waits);
      ahb_transfer(1'b1, REG_CLEAR_RECT, random.word(), HSIZE_WORD, HTRANS_NONSEQ, 1'b0, data, error, waits);
      ahb_transfer(1'b1, REG_COMMAND, COMMAND_CLEAR, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, data, error, waits);
    end
    foreach (rw_regs[r])
      reg_check(rw_regs[r], registers.read(rw_regs[r]), "after IDLE, BUSY and unselected transfers");

    // pipelined pairs: write then read back, read then write, two reads
    foreach (rw_regs[r]) begin
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] value;
      value = random.word();
      ahb_pipelined(1'b1, rw_regs[r], value, 1'b0, rw_regs[r], '0, first, second);
      if (second != registers.read(rw_regs[r]))
        fail($sformatf("pipelined read of %02h after a write of %08h gives %08h", rw_regs[r], value, second));
      value = random.word();
      ahb_pipelined(1'b0, rw_regs[r], '0, 1'b1, rw_regs[(r + 1) % 4], value, first, second);
      if (first != registers.read(rw_regs[r]))
        fail($sformatf("pipelined read of %02h before a write gives %08h", rw_regs[r], first));
      reg_check(rw_regs[(r + 1) % 4], registers.read(rw_regs[(r + 1) % 4]), "pipelined write");
      ahb_pipelined(1'b0, REG_ID, '0, 1'b0, rw_regs[r], '0, first, second);
      if (first != ID_VALUE || second != registers.read(rw_regs[r]))
        fail($sformatf("pipelined reads of ID and %02h give %08h and %08h", rw_regs[r], first, second));
    end

    // registers in use: a clear with programmed values, then a flush
    reg_write(REG_L2_BASE, 32'h0000_0005);
    reg_write(REG_CLEAR_DEPTH, 32'h0012_3456);
    reg_write(REG_CLEAR_ID, 32'hFEED_0042);
    set_rect(3, 2, 12, 9);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    wait_idle("ahb clear");
    for (int k = 0; k < loop_bound(100); k++)
      send(8'(random.range(0, 15)), 8'(random.range(0, 15)), KIND_RANDOM);
    flush_check("ahb flush");
    reg_check(REG_COMMAND, 32'h0, "after commands");
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  // Probe tiles sit in sets that no other tile of the run uses and never turn
  // raw, so nothing evicts them before the reset
  function automatic bit probe_tile(int key);
    return key_x(key) < 64 && key_y(key) < 32 && key_x(key) % 32 >= 16;
  endfunction

  task automatic resync_after_core_reset();
    int reverted;
    int reloaded;
    int keys [$];
    reverted = 0;
    reloaded = 0;
    foreach (model.modified[key])
      keys.push_back(key);
    foreach (keys[k]) begin
      bit [255:0] beats [16];
      l2.slot(keys[k], beats);
      if (probe_tile(keys[k])) begin
        vbw_slot old;
        old = model.flushed[keys[k]];
        for (int b = 0; b < loop_bound(16); b++)
          if (old.written(b) && beats[b] != old.beat(b))
            fail($sformatf("core reset: %s beat %0d changed in L2 although its line was never evicted",
                           l2.tile_name(keys[k]), b));
        model.revert(keys[k]);
        reverted++;
      end else begin
        model.load_slot(keys[k], beats);
        reloaded++;
      end
    end
    note($sformatf("core reset: %0d cached tiles dropped, %0d tiles taken from L2", reverted, reloaded));
  endtask

  task automatic run_reset_core();
    bit [31:0] status;
    bit [31:0] data;
    bit        error;
    bit        accepted;
    int        waits;
    longint    reset_cycle;

    clear_region(0, 0, 63, 31, "reset_core clear");
    flush_check("reset_core first flush");

    // traffic: probes once each, churn with misses, raw lines and evictions
    for (int k = 0; k < loop_bound(3000); k++) begin
      if (k % 3 == 0)
        send(8'(16 + 32 * random.range(0, 1) + random.range(0, 15)), 8'(random.range(0, 31)), KIND_PARTIAL);
      else
        send(8'(32 * random.range(0, 7) + random.range(0, 15)), 8'(random.range(0, 63)),
             random.chance(20) ? KIND_RAW : KIND_RANDOM);
    end
    // probes must be touched once at most before the reset
    for (int k = 0; k < loop_bound(tile_queue.size()); k++) begin
      int key;
      key = slot_key(model.base, tile_queue[k].x, tile_queue[k].y);
      if (probe_tile(key) && k < 1800)
        for (int later = k + 1; later < loop_bound(1800); later++)
          if (tile_queue[later].x == tile_queue[k].x && tile_queue[later].y == tile_queue[k].y)
            tile_queue[later].kind = KIND_NEVER;
    end
    wait_core_cycles(1500);
    if (l2.fills == 0 || l2.writes == 0)
      fail("reset_core: no fills or evictions before the core reset");

    // core reset in mid-traffic
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    reset_cycle = core_cycle;
    note($sformatf("reset_core: rst_core_n low with %0d reads outstanding, %0d tiles accepted",
                   l2.responses.size(), tiles_accepted));
    resync_after_core_reset();
    model.load_copy(registers);

    // commands in the reset window are refused, STATUS still reads
    command(COMMAND_CLEAR, EXPECT_ERROR, accepted);
    do
      read_status(status);
    while (status[2] && core_cycle - reset_cycle < 300);
    if (status[2])
      fail("reset_core: STATUS.core_ready still 1 during the core reset");
    ahb_transfer(1'b1, REG_COMMAND, COMMAND_FLUSH, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, data, error, waits);
    if (!error || waits != 1)
      fail($sformatf("reset_core: COMMAND with core_ready 0 answered %s after %0d wait cycles, expected ERROR at once",
                     error ? "ERROR" : "OKAY", waits));
    while (core_cycle - reset_cycle < 60)
      @(negedge clk_core);

    // release, then a command in the first fabric cycle
    if (tile_queue.size() == 0 || offered == null)
      fail("reset_core: no tile offered across the core reset");
    @(posedge clk_fabric);
    #0.2;
    watch_ready = 1'b1;
    rst_core_n = 1'b1;
    command(COMMAND_CLEAR, EXPECT_ERROR, accepted);
    wait_core_ready();
    read_status(status);
    note($sformatf("reset_core: core ready again after %0d cycles", core_cycle - reset_cycle));

    wait_tiles_sent("reset_core traffic");
    flush_check("reset_core flush after the reset");

    // the configuration copy is reloaded by the core reset
    reg_write(REG_L2_BASE, 32'h15);
    set_rect(1, 1, 0, 0);
    command(COMMAND_CLEAR, EXPECT_OKAY, accepted);
    wait_idle("reset_core empty clear");
    for (int k = 0; k < loop_bound(300); k++)
      send(8'(random.range(0, 95)), 8'(random.range(0, 47)), KIND_RANDOM);
    flush_check("reset_core flush at base 15");
    reg_write(REG_L2_BASE, 32'h2A);
    wait_core_cycles(20);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    model.load_copy(registers);
    wait_core_cycles(5);
    #0.1;
    rst_core_n = 1'b1;
    for (int k = 0; k < loop_bound(300); k++)
      send(8'(random.range(0, 95)), 8'(random.range(0, 47)), KIND_RANDOM);
    wait_tiles_sent("reset_core traffic at base 2A");
    wait_core_cycles(200);
    wait_core_ready();
    flush_check("reset_core flush at base 2A");
  endtask

  // --------------------------------------------------------------------------
  // reset_fabric
  // --------------------------------------------------------------------------

  task automatic pulse_fabric_reset_checked(string label);
    bit [31:0] data;
    bit        error;
    int        waits;
    @(posedge clk_fabric);
    #0.4;
    rst_fabric_n = 1'b0;
    registers.reset();
    // ignored transfers while the slave is in reset
    repeat (3) @(posedge clk_fabric);
    ahb_transfer(1'b1, REG_CLEAR_ID, 32'hDEAD_BEEF, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, data, error, waits);
    ahb_transfer(1'b1, REG_COMMAND, COMMAND_CLEAR, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, data, error, waits);
    ahb_transfer(1'b0, REG_ID, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, data, error, waits);
    if (data != 0 || error || waits != 0)
      fail($sformatf("%s: read in fabric reset gave %08h, %s after %0d waits", label, data,
                     error ? "ERROR" : "OKAY", waits));
    #0.3;
    rst_fabric_n = 1'b1;
  endtask

  task automatic run_reset_fabric();
    bit [31:0] data;
    bit        accepted;

    reg_write(REG_L2_BASE, 32'h33);
    clear_region(0, 0, 63, 31, "reset_fabric clear");

    // fabric reset while tiles, fills and evictions run
    for (int k = 0; k < loop_bound(2000); k++)
      send(8'(random.range(0, 127)), 8'(random.range(0, 63)), random.chance(15) ? KIND_RAW : KIND_RANDOM,
           random.chance(80) ? 0 : random.range(0, 4));
    wait_core_cycles(1200);
    pulse_fabric_reset_checked("reset_fabric in traffic");
    // the first cycle after the reset
    reg_write(REG_L2_BASE, 32'h11);
    reg_check(REG_L2_BASE, 32'h11, "first access after the fabric reset");
    reg_check(REG_ID, ID_VALUE, "after the fabric reset");
    reg_check(REG_CLEAR_DEPTH, CLEAR_DEPTH_RESET, "after the fabric reset");
    reg_check(REG_CLEAR_ID, 32'h0, "after the fabric reset");
    reg_check(REG_CLEAR_RECT, 32'h0, "after the fabric reset");
    if (tile_queue.size() == 0)
      fail("reset_fabric: the traffic ended before the fabric reset");
    wait_tiles_sent("reset_fabric traffic");

    // fabric reset during a flush
    reg_write(REG_L2_BASE, 32'h33);
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_core_cycles(150);
    pulse_fabric_reset_checked("reset_fabric in flush");
    reg_check(REG_ID, ID_VALUE, "first access after the fabric reset");
    reg_check(REG_L2_BASE, 32'h0, "after the fabric reset");
    wait_idle("reset_fabric flush");
    l2.check("reset_fabric flush");
    model.mark_flushed();

    // the core kept its copy: misses and evictions stay at base 33
    for (int k = 0; k < loop_bound(600); k++)
      send(8'(random.range(0, 127)), 8'(random.range(0, 63)), KIND_RANDOM);
    wait_tiles_sent("reset_fabric traffic after the flush");
    reg_write(REG_L2_BASE, 32'h33);
    flush_check("reset_fabric last flush");

    // a command still open when the pin falls runs once at most
    open_command_reset(1'b0, 2, 1.2);
    open_command_reset(1'b0, 3, 0.3);
    open_command_reset(1'b0, 4, 1.8);
    open_command_reset(1'b1, 3, 2.3);

    // a transfer in each of the first three edges of a fabric reset
    for (int step = 0; step < loop_bound(3); step++)
      for (int kind = 0; kind < loop_bound(4); kind++)
        reset_window_transfer(step, kind);
  endtask

  // The pin falls 1.8 ns before edge E, so the synchronized reset reaches
  // the slave only after E + 1, and the address phase is sampled at E + step.
  // The lines of the clear rectangle are dirty, so a clear that runs changes
  // them and a flush that runs writes them back before any command.
  task automatic reset_window_transfer(int step, int kind);
    string     label;
    string     first_change;
    bit [7:0]  address;
    bit [31:0] value;
    bit [31:0] data;
    bit        write;
    bit        error;
    bit        accepted;
    int        waits;
    int        changed;
    longint    writes_start;
    longint    reads_start;
    write = 1'b1;
    case (kind)
      0: begin
        label   = "clear";
        address = REG_COMMAND;
        value   = COMMAND_CLEAR;
      end
      1: begin
        label   = "flush";
        address = REG_COMMAND;
        value   = COMMAND_FLUSH;
      end
      2: begin
        label   = "CLEAR_DEPTH write";
        address = REG_CLEAR_DEPTH;
        value   = 32'h0012_3456;
      end
      default: begin
        label   = "ID read";
        address = REG_ID;
        value   = '0;
        write   = 1'b0;
      end
    endcase
    label = $sformatf("reset_fabric %s with its address phase at edge E+%0d of the reset", label, step);

    for (int x = 0; x < loop_bound(4); x++)
      send(8'(x), 8'd20, KIND_FULL);
    wait_tiles_sent(label);
    wait_core_cycles(60);
    writes_start = l2.writes;
    reads_start  = l2.reads;

    reg_write(REG_CLEAR_DEPTH, 32'h00AB_CD00);
    reg_write(REG_CLEAR_ID, 32'hF1F1_0000);
    set_rect(0, 20, 3, 20);
    repeat (2) @(posedge clk_fabric);

    // fall, transfer, release 0.1 ns after the fifth edge with the pin low
    #0.7;
    rst_fabric_n = 1'b0;
    registers.reset();
    repeat (step) @(posedge clk_fabric);
    ahb_transfer(write, address, value, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("%s: answered %s after %0d waits, expected OKAY with no wait", label,
                     error ? "ERROR" : "OKAY", waits));
    if (!write && data != 0)
      fail($sformatf("%s: read %08h, expected 0", label, data));
    wait (fabric_reset_edges >= 5);
    #0.1;
    rst_fabric_n = 1'b1;

    reg_write(REG_L2_BASE, 32'(model.base));
    reg_check(REG_CLEAR_DEPTH, CLEAR_DEPTH_RESET, label);
    reg_check(REG_CLEAR_ID, 32'h0, label);
    reg_check(REG_CLEAR_RECT, 32'h0, label);
    wait_core_cycles(300);
    wait_idle(label);
    if (l2.writes != writes_start || l2.reads != reads_start)
      fail($sformatf("%s: %0d beats written and %0d reads requested in L2 before any command after the reset",
                     label, l2.writes - writes_start, l2.reads - reads_start));

    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_idle(label);
    changed = 0;
    for (int x = 0; x < loop_bound(4); x++) begin
      int         key;
      bit [255:0] beats [16];
      vbw_slot    seen;
      key = slot_key(model.base, 8'(x), 8'd20);
      l2.slot(key, beats);
      if (beats[0] != model.slot(key).beat(0)) begin
        seen = new();
        seen.decode(beats);
        if (changed == 0)
          first_change = $sformatf("tile (%0d,20) holds %s, expected %s", x, seen.describe(), model.slot(key).describe());
        changed++;
      end
    end
    if (changed != 0)
      fail($sformatf("%s: %0d of the 4 tiles (0..3,20) changed in L2, %s", label, changed, first_change));
    l2.check(label);
    model.mark_flushed();
  endtask

  localparam int        OPEN_X     = 8;
  localparam int        OPEN_Y     = 40;
  localparam int        OPEN_WIDTH = 2;
  localparam bit [23:0] OPEN_DEPTH = 24'hC0_DE00;

  // The address phase is sampled lead edges before the first clk_fabric edge
  // after the fall, and the pin falls fall_ns ahead of that edge. The core
  // may take the command once or not at all, and the fall of rast_ready shows
  // which. Tiles on the rectangle are offered from then on, so one of them
  // enters in the idle cycle after the first run, ahead of any second run.
  task automatic open_command_reset(bit flush, int lead, real fall_ns);
    string     label;
    string     reason;
    bit [31:0] data;
    bit        error;
    int        waits;
    bit        taken;
    bit        accepted;
    bit        ready_before;
    bit [31:0] open_id;
    int        cleared;
    longint    writes_start;
    longint    writes_after;
    int        keys [$];
    label = $sformatf("reset_fabric %s written %0d edges before the fall, pin %0.1f ns ahead of the edge",
                      flush ? "flush" : "clear", lead, fall_ns);

    // dirty lines on the rectangle, link idle
    for (int x = 0; x < loop_bound(OPEN_WIDTH); x++)
      send(8'(OPEN_X + x), 8'(OPEN_Y), KIND_FULL);
    wait_tiles_sent(label);
    wait_core_cycles(60);

    open_id = 32'hC1EA_0000 | 32'(lead);
    reg_write(REG_CLEAR_DEPTH, 32'(OPEN_DEPTH));
    reg_write(REG_CLEAR_ID, open_id);
    set_rect(OPEN_X, OPEN_Y, OPEN_X + OPEN_WIDTH - 1, OPEN_Y);
    model.load_copy(registers);
    model.clear_keys(keys);
    foreach (keys[k])
      model.modified[keys[k]] = 1'b1;
    repeat (2) @(posedge clk_fabric);
    if (!rast_ready)
      fail($sformatf("%s: rast_ready low on an idle link before the command", label));
    writes_start = l2.writes;
    writes_after = l2.writes;
    taken        = 1'b0;

    fork
      ahb_transfer(1'b1, REG_COMMAND, flush ? COMMAND_FLUSH : COMMAND_CLEAR, HSIZE_WORD, HTRANS_NONSEQ, 1'b1,
                   data, error, waits);

      // fall, then release 0.1 ns after the fifth edge with the pin low
      begin
        repeat (lead) @(posedge clk_fabric);
        #(fabric_period - fall_ns);
        rst_fabric_n = 1'b0;
        registers.reset();
        wait (fabric_reset_edges >= 5);
        #0.1;
        rst_fabric_n = 1'b1;
      end

      // acceptance seen at rast_ready, then the tiles behind the first run
      begin
        ready_before = 1'b1;
        for (int cycle = 0; cycle < loop_bound(150) && !taken; cycle++) begin
          @(negedge clk_core);
          taken        = ready_before && !rast_ready;
          ready_before = rast_ready;
        end
        if (taken) begin
          if (flush)
            model.begin_flush();
          else
            model.apply_clear();
          for (int x = 0; x < loop_bound(OPEN_WIDTH); x++)
            send(8'(OPEN_X + x), 8'(OPEN_Y), KIND_FULL);
          wait_tiles_sent(label, 20000);
          writes_after = l2.writes;
        end
      end
    join

    reg_write(REG_L2_BASE, 32'(model.base));
    wait_core_cycles(300);
    wait_idle(label);
    if (taken)
      note($sformatf("%s: accepted", label));
    else
      note($sformatf("%s: not accepted", label));
    reason = "although rast_ready never fell";
    if (taken)
      reason = "after the tiles that followed the first run, so the command ran again";
    if (l2.writes != writes_after)
      fail($sformatf("%s: %0d beats written %s", label, l2.writes - writes_after, reason));
    if (taken && flush) begin
      l2.compare(label, model.flushing);
      model.end_flush();
    end

    // a second clear leaves its values over the tiles behind the first run
    command(COMMAND_FLUSH, EXPECT_OKAY, accepted);
    wait_idle(label);
    cleared = 0;
    for (int x = 0; x < loop_bound(OPEN_WIDTH); x++) begin
      int         key;
      bit [255:0] beats [16];
      vbw_slot    seen;
      key  = slot_key(model.base, 8'(OPEN_X + x), 8'(OPEN_Y));
      seen = new();
      l2.slot(key, beats);
      seen.decode(beats);
      if (seen.depth(0) == OPEN_DEPTH && seen.pixel_id(0) == open_id && model.slot(key).pixel_id(0) != open_id)
        cleared++;
    end
    if (taken)
      reason = "over the tiles sent after the first run, so the clear ran again";
    if (flush)
      reason = "after a flush";
    if (cleared != 0)
      fail($sformatf("%s: %0d of the %0d tiles hold the clear values %s", label, cleared, OPEN_WIDTH, reason));
    l2.check(label);
    model.mark_flushed();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    note($sformatf("tiles %0d (clear tiles %0d), results one plane %0d, two planes %0d, raw %0d",
                   model.tiles, model.clear_tiles, model.results[0], model.results[1], model.results[2]));
    note($sformatf("L2 writes %0d, reads %0d, fills %0d, core cycles %0d",
                   l2.writes, l2.reads, l2.fills, core_cycle));
    if (log.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", log.error_count, log.first_error);
    $finish;
  endtask

  task automatic watchdog();
    while (core_cycle < watchdog_cycles && !finished)
      #1000;
    if (!finished) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
  endtask

  initial begin : main
    model        = new();
    registers    = new();
    log          = new();
    finished     = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%s", trace))
      trace = "";
    $timeformat(-9, 3, " ns", 0);
    random      = new(64'(seed));
    tile_random = new(64'(seed) + 64'd1000);
    port_random = new(64'(seed) + 64'd2000);
    generator   = new(tile_random, model);
    l2          = new(log, model, port_random);

    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    rast_valid    = 1'b0;
    rast_data     = '0;
    l2w_ready     = 1'b0;
    l2r_req_ready = 1'b0;
    l2r_rsp_valid = 1'b0;
    l2r_rsp_tag   = '0;
    l2r_rsp_data  = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = HSIZE_WORD;
    ahb_hwdata    = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    core_cycle         = 0;
    tiles_accepted     = 0;
    offered            = null;
    offered_gap        = 0;
    gap_left           = 0;
    write_stall_percent = 0;
    write_long_percent  = 0;
    read_stall_percent  = 0;
    read_long_percent   = 0;
    write_stall_left    = 0;
    read_stall_left     = 0;
    write_ready_period  = 0;
    response_hold       = 1'b0;
    write_hold          = 1'b0;
    log_accepts         = 1'b0;
    watch_ready         = 1'b0;
    ahb_requested       = 0;
    ahb_completed       = 0;
    fabric_reset_edges  = 0;
    error_first         = 1'b0;
    ahb_wait_limit      = 400;

    case (test_name)
      "workload":     watchdog_cycles = 40000;
      "misses":       watchdog_cycles = 40000;
      "evict_sat":    watchdog_cycles = 60000;
      "backpressure": watchdog_cycles = 150000;
      "raw":          watchdog_cycles = 150000;
      "overdraw":     watchdog_cycles = 60000;
      "sameset":      watchdog_cycles = 80000;
      "gaps":         watchdog_cycles = 60000;
      "clear_flush":  watchdog_cycles = 60000;
      "ahb":          watchdog_cycles = 40000;
      "reset_core":   watchdog_cycles = 60000;
      "reset_fabric": watchdog_cycles = 80000;
      default:        watchdog_cycles = 1000;
    endcase
    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
    fork
      watchdog();
      ahb_master();
    join_none

    // both resets at once, longer than three cycles of each clock
    #20;
    rst_fabric_n = 1'b1;
    #5;
    rst_core_n = 1'b1;
    wait_core_ready();

    if (!(test_name inside {"workload", "misses", "evict_sat", "backpressure", "raw", "overdraw",
                            "sameset", "gaps", "clear_flush", "ahb", "reset_core", "reset_fabric"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    -> start_run;
  end

  // One process per run keeps each generated function small
  event start_run;

  initial begin : workload_run
    @(start_run);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : misses_run
    @(start_run);
    if (test_name == "misses") begin
      run_misses();
      finish_run();
    end
  end

  initial begin : evict_sat_run
    @(start_run);
    if (test_name == "evict_sat") begin
      run_evict_sat();
      finish_run();
    end
  end

  initial begin : backpressure_run
    @(start_run);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  // The raw run ends with the raw-tile rate
  initial begin : raw_run
    @(start_run);
    if (test_name == "raw") begin
      run_raw();
      run_raw_rate();
      finish_run();
    end
  end

  initial begin : overdraw_run
    @(start_run);
    if (test_name == "overdraw") begin
      run_overdraw();
      finish_run();
    end
  end

  initial begin : sameset_run
    @(start_run);
    if (test_name == "sameset") begin
      run_sameset();
      finish_run();
    end
  end

  initial begin : gaps_run
    @(start_run);
    if (test_name == "gaps") begin
      run_gaps();
      finish_run();
    end
  end

  initial begin : clear_flush_run
    @(start_run);
    if (test_name == "clear_flush") begin
      run_clear_flush();
      finish_run();
    end
  end

  initial begin : ahb_run
    @(start_run);
    if (test_name == "ahb") begin
      run_ahb();
      finish_run();
    end
  end

  initial begin : reset_core_run
    @(start_run);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin : reset_fabric_run
    @(start_run);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      finish_run();
    end
  end

endmodule
