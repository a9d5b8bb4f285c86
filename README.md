# Morwong-DMTRX

Morwong-DMTRX is the receive DSP of one lane of a four-lane direct-detection
access transceiver: a self-coherent DMT receiver with bit loading. It takes
8-bit intensity samples from the AFE, rebuilds the optical field by the
Kramers-Kronig method, transforms each 544-sample symbol with a 512-point FFT,
equalizes and demaps 256 tones at 1 to 8 bits, and passes the decisions to
the FEC decoder, at most 1,792 bits a symbol (3.7 Gb/s, right or wrong). It
measures the SNR of every tone, computes new bit and power
tables, sends them to the far transmitter over the OAM link and swaps them in
at a symbol boundary. The block is one hardened level, `dmtrx`, on ASAP7 at
1.125 GHz, with 14 SRAM macros, four clocks and two modes (`func`, `shift`).

![Routed dmtrx](runs/routed.png)

The picture shows the routed block of run 019 (110 x 222 um core), drawn
by `make routed-picture`: the macros, outlined, at the north edge, along
the east edge, in the middle and in the south-east, and the signal wires
on M2 to M4 in shades of blue, M5 in green, M6 in yellow and M7 in red.

## Targets and results

The figures below come from the full run of the `signoff` command that
signed the block off (run 019, verdict lines in runs/019_signoff_report.txt,
figures in runs/signoff.csv) on the final database and GDS built by the
flow scripts of commit 2fc0f29, from the project's own checks on the same
database (`make signoff-scripts`), and from the bench on the RTL. Figures
that rest on the macros' typical-only views are estimates. Slack is the
worst over all paths of the mode; every total negative slack is 0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, delivered bits at the bring-up loading (workload) | at least 3,700 Mb/s | 3,705.8 Mb/s | sign-off bench |
| Latency, first ADC word to last FEC word | at most 1,250 cycles | 1,145 cycles | sign-off bench |
| Outline, `die_area_um2` (die 114.48 x 226.80 um), locked | at most 25,965 um2 | 25,964 um2 | sign-off placement |
| Setup, func, SS / TT / FF | 0 ps | +15.8 / +250.8 / +343.2 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +16.7 / +12.3 / +4.6 ps | sign-off slack |
| Setup, shift, SS / TT / FF | 0 ps | +6,769 / +7,075 / +7,243 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +25.8 / +12.3 / +4.6 ps | sign-off slack |
| Insertion delay at SS, clk_dsp (latest, mean) | at most 350 ps | 318.3 ps, 288.0 ps | own clock check |
| Insertion delay at SS, clk_afe (latest, mean) | at most 350 ps | 302.3 ps, 253.9 ps | own clock check |
| Skew at SS, clk_dsp / clk_afe / clk_oam / clk_reg | at most 80 ps | 56.3 / 55.3 / 1.9 / 1.8 ps | own clock check |
| Clock slew at registers, TT | at most 60 ps | 28.1 ps | sign-off clocks |
| Scheduled offsets | early, at most 120 ps | none needed | signoff/offsets.tsv |
| Hold buffers | under 10% of cell area | 6.66% | own cell check |
| SLVT cells | at most 35% | 0.60% | own cell check |
| Static IR drop, worst rail, each SRAM at 2.5 mW | at most 3% | 2.63% (VSS), 2.36% (VDD) | sign-off ir |
| Routing, DRC, LVS | clean | 0 opens, 0 router and 0 deck violations, 0 LVS opens or shorts | sign-off routing, drc, lvs |
| Scan chains | 16, each under 1,000 flops | 16, at most 748 flops, all shift | own scan check |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 99.2%, 97.4% | sign-off coverage |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items | sign-off gatesim |
| Cells (planned size) | 52,000, corrected to 62,000 | 62,246 | sign-off size |
| Cells, synthesized (locked ceiling `cells` 104,000) | at most 156,000, buffers and ties aside | 60,248 | sign-off size |

The throughput of run 019 counts every bit delivered to the FEC decoder
between fec_last markers at the bring-up loading of 7 bits on every tone,
right or wrong, so it is not an error-free rate. At the default carrier
the tone SNR is about 18.1 dB (design review record, item M2), too low for
7 bits per tone, and 8.3% of the bits on tones 1 to 255 are wrong (about
149 a symbol), while the 7 bits of tone 0 carry no data. From the SNR it
measures, the loading engine at its register reset values gives 1,387 bits
per symbol (2,868.3 Mb/s), whose bit error ratio is also 8.3%. No error was
counted in 293,600 bits at 734 bits per symbol (1,517.9 Mb/s), with
ENERGY_BUDGET lowered to 0x260DFC14. These figures come from the model
(`python3 -m model.loading_figure` at commit 00f86fe, 400 symbols a
loading), not from the RTL bench, and review item M2 stays open as a
performance limit (functional specification, section 10.2).

The `cells` setting of the locked limits (104,000) is a ceiling, set at
twice the requirements' estimate on purpose, because synthesis settings
alone move a cell count by about half. It states no requirement of its
own, and the planned size stays the specification's corrected 62,000.

Power in the workload is 149.1 mW, 106.6 mW of it in the macros at their
planned 2.5 mW each. The final database holds 73,903 standard cells in
9,996 um2, 57.3% of the core.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and unit tests (`make test`), the testbench with mutants on
the RTL (`make bench`), the flow from synthesis through placement with the
floorplan check (`make flow`), and the early sign-off of the placed database
(`make early`). `make signoff` rebuilds every stage to GDS and the views,
runs the sign-off command in full and then the project's own checks
(`make signoff-scripts`), in one command; it runs outside CI. On a clean
checkout of commit 3b73341 with an empty HOME it took 93 minutes on 8
threads and ended in SIGNOFF PASS with every own check passing (run 020,
runs/020_clean_checkout.rst); its figures lie within a few picoseconds of
run 019's, since the build is not bit-identical. Build results go to
`build/`.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Status

The block is signed off: the full run of the `signoff` command on the
final database and GDS (run 019) ended in SIGNOFF PASS, with 28 checks
passed and 6 with nothing to judge (frozen, antenna, rebuilt, levels,
faults, and the record, which that run wrote). The project's own checks
(`make signoff-scripts`) passed on the same database: clocks in both
modes at SS and FF, cells, scan shift and the four-state reset
simulation. The figures above come from commit 2fc0f29 of the flow.

The sign-off run left out, as its notes say: DRC ran on 56 of the die's
276 windows (the default draw; four further draws of 56 windows also passed,
runs/019_signoff_pass.rst), and markers in 18 rules that stock blocks break too are not
judged; ASAP7 has no LVS deck, so metal and vias were traced to the cells'
pins with no device extracted; the macros are black boxes, and their
timing (typical view only), power and drop are estimates; the netlist
comparison rests on random cycles for 3 of 31,437 points.

The RTL is frozen: a later RTL change needs a reason from a report, a
review or a failing test. The outline is a core of 110.16 x 222.48 um in
a die of 114.48 x 226.80 um (die_area_um2 25,964) at 53% starting
utilization (53.14% measured at the floorplan).

Closed: the specification (doc/specification.rst, doc/interface.rst) and
the review record (doc/design_review.rst); the bit-exact model and its
tests; the RTL of every unit at TAPS = 33; the testbench's twelve runs
with coverage, mutants and gate-level runs passing; constraints by mode;
the flow from synthesis to GDS with the views; 16 stitched scan chains;
the clock trees (clk_dsp trunk under a non-default rule on M6 and M7,
tap trees balanced on global routes, clk_afe balanced with the gearbox,
macro clocks on the register tree); hold in both modes at SS and FF;
every check of the sign-off command; the project's own clock, cell, scan
and four-state reset checks.

Open, by class:

- Performance: the tone SNR of the KK front end without upsampling is about
  18 dB (review item M2), which no change inside the requirements' sample
  rate removes. It stays a listed limit with no architecture change. The
  throughput target is met in delivered bits at the bring-up loading, and
  the error-free rate at the loading that the engine gives from the
  measured SNR is not yet measured.
- Flow: the ECO stage's retry of nets that its detailed router leaves
  broken (DRT-0206) has not run since it was written, because no ECO
  reroute was needed; it was built from the one failure seen.
- Mutants: four survivors of the judged draw remain, each described in
  doc/verification.rst with why no reachable state shows it.

The design is flat, so flat timing across a hierarchy does not apply.
