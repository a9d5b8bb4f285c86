# ----------------------------------------------------------------------------
# eco.tcl : hold and setup fixes on the routed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/ruled_wires.tcl
source flow/reports.tcl

# The ECO runs as two sessions, because a session holds the constraints of
# one mode. The shift session repairs hold with the shift SDC, where every
# clock tree carries scan_clk and paths between domains become same-clock
# paths, and leaves its new nets routed globally only. The func session
# repairs both setup and hold and routes every net left without wires.
#
# FLOW_ECO_ROUND=2 runs a second round of both sessions on the first
# round's database and extraction, for what the first round's own edits
# and routes leave failing. Its checkpoints are named 10_eco2, its reports
# eco2_ and its shift delay buffers shift_delay_eco2_.
set mode  $::env(FLOW_ECO_MODE)
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] && $::env(FLOW_ECO_ROUND) ne "" ? $::env(FLOW_ECO_ROUND) : 1}]
if {$round ni {1 2}} {
  error "ECO round $round is unknown"
}
set tag    [expr {$round == 1 ? "10_eco" : "10_eco2"}]
set prefix [expr {$round == 1 ? "eco" : "eco2"}]
set extracted [expr {$round == 1 ? "9_route" : "10_eco"}]
set start [dict get [list shift $extracted func ${tag}_shift] $mode]
set done  [dict get [list shift ${tag}_shift func $tag] $mode]

read_checkpoint $build_dir/$start.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/dmtrx_$mode.sdc
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$extracted.spef
}

set block [ord::get_db_block]

# Ruled wires as the session finds them, ahead of any edit or reroute
set ruled_start [ruled_wires $block]

# A planted test case can add hooks to the session.
if {[info exists ::env(FLOW_ECO_TEST_HOOK)] && $::env(FLOW_ECO_TEST_HOOK) ne ""} {
  source $::env(FLOW_ECO_TEST_HOOK)
}

# worst slack over every path group
proc worst {delay} {
  set worst 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc unrouted {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

file mkdir $build_dir/reports
timing_table $build_dir/reports/${prefix}_${mode}_before.txt "Routed timing in $mode mode ahead of the ECO, extracted"

set setup_before [worst max]
set hold_before  [worst min]
set limits_before 0
if {$mode eq "func"} {
  set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
if {$setup_before >= 0 && $hold_before >= 0 && $limits_before == 0 && [llength [unrouted]] == 0} {
  puts "no violation in $mode mode and no net to route, nothing to change"
  write_db $build_dir/$done.odb
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every instance is recorded, so that only new, resized or moved cells
# lose their wires afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The trees come out of detailed routing a little apart again at scan_clk
# (clk_reg and clk_oam earlier against clk_dsp than on the global routes),
# so the shift session balances them once more on the extracted routes,
# with scan_en released as at global routing, and reads the SDC again for
# the port budgets. New nets carry no parasitics until routed.
if {$mode eq "shift"} {
  source flow/clocks.tcl
  source flow/shift_balance.tcl
  unset_case_analysis [get_ports scan_en]
  balance_shift $build_dir/reports/${prefix}_shift_clocks.txt "on the routed database, extracted" shift_delay_$prefix {}
  shift_row $build_dir/reports/${prefix}_shift_clocks.txt final
  read_constraints constraints/dmtrx_shift.sdc
  set_propagated_clock [all_clocks]
  timing_table $build_dir/reports/${prefix}_shift_balanced.txt "Routed timing in shift mode with the trees balanced again, ahead of the hold repair"
}

# Only what fails is repaired. A 15 ps hold margin here put 231 buffers
# on 184 endpoints of the routed shift database for one miss of 1.7 ps,
# and the router then stopped on a pin without access (DRT-1231) and left
# spacing violations beside the new cells. A margin of 5 ps still covers
# the few picoseconds that the incremental route moves a repaired path.
set hold_now [worst min]
if {$hold_now < 0} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
}
if {$mode eq "func" && [worst max] < $setup_margin} {
  repair_timing -setup -repair_tns 100 -verbose {*}[setup_margin_args]
}

# The repair at global routing saw estimated wires only. A chain's tail
# flop 98 um from its scan-out buffer came out of detailed routing at
# 336 ps of slew against the 320 ps limit, so the func session repairs
# slew and capacitance again on the extracted routes when either fails.
if {$mode eq "func" && $limits_before > 0} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
  repair_design -verbose
}

# Cells that were there before stay in place while the new ones are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A first attempt whose router stopped on nets it had not been asked to
# touch (DRT-0206 on the clock port nets beside new hold buffers) names
# them here, so that they are routed again from their guides.
# A pin without an access point (DRT-1231) is named as pin:INSTANCE/PIN.
# Rerouting that pin's net alone left 8 spacing violations on M1 and M2
# beside it that the router did not clear in 16 passes, so every net of
# the instance and of the cells within 1 um of it is routed again.
proc nets_around {inst} {
  set box [$inst getBBox]
  set reach [expr {[$::block getDbUnitsPerMicron]}]
  set found [dict create]
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach} continue
    if {[$other_box yMin] > [$box yMax] + $reach || [$other_box yMax] < [$box yMin] - $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}

# The names come one a line from the file that eco_func.sh writes, exactly
# as the router printed them. A line is never parsed as a Tcl list, which
# would take the backslashes out of a bus-bit name such as
# u_tone.tap_low_q\[38\]$_DFF_P_ and so miss the database's instance.
if {[info exists ::env(FLOW_ECO_REROUTE_FILE)] && $::env(FLOW_ECO_REROUTE_FILE) ne ""} {
  set handle [open $::env(FLOW_ECO_REROUTE_FILE)]
  set requested [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set count 0
  foreach name $requested {
    set name [string trim $name]
    if {$name eq ""} continue
    incr count
    if {[string match pin:* $name]} {
      set pin_name [string range $name [expr {[string last / $name] + 1}] end]
      set inst_name [string range $name 4 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name to route again"
      }
      if {[$inst findITerm $pin_name] eq "NULL"} {
        error "ECO: no pin $inst_name/$pin_name"
      }
      set around [nets_around $inst]
      puts "ECO $mode: pin $inst_name/$pin_name: [dict size $around] nets of the cells within 1 um routed again"
      set touched [dict merge $touched $around]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name to route again"
      }
      puts "ECO $mode: net $name routed again"
      dict set touched [$net getName] $net
    }
  }
  if {$count > 0} {
    puts "ECO $mode: routed again on request ($count names from $::env(FLOW_ECO_REROUTE_FILE))"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_${prefix}_$mode.rpt

if {$mode eq "shift"} {
  check_ruled_wires $block $ruled_start $build_dir/reports/${prefix}_shift_ruled_wires.txt "ECO $mode"
  write_db $build_dir/$done.odb
  exit
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------
puts "nets to route: [llength [unrouted]]"
set clock_layers M6-$top_signal_layer
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $clock_layers
flow_hook eco_before_route
detailed_route -output_drc $build_dir/reports/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1
flow_hook eco_after_route
check_ruled_wires $block $ruled_start $build_dir/reports/${prefix}_ruled_wires.txt "ECO $mode"

set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/reports/${prefix}_drc.rpt]]]]]
close $file
if {$violations > 0} {
  error "ECO: $violations routing violations left, see $build_dir/reports/${prefix}_drc.rpt"
}
check_antennas -report_file $build_dir/reports/${prefix}_antennas.txt
if {[llength [unrouted]] > 0} {
  error "[llength [unrouted]] nets are not routed after the ECO"
}

write_db $build_dir/$done.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$tag.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$tag.spef
}
timing_table $build_dir/reports/${prefix}_after.txt "Timing in func mode after the ECO, extracted"
set limits_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limits_after > 0} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
  error "ECO: $limits_after pins over their slew or capacitance limit after the ECO"
}
