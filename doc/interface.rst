=====================================
Morwong-DMTRX Interface Specification
=====================================

Morwong-DMTRX (top level ``dmtrx``) is the receive DSP of one lane of a
self-coherent DMT receiver. This document gives everything that is seen at
its ports and registers. The arithmetic of each unit is given in the
functional specification.

1 Ports
=======

1.1 Port list
-------------

All ports are listed in the following table. Every data input is sampled on
the rising edge of the clock named in its row, and every output changes only
after the rising edge of that clock.

===================  =====  ======  ==========  =========================================
Port                 Dir    Width   Clock       Function
===================  =====  ======  ==========  =========================================
clk_dsp              in     1       --          DSP clock, 1.125 GHz
clk_afe              in     1       --          AFE word clock, clk_dsp divided by 8
clk_oam              in     1       --          OAM link clock, 156.25 MHz
clk_reg              in     1       --          register port clock, 100 MHz
scan_clk             in     1       --          scan shift clock, 100 MHz
rst_dsp_n            in     1       async       clk_dsp domain reset, active low
rst_afe_n            in     1       async       clk_afe domain reset, active low
rst_oam_n            in     1       async       clk_oam domain reset, active low
rst_reg_n            in     1       async       clk_reg domain reset, active low
adc_data             in     64      clk_afe     eight 8-bit intensity samples
adc_valid            in     1       clk_afe     adc_data holds a word
fec_data             out    32      clk_dsp     packed bits to the FEC decoder
fec_valid            out    1       clk_dsp     fec_data holds a word
fec_last             out    1       clk_dsp     last word of a symbol
oam_data             out    16      clk_oam     table message word
oam_valid            out    1       clk_oam     oam_data holds a word
oam_last             out    1       clk_oam     last word of a message
oam_ready            in     1       clk_oam     framer accepts the word
reg_req              in     1       clk_reg     access request
reg_write            in     1       clk_reg     1 for a write, 0 for a read
reg_addr             in     16      clk_reg     byte address
reg_wdata            in     32      clk_reg     write data
reg_ack              out    1       clk_reg     access done
reg_rdata            out    32      clk_reg     read data, valid with reg_ack
reg_irq              out    1       clk_reg     interrupt, active high level
scan_mode            in     1       static      1 selects scan_clk in every domain
scan_en              in     1       scan_clk    1 shifts the scan chains
scan_in              in     16      scan_clk    scan chain inputs
scan_out             out    16      scan_clk    scan chain outputs
===================  =====  ======  ==========  =========================================

In functional mode scan_mode and scan_en are 0. In shift mode both are 1 and
scan_clk clocks every register of every domain. In shift mode every data
port, scan_in and scan_out included, has 2 ns of input and output delay
against scan_clk. In functional mode each scan port has a fifth of its
chain's clock period (chains 0 to 12 clk_dsp, 13 clk_afe, 14 clk_oam, 15
clk_reg).

1.2 ADC input
-------------

A word is taken on each rising edge of clk_afe at which adc_valid is 1. Sample
0 of a word is in bits 7:0 and is the earliest in time; sample 7 is in bits
63:56. A sample is an unsigned intensity from 0 to 255. One word every
clk_afe cycle delivers exactly one sample per clk_dsp cycle, which is the
rate the block is built for. A word with adc_valid at 0 is a gap, and the
sample stream simply pauses. Words are dropped while either rst_afe_n or
rst_dsp_n is asserted, and until the clk_afe side of the gearbox crossing
has left its reset, which is at the second clk_afe edge after the later
reset input rises (functional specification, section 5.10).

1.3 FEC output
--------------

fec_valid is 1 for exactly one clk_dsp cycle per word, and fec_data is
undefined while fec_valid is 0. The FEC decoder can
not stall, so there is no ready signal. The bits of each tone are appended to
the word starting at bit 0, in the order the tones are processed (section
1.3 of the functional specification). A symbol's last word carries fec_last
at 1. When a symbol's bits do not fill its last word, the unused high bits
are 0. A symbol with no loaded bits sends no word. With every tone at 7 bits
a symbol gives 56 words every 544 clk_dsp cycles, 3,705.9 Mb/s delivered.
That rate counts every decision, right or wrong, and is not a rate of
error-free bits (functional specification, section 10.2).

fec_valid and fec_last are 0 while rst_dsp_n is asserted, during the
initialization sweep, during training, and after a restart until the first
word of the first whole frame. A symbol cut short by a restart ends without
fec_last.

1.4 OAM output
--------------

oam_data, oam_valid and oam_last follow the usual valid and ready rules: a
word is transferred on a rising clk_oam edge at which oam_valid and oam_ready
are both 1. Once oam_valid is 1, the word and oam_last stay unchanged until it
is transferred. The framer must accept each offered word within 16 clk_oam
cycles (102.4 ns). The loading engine's deadline test (section 2.4) relies on
that bound.

A table message has 259 words, in this order:

=======  ==========================================================
Word     Contents
=======  ==========================================================
0        header, 0x4C54
1..256   loading entry of tone 0 to tone 255, bits 3:0 bit count and
         bits 15:4 gain (the low 16 bits of the shadow table word)
257      swap symbol number S
258      check word, with oam_last at 1
=======  ==========================================================

The check word is the 16-bit sum, modulo 2^16, of words 0 to 257 when the
message is committed, and the bitwise inverse of that sum when the message
is late (section 2.4). The far transmitter takes the 259 words that end
with oam_last as a message, and applies it at the first symbol numbered S
only when its first word is the header and its check word matches. A table
entry can equal the header value, so messages are delimited by oam_last
and their length alone.

oam_valid falls as soon as rst_dsp_n asserts, without waiting for a clk_oam
edge, so no word passes the port once that reset has asserted. It falls at
the first clk_oam edge after rst_oam_n asserts, and a word transferred at
that edge counts as transferred. oam_valid stays 0 during either reset. A
message cut by a reset ends without oam_last, so the framer discards it. A
committed check word that the framer takes up to that first clk_oam edge of
an rst_oam_n reset is accepted, and the block swaps at S as the far end
does (section 2.4). Words already accepted are not sent again.

1.5 Register port
-----------------

The register port is a four-phase handshake in clk_reg. The control hub
raises reg_req with reg_write, reg_addr and, for a write, reg_wdata, and
holds all of them until reg_ack rises. The block raises reg_ack when the
access is done, with reg_rdata valid for a read. The hub then drops reg_req,
and the block drops reg_ack one cycle later or more. A new request may start
in the cycle after reg_ack is seen low. reg_rdata holds the last read data
until the next read completes. A reset of rst_reg_n or rst_dsp_n may clear
it, and from the end of that reset it again holds its value until the next
read completes. reg_ack falls at the first clk_reg edge after a reset
asserts. A write whose reg_ack the hub saw at that edge is done, and the
reset then undoes its effect as for any other register.

An access starts whenever reg_req is 1 and reg_ack is 0 and the port is
idle, so a request raised in the first cycle after a reset ends is served
once both domains behind the port are out of reset and the initialization
sweep is done. reg_ack stays 0 while rst_reg_n or rst_dsp_n is asserted.

When rst_dsp_n asserts during an access, the access is aborted and is
performed again after the reset. Its earlier effect, if any, is removed by
the reset and the initialization sweep, so exactly one copy of the access
takes effect. When rst_reg_n asserts during an access, the hub, which shares
that reset, drops reg_req; a write or a read already passed to clk_dsp is
performed exactly once, a 64-bit window read then loading DATA_HIGH, and
nothing else of the access remains.

Addresses are byte addresses of 32-bit registers. reg_addr[1:0] is ignored.
A read of an address that is not listed returns 0, and a write to it has no
effect.

reg_irq is 1 while any bit of IRQ_STATUS is 1 with its bit in IRQ_ENABLE at
1. It follows IRQ_STATUS within 4 clk_reg cycles.

2 Registers
===========

2.1 Register map
----------------

The registers are listed in the following table. Each is reset by rst_dsp_n
to the value shown. RW registers read back as written, with unused bits at
0. SYMBOL_COUNT is the exception, and reads as section 2.7 gives.

========  ====================  ====  ===========  =============================================================
Address   Name                  Type  Reset        Fields
========  ====================  ====  ===========  =============================================================
0x0000    ID                    RO    0x444D5452   block identifier
0x0004    STATUS                RO    --           see 2.2
0x0008    IRQ_STATUS            W1C   0            see 2.3
0x000C    IRQ_ENABLE            RW    0            bits 5:0 enable the IRQ_STATUS bits
0x0010    SAMPLE_OFFSET         RW    0            bits 9:0 sample offset, 0 to 543
0x0014    SYMBOL_COUNT          RW    0            bits 15:0 gearbox symbol number (see 2.7)
0x0018    SWAP_LEAD             RW    64           bits 15:0 lead L in symbols
0x001C    SWAP_MARGIN           RW    64           bits 15:0 margin M in symbols
0x0020    LMS_CONTROL           RW    0x0000010C   bits 4:0 MU_SHIFT, bit 8 LMS_ENABLE
0x0024    SNR_CONTROL           RW    0x00000104   bits 3:0 WINDOW_LOG2, bit 8 SNR_ENABLE
0x0028    BIT_TARGET            RW    1792         bits 10:0 bit target, at most 1792
0x002C    ENERGY_BUDGET         RW    0x1AE89F99   bits 31:0 energy budget
0x0030    GAP_LOG2              RW    0x0000_0300  bits 15:0 log2 of the SNR gap, signed Q8.8
0x0034    CARRIER_PHASE         RW    0            bits 15:0 carrier phase, 2^-16 turn
0x0038    CARRIER_LEVEL         RW    0            bits 13:0 carrier level, unsigned
0x003C    TRAINING_SYMBOLS      RW    0            bits 15:0 training symbols after restart
0x0040    ENGINE_CONTROL        WO    --           bit 0 START, reads 0
0x0044    EVENT_COUNTS          RO    0            see 2.5
0x0048    SWAP_SYMBOL           RO    0            bits 15:0 S of the last message
0x004C    RETRY_LIMIT           RW    3            bits 3:0 resends before a message is abandoned
0x0050    DATA_HIGH             RW    0            upper half of a 64-bit memory word
0x1000    LOAD_ACTIVE[256]      RW    bring-up     active loading table, see 2.6
0x1400    LOAD_SHADOW[256]      RW    bring-up     shadow loading table
0x1800    LIMITS[256]           RW    0x7FFF0400   bits 15:0 update limit, bits 31:16 tap bound
0x1C00    SNR[256]              RO    0            bits 15:0 snapshot, log2 ratio in Q8.8
0x2000    INCREMENT[256]        RO    --           bits 15:0 incremental energy, Q8.8 log2, bits 31:16 read 0
0x2400    TAP[256]              RW    see 2.6      64-bit: I in 31:0, Q in 63:32
0x2800    ERROR_POWER[256]      RO    0            64-bit error power sum
0x2C00    DECISION_POWER[256]   RO    0            64-bit decision power sum
========  ====================  ====  ===========  =============================================================

A memory window holds one word per tone, tone k at base + 4k. A read of a
64-bit word returns bits 31:0 and loads bits 63:32 into DATA_HIGH. A write of
a 64-bit word writes {DATA_HIGH, reg_wdata}. SAMPLE_OFFSET values above 543
are stored as 543. BIT_TARGET values above 1792 are stored as 1792.

ENERGY_BUDGET resets to 0x1AE89F99 from release 1.1, a value chosen so that
the engine's first loading at the default carrier counts no bit error in
the model (functional specification, section 10.2).

.. note::

   Releases 1.0 and 1.0.1 reset ENERGY_BUDGET to 0xFFFFFFFF, and firmware
   had to program the register before the first loading run.

2.2 STATUS
----------

The STATUS fields are listed below.

===  ================  =================================================================================
Bit  Name              Meaning
===  ================  =================================================================================
0    INIT_DONE         the initialization sweep has finished
1    ALIGNED           the gearbox has passed count 0 since the last restart
2    ENGINE_BUSY       the loading engine is between a start and its end
3    SWAP_PENDING      a committed message waits for its swap symbol
4    ACTIVE_TABLE      0: u_load_a is active, 1: u_load_b is active
5    TRAINING          1 from the start of a training frame until the next frame starts or a restart
6    SNAPSHOT_RUNNING  a snapshot pass is in progress
===  ================  =================================================================================

2.3 IRQ_STATUS
--------------

Each bit is set by its event and cleared by writing 1 to it. An event in the
same cycle as the clearing write leaves the bit set.

===  ==================  ================================================
Bit  Name                Event
===  ==================  ================================================
0    SWAP_DONE           the tables swapped at the first tone of frame S
1    MESSAGE_LATE        a message missed its deadline and is resent
2    START_REFUSED       a START arrived while the engine was busy
3    MESSAGE_ABANDONED   a message was late RETRY_LIMIT + 1 times
4    SNAPSHOT_DONE       a snapshot pass wrote the SNR table
5    LINK_ABORTED        a reset of the OAM crossing cut a message
===  ==================  ================================================

2.4 Loading engine and swap
---------------------------

A write of 1 to ENGINE_CONTROL bit 0 starts the loading engine. A start while
the engine is busy is refused: it sets START_REFUSED and increments
REFUSED_COUNT, and has no other effect. No message is sent and the run in
progress is unchanged. A start during a snapshot pass waits until the pass ends.

The engine computes the new table into the shadow table, then sends the
message. When it writes the header it chooses the swap symbol as
S = C + L + M (modulo 2^16), where C is the gearbox symbol number at that
time, L is SWAP_LEAD and M is SWAP_MARGIN. It offers the check word only
when the link FIFO is empty, so that the check word waits behind no other
word, and tests the deadline two cycles before the offer: the message is
committed when (S - L - C) modulo 2^16, taken as a signed number, is at
least 2, and (S - C) modulo 2^16 is at most 32,759, so that S lies less than
2^15 ahead of every frame before it. The framer's stall bound and the
synchronizer delay bring the check word to the far transmitter within about
130 clk_dsp cycles, well inside the symbol that the test leaves before its
count reaches S - L. A committed message carries the correct check word.
Once that word has been accepted at the OAM port, SWAP_PENDING rises and the
tables swap at the first tone of frame S. A message that fails the test
carries an inverted check word, sets MESSAGE_LATE, increments LATE_COUNT,
and is sent again with a new S. The resend's header, and with it S, is
written as soon as the late check word has entered the link. After
RETRY_LIMIT resends the message is abandoned: the engine ends,
MESSAGE_ABANDONED is set, and the tables do not swap. An abandoned run ends
when its last check word enters the link. Every late message counts, so an
abandoned run counts RETRY_LIMIT + 1. GAP_LOG2, BIT_TARGET and ENERGY_BUDGET
are taken at the start, SWAP_LEAD and SWAP_MARGIN at each header.

M must cover the time that the message takes. At the framer's bound of 16
clk_oam cycles a word, the 259 words take 26.5 us, 55 symbols, and the test
needs 2 symbols more and one for the step of the count, so the reset value
of 64 leaves 6 symbols to spare. At one word per clk_oam cycle the message
takes 1.66 us, 4 symbols.

The swap happens at the first tone of the first frame whose number F has
(F - S) modulo 2^16 below 2^15. It makes the shadow table active, sets
SWAP_DONE, clears SWAP_PENDING and ends the engine. The new shadow table
(the old active one) keeps its contents.

2.5 EVENT_COUNTS
----------------

Each count saturates at 255 and is cleared by rst_dsp_n.

=======  ==================  =====================================
Bits     Name                Counts
=======  ==================  =====================================
7:0      LATE_COUNT          late messages
15:8     REFUSED_COUNT       refused starts
23:16    SKIPPED_SNAPSHOTS   windows whose snapshot pass was skipped
31:24    ABORT_COUNT         messages cut by an OAM crossing reset
=======  ==================  =====================================

2.6 Memory access
-----------------

Register-port accesses to a memory use the free slots of its access pattern,
so they take a few clk_dsp cycles longer than register accesses and never
disturb the data path. An INCREMENT read while the engine runs its passes
waits for a free slot, up to 270 clk_dsp cycles. An SNR read during the
engine's first pass and a LOAD_SHADOW read during its final pass wait for
the pass to end, also up to 270 clk_dsp cycles. Writes to read-only
windows complete without effect.

A tap write takes effect from the next read of that tone's tap by the
equalizer. When the write lands between the LMS update's read and write of
the same tone, the port write wins and that tone's update is dropped for
this symbol. A write to LOAD_ACTIVE or LIMITS takes effect at the next
read of that entry by the data path, which can fall in the current symbol.
A write to LOAD_SHADOW is ignored when ENGINE_BUSY is 1 in the clk_dsp
cycle in which the register bank takes it.

Loading entries hold the bit count in bits 3:0 (0 to 8, values above 8 are
taken as 8) and the gain in bits 15:4 (unsigned Q4.8, 256 is 1.0). The
bring-up loading that the initialization sweep writes to both tables is 7
bits at gain 256 on every tone, so a symbol carries 1,792 bits.

The initialization sweep sets tap k to exp(+j pi k/16), that is
I = round(2^30 cos(pi k/16)) and Q = round(2^30 sin(pi k/16)) in Q2.30. The
FFT window is centred in the symbol (counts 16 to 527), a cyclic shift of 16
samples that turns tone k by exp(-j pi k/16), and these taps cancel it.

2.7 SYMBOL_COUNT
----------------

A read returns the gearbox's current symbol number. A write sets the number
of the next symbol to start at the gearbox, so that the count can be aligned
with the far transmitter's numbering. The first symbol after a clk_dsp reset
is numbered 0.

3 Resets
========

Each domain has its own reset input, asserted asynchronously and released
through a two-flop synchronizer in its domain. The minimum reset pulse is
30 ns for every reset input. What a reset of one domain alone does is listed
below.

==========  ===================================================================
Reset       Effect
==========  ===================================================================
rst_dsp_n   resets every clk_dsp register and the clk_dsp side of all three
            crossings, which reset the other side of each crossing as well.
            The register bank returns to its reset values, the gearbox
            symbol number to 0, the role bit to u_load_a. On release the
            initialization sweep writes the bring-up loading into both
            tables, sets the taps (section 2.6), clears the power sums and the SNR
            table and writes the default limits, in 256 cycles, before
            fec_valid can rise or a register access is served.
rst_afe_n   resets the AFE capture and the gearbox crossing. The data path
            restarts (section 4) when samples resume.
rst_oam_n   resets the OAM link's clock domain and its FIFO. A message in
            flight is cut: LINK_ABORTED is set, ABORT_COUNT increments and
            the engine ends without a swap.
            A message is in flight from its header until SWAP_PENDING or
            MESSAGE_ABANDONED. A committed check word that the framer takes
            up to the first clk_oam edge of the reset is accepted, and the
            swap follows at S (section 1.4). A late message has been resent
            or abandoned when its inverted check word enters the link, so a
            reset while that word is at the port cuts the resend, and after
            an abandonment it counts nothing.
rst_reg_n   resets the register port and its handshake. A pending read is
            dropped. Register contents are kept, except DATA_HIGH, which a
            64-bit window read already passed to clk_dsp still loads
            (section 1.5).
==========  ===================================================================

4 Restart
=========

A write to SAMPLE_OFFSET and the end of a reset of the gearbox crossing
restart the data path. Samples stop at once. The gearbox counts the first
sample after the restart as (544 - SAMPLE_OFFSET) modulo 544 and passes
samples again from the next count 0. The FFT, the tone index, the packer and
the training counter are cleared. Taps, power sums and tables are kept. An
SNR window in progress is discarded and a new one starts with the first
frame after the restart. A write to SAMPLE_OFFSET while the gearbox
crossing is in reset only sets the offset for the restart at the reset's
end.
