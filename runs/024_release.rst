Run 024: release 1.0 from a clean checkout
============================================

The release build was made in a fresh clone of commit b5f12c6, outside
the working build, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT
and PYTHON_EXE set, by ``make signoff SIGNOFF_FLAGS=--release``. The flow
ran from synthesis to the hand-off views in 4,843 s (81 minutes, on 8
threads, with other work on the machine). Its shift ECO added 6 delay
buffers and 15 hold buffers, and the func session's route ended in its
first attempt with 0 violations after four passes (25, 1, 1, 0).

Three steps followed. Only the second changed a flow input, the views
stage's script, and make's content hashes ran that stage alone again:

1. The sign-off step of that first ``make signoff`` failed ``rebuilt``:
   the committed Liberty and SDC views came from the incremental build
   of run 023, whose synthesized netlist differs in its text from the
   clean one (219 slow and 366 fast Liberty entries more than 1% apart).
   It was stopped, and the clean build's views were committed (commit
   4d67ef5).
2. ``make handoff view-checks`` then showed the view check of func mode
   at SS failing: the hand-off SDC gave 27.080 ps of hold against the
   flow's final report at 23.698 ps, on a port path from scan_in[5] into
   a chain head. One hand-off SDC serves both corners, so its port
   delays name the register nearest the mean arrival at both corners,
   while the flow's report had read the SDC with one corner loaded and
   picked another register. The report now reads the SDC with both
   corners loaded (commit 8ec7fd8). ``make handoff view-checks`` in the
clone at that commit ran the views stage again, whose LEF, Liberty and
SDC views came out equal to the committed ones, and all six view checks
passed.
3. A run of ``signoff run signoff/dmtrx.toml -j 10 --record`` on the
   build gave the figures of runs/signoff.csv (commit 47e40fd)::

       SIGNOFF PASS dmtrx: 30 passed; not applicable: frozen, antenna, levels, record

The clone was then brought to commit 47e40fd, the release commit, and
``make signoff SIGNOFF_FLAGS=--release`` was run on it. The lines that it
ended with are listed below::

    PASS  faults       5 of 5 items passed, 230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmtrx: 31 passed; not applicable: frozen, antenna, levels

The project's own checks then passed (clocks in both modes at SS and FF,
cells, scan, reset), and so did the six view checks; the command took
1,532 s (26 minutes) in all.

Figures
-------

The following table compares the release build with run 023, the
incremental build of the same flow, and with run 019, the last sign-off
before this flow.

==============================  ==================  ==================  ==================
Figure                          Run 019             Run 023             Run 024
==============================  ==================  ==================  ==================
Setup, func, SS                 +15.8 ps            +17.6 ps            +20.6 ps
Hold, func, SS / TT / FF        +16.7 / +12.3 /     +24.7 / +14.7 /     +23.7 / +13.7 /
                                +4.6 ps             +4.9 ps             +4.2 ps
Hold, shift, SS / TT / FF       +25.8 / +12.3 /     +3.6 / +13.4 /      +5.2 / +13.0 /
                                +4.6 ps             +4.5 ps             +4.2 ps
clk_dsp at SS, latest / skew    318.3 / 56.3 ps     317.7 / 55.2 ps     317.8 / 55.1 ps
Hold buffers, share of area     9,128, 6.66%        5,742, 4.29%        5,742, 4.29%
Standard cells, cell area       73,903, 9,996 um2   70,585, 9,759 um2   70,587, 9,759 um2
Wire length                     334,107 um          335,894 um          335,842 um
IR drop, VSS / VDD              2.63 / 2.36%        2.63 / 2.36%        2.63 / 2.36%
Power, workload                 149.1 mW            148.7 mW            148.7 mW
==============================  ==================  ==================  ==================

The project's own checks (clocks in both modes at SS and FF, cells,
scan shift, four-state reset) passed in the first ``make signoff`` and
again in the release run, and the worst paths and hold buffers of this
database are in runs/024_worst_paths.txt and section 6 of
runs/worst_paths.rst.

Not checked here
----------------

DRC ran on the default draw of 56 of 276 windows. The build was not
repeated from scratch at the release commit. That commit differs from
b5f12c6 in the views stage's script, whose stage was run again at
8ec7fd8, and otherwise only in views/, runs/ and documents, and make
found every stage up to date at the release commit.
