# ----------------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift mode at global routing
# ----------------------------------------------------------------------------
# A session holds the constraints of one mode, and the global-route stage
# repairs with the functional SDC. In shift mode every clock tree carries
# scan_clk, so paths between domains (the register port, the out-of-reset
# flags, reg_rdata against its output budget) become same-clock paths whose
# hold the functional repair never sees. They are repaired here, on the
# global routes, ahead of detailed routing, so that the router lays out the
# buffers once.
source flow/settings.tcl
source flow/reports.tcl

read_checkpoint $build_dir/8_groute.odb {slow fast}
if {![grt::have_routes]} {
  error "8_groute.odb holds no global routes"
}
set ::clock_tree_built 1
read_constraints constraints/dmtrx_shift.sdc
# scan_en holds every clock gate at SE = 1, where OpenSTA passes no clock
# edge; released, scan_clk reaches the gated registers as well (the gates
# are open in shift).
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set clock_layers M6-$top_signal_layer
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment $bottom_signal_layer-$top_signal_layer 0.25
estimate_parasitics -global_routing

# worst setup and hold slack with totals over scan_clk, the one clock of
# the mode
proc shift_table {file title} {
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-10s %10s %12s %10s %12s %10s" clock wns_ps tns_ps hold_ps hold_tns_ps failing]
  set wns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  set hold_tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set hold_tns [expr {$hold_tns + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f %10d" scan_clk $wns $tns $hold $hold_tns $failing]
  close $report
  puts [exec cat $file]
}

file mkdir $build_dir/reports
shift_table $build_dir/reports/shift_hold_before.txt "Shift mode at global routing ahead of its hold repair, SS setup, SS and FF hold"

# ----------------------------------------------------------------------------
# Trees against each other at scan_clk
# ----------------------------------------------------------------------------
# In shift mode every tree carries scan_clk, so the register port, the OAM
# pointers into their synchronizers, the gearbox and the reg_* and oam_*
# outputs become same-clock paths between trees. The clk_reg and clk_oam
# trees are short (about 75 ps at FF against 165 ps for clk_dsp), and
# without a balance those paths took over a hundred hold buffers and a
# margin of their own. Delay buffers on the scan_clk input of each mux
# bring the mean arrival of its registers, averaged over SS and FF, to
# within 10 ps of the mean of the clk_dsp registers (the gearbox registers
# for clk_afe). They act in
# shift only, since the functional clock takes the mux's other input.
source flow/clocks.tcl

set tree_of_net [dict create]
proc tree_of {net} {
  set start $net
  if {[dict exists $::tree_of_net $start]} {
    return [dict get $::tree_of_net $start]
  }
  set tree ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^u_clk_(dsp|afe|oam|reg)_mux\.u_mux$} [$inst getName] -> name]} {
      set tree clk_$name
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict set ::tree_of_net $start $tree
  return $tree
}

# mean register arrival of each tree at one corner, and of the gearbox
proc shift_means {corner} {
  set sums [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tree [tree_of [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
      error "no tree found above [sta::get_full_name $pin]"
    }
    set keys [list $tree]
    if {$tree eq "clk_dsp" && [string match u_gearbox.* [$inst getName]]} {
      lappend keys gearbox
    }
    foreach key $keys {
      dict lappend sums $key [expr {1e12 * [dict get $times $corner]}]
    }
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc shift_delays {tree} {
  set mux [$::block findInst u_${tree}_mux.u_mux]
  set found {}
  set net [[$mux findITerm B1] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match shift_delay_* [[$driver getInst] getName]]} {
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

set shift_clock_file $build_dir/reports/shift_clocks.txt
set report [open $shift_clock_file w]
puts $report "Mean register arrival in shift mode at global routing (ps)"
puts $report ""
puts $report [format "%-6s %-8s %10s %10s %10s %10s %10s %8s" round corner clk_dsp gearbox clk_afe clk_oam clk_reg buffers]
close $report
proc shift_row {round} {
  set report [open $::shift_clock_file a]
  foreach corner {slow fast} {
    set means [shift_means $corner]
    set buffers [tcl::mathop::+ {*}[lmap tree {clk_afe clk_oam clk_reg} {llength [shift_delays $tree]}]]
    puts $report [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f %10.1f %8d" $round $corner \
      {*}[lmap key {clk_dsp gearbox clk_afe clk_oam clk_reg} {dict get $means $key}] $buffers]
  }
  close $report
}

# The delay buffers slow down more from FF to SS than the trees do, so
# the balance aims at the average of the two corners' arrivals. Balanced
# at SS alone, the short trees stayed 20 ps early at FF.
proc shift_mean_both {} {
  set slow [shift_means slow]
  set fast [shift_means fast]
  set both [dict create]
  dict for {key value} $slow {
    dict set both $key [expr {($value + [dict get $fast $key]) / 2.0}]
  }
  return $both
}

set delay_cell  BUFx2_ASAP7_75t_L
set step_ps     [dict create clk_afe 15.0 clk_oam 15.0 clk_reg 15.0]
set shift_window 10.0
set last_change [dict create]
global_route -start_incremental
for {set round 0} {$round < 6} {incr round} {
  shift_row $round
  set means [shift_mean_both]
  set changed 0
  foreach tree {clk_afe clk_oam clk_reg} {
    set target [dict get $means [expr {$tree eq "clk_afe" ? "gearbox" : "clk_dsp"}]]
    set gap [expr {$target - [dict get $means $tree]}]
    set count [expr {max(1, int(round(abs($gap) / [dict get $step_ps $tree])))}]
    set mux [$block findInst u_${tree}_mux.u_mux]
    if {$gap > $shift_window} {
      lassign [centre $mux] x y
      for {set index 0} {$index < $count} {incr index} {
        set input [$mux findITerm B1]
        set net [$input getNet]
        set name shift_delay_${tree}_${round}_$index
        set buffer [odb::dbInst_create $block [master $delay_cell] $name]
        set out [odb::dbNet_create $block ${name}_out]
        $input disconnect
        $input connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x [expr {$y - [um 1.0]}]
        $buffer setPlacementStatus PLACED
      }
    } elseif {$gap < -$shift_window && [llength [shift_delays $tree]] > 0} {
      foreach buffer [lrange [shift_delays $tree] 0 [expr {$count - 1}]] {
        remove_buffer $buffer
      }
    } else {
      continue
    }
    dict set last_change $tree [list [dict get $means $tree] [expr {$gap > 0 ? $count : -$count}]]
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental

  # the delay of one buffer, from this round's step
  set after [shift_mean_both]
  dict for {tree change} $last_change {
    lassign $change before count
    set step [expr {([dict get $after $tree] - $before) / $count}]
    if {$step > 2.0} {
      dict set step_ps $tree $step
    }
  }
  set last_change [dict create]
}
global_route -end_incremental
read_constraints constraints/dmtrx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# as in the global-route stage, the placement estimate clears the marks
# that the netlist edits left (EST-0104)
estimate_parasitics -placement
estimate_parasitics -global_routing
shift_row final
puts [exec cat $shift_clock_file]
shift_table $build_dir/reports/shift_hold_balanced.txt "Shift mode at global routing with the trees balanced, ahead of its hold repair"

global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_shift_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose
check_supplies

write_db $build_dir/8_shift_hold.odb

shift_table $build_dir/reports/shift_hold_after.txt "Shift mode at global routing after its hold repair, SS setup, SS and FF hold"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/shift_hold.txt
report_design_area
