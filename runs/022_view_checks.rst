=============================================
Run 022: hand-off views and the view checks
=============================================

The views stage (flow/views.tcl) was run by ``make handoff`` and then
``make view-checks`` on a copy of the final database of run 019, the
routed database that sign-off passed. The build ran in a scratch build
folder, with the flow's build folder left as it was and no flow stage
started, and with two threads a session. The five text views of this
build are committed in views/, and the sign-off configuration compares
each with the view just built (the rebuilt check).

The hand-off folder build/handoff holds the GDS (a copy of
11_final.gds), the LEF abstract, the netlist, SPEF and a Liberty model at
the slow and the fast corner, the SDC of each mode and the clock offset
table (signoff/offsets.tsv). The views stage now also writes the flow's
final timing, the worst setup and hold slack of each mode at each corner,
one mode and corner a session on the SPEF of the views.

Changes to the views
--------------------

The SDCs of run 019 were written at the slow corner without parasitics,
so each port delay took as its reference pin the register nearest the
mean arrival of a tree without wires. Timed in OpenSTA against the
flow's extracted timing, shift mode at SS came out 1.7 ps off in setup
and 1.8 ps in hold. The SDCs are now written with both corners' SPEF
loaded, and every figure agrees within 0.46 ps. They also named each
derated macro by its library (fakeregfile_128x64/fakeregfile_128x64),
which matches nothing at the fast corner, where the macro views are
renamed copies: OpenSTA gave 24 warnings there and left the macros
without their derates. The macros are now named under any library, and each SDC
starts with its units.

The timing models listed VDD and VSS as plain inputs of 0 fF, which the
pin check reports as ports that the RTL does not have. They are now
supply pins, with a voltage map at the library's nominal voltage (0.63 V
at SS, 0.77 V at FF).

The abstract's obstructions ended at the block's shapes, 2.048 um inside
the east edge and 0.211 um above the south edge, which left 488.2 um2 of
every layer open to a top's router. An M1 obstruction over the die,
added in the abstract's session only, now takes every layer's cover to
the outline.

write_timing_model lists a pin's timing groups, and write_sdc the macro
derates, in no fixed order. Two builds from the same database swapped the
setup checks of rst_dsp_n against clk_afe and clk_oam, which the rebuilt
check reads as four entries off by up to 114 ps, and another pair of
builds swapped two derate lines. Both are now sorted. Two further builds
from the database of run 019 then gave byte-equal text views, netlists
and final timing reports.

The checks on the views of run 019 and of this run are compared in the
following table. The shift figures of run 019 were taken with the macros'
library names already replaced.

=================================  =========================  =========================
Check on the views                 Views of run 019           Views of run 022
=================================  =========================  =========================
timing, func SS / FF               pass / 24 warnings         pass / pass
timing, shift SS / FF              1.8 / 1.4 ps off           pass / pass
pins                               VDD, VSS not in the RTL    pass
abstract                           488.2 um2 open, M1 to M7   pass
=================================  =========================  =========================

Results
-------

``make view-checks`` passed every check on the views of run 022. The
timing check read each hand-off SDC in a fresh OpenSTA session on the
hand-off netlist and SPEF and the kit's Liberty, with no warning from the
netlist on. Its figures are given in the following table (run 022).

===========  ============  ===========  ============  ===========
Mode,        Setup, flow   Setup,       Hold, flow    Hold,
corner       (ps)          hand-off     (ps)          hand-off
===========  ============  ===========  ============  ===========
func, SS     +15.786       +15.786      +16.737       +16.749
func, FF     +343.247      +343.247     +4.594        +4.594
shift, SS    +6,771.754    +6,771.591   +23.795       +23.924
shift, FF    +7,243.520    +7,243.975   +10.063       +10.063
===========  ============  ===========  ============  ===========

The pin check found 29 ports in the RTL top, the LEF and both models,
with clk_dsp, clk_afe, clk_oam and clk_reg as the models' clock pins and
VDD and VSS as supply pins in the LEF and both models. The abstract
check found the size equal to the outline of 114.48 x 226.80 um, all 245
signal pins on the edge and layers of the pin plan, and M1 to M7 covered
over the whole outline. The sign-off command's rebuilt check, run alone
(``--only rebuilt``), passed all five committed views.

Planted faults
--------------

Each check was seen to fail once on a scratch copy of the hand-off
folder with one planted error, run through ``make view-checks`` with the
folder named by HANDOFF. The faults and what the checks printed are
given in the following table.

================  ============================================  =========================================
Fault             Planted in the copy                           Check printed
================  ============================================  =========================================
source_sdc        ``source /opt/signoff/sdc.tcl`` as line 3     timing func: line 3 reads another file
                  of dmtrx_func.sdc
hidden_source     ``eval [list source ...]`` in                 timing shift: the SDC sources
                  dmtrx_shift.sdc                               /opt/signoff/sdc.tcl
stray_port        set_load on fec_data[32] in dmtrx_func.sdc    timing func: 3 warnings, first
                                                                Warning 366 port not found
uncertainty       scan_clk setup uncertainty 302 ps, not 300    timing shift SS: setup slack
                                                                6769.591 ps, flow 6771.754 ps
clock_attribute   ``clock : true`` taken from clk_oam in        pins: Liberty fast clock pins
                  dmtrx_fast.lib                                clk_afe, clk_dsp, clk_reg
output_direction  reg_irq an input in dmtrx_slow.lib            pins: reg_irq direction input,
                                                                the RTL output
bus_width         reg_addr's type 15 bits wide                  pins: 15 bits wide but runs 15 to 0
pin_layer         adc_data[0] on M5                             abstract: on M5, the plan gives
                                                                M4 or M6
obstruction       M3 cover ending at x = 112.432 um             abstract: 464.486 um2 of the
                                                                outline open
size              SIZE 114.48 BY 224.64                         abstract: size is not the outline
unparsed_lef      a SPACING statement among the pins            pins, abstract: cannot run, line 525
truncated_lib     dmtrx_fast.lib cut at 100,000 bytes           pins: cannot run, line 3134
timeout           VIEW_CHECK_TIMEOUT=10                         timing, all four: status 124
================  ============================================  =========================================

A missing view was tried on the timing script alone, since make copies a
missing file into the hand-off folder again: without dmtrx_slow.spef it
printed ``FAIL  view timing func slow: ... dmtrx_slow.spef is missing``.

Views of two flow runs
----------------------

Run 020 rebuilt the flow from a clean checkout and gave a database that
is not bit-equal to that of run 019. Their views, as the stage then
wrote them, had equal LEF and SDCs, but the rebuilt check failed both
models: 396 entries of the slow model and 416 of the fast one differed
by more than 1%, mostly clock-to-output (the largest 33.5 ps, 5%, on
oam_data[12] at SS) and setup and hold of the inputs. Built again from
the database of run 020 by the stage as it now stands, the LEF is still
equal, the models differ as before (381 and 402 entries), and the SDCs
differ as well, in the reference pins of 338 func and 468 shift port
delays and nowhere else, because the reference pins now follow the
extracted clock arrivals, which moved by a few picoseconds.

The committed views therefore pass only against views built from the
same database. They must be built and committed again (``make
update-views``) after the final flow run, and any run that builds a new
final database, such as a run from a clean checkout, fails the rebuilt
check until its views are committed.

Not checked
-----------

The timing check compares only the worst setup and hold slack of each
mode and corner. It does not compare the Liberty models with the flat
timing, and warnings while the kit's Liberty is read are not counted
(the FF list holds one library twice, STA-1140). The abstract check does
not judge the pins' order, pitch or position along an edge, the cover of
M8 and M9, or antenna data, which the abstract has none of. The GDS,
netlist and SPEF are copied and are judged by no view check.
