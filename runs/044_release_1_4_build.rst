Run 044: release 1.4 built from an empty build folder and judged
================================================================

A fresh clone of commit b16403b (the RTL, constraints and flow of release
1.4), with no build/ and an empty HOME, on 15 cores, ran::

   make signoff SIGNOFF_FLAGS="--release --record"

It ended after 8,706 s (17:11 to 19:36 UTC) with the three layouts, their
GDS and views built, and every sign-off step stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each configuration's own checks passed 9 of 9 (clocks in both modes at
both corners, cells, scan, reset, rule spacing and trunk width) and its
six view checks passed. The new views were copied into views/,
eco/views/ and grade/views/ of the clone, and each configuration was
judged with ``--record`` (base at 4 cores while the ECO and the grade were
still building, then the ECO and the grade at 6 cores each)::

   SIGNOFF PASS dmtrx: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL dmtrx_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dmtrx_1200: 30 passed; not applicable: antenna, levels, faults, record

The ECO's frozen check failed on its exception list::

   fail placement: 30 changes: _080245_ (removed), _080246_ (removed), ... and 25 more
   fail listed: 30 frozen.except names that match no change: _079865_, _079866_, ... and 25 more

The list names the 30 AO21 gates of the old ENERGY_BUDGET next-state
cones that the ECO sweeps. The new RTL shifts synthesis's numbering by
380, so the same 30 gates now carry other names. The list in
signoff/dmtrx_eco.toml names this layout's gates, and
``signoff run signoff/dmtrx_eco.toml --only frozen,goals`` then passed
frozen 6 of 6 (goals errored only for the figures that a partial run does
not measure). The full judgement with ``--release`` is run 045.

Stage times at 8 threads, in seconds:

==============  =====  =====
Stage           Base   Grade
==============  =====  =====
5_place         221    262
7_cts           487    487
8_groute        560    545
9_route         1,635  1,660
10_eco_shift    150    137
10_eco          931    1,511
10_eco2_shift   -      84
10_eco2         -      108
==============  =====  =====

The ECO of release 1.1 took 856 s for its route. Every ruled-wire table
of the run ends in ``every ruled net kept its rule, its wire and its
rule's widths``.

Figures
-------

==================================  =====================  =====================  =====================
Figure                              Base                   ECO of 1.1             Grade
==================================  =====================  =====================  =====================
Setup, func, SS / TT / FF           +20.1 / +258.0 /       +20.1 / +258.0 /       +7.7 / +233.9 /
                                    +351.7 ps              +353.1 ps              +355.2 ps
Hold, func, SS / TT / FF            +29.3 / +20.6 /        +15.6 / +7.5 /         +19.1 / +17.4 /
                                    +7.4 ps                +2.9 ps                +6.3 ps
Hold, shift, SS / TT / FF           +9.8 / +16.5 /         +9.5 / +7.5 /          +10.3 / +15.3 /
                                    +7.4 ps                +2.9 ps                +6.3 ps
Spread on scan_clk, SS / FF         50.9 / 46.4 ps         50.8 / 46.4 ps         57.0 / 40.0 ps
Gearbox crossing, FF hold / SS      +8.6 / +501.9 ps       +8.8 / +501.7 ps       +7.2 / +422.2 ps
setup
IR drop, VSS / VDD                  2.63% / 2.36%          2.63% / 2.36%          2.76% / 2.47%
Mutants, all / control              29 of 30, 18 of 20     28 of 30, 18 of 20     28 of 30, 18 of 20
==================================  =====================  =====================  =====================

The base after detailed routing had +20.1 ps of setup and +7.4 ps of
hold, and its ECO round changed neither. The ECO of release 1.1 lowered
hold at FF to +2.9 ps on its 46 new gates. The gearbox crossing figures
come from ``make crossing-margin`` on each final database (one corner a
session), and set the integration notes, section 3.3.
