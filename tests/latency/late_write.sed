# ----------------------------------------------------------------------------
# late_write.sed : record write delayed three cycles, for latency-fault
# ----------------------------------------------------------------------------

s/\.ce_in   (read_en | write_en)/.ce_in   (read_en | late_write[2])/
s/\.we_in   (write_en)/.we_in   (late_write[2])/
s/\.addr_in (addr)/.addr_in (late_write[2] ? late_addr[2] : addr)/
s/\.wd_in   (write_data)/.wd_in   (late_data[2])/
/^  logic \[127:0\] macro_data;$/a\
\
  logic [2:0]        late_write;\
  logic [2:0][7:0]   late_addr;\
  logic [2:0][127:0] late_data;\
\
  always_ff @(posedge clk) begin\
    late_write <= rst_n ? {late_write[1:0], write_en} : 3'b000;\
    late_addr  <= {late_addr[1:0], addr};\
    late_data  <= {late_data[1:0], write_data};\
  end
