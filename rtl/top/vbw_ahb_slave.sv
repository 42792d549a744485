// ----------------------------------------------------------------------------
// vbw_ahb_slave.sv : AHB-Lite slave with command wait states
// ----------------------------------------------------------------------------

module vbw_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  // NONSEQ and SEQ are handled alike, so HTRANS[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register file
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,

  // Command channel
  input  logic        core_ready,
  input  logic        command_idle,
  output logic        command_start,
  output logic        command_flush,
  output logic        command_withdraw,
  input  logic        command_answer,
  input  logic        command_accepted
);

  typedef enum logic [2:0] {
    OKAY,
    ERROR_FIRST,
    ERROR_SECOND,
    COMMAND_CHECK,
    COMMAND_READY,
    COMMAND_WAIT
  } state_t;

  localparam logic [2:0] SIZE_WORD     = 3'b010;
  localparam logic [5:0] INDEX_STATUS  = 6'd1;
  localparam logic [5:0] INDEX_COMMAND = 6'd6;

  state_t     state;
  state_t     state_next;
  logic       transfer;
  logic [5:0] address_index;
  logic       address_error;
  logic       command_write;
  logic       phase_read;
  logic       phase_write;
  logic       command_value_ok;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_index = ahb_haddr[7:2];
  assign address_error = (ahb_hsize != SIZE_WORD)
                       | (ahb_haddr[1:0] != 2'b00)
                       | (address_index > INDEX_COMMAND)
                       | (ahb_hwrite & (address_index <= INDEX_STATUS));
  assign command_write = ahb_hwrite & (address_index == INDEX_COMMAND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_read     <= 1'b0;
      phase_write    <= 1'b0;
      register_index <= 3'd0;
    end else if (ahb_hready) begin
      phase_read     <= transfer & !ahb_hwrite & !address_error;
      phase_write    <= transfer & ahb_hwrite & !address_error & !command_write;
      register_index <= ahb_haddr[4:2];
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign command_value_ok = (ahb_hwdata == 32'd1) | (ahb_hwdata == 32'd2);

  // The command is kept from its first data cycle. A fabric reset can end the
  // transfer before the request starts, and the master then drives new data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_flush <= 1'b0;
    end else if (state == COMMAND_CHECK) begin
      command_flush <= ahb_hwdata == 32'd2;
    end
  end

  // A refused command, a command while the core is not ready and a pending
  // command whose core drops out of ready all end in the error response.
  // The request starts no earlier than two edges after the address phase. A
  // transfer made while rst_fabric_n is low meets the synchronized reset by
  // then, and the reset cancels the start.
  always_comb begin
    state_next       = state;
    command_start    = 1'b0;
    command_withdraw = 1'b0;
    case (state)
      COMMAND_CHECK: begin
        if (!command_value_ok | !core_ready) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = COMMAND_READY;
        end
      end
      COMMAND_READY: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (command_idle) begin
          state_next    = COMMAND_WAIT;
          command_start = 1'b1;
        end
      end
      COMMAND_WAIT: begin
        if (!core_ready) begin
          state_next       = ERROR_FIRST;
          command_withdraw = 1'b1;
        end else if (command_answer & command_accepted) begin
          state_next = OKAY;
        end else if (command_answer) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        if (!transfer) begin
          state_next = OKAY;
        end else if (address_error | (command_write & !core_ready)) begin
          state_next = ERROR_FIRST;
        end else if (command_write) begin
          state_next = COMMAND_CHECK;
        end else begin
          state_next = OKAY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OKAY;
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = (state == OKAY) | (state == ERROR_SECOND);
  assign ahb_hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);
  assign ahb_hrdata    = phase_read ? register_read_data : 32'd0;

  assign register_write      = phase_write & (state == OKAY);
  assign register_write_data = ahb_hwdata;

endmodule
