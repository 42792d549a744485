# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import
source $::env(FLOW_SCRIPTS)/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
set out $::env(STAGE_DIR)

# Libraries and black boxes
set libraries [kit_liberty SS]
foreach lib $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
dict for {name value} $top_parameters {
  lappend slang_args -G $name=$value
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
synth -flatten -top $design -run :fine -noabc
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Register names, kept for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops, from the flop Vt only
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libraries {
  if {[string match *SEQ_${flop_vt}_* $lib]} {
    dfflibmap -liberty $lib {*}$dont_use_args
  }
}
opt
setundef -zero

# Logic, mapped for delay. No adder map is used, because the kit's FA and HA
# cells are slower than the gates ABC builds.
set abc_args {}
foreach lib $libraries {
  if {![string match */fakeram* $lib]} {
    lappend abc_args -liberty $lib
  }
}
set constraint_file $out/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[cell_suffix $flop_vt]"
puts $file "set_load 3.898"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$abc_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
set tie_suffix [cell_suffix $flop_vt]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_suffix H -locell TIELOx1_ASAP7_75t_$tie_suffix L
insbuf -buf BUFx2_ASAP7_75t_$tie_suffix A Y

# Reports and netlist
tee -o $out/reports/synth_check.txt check
set stat_args {}
foreach lib $libraries {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
