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
# The short clk_reg and clk_oam trees launch about 90 ps early against
# clk_dsp in shift, which took over a hundred hold buffers and a margin of
# their own. Delay buffers at the muxes balance the trees first.
source flow/clocks.tcl
source flow/shift_balance.tcl

set route_refresh {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_shift $build_dir/reports/shift_clocks.txt "at global routing" shift_delay $route_refresh
global_route -end_incremental
read_constraints constraints/dmtrx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# as in the global-route stage, the placement estimate clears the marks
# that the netlist edits left (EST-0104)
estimate_parasitics -placement
estimate_parasitics -global_routing
shift_row $build_dir/reports/shift_clocks.txt final
puts [exec cat $build_dir/reports/shift_clocks.txt]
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
