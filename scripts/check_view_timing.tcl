# ----------------------------------------------------------------------------
# check_view_timing.tcl : hand-off SDC timed in OpenSTA against the flow
# ----------------------------------------------------------------------------
source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set mode     [setting VIEW_MODE func]
set corner   [setting VIEW_CORNER slow]
set views    [setting VIEW_DIR build/handoff]
set report   [setting VIEW_REPORT $build_dir/reports/final_${mode}_$corner.txt]
set netlist  $views/dmtrx.v
set spef     $views/dmtrx_$corner.spef
set sdc      $views/dmtrx_$mode.sdc
set tolerance 1.0

proc fail {message} {
  puts "FAIL  view timing $::mode $::corner: $message"
  exit 1
}

foreach file [list $netlist $spef $sdc $report] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Flow's figures
# ----------------------------------------------------------------------------
set expected {}
set source [open $report]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(setup|hold)\s+(-?[0-9.]+)\s} $line -> check slack]} {
    dict set expected $check $slack
  }
}
close $source
foreach check {setup hold} {
  if {![dict exists $expected $check]} {
    fail "$report has no $check line"
  }
}

# ----------------------------------------------------------------------------
# Self-contained SDC
# ----------------------------------------------------------------------------
set source [open $sdc]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  if {[regexp {^\s*(source|include)\s} $line]} {
    fail "$sdc line $number reads another file: [string trim $line]"
  }
}
close $source

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# The kit's FF corner holds one library twice under the same name
# (STA-1140), so warnings are counted from the netlist on.
suppress_msg 1212
foreach file [cell_liberty $corner] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty [macro_liberty $master $corner]
}

# Any file that the SDC tries to read stops the session.
rename ::source ::check_source
rename ::include ::check_include
proc ::source {args} { error "the SDC sources $args" }
proc ::include {args} { error "the SDC includes $args" }

sta::redirect_string_begin
set failed [catch {
  read_verilog $netlist
  link_design dmtrx
  read_spef $spef
  read_sdc $sdc
  set worst {}
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
} message]
set log [sta::redirect_string_end]
puts -nonewline $log

if {$failed} {
  fail $message
}
set warnings [regexp -all -line -inline {^(\[WARNING [A-Z]+-[0-9]+\]|Warning( [0-9]+)?:).*$} $log]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings, first: [lindex $warnings 0]"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set failures {}
foreach check {setup hold} {
  if {![dict exists $worst $check]} {
    lappend failures "no constrained $check path"
    continue
  }
  set got  [dict get $worst $check]
  set want [dict get $expected $check]
  puts [format "%-6s %10.3f ps, flow %10.3f ps" $check $got $want]
  if {abs($got - $want) > $tolerance} {
    lappend failures [format "%s slack %.3f ps, flow %.3f ps" $check $got $want]
  }
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS  view timing $mode $corner: worst setup and hold slack within $tolerance ps of the flow"
