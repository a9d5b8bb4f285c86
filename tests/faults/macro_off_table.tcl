# ----------------------------------------------------------------------------
# macro_off_table.tcl : deliberate test bug, one table macro moved south
# ----------------------------------------------------------------------------
# The first macro by name of the table group (loading, limits, SNR and
# increment tables) is moved 20.16 um south, off the north edge, in the
# placed database of this copy.

# The database is rewritten in place, so a build folder that is still the
# link to the shared one is refused.
if {[file type build] eq "link"} {
  error "macro off table: build is a link, not a copy"
}
source flow/settings.tcl

set odb     build/flow/5_place.odb
set move_um 20.16

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------
set names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pattern {*u_load_* *u_limits* *u_snr* *u_incr*} {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
      break
    }
  }
}
if {[llength $names] == 0} {
  error "macro off table: no table macro in $odb"
}
set name [lindex [lsort $names] 0]
set macro [$block findInst $name]

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------
# A fixed instance keeps its place against setLocation, so it is released
# for the move and fixed again.
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - round($move_um * $dbu)}]
$macro setPlacementStatus $status

write_db $odb.new
file rename -force $odb.new $odb
lassign [$macro getLocation] new_x new_y
puts [format "macro off table: %s moved from y %.3f to %.3f um" $name [expr {double($y) / $dbu}] [expr {double($new_y) / $dbu}]]
