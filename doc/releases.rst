===========================
Morwong-DMTRX Release Notes
===========================

``dmtrx``, the receive DSP of one lane of a four-lane direct-detection
access transceiver, is hardened on ASAP7 and has been released as 1.0,
1.0.1, 1.1, 1.2, 1.2.1 and 1.3. Release 1.0.1 is the block at 1.125 GHz,
release 1.1 changes one register's reset value by an ECO on its layout,
and release 1.2 is a 1,200 MHz grade of release 1.1 with a layout of its
own. Release 1.0 was replaced by 1.0.1, and release 1.2.1 changes how the
releases are built and judged but no layout. Release 1.3 builds all three
layouts again with the clk_dsp trunk at its rule's width and the
shift-mode spread met, and is the current release.

Every figure in these notes names the run that made it. The run records
are kept under ``runs/`` by run number, and the sign-off records in
``runs/signoff.csv``.

1 Releases
==========

1.1 Commits and configurations
------------------------------

The releases up to 1.2 are listed in the following table with their
commits and sign-off configurations.

=======  =======  =======================  ==========================================
Release  Commit   Configuration            Contents
=======  =======  =======================  ==========================================
1.0      47e40fd  signoff/dmtrx.toml       first release at 1.125 GHz, replaced by
                                           1.0.1 (section 2)
1.0.1    301b549  signoff/dmtrx.toml       the RTL, constraints and configuration of
                                           1.0 with a repeatable flow (section 3)
1.1      8ff9d2e  signoff/dmtrx_eco.toml   ENERGY_BUDGET reset value, by ECO on the
                                           1.0.1 database (section 4)
1.2      1f5c046  signoff/dmtrx_1200.toml  the 1,200 MHz grade of 1.1, with its own
                                           layout (section 5)
=======  =======  =======================  ==========================================

Release 1.2.1 keeps the three layouts and their configurations (section
6). Release 1.3 builds the three layouts again on the same
configurations (section 7). Release 1.4 mends the RTL and constraints and
builds the three layouts again (section 8). The commits and release runs
of 1.2.1, 1.3 and 1.4 are named in the README's release table.

1.2 Building and judging
------------------------

``make signoff`` rebuilds every release from a clean checkout and judges
each, outside CI. Release 1.0.1 is built to GDS and its views and judged
by ``make signoff-base``, and the release 1.1 ECO is then made on its
database and judged by ``make eco-signoff``. The grade of release 1.2 is
built in ``build/g1200`` beside them (``make grade-backend``) and judged
by ``make grade-judge`` once release 1.1's final database exists, since
the grade's frozen table reads it. ``make grade-signoff`` does both on
its own. Each side writes its own log, every step always runs, and the
target fails if any fails. ``make signoff SIGNOFF_FLAGS=--release`` judges the release
bars as well. Only a run of the ``signoff`` command that ends in SIGNOFF
PASS is signed off.

Every view of release 1.0.1 is rebuilt from a clean checkout by the
following targets, into ``build/handoff``, after the flow stages that
``make handoff`` runs itself::

    make handoff        # GDS, LEF, Liberty SS and FF, netlist, SPEF SS and FF, SDC per mode, offset table
    make view-checks    # the hand-off SDC, pins and abstract against the flow and the RTL

Liberty at SS and at FF is each written by a run of its own.
The LEF, both Liberty models and both SDCs are committed under
``views/``, and sign-off compares them with the ones just built. After a
flow change, ``make handoff update-views`` copies the new ones there.
``make compare-builds OTHER=path/to/build`` compares this checkout's
build with another one stage by stage. Integration reads the integration
notes with the views.

``make worst-paths`` and ``make hold-buffers`` report the final
database's worst paths and its hold buffers by class, and ``make
slack-histogram`` counts the clk_dsp endpoints under a setup slack at SS
by unit and class (runs/worst_paths.rst, runs/hold_buffers.rst). ``make
stage-slack`` and ``make stage-hold`` give the slack by clock and unit of
a placed or clocked checkpoint. The grade's own targets are given in
section 5.5.

1.3 Status
----------

The block is signed off and released as 1.0.1. Release 1.1 is signed off
on its own configuration, and release 1.2 on its own configuration with
its own layout and views. Releases 1.3 and 1.4 replace the three layouts
and their views, each judged on the same configuration as before. Release
1.4 changes the RTL for the faults of section 8.1, and the RTL is
otherwise frozen: a later RTL change needs a reason from a report, a
review or a failing test. The outline is a core
of 110.16 x 222.48 um in a die of 114.48 x 226.80 um (die_area_um2
25,964, a locked goal of at most 25,965) at 53% starting utilization. The
design is flat, so flat timing across a hierarchy does not apply.

The following are closed:

* the functional and interface specifications and the design review
  record
* the bit-exact model and its tests
* the RTL of every unit at TAPS = 33
* the testbench's twelve runs, capture clocking among them, with
  coverage, mutants and gate-level runs passing
* the constraints by mode and the flow from synthesis to GDS
* 16 scan chains, restitched along the clock tree
* the clock trees, with the clk_dsp trunk routed under a non-default rule
  on M6 and M7 and kept at its width through every route since release
  1.3, tap trees balanced on global routes, clk_afe balanced with the
  gearbox, the macro clocks on the register tree and the shift-mode trees
  balanced at scan_clk, with the spread over all of them within 80 ps
* hold in both modes at SS and FF
* the ECO stage with its retries
* every check of the sign-off command, the planted faults of the
  project's own checks among them
* the project's own clock, cell, scan, four-state reset, rule spacing
  and trunk width checks
* the hand-off views with their checks, and the integration notes

The sign-off runs leave out the following, as their notes say:

* DRC runs on 56 of the die's 276 windows (the default draw). Four
  further draws of 56 windows passed on run 019's GDS
  (runs/019_signoff_pass.rst). Markers in 18 rules that stock blocks
  break too are not judged.
* ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins
  and no device is extracted.
* The macros are black boxes, and their timing (typical view only),
  power and drop are estimates.
* The netlist comparison rests on random cycles for 3 of 31,437 points.
* The equivalence and crossing checks compare functional mode only.

2 Release 1.0
=============

2.1 Build and verdict
---------------------

Release 1.0 is commit 47e40fd. Its build is run 024
(runs/024_release.rst), a clone of commit b5f12c6 outside the working
build and with an empty HOME, built by ``make signoff`` in 81 minutes on
8 threads. The views stage was run again at commit 8ec7fd8, which changed
that stage's final timing report, and the clone was then brought to the
release commit, which differs from it only in views/, runs/ and
documents. There ``make signoff SIGNOFF_FLAGS=--release`` found every
stage up to date and ended as follows::

    PASS  faults       5 of 5 items passed, 230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

The project's own checks then passed (clocks in both modes at SS and FF,
cells, scan, reset), and so did the six view checks. The command took
1,532 s (26 minutes) in all.

2.2 Clean checkout
------------------

Release 1.0 did not rebuild from a clean checkout. A clean clone of
commit 1c71845 built by ``make signoff SIGNOFF_FLAGS=--release`` wrote a
different synthesized netlist (62,260 cells against the release build's
62,246), so every later stage laid out a different design. That build
reached the func ECO with 3.8 ps of hold where run 024 had needed hold
buffers, and the ECO's retry then missed the pin
``u_tone.tap_low_q\[38\]$_DFF_P_/SE`` because its name lost its
backslashes in a Tcl list. The committed views of 1.0 also held only for
the build that they came from. Release 1.0.1 fixes all three.

3 Release 1.0.1
===============

3.1 Flow changes
----------------

Release 1.0.1 is commit 301b549. It changes nothing in the RTL, the
constraints or the sign-off configuration of release 1.0. It changes the
flow so that every build of one commit is the same:

* Synthesis sorts the design by name after each ``splitnets``, whose
  order had followed memory addresses, so ABC mapped the netlist
  differently from run to run.
* ``optimize_mirroring`` is left out after placement and after the clock
  tree, because this OpenROAD build mirrors a few different cells each
  run.
* The tree stage, the chain step and the ECO order OpenDB handles by
  name.
* The func ECO passes the router's pin and net names through a file, so
  a register of a vector (``u_tone.tap_low_q\[38\]$_DFF_P_``) is found.
  It repairs slew and capacitance on the extracted routes and fails when
  a pin is left over its limit.

3.2 Builds
----------

Run 025 (runs/025_repeatable_build.rst) built two clean checkouts of the
flow of commit 6755acd side by side and compared them with ``make
compare-builds``. The synthesized netlist, every stage's checkpoint, the
final DEF and netlist, and the LEF, Liberty and SDC views were equal
byte for byte, and the SPEF and GDS differed only in their dates. The
first build was judged by the ``signoff`` command with ``--record``
(figures in runs/signoff.csv), by the project's own checks on the same
database (``make signoff-scripts``, ``make view-checks``) and by the
bench on the RTL. The release commit holds that build's views and its
sign-off record.

Run 026 (runs/026_release.rst) is a clean clone of the release commit
itself, with an empty HOME, built by ``make signoff
SIGNOFF_FLAGS=--release`` with nothing brought in from a later commit. It
ended as follows::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 225 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

The project's own checks (clocks in both modes at SS and FF, cells, scan,
reset) and the six view checks then passed. The command took 4,885 s, 58
minutes of it the flow on 8 threads. Its netlist, checkpoints, final DEF
and views were equal to run 025's byte for byte, apart from the dates in
SPEF and GDS. Run 032, the clean build of the flow of commit fbf6a39
judged at commit c66ffcd, gave the same files again (section 4.5).

After the release commit only the README and runs/ changed for release
1.0.1, until the work on the 1,200 MHz grade changed the bench and the
form of the func SDC (section 4.5).

3.3 Targets and results
-----------------------

The figures of run 025 are given in the following table, with the
source of each: the sign-off command, the project's own checks or the
bench on the RTL. Figures that rest on the macros' typical-only views are
estimates. Slack is the worst over all paths of the mode, and every total
negative slack is 0.

==================================================  ======================  ============================  ====================
Target                                              Limit                   Measured                      Run
==================================================  ======================  ============================  ====================
Throughput, delivered bits (workload)               at least 3,700 Mb/s,    3,705.8 Mb/s                  025, sign-off bench
                                                    bring-up loading
Latency, first ADC word to last FEC word            at most 1,250 cycles    1,145 cycles                  025, sign-off bench
Outline, die_area_um2, locked                       at most 25,965 um2      25,964 um2 (die 114.48 x      025, sign-off goals
                                                                            226.80 um)
Setup, func, SS / TT / FF                           0 ps                    +7.0 / +257.3 / +397.4 ps     025, sign-off slack
Hold, func, SS / TT / FF                            0 ps                    +22.9 / +16.7 / +5.2 ps       025, sign-off slack
Setup, shift, SS / TT / FF                          0 ps                    +6,844 / +7,129 / +7,283 ps   025, sign-off slack
Hold, shift, SS / TT / FF                           0 ps                    +1.6 / +9.0 / +5.2 ps         025, sign-off slack
Insertion delay at SS, clk_dsp (latest, mean)       at most 350 ps          340.7 ps, 308.0 ps            025, own clock check
Insertion delay at SS, clk_afe (latest, mean)       at most 350 ps          315.3 ps, 274.5 ps            025, own clock check
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           55.6 / 46.1 / 1.6 / 1.9 ps    025, own clock check
Clock slew at registers, TT                         at most 60 ps           26.8 ps                       025, sign-off clocks
Scheduled offsets                                   early, at most 120 ps   none needed                   signoff/offsets.tsv
Hold buffers                                        under 10% of cell area  4.17% (5,566 buffers)         025, own cell check
SLVT cells                                          at most 35%             0.51%                         025, own cell check
Static IR drop, worst rail, each SRAM at 2.5 mW     at most 3%              2.63% (VSS), 2.36% (VDD)      025, sign-off ir
Routing, DRC, LVS                                   clean                   0 opens, 0 router and 0 deck  025, sign-off
                                                                            violations, 0 LVS opens or    routing, drc, lvs
                                                                            shorts
Scan chains                                         16, each under 1,000    16, at most 748 flops, all    025, own scan check
                                                    flops                   shift
Hand-off views rebuilt equal to views/              equal, Liberty within   5 of 5 equal                  025, sign-off
                                                    1%                                                    rebuilt
Mutants caught (all, control)                       26 of 30, 14 of 20      28 of 30, 18 of 20            025, sign-off
                                                                                                          mutants
Coverage, lines and branches                        90%                     99.2%, 97.4%                  025, sign-off
                                                                                                          coverage
Gate-level runs, synthesized and final netlists     all pass                24 of 24 items                025, sign-off
                                                                                                          gatesim
Planted faults of the own checks                    all caught              5 of 5 at release             026, sign-off faults
Cells (planned size)                                52,000, corrected to    62,086                        025, sign-off size
                                                    62,000
Cells, synthesized                                  at most 156,000,        60,088                        025, sign-off size
                                                    buffers and ties aside
                                                    (locked ceiling
                                                    ``cells`` 104,000)
==================================================  ======================  ============================  ====================

3.4 Throughput, cell count and power
------------------------------------

The throughput of run 025 counts every bit delivered to the FEC decoder
between fec_last markers at the bring-up loading of 7 bits on every tone,
right or wrong, so it is not an error-free rate. At the default carrier
the tone SNR is about 18.1 dB (design review record, item M2), too low
for 7 bits per tone, and 8.3% of the bits on tones 1 to 255 are wrong
(about 149 a symbol), while the 7 bits of tone 0 carry no data. From the
SNR it measures, the loading engine at its register reset values gives
1,387 bits per symbol (2,868.3 Mb/s), whose bit error ratio is also 8.3%.
No error was counted in 293,600 bits at 734 bits per symbol (1,517.9
Mb/s), with ENERGY_BUDGET lowered to 0x260DFC14. These figures come from
the model (``python3 -m model.loading_figure`` at commit 00f86fe, 400
symbols a loading), not from the RTL bench, and review item M2 stays open
as a performance limit (functional specification, section 10.2).

The ``cells`` setting of the locked limits (104,000) is a ceiling, set at
twice the requirements' estimate on purpose, because synthesis settings
alone move a cell count by about half. It states no requirement of its
own, and the planned size stays the specification's corrected 62,000.

Power in the workload is 148.8 mW at TT (run 025), 106.6 mW of it in the
14 macros. Each macro is counted at the power of its typical Liberty view
plus the 2.5 mW that the locked limits set for it (``macro_mw``), so the
macros' share is an estimate. The final database of run 025 holds 70,266
standard cells in 9,739 um2, 56.8% of the core.

3.5 Open items
--------------

The following items are open for release 1.0.1:

* Performance. The tone SNR of the KK front end without upsampling is
  about 18 dB (review item M2), which no change inside the requirements'
  sample rate removes. It stays a listed limit with no architecture
  change. The throughput target is met in delivered bits at the bring-up
  loading, of which 8.3% are wrong at the default carrier (section 3.4).
* Mutants. Four survivors of the judged draw remain (D:2, D:7, D:90,
  D:106), each described in the top-level verification document with why
  no reachable state shows it.
* Flow repeatability. This is closed for one machine. Two clean builds of
  one commit write the same netlist, checkpoints, DEF and views byte for
  byte (run 025), and the SPEF and GDS views differ only in their date
  fields. Another machine with the same tool builds is expected to repeat
  them, but none was tried.
* Margins. The worst hold slack is 1.6 ps in shift mode at SS, on the
  register port's input reg_wdata[30], and 5.2 ps at FF in both modes.
  The worst setup slack is 7.0 ps at SS in func mode, and the clk_dsp
  tree's latest sink reaches 340.7 ps of the 350 ps allowed (run 025).
  All pass, with less margin than run 024 had
  (runs/025_repeatable_build.rst).
* Skew in shift mode. The 80 ps skew target is met within each of the
  four trees, which the own clock check judges as the domains. Over all
  registers on scan_clk in shift mode the spread is 88.1 ps at SS (run
  025, 80.5 ps in run 024), because the short trees are balanced against
  the mean of clk_dsp. If scan_clk counts as one domain in shift mode,
  this misses the target. Shift-mode hold passes at every corner. The
  item stands for release 1.1 as well.

4 Release 1.1
=============

4.1 Reset value
---------------

Release 1.1 is commit 8ff9d2e, from which run 028 was built. It changes
the power-up value of ENERGY_BUDGET from 0xFFFFFFFF to 0x1AE89F99. At the
old value the engine's first loading on reset values let the far end
raise its signal power until the CSPR fell to 8.3 dB, and 8.3% of the
bits were wrong, so firmware had to program the register before the
first loading run. The new value is the largest budget, in steps of
2^(1/4), that counts no error over 400 symbols on each of the data seeds
2201, 2301, 2401 and 2501 in the model, lowered one more step as a
margin. It gives 626 to 633 bits per symbol with no error counted
(functional specification, section 10.2).

4.2 ECO stage
-------------

The change is made as an ECO on the final database of release 1.0.1,
with no new full build. The checkout's RTL, model, bench and flow stay
those of 1.0.1, so ``make signoff-base`` still rebuilds 1.0.1, and ``make
signoff`` makes the ECO after it. eco/budget.patch holds the RTL, model
and test changes. ``make eco-budget`` applies it to a copy under
build/eco, synthesizes the copy with the flow's own script, carries the
next-state cones of the 15 changed register bits into the database by
register name, sweeps the old gates, places the new ones with every other
cell fixed and reroutes the changed nets. ``make eco-signoff`` runs the
stage, ``signoff run signoff/dmtrx_eco.toml`` (the same locked limits, a
frozen table against the 1.0.1 database and goals of its own) and the own
checks and view checks on the ECO database. The ECO's LEF, Liberty and
SDC views are committed under eco/views, and its LEF equals that of
1.0.1.

4.3 Runs 027, 028 and 029
-------------------------

Run 027 (runs/027_budget_eco.rst) made the ECO on build A of run 025,
equal to the 1.0.1 build, in 1,407 s on 8 threads. Its sign-off ended as
follows, and the own checks and the six view checks passed::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS dmtrx_eco: 30 passed; not applicable: antenna, levels, faults, record

Run 028 (runs/028_budget_eco_clean.rst) is the full run from a clean
checkout. The clean build of release 1.0.1 of run 026 was brought to
commit 8ff9d2e, which changes none of its stages' inputs, and then ``make
eco-signoff SIGNOFF_FLAGS=--record`` was run. The ECO's database and views
came out equal byte for byte to run 027's, and it ended in ``SIGNOFF PASS
dmtrx_eco: 30 passed`` with the own checks and the six view checks
passing (3,522 s in all). Its figures, recorded as the dmtrx_eco rows of
runs/signoff.csv, equal run 027's.

The ECO's check for routing violations left after its route was seen
failing in run 029, on a start database with a planted frame around one
new gate (``make eco-route-check-demo``).

4.4 Figures
-----------

The figures of run 027 are given in the following table.

==================================================  ======================  ============================  ====================
Target                                              Limit                   Measured                      Run
==================================================  ======================  ============================  ====================
Cells moved, added, removed (ECO goals)             0, 47, 34               0, 47, 30                     027, sign-off goals
Nets rerouted (ECO goal)                            at most 200             149                           027, sign-off goals
Frozen table                                        pins, pin order,        0 changes, 30 removed cells   027, sign-off frozen
                                                    outline, clock tree     excepted
                                                    and placement
                                                    unchanged, removed
                                                    cells excepted
Equivalence with the patched synthesis              proved                  9,919 of 9,919 registers, 86  027, sign-off equiv
                                                                            of 86 outputs
Setup, func, SS / TT / FF                           0 ps                    +8.7 / +258.4 / +398.0 ps     027, sign-off slack
Hold, func, SS / TT / FF                            0 ps                    +23.2 / +16.7 / +5.2 ps       027, sign-off slack
Setup, shift, SS / TT / FF                          0 ps                    +6,846 / +7,130 / +7,283 ps   027, sign-off slack
Hold, shift, SS / TT / FF                           0 ps                    +2.7 / +10.8 / +5.2 ps        027, sign-off slack
Insertion delay at SS, clk_dsp (latest, mean)       at most 350 ps          340.7 ps, 308.1 ps            027, own clock check
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           55.6 / 46.1 / 1.6 / 1.9 ps    027, own clock check
Hold buffers, SLVT cells                            under 10%, at most 35%  4.17%, 0.51%                  027, own cell check
Static IR drop, worst rail                          at most 3%              2.63% (VSS)                   027, sign-off ir
Routing, DRC, LVS                                   clean                   0 opens, 0 violations         027, sign-off
                                                                                                          routing, drc, lvs
Throughput, latency (patched bench)                 at least 3,700 Mb/s,    3,705.8 Mb/s, 1,145 cycles    027, sign-off bench
                                                    at most 1,250 cycles
Mutants, coverage (patched RTL)                     26 of 30 and 14 of 20,  28 of 30 and 18 of 20, 99.2%  027, sign-off
                                                    90%                     and 97.4%                     mutants, coverage
Power, workload                                     none                    148.8 mW                      027, sign-off power
==================================================  ======================  ============================  ====================

4.5 Later commits
-----------------

Commits after 8ff9d2e change the bench so that it takes other clk_dsp
periods (eco/budget.patch carries the same changes on the new bench) and
let the SDC take its periods from variables whose defaults are those of
1.1. The bench, coverage, mutant and gate-level checks of 1.0.1 and 1.1
on the new bench give the figures of runs 026 and 028 (run 030).

Run 032 (runs/032_make_signoff_clean.rst), a clean checkout of the flow
of commit fbf6a39 built and judged at commit c66ffcd by ``make signoff
SIGNOFF_FLAGS=--release``, wrote the same netlists, checkpoints, DEF and
views as runs 026 and 028, byte for byte. It ended with ``SIGNOFF PASS
dmtrx: 31 passed``, ``SIGNOFF PASS dmtrx_eco: 31 passed`` and every own
and view check passing.

4.6 Open items
--------------

The open items of 1.0.1 (section 3.5) stand for 1.1, apart from the
reset value. The figures of the new reset value come from the model, not
from a bench run on the RTL at the default carrier, and review item M2
stays open. The ECO's views carry the flow's generated first line, which
names make handoff, although make eco-budget wrote them.

5 Release 1.2: the 1,200 MHz grade
==================================

5.1 Clocks and limits
---------------------

Release 1.2 is the 1,200 MHz grade of the block, with clk_dsp at 833.3
ps and clk_afe at 6,666.4 ps, still divided by 8 with aligned edges. It
keeps release 1.1's function, outline, pins, modes and port budgets, so
that a chip can take it in place of 1.1. Its limits are the locked
signoff/dmtrx_1200.limits.toml, which holds the base limits with those
periods, 200 ps of setup uncertainty on clk_afe and at least 3,947 Mb/s.
It was closed by implementation alone, with no RTL or test change
(functional specification, section 9.8). Its hand-off views are in
grade/views, and the integration notes give its clocks, figures, power
and drop (section 13).

5.2 Closure
-----------

The grade was closed in the following runs:

* Run 031 (runs/031_grade_start.rst). The base flow with only the
  periods changed reached global routing at +0.1 ps of setup after
  repair, with no overflow.
* Run 033 (runs/033_first_route.rst, runs/033_first_route.txt,
  runs/033_grade_routed.png). That database, routed in detail and taken
  through the ECO, met setup at +8.0 ps at SS, with one clk_dsp endpoint
  under 10 ps (the loading engine's check_q). It missed shift-mode hold at
  SS by 3.2 ps on the OAM write Gray pointer into its synchronizer in the
  clk_oam tree, because the ECO's shift-mode step repairs hold before the
  nets that it adds are routed.
* Run 034 (runs/034_second_eco_round.rst). A second ECO round on the
  first round's extraction (``FLOW_ECO_ROUND=2``, make's
  ``ECO_ROUNDS=2``) put 5 hold buffers on 5 endpoints, and the timing
  group of sign-off passed. The grade runs two ECO rounds, and the base
  keeps one.
* Run 035 (runs/035_grade_levers.rst). A 15 ps setup margin for the
  repairs after the tree and at global routing, with flops free to size
  up to SDFHx2 and SDFHx3, lifted setup after the ECO to +11.9 ps. In that
  layout sign-off's parasitics check read the south clock trunk as partly
  extracted. Run 035's record took the trunk for laid again by the ECO's
  route, but run 039 found its path unchanged (section 6.3).
  Lowering ABC's delay goal from 700 to 645 ps wrote the same netlist
  (run 033), and a power recovery after the repair had not ended its
  first pass after 6 minutes. None of these is kept, and the grade uses
  the base's repair settings and cell choice (grade/settings.tcl).

5.3 Sign-off and release run
----------------------------

Run 036 (runs/036_grade_signoff.rst) took the database of run 034 to its
views. It passed sign-off in full with ``--record`` (``SIGNOFF PASS
dmtrx_1200: 30 passed``) and the project's own checks. Its rows are in
runs/signoff.csv, and its worst paths and slack histogram in
runs/worst_paths.rst, section 9.

Release 1.2 is commit 1f5c046. In run 037 (runs/037_release_1_2.rst) a
clean clone with an empty HOME, built as the flow changed and brought to
that commit, passed ``make signoff SIGNOFF_FLAGS=--release`` for all three
configurations, with the own checks and view checks of each. It ended as
follows (2,241 s with every stage built)::

    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmtrx_1200: 31 passed; not applicable: antenna, levels, faults
    make signoff: releases 1.0.1, 1.1 and 1.2 passed

The grade's run passed rebuilt 7 of 7, frozen 3 of 3 and record 17 of 17.
Releases 1.0.1 and 1.1 rebuilt with the hashes of run 032, and the
grade's final DEF and views equal run 036's. After 1f5c046 only the
README and runs/ changed for release 1.2. Section 6.1 gives why this
pass depended on the stages having been built before.

5.4 Figures
-----------

The grade's figures from run 036 are given in the following table. Slack
is the worst over all paths of the mode, and every total negative slack
is 0.

==================================================  ======================  ============================  ====================
Target                                              Limit                   Measured                      Run
==================================================  ======================  ============================  ====================
Throughput (workload, bench at 833.3 ps)            at least 3,947 Mb/s     3,953.1 Mb/s                  036, sign-off bench
Latency                                             at most 1,250 cycles    1,145 cycles                  036, sign-off bench
Setup, func, SS / TT / FF                           0 ps (5% OCV, 27 ps on  +8.0 / +212.1 / +310.9 ps     036, sign-off slack
                                                    clk_dsp)
Hold, func, SS / TT / FF (8 ps)                     0 ps                    +17.6 / +14.0 / +8.3 ps       036, sign-off slack
Setup, shift, SS / TT / FF                          0 ps                    +6,801 / +7,100 / +7,262 ps   036, sign-off slack
Hold, shift, SS / TT / FF                           0 ps                    +9.2 / +10.9 / +8.3 ps        036, sign-off slack
Insertion delay at SS, clk_dsp / clk_afe            at most 350 ps, latest  333.2 / 318.5 ps              036, own clock check
                                                    sink
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           47.0 / 55.3 / 2.0 / 1.9 ps    036, own clock check
Spread, all registers on scan_clk, shift, SS / FF   at most 80 ps           70.1 / 39.1 ps                036, own clock check
Scheduled offsets                                   at most 120 ps, listed  none needed (empty table)     grade/offsets.tsv
Hold buffers                                        under 10% of cell area  4.13% (5,541 buffers)         036, own cell check
SLVT cells                                          at most 35%             0.80%                         036, own cell check
Static IR drop, each SRAM at 2.5 mW, VSS / VDD      at most 3%              2.76% / 2.47%                 036, sign-off ir
Die area, same outline and pins as 1.1              at most 25,965 um2      25,964 um2, pins, pin order   036, sign-off goals,
                                                                            and outline unchanged         frozen
LEF abstract equal to views/dmtrx.lef               equal                   equal                         036, sign-off
                                                                                                          rebuilt
Power at TT on the workload (leakage)               reported                156.3 mW (1.9 mW), 7.5 mW     036, sign-off power
                                                                            above 1.0.1
Routing, DRC, LVS                                   clean                   0 opens, 0 router and 0 deck  036, sign-off
                                                                            violations, 0 LVS opens or    routing, drc, lvs
                                                                            shorts
Record                                              within 2% of            recorded                      036, --record
                                                    runs/signoff.csv
==================================================  ======================  ============================  ====================

The macros' power and drop rest on their typical views plus 2.5 mW each,
so power and drop are estimates, as for the base. The grade's database
holds 70,625 standard cells in 9,771 um2, 56.9% of the core, with the
same 9,919 registers as release 1.1.

5.5 Make targets
----------------

``make grade-design`` writes the grade's design file (the patched sources
of release 1.1 with the grade's clocks). ``make grade-place``,
``grade-cts``, ``grade-groute``, ``grade-route`` and ``grade-final`` run
its flow to the named stage with the grade's periods and
grade/settings.tcl. ``make grade-backend`` builds its GDS, views and
hand-off folder (build/g1200/handoff), and ``make grade-update-views``
copies its text views and offset table to grade/views. ``make
grade-signoff-scripts`` and ``make grade-view-checks`` run the own checks
and the view checks on it. ``make grade-place-slack``,
``grade-cts-slack`` and ``grade-worst-paths`` report its slack by clock
and unit and its worst paths.

5.6 Open items
--------------

The following items are open for release 1.2:

* Margins. Setup is +8.0 ps at SS on the loading engine's check_q, shift
  hold +9.2 ps at SS and hold +8.3 ps at FF. 280 clk_dsp endpoints lie
  within 55.6 ps of failing at SS (117 in release 1.0.1).
* Levers. The levers of run 035 are kept out, because sign-off read the
  south clock trunk of that layout as partly extracted. The trunk's path
  there equals its path before the ECO (run 039), so the cause of the
  partial extraction is not found. Every released build has passed the
  parasitics check.
* Repeatability. Clean builds repeat the grade's netlist and final DEF
  (11_final.def 4513e1e4d67914ba, equal to run 036's), but not its
  database from global routing on. Run 037's clean clone and the clean
  build of commit d6364f2 wrote build/g1200/11_final.odb as
  9871d51e8f74d349, and run 040's clean clone of release 1.2.1 wrote
  e1c9660d31613422. The grade's 8_groute.odb differs in all three, with
  the same instances, nets, connections and pin access points in the
  same order (run 041). The base's databases repeat in every clean build.
  What differs inside the grade's databases, in data that the DEF does
  not carry, was not found.
* The open items of 1.0.1 and 1.1 (sections 3.5 and 4.6) stand for the
  grade as well, apart from the shift-mode spread, which the grade meets
  (70.1 ps at SS) and its own clock check judges.

6 Release 1.2.1
===============

6.1 What failed
---------------

Release 1.2's ``make signoff SIGNOFF_FLAGS=--release`` passed in run 037
only because its stages had been built before. From an empty build/ (a
clean clone of d6364f2 with an empty HOME, on 15 cores, 8,907 s),
releases 1.0.1 and 1.1 passed with 31 checks each, but the grade failed
``frozen`` ("there is no file build/eco/11_final.odb"), because its
sign-off ran about 20 minutes before release 1.1's ECO database existed.
``--only frozen`` run afterwards passed 3 of 3. Release 1.2.1 orders the
grade's sign-off after that database and changes no layout.

6.2 Changes
-----------

Release 1.2.1 makes the following changes:

a. ``make signoff``. The grade's sign-off waits for release 1.1's final
   database, which its frozen table reads, as a make dependency. Files
   that both sides write are made by one side only or waited for. The
   list of these files is in the Sign-off section of the Makefile.
b. ECO stage. The ECO stage compares the wires of every net under a
   non-default rule before and after its detailed route. It stops, naming
   the net, when a path changed, and writes a table of each net's path and
   width (reports/eco_ruled_wires.txt, or eco2_ruled_wires.txt in a second round). A
   route that lays a trunk net again was planted and stopped the stage
   (run 039).
c. Documents. The README is short, and the release histories are in
   these notes.
d. Layouts. No layout, netlist, database, DEF or view of releases 1.0.1,
   1.1 or 1.2 changes.

The release run of 1.2.1 is named in the README's release table.

6.3 Open items
--------------

The ECO's route takes the non-default rule off the three clk_dsp trunk
nets (clock_feed_out, clock_trunk_north_out and clock_trunk_south_out),
so that the router leaves their paths in place. The router keeps the
paths but writes every segment back at the layer's default width, so the
final layouts of releases 1.0.1, 1.1 and 1.2 carry the feed and trunk at
0.032 um on M6 and M7 in place of the rule's 0.16 um. Run 039 found this
in the databases before and after the ECO of the base and the grade, and
in release 1.0.1's GDS. Every timing, drop and sign-off figure of these
releases was made on that layout, so each stands as given. Keeping the
rule's width changes the layout, and is left to a later layout release.
The check of section 6.2 therefore stops the stage on a changed path and
reports the width without stopping.

7 Release 1.3
=============

7.1 Changes
-----------

Release 1.3 builds the three layouts of releases 1.0.1, 1.1 and 1.2 again
on the same RTL, constraints, pins, outline and sign-off configurations,
with the following changes:

a. Clock trunk. The clk_dsp feed and trunk nets keep their non-default
   rule through every detailed route, the ECO routes included, and the
   final layouts carry them at 0.16 um on M6 and M7. The rule came off in
   the ECO routes of earlier releases because the router of an ECO reads a
   stored wire without its taper, so the pin access that the main route
   had drawn under the default rule on M1 and M2 was judged at the rule's
   doubled spacing beside the rails. The rule now keeps the layer's
   spacing on M1 and M2 (functional specification, section 11.1), and the
   ECO routes keep every trunk path (run 041).
b. Stage check. Every detailed route (the main route, both sessions of
   each ECO round, the 1.1 ECO) records the ruled nets when its session
   starts and stops, naming the net, when one lost its rule, its wire or
   its path, or has a segment narrower than its rule. Two planted cases,
   a trunk laid again and the rule taken off for the route, stop it
   (``make eco-trunk-check-demo``, ``make eco-rule-off-check-demo``).
c. Own checks. The rule spacing check measures the ruled shapes against
   every other net's shapes at the rule's spacing on each layer, and the
   trunk width check measures every M6 and M7 segment of the ruled nets
   in the final GDS. Both run in each configuration's own checks. ``make
   rule-spacing-check-demo``, in ``make ci``, shows the spacing check
   failing on a planted DEF.
d. Shift-mode spread. A register far from its leaf gets its halfway
   buffer from the leaf buffer's input, not its output. This takes a
   level off the clk_afe reset synchronizer, which had set the spread
   over all scan_clk registers (88.1 ps at SS). The clock check judges
   the spread against 80 ps in every configuration.
e. Views. The first line of each Liberty and SDC view names the make
   target that wrote it (make handoff, make eco-budget or make
   grade-backend). The LEF abstract names none, since the grade's
   abstract must equal the base's.

7.2 Trunk and rule spacing
--------------------------

The trunk's drawn width in each final GDS and the rule spacing check's
result are given in the following table, from run 041 and run 042.

=========================  ================================  ======================
Layout                     M6 and M7 segments of the trunk   Shapes closer than the
                           nets, drawn width                 rule allows
=========================  ================================  ======================
1.2.1 base (run 040)       54, all 0.032 um                  0
1.2 grade (run 037)        not measured                      1 (M3, 18 nm)
1.3 base (run 042)         51, all 0.160 um                  0
1.3 ECO of 1.1 (run 042)   51, all 0.160 um                  0
1.3 grade (run 042)        41, all 0.160 um                  0
=========================  ================================  ======================

7.3 Figures
-----------

The figures of each configuration before and after the change are given
in the following tables. The 1.2.1 column is release 1.0.1's run 025,
release 1.1's run 027 and release 1.2's run 036, which run 040 rebuilt
from an empty build/. The 1.3 column is run 042. Slack is the worst over
all paths of the mode, and every total negative slack is 0.

The base at 1.125 GHz (signoff/dmtrx.toml) is given in the following
table.

==================================================  ======================  ============================  ============================
Target                                              Limit                   1.2.1 (run 025)               1.3 (run 042)
==================================================  ======================  ============================  ============================
Throughput, latency                                 at least 3,700 Mb/s,    3,705.8 Mb/s, 1,145 cycles    3,705.8 Mb/s, 1,145 cycles
                                                    at most 1,250 cycles
Outline, die_area_um2                               at most 25,965 um2      25,964 um2                    25,964 um2
Setup, func, SS / TT / FF                           0 ps                    +7.0 / +257.3 / +397.4 ps     +6.5 / +258.9 / +398.5 ps
Hold, func, SS / TT / FF                            0 ps                    +22.9 / +16.7 / +5.2 ps       +23.4 / +15.2 / +4.1 ps
Setup, shift, SS / TT / FF                          0 ps                    +6,844 / +7,129 / +7,283 ps   +6,830 / +7,120 / +7,275 ps
Hold, shift, SS / TT / FF                           0 ps                    +1.6 / +9.0 / +5.2 ps         +2.8 / +10.2 / +4.1 ps
Insertion at SS, latest (mean), clk_dsp             at most 350 ps          340.7 (308.0) ps              340.5 (308.7) ps
Insertion at SS, latest (mean), clk_afe             at most 350 ps          315.3 (274.5) ps              284.4 (275.3) ps
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           55.6 / 46.1 / 1.6 / 1.9 ps    55.3 / 12.1 / 2.0 / 1.9 ps
Spread on scan_clk, shift, SS / FF                  at most 80 ps           88.1 / 44.3 ps, not judged    57.4 / 40.0 ps
Clock slew at registers, TT                         at most 60 ps           26.8 ps                       27.4 ps
Hold buffers, SLVT cells                            under 10%, at most 35%  4.17% (5,566), 0.51%          4.17% (5,570), 0.51%
Static IR drop, VSS / VDD                           at most 3%              2.63% / 2.36%                 2.63% / 2.36%
Trunk on M6 and M7                                  0.16 um                 0.032 um                      0.160 um
Routing, DRC, LVS                                   clean                   clean                         clean
Mutants, coverage                                   26 of 30 and 14 of 20,  28 of 30 and 18 of 20, 99.2%  28 of 30 and 18 of 20, 99.2%
                                                    90%                     and 97.4%                     and 97.4%
Power at TT, workload                               reported                148.8 mW                      148.8 mW
Standard cells, final database                      reported                70,266                        70,270
==================================================  ======================  ============================  ============================

The ECO of release 1.1 (signoff/dmtrx_eco.toml) is given in the
following table.

==================================================  ======================  ============================  ============================
Target                                              Limit                   1.2.1 (run 027)               1.3 (run 042)
==================================================  ======================  ============================  ============================
Cells moved, added, removed                         0, 47, 34               0, 47, 30                     0, 47, 30
Nets rerouted                                       at most 200             149                           116
Frozen table against the base                       unchanged, removed      pass, 30 excepted             pass, 30 excepted
                                                    cells excepted
Setup, func, SS / TT / FF                           0 ps                    +8.7 / +258.4 / +398.0 ps     +8.8 / +259.2 / +398.4 ps
Hold, func, SS / TT / FF                            0 ps                    +23.2 / +16.7 / +5.2 ps       +23.4 / +15.2 / +4.1 ps
Setup, shift, SS / TT / FF                          0 ps                    +6,846 / +7,130 / +7,283 ps   +6,830 / +7,119 / +7,275 ps
Hold, shift, SS / TT / FF                           0 ps                    +2.7 / +10.8 / +5.2 ps        +2.6 / +9.8 / +4.1 ps
Insertion at SS, latest (mean), clk_dsp             at most 350 ps          340.7 (308.1) ps              340.5 (308.8) ps
Insertion at SS, latest (mean), clk_afe             at most 350 ps          315.5 (274.7) ps              284.5 (275.3) ps
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           55.6 / 46.1 / 1.6 / 1.9 ps    55.3 / 12.1 / 2.0 / 1.9 ps
Spread on scan_clk, shift, SS / FF                  at most 80 ps           88.2 / 44.4 ps, not judged    57.4 / 40.0 ps
Hold buffers, SLVT cells                            under 10%, at most 35%  4.17%, 0.51%                  4.17%, 0.51%
Static IR drop, VSS                                 at most 3%              2.63%                         2.63%
Trunk on M6 and M7                                  0.16 um                 0.032 um                      0.160 um
Throughput, latency (patched bench)                 at least 3,700 Mb/s,    3,705.8 Mb/s, 1,145 cycles    3,705.8 Mb/s, 1,145 cycles
                                                    at most 1,250 cycles
Power at TT, workload                               reported                148.8 mW                      148.8 mW
==================================================  ======================  ============================  ============================

The 1,200 MHz grade (signoff/dmtrx_1200.toml) is given in the following
table.

==================================================  ======================  ============================  ============================
Target                                              Limit                   1.2.1 (run 036)               1.3 (run 042)
==================================================  ======================  ============================  ============================
Throughput, latency (bench at 833.3 ps)             at least 3,947 Mb/s,    3,953.1 Mb/s, 1,145 cycles    3,953.1 Mb/s, 1,145 cycles
                                                    at most 1,250 cycles
Setup, func, SS / TT / FF                           0 ps                    +8.0 / +212.1 / +310.9 ps     +7.9 / +211.8 / +312.7 ps
Hold, func, SS / TT / FF                            0 ps                    +17.6 / +14.0 / +8.3 ps       +22.0 / +14.1 / +4.3 ps
Setup, shift, SS / TT / FF                          0 ps                    +6,801 / +7,100 / +7,262 ps   +6,790 / +7,092 / +7,256 ps
Hold, shift, SS / TT / FF                           0 ps                    +9.2 / +10.9 / +8.3 ps        +6.7 / +13.8 / +4.3 ps
Insertion at SS, latest, clk_dsp / clk_afe          at most 350 ps          333.2 / 318.5 ps              334.8 / 279.2 ps
Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg   at most 80 ps           47.0 / 55.3 / 2.0 / 1.9 ps    46.4 / 14.6 / 1.7 / 1.9 ps
Spread on scan_clk, shift, SS / FF                  at most 80 ps           70.1 / 39.1 ps                46.4 / 39.8 ps
Hold buffers, SLVT cells                            under 10%, at most 35%  4.13% (5,541), 0.80%          4.13% (5,538), 0.80%
Static IR drop, VSS / VDD                           at most 3%              2.76% / 2.47%                 2.76% / 2.47%
Die area, pins and outline of 1.1                   at most 25,965 um2      25,964 um2, unchanged         25,964 um2, unchanged
Trunk on M6 and M7                                  0.16 um                 0.032 um                      0.160 um
Routing, DRC, LVS                                   clean                   clean                         clean
Power at TT on the workload (leakage)               reported                156.3 mW (1.9 mW)             156.3 mW (1.9 mW)
Standard cells, final database                      reported                70,625                        70,620
==================================================  ======================  ============================  ============================

Hold at FF fell by 1.1 ps in the base and the ECO and by 4.0 ps in the
grade, where the ECO repairs only what fails. Every figure meets its
limit. The worst margins of 1.3 are the base's shift hold of +2.8 ps at
SS, hold of +4.1 ps at FF and setup of +6.5 ps at SS, and the grade's
hold of +4.3 ps at FF.

7.4 Open items
--------------

Release 1.3 closes the trunk width (section 6.3), the rule spacing shape
of release 1.2, the shift-mode spread of releases 1.0.1 and 1.1 (section
3.5), and the first line of the ECO's views (section 4.6). The following
items stay open:

* Repeatability of the grade. Its database from global routing on
  differs between clean builds, while its netlist, final DEF and views
  repeat (section 5.6). Run 041 found that the pin access of the global
  routing stage, at 8 threads, numbers 12 of 239,469 access points in the
  order its threads finish. Running it at one thread would take about
  18 minutes in place of 2.4, and was not tried.
* The trunk's M6 and M7 segments are read by an ECO's router at the
  default width while it routes other nets, so the rule's spacing to
  them is measured afterwards by the rule spacing check, not ensured by
  construction.
* The other open items of sections 3.5, 4.6 and 5.6 (review item M2, the
  four mutant survivors, the DRC windows, the macros' estimates, the LVS
  without device extraction, repeatability on one machine only, the
  levers of run 035) stand for 1.3.

8 Release 1.4
=============

8.1 Changes
-----------

Release 1.4 changes the RTL and the constraints of the block and builds
the three layouts again, on the same pins, outline and sign-off
configurations. Each change below mends a fault for which a new test
fails on the RTL of release 1.3 and passes now.

a. OAM reset around the check word. A committed check word that the
   framer takes at the first clk_oam edge after rst_oam_n asserts, or
   just before it, now gives SWAP_PENDING and the swap at S, as at the far
   end. The read side of the link flips a toggle for every last word
   accepted at the port, which only rst_dsp_n clears, and the engine
   waits 24 clk_dsp cycles for its report once the link goes down with
   the check word in it. rst_dsp_n holds oam_valid at 0 from its
   assertion, so no word passes the port once it has asserted
   (interface specification, sections 1.4 and 3).
b. Far swap symbols. The deadline test also requires S to lie at most
   32,759 symbols ahead of the count, so a swap symbol 2^15 or more ahead,
   which the swap rule would take as passed, is never committed
   (interface specification, section 2.4).
c. SWAP_MARGIN resets to 64 in place of 16, which covers a message at
   the framer's bound of 16 clk_oam cycles a word (55 symbols), the
   test's 2 symbols and the count's step.
d. Resets in load enables. reg_port's access_start and the gearbox's
   symbol_start no longer take the reset nets, which assert
   asynchronously, so the held request and the symbol numbers load whole
   or not at all at the edge that takes a reset. ``make reset-paths``
   checks every crossing reset's path into the RTL's registers.
e. Gray write pointer. The OAM FIFO's write pointer into its
   synchronizer is bounded to one clk_dsp period, below the time between
   two of its steps, in place of the 6.4 ns of the held words.
f. Crossing skew. The integration notes, section 3.3, give how far
   clk_afe may lead and lag clk_dsp at the pins, from the gearbox
   crossing's slack on each final database.

The release 1.1 patch (eco/budget.patch) was cut while SWAP_MARGIN reset
to 16, and one of its context lines in the testbench still reads so.
``eco/tree.sh`` rebases that one line before it applies the patch and
stops unless exactly one line changes. The patch itself is unchanged.

8.2 Runs
--------

Run 044 built the three layouts from an empty build/ and an empty HOME at
commit b16403b, the RTL, constraints and flow of the release, in one
``make signoff`` of 8,706 s. Its sign-off steps stopped at once, because
the command refuses ``--record`` with ``--release``, and every own check
(9 of 9) and view check (6 of 6) passed in each configuration. Each
configuration was then judged with ``--record``, which wrote
runs/signoff.csv::

   SIGNOFF PASS dmtrx: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL dmtrx_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dmtrx_1200: 30 passed; not applicable: antenna, levels, faults, record

The ECO's frozen table excepts the 30 gates that the ECO sweeps, by
instance name, and named them as synthesis numbered them for release 1.3.
The new RTL shifts the numbering by 380, and the table now names the 30
AO21 gates of this layout.

Run 045 ran ``make signoff SIGNOFF_FLAGS=--release`` at release commit
4c59667 on run 044's build, where no layout stage ran again, and ended
after 3,841 s with every step passing::

   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dmtrx_1200: 31 passed; not applicable: antenna, levels, faults
   make signoff: releases 1.0.1, 1.1 and 1.2 passed

Run 046 built release 1.4 a second time, from a clean clone of commit
63d65f5 (which differs from 4c59667 only in documents, README and runs/)
with an empty build/ and HOME, in one ``make signoff
SIGNOFF_FLAGS=--release`` of 12,015 s, and ended with the same three
verdicts and every own and view check passing. Its netlists, final DEFs,
GDS and hand-off views equal run 044's, and so does every database of the
base and the ECO; of the grade's, only 8_groute.odb and 8_shift_hold.odb
differ as bytes (their DEF text is equal). The base's mutant figure read
28 of 30 there, against 29 of 30 in run 045, because sign-off's
equivalence proof did not take D:7 in that run (runs/046).

8.3 Figures
-----------

The figures of each configuration before and after the change are given
in the following table, from run 042 (release 1.3) and run 044 (release
1.4). Slack is the worst over all paths of the mode, and every total
negative slack is 0.

=====================================  ==============  ==================  ==================
Figure                                 Configuration   1.3 (run 042)       1.4 (run 044)
=====================================  ==============  ==================  ==================
Setup, func, SS                        base            +6.5 ps             +20.1 ps
                                       ECO of 1.1      +8.8 ps             +20.1 ps
                                       grade           +7.9 ps             +7.7 ps
Hold, func, FF                         base            +4.1 ps             +7.4 ps
                                       ECO of 1.1      +4.1 ps             +2.9 ps
                                       grade           +4.3 ps             +6.3 ps
Hold, shift, SS                        base            +2.8 ps             +9.8 ps
                                       ECO of 1.1      +2.6 ps             +9.5 ps
                                       grade           +6.7 ps             +10.3 ps
Insertion at SS, latest, clk_dsp       base            340.5 ps            342.6 ps
                                       grade           334.8 ps            320.2 ps
Spread on scan_clk, shift, SS          base            57.4 ps             50.9 ps
                                       grade           46.4 ps             57.0 ps
Hold buffers, share of cell area       base            4.17%               4.27%
                                       grade           4.13%               4.19%
ECO cells added, removed; nets         ECO of 1.1      47, 30; 116         46, 30; 171
rerouted
Trunk segments on M6 and M7, 0.16 um   base, grade     51, 41              37, 45
Cells synthesized, planned size        base            60,088, 62,086      60,277, 62,275
Power at TT, workload                  base, grade     148.8, 156.3 mW     148.8, 156.3 mW
Mutants, all and control               base            28 of 30, 18 of 20  29 of 30, 18 of 20
=====================================  ==============  ==================  ==================

Every figure meets its limit, and throughput, latency, outline, IR drop,
DRC, LVS and coverage stay as in release 1.3. The worst margins of 1.4
are the ECO's hold of +2.9 ps at FF, the grade's setup of +7.7 ps at SS
and the clk_dsp tree's latest sink at 342.6 ps of 350 ps.

8.4 Open items
--------------

Release 1.4 closes the OAM reset around the check word, the far swap
symbols, SWAP_MARGIN's reset value, the resets in load enables, the Gray
write pointer's bound and the crossing's pin skew. The following items
are open:

* rst_dsp reaches, through the enables of 11 clock gates, 73 registers
  that it does not clear (FFT stage lines, engine and snapshot data).
  ``make reset-paths`` lists them and does not fail on them, because
  every clk_dsp register restarts on rst_dsp and the four-state reset
  check shows no output depending on their contents after it.
* The gearbox crossing lets clk_afe arrive at most 7.2 ps (grade) and
  8.6 ps (base) before clk_dsp at the pins, a tight figure for a chip
  tree (integration notes, section 3.3).
* The open items of section 7.4 stand for 1.4, with the mutant survivors
  D:2, D:90 and D:106 in the base's draw (and D:7, which the
  equivalence proof took in run 045 and not in run 046) and D:2, D:7,
  D:90 and D:106 in the ECO's and the grade's.

After the release commit the control unit bench gained the deadline_far
run, with no change to the RTL or the layouts, which places the deadline
test's second bound at its edge: S 32,759 symbols ahead of the tested
count commits and 32,760 is late (functional specification, section
8.13). Before it, the bound was run only with SWAP_LEAD plus SWAP_MARGIN
at 32,815 and 32,777.
