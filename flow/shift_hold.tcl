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

# Every shift path that missed hold once routed (92 of them with a margin
# of 15 ps here) was launched from the clk_reg or clk_oam tree: the
# register port into clk_dsp, the OAM read pointers into their
# synchronizers, and the reg_* and oam_* outputs. Those trees are short
# (about 75 ps at FF against 165 ps for clk_dsp), and once routed they came
# out 4 to 20 ps earlier and clk_dsp up to 16 ps later than on the global
# routes, so the worst path went from +14.3 ps here to -11.8 ps. A margin
# of 40 ps on every endpoint asked for 15,348 endpoints, mostly chain hops,
# and ran out of buffers. Instead, the early cell delays of those two trees
# (muxes and buffers) are derated to 0.6 of the SDC's early derate for
# this repair only, which takes about 25 ps off their launch at FF and
# touches no path launched from clk_dsp or clk_afe.
proc tree_cells {mux} {
  set found [list $mux]
  set nets [list [[[ord::get_db_block] findInst $mux] findITerm Y]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}
set short_trees [concat [tree_cells u_clk_reg_mux.u_mux] [tree_cells u_clk_oam_mux.u_mux]]
puts "shift hold: [llength $short_trees] clk_reg and clk_oam tree cells derated early"
set_timing_derate -early -clock -cell_delay [expr {0.95 * 0.6}] [get_cells $short_trees]
shift_table $build_dir/reports/shift_hold_derated.txt "Shift mode at global routing with the short trees derated, ahead of its hold repair"

global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_shift_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose
check_supplies

write_db $build_dir/8_shift_hold.odb

# the SDC again, without the derate of the repair
read_constraints constraints/dmtrx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
shift_table $build_dir/reports/shift_hold_after.txt "Shift mode at global routing after its hold repair, SS setup, SS and FF hold"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/shift_hold.txt
report_design_area
