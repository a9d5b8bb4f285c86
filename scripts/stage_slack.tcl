# ----------------------------------------------------------------------------
# stage_slack.tcl : slack by clock and by unit of a checkpoint
# ----------------------------------------------------------------------------
source flow/settings.tcl
source scripts/units.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set odb      [setting ANALYSIS_ODB build/flow/5_place.odb]
set mode     [setting ANALYSIS_MODE func]
set corner   [setting ANALYSIS_CORNER slow]
set clocking [setting ANALYSIS_CLOCKS ideal]
set out_dir  [setting ANALYSIS_OUT build/analysis]
set name     [setting ANALYSIS_NAME stage_slack]

# Setup is read at the slow corner and hold at the fast one.
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

foreach file [list $odb constraints/dmtrx_$mode.sdc] {
  if {![file readable $file]} {
    error "stage slack: $file is missing"
  }
}
if {$mode ne "func"} {
  error "stage slack: only func mode is read, not $mode"
}
if {$clocking ni {ideal propagated}} {
  error "stage slack: ANALYSIS_CLOCKS is ideal or propagated, not $clocking"
}

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------
# Wires as the flow estimates them, clock nets on M5 as in the tree stage
read_checkpoint $odb $corner
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints constraints/dmtrx_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Endpoints by clock and by unit
# ----------------------------------------------------------------------------
# Slack is in the SDC's unit, ps.
# Paths from or to a port form a class of their own.
proc unit_of_path {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return "port"
  }
  unit_of [get_full_name [$start instance]] [get_full_name [$end instance]]
}

set clock_rows {}
set unit_rows [dict create]
set near_margin 50.0
foreach clock {clk_dsp clk_afe clk_oam clk_reg} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set failing 0
  set near 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $near_margin] {
    set slack [get_property $path slack]
    set unit [unit_of_path $path]
    if {![dict exists $unit_rows $unit]} {
      dict set unit_rows $unit [list 1e9 0.0 0 0]
    }
    lassign [dict get $unit_rows $unit] unit_wns unit_tns unit_failing unit_near
    set unit_wns [expr {min($unit_wns, $slack)}]
    if {$slack < 0.0} {
      set tns [expr {$tns + $slack}]
      incr failing
      set unit_tns [expr {$unit_tns + $slack}]
      incr unit_failing
    } else {
      incr near
      incr unit_near
    }
    dict set unit_rows $unit [list $unit_wns $unit_tns $unit_failing $unit_near]
  }
  lappend clock_rows [list $clock $wns $tns $failing $near]
}

# ----------------------------------------------------------------------------
# Cells by Vt flavour
# ----------------------------------------------------------------------------
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  incr cells
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match *_ASAP7_75t$suffix $master]} {
      dict incr flavours $flavour
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $out_dir/$name.txt
file mkdir $out_dir
set report [open $report_file w]
puts $report "$check slack, $mode mode, $corner corner, $clocking clocks, placement parasitics"
puts $report "database $odb"
puts $report ""
puts $report [format "%-10s %10s %12s %10s %12s" clock wns_ps tns_ps failing "0-${near_margin}_ps"]
foreach row $clock_rows {
  puts $report [format "%-10s %10.1f %12.1f %10d %12d" {*}$row]
}
puts $report ""
puts $report [format "%-22s %10s %12s %10s %12s" unit wns_ps tns_ps failing "0-${near_margin}_ps"]
foreach unit [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::unit_rows $a] 1] < [lindex [dict get $::unit_rows $b] 1] ? -1 : 1}}}} [dict keys $unit_rows]] {
  puts $report [format "%-22s %10.1f %12.1f %10d %12d" $unit {*}[dict get $unit_rows $unit]]
}
puts $report ""
puts $report [format "%-6s %8s %8s" flavour cells share]
dict for {flavour count} $flavours {
  puts $report [format "%-6s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-6s %8d" total $cells]
close $report
puts [exec cat $report_file]
