# ----------------------------------------------------------------------------
# worst_paths.tcl : worst endpoints of a routed database, classed
# ----------------------------------------------------------------------------
source flow/settings.tcl
source scripts/units.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode            [setting ANALYSIS_MODE func]
set corner          [setting ANALYSIS_CORNER slow]
set odb             [setting ANALYSIS_ODB build/flow/11_final.odb]
set spef            [setting ANALYSIS_[string toupper $corner]_SPEF build/flow/views/dmtrx_$corner.spef]
set out_dir         [setting ANALYSIS_OUT build/analysis]
set threshold       [setting ANALYSIS_UNDER ""]
set threshold_clock [setting ANALYSIS_CLOCK clk_dsp]
set count           20
# A placed checkpoint is read with placement parasitics (ANALYSIS_*_SPEF
# set to placement) and, before the tree, with ideal clocks.
set clocking        [setting ANALYSIS_CLOCKS propagated]

# Setup is read at the slow corner and hold at the fast one.
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

if {$threshold ne "" && ![string is double -strict $threshold]} {
  error "worst paths: ANALYSIS_UNDER=$threshold is not a slack in ps"
}
foreach file [list $odb {*}[expr {$spef eq "placement" ? "" : $spef}] constraints/dmtrx_$mode.sdc] {
  if {![file readable $file]} {
    error "worst paths: $file is missing"
  }
}
file mkdir $out_dir/lib

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
# The kit's clock gate puts the condition (ENA) + (!ENA * SE) on its falling
# CLK to GCLK arc. With SE held at 1 in shift mode the timer takes that arc
# for the only one and drops the rising arc, so the registers behind every
# gate would go untimed. A copy of each sequential library without the
# condition is read instead.
proc mended_view {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$found == 0} {
    return $file
  }
  set copy $::out_dir/lib/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# One corner a session, so the macros' typical views are read as they are.
suppress_message STA 1212
foreach file [cell_liberty $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file [mended_view $file]
  }
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $odb
set_thread_count 4

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDC puts port delays at the mean register arrival, which it measures
# as it is read, so the parasitics are read ahead of it. They are read
# again afterwards, because the loads that the SDC sets do not reach nets
# whose reduced models the arrival query has already made.
#
# Placement parasitics are estimated as the flow does, after the SDC, with
# clock nets on M5 as in the tree stage.
if {$spef ne "placement"} {
  read_spef $spef
}
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints constraints/dmtrx_$mode.sdc
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 2

# Every clock gate must pass a rising edge. The timer gives INF where none
# arrives.
set closed {}
foreach pin [get_pins -quiet */GCLK] {
  set rise [get_property $pin arrival_min_rise]
  if {![string is double -strict $rise] || abs($rise) > 1e6} {
    lappend closed [get_full_name $pin]
  }
}
if {[llength $closed] > 0} {
  error "worst paths: no rising clock edge at [llength $closed] clock gates, first [lindex $closed 0]"
}

# ----------------------------------------------------------------------------
# Path details
# ----------------------------------------------------------------------------
proc pin_inst {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  sta::sta_to_db_inst [$pin instance]
}

proc is_macro {inst} {
  expr {$inst ne "" && [[$inst getMaster] isBlock]}
}

proc is_register {inst} {
  expr {$inst ne "" && [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]}
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# The tree of a clock path, from the clock mux that it passes
proc tree_of {pins} {
  foreach pin $pins {
    if {[regexp {^u_clk_(dsp|afe|oam|reg)_mux\.u_mux/} [get_full_name $pin] -> name]} {
      return clk_$name
    }
  }
  return ""
}

# Reconvergence credit: the spread between late and early arrival at the
# last pin that the launching and capturing clock paths share
proc crpr {launch capture} {
  set common ""
  foreach a [lreverse $launch] b [lreverse $capture] {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
    set common $a
  }
  if {$common eq "" || [$common is_top_level_port]} {
    return 0.0
  }
  expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}
}

proc class_of {start_pin end_pin start_inst end_inst launch_tree capture_tree} {
  if {$start_inst eq "" || $end_inst eq ""} {
    if {[string match scan_* [get_full_name $start_pin]] || [string match scan_* [get_full_name $end_pin]]} {
      return "scan port"
    }
    return "port"
  }
  set end_name [get_property $end_pin lib_pin_name]
  if {$end_name eq "SI" && [is_register $start_inst]} {
    return "chain hop"
  }
  if {[is_macro $start_inst]} {
    return "macro read"
  }
  if {[is_macro $end_inst]} {
    return [expr {[string match r* $end_name] ? "macro read" : "macro write"}]
  }
  if {[lsort [list $launch_tree $capture_tree]] eq {clk_afe clk_dsp}} {
    return "gearbox crossing"
  }
  if {[regexp {_sync\.} "[$start_inst getName] [$end_inst getName]"]} {
    return "synchronizer"
  }
  if {$launch_tree ne $capture_tree} {
    return "register crossing"
  }
  unit_of [$start_inst getName] [$end_inst getName]
}

proc describe {path_end} {
  global check
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set start_name [get_full_name $start_pin]
  set end_name   [get_full_name $end_pin]
  set start_inst [pin_inst $start_pin]
  set end_inst   [pin_inst $end_pin]
  set slack [ps [$path_end slack]]
  set arrival [ps [$path_end data_arrival_time]]

  # clock paths, endpoint first, back to the clock port
  set data_and_launch [[$path_end path] pins]
  set at [lsearch -exact [lmap pin $data_and_launch {get_full_name $pin}] $start_name]
  set launch  [lrange $data_and_launch [expr {$at + 1}] end]
  set capture [expr {[$path_end target_clk_path] eq "NULL" ? {} : [[$path_end target_clk_path] pins]}]
  set capture_latency [ps [$path_end target_clk_delay]]
  set launch_tree  [tree_of $launch]
  set capture_tree [tree_of $capture]

  set class [class_of $start_pin $end_pin $start_inst $end_inst $launch_tree $capture_tree]

  # data path: cells, hold buffers, adder cells, longest wire
  set cells {}
  set hold_buffers 0
  set hold_delay 0.0
  set families [dict create]
  set wire_worst 0.0
  set wire_net ""
  set previous ""
  foreach point [get_property $path_end points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    set inst [pin_inst $pin]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_time previous_inst
      set step [expr {$time - $previous_time}]
      if {$inst ne "" && $inst eq $previous_inst} {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $step}]
        }
        regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> family
        dict incr families $family
      } elseif {$step > $wire_worst} {
        set wire_worst $step
        set wire_net $previous_pin
      }
    }
    if {$inst ne "" && $inst ne $start_inst && $inst ne $end_inst && $inst ni $cells} {
      lappend cells $inst
    }
    set previous [list $pin $time $inst]
  }
  set depth [llength $cells]
  set first_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
  set check_margin [ps [$path_end margin]]

  # clock arrivals at the two registers, with the reconvergence credit
  set clocked [expr {[llength $launch] > 0 && [llength $capture] > 0 && ![$start_pin is_top_level_port]}]
  set launch_latency ""
  set skew ""
  set data_delay ""
  set leaves ""
  if {$clocked && $::clocking eq "ideal"} {
    set launch_latency 0.0
    set skew $capture_latency
    set data_delay $arrival
  } elseif {$clocked} {
    set launch_latency [get_property [lindex $launch 0] arrival_[expr {$check eq "setup" ? "max" : "min"}]_rise]
    set credit [crpr $launch $capture]
    # positive: the capturing clock arrives later
    set skew [expr {$capture_latency - $launch_latency + ($check eq "setup" ? $credit : -$credit)}]
    set data_delay [expr {$arrival - $launch_latency}]
    set leaves [list [lindex [split [get_full_name [lindex $launch 1]] /] 0] [lindex [split [get_full_name [lindex $capture 1]] /] 0]]
  }

  # what limits it
  set reasons {}
  if {$check eq "setup"} {
    if {[is_macro $start_inst] && $clocked && $first_arrival - $launch_latency > 0.3 * $data_delay} {
      lappend reasons [format "macro clock-to-output %.0f ps" [expr {$first_arrival - $launch_latency}]]
    } elseif {$clocked && $first_arrival - $launch_latency >= 100.0} {
      lappend reasons [format "slow launch, %.0f ps clock-to-output" [expr {$first_arrival - $launch_latency}]]
    }
    foreach family {MAJ OA211 AO21 OA21 AOI21 OAI21} {
      if {[dict exists $families $family] && [dict get $families $family] >= 4} {
        lappend reasons "carry chain, [dict get $families $family] $family"
        break
      }
    }
    set xor 0
    foreach family {XOR2 XNOR2} {
      if {[dict exists $families $family]} {
        incr xor [dict get $families $family]
      }
    }
    if {$xor >= 6} {
      lappend reasons "adder tree, $xor XOR and XNOR"
    }
    if {$wire_worst >= 20.0 && ![$wire_net is_top_level_port]} {
      set iterm [[pin_inst $wire_net] findITerm [get_property $wire_net lib_pin_name]]
      set box [[$iterm getNet] getTermBBox]
      set span [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      lappend reasons [format "long wire, %.0f um (%.0f ps)" $span $wire_worst]
    }
    if {$hold_buffers > 0} {
      lappend reasons [format "%d hold buffer%s, %.0f ps" $hold_buffers [expr {$hold_buffers > 1 ? "s" : ""}] $hold_delay]
    }
    if {[llength $reasons] == 0} {
      lappend reasons "logic depth, $depth cells"
    }
    if {$skew ne "" && $skew <= -15.0} {
      lappend reasons [format "capture %.1f ps early" [expr {-$skew}]]
    }
  } else {
    if {[is_macro $end_inst]} {
      lappend reasons [format "macro hold time %.0f ps" $check_margin]
    }
    if {$class in {port "scan port"}} {
      if {$clocked} {
        lappend reasons [format "output delay from the mean clock arrival, %.1f ps after launch" $skew]
      } else {
        lappend reasons [format "input delay from the mean clock arrival, capture at %.1f ps" $capture_latency]
      }
    } elseif {$skew >= 15.0} {
      lappend reasons [format "skew %.1f ps, %s to %s" $skew {*}$leaves]
    }
    if {$hold_buffers > 0} {
      lappend reasons [format "%d hold buffer%s, %.0f ps" $hold_buffers [expr {$hold_buffers > 1 ? "s" : ""}] $hold_delay]
    } else {
      lappend reasons [format "short data path, %.0f ps" [expr {$clocked ? $data_delay : $arrival}]]
    }
  }

  list $slack $start_name $end_name $depth $class \
    [join $reasons "; "] $launch_latency $capture_latency $skew $data_delay $hold_buffers
}

# ----------------------------------------------------------------------------
# Endpoints under a slack, by unit and class
# ----------------------------------------------------------------------------
# With ANALYSIS_UNDER set, every endpoint that the clock ANALYSIS_CLOCK
# captures with less slack than that is counted, and the worst list is not
# written. The class needs no arrival query, so the path ends of the one
# search stay valid throughout. The SDC sets a global named clock, so the
# settings have longer names.
proc top_unit {name} {
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top level"}
}

proc tally {table key slack} {
  upvar $table counts
  if {[dict exists $counts $key]} {
    lassign [dict get $counts $key] number worst
    dict set counts $key [list [incr number] [expr {min($worst, $slack)}]]
  } else {
    dict set counts $key [list 1 $slack]
  }
}

proc write_tally {channel title counts} {
  puts $channel ""
  puts $channel [format "%-36s %9s %9s" $title endpoints "worst ps"]
  set rows [lsort -integer -decreasing -index 1 [lmap {key value} $counts {list $key [lindex $value 0] [lindex $value 1]}]]
  foreach row $rows {
    puts $channel [format "%-36s %9d %9.2f" {*}$row]
  }
}

proc write_histogram {} {
  global delay check mode corner odb spef out_dir threshold threshold_clock
  set under $threshold
  set clock $threshold_clock
  if {[get_clocks -quiet $clock] eq ""} {
    error "worst paths: no clock $clock in $mode mode"
  }
  # one path end for each path group that the clock captures in
  set worst_ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst_ends] == 0} {
    error "worst paths: no $check path captured by $clock"
  }
  set worst [tcl::mathfunc::min {*}[lmap path_end $worst_ends {ps [$path_end slack]}]]

  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $under -sort_by_slack]
  set bin_width 10
  set by_unit  [dict create]
  set by_class [dict create]
  set by_both  [dict create]
  set by_bin   [dict create]
  set total 0
  foreach path_end $path_ends {
    set target [$path_end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} continue
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set start_name [get_full_name $start_pin]
    set data_and_launch [[$path_end path] pins]
    set at [lsearch -exact [lmap pin $data_and_launch {get_full_name $pin}] $start_name]
    set launch  [lrange $data_and_launch [expr {$at + 1}] end]
    set capture [expr {[$path_end target_clk_path] eq "NULL" ? {} : [[$path_end target_clk_path] pins]}]
    set class [class_of $start_pin $end_pin [pin_inst $start_pin] [pin_inst $end_pin] [tree_of $launch] [tree_of $capture]]
    set unit  [top_unit [get_full_name $end_pin]]
    set slack [ps [$path_end slack]]
    if {$slack >= $under} continue
    tally by_unit  $unit $slack
    tally by_class $class $slack
    tally by_both  "$unit, $class" $slack
    tally by_bin   [expr {int(floor($slack / $bin_width))}] $slack
    incr total
  }
  if {$total == 0 && $worst < $under} {
    error "worst paths: $clock has $worst ps of slack, but no endpoint under $under ps was found"
  }

  set report_file $out_dir/slack_histogram_${mode}_$corner.txt
  set report [open $report_file w]
  puts $report "Endpoints of $clock under $under ps $check slack, $mode mode, $corner corner"
  puts $report "database $odb"
  puts $report "parasitics $spef"
  puts $report [format "worst %s slack of %s %.2f ps" $check $clock $worst]
  puts $report "endpoints under $under ps: $total"
  puts $report ""
  puts $report [format "%-36s %9s" "slack ps" endpoints]
  for {set bin [expr {int(floor($worst / $bin_width))}]} {$bin * $bin_width < $under} {incr bin} {
    set low [expr {$bin * $bin_width}]
    set number [expr {[dict exists $by_bin $bin] ? [lindex [dict get $by_bin $bin] 0] : 0}]
    puts $report [format "%-36s %9d" [format "%.1f to %.1f" $low [expr {min($low + $bin_width, $under)}]] $number]
  }
  write_tally $report "top-level unit" $by_unit
  write_tally $report "class" $by_class
  write_tally $report "unit, class" $by_both
  close $report
  puts [exec cat $report_file]
}

if {$threshold ne ""} {
  write_histogram
  exit
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------
# The worst endpoints of every path group, one path each, sorted together
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends]
if {[llength $path_ends] < $count} {
  error "worst paths: only [llength $path_ends] $check paths found in $mode mode"
}
# A pin's arrival query starts a new search, which frees the path ends
# found so far. Each endpoint's path is therefore found again just before
# it is described.
set endpoints [lmap path_end [lrange $path_ends 0 [expr {$count - 1}]] {get_property $path_end endpoint}]
set rows [lmap endpoint $endpoints {
  describe [lindex [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
}]

proc latency {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set report_file $out_dir/worst_paths_${mode}_$corner.txt
set report [open $report_file w]
puts $report "Worst $check endpoints, $mode mode, $corner corner"
puts $report "database $odb"
puts $report "parasitics $spef"
puts $report [format "worst %s slack %.2f ps" $check [lindex $rows 0 0]]
puts $report ""
puts $report [format "%3s %8s %5s %8s %8s %7s %8s %4s  %-18s %s" # slack depth launch capture skew data hold class limit]
set number 0
foreach row $rows {
  lassign $row slack start end depth class limit launch_latency capture_latency skew data_delay hold_buffers
  puts $report [format "%3d %8.2f %5d %8s %8s %7s %8s %4d  %-18s %s" [incr number] $slack $depth \
    [latency $launch_latency] [latency $capture_latency] [latency $skew] [latency $data_delay] $hold_buffers $class $limit]
  puts $report "    from $start"
  puts $report "    to   $end"
}
puts $report ""
puts $report "ps throughout; launch and capture are the clock arrivals at the two ends, skew is capture"
puts $report "less launch after reconvergence credit, data runs from the launching clock pin"
close $report
puts [exec cat $report_file]
