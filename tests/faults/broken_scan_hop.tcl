# ----------------------------------------------------------------------------
# broken_scan_hop.tcl : deliberate test bug, one scan input left open
# ----------------------------------------------------------------------------
# The SI pin of the flop halfway along the longest chain of the chain file
# is cut from its net in the routed database of this copy, so every flop
# after it shifts unknowns. The flop is found by name, so the cut breaks a
# chain even when the database was stitched in another order.

# The database is rewritten in place, so a build folder that is still the
# link to the shared one is refused.
if {[file type build] eq "link"} {
  error "broken scan hop: build is a link, not a copy"
}
source flow/settings.tcl

set odb    build/flow/11_final.odb
set chains build/flow/scan_chains.txt

# ----------------------------------------------------------------------------
# Flop
# ----------------------------------------------------------------------------
set members [dict create]
set handle [open $chains]
while {[gets $handle line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 5 && [string is integer -strict [lindex $fields 0]]} {
    lassign $fields chain clock position name
    dict lappend members $chain [list $position $name]
  }
}
close $handle
if {[dict size $members] == 0} {
  error "broken scan hop: no flop in $chains"
}
set longest ""
dict for {chain flops} $members {
  if {$longest eq "" || [llength $flops] > [llength [dict get $members $longest]]} {
    set longest $chain
  }
}
set flops [lsort -integer -index 0 [dict get $members $longest]]
set name  [lindex $flops [expr {[llength $flops] / 2}] 1]

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------
read_db $odb
set block [ord::get_db_block]
set flop [$block findInst $name]
if {$flop eq "NULL"} {
  error "broken scan hop: $name is not in $odb"
}
set scan_in [$flop findITerm SI]
if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
  error "broken scan hop: $name has no connected SI"
}
set net [[$scan_in getNet] getName]
$scan_in disconnect

write_db $odb.new
file rename -force $odb.new $odb
puts "broken scan hop: SI of $name cut from $net, halfway along chain $longest of $chains"
