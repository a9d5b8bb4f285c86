11 Clock tree and scan chains
=============================

Every clock enters at the north centre and passes its clock mux, which
stands just inside the north edge below the clock's pin. clk_dsp then runs
down the middle of the core on a trunk, from which eight taps and six
large clock gates feed trees of their own. clk_afe has a small tree of its
own and is delayed at its mux until its registers are clocked with the
clk_dsp registers of the gearbox. clk_oam and clk_reg have small trees,
since all their paths to clk_dsp are bounded without regard to clock
latency. The clock tree stage (``flow/cts.tcl``) builds the structure by
query from the placed netlist and is rerun whenever the placement changes.

11.1 clk_dsp trunk
------------------

The clk_dsp mux drives a feed buffer at the north edge. The feed net runs
down the centre line to two trunk drivers in the middle of the core, one
for the north half of the trunk and one for the south half. A trunk driven
from its middle reaches its ends about 20 ps apart at the slow corner,
where one driven from the north edge would spread its taps by several
times that. Feed and trunk nets run on M6 and M7 under a non-default rule
of 0.16 um width, the next width that the kit's width table allows above
the minimum of 0.032 um, with 0.072 um spacing on M6 and M7 and twice the
minimum spacing on M3 to M5, where they drop to the taps. Twice the
minimum width is not in that table on M4 (rule M4.W.3), and on M5 it left
markers that the router did not clear. On M1 and M2 the rule keeps the
layer's spacing, because the router draws the pin access there under the
default rule and an ECO's route, which reads the stored wire without that
taper, would otherwise find the pin stubs too close to the rails and lay
the trunk again. The rule stays on through every detailed route, the ECO
routes included, and the final layouts carry the feed and trunk at
0.16 um. Each detailed route stops when a ruled net loses its rule, its
wire or its path, or has a segment narrower than the rule, and the rule's
spacing to every other net is checked on the final layout
(Morwong-DMTRX Release Notes, section 7). Repair buffers that land on a
port's net ahead of a clock mux are moved to the mux input pin, since a
buffer left midway on that wire delayed clk_afe by 110 ps.

The registers and small clock gates of clk_dsp are sorted by height and
cut into eight bands of equal count (851 sinks each), and each band has a
tap buffer on the trunk at the band's median height. Equal counts give
tap trees of equal depth, which equal heights did not: the south bands of
the FFT held up to 1,223 sinks and the north band 372, and the tree
arrivals spread by 97 ps. A clock gate with more than 150 registers takes
the place of a tap on the trunk and is upsized to ICGx4, so that a gated
group is not a level deeper than a free one. The gates and tap positions
are given in the following table, for the current placement.

=============================================  ========  ==========  ==========
Tree root                                      Cell      Place       Sinks
=============================================  ========  ==========  ==========
clock_tap_0 to clock_tap_7                     BUFx16f   13-194 um   851 or 852
u_loader.u_gate.u_icg                          ICGx4     north       826
u_fft.u_stage4.u_line_gate.u_icg               ICGx4     south       769
u_fft.u_stage5.u_line_gate.u_icg               ICGx4     south       417
u_fft.u_stage6.u_line_gate.u_icg               ICGx4     south       225
u_tone.u_snr_estimator.u_snapshot_gate.u_icg   ICGx4     middle      199
u_regbank.u_config_gate.u_icg                  ICGx4     north       185
=============================================  ========  ==========  ==========

The tree builder (``clock_tree_synthesis -clk_nets``) builds a tree below
every tap and every gate from BUFx12 alone, so that level delays match
across trees, with its own non-default rules off. It puts a root buffer
of its own behind each tap and gate, which only adds a stage, and the
stage removes it again. The builder balances each tree on its own, so
each tree's mean register arrival is then compared with the latest, and
a tree more than 45 ps ahead gets a BUFx12 at its root, at most three
times. This narrows the skew without moving the latest arrival.

The placement estimate takes every clock wire at the resistance of a
minimum M5 wire, and the wide trunk on M6 and M7 is faster than that, so
the tap trees come out some 80 ps earlier on the global routes than the
tree stage saw. The global routing stage (``flow/groute.tcl``) therefore
repeats the same balance, and the clk_afe delay chain adjustment of the
next section, on global-routing parasitics before its timing repair, and
reads the SDC again afterwards.

The builder hangs a register that stands far from the rest of its clock
on the nearest leaf all the same. The clk_afe reset synchronizer stands
80 um from the AFE input registers, and its leaf wire was 110 um long,
with 70 ps of clock slew at TT against a limit of 60 ps. A register more
than 50 um from its leaf buffer therefore gets a buffer of the leaf's
cell halfway along, fed from the leaf buffer's input, so that it sits at
the same level as the leaf. In the current layout the two flops of the
clk_afe reset synchronizer do. Fed from the leaf's output, as in releases
1.0.1 to 1.2.1, the extra level put them 40 ps after the other clk_afe
registers at SS, and in shift mode, where all trees carry scan_clk, they
were the latest of all registers.

11.2 Macro clocks
-----------------

The rclk, wclk and clk pins of the fourteen macros are taken off the net
before the tree is built, because the builder would put them on a tree of
their own. Afterwards each pin gets a buffer of its own, of the same cell
as the nearest leaf buffer of a tap tree (BUFx12) and fed from that
leaf's input net. The macro is thus clocked with the registers around it,
one buffer later than the leaf's parent like those registers. A BUFx4 on
the macro's 25 fF clock pin arrived 30 ps after the latest register of
the routed design. Leaves behind a clock gate never qualify, since the gate
would stop the macro with them.

11.3 clk_afe at the gearbox
---------------------------

The gearbox crossing from clk_afe to clk_dsp is timed single cycle with
same-edge hold, so the clk_afe registers must be clocked with the clk_dsp
registers of the gearbox. The clk_afe tree alone arrives about 220 ps at
the slow corner, against about 320 ps for the gearbox registers. BUFx2
cells are added one at a time between the clk_afe mux and its tree until
the mean clk_afe arrival is within 12 ps of the mean arrival of the
gearbox's clk_dsp registers. At global routing a delay buffer is taken
out again where clk_afe arrives more than 6 ps late. Note that the ADC inputs, whose minimum
input delay is 0 at the clk_afe pin, then need hold buffers of about the
same delay.

11.4 Figures
------------

Register arrival is measured midway between early and late arrival, over
the registers of each clock with the macros left out. Skew is the latest
less the earliest register arrival of the clock. The following table gives
the figures of the release build (run 024, flow of commit b5f12c6) at three points: after
the tree stage's repair, with placement parasitics and clock wires
estimated on M5; after the balance at global routing; and after detailed
routing, extracted (``reports/clock_tree.txt``, ``groute_clocks.txt`` and
``route_clocks.txt`` under ``build/flow``).

=======  ======  =================  =================  =================
Clock    Corner  Tree: mean / skew  Global route       Routed
=======  ======  =================  =================  =================
clk_dsp  SS      355.5 / 53.9       280.1 / 58.2       290.1 / 54.4
clk_dsp  FF      239.4 / 51.2       165.3 / 32.9       182.3 / 30.3
clk_afe  SS      350.0 / 59.0       270.3 / 60.0       255.2 / 55.9
clk_afe  FF      208.5 / 39.9       161.9 / 41.7       152.4 / 38.6
clk_oam  SS      178.3 / 1.4        175.0 / 2.5        157.1 / 1.8
clk_reg  SS      138.8 / 1.0        142.6 / 2.6        126.2 / 2.2
=======  ======  =================  =================  =================

The clk_afe skew is set by its reset synchronizer, one buffer later than
the other clk_afe registers behind its halfway buffer. The limits are
350 ps of insertion delay at SS on clk_dsp and clk_afe and 80 ps of skew
in every domain. The project's clock check, which counts the macro clock
pins as well, reads 317.8 ps latest and 55.1 ps skew for clk_dsp and
304.2 ps latest for clk_afe at SS on the final database of run 024.

11.5 Scheduled offsets
----------------------

An offset clocks a macro pin one or more tree levels earlier than its
registers, by feeding its buffer from a net further up the tree. The
offset table (``signoff/offsets.tsv``) lists each one as the macro clock
pin, the number of levels and the paths that it serves, and the clock
tree stage stops on an entry that names no macro clock pin. The table is
empty: no path of the current layout needs an offset.

11.6 Scan chain order
---------------------

The chains are stitched twice. After placement (``flow/stitch.tcl``) the
scan flops of each domain are sorted by x and cut into strips of equal
count, one a chain, which fixes the chain of every flop's domain, the
scan ports and their buffers (a BUFx2 at each pin). Once the tree is
built and balanced, and ahead of its timing repair, the tree stage
(``flow/chains.tcl``) orders every domain again along its own tree: a
depth-first walk from the mux takes the flops of each leaf buffer
together, visits sibling branches in nearest-neighbour order, and is cut
into the domain's chains. A hop between two flops of one leaf sees no
skew, so it needs no hold buffer, while a hop between leaves can see the
whole skew of the domain (56 ps at SS for clk_dsp). In run 023 the walk
left 815 hops between leaves where the placement order had 3,938, for 3%
more hop wire (19,608 um against 18,956 um). The 13 clk_dsp chains hold
747 or 748 flops each.

Each chain takes as its ends the flops nearest to its cut points that
lie outside every clock gate, because OpenSTA passes no clock through a
gate that scan_en holds open, and a synchronizer's first stage never
ends a chain. The order and the inversions of each chain are written to
``build/flow/scan_chains.txt`` for the shift simulation.

11.7 Hold in shift mode
-----------------------

In shift mode every tree carries scan_clk, so the paths between domains
become same-clock paths with a hold check, and the functional repair
never sees them. None of them carries shift data except the scan ports,
since every chain stays inside its own domain (section 11.6). The
following table counts the shift-mode hold endpoints whose launching and
capturing trees differ, at FF on the database of run 019, with scan_en
held at 1 as sign-off holds it (``scripts/shift_domains.tcl``).

=================  =================  ===============  =========  ===========
Launching tree     Capturing tree     Kind             Endpoints  Shift data
=================  =================  ===============  =========  ===========
clk_afe            clk_dsp            gearbox          50         no
clk_oam            clk_dsp            synchronizer     5          no
clk_reg            clk_dsp            synchronizer     2          no
clk_reg            clk_dsp            register port    47         no
clk_dsp            output port        fec_*            34         no
clk_oam            output port        oam_*            18         no
clk_reg            output port        reg_*            34         no
input port         clk_afe            adc_*            64         no
every tree         output port        scan_out         16         yes
input port         every tree         scan_in          16         yes
=================  =================  ===============  =========  ===========

The clk_oam and clk_reg trees are short (about 90 ps at FF against
180 ps for clk_dsp), so their registers launch early against the
clk_dsp registers and against the output budgets, which count from the
mean arrival of all scan_clk registers. The shift-hold stage
(``flow/shift_hold.tcl``) therefore first balances the trees at
scan_clk. Delay buffers (BUFx2) on the scan_clk input of the clk_afe,
clk_oam and clk_reg muxes bring the mean register arrival of each tree,
averaged over SS and FF, to within 10 ps of the clk_dsp mean (of the
gearbox registers, for clk_afe). The buffers act in shift only, because
the functional clock takes the other input of the mux. The average of
two corners is used because the buffer chain slows more from FF to SS
than the trees do; balanced at SS alone, the short trees stayed 20 ps
early at FF. The stage then repairs the remaining shift hold on the
global routes with a 15 ps margin, ahead of detailed routing, so that
the router lays out the buffers once.

Once routed, the short trees come out about 23 ps earlier and clk_dsp 6
to 15 ps later than on the global routes, so a few cross-tree paths miss
again (-16.3 ps at FF in run 023). The shift session of the ECO stage
(``flow/eco.tcl``) therefore balances the trees once more on the
extracted routes with the same procedure (``flow/shift_balance.tcl``),
which brought the worst shift hold to -1.7 ps with 6 more delay buffers,
and then repairs only what still fails, at a 5 ps margin.

Since all registers are on one clock in shift mode, the spread of their
arrival, from the earliest to the latest register with the macros left
out, is held to the skew limit of 80 ps. The project's clock check judges
it in every configuration, at SS and FF (57.4 and 40.0 ps in the base of
run 042).

