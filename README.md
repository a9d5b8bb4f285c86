# Morwong-DMTRX

Morwong-DMTRX is the receive DSP of one lane of a four-lane direct-detection
access transceiver: a self-coherent DMT receiver with bit loading. It takes
8-bit intensity samples from the AFE, rebuilds the optical field by the
Kramers-Kronig method, transforms each 544-sample symbol with a 512-point FFT,
equalizes and demaps 256 tones at 1 to 8 bits, and passes the decisions to
the FEC decoder, at most 1,792 bits a symbol (3.7 Gb/s, right or wrong). It
measures the SNR of every tone, computes new bit and power tables, sends
them to the far transmitter over the OAM link and swaps them in at a symbol
boundary. The block is one hardened level, `dmtrx`, on ASAP7 at 1.125 GHz,
with 14 SRAM macros, four clocks and two modes (`func`, `shift`).

![Routed dmtrx](runs/routed.png)

The picture shows the routed base of release 1.4 (run 044, 110 x 222 um
core), drawn by `make routed-picture`: the macros, outlined, at the north
edge, along the east edge, in the middle and in the south-east, and the
signal wires on M2 to M4 in shades of blue, M5 in green, M6 in yellow and
M7 in red.

## Targets and results

The locked targets and the figures of the three layouts of release 1.4
are given in the following table, from run 044, which built them from an
empty build/ at commit b16403b and judged each with the sign-off command,
and which run 045 repeated with `--release` at the release commit.
The figures of earlier releases, and a before-and-after table for each
configuration, are in the Morwong-DMTRX Release Notes, sections 3.3, 4.4,
5.4, 7.3 and 8.3. Slack is the worst over all paths of the
mode, and every total negative slack is 0. Power and drop rest on the
macros' typical-only views and are estimates. A dash marks a figure not
listed for that configuration.

| Target | Limit | Base, 1.125 GHz | ECO of 1.1 | Grade, 1,200 MHz |
|---|---|---|---|---|
| Throughput, delivered bits at the bring-up loading, right or wrong | at least 3,700 Mb/s (grade: 3,947 Mb/s) | 3,705.8 Mb/s | 3,705.8 Mb/s | 3,953.1 Mb/s |
| Latency, first ADC word to last FEC word | at most 1,250 cycles | 1,145 cycles | 1,145 cycles | 1,145 cycles |
| Outline, `die_area_um2` (die 114.48 x 226.80 um) | at most 25,965 um2 | 25,964 um2 | outline frozen, 0 changes | 25,964 um2, pins and outline of 1.1 |
| Setup, func, SS / TT / FF | 0 ps | +20.1 / +258.0 / +351.7 ps | +20.1 / +258.0 / +353.1 ps | +7.7 / +233.9 / +355.2 ps |
| Hold, func, SS / TT / FF | 0 ps | +29.3 / +20.6 / +7.4 ps | +15.6 / +7.5 / +2.9 ps | +19.1 / +17.4 / +6.3 ps |
| Setup, shift, SS / TT / FF | 0 ps | +6,846 / +7,129 / +7,283 ps | +6,846 / +7,129 / +7,283 ps | +6,842 / +7,128 / +7,281 ps |
| Hold, shift, SS / TT / FF | 0 ps | +9.8 / +16.5 / +7.4 ps | +9.5 / +7.5 / +2.9 ps | +10.3 / +15.3 / +6.3 ps |
| Insertion delay at SS, latest sink, clk_dsp / clk_afe | at most 350 ps | 342.6 / 284.9 ps | 342.6 / 285.1 ps | 320.2 / 269.0 ps |
| Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg | at most 80 ps | 57.7 / 12.7 / 1.8 / 1.3 ps | 57.6 / 12.7 / 1.8 / 1.3 ps | 57.0 / 16.7 / 1.5 / 1.2 ps |
| Spread over all registers on scan_clk, shift, SS / FF | at most 80 ps | 50.9 / 46.4 ps | 50.8 / 46.4 ps | 57.0 / 40.0 ps |
| Clock slew at registers, TT | at most 60 ps | 30.3 ps | 30.3 ps | 40.7 ps |
| Scheduled offsets | early, at most 120 ps | none needed | none needed | none needed |
| Hold buffers, share of cell area | under 10% | 4.27% (5,729 buffers) | 4.27% | 4.19% (5,638 buffers) |
| SLVT cells | at most 35% | 0.52% | 0.52% | 0.60% |
| Static IR drop, each SRAM at 2.5 mW, VSS / VDD | at most 3% | 2.63% / 2.36% | 2.63% / 2.36% | 2.76% / 2.47% |
| clk_dsp feed and trunk on M6 and M7, drawn in the GDS | 0.16 um | 37 segments, all 0.160 um | 37 segments, all 0.160 um | 45 segments, all 0.160 um |
| Other nets within the trunk rule's spacing | none | 0 | 0 | 0 |
| Routing, DRC, LVS | clean | 0 opens, 0 router and 0 deck violations, 0 LVS opens or shorts | as the base | as the base |
| Scan chains | 16, each under 1,000 flops | 16, at most 748 flops, all shift | - | - |
| Hand-off views rebuilt equal to the committed views | equal, Liberty within 1% | 5 of 5 equal | 5 of 5 equal | 7 of 7 equal, LEF equal to the base's |
| Gearbox crossing, clk_afe early / late at the pins | reported | at most 8.6 / 501.9 ps | at most 8.8 / 501.7 ps | at most 7.2 / 422.2 ps |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage, lines / branches | 90% | 99.1% / 97.3% | 99.1% / 97.3% | 99.1% / 97.3% |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| Planted faults of the own checks | all caught | 5 of 5 | not applicable | - |
| Cells, planned size | 52,000, corrected to 62,000 | 62,275 | - | - |
| Cells, synthesized (locked ceiling `cells` 104,000) | at most 156,000, buffers and ties aside | 60,277 | - | - |
| Power at TT on the workload | reported | 148.8 mW | 148.8 mW | 156.3 mW (1.9 mW leakage) |
| Record in runs/signoff.csv | within 2% | recorded | recorded | recorded |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and unit tests (`make test`), the testbench with mutants
on the RTL (`make bench`), the flow from synthesis through placement with
the floorplan check (`make flow`), the early sign-off of the placed database
(`make early`), and the 1,200 MHz grade's lock, design and bench checks at
its own period (`make grade-bench`). Build results go to `build/`. The
hand-off views, reports and grade targets are given in the Morwong-DMTRX
Release Notes, sections 1.2 and 5.5.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only a run that ends in SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Sign-off

`make signoff` rebuilds every release from a clean checkout and judges
each, outside CI. On one side, `make signoff-base` builds the base to GDS
and its views and runs the `signoff` command on signoff/dmtrx.toml, the
own checks (`make signoff-scripts`: clocks, cells, scan chains, reset,
the trunk rule's spacing and the trunk's drawn width) and the view checks
(`make view-checks`), and `make eco-signoff` then makes the release 1.1
ECO on that database and judges it the same way with
signoff/dmtrx_eco.toml. Beside them, the grade is built in build/g1200 and judged
with signoff/dmtrx_1200.toml and its own and view checks (`make
grade-signoff`). Each side runs at the flow's pinned thread counts and
writes its own log under build/, and the logs are printed at the end.
All three always run, and the command fails if any fails. `make signoff
SIGNOFF_FLAGS=--release` judges the release bars as well. Since release
1.2.1 the grade's sign-off run waits for release 1.1's final database,
which its frozen table reads, as a make dependency. The Makefile's
Sign-off section lists the steps and the files that both sides share.

## Releases

The releases, with their commits, sign-off configurations, verdicts and
runs, are listed in the following table.

| Release | Commit | Configuration | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 47e40fd | signoff/dmtrx.toml | SIGNOFF PASS dmtrx: 31 passed (did not rebuild from a clean checkout) | 024 |
| 1.0.1 | 301b549 | signoff/dmtrx.toml | SIGNOFF PASS dmtrx: 31 passed | 025 (layout), 026 (release run) |
| 1.1 | 8ff9d2e | signoff/dmtrx_eco.toml | SIGNOFF PASS dmtrx_eco: 30 passed, 31 passed with `--release` (run 032) | 027 (ECO), 028 (clean checkout) |
| 1.2 | 1f5c046 | signoff/dmtrx_1200.toml | SIGNOFF PASS dmtrx_1200: 30 passed, 31 passed with `--release` (run 037) | 036 (layout and sign-off), 037 (`make signoff` release run) |
| 1.2.1 | ee1b117 | all three | SIGNOFF PASS dmtrx, dmtrx_eco and dmtrx_1200: 31 passed each, with `--release`, from an empty build/ | 040 (`make signoff` release run, 7,907 s) |
| 1.3 | 9dc34c0 | all three | SIGNOFF PASS dmtrx, dmtrx_eco and dmtrx_1200: 31 passed each, with `--release`, from an empty build/ | 041 (trunk rule, checks), 042 (working build), 043 (`make signoff` release run, 8,325 s) |
| 1.4 | 4c59667 | all three | SIGNOFF PASS dmtrx, dmtrx_eco and dmtrx_1200: 31 passed each, with `--release` | 044 (layouts from an empty build/ at b16403b, 8,706 s, judged with `--record`), 045 (`make signoff` release run on run 044's build, 3,841 s), 046 (`make signoff` release run from an empty build/, 12,015 s, files equal run 044's) |

Release 1.4 mends four faults of the RTL and one of the constraints,
each with a test that fails on release 1.3 and passes now, and builds the
three layouts again on the same pins, outline and configurations
(Morwong-DMTRX Release Notes, section 8). A committed check word that the
framer takes at the first clk_oam edge of an OAM reset, or just before
it, now swaps at both ends, and rst_dsp_n stops oam_valid as it asserts.
The deadline test no longer commits a swap symbol 2^15 or more ahead.
SWAP_MARGIN resets to 64, which covers a message at the framer's bound.
The register port and the gearbox no longer put an asynchronously
asserting reset into the load enables of registers that it does not
clear. The OAM FIFO's Gray write pointer is bounded to one clk_dsp
period. The integration notes give how far clk_afe may lead and lag
clk_dsp at the pins (section 3.3). Run 044 built the three layouts in one
`make signoff` from an empty build/ at commit b16403b, the RTL and
constraints of the release, in 8,706 s. Its sign-off steps stopped at
once, because `--record` can't be combined with `--release`, and its own
checks (9 of 9) and view checks (6 of 6) passed in each configuration.
The three configurations were then judged with `--record`, and the ECO's
frozen table was given this layout's names for the 30 gates it sweeps.
At release commit 4c59667, `make signoff SIGNOFF_FLAGS=--release` on
that build (run 045) rebuilt no layout stage and ended with the three
verdicts of the table above, every own check and view check passing, and
`make signoff: releases 1.0.1, 1.1 and 1.2 passed`
(runs/045_release_1_4.rst).

Release 1.3 builds all three layouts again. The clk_dsp feed and trunk
keep their non-default rule through every detailed route and are drawn
at 0.16 um in every final GDS, where releases 1.0.1 to 1.2.1 carried
them at 0.032 um, because the ECO's route took the rule off. The cause
was the rule's doubled spacing on M1 and M2, where the main route tapers
the trunk's pin access and an ECO's route reads it back without the
taper (run 041). Each detailed route now stops on a ruled net that loses
its rule, wire or path or has a narrow segment, and each configuration's
own checks measure the rule's spacing and the trunk's drawn width. The
clk_afe reset synchronizer no longer sits a tree level below the other
clk_afe registers, so the shift-mode spread over all scan_clk registers
is 57.4 ps at SS in the base (88.1 ps before) and is judged in every
configuration (Morwong-DMTRX Release Notes, section 7). Its release run
(run 043) built all three layouts from an empty build/ with an empty HOME
in one `make signoff SIGNOFF_FLAGS=--release`, which ended after 8,325 s
with the three verdicts of the table above, every own check and view
check passing, and `make signoff: releases 1.0.1, 1.1 and 1.2 passed`. Its
netlists, final DEFs, GDS (time stamps aside) and views equal run 042's,
and so do the base's and the ECO's databases (runs/043_release_1_3.rst).

## Status

Release 1.4 (commit 4c59667) is signed off: in run 045 each of the three
configurations passed the `signoff` command with `--release` (31 checks
each), its nine own checks and its six view checks, on the layouts that
run 044 built from an empty build/. The figures above are run 044's,
which run 045 repeated. After the release commit only documents (run
044's figures in the Integration Notes and the implementation section,
run 045 in the Release Notes, and a sentence of the Functional
Specification, section 5.4, on the symbol numbers at the clk_dsp edge
that takes rst_gearbox, and the count by unit of the implementation
section, now run 044's from `make unit-table`), this README, runs/,
scripts/unit_table.py and the control unit bench changed. The bench's deadline_far run places the deadline test's second
bound at its edge: S 32,759 symbols ahead of the tested count commits,
32,760 is late (Functional Specification, section 8.13). Run 046, a
second build of release 1.4 from an empty build/ (a clean clone of
63d65f5, which differs from 4c59667 only in documents), passed
`make signoff SIGNOFF_FLAGS=--release` with the three verdicts of the
table above in 12,015 s. Its base and ECO databases, every netlist,
final DEF and GDS and every hand-off view equal run 044's
(runs/046_release_1_4_clean.rst). Sign-off's mutant figure of the base
was 28 of 30 there, where run 045 read 29 of 30: the equivalence proof
did not take D:7 in that run. The RTL changed for
the faults of section 8 of the Release Notes and is otherwise frozen; a
later change needs a reason from a report, a review or a failing test.
The design is flat. Closed are the specifications and review record, the
model, the RTL, the testbench with coverage, mutants and gate-level runs,
the unit benches with the OAM reset, deadline and margin runs, the reset
race bench and the reset path check, the constraints, the flow to GDS
with its ECO stage, the scan chains and clock trees with the trunk at
its rule's width, hold in both modes, the shift-mode spread, every
sign-off and own check, and the hand-off views with the integration
notes. What the sign-off leaves out is given in the Morwong-DMTRX Release
Notes, section 1.3. The following items are open:

- Performance: the tone SNR without upsampling is about 18 dB (review item
  M2), a listed limit. At the default carrier 8.3% of the delivered bits
  are wrong (Release Notes, section 3.4).
- Mutants: survivors D:2, D:90 and D:106 in the base's draw (and D:7,
  which sign-off's equivalence proof took in run 045 and not in run 046),
  and D:2, D:7, D:90 and D:106 in the ECO's and the grade's, each described in the
  top-level verification document.
- Flow repeatability: closed for one machine (run 025), no other tried.
- Margins of 1.4 (run 044): hold +2.9 ps at FF in the ECO of 1.1 (func
  and shift), +7.4 ps in the base and +6.3 ps in the grade, setup +7.7 ps
  at SS in the grade, and the clk_dsp tree's latest sink at 342.6 ps of
  350 ps. The gearbox crossing lets clk_afe arrive at most 7.2 ps (grade)
  and 8.6 ps (base) before clk_dsp at the pins (Integration Notes,
  section 3.3).
- rst_dsp reaches, through the enables of 11 clock gates, 73 registers
  that it does not clear (FFT stage lines, engine and snapshot data). The
  reset path check lists them and does not fail on them, because every
  clk_dsp register restarts on rst_dsp and the four-state reset check
  shows no output depending on their contents after it.
- OAM reset: a reset of rst_dsp_n that asserts within the framer's setup
  window of a clk_oam edge makes oam_valid fall inside that window, as an
  asynchronous reset must.
- The release 1.1 patch (eco/budget.patch, locked) carries SWAP_MARGIN's
  old reset value in one context line, which eco/tree.sh rebases.
- Release 1.1: the new reset value's figures come from the model, not the
  RTL bench.
- Release 1.2: the levers of run 035 are kept out. Sign-off read the south
  clock trunk of that layout as partly extracted, and the cause is not
  found.
- Repeatability of the grade: its netlist, final DEF and views repeat,
  but its databases from global routing on can differ between clean
  builds. The global routing stage's pin access, at 8 threads, numbers a
  few of about 239,000 access points (12 in run 041's pair, 42 in run
  043's) in the order its threads finish. In the pair of runs 044 and 046
  only 8_groute.odb and 8_shift_hold.odb differed, and every grade
  database from 9_route.odb on was equal. At one thread the stage would
  take about 18 minutes in place of 2.4, which was not tried.
- A comment of flow/synth.tcl says that the flat mapping gives the
  smaller total of the two; in run 044 it gives the larger (62,275
  standard cells against 60,257 in the ten units). The comment is kept,
  because synthesis redoes on its script's content and every layout would
  be built again.
- The router of an ECO reads the trunk's stored M6 and M7 segments at the
  default width while it routes other nets, so the rule's spacing to them
  is measured afterwards by the rule spacing check, not ensured by
  construction.

## Documents

The design is described in the Morwong-DMTRX Functional Specification
(doc/specification.rst), the Interface Specification (doc/interface.rst),
the Design Review Record (doc/design_review.rst), the Top-Level
Verification (doc/verification.rst), the Integration Notes
(doc/integration.rst) and the Release Notes (doc/releases.rst). The
figures in this README come from the runs named beside them.
