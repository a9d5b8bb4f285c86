# ----------------------------------------------------------------------------
# sram_flavour_cell.tcl : deliberate test bug, one cell of SRAM flavour
# ----------------------------------------------------------------------------
# One inverter or buffer of the routed database of this copy is swapped for
# its twin of the kit's SRAM Vt flavour, which is outside the L, R and SL
# cells that the cell check allows.

# The database is rewritten in place, so a build folder that is still the
# link to the shared one is refused.
if {[file type build] eq "link"} {
  error "SRAM flavour cell: build is a link, not a copy"
}
source flow/settings.tcl

set odb build/flow/11_final.odb
read_db $odb
read_lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell
# ----------------------------------------------------------------------------
# The first inverter or buffer by name that has an SRAM twin
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^((INV|BUF)x[0-9]+[a-z]*_ASAP7_75t)_(L|R|SL)$} $master -> stem]} {
    lappend candidates [list [$inst getName] $stem]
  }
}
set swapped ""
foreach candidate [lsort -index 0 $candidates] {
  lassign $candidate name stem
  set twin [[ord::get_db] findMaster ${stem}_SRAM]
  if {$twin ne "NULL"} {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $twin]} {
      error "SRAM flavour cell: $name cannot take $stem\_SRAM"
    }
    set swapped "$name from $old to [$twin getName]"
    break
  }
}
if {$swapped eq ""} {
  error "SRAM flavour cell: no inverter or buffer with an SRAM twin in $odb"
}

write_db $odb.new
file rename -force $odb.new $odb
puts "SRAM flavour cell: $swapped"
