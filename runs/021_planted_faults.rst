==============================================
Run 021: the project's own checks as faults
==============================================

The project's own checks were each seen to fail once by hand in run 004.
Five faults in the sign-off configuration (section Planted faults) now
make that repeatable. The sign-off command plants each one in a copy of
the project and its build, runs the fault's command there and on a clean
copy, and counts the fault as caught when the check passes on the clean
copy and fails on the faulted one with the expected line. The build
scripts and the patch are kept under tests/faults/, and each says that it
is a deliberate test bug.

Each build script picks the instance that it damages from the copy's
files when it runs (the middle clk_dsp flop by name in the chain file,
the middle flop of the longest chain, the first table macro, the first
inverter or buffer with an SRAM twin), so a restitched chain file needs
no change. The scripts rewrite a database in place, and refuse to start
where build is a link, which is the case in the working tree.

The faults, their checks and what the faulted copy printed are listed
below.

=================  ======================  ==============================================  =======
Fault              Check                   Planted input and the line printed              Release
=================  ======================  ==============================================  =======
late_register      clock check, func, SS   11 BUFx2 ahead of one clk_dsp flop's clock      yes
                                           pin, 205 ps at SS: clk_dsp skew 200.7 ps
sram_flavour_cell  cell check              one INVx8_ASAP7_75t_R swapped for its SRAM      no
                                           twin: 1 cells of no known Vt flavour
broken_scan_hop    scan shift simulation   SI of one chain flop cut from its net:          yes
                                           chain 1 broken, scan_out never repeats scan_in
unreset_ack        reset simulation        reg_ack_q left out of the register port's       yes
                                           reset: 26 unknown control outputs
macro_off_table    floorplan and scan      u_loader.u_incr.u_macro moved 20.16 um south,   no
                   check                   off the north edge: macro group tables breaks
                                           its rule
=================  ======================  ==============================================  =======

Some lines from the faulted copies::

   FAIL  clk_dsp skew 200.7 ps from u_fft.u_rotate3.re_sum_high[1]$_DFF_P_/CLK to u_kk.pipe_valid_q[6]$_SDFF_PP0_/CLK, limit 80
   FAIL  clk_dsp insertion delay 462.7 ps at u_kk.pipe_valid_q[6]$_SDFF_PP0_/CLK, limit 350
   FAIL  1 cells of no known Vt flavour, first INVx8_ASAP7_75t_SRAM
   FAIL  chain  1  broken: scan_out never repeats scan_in (expected length 747 inversion 1)
   unknown clk_reg output at 35000 ns: reg_ack x reg_irq 0
   RESET CHECK FAIL: 26 unknown control outputs
   FAIL  macro group tables breaks its rule (north edge, east end)

Each command runs one check alone on one thread and writes under
build/scratch_faults of the copy. The clock fault runs the func mode at
the slow corner, where both the skew and the insertion delay limits
apply. The floorplan fault runs scripts/check_floorplan.tcl itself rather
than ``make check-floorplan``, because that target depends on the placed
database through every stage from synthesis, and a copy of a build over
3 GB lacks the earlier databases, so make would start the flow there.
Neither the Makefile nor scripts/checks.mk was changed.

Before the faults were added, the checks were run by hand on the build
of run 019 with their output under build/scratch_faults. Every one
passed, as the table below shows.

==========================================  =============================  ========
Command                                     Pass line                      Time
==========================================  =============================  ========
make signoff-scripts with CHECK_DIR set     7 checks pass in summary.txt   326 s
openroad scripts/check_floorplan.tcl        floorplan check passed         36 s
==========================================  =============================  ========

The sign-off command was then run with ``--only faults`` (the two short
faults) and in full with ``--release`` (all five), on 4 jobs. A release
run refuses ``--only``, so the whole sign-off ran, on the build of run
019. The verdict lines::

   PASS  faults       2 of 2 items passed, 83 s
   SIGNOFF PARTIAL dmtrx (not signed off): 1 passed; not run: lock, design, ...

   SIGNOFF ERROR: a release runs every check: drop --only

   PASS  faults       5 of 5 items passed, 291 s
   SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

The short run took 84 s and the release run 34 min 12 s. In the release
run's report.json each of the five fault items has status pass, with the
text "the command exited with 1 and printed" and the expected line.

During these runs the chain file had been rewritten by a new clock tree
stage while the final database was still that of run 019, so the two
list the chains in different orders. The scan check on the clean copy
passed all the same, since it compares only the lengths and inversions,
and the cut flop (halfway along chain 6 in the file) broke chain 1 of the
database. The other three mode and corner sessions of the clock check
were not run on the faulted copy.
