Run 030: the bench at both clk_dsp periods
==========================================

The 1,200 MHz grade runs the bench at a clk_dsp period of 0.8333 ns. With
the bench of release 1.1, run with a design file at 0.8333 and 6.6664 ns
(``signoff run --only lock,design,bench``), 18 of 19 items passed and
swap_deadline failed::

    fail run/test=swap_deadline: BENCH FAIL: 6 errors, first: swap deadline: no clk_oam edge found for the release
    ERROR: 8288.9 ns, cycle 9947: swap deadline: no clk_oam edge found for the release

The swap-deadline search tried 10 gap words to bring a clk_oam edge into
the wanted clk_dsp cycle. Each word moves that cycle against clk_oam by
8 x period - 6.4 ns, which is 0.711 ns at 0.8889 ns, so 10 words cover a
whole clk_oam period, but only 0.266 ns at 0.8333 ns, which covers 2.7 ns.
The search now takes ceil(6.4 / (8 x period - 6.4)) + 1 words (10 at
0.8889 ns, 26 at 0.8333 ns), and the bench accepts clk_dsp periods from
0.82 to 0.89 ns and fails at once outside them. At 0.8889 ns every run
prints what it printed before, with the same gap words. The unit benches
had their own periods (front_tb 888 ps, ctrl_tb 888.889 ps, fft_tb and
tone_tb 1 ns) and now take ``+clk_dsp_ps``, which the unit tests pass from
DMTRX_CLK_DSP_PS. The front-end reset of 30 ns is counted in cycles of the
period given (34 at 888.9 ps, 37 at 833.3 ps). eco/budget.patch was
written again on the new bench, because one context line of the unit
bench changed; its added and removed lines are those of release 1.1, and it
applies with ``--fuzz=0``. The changes are in doc/verification.rst,
sections 1.1, 2.3 and 3.1.

Results at both periods
-----------------------

The bench runs and unit tests gave the following results. The 0.8333 ns
runs used a design file at 0.8333 and 6.6664 ns.

==========================  ==============================  ==============================
Run                         0.8889 ns                       0.8333 ns
==========================  ==============================  ==============================
workload                    pass, 3,705.8 Mb/s, 1,145 cyc.  pass, 3,953.1 Mb/s, 1,145 cyc.
swap_deadline               pass, committed at -5, late -4  pass, committed at -5, late -4
tap_write                   pass, 57 writes, 14 planned     pass, 57 writes, 16 planned
other nine runs             pass                            pass
sign-off bench check        19 of 19                        19 of 19
unit tests (pytest)         129 of 129                      129 of 129
1.1 bench (patched copy)    19 of 19, 3,705.8 Mb/s          19 of 19, 3,953.1 Mb/s
==========================  ==============================  ==============================

The top bench at 0.80, 0.8199 and 0.95 ns ended with ``BENCH FAIL`` and
the range, a copy held to 10 words failed at 0.8333 ns as before, and each
unit bench stopped on a period of 0 or less. The grade's configuration
then passed the same step::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        19 of 19 items passed, 105 s
    figures: bench_throughput_mbps=3953.1 bench_latency_cycles=1145
    SIGNOFF PARTIAL dmtrx_1200 (not signed off): 3 passed; ...

Sign-off checks of 1.0.1 and 1.1 on the new bench
-------------------------------------------------

The clean build of run 026 with the ECO of run 028 (databases equal to
the releases') was brought to commit fa60fe5 and the bench, coverage,
mutants and gate-level checks of both configurations ran again with
``--only``, each in a folder of its own (mutants in a session apart), on
4 threads each while other runs shared the machine.

=================  ==============================  ==============================
Check              dmtrx (1.0.1)                   dmtrx_eco (1.1)
=================  ==============================  ==============================
bench              19 of 19, 3,705.8 Mb/s, 1,145   19 of 19, 3,705.8 Mb/s, 1,145
coverage           99.2% lines, 97.4% branches     99.2% lines, 97.4% branches
gatesim            24 of 24                        24 of 24
mutants            28 of 30, 18 of 20              28 of 30, 18 of 20
survivors          D:2, D:7, D:90, D:106           D:2, D:7, D:90, D:106
run time           515 s and 510 s                 534 s and 504 s
=================  ==============================  ==============================

Every figure equals that of runs 026 and 028. The whole sign-off of both
releases on the new bench is run 032.
