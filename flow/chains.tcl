# ----------------------------------------------------------------------------
# chains.tcl : scan chains restitched along the clock tree
# ----------------------------------------------------------------------------
# Sourced by the tree stage once the tree is built and balanced, ahead of
# timing repair. The chains of the stitch stage follow placement only, so
# consecutive flops often hang on leaf buffers far apart in the tree, and
# each such hop needs hold buffers in shift. Here every domain's flops are
# taken leaf by leaf in a depth-first walk of its tree, siblings in
# nearest-neighbour order, and the walk is cut into the domain's chains.
# The ports, port buffers, chain count and chain clocks stay as stitched.

set chain_plan {
  clk_dsp 13
  clk_afe 1
  clk_oam 1
  clk_reg 1
}
set max_length 1000

proc clock_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest-neighbour order of {item x y} entries from a position
proc walk_order {entries position} {
  set order {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $entries {
      set d [distance [lrange $entry 1 2] $position]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    set position [lrange $entry 1 2]
  }
  return $order
}

# Scan flops of one tree, leaf by leaf. ::walk_position follows the last
# flop taken, so the next sibling starts near it.
proc tree_flops {net} {
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst {*}[centre $inst]]
    } elseif {[clock_cell $inst] && [output_net $inst] ne "NULL"} {
      lappend cells [list $inst {*}[centre $inst]]
    }
  }
  set found [walk_order $flops $::walk_position]
  if {[llength $found] > 0} {
    set ::walk_position [centre [lindex $found end]]
  }
  foreach cell [walk_order $cells $::walk_position] {
    lappend found {*}[tree_flops [output_net $cell]]
  }
  return $found
}

proc first_stage {inst} {
  regexp {\.meta_q(\[|\$|$)} [$inst getName]
}

# behind a clock gate, at any depth of the tree below it
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![string match BUF* $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no root found above [$inst getName]"
}

proc leaf_of {inst} {
  [[[$inst findITerm CLK] getNet] getFirstOutput] getInst
}

# hop length and hops between leaves of the chains as they stand
proc chain_figures {chains} {
  set length 0.0
  set cross 0
  foreach entry $chains {
    set previous ""
    foreach inst [lindex $entry 1] {
      if {$previous ne ""} {
        set length [expr {$length + double([distance [centre $previous] [centre $inst]]) / $::dbu}]
        if {[leaf_of $previous] ne [leaf_of $inst]} {
          incr cross
        }
      }
      set previous $inst
    }
  }
  list $length $cross
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# The repair after stitching may have buffered a hop, so the next flop is
# searched through buffers. Those buffers are kept for removal once the
# hops are made anew.
set hop_buffers {}
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* [[$inst getMaster] getName]] && ![clock_net $net]} {
          lappend ::hop_buffers $inst
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc clock_net {net} {
  expr {[$net getSigType] eq "CLOCK"}
}

set chain_count [expr {[tcl::mathop::+ {*}[dict values $chain_plan]]}]
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_buffer  [$block findInst scan_in_buffer_$chain]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "no port buffers for chain $chain"
  }
  set net [[$in_buffer findITerm Y] getNet]
  set order {}
  while {[set next [next_flop $net]] ne ""} {
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  set last_net [[[lindex $order end] findITerm QN] getNet]
  set tail_net [[$out_buffer findITerm A] getNet]
  if {$tail_net ne $last_net && [lsearch -exact $hop_buffers [[$tail_net getFirstOutput] getInst]] < 0} {
    error "chain $chain does not end at scan_out_buffer_$chain"
  }
  lappend stitched [list $chain $order]
}
lassign [chain_figures $stitched] stitched_length stitched_cross

# ----------------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------------
set chains {}
set first_chain 0
foreach {clock count} $chain_plan {
  set name [string map {clk_ ""} $clock]
  set mux [$block findInst u_clk_${name}_mux.u_mux]
  set ::walk_position [centre $mux]
  set members [tree_flops [[$mux findITerm Y] getNet]]

  set stitched_members {}
  foreach entry [lrange $stitched $first_chain [expr {$first_chain + $count - 1}]] {
    lappend stitched_members {*}[lindex $entry 1]
  }
  if {[lsort $members] ne [lsort $stitched_members]} {
    error "$clock: [llength $members] flops found in the tree, [llength $stitched_members] in its chains"
  }

  # No chain may end on a synchronizer's first stage, and both ends sit
  # on ungated flops so that the shift port paths stay timed. Each chain
  # takes as its ends the suitable flops nearest to its cut points in the
  # walk, and the rest of the walk is cut again between them.
  set total [llength $members]
  set reserved [dict create]
  set ends {}
  for {set part 0} {$part < $count} {incr part} {
    set cuts [list [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set pair {}
    foreach cut $cuts role {head tail} {
      set found ""
      for {set step 0} {$step < $total && $found eq ""} {incr step} {
        foreach index [list [expr {$cut + $step}] [expr {$cut - $step}]] {
          if {$index < 0 || $index >= $total} continue
          set inst [lindex $members $index]
          if {[dict exists $reserved $inst] || [gated $inst]} continue
          if {$role eq "tail" && [first_stage $inst]} continue
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        error "a chain of $clock has no ungated flop for its $role"
      }
      dict set reserved $found 1
      lappend pair $found
    }
    lappend ends $pair
  }
  set inner [lmap inst $members {expr {[dict exists $reserved $inst] ? [continue] : $inst}}]
  set inner_total [llength $inner]
  for {set part 0} {$part < $count} {incr part} {
    lassign [lindex $ends $part] head tail
    set order [concat [list $head] \
      [lrange $inner [expr {$part * $inner_total / $count}] [expr {($part + 1) * $inner_total / $count - 1}]] \
      [list $tail]]
    if {[llength $order] >= $max_length} {
      error "a chain of $clock holds [llength $order] flops"
    }
    lappend chains [list $clock $order]
  }
  incr first_chain $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set shift_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }
  set out [[$block findInst scan_out_buffer_$chain] findITerm A]
  $out disconnect
  $out connect $shift_net
  incr chain
}

# buffers of the old hops that now drive nothing
set removed_buffers 0
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  # in name order: OpenDB reuses the slots of destroyed cells, so an order
  # that followed the handles' memory addresses would change the order of
  # the cells created after them from run to run
  set by_name [dict create]
  foreach buffer $hop_buffers {
    dict set by_name [$buffer getName] $buffer
  }
  foreach name [lsort [dict keys $by_name]] {
    set buffer [dict get $by_name $name]
    set out [[$buffer findITerm Y] getNet]
    set loads [llength [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
      incr removed_buffers
    } else {
      lappend kept $buffer
    }
  }
  set hop_buffers $kept
}
lassign [chain_figures $chains] tree_length tree_cross
set chain_summary [format "scan chains along the tree: hop wire %.0f um and %d hops between leaves, stitched by placement %.0f um and %d, %d hop buffers removed" \
  $tree_length $tree_cross $stitched_length $stitched_cross $removed_buffers]
puts $chain_summary

# ----------------------------------------------------------------------------
# Chain file for the shift simulation
# ----------------------------------------------------------------------------
# One line a flop, from scan_in to scan_out. A bit shifted into scan_in
# leaves position N inverted N + 1 times.
file mkdir $build_dir/reports
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain clock position instance inversions"
set report [open $build_dir/reports/scan_chains_tree.txt w]
puts $report $chain_summary
puts $report ""
puts $report [format "%-6s %-8s %7s %12s %8s" chain clock flops wire_um leaves]
set chain 0
foreach entry $chains {
  lassign $entry clock order
  lassign [chain_figures [list $entry]] length cross
  set position 0
  foreach inst $order {
    puts $listing "$chain $clock $position [$inst getName] [expr {$position + 1}]"
    incr position
  }
  puts $report [format "%-6d %-8s %7d %12.1f %8d" $chain $clock [llength $order] $length [expr {$cross + 1}]]
  incr chain
}
close $listing
close $report
