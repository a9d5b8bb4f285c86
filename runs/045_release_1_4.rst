Run 045: release 1.4 judged with the release bars
=================================================

Run 044's clone was brought to release commit 4c59667, which adds only
the views, runs/signoff.csv, the ECO's renamed exception list and
documents to the commit that built the layouts (b16403b). In that
folder, with the same empty HOME, one command ran::

   make signoff SIGNOFF_FLAGS=--release

No layout stage ran again: the only stage whose inputs changed was the
ECO's source copy (``eco_tree``, 0 s), because the copied tests and
benches had changed, and every hash after it was unchanged. The command
ended after 3,841 s (20:04 to 21:08 UTC) with every step passing::

   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dmtrx_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dmtrx_1200: 31 passed; not applicable: antenna, levels, faults
   make signoff: releases 1.0.1, 1.1 and 1.2 passed

The base passed rebuilt 5 of 5 and record 17 of 17, the ECO of release
1.1 frozen 6 of 6 (with the renamed list), rebuilt 5 of 5, goals 7 of 7
and record 17 of 17, and the grade frozen 3 of 3 (against this run's
release 1.1 database), rebuilt 7 of 7, goals 3 of 3 and record 17 of 17.
Each configuration's own checks passed 9 of 9 and its six view checks
passed. Every figure of the three reports equals run 044's.

The step files in build/signoff_status give the order: prepare 20:04:16,
grade-layout 20:04:19, base 20:36:44, eco-layout 20:36:46, eco 21:07:29,
grade 21:08:16. A CI run (``.ci/run`` on a clean clone of commit
0c7775f, which passed in 1,103 s) shared the machine from 20:12 to 20:31.

Not done: the layouts were built from an empty build/ once (run 044), and
no second clean build of release 1.4 compares its files with run 044's.
