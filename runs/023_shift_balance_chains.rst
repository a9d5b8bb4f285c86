Run 023: shift-mode trees balanced, chains along the tree, ECO route
======================================================================

Flow of commit b5f12c6, stages 7_cts to the views rebuilt in the working
build from the placed database of run 019, then ``signoff run
signoff/dmtrx.toml -j 6 --record`` on the result. The verdict line was::

    SIGNOFF PASS dmtrx: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks passed on the same database (``make
signoff-scripts``: clocks in both modes at SS and FF, cells, scan shift
and the four-state reset simulation), and so did the view checks of the
hand-off views that ``make handoff`` built from it (``make view-checks``:
timing of both modes at SS and FF, pins, abstract).

Shift-mode hold
---------------

Run 019 repaired shift-mode hold at global routing with the early cell
delays of the clk_reg and clk_oam trees derated to 0.6 for that repair
only. The cause was plain in ``scripts/shift_domains.tcl``, which counts
the shift-mode hold endpoints by launching and capturing tree. The short
trees launch about 90 ps early against clk_dsp at scan_clk, and the paths
between trees are functional ones (gearbox, register port, OAM pointers
and flags, reg_*, oam_* and fec_* outputs against budgets at the mean
arrival). No chain crosses a tree, so only the 16 scan_in and 16
scan_out ports carry shift data across trees. The class table is in
the clock and scan chapter of the implementation specification,
section 11.7.

The derate is gone. Delay buffers on the scan_clk input of the clk_afe,
clk_oam and clk_reg muxes now bring each tree's mean register arrival,
averaged over SS and FF, to within 10 ps of the clk_dsp mean (the
gearbox's, for clk_afe). The following table gives the shift-hold
stage's own report (``build/flow/reports/shift_clocks.txt``).

======  ======  ========  ========  ========  ========  ========  =======
Round   Corner  clk_dsp   gearbox   clk_afe   clk_oam   clk_reg   Buffers
======  ======  ========  ========  ========  ========  ========  =======
before  SS      305.3     295.9     277.0     198.4     165.3     0
before  FF      178.8     175.2     161.9     102.5     87.1      0
after   SS      307.1     297.6     299.9     312.2     315.3     15
after   FF      179.5     175.9     174.2     165.1     169.8     15
======  ======  ========  ========  ========  ========  ========  =======

Routed, the short trees came out about 23 ps earlier and clk_dsp 6 to
15 ps later, and the worst shift hold read -16.3 ps. The shift session of
the ECO stage runs the same balance on the extracted routes (6 more
buffers, worst -1.7 ps) and repairs only what still fails, at a 5 ps
margin. The hold figures and the buffers of the shift repair are listed
below, from sign-off (hold) and the stage logs (buffers).

========================================  ==================  ==================
Figure                                    Run 019             Run 023
========================================  ==================  ==================
Hold, shift, SS / TT / FF                 +25.8 / +12.3 /     +3.6 / +13.4 /
                                          +4.6 ps             +4.5 ps
Worst shift hold at global routing,       -107.4 ps on 105    -9.6 ps on 4
ahead of the repair                       endpoints           endpoints
Hold buffers of the shift-hold stage      1,024               179
Hold buffers of the shift ECO             0                   14
Delay buffers at the muxes                0                   21
========================================  ==================  ==================

The worst shift hold at SS is now a clk_dsp to clk_oam synchronizer
(u_oam.u_write.near_up into u_oam.u_write_up_sync.meta_q), since the
balance leaves clk_oam about 9 ps after clk_dsp at SS.

Scan chains along the tree
--------------------------

The stitch stage orders the chains by placement only. 3,938 of the 9,889
hops then joined flops under different leaf buffers, 2,409 of those hops
carried hold buffers, and the hops held 2,658 hold buffers of their own
(``runs/hold_buffers.rst``). The tree stage now restitches every domain
along its tree (``flow/chains.tcl``) before its timing repair: 815 hops
between leaves, for 19,608 um of hop wire against 18,956 um. The
following table compares the hold buffers by class (``make
hold-buffers``).

========================  ============  ============
Class                     Run 019       Run 023
========================  ============  ============
scan chain hop            2,658         251
gearbox crossing          422           419
macro read                214           202
macro write               2,820         2,751
reset and synchronizer    281           31
port                      1,890         1,538
register crossing         232           36
other                     611           514
total                     9,128         5,742
share of cell area        6.66%         4.29%
========================  ============  ============

By stage, the repairs inserted 5,451 buffers at the tree (7,975 in run
019), 98 at global routing (129), 179 in shift (1,024) and 14 in the
shift ECO (0). Cell area fell from 9,996 to 9,759 um2, wire length went
from 334,107 to 335,894 um, setup at SS from +15.8 to +17.6 ps, and hold
at FF in func mode from +4.6 to +4.9 ps.

ECO route
---------

With a real miss in shift, the ECO routed for the first time since run
018, and every incremental detailed route on this database stopped on
DRT-1231 (``Pin u_loader.first_valid1_q$_SDFF_PP0_/SE does not have
access point``), on a net it had not touched. ``flow/eco_func.sh`` now
reruns the func session with the nets of such a pin and of its
neighbours within 1 um taken off, as it did for DRT-0206. The router then
kept 8 spacing violations over 16 passes, all on the clock trunk nets
against the rails and an ICG: it had checked the trunk's existing wires
against their non-default rule again and ripped pieces up. The rule is
now taken off the three trunk nets for the ECO route only, and the
second attempt ended with 0 violations in 3 passes. A violation left
after the ECO route now stops the stage. With a 15 ps margin the shift
ECO had put 231 buffers on 184 endpoints for one miss of 1.7 ps, so the
ECO sessions now repair only when a path fails, at 5 ps.

Not checked here
----------------

The run reused the placed database of run 019, and the DRC deck ran on
the default draw of 56 windows only. A clean checkout of the same flow
is run 024.
