=============================================
Run 020: make signoff from a clean checkout
=============================================

``make signoff`` ran in one piece on a fresh clone of commit 3b73341 (the
flow of commit 2fc0f29 with the pending list and runs/signoff.csv of run
019), with an empty HOME and 8 threads. It rebuilt every stage from
synthesis to GDS and the views, ran the sign-off command in full and then
the project's own checks, in 93 minutes; a CI run on another clone shared
the machine for the first 20 of them. The verdict lines are kept in
020_clean_signoff_report.txt.

Verdict: SIGNOFF PASS, 28 checks passed. The lock check had nothing to
compare there, because the clone's parent folder holds no locked copy; it
passed in run 019 in the working tree. The record check compared this
run's figures with those of run 019 and passed. The project's own checks
all passed.

The build is not bit-identical to run 019: the synthesized netlist lists
its cells in another order (same inputs, same cell counts), and from
global routing on the figures differ by a few picoseconds, as below.

==============================  ===================  ===================
Figure                          Run 020              Run 019
==============================  ===================  ===================
setup slack, func SS            +18.2 ps             +15.8 ps
hold slack, func SS / TT / FF   +18.2 / +11.4 / +4.1 +16.7 / +12.3 / +4.6
hold slack, shift SS            +27.6 ps             +25.8 ps
clk_dsp latest, skew (SS)       318.9, 53.6 ps       318.3, 56.3 ps
clk_afe latest, skew (SS)       304.4, 56.7 ps       302.3, 55.3 ps
hold buffer area                6.66%                6.66%
SLVT cells                      0.57%                0.60%
IR drop, worst rail             2.63%                2.63%
standard cells                  73,911               73,903
==============================  ===================  ===================

The database and GDS of this run stayed in the clone's build folder; the
figures of the README are those of run 019.
