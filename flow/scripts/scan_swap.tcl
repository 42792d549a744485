# ----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by scan flops
# ----------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, which also has only QN, so the
# function in functional mode is unchanged. SE goes to the scan enable port.
# SI is tied to the flop's own QN until the chains are stitched after global
# placement, so that no shared tie net pulls the flops together.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set placed   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$placed ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $placed
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] eq "NULL"} {
      error "flop $name has no net on $pin"
    }
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan flops swapped: $swapped"
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
