# ----------------------------------------------------------------------------
# crossing_margin.tcl : gearbox crossing slack between clk_afe and clk_dsp
# ----------------------------------------------------------------------------
source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner  [setting ANALYSIS_CORNER slow]
set odb     [setting ANALYSIS_ODB build/flow/11_final.odb]
set spef    [setting ANALYSIS_[string toupper $corner]_SPEF build/flow/views/dmtrx_$corner.spef]
set out_dir [setting ANALYSIS_OUT build/analysis]

foreach file [list $odb $spef constraints/dmtrx_func.sdc] {
  if {![file readable $file]} {
    error "crossing margin: $file is missing"
  }
}

# One corner a session
suppress_message STA 1212
read_checkpoint $odb $corner
set_thread_count 4
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/dmtrx_func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Worst slack of each direction and check. A direction with no path is
# written as such, and one of the two must have paths.
file mkdir $out_dir
set report [open $out_dir/crossing_margin_$corner.txt w]
puts $report "Gearbox crossing in func mode at the $corner corner, extracted"
puts $report ""
puts $report [format "%-6s %-6s %-6s %7s %10s  %s" from to check paths slack_ps endpoint]
set found 0
foreach {from to} {clk_afe clk_dsp clk_dsp clk_afe} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%-6s %-6s %-6s %7d %10s  %s" $from $to $check 0 - "no path"]
      continue
    }
    set found 1
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $report [format "%-6s %-6s %-6s %7d %10.1f  %s" $from $to $check [llength $paths] \
                    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
if {!$found} {
  error "crossing margin: no path between clk_afe and clk_dsp"
}
