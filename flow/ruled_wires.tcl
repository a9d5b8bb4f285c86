# ----------------------------------------------------------------------------
# ruled_wires.tcl : wires of nets under a non-default rule
# ----------------------------------------------------------------------------

# A net's wire as stored, an opcode and a value a step, so that two readings
# are equal only where every segment, via and point is the same
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data "[$wire getOpcode $index] [$wire getData $index]"
  }
  return $data
}

# The path of a wire, without its widths: rule steps dropped and the
# default-width flag (0x40) cleared on points
proc wire_path {data} {
  set path {}
  foreach step $data {
    lassign $step opcode value
    set code [expr {$opcode & 0x1f}]
    if {$code == 3} continue
    if {$code in {4 5 6}} {
      set opcode [expr {$opcode & ~0x40}]
    }
    lappend path "$opcode $value"
  }
  return $path
}

# Segments of a net's wire: all, those at the default width on a layer
# where the rule is wider (narrow), and those at the default width on a
# layer where the rule's width is the default (tapered, the pin access). A
# path is drawn at the rule's width from its rule step on, and a segment
# ends at each point that follows a point or a via of its path.
proc wire_widths {net rule} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $rule eq "NULL"} {
    return {0 0 0}
  }
  set segments 0
  set narrow   0
  set tapered  0
  set layer    NULL
  set ruled    0
  set last     {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        incr segments
        if {!$ruled} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
            incr narrow
          } else {
            incr tapered
          }
        }
      }
      set last $point
    }
  }
  return [list $segments $narrow $tapered]
}

# Rule, wire and widths of every net under a non-default rule, by net name
proc ruled_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set wires [$net getName] [list [$rule getName] [wire_data $net] [wire_widths $net $rule]]
    }
  }
  return $wires
}

# Compare the ruled nets with a record, write a table of both into report
# and return one line for each net that lost its rule or its wire, changed
# its path or has points narrower than its rule. With an empty record, as
# after the main route, every ruled net of the block is judged on its rule
# and widths alone.
proc compare_ruled_wires {block recorded report} {
  set judge_path [expr {[dict size $recorded] > 0}]
  if {!$judge_path} {
    set recorded [ruled_wires $block]
  }
  set failures {}
  set table [open $report w]
  puts $table "Wires of the nets under a non-default rule, as recorded and after the route"
  puts $table "(segments: all, narrow: at the default width where the rule is wider,"
  puts $table "taper: at the default width where the rule's width is the default)"
  puts $table ""
  puts $table [format "%-24s %-12s %-8s %-20s %-20s" "" "" "" "recorded" "after"]
  puts $table [format "%-24s %-12s %-8s %6s %6s %6s %6s %6s %6s" net rule path wires narrow taper wires narrow taper]
  dict for {name entry} $recorded {
    lassign $entry rule_name data widths
    set net [$block findNet $name]
    set reasons {}
    if {$net eq "NULL"} {
      set rule NULL
      set now {}
      set now_widths {0 0 0}
      lappend reasons "net gone"
    } else {
      set rule [$net getNonDefaultRule]
      set now [wire_data $net]
      set now_widths [wire_widths $net $rule]
      if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
        lappend reasons "rule $rule_name lost"
      }
    }
    if {![llength $now]} {
      set path "no wire"
      lappend reasons "no wire"
    } elseif {!$judge_path} {
      set path laid
    } elseif {![llength $data] || [wire_path $now] ne [wire_path $data]} {
      set path changed
      lappend reasons "path changed"
    } else {
      set path kept
    }
    if {[lindex $now_widths 1] > 0} {
      lappend reasons "[lindex $now_widths 1] segments narrower than the rule"
    }
    if {[llength $reasons]} {
      lappend failures "$name ([join $reasons {, }])"
    }
    puts $table [format "%-24s %-12s %-8s %6d %6d %6d %6d %6d %6d" $name $rule_name $path {*}$widths {*}$now_widths]
  }
  puts $table ""
  if {[llength $failures]} {
    foreach line $failures {
      puts $table "FAIL  $line"
    }
  } else {
    puts $table "every ruled net kept its rule, its wire and its rule's widths"
  }
  close $table
  return $failures
}

# Stop the stage on any ruled net that lost its rule, its wire, its path or
# its widths, with the table in the log
proc check_ruled_wires {block recorded report label} {
  set failures [compare_ruled_wires $block $recorded $report]
  set handle [open $report]
  puts [read $handle]
  close $handle
  if {[llength $failures]} {
    error "$label: ruled nets broken: [join $failures {; }]"
  }
}
