# ----------------------------------------------------------------------------
# scan_ports.tcl : top chain ports gated by scan_en
# ----------------------------------------------------------------------------

# A chain of the top's own flops may start or end far from its west edge
# pins. An AND with scan_en at each end holds the port path constant in the
# functional mode, where the ports would otherwise need the 470 ps budget.
# In shift they pass the chain unchanged.

set block    [ord::get_db_block]
set gate     [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::env(TOP_PRIMARY_VT)]
set scan_net [[$block findBTerm $scan_enable_port] getNet]

proc place_beside {inst target} {
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach chain $top_scan_chains {
  lassign $chain in out clock
  regexp {\[(\d+)\]} $out -> index

  # Chain end, gate, output port
  set port     [$block findBTerm $out]
  set end_net  [$port getNet]
  set out_net  [odb::dbNet_create $block scan_out_gated_$index]
  set out_gate [odb::dbInst_create $block $gate scan_out_gate_$index]
  $port disconnect
  $port connect $out_net
  [$out_gate findITerm A] connect $end_net
  [$out_gate findITerm B] connect $scan_net
  [$out_gate findITerm Y] connect $out_net
  foreach iterm [$end_net getITerms] {
    if {[$iterm isOutputSignal]} { place_beside $out_gate [$iterm getInst] }
  }

  # Input port, gate, first flop
  set in_net [[$block findBTerm $in] getNet]
  set first  {}
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first $iterm }
  }
  if {$first eq ""} { error "scan ports: $in reaches no scan input" }
  set in_gate [odb::dbInst_create $block $gate scan_in_gate_$index]
  set si_net  [odb::dbNet_create $block scan_in_gated_$index]
  $first disconnect
  [$in_gate findITerm A] connect $in_net
  [$in_gate findITerm B] connect $scan_net
  [$in_gate findITerm Y] connect $si_net
  $first connect $si_net
  place_beside $in_gate [$first getInst]
}
puts "scan ports: [llength $top_scan_chains] chains gated by $scan_enable_port"
