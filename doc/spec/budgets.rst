10 Budgets
==========

10.1 Latency
------------

The latency is counted in clk_dsp cycles from the clk_afe edge that takes a
symbol's first word to the cycle of the symbol's fec_last. The steps are
listed in the following table at TAPS = 33, with the figure each unit
section gives.

=============================================================  ==========  =========
Step                                                           Section     Cycles
=============================================================  ==========  =========
AFE capture and crossing, first sample on gb_sample            5           2
samples up to count 527, the end of the FFT window             5           527
KK front end, filter delay (TAPS - 1)/2 and pipeline           5           16 + 23
FFT, position 510 after sample 510 of the next frame           6           544 + 23
equalizer, demapper and packer to fec_last                     7           23 to 24
=============================================================  ==========  =========

The sum is about 1,160 cycles. The workload run of the testbench measures
1,145 cycles, the largest over 20 symbols, against the limit of 1,250.

10.2 Throughput
---------------

A symbol arrives every 544 clk_dsp cycles and carries up to 1,792 bits, so
the block delivers 1,792 x 1.125 GHz / 544 = 3,705.9 Mb/s at full loading.
The workload run measures 3,705.8 Mb/s between fec_last markers, against
the limit of 3,700 Mb/s (sign-off run 019).

That figure counts the bits delivered to the FEC decoder at the bring-up
loading of 7 bits on every tone, whether their decisions are right or not.
It is not a rate of error-free bits. The tone SNR of the KK front end at the
default carrier is about 18.1 dB (design review record, item M2), too low
to decode 7 bits per tone even on an ideal channel. The bits per symbol
that the loading engine allocates from the SNR measured at the default
carrier, and the error-free rate at that loading, have not been measured:
the testbench's loading run checks the engine's table against the model
and prints neither figure. They would be measured by starting the engine
on a snapshot taken at the default carrier over an ideal channel, swapping
its table in at both ends, and counting the delivered bits and the wrong
decisions over the following symbols.

10.3 Size
---------

The first synthesis at TAPS = 49 counted 64,000 cells. At TAPS = 33 the
design has 62,246 cells of 8,966 um2 after scan-flop substitution, and
4,058 um2 of macros. The planned size is therefore corrected from 52,000 to
62,000 cells. The tone processor is the largest departure from the plan
(23,500 cells against 13,300), because its memory access and pipeline
registers were not in the plan and its adders are built as carry-select
and carry-save trees to meet the clock. The outline that follows from this
size at 53% utilization is given in section 9.1.

The ``cells`` setting of the locked limits (104,000) is a ceiling and not a
plan. It is set at twice the requirements' estimate of 52,000 on purpose,
because synthesis settings alone move a cell count by about half, and it
states no requirement of its own. Sign-off's size check allows one and a
half times the ceiling (156,000 synthesized cells, buffers and ties aside),
and in run 019 it counted 60,248 such cells, 62,246 in all. The planned size remains 62,000 cells.

10.4 Pins
---------

The block has 143 input and 102 output pins. The ADC, FEC and OAM buses put
118 pins on the west edge, about one every 1.9 um of its 222 um. The
register port, clocks, resets and scan put 127 pins on the north edge.
Timing budgets per path class are derived in section 9.6.
