# ----------------------------------------------------------------------------
# damage_banned.tcl : one banned master on a copy
# ----------------------------------------------------------------------------

source [file dirname [info script]]/banned.tcl

set banned [read_banned $::env(BANNED_LIST)]
set twins {}
dict for {master row} $banned {
  lassign $row reason twin
  if {$twin ne "-"} {
    dict set twins $twin $master
  }
}

# The first instance of an LVT twin takes back its banned SLVT master
read_db $::env(DAMAGE_DB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set master [dict get $twins $name]
  $inst swapMaster [$db findMaster $master]
  puts "damage_banned: [$inst getName] $name to $master"
  write_db $::env(DAMAGE_OUT)
  exit
}
error "no instance of an LVT twin in $::env(DAMAGE_DB)"
