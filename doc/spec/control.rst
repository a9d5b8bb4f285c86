8 Loading engine, OAM link and register port
=============================================

The control units sit in the north third of the block. The register port
(``reg_port``) runs the four-phase handshake in clk_reg and passes each
access to clk_dsp through a toggle pair with held data. The register bank
(``reg_bank``) holds the registers of the interface specification, drives
the configuration of the other units, collects their status and events, and
passes memory-window accesses to the unit that owns each memory. The
loading engine (``loading_engine``) turns the SNR snapshot into a new bit
and gain table, writes it into the shadow table, sends it to the far
transmitter and arms the swap. The OAM link (``oam_link``) carries the
message words from clk_dsp to clk_oam through an 8-entry asynchronous FIFO.

8.1 Ports
---------

The register port has the ports below. The first group is in clk_reg, the
second in clk_dsp.

============  ====  ===  =======================================================
Port          Bits  Dir  Function
============  ====  ===  =======================================================
clk_reg       1     in   register port clock
rst_reg_far   1     in   crossing reset in clk_reg (rst_dsp_n or rst_reg_n)
reg_req       1     in   see the interface specification, section 1.5
reg_write     1     in   1 for a write
reg_addr      16    in   byte address
reg_wdata     32    in   write data
reg_ack       1     out  access done
reg_rdata     32    out  read data
reg_irq       1     out  interrupt, irq_level synchronized into clk_reg
clk_dsp       1     in   DSP clock
rst_reg_link  1     in   crossing reset in clk_dsp (rst_dsp_n or rst_reg_n)
access_req    1     out  one-cycle access request to the register bank
access_write  1     out  1 for a write, held until the next access
access_addr   16    out  address, held until the next access
access_wdata  32    out  write data, held until the next access
access_ack    1     in   one-cycle completion, with access_rdata
access_rdata  32    in   read data
access_idle   1     in   the bank takes a request in this cycle
irq_level     1     in   OR of the enabled IRQ_STATUS bits
============  ====  ===  =======================================================

The register bank has the ports below. All are in clk_dsp. The access
group connects to the register port, the configuration and status groups to
the gearbox, the tone processor and the loading engine, and the two memory
buses are those of section 3.6 (the increment bus carries reads only).

==================  ====  ===  =================================================
Port                Bits  Dir  Function
==================  ====  ===  =================================================
clk                 1     in   clk_dsp
rst                 1     in   rst_dsp
scan_en             1     in   test enable of the clock gate
access_*            --    --   as at the register port
irq_level           1     out  OR of the enabled IRQ_STATUS bits
sample_offset       10    out  SAMPLE_OFFSET
offset_write        1     out  pulse: SAMPLE_OFFSET written
symbol_count_value  16    out  SYMBOL_COUNT write data
symbol_count_write  1     out  pulse: SYMBOL_COUNT written
mu_shift            5     out  LMS_CONTROL bits 4:0
lms_enable          1     out  LMS_CONTROL bit 8
window_log2         4     out  SNR_CONTROL bits 3:0
snr_enable          1     out  SNR_CONTROL bit 8
training_symbols    16    out  TRAINING_SYMBOLS
carrier_phase       16    out  CARRIER_PHASE
carrier_level       14    out  CARRIER_LEVEL
swap_lead           16    out  SWAP_LEAD
swap_margin         16    out  SWAP_MARGIN
bit_target          11    out  BIT_TARGET
energy_budget       32    out  ENERGY_BUDGET
gap_log2            16    out  GAP_LOG2
retry_limit         4     out  RETRY_LIMIT
engine_start        1     out  pulse: 1 written to ENGINE_CONTROL bit 0
symbol_count        16    in   gearbox symbol number
aligned             1     in   STATUS.ALIGNED
init_done           1     in   STATUS.INIT_DONE
active_table        1     in   STATUS.ACTIVE_TABLE
training            1     in   STATUS.TRAINING
snapshot_running    1     in   STATUS.SNAPSHOT_RUNNING
swap_done           1     in   event SWAP_DONE
snapshot_done       1     in   event SNAPSHOT_DONE
snapshot_skipped    1     in   counts SKIPPED_SNAPSHOTS
engine_busy         1     in   STATUS.ENGINE_BUSY
swap_pending        1     in   STATUS.SWAP_PENDING
swap_symbol         16    in   SWAP_SYMBOL
start_refused       1     in   event START_REFUSED, counts REFUSED_COUNT
message_late        1     in   event MESSAGE_LATE, counts LATE_COUNT
message_abandoned   1     in   event MESSAGE_ABANDONED
link_aborted        1     in   event LINK_ABORTED, counts ABORT_COUNT
mem_*               --    --   tone processor bus, section 3.6
incr_req            1     out  INCREMENT read request
incr_tone           8     out  tone
incr_ack            1     in   completion, with incr_rdata
incr_rdata          16    in   c of the tone
==================  ====  ===  =================================================

The loading engine has the ports below. All are in clk_dsp. The
configuration inputs and the event outputs connect to the register bank of
the same names, the tone-processor group is that of section 3.6, and the
link group connects to the OAM link.

=================  ====  ===  ==================================================
Port               Bits  Dir  Function
=================  ====  ===  ==================================================
clk                1     in   clk_dsp
rst                1     in   rst_dsp
scan_en            1     in   test enable of the clock gate
start              1     in   engine_start
gap_log2           16    in   GAP_LOG2, taken at the start
bit_target         11    in   BIT_TARGET, taken at the start
energy_budget      32    in   ENERGY_BUDGET, taken at the start
swap_lead          16    in   SWAP_LEAD
swap_margin        16    in   SWAP_MARGIN
retry_limit        4     in   RETRY_LIMIT
symbol_count       16    in   gearbox symbol number C
busy               1     out  STATUS.ENGINE_BUSY
swap_pending       1     out  STATUS.SWAP_PENDING
swap_symbol        16    out  S of the last header, SWAP_SYMBOL
start_refused      1     out  pulse
message_late       1     out  pulse
message_abandoned  1     out  pulse
link_aborted       1     out  pulse
mem_req            1     in   INCREMENT read request (incr_req)
mem_tone           8     in   tone
mem_ack            1     out  completion
mem_rdata          16    out  c of the tone
snr_read ...       --    --   tone processor signals of section 3.5
link_valid         1     out  message word offered to the link
link_data          16    out  message word
link_last          1     out  the word is a check word
link_ready         1     in   the link takes a word in this cycle
link_empty         1     in   every word written has been accepted at the port
link_up            1     in   both sides of the link are out of reset
link_last_taken    1     in   pulse, a last word was accepted at the port
=================  ====  ===  ==================================================

The OAM link has the ports below. The first group is in clk_dsp, the
second in clk_oam.

============  ====  ===  =======================================================
Port          Bits  Dir  Function
============  ====  ===  =======================================================
clk_dsp       1     in   DSP clock
rst_dsp       1     in   domain reset in clk_dsp (rst_dsp_n)
rst_oam_link  1     in   crossing reset in clk_dsp (rst_dsp_n or rst_oam_n)
link_valid    1     in   word offered
link_data     16    in   word
link_last     1     in   last word of a message
link_ready    1     out  a word offered in this cycle is taken
link_empty    1     out  every word taken has been accepted at the OAM port
link_up       1     out  both sides are out of reset
last_taken    1     out  pulse, a last word was accepted at the OAM port
clk_oam       1     in   OAM clock
rst_oam_far   1     in   crossing reset in clk_oam (rst_dsp_n or rst_oam_n)
rst_oam_dsp   1     in   domain reset in clk_oam (rst_dsp_n)
oam_data      16    out  see the interface specification, section 1.4
oam_valid     1     out
oam_last      1     out
oam_ready     1     in
============  ====  ===  =======================================================

Every output of the four units comes straight from a register, except
oam_valid, which rst_oam_dsp holds at 0 (section 8.11), and last_taken,
the XOR of two registers.

8.2 Register port
-----------------

An access starts in clk_reg when reg_req is 1 in the idle state and the
clk_dsp side is known to be out of reset. The port copies reg_write,
reg_addr and reg_wdata into held registers and flips its request toggle.
In clk_dsp the toggle passes a two-flop synchronizer. When the synchronized
toggle differs from the acknowledge toggle, the bank reports access_idle
and the clk_reg side is known to be out of reset, the held fields are
loaded into the access registers and access_req pulses for one cycle. The
held fields have been stable for at least two clk_dsp edges by then, so
they are qualified by the synchronized toggle.

When access_ack arrives, the read data is held and the acknowledge toggle
flips. In clk_reg the synchronized acknowledge toggle then equals the
request toggle, the held read data is copied into reg_rdata (reads only),
and reg_ack rises. reg_ack falls at the first clk_reg edge at which reg_req
is 0, and the port is idle again.

A register access is acknowledged four clk_reg cycles after reg_req rises:
the toggle is raised at the first edge, reaches clk_dsp within a clk_reg
cycle, the bank answers in one clk_dsp cycle, and the acknowledge needs two
clk_reg edges of synchronizer and one for reg_ack. A memory window adds the
time that its owner takes.

Each side has an up flag that is set one cycle after its crossing reset
ends and passes to the other side through a synchronizer. A side neither
starts nor serves an access until it sees the other side's flag, so a
request raised in the first cycle after a reset waits until both sides are
out of reset. access_idle is 0 until the tone processor's init_done, so no
access is served before the initialization sweep ends.

reg_irq is irq_level, a register in the bank, passed through a two-flop
synchronizer in clk_reg. It follows IRQ_STATUS and IRQ_ENABLE within one
clk_dsp cycle and three clk_reg cycles.

8.3 Register bank
-----------------

The bank decodes reg_addr[15:2]. An address with bits 15:14 at 0 and bits
13:10 from 4 to 11 is a memory window. Every other address is a register,
and an unlisted one reads 0 and ignores writes. A register access is
acknowledged in the cycle after access_req.

Read-write registers keep only their listed bits. SAMPLE_OFFSET stores
bits 9:0 clamped to 543, and BIT_TARGET stores bits 10:0 clamped to 1792.
These registers sit behind a clock gate that is enabled by a register
write, so they are clocked only when written and during reset. The pulses
offset_write, symbol_count_write and engine_start rise in the first cycle
in which the written value is on the outputs. SYMBOL_COUNT reads the
gearbox's current symbol number, which counts on from the written value.

IRQ_STATUS takes the six events as one-cycle pulses. A write of 1 clears a
bit, and an event in the cycle of the clearing write leaves it set.
The four counts of EVENT_COUNTS stop at 255. irq_level is registered from
IRQ_STATUS and IRQ_ENABLE.

A window access is sent as one mem_req pulse with the window, tone, write
flag and data held until mem_ack. Window 8 (INCREMENT) goes to the loading
engine, the others to the tone processor. Write data is {DATA_HIGH,
reg_wdata}. A read of window 9, 10 or 11 loads DATA_HIGH with bits 63:32 of
the word. The bank completes two kinds of write itself, without a memory
request: a write to a read-only window (7, 8, 10, 11), and a write to
LOAD_SHADOW while ENGINE_BUSY is 1.

8.4 Loading engine operation
----------------------------

The engine is idle until engine_start. A start while busy is refused with
a start_refused pulse. Otherwise the engine takes GAP_LOG2, BIT_TARGET and
ENERGY_BUDGET for the whole run, raises engine_reading and passes through
the following steps.

=============  ======================================================================
Step           Action
=============  ======================================================================
Guard          waits 4 cycles, so that a snapshot pass decided before engine_reading
               rose shows on snapshot_running
Snapshot       waits while snapshot_running is 1
First pass     reads the 256 SNR entries, writes c and its exp2 mantissa to u_incr,
               drops engine_reading at its end
Search         16 or 17 bisection passes, each reading u_incr once
Ties           computes how many increments at the threshold the budget pays for
Final pass     reads u_incr once more and writes 256 shadow entries
Message        sends the 259 words, tests the deadline, resends or abandons
Arm            waits until the check word has been accepted at the OAM port, then
               pulses swap_arm with swap_symbol = S
Pending        waits for swap_done
=============  ======================================================================

busy is 1 from the cycle after the start until the swap, the abandonment
or a cut of the link. The engine's registers sit behind a clock gate that
is enabled by start, by an INCREMENT request, while busy and while an
event pulse or an INCREMENT read is in flight.

snr_read_data and shadow_rdata are taken in the second cycle after the
cycle in which snr_read or shadow_access is 1. The tone processor must
raise snapshot_running no later than the third cycle after a window end at
which engine_reading was 0.

An INCREMENT read uses u_incr in a cycle that no pass uses. A read during
the search or final pass therefore waits for the gap between passes, at
most 270 cycles. A read during the first pass returns the old or the new
value of the tone.

8.5 Increments and energy
-------------------------

Let snr_k be the tone's snapshot and GAP the value of GAP_LOG2, both Q8.8.
The first pass stores the first increment of each tone, saturated to 16
bits (Q8.8 log2)::

  c_k = GAP - snr_k

Bit j + 1 of tone k (j = 0 to 7) costs x = c_k + 256 j, the log2 of the
power that the bit adds, Gamma 2^j / SNR_k.

The exp2 mantissa of a Q8.8 fraction f (8 bits), with h = f >> 4 and
l = f & 15, is::

  M(f) = T[h] + (((T[h + 1] - T[h]) × l) >> 4)

with T[h] = round(4096 · 2^(h/16)) for h = 0 to 16 (4096, 4277, 4467,
4664, 4871, 5087, 5312, 5547, 5793, 6049, 6317, 6597, 6889, 7194, 7512,
7845, 8192). M lies from 4096 to 8191, where 4096 is 1.0.

The energy of an increment of cost x, with e = x >> 8 (floor), is given
below in units of 2^-16 of the power unit of section 7.

==================  ==========================  ==============================
e                   E(x)                        Meaning
==================  ==========================  ==============================
below -4            0                           below 2^-4, free
-4 to 15            M(x & 255) · 2^(e + 4)      exact, below 2^32
above 15            over                        more than any budget
==================  ==========================  ==============================

The greedy allocation gives each bit to the tone whose next bit costs
least, ties to the lower tone, and stops when the bits reach BIT_TARGET or
when the next bit's energy would bring the sum above ENERGY_BUDGET. An
increment that is over always stops it.

8.6 Threshold search
--------------------

Because a tone's costs rise by 256 a bit, the greedy allocation is every
increment with x below a threshold t*, plus the increments at t* of the
lowest-numbered tones. For a threshold t, let N(t) be the number of
increments with x < t and S(t) the sum of their energies. t* is the largest
t from -32768 to 34560 with N(t) at most BIT_TARGET, no increment over, and
S(t) at most ENERGY_BUDGET. N(-32768) is 0, and N(34560) is 2,048, above
every target, so bisection from low = -32768 and high = 34560 with
t = (low + high) >> 1 finds t* in 16 or 17 passes.

A pass adds, for each tone, its increments below t. With d = t - c - 1,
the tone has b = 0 increments below t if d < 0, else min(8, (d >> 8) + 1).
Their energy is exact without a sum of b terms. With i = c >> 8, the terms
below 2^-4 are s = max(0, min(8, -4 - i)), the remaining n = max(0, b - s)
form a geometric series, and their energy is::

  energy = M(c & 255) × (2^n - 1) × 2^max(0, i + 4)

The sum is over when b > 0 and i + b > 16. The pass sums count in 12 bits
and energy in 32 bits with an over flag that also takes any carry out of
bit 31. The pipeline is read, stage 2 (d, b, s, i), stage 3 (M shifted by
n), stage 4 (subtract M, shift), and an accumulate whose upper half adds
one cycle after its lower half.

When a pass meets the limits, low becomes t and the engine keeps N(t) and
the headroom H = ENERGY_BUDGET - S(t). Otherwise high becomes t.

8.7 Ties and final pass
-----------------------

At t* every tone with t* - c_k a multiple of 256 from 0 to 1,792 has one
increment of energy E(t*). The engine takes them in tone order, at most::

  min(BIT_TARGET - N(t*), L),   L = min(256, floor(H / E(t*)))

where L is 256 when E(t*) is 0 and 0 when it is over. With e = t* >> 8, it
computes floor(H / E(t*)) as floor((H >> (e + 4)) / M(t* & 255)): a shift
of e + 4 cycles and nine restoring division steps of 21 bits, the first of
which only detects a quotient of 256 or more.

The final pass gives each tone its b increments below t*, plus one if it is
at t* and the limit is not used up, and writes the entry of bit count b
and gain G.

8.8 Gain
--------

The gain is G = 256 sqrt(Es(b) / P_k) for the power P_k = Gamma (2^b - 1) /
SNR_k that the tone needs. In the log domain, with K(b) = round(256 log2(
Es(b) / (2^b - 1))), the log2 of the gain in Q8.8 is::

  g = 2048 + ((K(b) - c_k) >> 1)

with an arithmetic shift, and the gain field G follows from e = g >> 8 as
given below.

=================  =========================================
e                  G
=================  =========================================
below 0            1
0 to 11            M(g & 255) >> (12 - e)
12 or more         4095
=================  =========================================

K(b) for b = 1 to 8 is 0, -150, -57, -150, -65, -150, -67, -150. A tone
given 0 bits gets G = 256, entry 0x1000. The entry is (G << 4) | b.

8.9 Table message and swap
--------------------------

The engine writes the header when the link is up and, in that cycle, sets
S = C + L + M with the present symbol_count, SWAP_LEAD and SWAP_MARGIN.
It then reads the 256 shadow entries back through shadow_access, one every
4 or more cycles, offers each to the link, and offers S. The check word
is the 16-bit sum of the 258 words.

The engine offers the check word only when the link is empty, that is when
every earlier word has been accepted at the OAM port. In the cycle before
the offer it tests (S - SWAP_LEAD - C) mod 2^16 at least 2, taken as
signed, and (S - C) mod 2^16 at most 32,759, with the C of the cycle
before that, so the count that decides is the one two cycles before
link_valid rises with link_last. The second bound keeps S less than 2^15
ahead of every frame that leaves the FFT before S, since those trail C by
fewer than 8 symbols, so the swap rule of section 7.9 cannot take S as
passed. Once offered,
the check word is accepted within the framer's 16 clk_oam cycles and the
synchronizer delay, about 130 clk_dsp cycles, which is well inside the one
whole symbol that the test leaves before the count reaches S - L. The test
at an empty link is needed because 8 words ahead of the check word could
take 922 clk_dsp cycles to drain, more than that one symbol.

A committed message carries the sum. When link_last_taken reports the
check word accepted at the port, so that the far end holds the whole
message, swap_arm pulses with S and SWAP_PENDING rises. swap_done ends the
run.

A late message carries the inverted sum and pulses message_late. The
engine then sends the message again with a new S while fewer than
RETRY_LIMIT resends have been made, else it pulses message_abandoned and
ends. Every late message counts in LATE_COUNT, so an abandoned run counts
RETRY_LIMIT + 1.

A framer finds a message as the 259 words that end with oam_last. An entry
can equal 0x4C54, so a header value inside a message does not mark a cut
one. The words before a header that follow the previous oam_last belong
to a cut message.

8.10 OAM link
-------------

The link has 8 entries of 17 bits (data and last) in clk_dsp flops and
4-bit pointers that cross in Gray code through two-flop synchronizers. The
write side takes a word when link_valid and link_ready are both 1.
link_ready and link_empty are registered from the pointers after the
present write, so the engine may offer a word in every cycle.

The read side counts a word as read when the framer accepts it, so the
write side's link_empty means accepted at the port. The output register
holds the entry at the read pointer and loads the next one in the cycle of
a transfer, so words can pass at one per clk_oam cycle. An entry is read in
clk_oam only when the synchronized write pointer shows it written, which
qualifies the entry flops. The up flags work as at the register port.

The read side also flips a toggle for every last word accepted at the
port. Only rst_dsp_n clears the toggle and its synchronizer into clk_dsp,
so a check word taken at the first clk_oam edge of a link reset, when the
rest of the link clears, is still reported as last_taken.

8.11 Resets
-----------

Each unit uses the crossing resets of section 2.3 for its own side of a
crossing and rst_dsp for everything else in clk_dsp. Registers are reset
synchronously, so a reset takes effect at the first clock edge after its
synchronizer output asserts, and outputs that must be 0 during a reset
(reg_ack, oam_valid) fall at that edge. oam_valid falls as soon as
rst_dsp_n asserts, since rst_oam_dsp gates it. Registers that only hold
data qualified by a valid, request or acknowledge have no reset. No reset
enters the load enable or data input of a register that it does not clear,
because a reset asserts asynchronously and such a register would load some
bits and not others. The outcomes of each reset during
traffic are listed below.

==========  ==================================================================
Reset       Outcome
==========  ==================================================================
rst_dsp_n   bank and engine return to reset values. An access whose reg_ack
            the hub has not yet sampled is performed once after the reset and
            the initialization sweep. One whose reg_ack the hub sampled, even
            at the first edge of the reset, is done, and the reset acts on its
            result. A message is cut, with no LINK_ABORTED, since the bank
            is reset too. No OAM word passes the port after the assertion.
rst_reg_n   the port returns to idle and reg_rdata to 0. An access that was
            issued to the bank (access_req) is performed once, a 64-bit
            window read then loading DATA_HIGH. One that was not is dropped.
            Registers are kept.
rst_oam_n   the link empties. A message between its header and the check
            word's acceptance at the port is cut: link_aborted pulses, the
            engine ends without a swap. A check word that the framer takes
            up to the first clk_oam edge that takes the reset is accepted,
            and the swap follows at S. After the link goes down with the
            committed check word in it, the engine waits 24 clk_dsp cycles
            for last_taken before it cuts the message. A resend whose late
            check word is still at the port is cut like any message. After
            SWAP_PENDING the reset has no effect on the swap.
==========  ==================================================================

The minimum reset of 30 ns covers every synchronizer and handshake here:
three clk_reg cycles, more than four clk_oam cycles and 33 clk_dsp
cycles.

8.12 Cycle counts
-----------------

The engine's computation, counted from the cycle in which engine_start is
1 to the cycle of its last shadow write, takes the following number of
cycles::

  540 + 269 P + D

where P is the number of search passes (16 or 17) and D is e + 13 for a
threshold exponent e from -4 to 15 and 0 otherwise. The count is 4,844 at
least and 5,141 at most, well within the 16,384 of the plan. A snapshot
pass that runs N cycles from the start adds max(0, N - 5). The message
then takes at least 259 clk_oam cycles (1.66 us).

8.13 Verification
-----------------

The model is ``model/loading.py`` (the engine's threshold form, the
one-bit-at-a-time greedy reference and the cycle count), ``model/oam.py``
(message, check word, deadline) and ``model/registers.py`` (map and write
rules). The tests in ``tests/test_control.py`` build the unit testbench
``tb/unit/ctrl_tb.sv`` with Verilator. The testbench runs the four units
at their real clock periods with stand-ins for the tone processor, the
gearbox and the framer. Its runs are listed below.

============  ===================================================================
Run           Checks
============  ===================================================================
engine        ten snapshots (ties, bit-target stop, energy-budget stop, equal
              tones, free increments, over increments, zero target): shadow table
              equal to the model and to the greedy reference, cycle count equal to
              the model and within 16,384, INCREMENT reads, message equal to the
              model's, swap and STATUS; one run with a snapshot pass at the start
oam           framer ready at 55% with stalls below 16 cycles, a rst_oam_n pulse
              of 30 ns in each of 16 clk_dsp cycles after a transfer, a rst_dsp_n
              pulse mid-message: prefix of each cut message correct, header
              first after a reset, LINK_ABORTED and ABORT_COUNT, no swap, word
              held while waiting, oam_valid 0 from rst_dsp_n's assertion on
check_offer   the committed check word held at the port, rst_oam_n falling 1.9 ns
              before the edge that takes it: swap at S, no LINK_ABORTED; the
              same with rst_dsp_n: no word passes; a reset with a late check
              word at the port: resend cut, nothing counted after abandonment
check_taken   rst_oam_n 0.1 to 3.1 ns after the edge that takes the check word,
              in steps of 0.2 ns: swap at S and no LINK_ABORTED each time
check_sweep   rst_oam_n every 0.4 ns from the offer of the check word until
              SWAP_PENDING: the block swaps exactly when the framer took the
              word, and decides within 25 cycles of link_up falling
far_swap      SWAP_LEAD 64 with SWAP_MARGIN 32,751, and 0x8000 with 9: four
              late messages, abandonment, no swap
margin        reset values, the framer taking each word in the 15th or 16th
              clk_oam cycle: committed, swap at S
deadline      S across the 16-bit wrap, the count moved from S - L - 2 to S - L - 1
              in each of 12 cycles around the test, committed with the change one
              cycle after the tested cycle and late with it in the tested cycle,
              resend, LATE_COUNT, starts refused while computing and while
              pending, abandonment after RETRY_LIMIT resends
deadline_far  SWAP_LEAD 10 with SWAP_MARGIN 32,751 from a count of 0xFFF8 (S
              0x7FF1), the count moved from 0xFFF9 to 0xFFFA in each of 12 cycles
              around the test: committed with S 32,759 ahead of the tested count
              and the swap at S, late with it 32,760 ahead, three late resends,
              abandonment and no swap, LATE_COUNT
regs          reset values, read-back and clamps, pulses, unlisted addresses, all
              windows with DATA_HIGH, read-only windows, LOAD_SHADOW while busy,
              W1C with an event in the clearing cycle, reg_irq timing, saturation
resets        each reset alone and together with an access in the first cycle
              after it, a 30 ns rst_dsp_n and rst_reg_n in each of 90 clk_dsp
              cycles of a write, checked for exactly one effect
============  ===================================================================

The resets, oam and regs runs are also made from random initial values of
every flop and memory bit, clock-gate latches included. The regs, resets
and check_offer runs are also made under Icarus, where every flop and
memory bit starts unknown, and an unknown control output of any of the four
units after its reset fails the run. The symbol count runs at one symbol
every 544 clk_dsp cycles in the check_offer, check_taken, check_sweep,
far_swap and margin runs.

``tests/test_reset_race.py`` runs the top level under Icarus
(``tb/unit/reset_race_tb.sv``) with the sampled value of rst_reg_link, then
of rst_gearbox, unknown at the edge where a read's access starts after a
write to SAMPLE_OFFSET, and where a new symbol starts. Every load enable of
a register that the reset does not clear must stay known, and SAMPLE_OFFSET
and SYMBOL_COUNT must read as before or as the next symbol.
``scripts/reset_paths.py`` (``make reset-paths``, run by
``tests/test_reset_paths.py``) reads the RTL with Yosys and follows every
crossing reset to the flops, clock gates and macros that it reaches, and
fails on any register reached that the reset does not clear. rst_dsp
reaches 73 registers that it does not clear, behind 11 clock gates (the FFT
stages, the engine and the snapshot path). They are listed and not failed,
because every clk_dsp register restarts on rst_dsp and the four-state reset
check shows that no output depends on their contents after it.

The checks were seen to fail on wrong inputs: the engine run against a
model with one exp2 table entry changed, the deadline run with the test
threshold changed from 2 to 3 in the RTL, the register run with the W1C
set-over-clear order reversed, and the Icarus runs with the reset of
irq_level removed. None of these changes is committed.

The testbench was run with Verilator 5.046 and Icarus 13. Gate-level runs
and the crossing check belong to the top level and were not run here.

8.14 Size and timing
--------------------

The quick synthesis of each unit to ASAP7 LVT cells, with the 256x32 macro
and the clock-gate cell as black boxes, gives the figures below. The
timing is the register-to-register setup slack at the SS corner with ideal
clocks at 888.889 ps and 27 ps of uncertainty, with the gated clocks
propagated through the clock-gate cell. The synthesis does not buffer high
fanout, so the figures are pessimistic for the final netlist.

==============  ======  =====  ===========  ========================================
Unit            Cells   Flops  Slack (ps)   Worst path
==============  ======  =====  ===========  ========================================
loading_engine  4,317   825    +142         state to the exp2 table register
reg_bank        1,361   343    +533         register read data
reg_port        549     182    +292         toggle compare to the access registers
oam_link        740     193    +394         FIFO entry to the clk_oam data register
==============  ======  =====  ===========  ========================================

The engine is above the plan's 3,000 cells. The difference is mainly in its
825 flops: the pass pipeline and its split sums (about 300), the division
and search bounds (about 190), the settings taken at the start (59) and the
message registers. The register port, link and bank come to 2,650 cells
against 3,100 planned for them together with the crossings and clocking.

8.15 Decisions on the interface
-------------------------------

The points below were not fixed by the interface specification or differ
from a reading of it, and are decided here.

* SYMBOL_COUNT reads the gearbox's current symbol number, not the value
  written.
* The deadline test is made with the link empty, as section 8.9 gives,
  because the interface's two symbols hold only for a check word that does
  not wait behind other words.
* The swap is armed when the committed check word has been accepted at the
  OAM port, so an OAM reset before then cuts the message without a swap.
* Every late message sets MESSAGE_LATE and counts in LATE_COUNT, including
  the last one of an abandoned run.
* GAP_LOG2, BIT_TARGET and ENERGY_BUDGET are taken at the start, SWAP_LEAD
  and SWAP_MARGIN at each header, SWAP_LEAD again and RETRY_LIMIT at each
  check word.
* The register bank drops LOAD_SHADOW writes while ENGINE_BUSY is 1, and
  writes to read-only windows.
* An INCREMENT read during the engine's passes waits up to 270 cycles.
* reg_ack and oam_valid fall at the first clock edge after a reset asserts,
  not at the assertion itself.
* A cut message is found from oam_last and the length, not from a header
  value, as section 8.9 gives.
