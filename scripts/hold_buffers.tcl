# ----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers of a routed database by class
# ----------------------------------------------------------------------------
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set odb     [setting ANALYSIS_ODB build/flow/11_final.odb]
set logs    [setting ANALYSIS_LOGS build/flow/logs]
set out_dir [setting ANALYSIS_OUT build/analysis]

# The stages that run repair_timing -hold, and so can insert hold buffers
set repair_stages {7_cts 8_groute 8_shift_hold 10_eco_shift 10_eco}

foreach file [concat [list $odb] [lmap stage $repair_stages {string cat $logs/$stage.log}]] {
  if {![file readable $file]} {
    error "hold buffers: $file is missing"
  }
}
file mkdir $out_dir

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_name {inst} {
  [$inst getMaster] getName
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc is_buffer {inst} {
  string match BUF* [master_name $inst]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [master_name $inst]
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# ----------------------------------------------------------------------------
# Hold buffers and the repairs that made them
# ----------------------------------------------------------------------------
# repair_timing names every buffer of its hold repair holdN. The count must
# equal the sum of the repairs' own reports (RSZ-0032), or the names
# mean something else in this database.
set hold_buffers {}
set standard_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set standard_area [expr {$standard_area + [area_um2 $inst]}]
  }
  if {[is_hold_buffer $inst]} {
    if {![is_buffer $inst]} {
      error "hold buffers: [$inst getName] is a [master_name $inst], not a buffer"
    }
    lappend hold_buffers $inst
  }
}

set inserted [dict create]
foreach stage $repair_stages {
  set channel [open $logs/$stage.log]
  set text [read $channel]
  close $channel
  dict set inserted $stage 0
  foreach {line count} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
    dict incr inserted $stage $count
  }
}
set logged [tcl::mathop::+ {*}[dict values $inserted]]
if {$logged != [llength $hold_buffers]} {
  error "hold buffers: the database holds [llength $hold_buffers] hold<N> buffers, the logs under $logs report $logged inserted"
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
# The driver of a net, past every buffer: {port NAME} or {pin ITERM}
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The loads of a net, past every buffer
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

# Registers, macros and ports behind a logic gate, through the cone of
# logic in front of it. A cone wider than the limit is cut short.
set cone_limit 2000
set cones_cut  0
proc cone {iterm direction} {
  set found {}
  set waiting [list $iterm]
  set seen [dict create]
  while {[llength $waiting] > 0 && [dict size $seen] < $::cone_limit} {
    set waiting [lassign $waiting iterm]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
      if {$direction eq "back" && [$pin isInputSignal]} {
        set next [list [source_of [$pin getNet]]]
      } elseif {$direction eq "forward" && [$pin isOutputSignal]} {
        set next [sinks_of [$pin getNet]]
      } else {
        continue
      }
      foreach item $next {
        lassign $item kind object
        if {$kind eq "pin" && ![is_register [$object getInst]] && ![[[$object getInst] getMaster] isBlock]} {
          lappend waiting $object
        } elseif {$kind ne "none"} {
          lappend found $item
        }
      }
    }
  }
  if {[llength $waiting] > 0} {
    incr ::cones_cut
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree of a register: the clock mux that its clock net descends from
set tree_of_net [dict create]
proc tree_of {inst} {
  set clock_pin ""
  foreach name {CLK clk rclk wclk} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin ne "NULL"} break
  }
  if {$clock_pin in {"" NULL} || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  set start [$net getName]
  if {[dict exists $::tree_of_net $start]} {
    return [dict get $::tree_of_net $start]
  }
  set tree ""
  for {set level 0} {$level < 40} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    if {[regexp {^u_clk_(dsp|afe|oam|reg)_mux\.u_mux$} [$up getName] -> name]} {
      set tree clk_$name
      break
    }
    set input [$up findITerm A]
    if {$input eq "NULL"} {
      set input [$up findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  dict set ::tree_of_net $start $tree
  return $tree
}

# The leaf buffer of a register: the cell that drives its clock pin
proc leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each hold buffer is classed by what its chain of buffers joins: the
# driver in front of it and the loads behind it, each past any further
# buffers and, where that is a logic gate, through the gate's cone to the
# registers, macros and ports.
proc ends {items direction} {
  set found {}
  foreach item $items {
    lassign $item kind object
    if {$kind eq "pin" && ![is_register [$object getInst]] && ![[[$object getInst] getMaster] isBlock]} {
      lappend found {*}[cone $object $direction]
    } elseif {$kind ne "none"} {
      lappend found $item
    }
  }
  return $found
}

proc is_synchronizer {inst} {
  regexp {^u_rst_[a-z_]+_sync\.|_sync\.(meta|sync)_q} [$inst getName]
}

proc class_of {buffer} {
  set starts [ends [list [source_of [[$buffer findITerm A] getNet]]] back]
  set stops  [ends [sinks_of [[$buffer findITerm Y] getNet]] forward]

  set scan_in 1
  foreach item $stops {
    lassign $item kind object
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "SI"} {
      set scan_in 0
    }
  }
  set from_registers 1
  foreach item $starts {
    lassign $item kind object
    if {$kind ne "pin" || ![is_register [$object getInst]]} {
      set from_registers 0
    }
  }
  if {$scan_in && $from_registers && [llength $stops] > 0} {
    return "scan chain hop"
  }

  foreach item [concat $starts $stops] {
    if {[lindex $item 0] eq "port"} {
      return "port"
    }
  }

  foreach item $starts {
    if {[[[[lindex $item 1] getInst] getMaster] isBlock]} {
      return "macro read"
    }
  }
  foreach item $stops {
    set pin [lindex $item 1]
    if {[[[$pin getInst] getMaster] isBlock]} {
      return [expr {[string match r* [[$pin getMTerm] getName]] ? "macro read" : "macro write"}]
    }
  }

  set launch  [lsort -unique [lmap item $starts {tree_of [[lindex $item 1] getInst]}]]
  set capture [lsort -unique [lmap item $stops {tree_of [[lindex $item 1] getInst]}]]
  if {("clk_afe" in $launch && "clk_dsp" in $capture) || ("clk_dsp" in $launch && "clk_afe" in $capture)} {
    return "gearbox crossing"
  }

  foreach item [concat $starts $stops] {
    set pin [lindex $item 1]
    if {[is_synchronizer [$pin getInst]] || [[$pin getMTerm] getName] in {RESETN SETN}} {
      return "reset and synchronizer"
    }
  }

  set trees [lsearch -all -inline -not -exact [lsort -unique [concat $launch $capture]] ""]
  if {[llength $trees] > 1} {
    return "register crossing"
  }
  return "other"
}

set classes {"scan chain hop" "gearbox crossing" "macro read" "macro write" "reset and synchronizer" "port" "register crossing" "other"}
set count [dict create]
set area  [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area  $class 0.0
}
set class_of_buffer [dict create]
foreach buffer $hold_buffers {
  set class [class_of $buffer]
  dict set class_of_buffer [$buffer getName] $class
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [area_um2 $buffer]}]
}

# ----------------------------------------------------------------------------
# Chain hops by leaf buffer
# ----------------------------------------------------------------------------
# A hop joins the output of one scan flop to the SI pin of the next, past
# any buffers. The two flops hang on the same leaf buffer or on two. A
# hold buffer of a hop that delays a functional load as well is counted
# in that load's class above.
set hops [dict create]
foreach key {same different} {
  dict set hops $key [list 0 0 0 0]
}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SI]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
  set net [$scan_pin getNet]
  set buffers 0
  set alone 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    if {[is_hold_buffer [$driver getInst]]} {
      incr buffers
      if {[dict get $class_of_buffer [[$driver getInst] getName]] eq "scan chain hop"} {
        incr alone
      }
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
  set key [expr {[leaf_of $inst] eq [leaf_of [$driver getInst]] ? "same" : "different"}]
  lassign [dict get $hops $key] total buffered hold_count hop_only
  incr total
  if {$buffers > 0} {
    incr buffered
  }
  incr hold_count $buffers
  incr hop_only $alone
  dict set hops $key [list $total $buffered $hold_count $hop_only]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set hold_area [tcl::mathop::+ {*}[dict values $area]]
set report_file $out_dir/hold_buffers.txt
set report [open $report_file w]
puts $report "Hold buffers by class"
puts $report "database $odb, logs $logs"
puts $report ""
puts $report [format "%-24s %8s %10s %8s %8s" class buffers area_um2 hold_pct cell_pct]
foreach class $classes {
  set class_area [dict get $area $class]
  puts $report [format "%-24s %8d %10.1f %8.1f %8.2f" $class [dict get $count $class] $class_area \
    [expr {100.0 * $class_area / max($hold_area, 1e-9)}] [expr {100.0 * $class_area / $standard_area}]]
}
puts $report [format "%-24s %8d %10.1f %8.1f %8.2f" total [llength $hold_buffers] $hold_area 100.0 \
  [expr {100.0 * $hold_area / $standard_area}]]
puts $report ""
puts $report [format "standard cell area %.1f um2" $standard_area]
puts $report "inserted by stage, from the logs: [join [lmap {stage number} $inserted {string cat "$stage $number"}] {, }]"
puts $report "logic cones cut short at $cone_limit cells: $cones_cut"
puts $report ""
puts $report "Scan chain hops by leaf buffer"
puts $report ""
puts $report [format "%-20s %8s %14s %10s %10s" "flops hang on" hops "with hold buf" "hold bufs" "hop only"]
set sums {0 0 0 0}
foreach {key label} {same "the same leaf" different "different leaves"} {
  set row [dict get $hops $key]
  puts $report [format "%-20s %8d %14d %10d %10d" $label {*}$row]
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
}
puts $report [format "%-20s %8d %14d %10d %10d" total {*}$sums]
close $report
puts [exec cat $report_file]
