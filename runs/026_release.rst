Run 026: release 1.0.1 from a clean checkout of the release commit
===================================================================

Release 1.0.1 is commit 301b549. A clean clone of that commit, outside the
working build, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, was built by ``make signoff SIGNOFF_FLAGS=--release``
with nothing brought in from another commit. The flow ran from synthesis
to the hand-off views in 3,485 s (58 minutes on 8 threads), the func ECO
repaired the one slew violation as in run 025 and routed clean in its
first attempt, and the whole command took 4,885 s. It ended as follows::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 225 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

The project's own checks passed (clocks in both modes at SS and FF,
cells, scan, reset), and so did the six view checks. The committed views
were rebuilt equal, and the record's 17 figures matched runs/signoff.csv,
which run 025 had written.

``make compare-builds`` then compared this build with build A of run 025,
which was built clean at commit 9aea26e and brought to the flow of commit
6755acd from the ECO on. Every file compared was equal::

    flow/1_synth.v           equal         783b7e548bd3cbe1
    flow/9_route.odb         equal         788cd799bebce349
    flow/10_eco.odb          equal         fd3aa60319700d3a
    flow/11_final.odb        equal         0cb5a7c32b703d32
    flow/11_final.def        equal         9eda46bd51bae195
    handoff/dmtrx.lef        equal         1936dacbf9274827
    handoff/dmtrx_slow.lib   equal         263eb9bd8bc96dcc
    handoff/dmtrx_fast.lib   equal         6c592346ab256357
    handoff/dmtrx_func.sdc   equal         9286e35d55f04760
    handoff/dmtrx_shift.sdc  equal         7310c0e6e9d30ad3
    handoff/dmtrx.gds        equal         126957c4996ab613
    builds equal

So a clean build and an incremental one of the same flow give the same
layout, and the figures of run 025 in the README and the integration
notes are those of this build too. The SPEF and GDS differ from run 025's
only in their dates, which the comparison leaves out. The build was made
on the machine of run 025; no other machine was tried.
