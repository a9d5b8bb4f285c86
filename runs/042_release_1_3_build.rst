Run 042: release 1.3 built and judged in the working build
==========================================================

The three layouts of release 1.3 were built in the working build folder
from the stages that the changes of run 041 touch, and each was judged
by the sign-off command with ``--release``, its own checks and its view
checks. The flow is that of commit ea56201, committed from the working
files as the build ran. The stages up to
6_stitch were those of run 040's clean build of release 1.2.1, whose
inputs hash the same, so the base and the grade started again at the tree
stage. Both built side by side at 8 threads from 04:46 UTC, and the
ECO's own stage (``make eco-budget``) followed the base.

Stage times at 8 threads are given in the following table, in seconds.

==============  =====  =====
Stage           Base   Grade
==============  =====  =====
7_cts           387    443
8_groute        528    599
8_shift_hold    134    157
9_route         1,220  1,188
10_eco_shift    132    116
10_eco          674    658
10_eco2_shift   -      99
10_eco2         -      721
==============  =====  =====

The ECO of
release 1.1 took 650 s for its route and 1,677 s with its views and
timing reports.

Every detailed route kept the trunk's rule. Each ruled-wire table of the
run (``route_ruled_wires.txt``, ``eco_shift_ruled_wires.txt``,
``eco_ruled_wires.txt``, ``eco2_shift_ruled_wires.txt`` and
``eco2_ruled_wires.txt`` in each folder's reports, and the 1.1 ECO's
``eco_ruled_wires.txt``) ends in ``every ruled net kept its
rule, its wire and its rule's widths``, with no segment narrower than the
rule. The base's first ECO round, whose edits on the new layout differ
from release 1.2.1's, ended clean after three router passes (30, 2 and 0
violations).

Verdicts
--------

Each configuration was judged with the following results::

   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL dmtrx_1200 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

The grade failed ``rebuilt`` on one item, ``views/dmtrx.lef: differs
from build/g1200/handoff/dmtrx.lef``. The grade's abstract must equal the
base's byte for byte, and its first line then named make grade-backend.
The LEF's first line now names no make target (commit ea56201), the
views of all three were written again from the same final databases,
and ``signoff run ... --only rebuilt`` passed 5 of 5 for the base, 5 of 5
for the ECO and 7 of 7 for the grade. The ECO's view checks had also
written its views with the base's target, because its sub-make did not
pass its own (fixed in the same commit). Its views were written again and
its six view checks passed. The full sign-off runs were not repeated
after this change, which touches the views' first lines only; the
release run judges everything again from an empty build/.

The own checks passed 9 of 9 in each configuration (clocks in both modes
at both corners, cells, scan, reset, rule spacing and trunk width), and
the view checks 6 of 6.

Figures
-------

The main figures are given in the following table. Release 1.2.1's
figures and the full before-and-after tables are in the Morwong-DMTRX
Release Notes, section 7.3.

================================  =====================  =====================  =====================
Figure                            Base                   ECO of 1.1             Grade
================================  =====================  =====================  =====================
Setup, func, SS / TT / FF         +6.5 / +258.9 /        +8.8 / +259.2 /        +7.9 / +211.8 /
                                  +398.5 ps              +398.4 ps              +312.7 ps
Hold, func, SS / TT / FF          +23.4 / +15.2 /        +23.4 / +15.2 /        +22.0 / +14.1 /
                                  +4.1 ps                +4.1 ps                +4.3 ps
Hold, shift, SS / TT / FF         +2.8 / +10.2 /         +2.6 / +9.8 /          +6.7 / +13.8 /
                                  +4.1 ps                +4.1 ps                +4.3 ps
Latest sink at SS, clk_dsp /      340.5 / 284.4 ps       340.5 / 284.5 ps       334.8 / 279.2 ps
clk_afe
Skew at SS, clk_afe               12.1 ps                12.1 ps                14.6 ps
Spread on scan_clk, SS / FF       57.4 / 40.0 ps         57.4 / 40.0 ps         46.4 / 39.8 ps
Trunk segments at 0.16 um         51 of 51               51 of 51               41 of 41
Shapes within the rule spacing    0                      0                      0
Hold buffers, SLVT                4.17%, 0.51%           4.17%, 0.51%           4.13%, 0.80%
IR drop, VSS                      2.63%                  2.63%                  2.76%
Power at TT                       148.8 mW               148.8 mW               156.3 mW
Standard cells                    70,270                 70,287                 70,620
================================  =====================  =====================  =====================

The ECO of release 1.1 added 47 cells, removed 30 and moved none, as
before, and routed 116 nets again (149 in run 027). Its frozen table
passed 6 of 6, with the 30 removed cells excepted.

Hashes
------

The first 16 hex digits of SHA-256 of the main files of the working
build are given in the following table, for comparison with the release
run. The GDS files carry the time of writing, so they are compared with
the time stamps of BGNLIB and BGNSTR zeroed, as
``scripts/compare_builds.py`` does.

=========================  ==================  ==================  ==================
File                       Base (build/flow)   ECO (build/eco)     Grade (build/g1200)
=========================  ==================  ==================  ==================
1_synth.v                  783b7e548bd3cbe1    567e097aaadb60ca    567e097aaadb60ca
11_final.v                 7bf6c5b2ff882af8    bb64b54cdb68d885    209a7dfc0d2ec765
11_final.def               5a642171c3e8ef30    b7dde8326e6c83a4    7ea73139d6dfc4e5
11_final.odb               0e506e74c26d9a58    4eb3b21a15f5a7e6    d20cd609e5ef65b8
11_final.gds, time zeroed  2b41b39084431205    63bdfdb2f10a19bb    6c86f2ed292aaed7
=========================  ==================  ==================  ==================
