Run 041: the clock trunk's rule kept through the ECO routes
============================================================

Releases 1.0.1 to 1.2.1 took the non-default rule off the three clk_dsp
trunk nets (clock_feed_out, clock_trunk_north_out and
clock_trunk_south_out) for every ECO route, because with the rule on the
route ripped up pieces of the trunk beside the rails. The router then
wrote the trunk back at the default width (run 039). This run finds why
those pieces broke the rule in the ECO route but not in the main route,
and changes the rule so that it stays on through every route.

All sessions ran on copies of the first ECO round of release 1.2.1's base
(run 040's clone, 10_eco_shift.odb and 9_route.spef), with the func
session of flow/eco.tcl and a changed route step, at 7 or 8 threads.

Cause
-----

The main route draws the trunk's pin access at the taps and at the clock
gates on the trunk under the default rule. In its DEF these shapes are
the TAPER paths on M1 and M2 (for example ``NEW M2 TAPER ( 56025 32445 )
( 56061 * )`` and ``NEW M1 TAPER ( 52965 57555 ) VIA12`` of
clock_trunk_south_out), and every other shape of the three nets is drawn
under the rule. The router of an ECO reads a stored wire without its rule
steps, at the layer's default width and without the taper. The pin stubs
then belong to a net whose rule asks twice the minimum spacing on M1 and
M2 (36 nm), next to rails and gate pins that the main route had placed
18 nm to 27 nm away.

With the rule left on and the route stopped after its first pass, the
router reported 30 violations. Fifteen are the ECO's own, the same count
as the first pass of the unchanged route (rule off). The other fifteen
are all Metal Spacing on M1 and M2 between a trunk net and a rail or the
pin of a clock gate on the trunk, at the pin stubs that the main route
had tapered::

   violation type: Metal Spacing
           srcs: net:VSS net:clock_trunk_south_out
           bbox = (56.0110, 32.4090) - (56.0750, 32.4360) on Layer M2
   violation type: Metal Spacing
           srcs: inst:u_fft.u_stage4.u_line_gate.u_icg net:clock_trunk_south_out
           bbox = (87.8400, 46.7580) - (87.8580, 46.7800) on Layer M1

The fifteen fall on VSS and VDD (8), on the clock gates
u_fft.u_stage4/5/6.u_line_gate.u_icg and u_regbank.u_config_gate.u_icg
(7), and on all three trunk nets. Left to run, the route cleared them in
26 passes by ripping up the stubs and laying the three nets again: the
feed went from 38 segments to 13, and every path changed.

Fix
---

The rule in flow/cts.tcl now keeps the layer's own spacing on M1 and M2
and twice the minimum on M3 to M5 only. On M1 and M2 the main route
tapers every trunk shape anyway, so the rule's M1 and M2 spacing never
applied there; the change only takes away the conflict that the ECO's
reading creates. The rule stays on through every detailed route, and the
ECO scripts no longer take it off.

The fix was judged on the same copy before anything was rebuilt, with
the rule's M1 and M2 spacing set to the layer's in the session. The
results are given in the following table.

==================================  ==========  ==========  ============  =========  =========
Route of the base's first ECO       First pass  End         Trunk paths   Setup ps   Hold ps
==================================  ==========  ==========  ============  =========  =========
rule off (releases 1.0.1 to 1.2.1)  15          0, pass 1   kept, narrow  +7.0       +5.2
rule on, 36 nm on M1 and M2         30          0, pass 26  all changed   -          -
rule on, 18 nm on M1 and M2         15          0, pass 1   kept, ruled   +7.0       +4.8
==================================  ==========  ==========  ============  =========  =========

With the changed rule, the route's passes equal those of the unchanged
route, every trunk path is kept point for point, and every segment is
written under the rule. The pin stubs on M1 and M2 come back under the
rule as well, at the layer's width and spacing, which the rule now gives
there. The hold figure moves by 0.4 ps with the 0.16 um trunk, as in run
039's second approach, which held the wires aside and is not needed now.

The router still models the trunk's stored M6 and M7 segments at
0.032 um while it routes other nets, so the rule's 0.072 um spacing to
the real 0.16 um edge is measured afterwards by the rule spacing check
(below) and is not ensured by construction.

The stage check
---------------

flow/ruled_wires.tcl now records every ruled net's rule, wire and widths
when an ECO session starts, before any edit or reroute, and compares them
after the route. The stage stops, naming the net and the reason, when a
net lost its rule, its wire or its path, or has a segment narrower than
its rule (a segment at the default width on a layer where the rule is
wider). The table counts segments, those narrower than the rule, and
those at the default width on a layer where the rule's width is the
default (the pin access, on M1 and M2). The shift session of the ECO, the
func session, the 1.1 ECO (eco/budget.tcl) and the main route
(flow/route.tcl, which judges rule and widths only) all run it. The main
route of the new base wrote::

   net                      rule         path      wires narrow  taper  wires narrow  taper
   clock_feed_out           clock_trunk  laid         31      0      1     31      0      1
   clock_trunk_south_out    clock_trunk  laid         47      0      0     47      0      0
   clock_trunk_north_out    clock_trunk  laid         39      0      1     39      0      1
   every ruled net kept its rule, its wire and its rule's widths

Two planted failures were run on the rebuilt base's first ECO round
(build/flow/10_eco_shift.odb of run 042), each in a folder of its own, at
8 threads. Both targets passed, which they do only when the session
stops on the trunk for the planted reason.

``make eco-trunk-check-demo`` (tests/cases/eco_trunk_cut.txt) names the
south trunk for a new route, so its wire is taken off and laid again.
The table shows the path recorded when the session started, 47 segments,
and the new one (754 s)::

   net                      rule         path      wires narrow  taper  wires narrow  taper
   clock_feed_out           clock_trunk  kept         31      0      1     31      0      0
   clock_trunk_south_out    clock_trunk  changed      47      0      0     50      0      1
   clock_trunk_north_out    clock_trunk  kept         39      0      1     39      0      0
   Error: eco.tcl, 263 ECO func: ruled nets broken: clock_trunk_south_out (path changed)

``make eco-rule-off-check-demo`` (tests/cases/eco_rule_off.tcl) takes the
rule off for the route, as releases 1.0.1 to 1.2.1 did. The router keeps
every path and writes the M6 and M7 segments back at the default width
(666 s)::

   clock_feed_out           clock_trunk  kept         31      0      1     31     18     13
   clock_trunk_south_out    clock_trunk  kept         47      0      0     47     19     28
   clock_trunk_north_out    clock_trunk  kept         39      0      1     39     14     25
   Error: eco.tcl, 263 ECO func: ruled nets broken: clock_feed_out (18 segments
   narrower than the rule); clock_trunk_south_out (19 segments narrower than the
   rule); clock_trunk_north_out (14 segments narrower than the rule)

The same hook on release 1.2.1's base (run 040's clone) stopped the same
way with 21, 19 and 14 narrow segments, the counts of that release's
final layout.

Rule spacing
------------

scripts/check_rule_spacing.py takes the ruled nets' shapes from the
configuration's main route DEF (9_route.def), with the rule's width on M6
and M7 whatever their taper, and every other net's wiring, vias, patches
and special wiring from the final DEF. It judges them at the rule's
spacing on each layer. Shapes of a TAPER path on M1 to M5, the pin access
that the router draws under the default rule, are counted and left out.
It runs among each configuration's own checks, and ``make
rule-spacing-check-demo`` (in ``make ci``) shows it failing on a planted
DEF (tests/cases/rule_spacing_bad.def). On run 037's clone it found the
following, in 7 s each.

=========================  ========================================================
Release (run 037's clone)  Shapes of other nets closer than the rule allows
=========================  ========================================================
1.0.1                      0
1.1                        0
1.2                        1: M3 of shift_delay_eco_clk_afe_0_1_out, 18 nm from the
                           M3 stub of clock_feed_out at (59.877, 223.335) um, where
                           the rule asks 36 nm
=========================  ========================================================

It found none in any layout of run 042. The sign-off command's routing
check notes that it holds ruled nets to the LEF's spacing, not to the
rule's, so this check is the only one of the rule's spacing.

Trunk width in the GDS
----------------------

scripts/trunk_widths.py reads every M6 and M7 segment of the ruled nets
from the final DEF and measures the drawn shape across it at its
midpoint in the final GDS (M6 on 60/0, M7 on 70/0). It also runs among
the own checks and fails on any segment narrower than 0.16 um. The
results are given in the following table.

==============================  ========  ======================
Final GDS                       Segments  Drawn width
==============================  ========  ======================
1.2.1 base (run 040's clone)    54        0.032 um, all 54
1.3 base (run 042)              51        0.160 um, all 51
1.3 ECO of 1.1 (run 042)        51        0.160 um, all 51
1.3 grade (run 042)             41        0.160 um, all 41
==============================  ========  ======================

Shift-mode spread
-----------------

Over all scan_clk registers, release 1.0.1 spread 88.1 ps at SS, from
the earliest clk_dsp registers (u_fft.rotate3_*, 310.5 ps) to the
clk_afe reset synchronizer (u_rst_afe_sync.meta_n_q, 398.5 ps). The two
synchronizer flops stand 80 um from the other clk_afe registers, and the
tree stage gives each such register a buffer halfway to its leaf. That
buffer was fed from the leaf's output, a level below the leaf's other
registers, and put the synchronizer 40 ps after the rest of clk_afe. The
buffer is now fed from the leaf buffer's input (flow/cts.tcl). It was
judged on the clocked database first, on a copy of release 1.2.1's
6_stitch.odb: clk_afe's latest arrival after the tree fell from 397.9 to
369.5 ps at SS and its skew from 49.3 to 18.5 ps, with clk_dsp, clk_oam
and clk_reg unchanged and the same slack (+0.4 ps setup, +11.7 ps hold).
The clock check now judges the spread in every configuration; on
release 1.2.1's base it fails with ``shift-mode spread over all trees
88.1 ps ... limit 80``.

Repeatability of the grade
--------------------------

The grade's 8_groute.odb of run 037's and run 040's clones was read
object by object. Instances, nets, wire lengths, connections, placement
and route guides are the same and in the same order. The pin access
points are not: for 12 of 239,469 preferred access points the object
number differs (for example _089299_, whose A, B and Y points are 10251,
10261 and 10267 in one build and 10256, 10264 and 10275 in the other), at
the same coordinates. Global routing runs the router's pin access at 8
threads, which creates the access points of each unique instance pattern
in the order its threads finish. Pin access at one thread would take
about 18 minutes in place of 2.4, and was not tried in this release.
