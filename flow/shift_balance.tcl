# ----------------------------------------------------------------------------
# shift_balance.tcl : clock trees balanced against each other at scan_clk
# ----------------------------------------------------------------------------
# In shift mode every tree carries scan_clk, so the register port, the OAM
# pointers into their synchronizers, the gearbox and the reg_* and oam_*
# outputs become same-clock paths between trees, and the short clk_reg and
# clk_oam trees launch about 90 ps early at FF. Delay buffers on the
# scan_clk input of each mux bring the mean arrival of its registers,
# averaged over SS and FF, to within 10 ps of the mean of the clk_dsp
# registers (the gearbox registers for clk_afe). They act in shift only,
# since the functional clock takes the mux's other input. The delay
# buffers slow down more from FF to SS than the trees do, hence the
# average: balanced at SS alone, the short trees stayed 20 ps early at FF.
# Needs the shift SDC with scan_en released, and flow/clocks.tcl.

set tree_of_net [dict create]
proc tree_of {net} {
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

# mean register arrival of each tree at one corner, and of the gearbox
proc shift_means {corner} {
  set sums [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tree [tree_of [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
      error "no tree found above [sta::get_full_name $pin]"
    }
    set keys [list $tree]
    if {$tree eq "clk_dsp" && [string match u_gearbox.* [$inst getName]]} {
      lappend keys gearbox
    }
    foreach key $keys {
      dict lappend sums $key [expr {1e12 * [dict get $times $corner]}]
    }
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc shift_mean_both {} {
  set slow [shift_means slow]
  set fast [shift_means fast]
  set both [dict create]
  dict for {key value} $slow {
    dict set both $key [expr {($value + [dict get $fast $key]) / 2.0}]
  }
  return $both
}

# delay buffers ahead of a mux, nearest the mux first
proc shift_delays {tree} {
  set mux [$::block findInst u_${tree}_mux.u_mux]
  set found {}
  set net [[$mux findITerm B1] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match shift_delay_* [[$driver getInst] getName]]} {
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

proc shift_row {file round} {
  set report [open $file a]
  foreach corner {slow fast} {
    set means [shift_means $corner]
    set buffers [tcl::mathop::+ {*}[lmap tree {clk_afe clk_oam clk_reg} {llength [shift_delays $tree]}]]
    puts $report [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f %10.1f %8d" $round $corner \
      {*}[lmap key {clk_dsp gearbox clk_afe clk_oam clk_reg} {dict get $means $key}] $buffers]
  }
  close $report
}

# Rounds of adding or removing buffers, each sized from the gap and the
# last measured delay of one buffer. New buffers are named PREFIX_TREE_*,
# and PREFIX must start with shift_delay. The refresh script legalizes and
# updates the parasitics after each round.
proc balance_shift {file where prefix refresh} {
  set report [open $file w]
  puts $report "Mean register arrival in shift mode $where (ps)"
  puts $report ""
  puts $report [format "%-6s %-8s %10s %10s %10s %10s %10s %8s" round corner clk_dsp gearbox clk_afe clk_oam clk_reg buffers]
  close $report

  set step_ps [dict create clk_afe 15.0 clk_oam 15.0 clk_reg 15.0]
  set window  10.0
  for {set round 0} {$round < 6} {incr round} {
    shift_row $file $round
    set means [shift_mean_both]
    set changes [dict create]
    foreach tree {clk_afe clk_oam clk_reg} {
      set target [dict get $means [expr {$tree eq "clk_afe" ? "gearbox" : "clk_dsp"}]]
      set gap [expr {$target - [dict get $means $tree]}]
      set count [expr {max(1, int(round(abs($gap) / [dict get $step_ps $tree])))}]
      set mux [$::block findInst u_${tree}_mux.u_mux]
      if {$gap > $window} {
        lassign [centre $mux] x y
        for {set index 0} {$index < $count} {incr index} {
          set input [$mux findITerm B1]
          set net [$input getNet]
          set name ${prefix}_${tree}_${round}_$index
          set buffer [odb::dbInst_create $::block [master BUFx2_ASAP7_75t_L] $name]
          set out [odb::dbNet_create $::block ${name}_out]
          $input disconnect
          $input connect $out
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $out
          $buffer setLocation $x [expr {$y - [um 1.0]}]
          $buffer setPlacementStatus PLACED
        }
        dict set changes $tree [list [dict get $means $tree] $count]
      } elseif {$gap < -$window && [llength [shift_delays $tree]] > 0} {
        set buffers [lrange [shift_delays $tree] 0 [expr {$count - 1}]]
        foreach buffer $buffers {
          remove_buffer $buffer
        }
        dict set changes $tree [list [dict get $means $tree] [expr {-[llength $buffers]}]]
      }
    }
    if {[dict size $changes] == 0} break
    uplevel #0 $refresh

    set after [shift_mean_both]
    dict for {tree change} $changes {
      lassign $change before count
      set step [expr {([dict get $after $tree] - $before) / $count}]
      if {$step > 2.0} {
        dict set step_ps $tree $step
      }
    }
  }
}
