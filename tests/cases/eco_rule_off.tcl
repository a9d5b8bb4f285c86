# ----------------------------------------------------------------------------
# eco_rule_off.tcl : deliberate test bug, ECO route without the rule
# ----------------------------------------------------------------------------
# Takes the non-default rule off every ruled net for the ECO's detailed
# route and puts it back after, as release 1.2.1 did. The router then
# writes the clock trunk back at the default width, and the session must
# stop on the narrow segments.

proc flow_hook_eco_before_route {} {
  set ::rule_taken_off {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::rule_taken_off [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "test case: rule taken off [llength $::rule_taken_off] nets for the route"
}

proc flow_hook_eco_after_route {} {
  foreach entry $::rule_taken_off {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}
