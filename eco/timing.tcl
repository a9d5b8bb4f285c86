# ----------------------------------------------------------------------------
# timing.tcl : setup and hold of one mode at SS, TT and FF
# ----------------------------------------------------------------------------
source flow/settings.tcl
set threads [ord::thread_count]

set mode   $::env(ECO_MODE)
set report $::env(ECO_REPORT)

# The flow times SS and FF only. TT takes the kit's typical cells, and the
# macros' typical view under a third library name.
dict set corner_tag typical TT
rename macro_liberty flow_macro_liberty
proc macro_liberty {master corner} {
  if {$corner eq "typical"} {
    return $::build_dir/lib/${master}_typical.lib
  }
  return [flow_macro_liberty $master $corner]
}

# All three corners are loaded while the SDC is read, so that every port
# delay counts from one reference pin, as in the flow's final timing.
set corners {slow typical fast}
read_checkpoint $::env(ECO_ODB) $corners
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints constraints/dmtrx_$mode.sdc
set_propagated_clock [all_clocks]

# D pins of the registers that the ECO changes
set handle [open $::env(ECO_EDITS)]
set registers {}
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "load"} {
    lappend registers [lindex $fields 1]
  }
}
close $handle
set d_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && $register in $registers} {
    lappend d_pins [sta::find_pin "[$inst getName]/D"]
  }
}
if {[llength $d_pins] != [llength $registers]} {
  error "[llength $registers] changed registers, [llength $d_pins] D pins found"
}

proc worst {corner delay args} {
  set worst ""
  set endpoint ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

# In shift mode the D pins take no timed path, and their rows read "-".
set handle [open $report w]
puts $handle [format "%-7s %-6s %-6s %10s %8s  %s" corner check scope slack_ps failing endpoint]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    lassign [worst $corner $delay] slack endpoint
    set failing [llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $handle [format "%-7s %-6s %-6s %10.1f %8d  %s" $corner $check all $slack $failing $endpoint]
    lassign [worst $corner $delay -to $d_pins] slack endpoint
    if {$slack eq ""} {
      puts $handle [format "%-7s %-6s %-6s %10s %8s" $corner $check cones - -]
    } else {
      puts $handle [format "%-7s %-6s %-6s %10.1f %8s  %s" $corner $check cones $slack - $endpoint]
    }
  }
}
close $handle
puts [exec cat $report]
