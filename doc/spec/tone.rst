7 Tone processor and packer
===========================

The tone processor (``tone_processor``, instance ``u_tone``) equalizes,
demaps and tracks the 256 tones of each FFT frame, and the packer
(``packer``, instance ``u_packer``) turns their decisions into 32-bit words
for the FEC decoder. The tone processor owns the ten macros u_tap_lo,
u_tap_hi, u_perr_lo, u_perr_hi, u_pdec_lo, u_pdec_hi, u_load_a, u_load_b,
u_limits and u_snr, and serves the register port and the loading engine
from their free slots.

Each tone is processed in two beats on consecutive cycles, the I component
in the first and the Q component in the second, so that every multiplier
is used twice per tone. A tone arrives at most every second cycle, which is
exactly the rate that this sharing allows.

7.1 Ports
---------

The tone processor's ports are listed in the following table. All are in
clk_dsp, and every output is driven from a register except shadow_rdata,
which selects between the output registers of u_load_a and u_load_b.

==================  ====  ====  =================================================
Port                Dir   Bits  Function
==================  ====  ====  =================================================
clk                 in    1     clk_dsp
rst                 in    1     rst_dsp, synchronous, active high
scan_en             in    1     test enable of the snapshot clock gate
fft_valid           in    1     section 3.3
fft_re, fft_im      in    16    section 3.3
fft_position        in    9     section 3.3
fft_symbol          in    16    section 3.3
restart             in    1     kk_restart, one cycle after the gearbox's restart
mu_shift            in    5     LMS_CONTROL.MU_SHIFT
lms_enable          in    1     LMS_CONTROL.LMS_ENABLE
window_log2         in    4     SNR_CONTROL.WINDOW_LOG2
snr_enable          in    1     SNR_CONTROL.SNR_ENABLE
training_symbols    in    16    TRAINING_SYMBOLS
engine_busy         in    1     the loading engine is busy
tone_*              out   --    section 3.4
snr_read, shadow_*  --    --    section 3.5, with engine_reading, swap_arm,
                                swap_symbol, swap_done, snapshot_running
mem_*               --    --    section 3.6
init_done           out   1     STATUS.INIT_DONE
active_table        out   1     STATUS.ACTIVE_TABLE
training            out   1     STATUS.TRAINING, 1 from the start of a training
                                frame until the next frame starts or a restart
snapshot_done       out   1     event SNAPSHOT_DONE
snapshot_skipped    out   1     event for SKIPPED_SNAPSHOTS
==================  ====  ====  =================================================

The packer has clk, rst, restart, the tone_* signals of section 3.4 as
inputs, and fec_data, fec_valid and fec_last as outputs, each straight from
a register.

7.2 Frames and timing
---------------------

The FFT outputs and restart are registered on entry. A tone is the bin at
an even position p = 2m. It is accepted when fft_valid is 1, init_done is
1, restart was 0 in the same cycle, and either m = 0 or a frame is in
progress. A frame starts with an accepted tone at m = 0 and ends with the
tone at m = 255 or at a restart. Bins at other positions, and tones of a
frame whose m = 0 was not seen, are ignored. The tone number is
k = bitrev8(m), and F, the frame number, is fft_symbol at m = 0.

Configuration (mu_shift, lms_enable, window_log2, snr_enable,
training_symbols), engine_reading and a pending swap are taken in the
cycle after the FFT presents the m = 0 tone, when it is accepted, and hold
for the whole frame.

The schedule of one tone is given below in cycles after the cycle in
which the FFT presents it (cycle 0). Frames may pause at any position, but
tones must be at least two cycles apart, as the FFT's order ensures.

=======  ==================================================================
Cycle    Event
=======  ==================================================================
1        tone accepted, frame decisions, tap read registers loaded
2        tap read of u_tap_lo or u_tap_hi
3        read of the active loading table
4        equalizer, first beat (tap from the output register)
11       power sums read (u_perr, u_pdec) and limits read (u_limits)
11       tone_valid, tone_bit_count, tone_bits, tone_last
12       the packer's word on fec_data
14       power sums written
16       SNR snapshot entry written, when the frame runs a snapshot pass
17       tap written
=======  ==================================================================

The latency from the FFT output of a tone to the word that it releases is
12 cycles. A full word is held until a later tone of the same symbol brings
bits or the symbol ends (section 7.13), so the fec_last word of a symbol
appears 12 cycles after the FFT presents tone m = 255, or 13 cycles when
that tone releases two words. This is the entry "Equalizer, demapper and
packer" of the latency budget, 15 cycles in the plan.

7.3 Equalizer
-------------

Taps are signed Q2.30 in two 32-bit components, one = 0x40000000, stored
as {Q, I} in one 64-bit word at address k[6:0] of u_tap_lo (k below 128)
or u_tap_hi. The equalizer uses the top 18 bits of each component,
wI = floor(tapI / 2^14) and wQ = floor(tapQ / 2^14), and the 16-bit bin
x = xI + j xQ:

   yI = sat18(floor((wI xI - wQ xQ + 2^15) / 2^16))

   yQ = sat18(floor((wI xQ + wQ xI + 2^15) / 2^16))

where satN saturates to N-bit two's complement. A tap of one gives y = x.

7.4 Demapper
------------

The loading entry of tone k (u_load_a when ACTIVE_TABLE is 0, else
u_load_b) holds the bit count b in bits 3:0, counts above 8 taken as 8, and
the gain G, unsigned Q4.8, in bits 15:4. Each component is scaled by

   z = sat16(floor((G y + 128) / 256)).

The constellation is rectangular QAM with mI = ceil(b/2) bits on I and
mQ = floor(b/2) bits on Q. Per axis, with m bits and m above 0:

   i = clamp(floor(z / 128) + 2^(m-1), 0, 2^m - 1)

   a = 2i - 2^m + 1, d = 64 a, Gray code g = i xor (i >> 1).

With m = 0 the axis has a = 0, d = 0 and no bits. The error is
e = sat16(d - z) per component. The tone's bits are
tone_bits = (gI << mQ) | gQ, right-aligned, with tone_bit_count = b. A tone
with b = 0 is still presented to the packer with a count of 0.

7.5 Training
------------

After each restart and after reset, the first training_symbols frames are
training frames. In a training frame the decision of every tone is taken
from a known 4-QAM sequence instead of the slicer, aI and aQ are each +1
or -1 (d = +-64), the LMS update runs as in section 7.6, tone_valid stays
0 and the power sums are not touched.

The sequence is the PRBS x^15 + x^14 + 1 in a 15-bit register s, set to all
ones at a restart and at reset. Each bit is s[14] xor s[13], after which s
shifts left by one and takes that bit in s[0]. Each tone of a training
frame, in tone order, takes two bits, the first for I and the second for
Q, where a bit of 0 gives a = +1 and a bit of 1 gives a = -1. The sequence
runs on from one training frame to the next. The model's
``training_points(frames)`` returns the points d of each training frame by
tone number, which a far transmitter sends so that z lands on them.

7.6 LMS update
--------------

With LMS_ENABLE at 1 and b above 0, the tap of every accepted tone, data or
training, is updated once per frame by

   pI = eI xI + eQ xQ,   pQ = eQ xI - eI xQ   (e conj(x))

   step = floor(p 2^16 / 2^MU_SHIFT), clamped to +-L

   tap = clamp(tap + step, -B, B)

for each component. The update limit is L = U 2^12 with U = LIMITS[15:0],
so that 0x0400 allows 2^-8 per symbol. The tap bound is B = T 2^16 for
T = LIMITS[31:16] below 0x8000, and 2^31 - 1 for T of 0x8000 or more, so
that the default 0x7FFF allows just under 2.0. A tap that is outside +-B
is brought inside by its next update. The step is mu e conj(x) with
mu = 2^(-14 - MU_SHIFT) in units where a tap of one is 1.0. The reset value
MU_SHIFT = 12 suits tracking at data levels near the constellation (bins
of a few hundred), and training at 4-QAM levels wants a value near 3.

A tone with b = 0 keeps its tap, its sums and its snapshot entry, so that
the loading engine can load it again (R9).

7.7 Power sums and window
-------------------------

A frame is a measuring frame when it is not a training frame and
SNR_ENABLE is 1. In a measuring frame each tone with b above 0 adds its
error power and decision power

   Perr += eI^2 + eQ^2,   Pdec += 4096 (aI^2 + aQ^2),

both sums unsigned 64-bit, in u_perr and u_pdec at the layout of the taps. The
first frame of a window writes the increment alone, which restarts the
sum. Frames that are not measuring neither count nor touch the sums.

A counter c of measuring frames decides, at the start of each measuring
frame, as follows.

=================================  ===================================================
Condition                          Result
=================================  ===================================================
c >= 2^WINDOW_LOG2                 window complete: this frame starts a new window
                                   (c = 1), and runs the snapshot pass of the one that
                                   ended unless engine_reading is 1, in which case
                                   snapshot_skipped pulses
c = 0                              new window without a pass (c = 1)
otherwise                          c = c + 1
=================================  ===================================================

A swap sets c to 0 at the first tone of frame S before this decision, and a
restart sets c to 0. A window that a swap or a restart ends is therefore
discarded without a pass and without snapshot_skipped, because its gains
are no longer the active ones (swap) or its frames no longer follow on
(restart). With c counted in measuring frames, training frames after a
restart never open a window.

7.8 Snapshot
------------

The snapshot pass runs along the first frame of the new window, when every
tone's old sums are read anyway. For each tone with b above 0 it writes

   snr_k = sat16(L2(Pdec) - L2(Perr) + 2 L2(G) - 4096 - E(b))

to u_snr as {16'd0, snr_k}, in Q8.8. Tones with b = 0 keep their entries.
snr_k is the log2 of the tone's SNR per unit transmit amplitude, the SNR it
would have when sent at gain 256: L2(Pdec) - E(b) is the log2 of N 4096,
L2(Perr) - 2 L2(G) + 4096 the log2 of N times the error power at the
equalizer output, and the gain term removes the tone's own gain so that
SNR measured at an old transmit power is not taken as the channel's. The
power unit of the loading engine is this transmit power at gain 256.

L2 is the Q8.8 log2 of an unsigned integer v. For v of 1 or more, n is the
position of the leading one (0 to 63) and f the six bits below it, zero
filled below bit 0:

   L2(v) = 256 n + round(256 log2(1 + f / 64)),   L2(0) = 0.

E(b) = round(256 log2(Es(b))) with Es(b) = (4^mI - 1)/3 + (4^mQ - 1)/3, the
mean of a^2 over the constellation, takes the values below.

=====  ====  ====  ====  ====  ====  ====  ====  ====
b      1     2     3     4     5     6     7     8
=====  ====  ====  ====  ====  ====  ====  ====  ====
Es     1     2     6     10    26    42    106   170
E(b)   0     256   662   850   1203  1380  1722  1897
=====  ====  ====  ====  ====  ====  ====  ====  ====

snapshot_running rises 2 cycles after the cycle in which engine_reading
is taken for the decision, within the 3 cycles that the loading engine
allows, and falls after the last entry is written. snapshot_done pulses 16 cycles
after the FFT presents tone m = 255 of a completed pass. A restart during a
pass ends it: the tones already accepted complete their writes, the other
entries keep their old values, and snapshot_done does not pulse. A pass
whose tone m = 255 was accepted before a restart completes and pulses
snapshot_done. The snapshot path's registers are clocked through
``clock_gate`` while snapshot_running's condition holds.

7.9 Loading tables and swap
---------------------------

swap_arm stores swap_symbol S and marks a swap pending. The swap happens
at the first tone of the first frame whose number F has
(F - S) modulo 2^16 below 2^15: ACTIVE_TABLE inverts, swap_done pulses 2
cycles after the FFT presents that tone, and the frame and all later ones
read the new active table. Tones in flight at the swap finish with the
table they started with. A swap_arm while a swap is pending replaces S.

7.10 Memory access
------------------

The register bank's windows map as follows. 64-bit windows return the
whole word; 32-bit windows return the word in bits 31:0 with bits 63:32
at 0.

=====================  ==========================  ============================
Window (bits 13:10)    Memory                      Access
=====================  ==========================  ============================
4  LOAD_ACTIVE         u_load_a or u_load_b        read, write 32 bits
5  LOAD_SHADOW         the other table             read, write unless engine_busy
6  LIMITS              u_limits                    read, write 32 bits
7  SNR                 u_snr                       read
9  TAP                 u_tap_lo or u_tap_hi        read, write 64 bits
10 ERROR_POWER         u_perr_lo or u_perr_hi      read
11 DECISION_POWER      u_pdec_lo or u_pdec_hi      read
=====================  ==========================  ============================

A write to a read-only window, a write to LOAD_SHADOW while engine_busy is
1, and any access to another window are acknowledged in the next cycle
without effect, a read returning 0. Every other access takes a slot, the
cycle in which it reaches its macro, 2 cycles after mem_req at the
earliest, under the following rules.

* A single-port table's slot is a cycle without a data-path access to it.
* A tap read's slot is a cycle without a data-path read of that half in
  the same or the previous cycle, so that the output register holds the
  data-path word for both beats of its tone.
* The power sums of both halves share one output register per column, so
  a power read's slot is a cycle without a data-path sums read of either
  half.
* A tap write's slot is a cycle without a data-path tap write and without
  a data-path read of the same word (R14: the port write is held back one
  slot), at least 15 cycles after the previous port tap write.

A write is acknowledged in the cycle after its slot, a read 3 cycles after
it, and in a streaming frame a slot comes within a few cycles.

The data path reads a tone's tap in cycle 2 and writes it in cycle 17 of
its schedule. A port tap write whose slot falls after the read and before
the write drops that tone's update for this frame, so that the tap ends at
the port value (R14). One whose slot falls before the read is used by the
equalizer for this frame. A port write to LOAD_ACTIVE or LIMITS takes
effect from the next data-path read of that entry, which is in the current
frame if the tone has not been read yet. A read returns the memory word at
its slot.

Loading-engine accesses are never refused. snr_read drives u_snr and
shadow_access drives the shadow table through one multiplexer level ahead
of the macro inputs, an exception to registered macro inputs that keeps
snr_read_data and shadow_rdata at exactly 2 cycles after the request. A
register-port access that an engine access displaces from its slot is
retried. A
shadow write stores {16'd0, shadow_wdata}. The engine must not read u_snr
during a pass, which its wait on snapshot_running ensures.

7.11 Initialization sweep
-------------------------

In the 256 cycles after rst falls, the sweep writes address i of every
macro in cycle i + 1: 0x00001007 (7 bits, gain 256) to both loading tables,
0x7FFF0400 to u_limits, 0 to u_snr, the window tap of tone i to both tap
macros and 0 to the four power macros (their address i[6:0], each word
twice). init_done rises 257 cycles after the first cycle without rst.
Tones and register-port accesses wait for it.

The FFT window is centred in the symbol, which rotates tone k by
exp(-j pi k/16) against the value sent (section 5.11). The window tap of
tone k is exp(+j pi k/16) in Q2.30, rounded as in section 5.11, so that an
ideal channel at gain 256 gives y = d before any LMS update. The largest
components, 0x40000000 and 0xC0000000 (+-1.0), lie inside the Q2.30 range
and are written as they are, without saturation. The taps repeat every 32
tones, so tones i and i + 128, which share address i[6:0] in u_tap_lo and
u_tap_hi, take the same word.

``tone_init`` forms the tap from a = i[4:0] with one table of
cos(pi r/16) for r = 0 to 8. The angle is folded into that range by
octant and the value negated where the cosine is negative, and the sine is
taken as cos(pi (a - 8)/16). This costs about 190 cells, against about
270 for a 32-entry table of both components. The tap write data register
takes the tap in the cycle in which the address register takes the sweep
address, so the word still reaches the macros from a register. The
model's ``initial_taps()`` returns the same taps, taken from
``derotation_taps`` of the front-end model.

7.12 Reset and restart
----------------------

rst clears the control state: ACTIVE_TABLE to 0 (u_load_a), no pending
swap, the training counter, the sequence and the window, and starts the
sweep. A restart ends the frame in progress and clears the training
counter, the sequence and the window count. Tones accepted before the
restart finish their tap, sum and snapshot writes, but none reaches the
packer after the restart cycle, and the packer drops its word in progress.
Taps, sums and tables are kept. A tone that the FFT presents in the
cycle of kk_restart is dropped, and one presented in the cycle before is
still taken.

7.13 Packer
-----------

The packer appends the bit_count bits of each tone to a word starting at
bit 0. The fill pointer adds the tone's count (0 to 8) and wraps modulo 32
in one cycle, a 5-bit add ahead of one shifter. A word that a tone fills,
exactly or with bits left over, is held until a later tone of the same
symbol brings bits or the symbol ends, and then goes out with fec_valid
for one cycle. At the symbol's last tone the held word and the
word in progress go out, the last of them with fec_last, its unused high
bits at 0. When the last tone releases two words, the second follows in
the next cycle. A symbol without bits sends no word, and with every tone
at 7 bits a symbol gives exactly 56 words.

A restart clears the word in progress and a held word, so a symbol cut
short ends without fec_last. A tone presented with kk_restart is dropped,
and one presented in the cycle before is still taken. A second word
already released by a symbol's last tone still goes out.

7.14 Model and verification
---------------------------

The model (class ``ToneProcessor`` and class ``Packer``) is bit-exact with
the RTL at frame granularity, with register-port and engine accesses
placed between tones, and gives the points of the training sequence. The
unit test runs the RTL in a Verilator bench against it over about 25
frames: training, bring-up and mixed loading with 0-, 1- and 8-bit tones
and counts above 8, gains from 0 to 4095, LMS at step sizes 0 to 31,
snapshot passes, a skipped pass, a swap across the frame number wrap, a
restart in mid-frame, rst in mid-frame with a register read requested in
the first cycle after it, every memory window, writes that must be
ignored, engine reads of both tables with port reads displaced by them,
two closely spaced port tap writes, and a port tap write in each of 22
phases against the update of the same tone. Its constellation points are
rotated as the centred window rotates them. It compares every tone output,
word, acknowledged read, engine read and event cycle, and checks that
every symbol at 7 bits gives 56 words with fec_last 12 cycles after its
last tone. A model test holds a notched tone at 0 bits over several
windows and loads it again.

The swept taps of tones 0, 1, 4, 8, 16, 24, 31, 100, 128, 200 and 255 are
read through the TAP window after reset and compared with the model, with
the words of section 5.11 written into the test, and, in the bench, with
exp(+j pi k/16) computed from the simulator's own cos and sin. The bench
makes the last check on every TAP read between rst and the first frame or
tap write. With the conjugate taps in ``tone_init`` it fails on every tone
read whose Q is not 0. A model test shows that the swept taps decide
rotated 7-bit points without noise exactly, in every tone.

Not run at unit level: gate-level simulation, scan, coverage and mutant
counts, and resets of the other domains, which reach this unit only
through restart.

7.15 Size and timing
--------------------

The quick flat synthesis to ASAP7 LVT cells of the unit timing script
gives the figures below, before scan. Cell counts leave out the tie cells
that the script puts on constant bits of named wires. Adders wider than
about 20 bits are Kogge-Stone trees (``tone_adder``) and products are
Baugh-Wooley rows reduced by carry-save trees, because the script's mapping
otherwise builds ripple carries that miss the clock by up to 900 ps.

=======================  ======  =====  ======  ========================================
Unit                     Cells   Flops  Plan    Contents
=======================  ======  =====  ======  ========================================
tone_equalizer           3,539   141    3,000   two 18 x 16/17 products, sum and round
tone_demapper            1,742   121    3,500   gain product, slicer, Gray code, error
tone_lms                 6,141   394    4,000   two 16 x 16/17 products, step shifter,
                                                limit and bound compares
tone_snr                 4,780   302    2,800   square, two 64-bit sums, two log2 units
tone_access              2,924   924    --      macro input and output registers, port
                                                and engine access
tone_control, tone_init  741     89     --      frame decisions, swap, training, sweep,
                                                window taps
tone_processor           22,531  2,875  13,300  all of the above and the tone registers
packer                   779     137    800
=======================  ======  =====  ======  ========================================

The tone processor is about 9,000 cells above the plan's figures, which
left out the memory interface and the tone registers (about 4,000 cells)
and counted multipliers and wide adders at about half of what the
Kogge-Stone and carry-save structures take here.

All register-to-register paths meet 888.889 ps at SS with ideal clocks and
27 ps of uncertainty, the worst (a log2 stage of the SNR estimator) with
78 ps of slack. The sweep's tap reaches the tap write data register with
231 ps of slack. Paths from the rst input fail in that script, by up to
264 ps, only because it leaves the reset net unbuffered (one inverter on
rst drives 333 loads). They are left to reset buffering in placement and
were not checked further.
