# ----------------------------------------------------------------------------
# check_banned.tcl : no banned instance in a database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/banned.tcl

set banned [read_banned $::env(BANNED_LIST)]
if {![file readable $::env(CHECK_DB)]} {
  error "database $::env(CHECK_DB) cannot be read"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "database $::env(CHECK_DB) holds no placed block"
}

# Hardened blocks are macros here, and their own databases are checked at
# their level
set total [write_banned_report $::env(CHECK_REPORT) [banned_instances $block $banned]]
puts [format "check_banned: %s %d instances, %d banned (list of %d masters)" \
  [$block getName] [llength [$block getInsts]] $total [dict size $banned]]
if {$total > 0} {
  error "$total banned instances remain in $::env(CHECK_DB), see $::env(CHECK_REPORT)"
}
