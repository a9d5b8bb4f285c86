Run 032: make signoff over releases 1.0.1 and 1.1 from a clean checkout
=======================================================================

A clean clone of commit fbf6a39, which lets the func SDC take its periods
from variables and makes ``make signoff`` judge both releases, was built
with an empty HOME by ``make backend`` (4,601 s on 8 threads, beside other
runs). It was then brought to commit c66ffcd, whose later changes (the
bench for other periods, the grade's configuration and targets, analyses,
records) touch none of the 1.0.1 stages' inputs, and ``make signoff
SIGNOFF_FLAGS=--release`` was run in it (4,273 s). Make's content hashes
kept every 1.0.1 stage, and the command ran the 1.0.1 sign-off, the own
checks and the view checks, then the 1.1 ECO, its sign-off, its own checks
and its view checks.

1 Unchanged layouts
-------------------

The files that identify the two builds are compared with those of runs
026 and 028 in the following table (first 16 hex digits of SHA-256).

======================  ================  ==========================
File                    Run 032           Runs 026 and 028
======================  ================  ==========================
1_synth.v               783b7e548bd3cbe1  equal
9_route.odb             788cd799bebce349  equal
10_eco.odb              fd3aa60319700d3a  equal
11_final.odb            0cb5a7c32b703d32  equal
11_final.def            9eda46bd51bae195  equal
eco/1_synth.v           567e097aaadb60ca  equal
eco/11_final.odb        689ccc5bb00e0afc  equal
eco/11_final.def        e2b1ec5fdf2b4568  equal
eco/11_final.v          62f89b5b78148504  equal
======================  ================  ==========================

``make compare-builds`` against the build of run 026 found every
checkpoint from 3_floorplan to 11_final, the chain list, the final DEF and
netlist and every hand-off view equal ("builds equal"), SPEF and GDS dates
masked. The five committed views under views/ and the five under eco/views
equal the ones built, byte for byte. The ECO report gave the figures of
runs 027 and 028: 47 cells added, 30 removed, none resized or moved, 116
nets rerouted, setup at SS 7.0 to 8.7 ps.

2 Verdicts
----------

The command's two sign-offs ended as follows::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 228 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 228 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults

The own checks (clocks in both modes at SS and FF, cells, scan, reset)
and the six view checks passed on both databases, and the command ended
with::

    make signoff: release 1.0.1 and release 1.1 passed

Both records compared equal to runs/signoff.csv, so every recorded
figure of 1.0.1 and 1.1 stands: setup at SS +7.0 and +8.7 ps, hold in
shift mode at SS +1.6 and +2.7 ps, throughput 3,705.8 Mb/s, latency 1,145
cycles.

3 Not run
---------

The build ran on this machine only. The grade was not part of the
command, since it has no routed layout yet.
