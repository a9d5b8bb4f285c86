# ----------------------------------------------------------------------------
# check_clocks.tcl : insertion delay, skew, offsets and clock tree slew
# ----------------------------------------------------------------------------
# usage: CHECK_MODE=func|shift CHECK_CORNER=slow|fast openroad -exit
# scripts/check_clocks.tcl; CHECK_ODB names another database than
# build/flow/11_final.odb, CHECK_SDC another SDC than the mode's own,
# CHECK_OFFSETS another table than signoff/offsets.tsv, CHECK_OUT another
# folder than build/checks. CHECK_IDEAL=1 accepts a database without a tree.
source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set odb     [setting CHECK_ODB $build_dir/11_final.odb]
set mode    [setting CHECK_MODE func]
set corner  [setting CHECK_CORNER slow]
set sdc     [setting CHECK_SDC constraints/dmtrx_$mode.sdc]
set offsets [setting CHECK_OFFSETS signoff/offsets.tsv]
set out_dir [setting CHECK_OUT build/checks]
set ideal_accepted [setting CHECK_IDEAL 0]

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------
set insertion_max     350.0
set insertion_clocks  {clk_dsp clk_afe}
set insertion_corner  slow
set skew_max          80.0
set offset_max        120.0
set offset_min        10.0

if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "clock check: mode $mode or corner $corner is unknown"
}
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    error "clock check: $file is missing"
  }
}
file mkdir $out_dir
set report_file $out_dir/clocks_${mode}_$corner.txt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
read_libraries $corner
read_db $odb
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out_dir/clocks_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires"
} else {
  # clock wires on M5, as the clock tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clock-path slew limits are caught on their way into OpenSTA, which keeps
# no query for them. A limit on the design (no clock named) binds every
# clock.
set slew_limits [dict create]
rename ::set_max_transition ::check_clocks_set_max_transition
proc ::set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $flags} {
    set names {}
    foreach object [join [lrange $values 1 end]] {
      if {[catch {get_name $object} name] || [sta::find_clock $name] eq "NULL"} {
        set names *
        break
      }
      lappend names $name
    }
    set limit [sta::time_ui_sta [lindex $values 0]]
    foreach name $names {
      if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
        dict set ::slew_limits $name $limit
      }
    }
  }
  uplevel 1 [list ::check_clocks_set_max_transition {*}$args]
}
read_sdc $sdc
rename ::set_max_transition {}
rename ::check_clocks_set_max_transition ::set_max_transition

# In shift mode scan_en holds every clock gate at SE = 1, where OpenSTA
# passes no clock edge. The gates are open in shift, so scan_en is
# released here to let scan_clk reach the gated registers.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Each network is followed from its clock port through every cell that
# passes the clock on. A cell that does not is a sink. The domain is the
# clock mux that a pin sits behind, which in func mode names its clock.
set tree_pins [dict create]
set sinks     [dict create]
set buffers   0
set buffered  0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set visit {}
  foreach source [$clock sources] {
    lappend visit [list $source $clock_name port]
    dict set tree_pins [get_full_name $source] [list $clock_name $clock_name port]
  }
  while {[llength $visit] > 0} {
    set visit [lassign $visit item]
    lassign $item driver domain driver_kind
    set connected [$driver connected_pin_iterator]
    set loads {}
    while {[$connected has_next]} {
      lappend loads [$connected next]
    }
    $connected finish
    foreach load $loads {
      if {[$load is_top_level_port] || ![$load is_load] || ![sta::is_clock $load]} continue
      set load_name [get_full_name $load]
      if {[dict exists $tree_pins $load_name] || [dict exists $sinks $load_name]} continue

      set inst [get_cells -of_objects $load]
      set outputs {}
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          lappend outputs $pin
        }
      }
      if {[llength $outputs] == 0} {
        dict set sinks $load_name [list $clock_name $domain $load]
        if {$driver_kind eq "buffer"} {
          incr buffered
        }
        continue
      }

      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set next_domain $domain
      if {[regexp {^u_clk_(\w+)_mux\.u_mux$} $inst_name -> name]} {
        set next_domain clk_$name
        set kind mux
      } elseif {[string match ICG* $master]} {
        set kind gate
      } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} {
        set kind buffer
        incr buffers
      } else {
        set kind logic
      }
      dict set tree_pins $load_name [list $clock_name $next_domain $kind]
      foreach pin $outputs {
        dict set tree_pins [get_full_name $pin] [list $clock_name $next_domain $kind]
        lappend visit [list $pin $next_domain $kind]
      }
    }
  }
}

# Every clock pin of a cell (flop, gate, macro) must lie on a network
set clock_ports [dict create]
set unreached {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $clock_ports $master]} {
    set names {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend names [lindex [split [get_full_name $pin] /] end]
      }
    }
    dict set clock_ports $master $names
  }
  foreach name [dict get $clock_ports $master] {
    set pin_name "[get_full_name $inst]/$name"
    if {![dict exists $sinks $pin_name] && ![dict exists $tree_pins $pin_name]} {
      lappend unreached $pin_name
    }
  }
}

# ----------------------------------------------------------------------------
# Tree or ideal clocks
# ----------------------------------------------------------------------------
# Before the tree every sink hangs on a clock mux or a clock gate, though a
# port buffer may stand ahead of the mux.
set failures {}
set notes {}
foreach pin [lrange $unreached 0 9] {
  lappend failures "no clock reaches $pin"
}
if {[llength $unreached] > 10} {
  lappend failures "[expr {[llength $unreached] - 10}] more clock pins reached by no clock"
}
if {$buffered > 0} {
  set_propagated_clock [all_clocks]
  set clocking "propagated, $buffers buffers and inverters, $buffered of [dict size $sinks] sinks on a buffer"
} else {
  set clocking "ideal, no sink on a tree buffer"
  if {!$ideal_accepted} {
    lappend failures "no clock tree in $odb, so insertion delay and skew cannot be measured"
  }
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# Every sink (flop, macro clock pin) takes the rising edge. Its latency is
# taken midway between the early and the late arrival, so that the 5%
# derates cancel.
set latency [dict create]
set unclocked {}
dict for {name record} $sinks {
  lassign $record clock_name domain pin
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  set origin [sta::time_sta_ui [lindex [[sta::find_clock $clock_name] waveform] 0]]
  if {$buffered > 0} {
    dict set latency $name [expr {($early + $late) / 2.0 - $origin}]
  } else {
    dict set latency $name 0.0
  }
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}
if {[dict size $latency] == 0} {
  lappend failures "no clock sinks found in $mode mode"
}

# ----------------------------------------------------------------------------
# Offset table
# ----------------------------------------------------------------------------
# One row per scheduled macro clock pin, tab separated: the pin, how many
# buffer levels up the register tree its feed is taken, and the paths that
# it serves.
set scheduled [dict create]
if {[file exists $offsets]} {
  set handle [open $offsets]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] pin levels paths
    set pin [string trim $pin]
    set levels [string trim $levels]
    if {$pin eq "" || ![string is integer -strict $levels] || [string trim $paths] eq ""} {
      lappend failures "$offsets: line $number is not a pin, a number of levels and its paths"
      continue
    }
    dict set scheduled $pin $levels
  }
  close $handle
} else {
  lappend notes "no offset table $offsets, so every sink counts for skew"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per domain
# ----------------------------------------------------------------------------
set domains [dict create]
dict for {name value} $latency {
  set domain [lindex [dict get $sinks $name] 1]
  dict lappend domains $domain [list $name $value]
}

set domain_lines {}
set extreme_lines {}
set domain_mean [dict create]
set domain_latest [dict create]
foreach domain [lsort [dict keys $domains]] {
  set all [dict get $domains $domain]
  set sorted [lsort -real -index 1 $all]
  lassign [lindex $sorted end] latest_pin latest
  set sum 0.0
  foreach entry $all {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $all]}]

  set regular {}
  foreach entry $sorted {
    if {![dict exists $scheduled [lindex $entry 0]]} {
      lappend regular $entry
    }
  }
  if {[llength $regular] == 0} {
    set regular $sorted
  }
  lassign [lindex $regular 0] early_pin earliest
  lassign [lindex $regular end] late_pin regular_latest
  set skew [expr {$regular_latest - $earliest}]
  set regular_sum 0.0
  foreach entry $regular {
    set regular_sum [expr {$regular_sum + [lindex $entry 1]}]
  }
  dict set domain_mean $domain [expr {$regular_sum / [llength $regular]}]
  dict set domain_latest $domain $regular_latest

  lappend domain_lines [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f  %s" $domain [llength $all] $mean $latest \
    $earliest $skew $latest_pin]
  # the sinks that set the skew, for the record
  set count [expr {min(6, [llength $regular])}]
  foreach {end entries} [list earliest [lrange $regular 0 [expr {$count - 1}]] \
                             latest [lreverse [lrange $regular end-[expr {$count - 1}] end]]] {
    foreach entry $entries {
      lappend extreme_lines [format "%-9s %-9s %9.1f  %s" $domain $end [lindex $entry 1] [lindex $entry 0]]
    }
  }

  if {$skew > $skew_max} {
    lappend failures [format "%s skew %.1f ps from %s to %s, limit %.0f" $domain $skew $early_pin $late_pin $skew_max]
  }
  if {$mode eq "func" && $corner eq $insertion_corner && $domain in $insertion_clocks && $latest > $insertion_max} {
    lappend failures [format "%s insertion delay %.1f ps at %s, limit %.0f" $domain $latest $latest_pin $insertion_max]
  }
}
foreach clock $insertion_clocks {
  if {$mode eq "func" && ![dict exists $domains $clock]} {
    lappend failures "$clock reaches no sink"
  }
}

# ----------------------------------------------------------------------------
# Spread over all trees in shift mode
# ----------------------------------------------------------------------------
# In shift mode every clock mux passes scan_clk, so the registers of all
# four trees are on one clock. The spread from the earliest to the latest
# register sink, scheduled offsets and macros left out, is judged against
# skew_max.
set spread_lines {}
if {$mode eq "shift"} {
  set registers {}
  dict for {name value} $latency {
    if {[dict exists $scheduled $name]} continue
    set ref [get_property [get_cells -of_objects [lindex [dict get $sinks $name] 2]] ref_name]
    if {[string match fake* $ref]} continue
    lappend registers [list $name $value]
  }
  if {[llength $registers] == 0} {
    lappend failures "no register sinks in shift mode, so the spread over all trees cannot be measured"
  } else {
    set registers [lsort -real -index 1 $registers]
    lassign [lindex $registers 0] early_pin earliest
    lassign [lindex $registers end] late_pin latest
    set spread [expr {$latest - $earliest}]
    lappend spread_lines [format "%-9s %7d %9.1f %9.1f %9.1f  %s" all [llength $registers] $latest $earliest $spread \
      [format "limit %.0f" $skew_max]]
    lappend spread_lines "earliest  $early_pin"
    lappend spread_lines "latest    $late_pin"
    if {$spread > $skew_max} {
      lappend failures [format "shift-mode spread over all trees %.1f ps from %s to %s, limit %.0f" \
        $spread $early_pin $late_pin $skew_max]
    }
  }
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------
# An offset is measured from the mean of the other sinks of its domain. It
# must be early by at least offset_min, which no balanced sink can be
# mistaken for, and by at most offset_max.
set offset_lines {}
dict for {pin levels} $scheduled {
  if {$levels <= 0} {
    lappend failures "offset at $pin is listed at $levels levels, which is not early"
  }
  if {![dict exists $latency $pin]} {
    lappend failures "offset at $pin: no clock sink of that name in the layout"
    continue
  }
  set domain [lindex [dict get $sinks $pin] 1]
  set measured [expr {[dict get $latency $pin] - [dict get $domain_mean $domain]}]
  lappend offset_lines [format "%-56s %-9s %7d %9.1f" $pin $domain $levels $measured]
  if {$measured > 0} {
    lappend failures [format "offset at %s is late, %.1f ps after the mean of %s" $pin $measured $domain]
  } elseif {-$measured < $offset_min} {
    lappend failures [format "offset at %s is not found: %.1f ps from the mean of %s" $pin $measured $domain]
  }
  if {-$measured > $offset_max} {
    lappend failures [format "offset at %s is %.1f ps early, beyond %.0f" $pin [expr {-$measured}] $offset_max]
  }
}

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------
# Every pin of every tree: ports, buffers, gates, muxes and sink clock pins
set slew_worst [dict create]
set slew_misses [dict create]
set tree_count 0
foreach name [concat [dict keys $tree_pins] [dict keys $sinks]] {
  if {[dict exists $tree_pins $name]} {
    set clock_name [lindex [dict get $tree_pins $name] 0]
  } else {
    set clock_name [lindex [dict get $sinks $name] 0]
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set slew [get_property $pin slew_max]
  incr tree_count
  if {![dict exists $slew_worst $clock_name] || $slew > [lindex [dict get $slew_worst $clock_name] 0]} {
    dict set slew_worst $clock_name [list $slew $name]
  }
  foreach key [list $clock_name *] {
    if {[dict exists $slew_limits $key] && $slew > [sta::time_sta_ui [dict get $slew_limits $key]]} {
      dict lappend slew_misses $clock_name [list $name $slew]
      break
    }
  }
}
set slew_lines {}
dict for {clock_name worst} $slew_worst {
  set limit ""
  foreach key [list $clock_name *] {
    if {[dict exists $slew_limits $key]} {
      set limit [format %.1f [sta::time_sta_ui [dict get $slew_limits $key]]]
      break
    }
  }
  set misses [expr {[dict exists $slew_misses $clock_name] ? [llength [dict get $slew_misses $clock_name]] : 0}]
  lappend slew_lines [format "%-9s %9.1f %9s %7d  %s" $clock_name {*}[lindex $worst 0] \
    [expr {$limit eq "" ? "none" : $limit}] $misses [lindex $worst 1]]
  if {$misses > 0} {
    set first [lindex [lsort -real -decreasing -index 1 [dict get $slew_misses $clock_name]] 0]
    lappend failures [format "%s: %d clock tree pins over the %s ps slew limit, worst %.1f ps at %s" \
      $clock_name $misses $limit [lindex $first 1] [lindex $first 0]]
  }
}
if {[dict size $slew_limits] == 0} {
  lappend notes "the SDC sets no clock-path slew limit, so tree slews are given but not judged"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Clock check of $odb, mode $mode, corner $corner"
puts $report "constraints $sdc, clocks $clocking"
puts $report "parasitics $parasitics"
puts $report ""
puts $report "Latency of every sink in ps, midway between early and late arrival"
puts $report [format "%-9s %7s %9s %9s %9s %9s  %s" domain sinks mean latest earliest skew "latest sink"]
foreach line $domain_lines {
  puts $report $line
}
puts $report ""
puts $report "Earliest and latest sinks of each domain in ps, scheduled offsets left out"
puts $report [format "%-9s %-9s %9s  %s" domain end latency sink]
foreach line $extreme_lines {
  puts $report $line
}
puts $report ""
if {$mode eq "shift"} {
  puts $report "Spread over the register sinks of all trees in ps, scheduled offsets and macros left out"
  puts $report [format "%-9s %7s %9s %9s %9s  %s" sinks count latest earliest spread judged]
  foreach line $spread_lines {
    puts $report $line
  }
  puts $report ""
}
puts $report "Scheduled offsets in ps, measured from the mean of the other sinks"
puts $report [format "%-56s %-9s %7s %9s" pin domain levels measured]
foreach line $offset_lines {
  puts $report $line
}
puts $report ""
puts $report "Slew at $tree_count clock tree pins in ps (late analysis)"
puts $report [format "%-9s %9s %9s %7s  %s" clock worst limit over "worst pin"]
foreach line $slew_lines {
  puts $report $line
}
puts $report ""
foreach note $notes {
  puts $report "note  $note"
}
foreach failure $failures {
  puts $report "FAIL  $failure"
}
puts $report [expr {[llength $failures] ? "CLOCK CHECK FAIL" : "CLOCK CHECK PASS"}]
close $report
puts [exec cat $report_file]

if {[llength $failures] > 0} {
  error "clock check: [llength $failures] failures in $mode mode at the $corner corner"
}
