Run 031: starting point of the 1,200 MHz grade
==============================================

The grade was built with ``make grade-cts`` at commit 6e91d25: release
1.1's patched sources, the base flow's settings and scripts, and only the
clk_dsp and clk_afe periods changed (833.3 and 6,666.4 ps). Synthesis wrote
the same netlist as the ECO's synthesis of release 1.1 (1_synth.v hash
567e097aaadb60ca), because ABC's delay goal is a flow setting and stays at
700 ps. The stages ran on 8 threads beside other builds: placement 499 s,
stitching 117 s and the tree 411 s. The analyses are ``make
grade-place-slack`` and ``make grade-cts-slack`` (scripts/stage_slack.tcl
and scripts/worst_paths.tcl on placement parasitics, ideal clocks at
placement and propagated clocks after the tree). Their reports are in
runs/031_grade_start.txt, and runs/031_grade_tree.png shows the placed
cells after the tree.

A first build at 833.333 ps read -33.3 ps at placement and -1.2 ps after
the tree (2 endpoints), but sign-off's early run on it failed ``sdc``::

    fail target/clk_dsp: 0.83333 ns (at most 0.8333), the shortest period of any mode, against the design's target_ns

The grade's SDC periods were set to the design file's targets (833.3 and
6,666.4 ps), after which the early run on the tree checkpoint passed
lock, sdc (24 of 24), constrained, exceptions and taps. The figures below
are those of the second build.

1 Figures
---------

The grade is compared with the base build of release 1.0.1 (run 026) at
the same stages in the following table. Placement figures are the flow's
own report, with scan_en released and ideal clocks. Tree figures come from
stage_slack.tcl, with the SDC's case analysis.

=================================  ===============  ===============
Figure                             Base, run 026    Grade, run 031
=================================  ===============  ===============
Setup WNS at SS, placement         +9.6 ps          -26.7 ps
Setup TNS at SS, placement         0                -125.5 ps, 7 ep.
Setup WNS at SS, after the tree    +0.4 ps          +0.4 ps
Endpoints within 50 ps, tree       124              303
Hold WNS at FF, func, tree         +1.3 ps (port)   +11.9 ps
Cells after the tree               70,009           70,261
SLVT share after the tree          0.49%            0.58%
RVT share after the tree           7.97%            7.85%
clk_dsp latest sink at SS, tree    400.9 ps         407.1 ps
clk_afe latest sink at SS, tree    398.8 ps         423.7 ps
=================================  ===============  ===============

Every failing endpoint at placement is in the loading engine (exp2
mantissa adder and the check_q compare, 21 cells deep); the tone control's
window counter follows at +2.7 ps. The tree stage's repair brought every
clk_dsp endpoint to at least +0.4 ps with 252 more cells than the base and
62 more SLVT cells. clk_afe, clk_oam and clk_reg keep more than 2.3 ns of
setup slack. Hold in shift mode reads -180.8 ps at the tree, as in the
base, because that mode is repaired on global routes by the shift-hold
stage.

The endpoints within 50 ps of setup after the tree are given by unit in
the following table.

==================  ========  =================
Unit                WNS ps    Endpoints 0-50 ps
==================  ========  =================
equalizer           +0.5      94
LMS update          +0.5      55
loading engine      +0.4      47
FFT rotator         +2.3      43
KK front end        +3.2      26
FFT butterfly       +3.1      17
tone control        +3.9      14
SNR estimator       +28.9     5
FFT delay line      +40.9     2
==================  ========  =================

2 Worst paths by class
----------------------

Of the 20 worst setup endpoints after the tree, 11 are equalizer adder
rows captured 25 to 53 ps early (beat_first_i, select_low_q and
select_high_q launch into merge_rows), 2 are the loading engine's exp2
mantissa and divider (4 to 6 MAJ, 20 to 22 cells), 3 the FFT rotators
(4 MAJ, captured 25 to 54 ps early), and one each the LMS update
(step_clamped_q into tap_data, 33 ps early), the FFT butterfly, the KK
CORDIC and the tone control's window counter (52 ps early). The 20th is
the clk_dsp reset synchronizer into the loading engine's clock gate, a
93 um wire whose capture at the gate is 198 ps early. In the final
database of release 1.0.1, 117 clk_dsp endpoints lie within 55.6 ps (the
period difference) of failing: 35 equalizer, 31 loading engine, 19 LMS
update, 15 FFT rotator, 8 tone control, 6 FFT butterfly, 2 KK and 1 SNR
estimator (runs/worst_paths.rst, section 8). Eleven of the twenty worst
lose 15 ps or more to skew there, and the rest are set by logic and by
flops with 103 to 125 ps of clock-to-output.

3 Closure plan
--------------

The grade is to be closed without an RTL change. The plan below takes
each class with the lever that the paths point to, in the order in which
the next runs should try them. Each is judged at global route before a
detailed route is started.

=====================  ===============================  ==========================================
Class                  Paths                            Lever
=====================  ===============================  ==========================================
Negative skew          equalizer rows (25 to 66 ps      Bring the taps that clock the capturing
                       early), FFT rotator into         registers later, or the launching taps
                       stage 7 (54 ps), window counter  earlier, in the tap and band structure;
                       (52 ps), LMS into tap_data       then useful skew by delay buffers on the
                       (33 to 44 ps)                    capture leaves (insert_buffer -load_pins)
                                                        ahead of repair, within the FF hold margin
Slow launches          step_clamped_q, beat_first_i,    Upsize the launching SDFHx1 with a large
                       select_low_q, FFT stage select   fanout (103 to 125 ps clock-to-output) or
                       (x1 flops, 13 fF and more)       split its load; flops are left to repair
                                                        today
Carry chains and       loading engine divider, exp2     SLVT on the critical cones (0.58% used of
adder trees            and compare (20 to 22 cells),    35% allowed), with a setup margin in the
                       equalizer XOR trees, FFT         tree-stage repair, then power recovery;
                       rotator MAJ chains, KK CORDIC    ABC's delay goal from 700 to about 645 ps,
                                                        the 1,200 MHz budget of section 9.8
Placement              loading engine registers in      Keep u_loader beside u_tone.u_access
                       the north-west, 40 um from the   (check_q is fed from shadow_a_delay_q);
                       tone access that feeds check_q   timing-driven weights or a soft region
Clock gate enable      reset synchronizer into the      Move the synchronizer or buffer its
                       loading engine's gate (93 um)    output next to the gate
Insertion delay        clk_afe latest 423.7 ps at the   Watch at global route against the 350 ps
                       tree estimate (base 398.8)       limit (the base ended at 315.3 ps)
=====================  ===============================  ==========================================

Hold at FF is +11.9 ps after the tree. Useful skew and faster cells both
take from it, so every step is to be followed by the hold-buffer count
against the 10% of cell area that the specification allows (4.17% in the
base).

4 Global route
--------------

With time left, the same build was taken through global routing and the
shift-mode hold stage (``make grade-groute``, commit 9c9f5d4, which adds
only the target), still with the base settings. The flow's own reports,
on global-route parasitics, are compared with the base build below.

=================================  ===============  ===============
Figure                             Base, run 026    Grade, run 031
=================================  ===============  ===============
Setup WNS at SS after repair       +0.1 ps          +0.1 ps
Hold WNS, func, after repair       -2.8 ps          +10.0 ps
Shift hold after its repair        +14.7 ps         +14.3 ps
Overflow                           0                0
clk_dsp latest sink at SS          332.4 ps         332.9 ps
clk_afe latest sink at SS          333.9 ps         338.7 ps
Cells after the legalization       70,112           70,427
=================================  ===============  ===============

The repair at global route holds every clk_dsp endpoint at its 0 ps
target again. After the shift-mode stage the grade has 70,608 cells,
0.80% of them SLVT. Clock arrivals are those of the flow's estimate after
the tree balance. On
placement parasitics the same checkpoint reads +8.9 ps with 259 endpoints
within 50 ps, led by the FFT rotator, tone control, equalizer and KK
front end. The base gained 6.9 ps from global route to its final
database; whether the grade gains as much is for the detailed route to
show, and the levers above remain the plan if it does not.

5 Not run
---------

The grade was not routed in detail, and no stage after the shift-mode
hold stage was run. Setup at TT and FF, insertion delay on extracted
parasitics, power and drop were not measured, and no sign-off beyond the
early run was made. No flow setting other than the two periods was
changed.
