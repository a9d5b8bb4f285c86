5 Front end
===========

The front end turns the AFE's 64-bit words into one rebuilt field sample
per clk_dsp cycle. The AFE capture (``afe_capture``) registers each word in
clk_afe. The gearbox (``gearbox``) takes the word across to clk_dsp, passes
its eight samples one per cycle, counts them into 544-sample symbols from
the programmed offset and flags the 32 guard samples that lie outside the
FFT window. The KK front end (``kk_frontend``) rebuilds the field from the
intensity samples, removes the carrier and passes every sample on with its
guard flag and symbol number, so that the Hilbert filter sees the waveform
as it was sent and the FFT picks the unflagged samples.

5.1 Ports
---------

The AFE capture has the ports below. It is clocked by clk_afe and reset by
rst_afe_link.

==============  =====  ====  ==============================================
Port            Bits   Dir   Function
==============  =====  ====  ==============================================
clk             1      in    clk_afe
rst             1      in    rst_afe_link
adc_data        64     in    ADC word, sample 0 in bits 7:0
adc_valid       1      in    adc_data holds a word
afe_word        64     out   word register, loaded on every clk_afe edge
afe_toggle      1      out   flips on every word taken
==============  =====  ====  ==============================================

The gearbox has the ports below. All are in clk_dsp.

==================  =====  ====  ==========================================
Port                Bits   Dir   Function
==================  =====  ====  ==========================================
clk                 1      in    clk_dsp
rst_dsp             1      in    domain reset, clears the symbol numbers
rst_gearbox         1      in    crossing reset, clears everything else
afe_word            64     in    from the AFE capture (clk_afe)
afe_toggle          1      in    from the AFE capture (clk_afe)
sample_offset       10     in    SAMPLE_OFFSET
offset_write        1      in    pulse: SAMPLE_OFFSET was written
symbol_count_value  16     in    SYMBOL_COUNT write data
symbol_count_write  1      in    pulse: SYMBOL_COUNT was written
restart             1      out   see section 3.1
gb_valid            1      out   see section 3.1
gb_sample           8      out   see section 3.1
gb_guard            1      out   see section 3.1
gb_symbol           16     out   see section 3.1
symbol_count        16     out   see section 3.1
aligned             1      out   see section 3.1
==================  =====  ====  ==========================================

A write pulse must come in the first cycle in which its register holds the
new value, and the value is taken in that cycle.

The KK front end has the ports below. All are in clk_dsp.

==============  =====  ====  ==============================================
Port            Bits   Dir   Function
==============  =====  ====  ==============================================
clk             1      in    clk_dsp
rst             1      in    rst_dsp
restart         1      in    from the gearbox
gb_valid        1      in    from the gearbox
gb_sample       8      in    from the gearbox
gb_guard        1      in    from the gearbox
gb_symbol       16     in    from the gearbox
carrier_phase   16     in    CARRIER_PHASE
carrier_level   14     in    CARRIER_LEVEL
kk_restart      1      out   restart, one cycle later
kk_valid        1      out   see section 3.2
kk_re, kk_im    14     out   see section 3.2
kk_guard        1      out   see section 3.2, 0 while kk_valid is 0
kk_symbol       16     out   see section 3.2
==============  =====  ====  ==============================================

The parameter TAPS of ``kk_frontend`` is the filter length, odd from 33 to
63. Elaboration stops with an error for any other value.

5.2 Crossing and unpacking
--------------------------

The AFE capture loads adc_data on every rising clk_afe edge and flips
afe_toggle on every edge at which adc_valid is 1. The word therefore stays
in afe_word for eight clk_dsp cycles. While rst_afe_link is asserted the
toggle is held at 0, so no word is taken.

The gearbox registers afe_toggle on every clk_dsp edge. One cycle after the
registered toggle changes, it loads the word: sample 0 goes straight to
gb_sample and samples 1 to 7 follow, one per cycle. At one word per clk_afe
cycle the next word is loaded in the cycle after sample 7 leaves, so the
stream has no gaps. Both paths from clk_afe are timed as single-cycle paths
with same-edge hold. The word is in fact loaded two clk_dsp cycles after it
was launched, one more than the timing check allows for.

5.3 Sample count, guard flag and restart
----------------------------------------

The gearbox counts every sample that it unpacks, modulo 544. Count 0 is the
first prefix sample of a symbol. A restart sets the count of the next
sample to (544 - SAMPLE_OFFSET) mod 544 and stops samples. From the next
sample with count 0 on, every sample is passed with gb_valid at 1, and
gb_guard is 1 for counts 0 to 15 and 528 to 543. The FFT window is counts
16 to 527 (section 5.11). aligned rises with the sample of count 0 and
stays at 1 until the next restart.

A restart is caused by an offset_write pulse, and by the end of rst_gearbox
(in the first cycle after it falls). restart is 1 in the following cycle,
and the sample that would have been presented in that cycle is dropped. An
offset write in the first cycle after rst_gearbox falls causes one restart,
counted from the written value.

The KK front end clears every sample held in its line and pipeline at a
restart, so no output of the old count follows kk_restart. The first output
after a restart is the sample of count 0. Line entries older than that
sample enter the filter as log value 0 (section 5.6), so every output
after a restart depends only on samples from count 0 on, and no output
depends on a line entry left unwritten since reset. The FFT may take
either restart or kk_restart.

5.4 Symbol numbers
------------------

The gearbox holds the number of the next symbol, 0 after rst_dsp. At each
passed sample of count 0 that number moves to gb_symbol and symbol_count
(the same register) and is incremented. A SYMBOL_COUNT write sets the
number of the next symbol. A write in the cycle of a count 0 leaves the
starting symbol with the old number.

rst_gearbox alone keeps both numbers, because the far transmitter keeps
counting. A sample of count 0 at the clk_dsp edge that takes rst_gearbox
still moves the numbers on, though it is not passed. A restart keeps them
as well, so the symbol passed after a restart takes the next number.

The KK front end delivers each sample's gb_symbol as kk_symbol. It keeps
the numbers of the two latest symbols and carries one parity bit per sample
to select between them, which is enough because fewer than 544 samples are
in flight. Every sample of an FFT frame (counts 16 to 527) carries the
number of the symbol whose count 0 started it, so fft_symbol is that
number.

5.5 Field units and carrier
---------------------------

The field is rebuilt in field units. An intensity of I ADC codes has a field
amplitude of 768 √I field units (12,264 at full scale), and CARRIER_LEVEL is
the carrier's amplitude in the same units. An ADC code of 0 is taken as an
intensity of 1/4 by both tables.

The far transmitter's field is scaled so that the FFT returns each tone's
value d_k × 256 / G_k (section 5.12). With the bring-up loading of 7 bits
at unit gain on tones 1 to 255 the signal has an rms of 1,506 field units.
The default carrier is 6,144 field units (64 ADC codes alone), a
carrier-to-signal power ratio of 12.3 dB. The field then reaches full scale
only where the signal exceeds 4.06 times its rms in phase with the carrier.
CARRIER_LEVEL must be programmed to the carrier actually received.

5.6 Log table and Hilbert filter
--------------------------------

Each passed sample enters a line of TAPS log values, which advances on
valid samples only. Every entry carries a written flag, which rst_dsp and
a restart clear and which is set as a sample enters. An entry older than
the centre whose flag is 0 enters the filter as 0. The log value of code I
is::

  λ(I) = round(1024 / π × ln I)

This is a 12-bit signed value from -452 (code 0) to 1,806 (code 255). In these
units the Hilbert transform of ½ ln I comes out directly in 2^-16 turn.

With D = (TAPS - 1)/2 the filter has nonzero taps only at the odd offsets
k = 1, 3, ... up to D. The design taps are the ideal Hilbert taps 2/(πk)
times a Kaiser window of TAPS points with β = 4, and each is rounded to
g_k = round(1024 h_k) and built from its canonical signed digits. The
generator of the coefficient package writes every set from 33 to 63. The
taps at TAPS = 49 are listed below.

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
k       1     3     5     7     9     11    13    15    17    19    21    23
g_k     650   211   121   80    56    41    29    21    14    10    6     3
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

For the sample at the centre c of the line the phase, in 2^-16 turn, is::

  θ = (⌊(Σ_k g_k (λ[c-k] - λ[c+k]) + 32) / 64⌋ - CARRIER_PHASE) mod 2^16

The differences are formed first (13 bits), each digit adds a shifted
difference to a carry-save sum, and the sum is kept modulo 2^22, because
only one turn of phase is needed.

5.7 Amplitude table and rotation
--------------------------------

The code of the centre sample is delayed to meet θ and looked up in the
amplitude table::

  A(I) = round(2 × 768 √I / K),  K = Π_{i=0..13} √(1 + 2^-2i) = 1.646760

The table removes the CORDIC gain and holds half field units (14 bits, at
most 14,895). The quadrant q = (θ[15:14] + θ[13]) mod 4 rotates (A, 0) by q
quarter turns, and the residue z = θ[13:0], taken as a signed 14-bit
number, is removed by 14 CORDIC steps, one per register. Step i = 0 to 13
is::

  d = 1 if z ≥ 0, else -1
  x ← x - d ⌊y / 2^i⌋
  y ← y + d ⌊x / 2^i⌋
  z ← z - d a_i

The x and y updates both use the values from before the step. The angles
a_i = round(2^16 atan(2^-i) / 2π) are listed below.

=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i      0     1     2     3     4    5    6    7   8   9   10  11  12  13
a_i    8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

x and y are 16-bit signed and never exceed 24,532 in magnitude. z ahead of
step i is held in the fewest bits that take ±(a_{i-1} + 1). The rotated
field is within 6 field units of the exact one at an amplitude of 7,680.

5.8 Carrier removal and outputs
-------------------------------

The carrier is removed from the real part and both parts are rounded to
field units and saturated::

  kk_re = sat(⌊(x + 1 - 2 CARRIER_LEVEL) / 2⌋)
  kk_im = sat(⌊(y + 1) / 2⌋)

Here sat limits a value to -8,192 ... 8,191. kk_guard and kk_symbol are
the flags of the centre sample. Every output with kk_valid at 1 has a
defined value.

5.9 Latency
-----------

The latencies of the front end are listed below in clk_dsp cycles. With
samples arriving every cycle the KK latency is D + 23: 39 at TAPS = 33, 47
at TAPS = 49 and 54 at TAPS = 63.

============================================  ==============================
From                                          To
============================================  ==============================
clk_afe edge that takes a word                sample j of it on gb_sample
                                              2 + j cycles later
cycle in which gb_sample holds sample c + D   KK output of sample c
                                              23 cycles later
restart                                       kk_restart 1 cycle later
============================================  ==============================

The 23 cycles of the KK front end are the line itself, five filter
registers (differences, two carry-save levels and the two halves of the
final add), one for the quadrant and the amplitude table, fourteen CORDIC
steps, and two for carrier removal and saturation.

With count 0 in sample 0 of a word and one word per clk_afe cycle, the KK
output of count c follows the clk_afe edge that takes the symbol's first
word by c + D + 25 cycles. The FFT frame of the symbol therefore leaves the
KK front end in the cycles listed below, counted from that edge. The frame
ends with count 527, 16 samples before the end of the symbol, and two
frames are separated by the 32 guard samples (counts 528 to 543 and 0 to
15 of the next symbol).

=====  ==  ============================  ============================
TAPS   D   First frame sample, count 16  Last frame sample, count 527
=====  ==  ============================  ============================
33     16  57                            568
49     24  65                            576
63     31  72                            583
=====  ==  ============================  ============================

5.10 Resets
-----------

rst_afe_link holds the AFE toggle at 0. rst_gearbox clears the registered
toggles, the unpacking state, the count and the flag outputs of the
gearbox, and starts a restart when it ends. rst_dsp clears the symbol
numbers of the gearbox and the line flags, pipeline flags and symbol
numbers of the KK front end. No data path register has a reset.

Both crossing resets are asserted by either rst_afe_n or rst_dsp_n.
rst_gearbox ends two clk_dsp cycles after the later reset input rises, and
rst_afe_link at the second clk_afe edge after it, at least seven cycles
later. No word is therefore taken while the clk_dsp side is still in
reset. The first word taken is the one at the third clk_afe edge after both
reset inputs are high. Words before it, and samples before the first count
0 after the restart, are dropped.

5.11 Window placement
---------------------

The FFT takes counts 16 to 527, a window centred in the symbol. Counts 0
to 543 of a symbol are one stretch of its periodic waveform, because the
prefix repeats the last 32 data samples. The sample at count c is rebuilt
from the samples at c - D to c + D, so for D up to 16 the filter of every
window sample stays inside that stretch. At larger D only the outer taps
reach the neighbouring symbols (offsets above 16, where g_k is at most 14
at TAPS = 49). A window on the data samples (counts 32 to 543) would let
the whole forward half of the filter of its last D samples reach the next
symbol's prefix. That window limits the tone error floor to 30.8 dB at
TAPS = 49 (section 5.13), below the 40 dB that finding R2 of the
Morwong-DMTRX Design Review Record requires.

The centred frame is the symbol's data samples delayed cyclically by 16
samples, so the FFT returns every tone rotated against the value sent. For
an ideal channel at unit gain, tone k of the frame is::

  y_k = d_k × exp(-jπk/16)

The equalizer's initial taps cancel the rotation. Tap k is exp(+jπk/16),
held in Q2.30 as::

  I_k = round(2^30 cos(πk/16))
  Q_k = round(2^30 sin(πk/16))

so that y_k × tap_k = d_k. The taps repeat every 32 tones. Some of them
are listed below as 32-bit words.

=========  ==========  ==========
k mod 32   I_k         Q_k
=========  ==========  ==========
0          0x40000000  0x00000000
1          0x3EC52FA0  0x0C7C5C1E
4          0x2D413CCD  0x2D413CCD
8          0x00000000  0x40000000
16         0xC0000000  0x00000000
24         0x00000000  0xC0000000
31         0x3EC52FA0  0xF383A3E2
=========  ==========  ==========

The model function ``derotation_taps`` gives every tap. Count 0 stays on
the first prefix sample, as the interface specification defines
SAMPLE_OFFSET.

5.12 Transmitter model
----------------------

The tests and the top-level vectors take their ADC samples from the far
transmitter model in ``model.transmitter``. Each symbol carries a grid
point on every tone: odd multiples of 64 on each axis of a rectangular QAM
with ⌈b/2⌉ bits on I and ⌊b/2⌋ bits on Q, and 0 on a tone with no bits.
Tone k sends d_k × 256 / G_k. The 512 data samples of a symbol are the
inverse DFT of these values (bins 256 to 511 empty) divided by the FFT's
nominal gain of 0.875/64, and the last 32 of them are sent first as the
prefix. The ADC code is the squared magnitude of C plus the field, divided
by 768², rounded and limited to 0 ... 255. Eight codes make a word, sample 0
in bits 7:0.

The functions of the model are listed below.

========================  ================================================
Function                  Result
========================  ================================================
random_points             random grid points for given bit counts
grid_points               grid points from level indices per axis
tone_values               d_k × 256 / G_k
symbol_fields             544 field samples per symbol, with an optional
                          response per tone and a delay in samples
adc_codes                 ADC codes of a field for a carrier
transmit                  the ADC stream of consecutive symbols, with
                          gains, carrier, channel, delay, noise per tone,
                          sample offset and first symbol number
pack_words                64-bit ADC words
carrier_to_signal_db      carrier-to-signal power ratio of a loading
========================  ================================================

A channel response or delay is applied per tone, as a channel shorter than
the prefix acts. The noise is complex Gaussian and added to the tone
values. A stream with sample offset s starts with the last s samples of an
extra random symbol, so a receiver restarted at its first sample with
SAMPLE_OFFSET = s finds the first symbol at count 0.

5.13 Performance
----------------

The model tests of the front end give the figures below, each from 8 to 16
random symbols of the bring-up loading on tones 1 to 255 at the default
carrier, over an ideal channel. Each figure is printed by the test named
with it, in the front-end test file tests/test_front_end.py.

=============================================  ==================  ===========================
Figure                                         Value               Test
=============================================  ==================  ===========================
rebuilt field against the ideal KK             59.5, 58.8,         test_r3_field_against_ideal
reconstruction with the same design taps       58.6 dB
(R3), TAPS = 33, 49, 63
tone error floor of consecutive symbols        47.2, 46.9,         test_r2_tone_floor
against each symbol sent alone, through the    45.5 dB
bit-exact FFT, window rotation removed (R2),
TAPS = 33, 49, 63
worst tone of the same                         39.3, 41.6,         test_r2_tone_floor
                                               37.7 dB
first frame after the restart, same measure    47.7, 37.8,         test_r2_tone_floor
                                               29.1 dB
tone error floor of a window on counts 32 to   30.8 dB             test_r2_detects_data_window
543, TAPS = 49 (worst tone)                    (19.1 dB)
=============================================  ==================  ===========================

The R2 figure leaves out the first frame after the restart. Its samples at
counts 16 to D - 1 are rebuilt with log value 0 in place of the samples
ahead of count 0 (section 5.3), which costs nothing at TAPS = 33 and
lowers that one frame at larger TAPS.

The tone SNR after a one-tap fit per tone, end to end through the
bit-exact front end and FFT with CARRIER_LEVEL programmed to the carrier
sent, depends on the carrier-to-signal power ratio (CSPR) as listed below
(test_end_to_end_tone_snr, TAPS = 49).

=================  =======  ========  ====================
Carrier            CSPR     Tone SNR  Samples at code 255
=================  =======  ========  ====================
4,096              8.7 dB   14.2 dB   0
6,144 (default)    12.3 dB  18.1 dB   0
8,192              14.8 dB  20.7 dB   0.01 %
9,216              15.8 dB  21.5 dB   0.23 %
10,240             16.7 dB  18.8 dB   3.45 %
=================  =======  ========  ====================

Up to a CSPR of about 16 dB the SNR is set by the KK method itself at this
sample rate. The tones fill the band up to half the sample rate, so the
logarithm's second-order products fold back into the band, and the field
error of the fixed-point front end (the R3 figure) lies about 40 dB below
them. Above it the ADC clips the peaks of the field. Tone 0 carries no data
in these runs, because the mean phase of the field cannot be recovered
from intensity. The filter passes tones near 0 and 255 at about half gain
((1 + A_k)/2, where A_k is the filter's response), which the equalizer
absorbs.

The sign of the window rotation is checked by test_window_taps_ideal_field
and test_window_taps_front_end. The bit-exact FFT output of every tone,
multiplied by its tap from ``derotation_taps`` in the tone model's
equalizer at a gain of 256 and sliced, returns the grid point sent. The
first test uses the exact field at 8 bits on tones 0 to 255, the second
the bit-exact front end at 2 bits on tones 1 to 255.

The RTL of the three units matches the model in every output and every
cycle over 16,000 cycles of traffic with gaps, a SYMBOL_COUNT write, an
offset write, an AFE reset in each of the eight cycles of a clk_afe word,
a DSP reset, and writes in the first cycle after it, with both resets at
the 30 ns minimum (test_rtl_matches_model). Every output with kk_valid at
1 is compared, including the first frame after each restart, and the check
starts after the first clock edge. The test runs at TAPS = 49 under
Verilator for all eight reset cycles. The same vectors were run once under
Icarus with four-state values for reset cycles 0 and 5, and the scenario
once under Verilator at TAPS = 33 and 63 for reset cycle 3, all without a
mismatch.

Each check was run once on a bad input and failed. The model with its
window on counts 32 to 543 failed R2 (30.6 to 31.3 dB) and the guard check
of the RTL test, taps without the conjugate failed both tap tests, a
CARRIER_LEVEL of half the carrier failed the SNR test at three of the five
carriers, an ideal reconstruction 1/256 turn off failed R3, and the
data-window test fed the centred window with its rotation removed failed.
In the RTL, a window ending at count 528 and a filter line without the
written flags both gave bench mismatches.

5.14 Size and timing
--------------------

The units were synthesized alone to ASAP7 LVT cells and timed at the SS
corner with ideal clocks at 888.889 ps, with the results below. Cells are
counted before scan and repair.

==================  ======  =========================================
Unit                Cells   Worst register-to-register data path
==================  ======  =========================================
afe_capture         67      121 ps (toggle)
gearbox             451     463 ps
kk_frontend, 33     8,495   714 ps
kk_frontend, 49     10,585  661 ps
kk_frontend, 63     12,306  708 ps
==================  ======  =========================================

Each nonzero tap pair adds about 480 cells. The worst KK paths are CORDIC
steps, a 16-bit ripple add behind the direction bit, which drives 33 loads
through a single small gate in this synthesis.

The clk_afe to clk_dsp paths have 738 ps of setup slack and 47 ps of hold
slack with ideal clocks. gb_valid enables about 850 line registers. The
unit synthesis inserts no buffers, so this net, which the placement flow
buffers, is left out of the register-to-register figures.
