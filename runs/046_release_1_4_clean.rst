Run 046: release 1.4 from an empty build folder, compared with run 044
======================================================================

A fresh clone of commit 63d65f5, with no build/ and an empty HOME, on 15
cores, ran one command::

   make signoff SIGNOFF_FLAGS=--release

Commit 63d65f5 differs from release commit 4c59667 only in documents,
README and runs/, so it builds release 1.4. The run ended after 12,015 s
(22:11:17 to 01:31:32 UTC) with every step passing::

   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dmtrx_1200: 31 passed; not applicable: antenna, levels, faults
   make signoff: releases 1.0.1, 1.1 and 1.2 passed

The last line names the three configurations by the releases that
introduced them. Each configuration's own checks passed 9 of 9 (clocks in
both modes at both corners, cells, scan, reset, rule spacing and trunk
width) and its six view checks passed. A CI run (``.ci/run`` on a clean
clone of commit ed1e9ba, which passed in 1,134 s) shared the machine
from 22:20 to 22:39.

Order of the steps
------------------

The step files in build/signoff_status give the order in the following
table.

==============  ===========  ============================================
Step            Ended (UTC)  Note
==============  ===========  ============================================
prepare         22:11:17     patched tree and the grade's design file
grade-layout    23:52:35     the grade's GDS, views and hand-off
base            00:14:28     the base built and judged
eco-layout      00:52:29     release 1.1's 11_final.odb written at 00:28:59
grade           01:31:23     judged against this run's release 1.1 database
eco             01:31:32     release 1.1 judged
==============  ===========  ============================================

The layout stages took within 10% of run 044's times (base 9_route
1,524 s, grade 9_route 1,542 s and 10_eco 1,542 s). The sign-off runs,
which run 044 did not make, took the rest; in each the slowest checks
were rtl, mutants, drc and ir, at 1,000 to 1,700 s each.

Hashes
------

The first 16 hex digits of SHA-256 of the main files are given in the
following table, against run 044's build (the one that run 045 judged).
The GDS files are compared with the time stamps of BGNLIB and BGNSTR
zeroed, and the SPEF files without their date line, as
``scripts/compare_builds.py`` does.

=========================  ==================  ==================  =====
File                       Run 046             Run 044             Equal
=========================  ==================  ==================  =====
flow/1_synth.v             0d27e6ec96311e7e    0d27e6ec96311e7e    yes
flow/11_final.v            6324c047d39d5a23    6324c047d39d5a23    yes
flow/11_final.def          a04f22a08a9313e4    a04f22a08a9313e4    yes
flow/11_final.odb          9f8218249f5c965b    9f8218249f5c965b    yes
handoff/dmtrx.gds          32a9fec77c55fca2    32a9fec77c55fca2    yes
eco/1_synth.v              6cddb9c6133b06f4    6cddb9c6133b06f4    yes
eco/11_final.v             542de63304238ec7    542de63304238ec7    yes
eco/11_final.def           506ae8f404a4b436    506ae8f404a4b436    yes
eco/11_final.odb           c58e6f5d97208eb1    c58e6f5d97208eb1    yes
eco/11_final.gds           885788e64129f8fb    885788e64129f8fb    yes
g1200/1_synth.v            6cddb9c6133b06f4    6cddb9c6133b06f4    yes
g1200/8_groute.odb         8a4db1a32d4a009e    bf47c644dd004ae7    no
g1200/8_shift_hold.odb     595c6a7aaac039c7    1c1d58b4331e13d4    no
g1200/9_route.odb          6b63a6ef610cb963    6b63a6ef610cb963    yes
g1200/11_final.v           acad8938368396be    acad8938368396be    yes
g1200/11_final.def         7c8ac4b06d6c7e7d    7c8ac4b06d6c7e7d    yes
g1200/11_final.odb         efd1d8ba163a8f69    efd1d8ba163a8f69    yes
g1200/11_final.gds         306a16f5fe0df90d    306a16f5fe0df90d    yes
=========================  ==================  ==================  =====

``python3 scripts/compare_builds.py`` on the two base builds ended
``builds equal``: every stage database from 2_scan.odb to 11_final.odb,
the scan chains, final DEF and netlist, and every hand-off file (LEF,
netlist, both Liberty views, both SDC files, offsets, both SPEF files and
the GDS) are equal. Every hand-off file of the ECO of release 1.1 and of
the grade is equal too. The committed views (views/, eco/views/ and
grade/views/ with the grade's offset table) equal the ones that this run
built, byte for byte.

The grade's 8_groute.odb and 8_shift_hold.odb differ as bytes, as in
runs 040, 041 and 043. The DEF that OpenROAD writes from the two
8_groute.odb files is the same (dd56ef449128122f), and from 9_route.odb
on every grade database is equal, so in this pair the difference (the
object numbers of the pin access points, which the global routing
stage's threads number in the order they finish, run 043) did not reach
the detailed route.

Sign-off figures
----------------

Of the figures in the three report.json files (100, 105 and 105), all
equal run 045's judgement of run 044's build except two:

* rtl_simulation_s, the bench's wall time, in each configuration.
* mutants_percent in the base: 93.3% (28 of 30 caught, 2 proved
  equivalent) against 96.7% (29 of 30, 3 proved equivalent). Mutant D:7
  (u_tone.u_access.capture_q stuck at 1) survived here, where run 045's
  judgement took it as equivalent. Sign-off's proof log for it
  (mutants/proofs/proof7.log) is empty in this run, and its command line
  ran another ABC script than in run 045, under the same 20 s CPU limit.
  The base now reads as the ECO and the grade did in runs 044 and 045.
  The bar of 85% is met either way; the figure is not part of the
  record.
