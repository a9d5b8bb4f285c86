6 FFT
=====

The FFT (``fft512``, instance ``u_fft``) is a 512-point radix-2² single-path
delay feedback (SDF) transform with decimation in frequency. It takes one
field sample per cycle from the KK front end and emits one bin per cycle in
bit-reversed order. Nine butterfly stages are separated by three general
twiddle rotations, after stages 2, 4 and 6, and one constant rotation by W8
after stage 8. The delay lines of stages 1 to 3 are the two-port macros
u_fft_dl256, u_fft_dl128 and u_fft_dl64. Those of stages 4 to 9 are
registers.

6.1 Ports
---------

The ports are listed in the following table. All are in clk_dsp, and every
output is driven from a register.

==============  =====  ====  ===================================================
Port            Dir    Bits  Function
==============  =====  ====  ===================================================
clk             in     1     clk_dsp
rst             in     1     rst_dsp, synchronous, active high
scan_en         in     1     test enable of the clock gates
restart         in     1     kk_restart, one cycle after the gearbox's restart
kk_valid        in     1     kk_re and kk_im hold a sample
kk_re, kk_im    in     14    signed field sample
kk_guard        in     1     the sample lies outside the FFT window
kk_symbol       in     16    symbol number of the sample
fft_valid       out    1     fft_re and fft_im hold a bin
fft_re, fft_im  out    16    signed bin value
fft_position    out    9     output position p
fft_symbol      out    16    symbol number of the frame
==============  =====  ====  ===================================================

6.2 Transform
-------------

A sample is accepted when kk_valid is 1 and kk_guard is 0 in a cycle in
which neither rst nor restart is 1. A frame is 512 accepted samples x[0] to
x[511], counted from the last clear (section 6.8). Output position p of a
frame carries bin k = bitrev9(p), and its value approximates

   y[p] = (7/512) X[k],   X[k] = sum over n of x[n] exp(-j 2 pi n k / 512).

The gain of 7/512 comes from the first rotation (section 6.4) and from the
final rounding, and it is left to the equalizer taps. fft_symbol is the
kk_symbol of the frame's last sample, and it holds from position 0 of the
frame to position 0 of the next.

The formats are chosen for a nominal input with an RMS of 2,048 in each of
I and Q, 12 dB below full scale. For random 64-QAM on bins 0 to 255 at that level, the model test
measures a quantization SNR of 53.7 dB on the occupied bins over 100 symbols,
against a double-precision DFT of the same 14-bit samples.

6.3 Stages and number formats
-----------------------------

Each stage takes the samples of its input stream in order and numbers them
by their stream position u, 0 to 511. A stage of delay L pairs positions u
and u + L, where bit log2(L) of u is 0. With a at u and b at u + L, it emits
a + b at u and a - b at u + L. In stages 2, 4, 6, 8 and 9 the input b is
first replaced by -j b where bit log2(L) + 1 of its position is 1. The
delay line holds the stage input during the first half of each 2L block and
the difference during the second, so it is sized for the difference. Sums
and differences are exact, and the widths below leave no overflow. The
stages and the formats at each step are listed in the following table.

========  ==============  ======  ======  =======  ================
Step      Operation       Delay   In      Out      Delay line
========  ==============  ======  ======  =======  ================
Stage 1   butterfly       256     14      15       u_fft_dl256
Stage 2   butterfly, -j   128     15      16       u_fft_dl128
R1        W512, 7/8 2^-5          16      10
Stage 3   butterfly       64      10      11       u_fft_dl64
Stage 4   butterfly, -j   32      11      12       registers
R2        W128                    12      12
Stage 5   butterfly       16      12      13       registers
Stage 6   butterfly, -j   8       13      14       registers
R3        W32                     14      14
Stage 7   butterfly       4       14      15       registers
Stage 8   butterfly, -j   2       15      16       registers
W8        W8 on odd u             16      16
Stage 9   butterfly, -j   1       16      17       registers
Output    round one bit           17      16
========  ==============  ======  ======  =======  ================

Widths are bits of each of I and Q, signed.

6.4 Rotations
-------------

A general rotation acts on blocks of N = 512, 128 or 32 positions. For the
position v = u mod N, let k1 be bit log2(N) - 1 of v, k2 be bit log2(N) - 2
and n3 = v mod N/4. The exponent is e = n3 (k1 + 2 k2). With integer
coefficients

   C = round(A cos(2 pi e / N)),   S = round(A sin(2 pi e / N)),

the rotated sample is

   re' = sat(floor((re C + im S + 2^(s-1)) / 2^s))

   im' = sat(floor((im C - re S + 2^(s-1)) / 2^s))

which is round half up of (re + j im) W_N^e A / 2^s, saturated to the output
width. The amplitude A, the dropped bits s and the output width of each
rotation are given in the following table.

========  ======  ==========  ====  =====  ===================
Rotation  N       A           s     Out    Gain
========  ======  ==========  ====  =====  ===================
R1        512     1,792       16    10     7/8 2^-5
R2        128     1,024       10    12     1
R3        32      1,024       10    14     1
========  ======  ==========  ====  =====  ===================

The coefficients are 12-bit signed values. The hardware holds only the
first octant, round(A cos) and round(A sin) for i = 0 to N/8, and builds the
rest by symmetry. Since no product A cos(2 pi e / N) lies on a half, this
equals direct rounding for every e. The gain of 7/8 in R1 makes the 10-bit
stage-3 word clip at 4.6 times its RMS for a nominal input. At a gain of
2^-5 alone it would clip at 4 times, where the noise from clipping is about
as large as that from rounding. R2, R3 and W8 keep their input width and
saturate only for inputs far above the nominal level.

The W8 rotation applies to positions u with bits 0 and 2 set, where

   re' = sat16(floor((181 (re + im) + 128) / 256))

   im' = sat16(floor((181 (im - re) + 128) / 256))

and 181/256 stands for 1/sqrt(2). Other positions pass unchanged. Stage 9
then applies -j to its odd inputs with bit 1 set, which completes W8^2 and
W8^3.

6.5 Output rounding
-------------------

The 17-bit stage-9 result v is rounded to 16 bits by convergent rounding
(half to even), y = floor(v/2) + (v[0] and v[1]), and saturated to the
16-bit range. Only v = 65,535 saturates.

6.6 Delay-line macros
---------------------

Each macro word holds a pair of samples, the first (even count) in the low
slot. Within a slot, re is below im, each sign-extended to the stored width.
The packing is given in the following table. Spare bits are written as 0.

============  ==================  =====  =======  =======  =======
Instance      Macro               Words  Slot 0   Slot 1   Spare
============  ==================  =====  =======  =======  =======
u_fft_dl256   fakeregfile_128x64  128    29:0     59:30    63:60
u_fft_dl128   fakeregfile_64x64   64     31:0     63:32    none
u_fft_dl64    fakeregfile_32x46   32     21:0     43:22    45:44
============  ==================  =====  =======  =======  =======

A stage counts its accepted samples k modulo L from the last clear, and pair
w = floor(k/2) lives in word w. The write of word w is issued in the cycle
after sample 2w + 1 reaches the butterfly. The read of word w + 1 (modulo
L/2) is issued in the cycle after sample 2w + 1 is two registers ahead of
the butterfly, and its data are registered beside the macro in time for
sample 2w + 2 at the butterfly, which is the earliest that it can arrive. A
clear issues a read of word 0. So each macro sees one read and one write
per two accepted samples, a word is read no earlier than L - 4 cycles
after its last write, and a read and a write never address the same word in
one cycle. The register beside the macro loads in every cycle, so the macro
must hold its read data between reads, as the fakeregfile macros do.

The register delay lines of stages 4 to 9 shift on accepted samples only.
They, and the register that holds the first sample of each macro pair, are
clocked through a clock gate (``clock_gate``) enabled by the stage's valid
flag. The gates are open during rst and take scan_en as test enable.

6.7 Latency
-----------

Output position p of frame S is on the ports 23 cycles after the cycle in
which accepted sample 512 S + 511 + p is presented, frames and samples
being counted from the last clear. Position 0 therefore follows the frame's
last sample, and positions 1 to 511 follow samples 0 to 510 of the next
frame. With the 32 guard samples and no other gaps, position 510 of frame S
is out 1,076 cycles after the frame's first sample (511 + 32 + 510 + 23).
The depth of each pipeline register is listed in the following table.

====================================  =====
Register                              Depth
====================================  =====
input sample                          1
stage 1 input                         2
stage 2 input                         3
R1 input                              4
stage 3 input                         7
stage 4 input                         8
R2 input                              9
stage 5, 6 input                      12, 13
R3 input                              14
stage 7, 8 input                      17, 18
W8 input                              19
stage 9 input                         21
stage 9 result                        22
ports                                 23
====================================  =====

Each rotation takes three cycles (products in carry-save form, carry of the
dropped bits, rounded high part) and W8 takes two.

6.8 Valid gaps, restart and reset
---------------------------------

The delay lines and the stage counters advance on accepted samples only,
and the pipeline registers advance in every cycle. Gaps of any length are
allowed anywhere in the input. Each accepted sample yields at most one
output, exactly 23 cycles later, and a frame's tail waits only for the
samples of the next frame that the SDF structure needs.

A clear is rst or restart. It sets every counter to its start value and
every valid flag to 0, so that fft_valid is 0 in the next cycle. A sample
presented in the cycle of the clear is dropped, and outputs in flight are
lost. The delay lines keep their contents, but these reach only the 511
outputs that precede frame 0, which are not flagged valid. The first
fft_valid after a clear is thus 23 cycles after the 512th accepted sample.
rst clears in one cycle. Every accepted sample after a clear counts toward
frame 0, so the front end must present no sample of the old stream after a
restart.

6.9 Implementation
------------------

The rotations multiply with radix-4 Booth rows. The twiddle generator looks
up the table three cycles ahead of the data and delivers the Booth digits of
W_re, W_im and -W_im from registers. The rows of both products of each
output and the rounding half are reduced to two words by a carry-save tree
within the first cycle. Wide adders are carry-select in four-bit blocks,
because the generic mapping of the unit timing script turns a plain adder
into a ripple chain.

The unit timing script (flat synthesis to ASAP7 LVT cells, ideal clocks,
SS corner) was run on the FFT with the macros and the clock-gate cell as
black boxes. Its results are listed below. The script leaves paths into the
gated registers untimed. A separate STA run on the same netlist with the
Liberty of the clock-gate cell and of the macros timed those paths as well.

========================================  ============
Figure                                    Value
========================================  ============
standard cells                            15,889
of which flip-flops                       3,420
clock gates                               9
cell area                                 2,723 um²
worst setup slack, unit timing script     +152 ps
worst setup slack, with gates and macros  +152 ps
========================================  ============

Neither run has wires, placement or buffering of high-fanout nets.
