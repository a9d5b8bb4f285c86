Run 025: a build that repeats
==============================

Release 1.0 did not rebuild from a clean checkout. A clean clone of commit
1c71845 built by ``make signoff SIGNOFF_FLAGS=--release`` reached the func
ECO with 3.8 ps of func hold, where the release build had needed 15 hold
buffers, and its ECO stopped on a pin name. Two faults lay behind it, and
this run records both, their fixes and two clean builds of the fixed flow
compared stage by stage.

Synthesis
---------

Two runs of ``flow/synth.tcl`` on one checkout, side by side on one
machine, wrote 1_synth.v files 9,572 diff lines apart with the same count
of 62,260 cells. The design was dumped after each step of the script, and
the dumps were equal up to the flat generic netlist and differed from the
first ``splitnets`` on. That pass keeps the one-bit wires that it creates
in a ``std::map`` keyed by the address of the wire that they split, and
creates them in that order, so the module's order of wires, and through
``rename`` and ``opt_clean`` that of its cells, followed the heap. ABC then
met its input in a different order and mapped it differently. Releases 1.0
and earlier counted 62,246 cells in every run, and the build of the failing
clone 62,260, so the order changed with the machine's memory layout as
much as from run to run.

``write_rtlil -sort`` puts a design's wires and cells in name order in
place. The flow writes it to /dev/null after each ``splitnets`` (commit
467e022). The names are those of the RTL's registers and Yosys' counters,
which no address touches, so every later pass starts from one order. The
following table gives the diff lines between dumps of two runs at each step,
before and after the fix.

=====================================  ===========  ==========
Dump                                   Before       After
=====================================  ===========  ==========
after reading (hierarchy)              0            0
generic synthesis                      0            0
flat, before splitnets                 0            0
after dfflibmap                        181,533      0
after ABC                              181,533      0
after hilomap                          70,538       0
after insbuf                           77,705       0
1_synth.v                              9,572        0
=====================================  ===========  ==========

Three more runs after the fix wrote the same 1_synth.v (62,100 cells)
byte for byte: one with address randomization off (``setarch -R``), one
pinned to a single core (``taskset -c 3``), and one with an empty
environment, a 3,000-character variable added and ``MALLOC_ARENA_MAX=1``.
No step of the script now depends on addresses, threads or the machine,
and ABC runs single-threaded, so another machine with the same Yosys and
ABC builds is expected to write the same netlist. Only one machine was
tried.

Two further orders followed OpenDB handles, which sort by memory address:
the clock nets handed to ``clock_tree_synthesis`` and the order in which
``flow/chains.tcl`` destroys unused hop buffers (OpenDB reuses the slots of
destroyed cells, so the order of later cells would follow). Both now go by
name.

Placement and clock tree
------------------------

Two clean clones of commit 7732782 were built side by side with make's
content hashes, 8 threads each, and compared with ``make compare-builds``
as they went. 1_synth.v and the checkpoints of 2_scan, 3_floorplan and
4_pdn were equal byte for byte. 5_place differed in 6 lines of its DEF
text, all the mirroring of one cell::

    <     - _052332_ INVx1_ASAP7_75t_L + PLACED ( 96120 13770 ) S ;
    >     - _052332_ INVx1_ASAP7_75t_L + PLACED ( 96120 13770 ) FS ;

6_stitch was equal again, because its detailed placement sets every
orientation afresh, but 7_cts differed in the mirroring of 2 hold buffers
(hold11488 FN against N). Both came from ``optimize_mirroring``, which
this OpenROAD build does not run the same way twice. It is left out of
both stages (commit b022670), and the two builds were stopped and started
again from clean clones of the fixed flow.

Two clean builds
----------------

The two clean clones of commit 9aea26e, built side by side on 8 threads
each with an empty HOME, ran from synthesis to the hand-off views in
4,866 s (9_route 1,769 s, the func ECO 751 s) and compared equal at every
stage::

    flow/1_synth.v           equal         783b7e548bd3cbe1
    flow/5_place.odb         equal         8cac3348d31c2f54
    flow/7_cts.odb           equal         d9fac3de37f4bdd8
    flow/8_groute.odb        equal         d85287ca6ab0d7bb
    flow/9_route.odb         equal         788cd799bebce349
    flow/10_eco.odb          equal         6cfc098bf1872aa4
    flow/11_final.def        equal         829f5ac1b2beacc0
    handoff/dmtrx_slow.lib   equal         0b608471151c57e1
    handoff/dmtrx.gds        equal         6c36ac111f63496f
    builds equal

Every checkpoint was equal as bytes, so no DEF text had to be compared.
Two files carry the time of writing and differ as bytes: the SPEF views
(``*DATE``, line 3) and the GDS (the BGNLIB and BGNSTR time stamps, byte
22 on). ``make compare-builds`` drops the SPEF's date line and zeroes the
GDS time stamps, and the rest was equal. The LEF, both Liberty models, both
SDCs, the netlists and the final DEF carry neither date nor path. The
comparison had failed once already, on the 6 mirrored cells of 5_place
above, before optimize_mirroring was taken out.

Slew after the ECO
------------------

The views of this build were committed (commit b4aae46) and the sign-off
command was run on build A with ``--record``. It failed one check::

    FAIL  electrical   11 of 13 items passed, 260 s
            fail slew/func/SS: 4 pins over; worst scan_out_buffer_0/A 0.3358 ns (at most 0.32), _080231_/A1 0.328 ns (at most 0.32)
    SIGNOFF FAIL dmtrx (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The four pins are the driver and loads of one net. Chain 0's tail flop,
mem_rdata[7], drives two gates beside it and the chain's scan-out buffer
about 98 um away at the north edge, with 23.0 fF of wire on a x1 flop. The
repair at global routing had seen a shorter estimate, and the ECO repaired
setup and hold only. The func ECO now counts slew and capacitance
violators on the extracted routes, runs ``repair_design`` when there are
any, and fails after its own extraction if any remain (commit 6755acd).
Both builds were brought to that commit and rebuilt from the ECO on::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    ECO func: 2 cells added, 0 resized or moved, 3 nets to route again

The route ended clean after two passes (15, 0 violations), in 919 s, and
the two builds again compared equal at every stage and view. Their views
were committed (commit 5280ac7), and on build A::

    signoff run signoff/dmtrx.toml -j 8 --record
    SIGNOFF PASS dmtrx: 30 passed; not applicable: frozen, antenna, levels, record

in 999 s, which wrote runs/signoff.csv. ``make signoff-scripts`` and
``make view-checks`` passed on the same database (clocks in both modes at
SS and FF, cells, scan, reset; six view checks).

Figures
-------

The following table compares run 025 with run 024, the release 1.0 build.
The netlist is a different but equally valid mapping of the same RTL, so
the layout differs throughout.

==============================  ==================  ==================
Figure                          Run 024             Run 025
==============================  ==================  ==================
Synthesized cells (sign-off)    62,246              62,086
Placed cells, area              70,587, 9,759 um2   70,266, 9,739 um2
Wire length                     335,842 um          332,269 um
Setup, func, SS / TT / FF       +20.6 / +261.0 /    +7.0 / +257.3 /
                                +366.5 ps           +397.4 ps
Hold, func, SS / TT / FF        +23.7 / +13.7 /     +22.9 / +16.7 /
                                +4.2 ps             +5.2 ps
Hold, shift, SS / TT / FF       +5.2 / +13.0 /      +1.6 / +9.0 /
                                +4.2 ps             +5.2 ps
clk_dsp at SS, latest / mean    317.8 / 289.0 ps    340.7 / 308.0 ps
Skew at SS, clk_dsp / clk_afe   55.1 / 55.9 ps      55.6 / 46.1 ps
Clock slew at TT                28.3 ps             26.8 ps
Hold buffers                    5,742 (4.29%)       5,566 (4.17%)
SLVT cells                      0.58%               0.51%
IR drop, VSS / VDD              2.63% / 2.36%       2.63% / 2.36%
Power, workload                 148.7 mW            148.8 mW
==============================  ==================  ==================

The worst setup path at SS ends at u_loader.check_q[15] (+7.0 ps), and
the worst hold at SS in shift mode is the register port's input
reg_wdata[30] into u_regport.hold_wdata_q[30] (+1.6 ps). Both pass, with
less margin than run 024 had. The clk_dsp tree's latest sink at SS is a
macro's write clock at 340.7 ps, against the limit of 350 ps.

ECO retry on a bus-bit pin
--------------------------

The func ECO's retry passed the router's pin names to eco.tcl in an
environment variable that eco.tcl read as a Tcl list, which took the
backslashes out of ``u_tone.tap_low_q\[38\]$_DFF_P_``, so findInst missed
every register of a vector. The names now travel in a file, one a line,
read line by line, and eco_func.sh prints the lines that stopped each
attempt (commit 7732782). FLOW_ECO_REROUTE_START seeds the list.

The func ECO was started on the routed database of run 024's flow with a
request to route that pin's neighbourhood again, on 4 threads. The first
attempt found the instance and routed its 44 nets again, and the router
stopped on another pin, which the wrapper named::

    ECO func: pin u_tone.tap_low_q\[38\]$_DFF_P_/SE: 44 nets of the cells within 1 um routed again
    ECO func: 0 cells added, 0 resized or moved, 44 nets to route again
    [ERROR DRT-1231] Pin u_loader.first_valid1_q$_SDFF_PP0_/SE does not have access point
    eco_func.sh: attempt 1 stopped (exit 1) on:
      [ERROR DRT-1231] Pin u_loader.first_valid1_q$_SDFF_PP0_/SE does not have access point
      Error: eco.tcl, 238 DRT-1231
    eco_func.sh: routing again:
      pin:u_loader.first_valid1_q$_SDFF_PP0_/SE
      pin:u_tone.tap_low_q\[38\]$_DFF_P_/SE

The second attempt routed 100 nets again, and the router ended clean
(violations 260, 14, 9, 0 over four passes; 0 antenna violations), with
func setup +17.6 ps and hold +4.9 ps on clk_dsp at SS afterwards; the
session took 1,335 s. The same start with a name that the database does
not hold stopped after 96 s on the first attempt, as it must::

    eco_func.sh: attempt 1 stopped (exit 1) on:
      Error: eco.tcl, 204 ECO: no instance u_tone.no_such_q\[38\]$_DFF_P_ to route again
    eco_func.sh: attempt 1 failed with no new net or pin to route again

Names read back from reports
----------------------------

The other places where a name that a tool wrote is looked up again were
read for the same fault. scripts/check_scan.tcl splits the chain list with
``regexp -inline``, which keeps each field as written, and finds every
flop by name, 9,680 of them bus bits in the chain list of run 024's flow.
The tree stage and the clock check read the offset table with ``split``
on tabs, and the tree stage compares its pins as strings with the names
of the macro clock pins, failing on any that it does not meet. The clock
check looks up pin names that STA itself printed, and the tree stage, the
stitch and the chains steps find only cells of fixed names (muxes, scan
buffers, macros). None of these parses a line as a list, and no other
fault of this kind was found. The reroute list of
the ECO kept its nets by handle, sorted by address, and now keeps them by
name.
