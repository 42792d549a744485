# ----------------------------------------------------------------------------
# netlist.tcl : link the netlist, swap in scan flops, count cells
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_libraries SS
foreach lef [kit_lef] {
  read_lef $lef
}
read_verilog $stage_dir/1_synth.v
link_design $design

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Cell counts
set cells 0
set flops 0
set slvt  0
set area  0.0
set macros 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
set out [open $stage_dir/reports/synth_cells.txt w]
puts $out [format "%-16s %10d" cells $cells]
puts $out [format "%-16s %10d" flops $flops]
puts $out [format "%-16s %10d" slvt_cells $slvt]
puts $out [format "%-16s %10.3f" slvt_share $share]
puts $out [format "%-16s %10.1f" cell_area_um2 $area]
puts $out [format "%-16s %10d" macros $macros]
puts $out [format "%-16s %10.1f" macro_area_um2 $macro_area]
close $out
puts [exec cat $stage_dir/reports/synth_cells.txt]
if {$share > $slvt_share_max} {
  puts "warning: SLVT share [format %.3f $share] is over the limit of $slvt_share_max"
}

save_stage 1_synth
