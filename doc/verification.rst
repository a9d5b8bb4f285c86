=====================================
Morwong-DMTRX Top-Level Verification
=====================================

The top-level testbench ``dmtrx_tb`` (tb/dmtrx_tb.sv) drives ``dmtrx`` only
at its ports and checks every output against the interface specification
and against the top-level model. It is written from the specifications
alone. The bench generates all clocks itself, reads its stimulus and
expected results from vector files that the model writes, and ends each run
with ``BENCH PASS`` as its last line when every check passed, or
``BENCH FAIL`` with the first reason. It uses no DPI, writes no file and
does not refer to any signal inside the design.

1 Testbench
===========

1.1 Clocks and resets
---------------------

The clocks are generated as listed below. clk_dsp and clk_afe come from one
process and rise in the same evaluation, so that the gearbox crossing sees
the same-edge timing of the hardware without a simulation race.

=========  =================================  =========================================
Clock      Period                             Phase
=========  =================================  =========================================
clk_dsp    +period_ns, 0.8889 ns by default   first edge at 0.5 ns
clk_afe    8 clk_dsp periods                  rising with every eighth clk_dsp edge
clk_oam    6.4 ns                             first edge at 1.7 ns
clk_reg    10 ns                              first edge at 3.3 ns
scan_clk   held at 0                          scan_mode, scan_en and scan_in held at 0
=========  =================================  =========================================

The bench supports clk_dsp periods from 0.82 to 0.89 ns, which take in
the 1.125 GHz grade (0.8889 ns) and the 1.2 GHz grade (0.8333 ns, with
clk_afe at 6.6664 ns). The range is set by the swap_deadline search
(section 2.3). A functional run given a period outside it ends at once with
``BENCH FAIL`` and the range. The unit benches under tb/unit take the
clk_dsp period as ``+clk_dsp_ps``, 888.889 ps by default, and the unit
tests pass them the value of the environment variable DMTRX_CLK_DSP_PS,
also 888.889 when it is not set.

The capture_clocking run is the exception. It holds scan_mode at 1 and
scan_en at 0 from power-up, runs scan_clk at 10 ns (the 100 MHz of the
interface specification) with its first edge at 0.5 ns, and holds the four
functional clock pins at 1. The bench's own clocks of all four domains then
follow scan_clk, and adc_valid is shown for one scan_clk edge in eight, the
one at which clk_afe would rise. A clock mux that passes its functional
clock, alone or together with scan_clk, leaves its domain without edges.

Every reset pulse is 30 ns, the minimum of the interface specification,
section 3. Inputs change half a period after the edge that samples them,
and outputs are read half a period after the edge that sets them. No
output is judged before its domain's reset has acted. A watchdog ends a run
at 1.5 to 2 times its normal length in clk_dsp cycles, at either grade.

1.2 Vector sets
---------------

``model/gen_vectors.py`` writes the vector sets into ``tests/cases/bench``.
Each set holds its ADC stream, the expected FEC words of every frame, a
table of frame sizes, 64 parameter words and a file of 16-bit tables
(engine entries, snapshots and the initial taps). The sets are listed
below.

=========  =======  ====================================================================
Set        Frames   Content
=========  =======  ====================================================================
workload   22       bring-up loading, LMS and SNR at their reset values, ideal channel
ideal      8        bring-up loading, LMS and SNR off, played round and round; each frame
                    is held twice, after its predecessor and as the first after a restart
registers  --       the engine table of the cleared snapshot
engine     100      falling channel response and noise, windows of 4 frames, five
                    engine runs, the far end switching tables at S
snapshot   44       as engine, windows of 2 frames
notch      36       tone 64 at 0 bits from frame 5 to frame 27
tap        48       update limit 0 on the tones at tone-order positions 96 to 223
training   28       2 bits on every tone, update limits open, window one sample early,
                    8 training frames
loading    23       0 to 8 bits, bit fields above 8 and gains from 1 to 4095; the last six
                    tones in tone order rewritten for each way the packer can end a
                    symbol; a large tone that clips the ADC; CARRIER_PHASE 0x0553; an
                    engine table at a tie edge; an empty table
limits     11       bring-up loading, LMS at MU_SHIFT 17, update limits of one bit
                    (2^-18 to 2^-3) on 16 tones, the stream stopped after symbol 10
=========  =======  ====================================================================

The model (``model/dmtrx.py``) chains the unit models: the front-end
window and KK field, the FFT, the tone processor and the packer, at the
design's filter length of 33 taps. It works a frame at a time, and the
generator places each register write, swap and engine read at the frame
boundary where the bench makes it land.

1.3 Checks in every run
-----------------------

The monitors below run in every run, whatever it drives.

================  ==========================================================================
Monitor           Checks
================  ==========================================================================
FEC               each frame is matched with the oldest symbol start sent since the last
                  alignment, passing over symbols whose expected frame has no word, so
                  that a word sent for one of them fails the next match; words and count
                  equal the set's frame; the latency of every frame at the same loading
                  equals that of the first; fec_last only with fec_valid; no word while
                  rst_dsp_n is asserted; a frame cut by a restart has no fec_last and its
                  words are the start of the expected frame
OAM               the valid and ready rules of the interface specification, section 1.4:
                  the word held until taken; a message starts with 0x4C54, has 259 words
                  and oam_last on the last only; the check word is the sum or its inverse;
                  the words of a message cut by a reset are the start of the expected
                  message, and nothing follows until a new header; oam_valid is 0 in reset
Register port     one reg_ack per access and only with reg_req; reg_rdata changes only for a
                  read or a reset; reg_ack is 0 while rst_reg_n or rst_dsp_n is asserted;
                  every access acknowledged within 400 clk_reg cycles
================  ==========================================================================

Output rules that apply during a reset are checked from the second edge
after the assertion, since the design's registers have synchronous reset
behind asynchronous synchronizers.

1.4 Alignment
-------------

A run aligns the data path with the ADC paused: it writes SYMBOL_COUNT when
the run needs known symbol numbers, writes SAMPLE_OFFSET = 8, and then sends
the stream from eight samples ahead of a symbol start, so that this symbol
is the first at count 0. A restart at a time that the bench does not choose
(an offset write or a reset in mid-traffic) leaves the alignment unknown.
The bench then takes the first whole frame, subtracts the measured latency
to find the sample at which the design placed count 0, and makes the
stream jump 32 samples ahead of a later count 0 to the matching point of a
set symbol. The frames after the jump are compared exactly. The 32 samples
cover the filter's backward reach into the previous symbol.

1.5 ENERGY_BUDGET
-----------------

The bench of release 1.1 is that of release 1.0.1 with the ECO's patch
applied (``make eco-budget`` builds it in a copy of the sources under
build/eco). The patch adds this section's budget handling, the
ENERGY_BUDGET checks of the resets run (section 2.2) and the budget writes
of sections 2.3 and 2.6, and it regenerates the vector sets. The
checkout's own bench and sets stay those of release 1.0.1.

From release 1.1 ENERGY_BUDGET resets to 0x1AE89F99, which stops the engine
short of the bit target on every snapshot of the vector sets (535 bits on
the cleared snapshot, against 1,287 at 0xFFFFFFFF). The generator takes the
reset value from the model's register map, and each engine table of a set
is the model's for the budget that its run leaves in the register. resets,
crossing_resets, registers, notch, snapshot_start, update_limits and
capture_clocking start the engine at the reset value. swap_deadline,
loading and engine need tables that the reset value would cut short or make
equal, so they write the budget that their set records before the start.
Their tables are listed below.

=============  ==========================  ==========  =============  =====  =======================
Run            Table                       BIT_TARGET  ENERGY_BUDGET  Bits   Bits at the reset value
=============  ==========================  ==========  =============  =====  =======================
swap_deadline  first message               1,792       0xFFFFFFFF     1,287  535
swap_deadline  second message              1,100       0xFFFFFFFF     1,100  535
loading        engine at the tie edge      1,052       0xFFFFFFFF     1,052  739
engine         run 1                       1,792       0xFFFFFFFF     1,288  560
engine         run 2, inside a tie group   602         0xFFFFFFFF     602    586
engine         run 3, the budget stop      1,792       0x2BC2B981     700    561
engine         run 4, closing the loop     1,792       0xFFFFFFFF     1,292  565
engine         run 5, after the swap       1,792       0xFFFFFFFF     628    202
=============  ==========================  ==========  =============  =====  =======================

At the reset value the two swap_deadline messages would carry the same
table, and the loading run's engine would stop before its tie edge. The
generator stops on either, and the model tests in
``tests/test_model_top.py`` check every table against the budget of its
run. The registers run reads the new reset value with the others, and the
resets run checks the register over each reset (section 2.2).

2 Runs
======

The runs are selected by ``+test=NAME``. Each run, what it drives and what
it covers are listed below. R1 to R15 and S1 to S6 are the findings of the
design review record.

================  =========================================================  ================
Run               Drives and checks                                          Covers
================  =========================================================  ================
workload          20 whole frames at full bring-up loading, every word       R1, R2, R12,
                  compared; the snapshot pass of the 16-frame window;        R15, power
                  prints the throughput and latency figures
resets            an AFE, OAM and port reset alone in mid-traffic, a DSP     R6, R8, S2,
                  reset after a swap, all four together, each followed by    S6
                  an access raised for the first clk_reg edge after the
                  release; outcomes of the interface specification, section
                  3; data path resumes and matches the model; an offset
                  write and an AFE reset at the new offset in mid-traffic
crossing_resets   an AFE reset starting in each of the 8 clk_dsp cycles of   R6
                  a word; a DSP reset in each of 62 clk_dsp cycles and a
                  port reset in every second of 32 cycles of a START; an
                  OAM and a DSP reset in 15 cycles around an OAM transfer
swap_deadline     oam_ready held before the S word across the deadline and   R5, S1, S3
                  released cycle by cycle around the count change; S across
                  the 16-bit wrap; a start while the swap is pending, which
                  must send nothing and leave the next run intact
engine            five engine runs on model snapshots: BIT_TARGET 1,792, a   R4, S4
                  bit target inside a tie group, an energy-budget stop, a
                  committed run whose swap the far end follows, and a run
                  on the first snapshot after the swap
notch             a tone held at 0 bits over ten windows, loaded by the      R9
                  engine's table and reloaded
snapshot_start    a start inside a snapshot pass, and one just before a      R13
                  window end
tap_write         57 port tap writes swept across the update of their tone   R14
registers         reset values, read and write, clamps, unlisted and         R7 (reg_irq),
                  read-only addresses, memory windows, W1C, reg_irq, count   register map
                  saturation, the engine on the cleared snapshot, refused
                  starts that send nothing
training          8 training frames on a window one sample early             S5
loading           mixed loading, every packer ending, ADC clipping, the      packer,
                  whole SNR table and the taps and sums of sample tones      demapper, SNR
                  against the model, frames with no word
update_limits     10 frames with 16 one-bit update limits, their taps        LMS update
                  against the model, an engine run on the cleared snapshot   limit
capture_clocking  update_limits with every domain on scan_clk                clock muxes,
                                                                             capture mode
================  =========================================================  ================

design.json lists every run above except update_limits, whose set capture_clocking plays on scan_clk, because a bench may list at most 12 runs (section 3.1).

2.1 workload
------------

The run aligns at the first symbol of the set after reset and compares the
20 frames that follow. Throughput is the payload of the frames between the
fec_last of the third frame and that of the last, 17 whole symbols, divided
by the time between those two markers. Latency is the largest count, over
the same frames, of clk_dsp cycles from the clk_afe edge that samples a
symbol's first sample to the cycle of its fec_last. They are printed as
``FIGURE throughput_mbps`` and ``FIGURE latency_cycles``, which sign-off
names bench_throughput_mbps and bench_latency_cycles. LMS and SNR run at
their reset values and a snapshot pass falls in the run, so its activity is
that of normal operation. Two frames after the snapshot frame (frame 16)
the bench reads IRQ_STATUS, which must hold SNAPSHOT_DONE alone,
EVENT_COUNTS, which must be 0, and the snapshot of six tones, which must
equal the model's. The reads are made while the traffic goes on, so the
figures and the activity are those of the frames.

2.2 resets and crossing_resets
------------------------------

After a reset of clk_afe alone, the run reads SAMPLE_OFFSET (kept) and
realigns by inference. After an offset write of 300 in mid-traffic, ALIGNED
must read 0, and the first whole frame must start 300 samples after a
restart between the write and its acknowledge. After a second AFE reset, at
the new offset, the first frame must start within the first symbol after
the release, and SAMPLE_OFFSET must still read 300. Frames after each jump
of the stream are compared. After rst_oam_n in mid-message, IRQ_STATUS must
be LINK_ABORTED alone, ABORT_COUNT 1, the engine idle with no swap, and the
data path undisturbed. After rst_reg_n in mid-read, the read must not
complete and the register keeps its value. The DSP reset follows a
committed swap: STATUS must show table A, and the registers, both tables,
limits, snapshot, taps and sums of sample tones must be at their reset or
sweep values. The samples stop with a DSP reset, because LMS restarts
enabled and would otherwise adapt on frames that the bench does not
predict.

ENERGY_BUDGET must read its reset value after the first AFE reset, before
any write. The run then writes 0xE5176066, which differs from the reset
value in every bit, and the register must keep it over the second AFE
reset, the OAM reset and the port reset. Written with it again, the
register must read the reset value after the DSP reset and after all four
resets together. The engine run cut by the OAM reset and the swap before
the DSP reset start at the reset value, which the run writes back first.
Since the engine takes the budget at its start, the run writes 0xE5176066
again right after the first of them, so that the register holds it across
the OAM reset.

For a START cut by a DSP reset, the design must perform it exactly once:
before the reset when reg_ack had risen by then, else again after the
sweep. ENGINE_BUSY after the reset tells which, and REFUSED_COUNT must stay
0. For a START cut by a port reset, REFUSED_COUNT must stay 0 (performed
once or dropped).

2.3 swap_deadline
-----------------

SWAP_LEAD is 2, SWAP_MARGIN 6 and the numbering starts at 0xFFF0, so the
first S is 4 after the wrap. The sink holds oam_ready before word 257, so
the engine cannot offer the check word, reads S from SWAP_SYMBOL and
releases ready in a chosen clk_dsp cycle relative to the edge that samples
the first word of symbol S - L - 1. Gap words ahead of that symbol move its
count 0 by 8 cycles each, which is 8 clk_dsp periods less 6.4 ns against
the clk_oam edges (0.711 ns at 0.8889 ns, 0.266 ns at 0.8333 ns). The bench
tries up to ceil(6.4 / step) + 1 words, 10 and 26 at those periods, so that
the shifts cover a whole clk_oam period and any cycle can be hit. Outside
the range of section 1.1 the step is either so small that the sweep takes
too many words, or larger than the clk_dsp cycle that it must hit. A coarse
pass in steps of 4 cycles and a fine pass in steps of 1 must show every
committed release before every late one, and a committed and a late release
one cycle apart. For each message the far end's view must agree with the
receiver: a committed check word means a swap at frame S (the frame sizes
change there) and acceptance before the count reaches S - L, and an
inverted one means no swap and a resend.

The run writes ENERGY_BUDGET 0xFFFFFFFF from the set before the first
start, so that the coarse pass's table (BIT_TARGET 1,792, 1,287 bits) and
the fine pass's (BIT_TARGET 1,100, 1,100 bits) differ (section 1.5).

2.4 engine
----------

Each engine run's message must equal the model's table, which the generator
checks against the one-bit-at-a-time greedy reference, and its header must
reach the port within 16,384 cycles of the START request and no more than
160 cycles after the model's count of the engine's own cycles. The SNR and
INCREMENT entries of sample tones are compared with the model. The first
three messages are late and abandoned (SWAP_MARGIN 0, RETRY_LIMIT 0), so
the data path keeps its table. The fourth START is placed so that the
header falls in the middle of symbol 64, giving S = 74, and the vectors
switch the far end to the new bits and gains at symbol 74. Every frame
after the swap is compared, and the fifth run reads the first snapshot
after it, which includes each tone's own gain (S4). After every message
but those of the first three runs, whose timing leaves no room before the
loop's start, LOAD_SHADOW of eight tones must read back as the message's
entries. Table B is the shadow for the loop's message and table A for the
fifth.

The bench writes BIT_TARGET and ENERGY_BUDGET from the set before each of
the first four starts, and the fifth start keeps those of the fourth.

2.5 notch, snapshot_start and tap_write
---------------------------------------

A LOAD_ACTIVE write lands after the tone's read in the frame after the one
the bench waits for, so it takes effect one frame later in both the design
and the model. The notched tone's tap, sums and snapshot are read twice
during the notch and must equal their values at its start.

The first START of snapshot_start lands inside a running pass (STATUS shows
SNAPSHOT_RUNNING) and must read the new snapshot whole. The second lands
about 130 cycles before a window end, so that window's pass must be skipped
(SKIPPED_SNAPSHOTS 1) and the engine must read the previous snapshot.

In tap_write the update of every target tone writes back the tap it read.
Each port write changes only the 14 low bits of I, which the equalizer does
not use, so the FEC data is the same whichever frame first sees it. The
bench places each write from the clk_reg edge and the frame timing it
observes, with the landing swept from 24 cycles before the tone's tap read
to 32 cycles after it, and at least 12 planned between the read and the
update's write. Every tap must read back as the port value.

2.6 training and loading
------------------------

The training run loads 2 bits on every tone and opens the update limits,
since the default limit turns a tap by at most 2^-8 a symbol. The window one
sample early rotates tone k by up to half a turn, and the model test
shows 189 or more wrong tones in every frame without training. With 8
training frames, no FEC word may leave before the samples of the first
frame after training were sent, STATUS.TRAINING must be 1 during training
and 0 after it, and every frame after it must match the model, in which
every decision equals the point sent.

The loading run writes a table of 0 to 8 bits, with six bit fields from 9
to 15 (taken as 8) and gains from 192 to 399, 1,024 on the large tone and
4,095 on four tones. Five more tones carry gains of 1 to 81, and the far
end sends nothing on them. LMS runs at its reset value and the SNR window
is 4 frames. After the fec_last of each of frames 0 to 7 the bench
rewrites the entries of the last six tones in tone order. The writes land
in the next frame, after its third tone and before its 250th, so they take
effect in that frame, and frames 1 to 8 end the symbol at the packer in
the eight ways listed below (f is the fill of the word in progress before
the last tone, b the last tone's bits). The bench checks that each group
of writes is acknowledged before the 250th tone is read.

=====  =================  ===========================================
Frame  Held full word     Last tone
=====  =================  ===========================================
1      yes                f = 0, b > 0
2      yes                f > 0, b > 0
3      yes                f > 0, b = 0
4      yes                f = 0, b = 0
5      no                 f + b > 32, the tone wraps
6      no                 f + b = 32
7      no                 0 < f + b < 32, b > 0
8      no                 f > 0, b = 0
=====  =================  ===========================================

Tone 128 has 0 bits until a write after frame 10 loads it from frame 12, a
snapshot frame, so its snapshot is taken from sums of 0 (L2(0) = 0). A
tone of 40,000 on symbols 11 to 14 clips the ADC at 0 and at 255 and
saturates the equalizer output of its tone. The stream stops after symbol
15, which brings frame 14 out of the FFT, and the bench then compares all
256 SNR entries and the taps and power sums of 14 tones with the model.
The large tone's error power is above 2^32 by then. CARRIER_PHASE is
0x0553 throughout, and the far end turns every tone by the same angle, so
that the decisions stay as good as at a phase of 0. Nine tones have their
own LIMITS, with tap bounds of 0.25, 0.5, 0.75 and 1.0 or update limits of
2^-18, 2^-14, 2^-10 and 2^-5, and one with both, so that the taps meet
both bounds and the steps their limits. Five of them are among the tones
whose taps and sums are compared at the end.

The engine then runs on the snapshot of frame 12 with a bit target of
1,052, which the generator chooses so that the threshold t* splits a group
of 2 tied increments while tone 50 has t* - c = 2,048, a multiple of 256
outside the range 0 to 1,792. The run writes ENERGY_BUDGET 0xFFFFFFFF from
the set, because the reset value would stop the engine at 739 bits, before
the tie edge. The tie rule must pass tone 50 over (functional
specification, section 8.7), and the message must equal the model's table
at the model's cycle count. The message is late and abandoned (SWAP_MARGIN
and RETRY_LIMIT 0). Finally every entry is set to 0 bits and the data path
is restarted at symbol 16. Symbols 16 to 18 must send no word, and a 1-bit
entry of tone 255 written in the middle of symbol 19's frame gives one word
with fec_last in every frame from there.

2.7 update_limits and capture_clocking
--------------------------------------

The LMS clamps each step to the update limit L = U 2^12 with two 31-bit
prefix adders, L - s and L + s, of which only the sign bit is used. When
the limit field U has the single bit i, L has the single bit 12 + i. A step
inside the limit (0 <= s < L, or -L < s < 0 for the second adder) then
generates a carry at that bit and propagates it through every higher bit
into the sign, and at each level of the adder one prefix term passes it on,
the term whose lower group holds bit 12 + i. With U = 2^i for i = 0 to 15,
every prefix term on the sign's path that can carry a limit bit (16 in each
adder) decides the sign for some tone. The remaining terms on that path
serve bits 0 to 11 and 28 and 29, where L has no bit, so they carry either
nothing or the carry-in of a step exactly equal to L, whose clamp gives the
same value.

The limits set puts U = 2^i on tone 7 + 15i, with a tap bound field of
0x7FF0 that the taps never reach, and runs LMS with MU_SHIFT 17, so that
even the 2^-18 limit holds steps of both signs over the 20 updates of a tone
(two components in each of 10 frames). The limits 2^-18 to 2^-16 also clamp
some steps. The generator checks that each of the 16 tones has a step from
0 up to its limit and a negative step inside it. The bench writes
LMS_CONTROL 0x111 and the 16 LIMITS words and reads them back, compares
frames 0 to 9, and stops the stream after symbol 10. It then compares the
16 taps with the model. At the default window of 16 frames no window has
ended, so the engine run that follows reads the cleared snapshot, and its
message must equal the model's table.

capture_clocking plays the same set with every domain on scan_clk (section
1.1), so the register accesses, the ADC words, the frames, the taps and the
OAM message depend on all four clock muxes. Its results equal those of
update_limits, since the crossings work at any ratio of their clocks, and
the gearbox sees one word every eight cycles as in functional mode.

3 Results
=========

3.1 Runs
--------

The runs were built by sign-off's bench check (Verilator 5.046, --timing,
-O1) against the RTL at commit cda8418, and run at a clk_dsp period of
0.8889 ns, capture_clocking at a scan_clk period of 10 ns. The results are
listed below. The check in build/scratch_bench/ci gave ``PASS bench 19 of
19 items passed`` for the 12 runs that design.json lists, and
``PASS coverage 3 of 3 items passed`` (99.2% of lines, 97.4% of
branches). The CPU times were taken on a shared machine under load and
vary by about 30% from one measurement to the next.

================  =======  ==========  ============================================
Run               Result   CPU (s)     Figures
================  =======  ==========  ============================================
workload          pass     0.42        3,705.8 Mb/s, latency 1,145 cycles
resets            pass     1.78
crossing_resets   pass     3.60
swap_deadline     pass     1.89        committed at -5 cycles, late at -4
engine            pass     1.44        headers 33 to 54 cycles after the model
notch             pass     0.86
snapshot_start    pass     0.57
tap_write         pass     1.90        57 writes, 14 planned within the update
registers         pass     0.63
training          pass     0.94
loading           pass     2.19        80,000 cycles
update_limits     pass     0.34        header 33 cycles after the model
total                      16.6
capture_clocking  pass     0.22        header 12 cycles after the model
================  =======  ==========  ============================================

Sign-off reported 16.6 s of RTL simulation for the 12 listed runs, against
the 40 s allowed. Earlier sign-off runs of the previous 12 runs (with
realign, now part of resets, in place of update_limits) reported 12.7 to
17.2 s. The engine's header in capture_clocking comes closer to the model's
count than in functional mode, because the register port and the OAM link
then cross between clocks of the same rate. resets, update_limits and
capture_clocking also pass from random initial values of every variable
and register (Verilator seeds 3, 11 and 77 with random reset), as the
gate-level runs start, and so did the earlier runs.

design.json gives scan_clk a period of 10.0 ns and lists capture_clocking
in place of update_limits, which it contains, since a bench may list at
most 12 runs (``bench/runs: 13 runs (at most 12)``) and sign-off's bench
check fails a clock that a run toggles while design.json gives it no
period. With that list the bench check passed in build/scratch_lead/bench
(``PASS bench 19 of 19 items passed``), and coverage and the default
mutant draw passed in build/scratch_lead/mut (``PASS coverage 3 of 3
items passed``, ``PASS mutants 2 of 2 items passed``, with the four
survivors D:2, D:7, D:90 and D:106). update_limits stays in the bench and
passes when run alone, as above.

Every run was seen to fail once on a deliberately wrong expected value (an
FEC word, a table entry, a kept snapshot, a parameter). The checks added
with the loading run were each seen to fail on a changed expected value:
an SNR entry, an FEC word, a decision power, a late entry, the 1-bit
entry, the empty-frame count, the carrier phase, the bit target at the tie
edge, a tap bound and an update limit, and on a late group of writes. The
workload's snapshot check failed on a changed SNR entry. The refused-start
checks failed on a START accepted after the swap and on a START after a
DSP reset, and the LOAD_SHADOW read-back and the run after a refused start
on the mutants that they catch (section 3.2). None of these changes is
committed. The tests in ``tests/test_model_top.py`` check that the
committed vectors are what the generator writes, the frame tables, the
tone order, each engine table against the greedy reference, the tie and
budget cases, the loop's S, the training result and the loading set's
eight packer endings.

The new runs were seen to fail on faults planted in a copy of the RTL
(build/scratch_bench/rtl_fault, logs in build/scratch_bench/faults2), in
which each clock mux could be tied to its functional clock and the level-1
prefix term of bit 21 of the limit adder L - s could be held at 0. The
results are listed below. The same build with no fault passed both runs.

==============================================  ================  =============================================
Fault                                           Run               Failure
==============================================  ================  =============================================
clk_dsp mux output tied to clk_dsp              capture_clocking  no reg_ack for the first STATUS read
clk_afe mux output tied to clk_afe              capture_clocking  frame 9 did not come, then 16 TAP mismatches
clk_oam mux output tied to clk_oam              capture_clocking  watchdog at 25,000 cycles, no OAM header
clk_reg mux output tied to clk_reg              capture_clocking  no reg_ack for the first STATUS read
clk_afe mux inverter input at 0 (mutant 3:21)   capture_clocking  as clk_afe tied, since clk_afe OR scan_clk
                                                                  is 1 throughout
clk_afe mux output tied to clk_afe              update_limits     passes, as expected in functional mode
limit adder term at 0 (mutant 1:15)             update_limits     TAP of tone 97 (2^-12) and tone 112 (2^-11)
limit adder term at 0 (mutant 1:15)             capture_clocking  the same two taps
limit adder term at 0 (mutant 1:15)             loading,          pass
                                                tap_write
==============================================  ================  =============================================

The generator's check on the limits set failed on a first choice of
MU_SHIFT 16 with the tones from 9 on, where tone 24 (U = 2) had no negative
step inside its limit.

With the ENERGY_BUDGET reset value of release 1.1 and the budget writes of
section 1.5, sign-off's bench check passed all 12 runs that design.json
lists (``PASS bench 19 of 19 items passed``), and coverage was 99.2% of
lines and 97.4% of branches (``PASS coverage 3 of 3 items passed``). The
workload figures and the swap_deadline outcome were those of the table
above.

The new ENERGY_BUDGET checks were each seen to fail once. The resets run
failed on copies of the RTL whose register took a wrong reset value, was
cleared by an AFE, OAM or port reset, or kept its value over a DSP reset,
each at the check for that reset, and the registers run failed on the wrong
reset value. swap_deadline failed at its first table when the ideal set
recorded the reset value in place of 0xFFFFFFFF, and loading failed at its
tie-edge table when the loading set did. With an RTL that gave the engine
the reset value whatever was written, engine, swap_deadline and loading
failed at their first table, while resets and registers passed, since the
register itself kept the written value. The generator stops when either
set's tables are made at the reset value.

The bench was also run at the 1.2 GHz grade, from a copy of design.json
with clk_dsp at 0.8333 ns and clk_afe at 6.6664 ns and a configuration that
includes that grade's limits. Every run passed at both periods (``PASS
bench 19 of 19 items passed``), and so did the bench of section 1.5. The
unit tests passed 129 of 129 with DMTRX_CLK_DSP_PS at 888.889 and at 833.3.
The figures that differ between the grades are listed below.

=============  ==================================  ==================================
Run            0.8889 ns                           0.8333 ns
=============  ==================================  ==================================
workload       3,705.8 Mb/s, latency 1,145 cycles  3,953.1 Mb/s, latency 1,145 cycles
swap_deadline  committed at -5 cycles, late at     committed at -5 cycles, late at
               -4, search over 10 gap words        -4, search over 26 gap words
engine         headers 33 to 54 cycles after the   headers 36 to 51 cycles after the
               model                               model
tap_write      57 writes, 14 planned within the    57 writes, 16 planned within the
               update                              update
=============  ==================================  ==================================

At 0.8889 ns every run prints what it printed before the search was sized
from the period. Every run also passed at 0.82 and 0.89 ns, the ends of the
range. A functional run at 0.80 or 0.95 ns ended at its start with
``BENCH FAIL`` and the range. With the search held to 10 words,
swap_deadline failed at 0.8333 ns with ``no clk_oam edge found for the
release in 10 gap words``, because 10 words then move the symbol over only
2.7 ns of the clk_oam period.

3.2 Mutants
-----------

Sign-off's mutant check (``signoff run --only lock,design,bench,mutants``)
draws 30 mutants over all modules and 20 in control logic, and needs 26
and 14 of them caught. The default draw (D) is the one that sign-off
judges. Three more draws (``--seed 1`` to ``--seed 3``) were made for
review, and the bench was improved on the survivors of all four. The RTL
has not changed since, so every draw holds the same mutants. The figures
are listed below. The line with the workload run alone is the
continuous-integration result from before the other runs were listed in
design.json, the lines marked "first loading run" come from a version of
the loading run without the later additions, and the lines with realign
come from the run set before realign became part of resets. The lines
with update_limits come from the run set before capture_clocking took its
place (build/scratch_bench/mutants and mutants_s1 to mutants_s3), and the
lines with capture_clocking are the runs that design.json lists now
(build/scratch_bench/repo/build/mutants_s0 to mutants_s3, from a copy of
the repository with the same list, and build/scratch_lead/mut for draw D). Every one of
these eight ended ``PASS mutants 2 of 2 items passed``.

==================================  =====  ==============  ==============
Bench                               Draw   All modules     Control logic
==================================  =====  ==============  ==============
workload run only                   D      20 of 30        6 of 20
11 runs                             D      28 of 30        17 of 20
12 runs with realign                D      28 of 30        18 of 20
12 runs with update_limits          D      28 of 30        18 of 20
12 runs with capture_clocking       D      28 of 30        18 of 20
12 runs, first loading run          1      27 of 30        18 of 20
12 runs with realign                1      29 of 30        18 of 20
12 runs with update_limits          1      30 of 30        18 of 20
12 runs with capture_clocking       1      30 of 30        18 of 20
11 runs                             2      27 of 30        18 of 20
12 runs with realign                2      28 of 30        18 of 20
12 runs with update_limits          2      28 of 30        18 of 20
12 runs with capture_clocking       2      28 of 30        18 of 20
12 runs, first loading run          3      27 of 30        17 of 20
12 runs with realign                3      28 of 30        19 of 20
12 runs with update_limits          3      28 of 30        19 of 20
12 runs with capture_clocking       3      29 of 30        19 of 20
==================================  =====  ==============  ==============

With the ENERGY_BUDGET reset value of release 1.1 and the bench of section
1.5, draw D again caught 28 of 30 and 18 of 20 (``PASS mutants 2 of 2 items
passed``), with the same four survivors.

On the RTL of release 1.4 (run 044), draw D caught 29 of 30 and 18 of 20
in the base, where the equivalence proof took D:7, and 28 of 30 and 18 of
20 on the ECO's and the grade's patched sources, with the same four
survivors. In run 046, a second build of the same release, the proof did
not take D:7, and the base also read 28 of 30 with the four survivors.

The checks that caught the former survivors are listed below. Each one
tests behaviour that the specifications state at the ports.

======  ====================================  ============================================
Mutant  Change                                Caught by
======  ====================================  ============================================
D:91    a START while busy also enters the    the engine run after a refused start in
        engine's first state                  swap_deadline (header about 230 cycles early)
1:1     table A address bit 3 inverted for    LOAD_SHADOW read back against the message of
        registered accesses                   the engine run after the swap (table A shadow)
1:26    negative tap bound, bit 28 stuck at   the loading run's tap bounds (FEC words)
        0
2:8     SNR leading-one search with bits 8    the loading run's tone 128, loaded at a
        to 15 taken as set                    snapshot from sums of 0 (SNR table)
3:23    CARRIER_PHASE bit 4 taken as 0        the loading run at CARRIER_PHASE 0x0553
3:98    SNR window count bit 4 stuck at 0     the workload's snapshot check (16-frame window)
3:100   tie range test always true            the loading run's engine at a tie edge
1:15    level-1 prefix term of bit 21 of the  the taps of tones 97 and 112 (update limits
        limit adder L - s stuck at 0          2^-12 and 2^-11) in update_limits, and in
                                              capture_clocking in the copy
3:21    clk_afe mux select inverter input     capture_clocking (no AFE word)
        stuck at 0
======  ====================================  ============================================

The survivors of the runs that design.json lists are listed below, named
by draw and number, with what each changes. None of them was found to
change an output in a reachable state, except 2:12, which needs a data
pattern that the ADC stream cannot aim at.

======  ==============================  ========================================================
Mutant  Place                           Effect
======  ==============================  ========================================================
D:2     FFT stage-2 line write enable   extra writes in cycles without a sample pair. Each word
        stuck at 1                      is rewritten by its pair before it is read, or was read
                                        already for the next frame
D:7     port read-data strobe stuck at  the port's read register loads every cycle, and the bank
        1                               takes it only with mem_ack, when it holds the same word.
                                        Its other load, 0 for a dropped read, is never used,
                                        because the bank completes those accesses itself
D:90    packer held word loaded every   the held word changes only when a tone wraps, and a word
        cycle                           is held only while the fill is 7 bits or less, so no
                                        cycle between tones wraps
D:106   decision-power low half read    the extra reads reach the output register in cycles that
        every cycle                     nothing takes, since the data path and the port take it
                                        in the cycle after their own read
1:94    u_incr enabled every cycle      as D:106, for the loading engine's increment memory
1:105   frame flag set after a frame's  the next even position accepted is always position 0 of
        last tone                       the next frame, and a restart clears the flag as before
2:0     port tap write ignores the age  two port tap writes would have to land within 14 clk_dsp
        of the last one                 cycles, and the register port needs 4 clk_reg cycles (45
                                        clk_dsp cycles) for one access
2:12    FFT rotator 1 carry bit 0       adds 1 to a product whose low 16 bits are 0x7FFF (about
        inverted                        one product in 65,536), which moves one bin by 1 LSB
2:102   limits macro enabled every      as D:106, for the LMS limits
        cycle
2:109   ERROR_POWER not read-only in    the write goes to the tone processor, which drops it
        the bank                        itself and acknowledges about 2 clk_dsp cycles later,
                                        within the same clk_reg cycle
3:16    FFT stage-9 difference carry    changes the odd output positions only, bins 256 to 511,
        inverted                        which the tone processor discards
3:92    snapshot flag without its       the flag loads every cycle, so it differs only in the
        reset                           first cycle of a reset, when nothing reads it
======  ==============================  ========================================================

3.3 Gate level
--------------

Sign-off's gate-level check (``signoff run --only gatesim``) ran the 12
runs that design.json listed before capture_clocking took the place of
update_limits on the synthesized netlist build/flow/1_synth.v
and on the final netlist of build/flow/11_final.odb, from three random
starts and from all ones, and all 96 passed (build/scratch_bench/gatesim,
``PASS gatesim 24 of 24 items passed``). In the copy of section 3.1,
capture_clocking passed the same eight starts on both netlists, with its
scan flops in capture (build/scratch_bench/repo/build/gatesim). An earlier
check of the previous 12 runs took 42 s of wall time for one start on the
loaded machine (crossing_resets 12.3 s, loading 6.3 s).

4 Decisions on the specifications
=================================

The points below are decisions that the bench took where the
specifications left room or disagreed. Each is now stated in the section of
the functional or the interface specification that is named beside it.

* SYMBOL_COUNT is listed as read-write, but a read returns the gearbox's
  current number and a write sets the number of the next symbol (interface
  specification, section 2.7). The bench writes it to set the number of the
  next symbol and never expects a write to read back.
* The first ADC word taken after a reset of the gearbox crossing is the one
  at the third clk_afe edge after both reset inputs are high (functional
  specification, section 5.10, to which the interface specification,
  section 1.2, refers).
* A SAMPLE_OFFSET write counts from the moment it lands, so a write in
  mid-traffic moves the window to an arbitrary sample (interface
  specification, section 4). The bench finds the new alignment from the
  output.
* Latency is taken as constant only between frames of the same loading,
  because the packer's last word depends on it (functional specification,
  section 10.1).
* reg_rdata may clear on a reset of either side of the register port
  (interface specification, section 1.5).
* The design's filter length is TAPS = 33 (functional specification,
  section 1.2), and the model carries the same value.
* At the bring-up loading of 7 bits the end-to-end tone SNR of about 18 dB
  leaves many decisions wrong (functional specification, section 10.2).
  The workload compares them with the model all the same, because the
  block delivers every decision, right or wrong (interface specification,
  section 1.3). The training run uses 2 bits so that correct decisions can
  be checked directly.
* A START refused while the engine is busy has no effect other than
  START_REFUSED and REFUSED_COUNT. It sends no message and changes neither
  ENGINE_BUSY nor the next run (interface specification, section 2.4).
* fec_data is not judged while fec_valid is 0, since it is undefined then
  (interface specification, section 1.3).
