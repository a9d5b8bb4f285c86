=========================================
Morwong-DMTRX Functional Specification
=========================================

1 Design
========

Morwong-DMTRX is the receive DSP of one lane of a four-lane direct-detection
access transceiver. It takes 8-bit intensity samples from the AFE, rebuilds
the optical field by the Kramers-Kronig (KK) method, transforms each
544-sample DMT symbol with a 512-point FFT, equalizes and demaps up to 256
tones loaded at 1 to 8 bits, and delivers the bits to the FEC decoder as a
32-bit stream. It measures the SNR of every tone, computes new bit and power
tables, sends them to the far transmitter over the OAM link and swaps them
in at a symbol boundary. The ports and registers are specified in the
interface specification.

The block is one hardened level, ``dmtrx``, on ASAP7 at 1.125 GHz.

1.1 Data flow
-------------

Samples advance at one per clk_dsp cycle. A symbol has 544 samples: a
32-sample cyclic prefix followed by 512 data samples. Every sample passes
the KK front end, and the FFT takes the 512 samples at counts 16 to 527,
a window centred in the symbol. The 32 samples outside it are the guard
samples. The units, in data flow order, are listed in the following table.

=================  ==================  ======================================================
Instance           Module              Function
=================  ==================  ======================================================
u_afe              afe_capture         registers each ADC word in clk_afe
u_gearbox          gearbox             one sample per cycle, sample count and guard flag
u_kk               kk_frontend         log, Hilbert FIR, square root, CORDIC, carrier removal
u_fft              fft512              512-point radix-2² single-path delay feedback FFT
u_tone             tone_processor      equalizer, demapper, LMS, SNR, loading tables
u_packer           packer              32-bit words to the FEC decoder
u_loader           loading_engine      bit and power allocation, table message, swap
u_oam              oam_link            8-word asynchronous FIFO to clk_oam
u_regport          reg_port            four-phase register port in clk_reg
u_regbank          reg_bank            registers and memory access in clk_dsp
=================  ==================  ======================================================

1.2 Sizing parameter
--------------------

TAPS, the Hilbert filter's length, is the sizing parameter. It is odd, from
33 to 63. The filter is antisymmetric (type III), its taps at even offsets
from the centre are zero, and its group delay is exactly (TAPS - 1)/2
samples. The design is built with TAPS = 33, the smallest value, because
the first synthesis counted about 64,000 cells at TAPS = 49 and about
62,000 at TAPS = 33, above the planned 52,000 across the whole range. The
planned size is corrected to 62,000 cells (section 10).

1.3 Tone order
--------------

The FFT emits its 512 bins in bit-reversed order. Output position p carries
bin bitrev9(p). Bins 0 to 255 are the occupied sideband and appear on the
even positions, so the tone processor receives tone k = bitrev8(m) at
position p = 2m, for m = 0 to 255, one tone every second cycle. Bins 256 to
511 are discarded. Every per-tone step (equalizer, demapper, LMS, SNR and
packer) runs in this order, which is called the tone order.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

=========  ============  ============  ======================================
Clock      Frequency     Period        Relation
=========  ============  ============  ======================================
clk_dsp    1.125 GHz     888.889 ps    main clock
clk_afe    140.625 MHz   7111.112 ps   clk_dsp divided by 8, edges aligned
clk_oam    156.25 MHz    6.4 ns        asynchronous
clk_reg    100 MHz       10 ns         asynchronous
scan_clk   100 MHz       10 ns         scan shift only
=========  ============  ============  ======================================

Each functional clock passes a clock mux (``clock_mux``) that selects
scan_clk when scan_mode is 1.

2.2 Crossings
-------------

The gearbox crossing from clk_afe to clk_dsp is synchronous and timed with
single-cycle setup and same-edge hold. The AFE register holds each word for
eight clk_dsp cycles, and a toggle that flips on every word tells the
clk_dsp side when a new word is present. The clk_oam and clk_reg crossings
use two-flop synchronizers (``sync_2ff``): the OAM link is an 8-entry
asynchronous FIFO with Gray pointers, and the register port is a request
and acknowledge toggle pair with held data.

2.3 Resets
----------

Each domain has its own active-low reset input, asserted asynchronously and
released through a reset synchronizer (``reset_sync``) in its domain. All
other registers use synchronous reset. Each crossing is reset as a whole by
the reset of either of its domains, each side through its own synchronizer,
and neither side presents data or compares toggles until both sides are out
of reset. The minimum reset pulse is 30 ns, three periods of the slowest
clock that any reset meets. The internal reset signals are listed below.

==============  =========  ===========================================
Signal          Clock      Asserted by
==============  =========  ===========================================
rst_dsp         clk_dsp    rst_dsp_n
rst_afe         clk_afe    rst_afe_n
rst_oam         clk_oam    rst_oam_n
rst_reg         clk_reg    rst_reg_n
rst_gearbox     clk_dsp    rst_dsp_n or rst_afe_n
rst_afe_link    clk_afe    rst_dsp_n or rst_afe_n
rst_oam_link    clk_dsp    rst_dsp_n or rst_oam_n
rst_oam_far     clk_oam    rst_dsp_n or rst_oam_n
rst_oam_dsp     clk_oam    rst_dsp_n
rst_reg_link    clk_dsp    rst_dsp_n or rst_reg_n
rst_reg_far     clk_reg    rst_dsp_n or rst_reg_n
==============  =========  ===========================================

2.4 Clock gates
---------------

Clock gates (``clock_gate``, an ICGx1 cell) stop the loading engine, the
register bank and the SNR snapshot path when they are idle. Each gate is
open while its domain's reset is asserted, so that gated registers see the
reset, and its test enable is scan_en.

2.5 Modes
---------

In mode ``func`` scan_mode and scan_en are 0. In mode ``shift`` both are 1,
every domain runs on scan_clk and the scan chains shift. Chains never leave
their domain. There are 16 chains: 13 in clk_dsp and one each in clk_afe,
clk_oam and clk_reg. Reset synchronizer flops are not on chains.

3 Unit interfaces
=================

Every signal between units is in clk_dsp unless stated, and is driven from
a register. Signed values are two's complement.

3.1 Gearbox outputs
-------------------

The gearbox drives the signals below.

==============  =====  ===========================================================
Signal          Bits   Meaning
==============  =====  ===========================================================
restart         1      one-cycle pulse: the data path restarts (interface, section 4)
gb_valid        1      gb_sample holds a sample
gb_sample       8      unsigned intensity
gb_guard        1      the sample lies outside the FFT window (count 0 to 15, 528 to 543)
gb_symbol       16     number of the symbol that the sample belongs to
symbol_count    16     number of the latest symbol started at the gearbox
aligned         1      count 0 has passed since the last restart
==============  =====  ===========================================================

3.2 KK front-end outputs
------------------------

==============  =====  ===========================================================
Signal          Bits   Meaning
==============  =====  ===========================================================
kk_restart      1      restart, delayed to the KK front end's output
kk_valid        1      kk_re and kk_im hold a field sample
kk_re, kk_im    14     signed field sample after carrier removal
kk_guard        1      gb_guard of the sample, delayed with it
kk_symbol       16     gb_symbol of the sample, delayed with it
==============  =====  ===========================================================

3.3 FFT outputs
---------------

==============  =====  ===========================================================
Signal          Bits   Meaning
==============  =====  ===========================================================
fft_valid       1      fft_re and fft_im hold a bin
fft_re, fft_im  16     signed bin value, rounded and saturated
fft_position    9      output position p, 0 to 511 (bin bitrev9(p))
fft_symbol      16     number of the symbol that the frame was taken from
==============  =====  ===========================================================

3.4 Tone processor outputs to the packer
----------------------------------------

==============  =====  ===========================================================
Signal          Bits   Meaning
==============  =====  ===========================================================
tone_valid      1      one tone's decision bits are present
tone_bit_count  4      0 to 8
tone_bits       8      Gray-coded decision, right-aligned (section 7)
tone_last       1      the tone is the last of its symbol (m = 255)
==============  =====  ===========================================================

tone_valid is 0 during training and during the initialization sweep, so
those symbols send nothing to the FEC decoder.

3.5 Loading engine and tone processor
-------------------------------------

The loading engine reads the SNR table and writes the shadow loading table
through the tone processor, which owns both. The signals are listed below.

====================  ======  ====  ==================================================
Signal                Bits    Dir   Meaning
====================  ======  ====  ==================================================
snr_read              1       in    read request, SNR table entry snr_read_tone
snr_read_tone         8       in    tone
snr_read_data         16      out   data, 2 cycles after snr_read
shadow_access         1       in    shadow table access
shadow_write          1       in    1 write, 0 read
shadow_tone           8       in    tone
shadow_wdata          16      in    bit count and gain
shadow_rdata          16      out   data, 2 cycles after a read
engine_reading        1       in    engine's first pass is reading the SNR table
swap_arm              1       in    pulse: swap at frame swap_symbol
swap_symbol           16      in    S
swap_done             1       out   pulse: the tables swapped
snapshot_running      1       out   a snapshot pass is in progress
====================  ======  ====  ==================================================

Directions are as seen by the tone processor. The tone processor serves an
engine request in a free slot of the memory and never refuses one, so the
engine's cycle counts in section 8 are exact.

3.6 Register bank
-----------------

The register bank drives every configuration field of the interface
specification to the units, and takes their status and event pulses. Memory
windows are served by the unit that owns the memory over the access bus
below, one bus for the tone processor and one for the loading engine.

==============  =====  ====  ====================================================
Signal          Bits   Dir   Meaning
==============  =====  ====  ====================================================
mem_req         1      in    one-cycle request
mem_write       1      in    1 write, 0 read
mem_window      4      in    window: address bits 13:10 (4 LOAD_ACTIVE ... 11 DECISION_POWER)
mem_tone        8      in    tone, address bits 9:2
mem_wdata       64     in    write data
mem_ack         1      out   one-cycle completion, with mem_rdata
mem_rdata       64     out   read data
==============  =====  ====  ====================================================

Directions are as seen by the memory owner.

4 Memories
==========

The fourteen macros, their owners and their access patterns are listed in
the following table. Each sits behind a wrapper (``mem_rf2p`` or
``mem_sp256x32``) that ties the write mask to ones.

==============  ==================  ===============  ===============================================
Instance        Macro               Owner            Contents
==============  ==================  ===============  ===============================================
u_fft_dl256     fakeregfile_128x64  u_fft            stage-1 delay line, 256 samples
u_fft_dl128     fakeregfile_64x64   u_fft            stage-2 delay line, 128 samples
u_fft_dl64      fakeregfile_32x46   u_fft            stage-3 delay line, 64 samples
u_tap_lo        fakeregfile_128x64  u_tone           taps of tones 0 to 127
u_tap_hi        fakeregfile_128x64  u_tone           taps of tones 128 to 255
u_perr_lo       fakeregfile_128x64  u_tone           error power sums, tones 0 to 127
u_perr_hi       fakeregfile_128x64  u_tone           error power sums, tones 128 to 255
u_pdec_lo       fakeregfile_128x64  u_tone           decision power sums, tones 0 to 127
u_pdec_hi       fakeregfile_128x64  u_tone           decision power sums, tones 128 to 255
u_load_a        fakeram7_256x32     u_tone           loading table A
u_load_b        fakeram7_256x32     u_tone           loading table B
u_limits        fakeram7_256x32     u_tone           LMS update limit and tap bound
u_snr           fakeram7_256x32     u_tone           SNR snapshot
u_incr          fakeram7_256x32     u_loader         incremental energy
==============  ==================  ===============  ===============================================

Tones alternate between the lower and upper halves in tone order, so each
two-port memory of the tone processor sees one read and one write every 4
cycles. A tone is read and written again only one symbol later, so the
read-modify-write pipelines need no forwarding. Both clock pins of a
two-port macro are on clk_dsp but wired apart, so that the read clock can
be scheduled early where a path needs it.

.. include:: spec/front_end.rst

.. include:: spec/fft.rst

.. include:: spec/tone.rst

.. include:: spec/control.rst

.. include:: spec/implementation.rst

.. include:: spec/budgets.rst

.. include:: spec/clocking.rst
