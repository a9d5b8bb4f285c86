====================================
Run 019: full sign-off, SIGNOFF PASS
====================================

The flow of commit 2fc0f29 was rebuilt from the clock tree stage to GDS
and the hand-off views by ``make backend`` on 8 threads, with the halfway
buffers to far registers that run 018 called for. The sign-off command
then ran in full with ``-j 8 --record``, both modes at SS, TT and FF, in
16 minutes, followed by ``make signoff-scripts``. The verdict lines are
kept in 019_signoff_report.txt and the figures in runs/signoff.csv.

The tree stage found two registers more than 50 um from their leaf
buffer, the two flops of the clk_afe reset synchronizer, and gave each a
BUFx12 halfway. Their clock slew at TT fell from 70.2 ps to at most
28.1 ps, the worst of any register's clock pin, and clk_afe's latest register moved from
276.7 to 302.3 ps at SS (skew 55.3 ps). Global routing ended with no
overflow (17.4% of the capacity used), the detailed router with no
violation after 21 minutes, and both ECO sessions found no violation and
wrote the routed database through.

Verdict: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels
and faults had nothing to judge, and the record was written by this run.
The project's own checks passed: clocks in both modes at SS and FF,
cells, scan shift through all 16 chains on the final netlist, and the
four-state reset simulation.

==============================  ======================================
Figure (run 019)                Value
==============================  ======================================
setup slack, func SS / TT / FF  +15.8 / +250.8 / +343.2 ps, TNS 0
hold slack, func SS / TT / FF   +16.7 / +12.3 / +4.6 ps, TNS 0
setup slack, shift SS           +6,769 ps
hold slack, shift SS / TT / FF  +25.8 / +12.3 / +4.6 ps, TNS 0
clk_dsp latest, mean, skew (SS) 318.3, 288.0, 56.3 ps
clk_afe latest, mean, skew (SS) 302.3, 253.9, 55.3 ps
clock slew at registers, TT     28.1 ps worst
hold buffer area                6.66% of cell area (9,128 buffers)
SLVT cells                      0.60%
IR drop, VDD / VSS              2.36% / 2.63%
power, workload                 149.1 mW (106.6 mW in the macros)
standard cells                  73,903 in 9,996 um2, 57.3% of the core
wire length                     334,107 um, M2 to M7
DRC, routing, LVS               0 markers judged, 0 opens, 0 shorts
==============================  ======================================

Left out by the sign-off run, as its notes say: the DRC deck ran on 56 of
the die's 276 windows (the default draw), and 91,169 markers in 18 rules
that stock blocks break too are not judged; ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was
extracted; the macros are black boxes taken as their LEF pins, and their
timing (typical view only), power and drop are estimates; the RTL against
netlist comparison rests on 20,000 random cycles for 3 of 31,437 compare
points and compares with scan_en and scan_mode at 0.

Four further draws of the DRC windows on the same GDS
(``signoff run --only drc --seed N`` for N = 1 to 4, each with its own
--out) passed as well, each on 56 windows. How many of the 276 windows
the five draws cover together was not computed.
