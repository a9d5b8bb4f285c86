Run 027: ENERGY_BUDGET reset value by functional ECO
=====================================================

Release 1.1 changes the power-up value of ENERGY_BUDGET from 0xFFFFFFFF to
0x1AE89F99 (functional specification, section 10.2), as a script on the
final database of release 1.0.1 with no new full build. The RTL, model and
test changes are eco/budget.patch. ``make eco-budget`` applies it to a copy
of the sources under build/eco, synthesizes the copy with the flow's own
synthesis script, and edits the 1.0.1 database.

The run was made on build A of run 025, whose database, netlist and views
equal those of the clean builds of release 1.0.1 byte for byte, after a
checkout of the ECO's commit, which changes none of the 1.0.1 stages'
inputs. Make's content hashes kept every 1.0.1 stage, and the ECO took
1,407 s on 8 threads, against about 84 minutes for a full build of the
flow (run 025).

Cones
-----

The reset branch of the register's clock-gated process sets each bit, so
the reset value lives in each bit's next-state logic. ``eco/cones.py``
compares the input cone of every bit in the 1.0.1 netlist with the one in
the patched netlist, by register name, and takes a bit as changed only
where the next-state functions differ over all of the cone's inputs. The
15 bits that go from 1 to 0 changed, and the other 17 kept their cones.
The 46 gates of the new cones (each bit's AO21 and AOI21, 16 gates of the
shared address decode) were carried in by name, with their 47 leaves
(register outputs and ports) found in the database. The reset
synchronizer's output would have gained 15 pins, so it feeds them through
one new buffer beside its driver. A trial on an older database of the same
RTL had shown that without the buffer the clock-gate enables behind that
net missed setup at SS by 43.6 ps.

The bits' D pins were then moved to the new cones, and the gates left
driving nothing were swept back from the old D nets. The new gates were
legalized into the gaps of the fill with every start cell held in place,
the fill was put back, and only the changed nets were routed again.

Figures
-------

The following table gives the ECO's size as its own report counts it.

==================  =====
Figure              Count
==================  =====
cells added         47
cells removed       30
cells resized       0
cells moved         0
nets rerouted       116
==================  =====

The removed cells are 15 AO21, 11 OAI21 and 4 OA21 gates of the old
cones. The router ended with 0 violations. The worst slack before and
after the ECO is given in the following table in ps, on extracted
parasitics, with the paths into the changed registers apart. No path of
shift mode reaches their D pins. No endpoint fails in any row.

======  ======  =====  ===============  ===============  ==============
Mode    Corner  Check  All, before      All, after       Cones, before
                                                         and after
======  ======  =====  ===============  ===============  ==============
func    SS      setup  7.0              8.7              230.9, 416.8
func    SS      hold   24.4             24.5             53.0, 46.6
func    TT      setup  257.3            258.4            413.6, 544.8
func    TT      hold   16.7             16.7             32.0, 29.5
func    FF      setup  397.4            398.0            516.6, 616.2
func    FF      hold   5.2              5.2              19.9, 15.1
shift   SS      setup  6,844.0          6,844.1          --
shift   SS      hold   1.9              2.7              --
shift   TT      setup  7,129.4          7,129.5          --
shift   TT      hold   11.2             11.2             --
shift   FF      setup  7,282.5          7,282.6          --
shift   FF      hold   8.5              8.0              --
======  ======  =====  ===============  ===============  ==============

The ECO's LEF equals that of release 1.0.1 byte for byte. Its Liberty
models and its shift SDC differ from 1.0.1's, and are committed under
eco/views.

Sign-off
--------

signoff/dmtrx_eco.toml includes the same locked limits, reads the patched
design, and names the patched synthesis as files.synth, so that equiv
compares the ECO layout with it. Its frozen table starts from the 1.0.1
final database and keeps pins, pin order, outline, clock tree and
placement, with the 30 removed cells excepted. Its own goals were set from
the trial on the older database before this run: no cell moved, at most
47 cells added, 34 removed and 200 nets rerouted (the trial's 169 rerouted
nets as sign-off counts them, with the router's neighbours).

``signoff run signoff/dmtrx_eco.toml -j 8 --record`` ended as follows,
in 846 s, and added its figures to runs/signoff.csv as rows of
dmtrx_eco::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 30 changes
    PASS  goals        7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    SIGNOFF PASS dmtrx_eco: 30 passed; not applicable: antenna, levels, faults, record

The goals read cells_moved 0 (at most 0), cells_added 47 (at most 47),
cells_removed 30 (at most 34) and nets_rerouted 149 (at most 200).
Sign-off counts 149 rerouted nets where the ECO counts 116, because it
also counts the neighbours whose wires the router moved. Equiv proved
9,919 of 9,919 registers' next states and 86 of 86 outputs equal to the
patched synthesis. The patched bench passed all 12 runs, coverage was
99.2% of lines and 97.4% of branches, 28 of 30 mutants (18 of 20 in
control logic) were caught with the same four survivors as release 1.0.1,
and the gate-level runs passed.

A first sign-off of the same layout failed bench, coverage, mutants and
gatesim. The bench opened its vector sets from the working folder, so the
patched copy under build/eco read the checkout's sets of release 1.0.1,
and 8 of its 12 runs failed against the old engine tables ("word 1 of the
cut message is 0533, expected 0496"). The patch now makes the bench read
the sets beside its own source tree, which changed none of the layout.

The project's own checks on the ECO database (``make
eco-signoff-scripts``: clocks in both modes at SS and FF, cells, scan
through the 1.0.1 chains, and the four-state reset check on the patched
RTL) and the six view checks (``make eco-view-checks``) passed.

Checks shown failing
--------------------

On the trial database, ``eco/budget.tcl`` stopped before any edit when a
cone leaf was renamed in its edit list ("ECO: 1 cone leaves or registers
not found in the database"), and eco/tree.sh stopped when the patch did
not apply ("Hunk #1 FAILED"). The stage's check for routing violations
left after the ECO route was not shown failing in this run.
