# ----------------------------------------------------------------------------
# route.tcl : detailed routing, extraction and routed timing
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/ruled_wires.tcl
source flow/reports.tcl

read_checkpoint $build_dir/8_shift_hold.odb {slow fast}
if {![grt::have_routes]} {
  error "8_shift_hold.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7, reaching cell pins on M1; M8 and M9 carry only the
# supply mesh.
file mkdir $build_dir/reports
set clock_layers M6-$top_signal_layer
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_ruled_wires [ord::get_db_block] {} $build_dir/reports/route_ruled_wires.txt route

check_antennas -report_file $build_dir/reports/route_antennas.txt
check_supplies

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets are not routed, first [lindex $unrouted 0]"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

# ----------------------------------------------------------------------------
# Extraction and routed timing
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, which serves both corners.
set ::clock_tree_built 1
read_constraints constraints/dmtrx_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_route.spef
}

timing_table $build_dir/reports/route_timing.txt "Timing after detailed routing, extracted, SS setup, SS and FF hold"
set clock_file $build_dir/reports/route_clocks.txt
close [open $clock_file w]
clock_table $clock_file "Register clock arrival after routing, extracted"
puts [exec cat $clock_file]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/route_hold.txt
report_design_area
