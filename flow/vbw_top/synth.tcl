# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of the top's own logic
# ----------------------------------------------------------------------------

yosys -import

set out_dir   $::env(TOP_DIR)
set libs      $::env(TOP_SYNTH_LIBS)
set dont_use  {}
foreach pattern $::env(TOP_DONT_USE) { lappend dont_use -dont_use $pattern }

# Cell views and sources

foreach lib [concat $libs $::env(TOP_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top vbw_top \
  --blackboxed-module vbw_slice {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top vbw_top

# Generic synthesis

synth -top vbw_top -flatten -run :fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top vbw_top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Registers take the name of the wire they drive, so the SDC can find the
# synchronizer stages.
splitnets
yosys rename -wire t:*DFF*

# Mapping

dfflibmap -liberty $::env(TOP_DFF_LIB) {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(TOP_ABC_DRIVER)"
puts $constraints "set_load $::env(TOP_ABC_LOAD)"
close $constraints

set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use -constr $out_dir/abc.constr -D $::env(TOP_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TOP_TIEHI) -locell {*}$::env(TOP_TIELO)
insbuf -buf {*}$::env(TOP_MIN_BUF)

# Reports and netlist

tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
# The netlist readers downstream take no parameters on a black box, and
# slang hands the slice's own constants to its instances as parameters.
set netlist $out_dir/1_synth.v.new
write_verilog -noattr -noexpr -nohex -nodec $netlist
set file [open $netlist]
set text [read $file]
close $file
set names {}
foreach {- block} [regexp -all -inline {vbw_slice #\((.*?)\n  \)} $text] {
  foreach {- name} [regexp -all -inline {\.(\w+)\(} $block] { dict set names $name 1 }
}
foreach name [dict keys $names] { setparam -unset $name t:vbw_slice }
write_verilog -noattr -noexpr -nohex -nodec $netlist

set file [open $netlist]
if {[string first "#(" [read $file]] >= 0} {
  error "the netlist still carries parameters"
}
close $file
