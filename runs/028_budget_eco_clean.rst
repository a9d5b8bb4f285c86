Run 028: release 1.1 from a clean checkout
===========================================

The clean clone of run 026, built from the release 1.0.1 commit 301b549
with an empty HOME, was brought to commit 8ff9d2e, which adds the ECO and
changes none of the 1.0.1 stages' inputs, and ``make eco-signoff
SIGNOFF_FLAGS=--record`` was run in it. Make's content hashes kept every
1.0.1 stage of the clean build, and the command ran the ECO stage, its
sign-off with ``--record``, the own checks and the view checks on the ECO
database.

The ECO took 2,067 s on 8 threads, beside other work on the machine, and
wrote a database and views equal byte for byte to those of run 027,
which the committed eco/views had come from. Its report gave the same
figures (47 cells added, 30 removed, none resized or moved, 116 nets
rerouted). The sign-off ended as follows::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  frozen       6 of 6 items passed, 250 s
    PASS  bench        19 of 19 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dmtrx_eco: 30 passed; not applicable: antenna, levels, faults, record

The dmtrx_eco rows that it recorded in runs/signoff.csv equal those of
run 027. The own checks on the ECO database (clocks in both modes at SS
and FF, cells, scan, and the reset check on the patched RTL) and the six
view checks passed, and the command ended with status 0 after 3,522 s.
