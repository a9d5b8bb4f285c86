# ----------------------------------------------------------------------------
# shift_domains.tcl : shift-mode paths between two clock trees, by class
# ----------------------------------------------------------------------------
# In shift mode every clock mux passes scan_clk, so a path between two
# domains' registers becomes a same-clock path across two trees. This
# script reads a routed database with its parasitics at one corner and the
# shift SDC as sign-off reads it (scan_en held at 1), takes the worst hold
# path of every endpoint, and counts the endpoints by launching tree,
# capturing tree and kind (chain hop into SI, functional data into D or a
# synchronizer, scan port, other port), with the worst hold slack of each
# class. Environment: SHIFT_ODB, SHIFT_SPEF, SHIFT_CORNER (slow or fast),
# SHIFT_OUT (report file), SHIFT_RELEASE (1 to release scan_en as the
# flow's repair does).
source flow/settings.tcl

foreach name {SHIFT_ODB SHIFT_SPEF SHIFT_CORNER SHIFT_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(SHIFT_CORNER)
read_checkpoint $::env(SHIFT_ODB) $corner
read_spef $::env(SHIFT_SPEF)
set ::clock_tree_built 1
read_constraints constraints/dmtrx_shift.sdc
if {[info exists ::env(SHIFT_RELEASE)] && $::env(SHIFT_RELEASE) eq "1"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The tree of a clock pin: the mux that its clock net descends from
set tree_of_net [dict create]
proc tree_of {iterm} {
  set net [$iterm getNet]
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

# The timer names pins without the escapes of the database, so the
# instance is taken from the timer's pin object.
proc pin_inst {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  sta::sta_to_db_inst [$pin instance]
}

proc pin_tree {pin} {
  set inst [pin_inst $pin]
  if {$inst eq ""} {
    return port
  }
  foreach clock_pin {CLK clk rclk wclk} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm ne "NULL"} {
      return [tree_of $iterm]
    }
  }
  return "?"
}

# Kind of an endpoint: SI of a scan flop (chain hop, or scan_in port when
# launched from a port), D of a register, a macro pin, or an output port
proc end_kind {start end} {
  set end_name [get_full_name $end]
  set inst [pin_inst $end]
  if {$inst eq ""} {
    return [expr {[string match scan_out* $end_name] ? "scan port out" : "data port out"}]
  }
  set pin [get_property $end lib_pin_name]
  set from_port [expr {[pin_inst $start] eq ""}]
  if {$pin eq "SI"} {
    return [expr {$from_port ? "scan port in" : "chain hop"}]
  }
  if {$from_port} {
    return "data port in"
  }
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    return "macro pin"
  }
  if {[regexp {meta_q} [$inst getName]]} {
    return "synchronizer"
  }
  return "register data"
}

set classes [dict create]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  set from [pin_tree $start_pin]
  set to   [pin_tree $end_pin]
  set kind [end_kind $start_pin $end_pin]
  set key [list $from $to $kind]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 1e9 "" ""]
  }
  lassign [dict get $classes $key] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set classes $key [list $count $worst $worst_start $worst_end]
}

set report [open $::env(SHIFT_OUT) w]
puts $report "Shift-mode hold endpoints by launching tree, capturing tree and kind"
puts $report "database $::env(SHIFT_ODB), parasitics $::env(SHIFT_SPEF), corner $corner"
puts $report "scan_en [expr {[info exists ::env(SHIFT_RELEASE)] && $::env(SHIFT_RELEASE) eq "1" ? "released" : "held at 1"}]"
puts $report ""
puts $report [format "%-8s %-8s %-14s %8s %10s  %s" launch capture kind endpoints worst_ps "worst path"]
foreach key [lsort [dict keys $classes]] {
  lassign $key from to kind
  lassign [dict get $classes $key] count worst worst_start worst_end
  set cross [expr {$from ne $to ? "*" : " "}]
  puts $report [format "%-8s %-8s %-14s %8d %10.1f %s %s -> %s" $from $to $kind $count $worst $cross $worst_start $worst_end]
}
puts $report ""
puts $report "* launching and capturing trees differ"
close $report
puts [exec cat $::env(SHIFT_OUT)]
