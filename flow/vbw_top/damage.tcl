# ----------------------------------------------------------------------------
# damage.tcl : one fault on a copy, for the flow checks to catch
# ----------------------------------------------------------------------------

set stage_input $::env(TOP_DIR)/2_2_pdn.odb
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/checks.tcl
set block [ord::get_db_block]

switch $::env(TOP_DAMAGE) {
  constraint {
    check_constraints
  }
  slice {
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] getName] eq $slice_master} { set inst $candidate; break }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    check_slices
  }
  supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      [$inst findITerm VDD] disconnect
      break
    }
    check_supplies
  }
}
