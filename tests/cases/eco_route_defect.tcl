# ----------------------------------------------------------------------------
# eco_route_defect.tcl : deliberate test bug, one ECO gate walled in
# ----------------------------------------------------------------------------
# A special signal net draws a closed frame on every routing layer around
# the place where the ENERGY_BUDGET ECO puts eco_budget_079879, so that each
# route to that gate must cross the frame and the ECO's detailed route
# cannot end clean. The frame is drawn in a copy of the start database,
# named by ECO_START, which is rewritten in place.

if {![info exists ::env(ECO_START)] || [file normalize $::env(ECO_START)] eq [file normalize build/flow]} {
  error "eco route defect: name a copy of the start folder with ECO_START"
}
set odb $::env(ECO_START)/11_final.odb
if {![file readable $odb]} {
  error "eco route defect: $odb is missing"
}

# The gate lands on 31.590 to 32.022 um in the row at 182.790 um, between
# fill only. The frame keeps 0.3 um from it and stays off the neighbours.
set name   eco_route_defect
set left   31290
set right  32450
set bottom 182790
set top    183060

read_db $odb
set block [ord::get_db_block]
if {[$block findNet $name] ne "NULL"} {
  error "eco route defect: $odb already holds the net $name"
}

# ----------------------------------------------------------------------------
# Inside of the frame
# ----------------------------------------------------------------------------
# A start cell inside would lose its pin access (DRT-1231) before any
# route is tried.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    error "eco route defect: [$inst getName] stands inside the frame"
  }
}

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
# M1 and M2 take only the two sides, because the followpin rails at the
# row edges close them, and a wider shape there would crowd the pins of
# the rows beside. The router takes a signal special net as a cost, not as
# a blockage, so the routes cross it and leave shorts.
set net [odb::dbNet_create $block $name]
$net setSpecial
$net setSigType SIGNAL
set wire [odb::dbSWire_create $net ROUTED]
set shapes 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "Pad"} continue
  set half [$layer getWidth]
  if {[$layer getName] in {M1 M2}} {
    set boxes [list \
      [list [expr {$left - $half}]  $bottom [expr {$left + $half}]  $top] \
      [list [expr {$right - $half}] $bottom [expr {$right + $half}] $top]]
  } else {
    set boxes [list \
      [list [expr {$left - $half}]  [expr {$bottom - $half}] [expr {$left + $half}]  [expr {$top + $half}]] \
      [list [expr {$right - $half}] [expr {$bottom - $half}] [expr {$right + $half}] [expr {$top + $half}]] \
      [list [expr {$left - $half}]  [expr {$bottom - $half}] [expr {$right + $half}] [expr {$bottom + $half}]] \
      [list [expr {$left - $half}]  [expr {$top - $half}]    [expr {$right + $half}] [expr {$top + $half}]]]
  }
  foreach box $boxes {
    odb::dbSBox_create $wire $layer {*}$box STRIPE
    incr shapes
  }
}

write_db $odb.new
file rename -force $odb.new $odb
puts "eco route defect: $shapes shapes of $name around $left $bottom $right $top in $odb"
