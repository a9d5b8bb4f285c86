Run 043: release 1.3 from an empty build folder
===============================================

A fresh clone of release commit 9dc34c0, with no build/ and an empty
HOME, on 15 cores, ran one command::

   make signoff SIGNOFF_FLAGS=--release

It ended after 8,325 s (06:55:46 to 09:14:31 UTC) with every step
passing::

   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dmtrx_1200: 31 passed; not applicable: antenna, levels, faults
   make signoff: releases 1.0.1, 1.1 and 1.2 passed

The last line names the three configurations by the releases that
introduced them. The grade passed frozen 3 of 3 (against this run's
release 1.1 database), rebuilt 7 of 7, goals 3 of 3 and record 17 of 17,
the ECO of release 1.1 frozen 6 of 6, rebuilt 5 of 5 and goals 7 of 7,
and the base rebuilt 5 of 5. Every figure of the three sign-off reports
and own clock and cell checks equals run 042's.

Each configuration's own checks passed 9 of 9 (clocks in both modes at
both corners, cells, scan, reset, rule spacing and trunk width) and its
six view checks passed. A CI run (``.ci/run`` on a clean clone of the
same commit, which passed in 815 s) shared the machine during the first
14 minutes.

Order of the steps
------------------

The step files in build/signoff_status give the order in the following
table.

==============  ===========  ============================================
Step            Ended (UTC)  Note
==============  ===========  ============================================
prepare         06:55:47     patched tree and the grade's design file
grade-layout    08:17:02     the grade's GDS, views and hand-off
base            08:26:02     the base built and judged
eco-layout      08:52:44     release 1.1's 11_final.odb written at 08:37:09
grade           09:14:18     its sign-off run started at 08:52:44
eco             09:14:31     release 1.1 judged
==============  ===========  ============================================

Hashes
------

The first 16 hex digits of SHA-256 of the main files are given in the
following table, against run 042's working build. The GDS files are
compared with the time stamps of BGNLIB and BGNSTR zeroed, as
``scripts/compare_builds.py`` does, because they carry the time of
writing.

=======================  ==================  ==================  =====
File                     Run 043             Run 042             Equal
=======================  ==================  ==================  =====
flow/1_synth.v           783b7e548bd3cbe1    783b7e548bd3cbe1    yes
flow/11_final.v          7bf6c5b2ff882af8    7bf6c5b2ff882af8    yes
flow/11_final.def        5a642171c3e8ef30    5a642171c3e8ef30    yes
flow/11_final.odb        0e506e74c26d9a58    0e506e74c26d9a58    yes
flow/11_final.gds        2b41b39084431205    2b41b39084431205    yes
eco/1_synth.v            567e097aaadb60ca    567e097aaadb60ca    yes
eco/11_final.v           bb64b54cdb68d885    bb64b54cdb68d885    yes
eco/11_final.def         b7dde8326e6c83a4    b7dde8326e6c83a4    yes
eco/11_final.odb         4eb3b21a15f5a7e6    4eb3b21a15f5a7e6    yes
eco/11_final.gds         63bdfdb2f10a19bb    63bdfdb2f10a19bb    yes
g1200/1_synth.v          567e097aaadb60ca    567e097aaadb60ca    yes
g1200/11_final.v         209a7dfc0d2ec765    209a7dfc0d2ec765    yes
g1200/11_final.def       7ea73139d6dfc4e5    7ea73139d6dfc4e5    yes
g1200/11_final.odb       da2fc0b786d155da    d20cd609e5ef65b8    no
g1200/11_final.gds       6c86f2ed292aaed7    6c86f2ed292aaed7    yes
=======================  ==================  ==================  =====

Every stage database of the base repeats, from 7_cts.odb (d90af5e9e6cd4399)
through 9_route.odb (007cf2f4d3bf2819) and 10_eco.odb (b0989c38f9edc0cf)
to 11_final.odb. The committed views (views/, eco/views and grade/views,
with the grade's offset table) equal the ones that this run built, byte
for byte, and so do the built views of run 042.

The grade's databases differ from global routing on, as in run 040, while
its netlist, final DEF, GDS and views repeat. Its 7_cts.odb repeats
(82e73c5785a4574c) and its 8_groute.odb does not (164aaa99e4ae9777
against a6f907bfb4d735a1). Read object by object, the two 8_groute.odb
files hold the same instances, nets, wire lengths, connections,
placement and route guides in the same order. Only the object numbers of
42 of 239,465 preferred pin access points differ, at the same places. As
run 041 found for runs 037 and 040, the global routing stage's pin
access at 8 threads numbers the access points of each unique instance
pattern in the order its threads finish. This stays open.
