// ----------------------------------------------------------------------------
// vbw_merge_buffer.sv : two-entry credited input buffer
// ----------------------------------------------------------------------------

module vbw_merge_buffer #(
  parameter int WIDTH = 273
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic             head_valid_next,
  output logic [WIDTH-1:0] head_data
);

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] entry_enable;
  logic [1:0] entry_clk;

  // Pointers and occupancy
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
    end
  end

  assign head_valid      = count != 2'd0;
  assign head_valid_next = count_next != 2'd0;

  // Entry storage
  assign entry_enable[0] = push & !write_pointer;
  assign entry_enable[1] = push & write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end
  end

  assign head_data = read_pointer ? g_entry[1].data : g_entry[0].data;

endmodule
