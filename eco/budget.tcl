# ----------------------------------------------------------------------------
# budget.tcl : patched register cones carried into the release database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/ruled_wires.tcl

# the thread count of the command line, not the flow's default
set threads [ord::thread_count]

set reports $build_dir/reports
file mkdir $reports

read_checkpoint $::env(ECO_START_ODB) slow
set db    [ord::get_db]
set block [ord::get_db_block]

# Ruled wires as the session finds them, ahead of any edit or reroute
set ruled_start [ruled_wires $block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# One edit a line, its fields split at tabs. A name is never read as a Tcl
# list, which would drop the backslashes of a name such as
# energy_budget\[30\]$_SDFFE_PP1P_.
set handle [open $::env(ECO_EDITS)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set gates  {}
set pins   {}
set loads  {}
set leaves [dict create]
foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate    { lappend gates [lrange $fields 1 end] }
    pin     { lappend pins [lrange $fields 1 end] }
    load    { lappend loads [lrange $fields 1 end] }
    leaf    { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    default { error "$::env(ECO_EDITS): unknown edit: $line" }
  }
}

# Instances by name without escapes, and registers also without the Yosys
# cell type that ends a flop's name, since the type follows the reset value.
set by_name     [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set by_name $name $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set by_register $register $inst
  }
}

# ----------------------------------------------------------------------------
# Leaves and registers in the database
# ----------------------------------------------------------------------------
# Every leaf and every changed register must be found before anything is
# edited.
set missing {}
set leaf_nets [dict create]
dict for {key leaf} $leaves {
  lassign $leaf kind name pin
  set net NULL
  switch $kind {
    register -
    instance {
      set table [expr {$kind eq "register" ? $by_register : $by_name}]
      if {[dict exists $table $name] && [set iterm [[dict get $table $name] findITerm $pin]] ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block ${key}_net]
          $iterm connect $net
        }
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    lappend missing "$kind $name $pin"
  } else {
    dict set leaf_nets $key $net
  }
}
foreach load $loads {
  lassign $load register pin
  if {![dict exists $by_register $register] || [[dict get $by_register $register] findITerm $pin] eq "NULL"} {
    lappend missing "register $register $pin (load)"
  }
}
foreach gate $gates {
  lassign $gate name master
  if {[$db findMaster $master] eq "NULL"} {
    lappend missing "master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    lappend missing "free name $name"
  }
}
if {[llength $missing] > 0} {
  set handle [open $reports/eco_missing.txt w]
  puts $handle [join $missing "\n"]
  close $handle
  error "ECO: [llength $missing] cone leaves or registers not found in the database, first: [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Fill is left out of the record: it is taken away and put back.
set start [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers

set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M6-$top_signal_layer
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------
set new_nets [dict create]
proc cone_net {key} {
  if {[dict exists $::leaf_nets $key]} {
    return [dict get $::leaf_nets $key]
  }
  if {![dict exists $::new_nets $key]} {
    if {[$::block findNet $key] ne "NULL"} {
      error "ECO: net name $key is taken"
    }
    dict set ::new_nets $key [odb::dbNet_create $::block $key]
  }
  return [dict get $::new_nets $key]
}

set added {}
foreach gate $gates {
  lassign $gate name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach pin $pins {
  lassign $pin name terminal key
  [[$block findInst $name] findITerm $terminal] connect [cone_net $key]
}

set old_d_nets {}
foreach load $loads {
  lassign $load register pin key
  set iterm [[dict get $by_register $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_d_nets $old
  }
  $iterm connect [cone_net $key]
}
puts "ECO: [llength $added] gates and [dict size $new_nets] nets added, [llength $loads] D pins moved to them"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# The old cones are swept from the old D nets back: a gate whose outputs
# drive nothing goes, hold buffers with it, and its inputs are looked at
# next. Registers, clock gates, macros and ports stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Nets are queued by name, since a net met twice may be gone by then.
set removed {}
set lost_pins [dict create]
set queue [lmap net $old_d_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake|TAP)} $master]} continue
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} continue
    set inputs {}
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input getIoType] eq "INPUT" && [$input_net getSigType] ni {POWER GROUND}} {
        lappend inputs [$input_net getName]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    foreach name $inputs {
      dict set lost_pins $name 1
      lappend queue $name
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] gates of the old cones removed"

check_supplies

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new gate starts at the mean of its driver and loads, found over a
# few rounds since gates of the cone drive each other; every start cell is
# FIRM meanwhile, so that the legalizer moves only the new ones.
proc neighbours {inst} {
  set drivers {}
  set loads   {}
  set inputs  0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      incr inputs
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend loads [$other getInst]
      } elseif {[$other getIoType] eq "OUTPUT"} {
        lappend drivers [$other getInst]
      }
    }
  }
  # A buffer or inverter on a leaf sits by the leaf's driver, so that the
  # leaf net stays about as short as it was. Placed among its loads, the
  # buffer on the reset synchronizer's output cost the clock gate enables
  # behind that output 5 ps at SS.
  if {$inputs == 1 && [llength $drivers] == 1 && [dict exists $::placed [lindex $drivers 0]]} {
    return $drivers
  }
  return [concat $drivers $loads]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
set position [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $placed $other]} {
        lassign [$other getLocation] x y
      } elseif {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} {
      dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position $inst]} {
    error "ECO: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set moved   {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  dict set present $name 1
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "ECO: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets whose pins changed: every net of a new gate and each net that lost
# a pin to the sweep
set touched [dict create]
foreach name [dict keys $lost_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_ruled_wires $block $ruled_start $reports/eco_ruled_wires.txt ECO

set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations > 0} {
  error "ECO: $violations routing violations left, see $reports/eco_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.txt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO: [llength $unrouted] nets are not routed, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Fill and final views of the layout
# ----------------------------------------------------------------------------
set fillers {}
foreach vt $vt_flavours {
  set suffix [dict get $vt_suffix $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
check_supplies

write_db  $build_dir/11_final.odb
write_def $build_dir/11_final.def

set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build_dir/11_final.v -remove_cells $physical

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Names one a line, for the sign-off configuration's exceptions
set handle [open $reports/eco_removed.txt w]
foreach entry $removed {
  puts $handle [join $entry "\t"]
}
close $handle
set handle [open $reports/eco_added.txt w]
foreach inst $added {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
set handle [open $reports/eco_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

set handle [open $reports/eco_changes.txt w]
puts $handle [format "%-15s %6d" cells_added   [llength $added]]
puts $handle [format "%-15s %6d" cells_removed [llength $removed]]
puts $handle [format "%-15s %6d" cells_resized [llength $resized]]
puts $handle [format "%-15s %6d" cells_moved   [llength $moved]]
puts $handle [format "%-15s %6d" nets_rerouted [dict size $touched]]
close $handle
puts [exec cat $reports/eco_changes.txt]
