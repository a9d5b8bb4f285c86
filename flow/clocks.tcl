# ----------------------------------------------------------------------------
# clocks.tcl : clock tree edits shared by the tree and routing stages
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc um {value} {
  expr {int(round($value * $::dbu))}
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new buffer between a driver pin and every load of its net
proc buffer_after {net cell name location} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $::block [master $cell] $name]
  set out [odb::dbNet_create $::block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer taken out, its loads moved to its input net
proc remove_buffer {buffer} {
  set in  [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  foreach iterm $loads {
    $iterm connect $in
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc register_latencies {corner} {
  set found [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp] {
    dict set found [sta::get_full_name $pin] [expr {1e12 * [dict get $times $corner]}]
  }
  return $found
}

proc root_pin {root} {
  expr {[$root findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}
}

# mean arrival of the registers below a tap or a gate on the trunk
proc tree_mean {root latencies} {
  set sum 0.0
  set count 0
  set nets [list [[$root findITerm [root_pin $root]] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    # dummy loads of the tree builder drive no net
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $cell]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        # the timer names pins without the escapes of the database
        set pin [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $latencies $pin]} {
          set sum [expr {$sum + [dict get $latencies $pin]}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no register found below [$root getName]"
  }
  expr {$sum / $count}
}

proc mean_latency {clock pattern corner} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {![string match $pattern [sta::get_full_name $pin]]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  if {$count == 0} {
    error "no $clock register matches $pattern"
  }
  expr {1e12 * $sum / $count}
}

# taps and the gates that hang on the trunk itself
proc trunk_roots {} {
  set roots {}
  foreach half {south north} {
    set net [$::block findNet clock_trunk_${half}_out]
    if {$net eq "NULL"} {
      error "no trunk net clock_trunk_${half}_out"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend roots [$iterm getInst]
      }
    }
  }
  return $roots
}

# ----------------------------------------------------------------------------
# Tap trees against each other
# ----------------------------------------------------------------------------
# The tree builder balances each tap tree on its own. A tree whose
# registers are clocked well ahead of the latest tree gets a buffer at its
# root, which narrows the skew without raising the latest arrival. The
# refresh script legalizes and updates the parasitics after each round.
proc balance_trees {prefix window refresh} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set latencies [register_latencies slow]
    set roots [trunk_roots]
    set means {}
    foreach root $roots {
      lappend means [tree_mean $root $latencies]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set moved 0
    foreach root $roots mean $means {
      puts [format "%s tree balance round %d: %-48s %6.1f ps" $prefix $round [$root getName] $mean]
      if {$mean > $latest - $window} continue
      lassign [centre $root] x y
      buffer_after [[$root findITerm [root_pin $root]] getNet] BUFx12_ASAP7_75t_L ${prefix}_${round}_$moved [list $x $y]
      incr moved
      incr added
    }
    if {$moved == 0} break
    uplevel #0 $refresh
  }
  return $added
}

# ----------------------------------------------------------------------------
# clk_afe against clk_dsp at the gearbox
# ----------------------------------------------------------------------------
# The gearbox crossing is timed single cycle with same-edge hold, so the
# clk_afe registers are brought to within -12 and +6 ps of the mean arrival
# of the clk_dsp registers of the gearbox, by delay buffers between the
# mux and the tree. Returns the buffers added less those removed.
proc balance_afe {prefix refresh} {
  set mux [$::block findInst u_clk_afe_mux.u_mux]
  set change 0
  for {set step 0} {$step < 24} {incr step} {
    set target [mean_latency clk_dsp u_gearbox.* slow]
    set actual [mean_latency clk_afe * slow]
    puts [format "%s step %d: clk_dsp gearbox %.1f ps, clk_afe %.1f ps" $prefix $step $target $actual]
    set first ""
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^clock_afe_delay_|^groute_afe_} [$inst getName]]} {
        set first $inst
      }
    }
    if {$actual > $target + 6.0 && $first ne ""} {
      remove_buffer $first
      incr change -1
    } elseif {$actual < $target - 12.0} {
      lassign [centre $mux] x y
      buffer_after [[$mux findITerm Y] getNet] BUFx2_ASAP7_75t_L ${prefix}_$step [list $x [expr {$y - [um 1.0]}]]
      incr change
    } else {
      break
    }
    uplevel #0 $refresh
  }
  return $change
}
