Run 029: the ECO stage's routing check seen failing
===================================================

``make eco-budget`` routes the nets that the ENERGY_BUDGET ECO changed
with ``detailed_route -output_drc`` and then counts the lines of
eco_drc.rpt that start with "violation type". The stage stops with
"ECO: N routing violations left" when the count is above zero. Runs 027
and 028 routed clean, so the check had never been seen to fail. In this
run it was fed a start database that cannot be routed clean, and it
stopped as it should. The check itself was not changed.

Planted defect
--------------

tests/cases/eco_route_defect.tcl rewrites a copy of the final database
of release 1.0.1. It adds a special signal net, eco_route_defect, whose
32 shapes draw a closed frame from 31.290 to 32.450 um in x and from
182.790 to 183.060 um in y, one row high. The ECO places its new gate
eco_budget_079879 (AOI21x1, one of the 15 AOI21 of the new cones) at
31.590 to 32.022 um in that row, in a gap of the fill, so every route to
its four nets must cross the frame. The sides are drawn on M1 to M9 and
the top and bottom on M3 to M9, because the followpin rails close M1 and
M2 at the row edges. Each shape is twice the minimum width of its layer.

A signal special net was chosen over a routing obstruction or a supply
wire, because the detailed router's maze set-up marks its grid as
blocked under those two, and the nets inside would then be left open
rather than routed with violations. Under a signal special net it only raises the cost, so the
routes cross the frame and the shorts remain to the end. The frame keeps
0.3 um from the gate, and only fill stands inside it, so pin access is
not affected and the router does not stop early on a pin without an
access point (DRT-1231). The script stops if a cell other than fill or a
tap cell stands inside, if the database is missing, or if the net is
already there. The last two were tried::

   Error: eco_route_defect.tcl, 16 eco route defect: build/eco_start_defect/11_final.odb is missing
   Error: eco_route_defect.tcl, 30 eco route defect: build/eco_start_defect/11_final.odb already holds the net eco_route_defect

Commands
--------

The start folder was a copy of 11_final.odb and 1_synth.v of a clean
build of release 1.0.1 (the database of run 026, byte for byte), which
are the two files that eco/eco.mk reads from ECO_START. The first attempt
was run by hand in the working tree::

   ECO_START=build/eco_start_defect openroad -no_init -no_splash -threads 1 -exit tests/cases/eco_route_defect.tcl
   make eco-budget ECO_START=build/eco_start_defect

The second ran the same steps through the new target
``make eco-route-check-demo``, which copies the two files from ECO_START,
plants the frame, and runs the ECO in its own folder
(build/eco_route_defect/eco), so that a real ECO build under build/eco is
left alone. The target passes only when eco-budget fails and its log
holds the routing violation line::

   make eco-route-check-demo ECO_START=<clean 1.0.1 build>/build/flow

Result
------

The ECO read the same edit list as runs 027 and 028 (cones.txt equal
byte for byte), added 47 gates and 47 nets, removed 30 gates and routed
116 nets again. Pin access found every pin. The router then ran its
iterations to the end and stopped with four shorts, which the stage
counted::

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M3
   Short                2      2
   [INFO DRT-0198] Complete detail routing.
   Error: budget.tcl, 379 ECO: 4 routing violations left, see build/eco/reports/eco_drc.rpt
   eco_budget failed, see build/eco/logs/eco_budget.log
   make[1]: *** [eco/eco.mk:90: build/eco/11_final.odb] Error 1
   make: *** [eco/eco.mk:30: eco-budget] Error 2

Each short is one net of eco_budget_079879 crossing the frame, as the
report lists::

   violation type: Short
   	srcs: net:eco_route_defect net:eco_budget_net24
   	bbox = (31.2720, 182.8620) - (31.3080, 182.8800) on Layer M2
   violation type: Short
   	srcs: net:eco_route_defect net:eco_budget_net25
   	bbox = (31.2720, 183.0060) - (31.3080, 183.0240) on Layer M2
   violation type: Short
   	srcs: net:_001619_ net:eco_route_defect
   	bbox = (32.2200, 182.7720) - (32.2380, 182.8080) on Layer M3
   violation type: Short
   	srcs: net:eco_route_defect net:eco_budget_net14
   	bbox = (31.8600, 182.7720) - (31.8780, 182.8080) on Layer M3

The following table compares the detailed route with that of run 028 on
the clean database.

=============================  ==================  ==================
Figure                         Run 028, clean      Run 029, frame
=============================  ==================  ==================
Nets routed again              116                 116
Violations, iterations 0 to 2  448, 15, 12         499, 63, 56
Violations at the end          0 from iteration 3  4 from iteration 3
Iterations run                 4                   45, and 20 skipped
Stage result                   database written    stopped at line 379
=============================  ==================  ==================

The two attempts are listed in the following table. The second wrote the
same violation report as the first, byte for byte, and the target ended
with status 0.

========  ==================================  =========  ==============  ==================
Attempt   Command                             ECO stage  Detailed route  Result
========  ==================================  =========  ==============  ==================
1         make eco-budget                     1,123 s    15 min 17 s     stopped, 4 shorts
          ECO_START=build/eco_start_defect
2         make eco-route-check-demo           1,097 s    14 min 56 s     stopped, 4 shorts,
                                                                         target passed
========  ==================================  =========  ==============  ==================

The second attempt's target printed the following lines after the ECO
had stopped::

   [INFO DRT-0199]   Number of violations = 4.
         4 violation type: Short
   Error: budget.tcl, 379 ECO: 4 routing violations left, see build/eco_route_defect/eco/reports/eco_drc.rpt

Each whole command, synthesis of the patched copy included, took about
20 minutes on 8 threads.

Not checked
-----------

The stage stops before its antenna check, its check for unrouted nets,
fill and the database, so none of those ran on the defect database, and
no sign-off was run on it. The first defect tried made the stage stop on
the check, so no other was planted, and a frame of routing obstructions
or supply wires was not tried. The
machine was shared with other builds during both attempts, so the times
are not comparable with run 028's.
