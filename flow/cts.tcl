# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tap trees and timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/reports.tcl

read_checkpoint $build_dir/6_stitch.odb {slow fast}
read_constraints constraints/dmtrx_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

# The platform's clock wire figure (51 ohm/um) is that of M2; the tree is
# estimated on M5 (19 ohm/um), where its upper levels run.
set_wire_rc -clock -layer M5

source flow/clocks.tcl
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macros are taken off the tree builder, which would otherwise give
# them a tree of their own, and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# clk_dsp trunk
# ----------------------------------------------------------------------------
# The mux drives a feed buffer at the north edge, whose net runs down the
# centre line to two trunk drivers in the middle of the core, one for the
# north half of the trunk and one for the south half. Each half feeds one
# tap buffer per band. Bands hold equal numbers of sinks, so that the tap
# trees come out alike, and a trunk driven from its middle keeps the taps
# close in time.
set trunk_x     [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_y     [expr {([$core yMin] + [$core yMax]) / 2}]
set bands       $clock_bands

set dsp_mux [$block findInst u_clk_dsp_mux.u_mux]
set dsp_clk [[$dsp_mux findITerm Y] getNet]

set feed  [buffer_after $dsp_clk BUFx12f_ASAP7_75t_L clock_feed [list $trunk_x [expr {[$core yMax] - [um 2.0]}]]]
set feed_net [[$feed findITerm Y] getNet]

# Gates with many registers take the place of a tap and hang on the trunk
# itself, upsized to drive their tree; small gates are sinks of a band.
set gated_nets {}
set trunk_gates {}
set band_sinks {}
foreach iterm [$feed_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  $iterm disconnect
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    set fanout [llength [$gated_net getITerms]]
    if {$fanout > $tap_gate_fanout} {
      regsub {x[0-9]+_} $cell {x4_} larger
      $inst swapMaster [master $larger]
      lappend trunk_gates $iterm
      puts "gate [$inst getName] on the trunk, $fanout sinks, $larger"
      continue
    }
  }
  lassign [centre $inst] x y
  lappend band_sinks [list $iterm $y]
}

set halves {}
foreach half {south north} {
  set driver [odb::dbInst_create $block [master BUFx24_ASAP7_75t_L] clock_trunk_$half]
  set net [odb::dbNet_create $block clock_trunk_${half}_out]
  [$driver findITerm A] connect $feed_net
  [$driver findITerm Y] connect $net
  $driver setLocation $trunk_x $trunk_y
  $driver setPlacementStatus PLACED
  dict set halves $half $net
}

foreach iterm $trunk_gates {
  lassign [centre [$iterm getInst]] x y
  $iterm connect [dict get $halves [expr {$y < $trunk_y ? "south" : "north"}]]
}

set band_sinks [lsort -integer -index 1 $band_sinks]
set total [llength $band_sinks]
set tap_nets {}
set taps {}
set tap_report {}
for {set band 0} {$band < $bands} {incr band} {
  set members [lrange $band_sinks [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]
  set y [lindex $members [expr {[llength $members] / 2}] 1]
  set tap [odb::dbInst_create $block [master BUFx16f_ASAP7_75t_L] clock_tap_$band]
  set tap_net [odb::dbNet_create $block clock_tap_${band}_out]
  [$tap findITerm A] connect [dict get $halves [expr {$y < $trunk_y ? "south" : "north"}]]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $trunk_x $y
  $tap setPlacementStatus PLACED
  foreach member $members {
    [lindex $member 0] connect $tap_net
  }
  lappend tap_nets $tap_net
  lappend taps $tap
  lappend tap_report [format "%-18s %8.1f %6d" clock_tap_$band [expr {double($y) / $dbu}] [llength $members]]
}

# Feed and trunk run on M6 and M7 at 0.16 um, five times the minimum and
# the first wider entry of those layers' width tables (twice the minimum
# broke M4.W.3 at sign-off and left Rect Only markers on M5 that the
# detailed router did not clear). Their spacing is the table's for wide
# wires on M6 and M7 and twice the minimum on M3 to M5, where they drop to
# the taps at the minimum width. M1 and M2 keep the layer's spacing: the
# router draws the pin access there under the default rule (TAPER), but an
# ECO's route reads the stored wire without its taper, and at twice the
# spacing it found the pin stubs beside the rails too close, ripped them up
# and laid the trunk again.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} \
  -spacing {M1 *1 M2 *1 M3 *2 M4 *2 M5 *2 M6 0.072 M7 0.072}
foreach net [concat $feed_net [dict values $halves]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Other clocks
# ----------------------------------------------------------------------------
set clock_nets [concat $tap_nets]
foreach clock {afe oam reg} {
  set net [[[$block findInst u_clk_${clock}_mux.u_mux] findITerm Y] getNet]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
# By name: a list of OpenDB handles sorts by memory address, which would
# hand the tree builder its nets in an order that changes from run to run.
set clock_nets [lsort -unique [lmap net [concat $clock_nets $gated_nets] {$net getName}]]

detailed_placement
estimate_parasitics -placement

flow_hook cts_before_tree

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# One buffer size throughout keeps the level delays alike across bands.
# The builder's own rules stay off, since the trunk carries its own.
clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

# The builder puts root buffers of its own behind each tap and each gate
# on the trunk (one for registers and one for gates where it splits the
# sinks), a stage that only adds delay. The tap or gate drives the
# first branches itself.
# A removed root can bring up another (the register root behind the gate
# root), so the search repeats until none is left.
set roots_removed 0
set removed 1
while {$removed > 0} {
  set removed 0
  foreach root [concat $taps [lmap iterm $trunk_gates {$iterm getInst}]] {
    set pin [expr {[$root findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    set net [[$root findITerm $pin] getNet]
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![regexp {^clkbuf_(0|regs)_} [$buffer getName]]} continue
      set out [[$buffer findITerm Y] getNet]
      set branches {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend branches $iterm
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      foreach iterm $branches {
        $iterm connect $net
      }
      incr removed
    }
  }
  incr roots_removed $removed
}
puts "root buffers removed behind taps and gates: $roots_removed"

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------
# Each clock mux and its select inverter stand just inside the north edge
# below the clock's pin. The tree builder moves a mux that roots one of its
# trees towards the sinks, which left the clk_afe mux 150 um from its pin
# and its select net at 345 ps of slew, so the muxes are put back after it
# and the long clock wires from them are buffered again.
# Buffers that placement put on the nets from the ports to a mux stand
# where the mux stood then: one left the clk_afe port net running 75 um
# south and back, 110 ps before the mux. They are brought to the mux too.
proc port_buffers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      if {![string match BUF* [[$up getMaster] getName]] && ![string match INV* [[$up getMaster] getName]]} break
      if {[string match u_clk_*_mux.* [$up getName]]} break
      lappend found $up
      set net [[$up findITerm A] getNet]
    }
  }
  return $found
}

set entry_buffers 0
foreach clock {dsp afe oam reg} {
  set pin [lindex [[$block findBTerm clk_$clock] getBPins] 0]
  lassign [centre $pin] x y
  foreach part {u_mux u_select_inv} {
    set inst [$block findInst u_clk_${clock}_mux.$part]
    $inst setLocation $x [expr {[$core yMax] - [um 1.0]}]
    $inst setPlacementStatus PLACED
    foreach buffer [port_buffers $inst] {
      $buffer setLocation $x [expr {[$core yMax] - [um 2.0]}]
      $buffer setPlacementStatus PLACED
      incr entry_buffers
    }
  }
}
puts "buffers on the port nets moved to the muxes: $entry_buffers"

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------
# The builder hangs a register that stands far from the rest of its clock
# on the nearest leaf all the same. The clk_afe reset synchronizer, 80 um
# from the AFE input registers, ended 110 um of leaf wire from its buffer,
# at 70 ps of slew at TT against a limit of 60. Registers more than 50 um
# from their leaf buffer get a buffer of the leaf's cell halfway along,
# fed from the leaf buffer's own input. Fed from the leaf, it added a
# level and put the synchronizer 40 ps after the other clk_afe registers
# at SS, which set the shift-mode spread over all trees (88 ps).
set far_limit [um 50.0]
set far_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [centre [$driver getInst]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set sx 0
  set sy 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {($dx + $sx / [llength $far]) / 2}]
  set y [expr {($dy + $sy / [llength $far]) / 2}]
  set name clock_far_[llength $far_buffers]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set out [odb::dbNet_create $block ${name}_out]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend far_buffers "$name [$net getName] [llength $far]"
}
puts "buffers halfway to far registers: [llength $far_buffers] ([join $far_buffers {, }])"

repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own, fed from the input of the
# nearest leaf buffer of the register tree and of the same cell as that
# leaf, so that the macro is clocked with the registers around it. A BUFx4
# on the 25 fF pin put the macros 30 ps after the latest register once
# routed. An offset moves the feed up the tree.
# Only leaves of the free clk_dsp tree qualify: a leaf behind a clock gate
# would stop the macro with its registers.
proc under_tap {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[$net getFirstOutput] getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set registers 0
  foreach iterm [$out getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0 || ![under_tap $inst]} continue
  lappend leaves [list $inst {*}[centre $inst]]
}

set offsets [dict create]
set table [open $offsets_file]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] pin levels paths
  dict set offsets $pin $levels
}
close $table

set hung {}
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  if {[$old_net getName] ne [$dsp_clk getName]} {
    error "[[$iterm getInst] getName] is clocked from [$old_net getName]"
  }
  set inst [$iterm getInst]
  lassign [centre $iterm] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer for [$inst getName]"
  }
  set source [[$best findITerm A] getNet]

  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set levels [expr {[dict exists $offsets $pin_name] ? [dict get $offsets $pin_name] : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$source getFirstOutput]
    set up [[[$driver getInst] findITerm A] getNet]
    if {$up eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "offset of $pin_name: no buffer $levels levels up"
    }
    set source $up
  }
  dict unset offsets $pin_name

  regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _ name
  set buffer [odb::dbInst_create $block [$best getMaster] clock_macro_$name]
  set net [odb::dbNet_create $block clock_macro_${name}_out]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + [um 1.0]}] $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $pin_name [$best getName] [format %.1f [expr {double($best_distance) / $dbu}]] $levels]
}
if {[dict size $offsets] > 0} {
  error "offsets name no macro clock pin: [dict keys $offsets]"
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap trees against each other, clk_afe against the gearbox
# ----------------------------------------------------------------------------
set placement_refresh {detailed_placement; estimate_parasitics -placement}
set tree_delays [balance_trees clock_balance 45.0 $placement_refresh]
set afe_delays [balance_afe clock_afe_delay $placement_refresh]

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
source flow/chains.tcl
detailed_placement
estimate_parasitics -placement
# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/dmtrx_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
file mkdir $build_dir/reports
set clock_file $build_dir/reports/clock_tree.txt
set report [open $clock_file w]
puts $report "Register clock arrival, midway between early and late, macros left out"
puts $report ""
close $report
clock_table $clock_file "After the tree, before timing repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at SS, then hold at SS and FF together. The hold margin covers the
# step from placement parasitics to extracted ones.
flow_hook cts_before_repair
repair_design
repair_timing -setup -repair_tns 100 -verbose {*}[setup_margin_args]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose
flow_hook cts_after_repair

# No optimize_mirroring: in this OpenROAD build it flips a few different
# cells from run to run (6 after placement, 2 hold buffers after the tree
# in two builds of one netlist), so no later stage would repeat.
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

clock_table $clock_file "After timing repair"
set report [open $clock_file a]
puts $report "Trunk taps"
puts $report [format "%-18s %8s %6s" tap y_um sinks]
foreach row $tap_report {
  puts $report $row
}
puts $report ""
puts $report "root buffers removed behind taps and gates: $roots_removed"
puts $report "tap tree balance buffers: $tree_delays"
puts $report "clk_afe delay buffers at the mux: $afe_delays"
puts $report "buffers on the port nets moved to the muxes: $entry_buffers"
puts $report "buffers halfway to far registers: [llength $far_buffers]"
puts $report $chain_summary
puts $report ""
puts $report [format "%-56s %-40s %8s %6s" macro_pin leaf_buffer dist_um levels]
foreach row $hung {
  puts $report [format "%-56s %-40s %8s %6s" {*}$row]
}
close $report
puts [exec cat $clock_file]

write_db $build_dir/7_cts.odb

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
timing_table $build_dir/reports/cts_timing.txt "Timing after the tree and repair, SS setup, SS and FF hold, placement parasitics"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/cts_hold.txt
report_design_area
