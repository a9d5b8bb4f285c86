# ----------------------------------------------------------------------------
# late_register.tcl : deliberate test bug, one register 200 ps late
# ----------------------------------------------------------------------------
# A string of buffers is put in front of the clock pin of one clk_dsp
# register in the routed database of this copy, until the register sees its
# clock at least 200 ps later than before.

# The database is rewritten in place, so a build folder that is still the
# link to the shared one is refused.
if {[file type build] eq "link"} {
  error "late register: build is a link, not a copy"
}
source flow/settings.tcl

set odb      build/flow/11_final.odb
set chains   build/flow/scan_chains.txt
set delay_ps 200.0
set cell     BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------
# The middle one by name of the clk_dsp flops that the chain file lists
set names {}
set handle [open $chains]
while {[gets $handle line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 5 && [lindex $fields 1] eq "clk_dsp"} {
    lappend names [lindex $fields 3]
  }
}
close $handle
if {[llength $names] == 0} {
  error "late register: no clk_dsp flop in $chains"
}
set names [lsort $names]
set name  [lindex $names [expr {[llength $names] / 2}]]

read_libraries slow
read_db $odb
set block [ord::get_db_block]
set register [$block findInst $name]
if {$register eq "NULL"} {
  error "late register: $name is not in $odb"
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]

read_sdc constraints/dmtrx_func.sdc
set_propagated_clock [all_clocks]
# The timing graph is built before the edits, which then update it. Asked
# for the arrival at a new pin without a graph, OpenSTA crashes.
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each new buffer goes between the clock net and the register, at the
# register's own place, and the added delay is measured after each.
set master [[ord::get_db] findMaster $cell]
set location [$register getLocation]
set feed  $clock_net
set count 0
set added 0.0
while {$added < $delay_ps} {
  incr count
  if {$count > 40} {
    error "late register: 40 buffers add only $added ps"
  }
  set buffer [odb::dbInst_create $block $master late_register_$count]
  set out [odb::dbNet_create $block late_register_${count}_out]
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $clock_pin connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set feed $out

  set start [get_property [get_pins late_register_1/A] arrival_max_rise]
  set end   [get_property [get_pins late_register_$count/Y] arrival_max_rise]
  set added [expr {$end - $start}]
}

write_db $odb.new
file rename -force $odb.new $odb
puts [format "late register: %s behind %d %s, %.1f ps later" $name $count $cell $added]
