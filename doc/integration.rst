==================================
Morwong-DMTRX Integration Notes
==================================

``dmtrx`` is the receive DSP of one lane of a four-lane direct-detection
access transceiver, hardened as one flat block on ASAP7. It takes 8-bit
intensity samples from the AFE, rebuilds the optical field by the
Kramers-Kronig method, demodulates 256 DMT tones and delivers the bits to
the FEC decoder. It runs at 1.125 GHz on clk_dsp and holds 14 SRAM macros.
The ports and registers are specified in the interface specification and
the arithmetic in the functional specification. These notes give what the
chip needs to place, clock, feed and route around the block.

Every figure below names the run that gave it. The figures are those of
run 044, the build of release 1.4, from the sign-off command and the
project's own checks on the same final database, unless a table or
sentence says otherwise. Where a figure is unchanged from run 025, the
signed-off release 1.0.1 build of the flow of commit 6755acd, both runs are
named. The changes of release 1.4 are described in the Morwong-DMTRX
Release Notes, section 8.

1 Block
=======

1.1 Outline
-----------

The block is a rectangle about twice as tall as it is wide, with data on
the long west edge and control on the north edge. Its outline and
contents are given in the following table. Coordinates in these notes are
in um from the south-west corner of the die.

==============================  ==========================  =========
Figure                          Value                       Run
==============================  ==========================  =========
die                             114.48 x 226.80 um          025, 044
die_area_um2                    25,964 (limit 25,965)       025, 044
core                            110.16 x 222.48 um          025, 044
margin, core to die             2.16 um on each side        025, 044
standard cells                  70,605 in 9,774 um2         044
SRAM macros                     14, 4,058 um2               025, 044
signal routing layers           M2 to M7                    025, 044
supply mesh layers              M7 to M9                    025, 044
==============================  ==========================  =========

The macros and their placement are given in the functional
specification, section 9.2.

1.2 Views
---------

The hand-off views are built by ``make handoff`` into ``build/handoff``,
and the text views are also committed under ``views/``. The first line of
each Liberty model and of each SDC file names the make target that wrote
it, which is ``make handoff`` for the block of these notes, ``make
eco-budget`` for the release 1.1 ECO (section 12) and ``make
grade-backend`` for the 1,200 MHz grade (section 13). The first line of
the LEF abstract names no target, so that the abstracts of the three
configurations are equal byte for byte. The views are listed in the
following table.

================  ==============================================
View              Contents
================  ==============================================
GDS               the block's layout, macros as black boxes
LEF abstract      outline, pins, obstructions
Liberty           block timing model at the slow and fast corner
netlist           final Verilog netlist
SPEF              parasitics at the slow and fast corner
SDC               one file for each mode, func and shift
offset table      scheduled clock offsets (section 9)
================  ==============================================

2 Pins
======

The block has 143 input and 102 output pins. Every pin is a rectangle
0.2 um deep into the die and 0.032 um wide on the die edge. Within each
group the first pin is on the lower of the group's two layers and the
layers then alternate pin by pin. Within a bus, bit 0 is southmost on the
west edge and westmost on the north edge. The groups are listed in the
following table in order along each edge, with the centres of their first
and last pins measured on the final database of run 025 and again on the
abstract of run 044, which places every pin as run 025 did (y from the
south edge on the west side, x from the west edge on the north side).

======  ==============  ===================================================  =======  ========  ========  ========
Edge    Group           Pins, in order                                       Layers   First um  Last um   Pitch um
======  ==============  ===================================================  =======  ========  ========  ========
west    ADC             adc_data[0] to [63], adc_valid                       M4, M6   14.652    63.804    0.768
west    FEC             fec_data[0] to [31], fec_valid, fec_last             M4, M6   100.716   126.096   0.768
west    OAM             oam_data[0] to [15], oam_valid, oam_last, oam_ready  M4, M6   180.636   194.460   0.768
north   register port   reg_req, reg_write, reg_addr[0] to [15],             M5, M7   10.380    42.256    0.384
                        reg_wdata[0] to [31], reg_ack, reg_rdata[0] to
                        [31], reg_irq
north   clocks          clk_reg, clk_oam, clk_dsp, clk_afe, scan_clk         M5, M7   52.620    61.836    2.304
north   resets, scan    rst_dsp_n, rst_afe_n, rst_oam_n, rst_reg_n,          M5, M7   81.084    95.248    0.384
                        scan_mode, scan_en, scan_in[0] to [15],
                        scan_out[0] to [15]
======  ==============  ===================================================  =======  ========  ========  ========

The pitch is that of the pin plan. Pins are snapped to the routing tracks,
so single steps differ from it by up to 0.05 um. The south and east
edges carry no pins. VDD and VSS are pins on M9 (section 7).

3 Clocks
========

3.1 Entry pins
--------------

Every clock enters at the north centre and passes a clock mux just inside
the edge, which selects scan_clk when scan_mode is 1. The clocks are
listed in the following table, with the centre of each pin on the north
edge in run 025 and run 044.

=========  ========  =====  ============  ==========================================
Clock      Pin x um  Layer  Frequency     Source and relation
=========  ========  =====  ============  ==========================================
clk_reg    52.620    M5     100 MHz       asynchronous to the other clocks
clk_oam    54.928    M7     156.25 MHz    asynchronous to the other clocks
clk_dsp    57.228    M5     1.125 GHz     chip PLL, main clock
clk_afe    59.536    M7     140.625 MHz   clk_dsp divided by 8 outside the block,
                                          rising edges aligned with clk_dsp
scan_clk   61.836    M5     100 MHz       scan shift only
=========  ========  =====  ============  ==========================================

Inside the block, clk_dsp runs from its mux down the centre line on a feed
net to two trunk drivers, which drive the north and the south half of the
trunk (clock_feed_out, clock_trunk_north_out and clock_trunk_south_out).
The feed and trunk nets run on M6 and M7 at 0.16 um under a non-default
rule, which keeps the layer's spacing on M1 and M2, twice the minimum
spacing on M3 to M5 and 0.072 um on M6 and M7. The rule is kept through
every detailed route, the ECO routes included, so the hand-off GDS carries
the tree that the functional specification describes in section 11.1. In
run 044 all 37 segments of the three nets on M6 and M7 are drawn at
0.16 um, and the project's rule-spacing check found no other net closer to
them than the rule's spacing, the router's pin access left out.
Releases 1.0.1 to 1.2.1 carried these nets at 0.032 um.

3.2 Insertion delay in functional mode
--------------------------------------

Insertion delay is the arrival of the clock edge at the register clock
pins, measured from the block's clock pin midway between early and late
arrival. The mean is taken over the registers of the clock with the macros
left out, as the sign-off command measures it. The latest arrival and the
skew are those of the project's clock check, which counts the macro clock
pins as well. The port-register column gives the largest distance of a
register on a port path from the mean, as the sign-off command measures
it. The figures of run 044 are given in the following table, in ps.

=========  ======  ======  ======  ======  ==============
Clock      Corner  Mean    Latest  Skew    Port registers
=========  ======  ======  ======  ======  ==============
clk_dsp    SS      302.4   342.6   57.7    23.0
clk_dsp    TT      230.6   --      --      14.8
clk_dsp    FF      189.7   211.4   35.2    10.8
clk_afe    SS      274.7   284.9   12.7    9.7
clk_afe    TT      202.7   --      --      8.0
clk_afe    FF      162.5   169.9   9.5     6.9
clk_oam    SS      169.7   170.5   1.8     1.0
clk_oam    TT      116.0   --      --      0.9
clk_oam    FF      86.5    87.2    1.6     0.8
clk_reg    SS      139.5   140.1   1.3     0.6
clk_reg    TT      96.6    --      --      0.7
clk_reg    FF      72.9    73.7    1.5     0.8
=========  ======  ======  ======  ======  ==============

The clock check runs at SS and FF only, so no latest arrival or skew is
given at TT. The limits are 350 ps of insertion delay at SS on clk_dsp and
clk_afe, as the AFE's word timing assumes, 80 ps of skew in every domain,
and port registers within 5% of the period of the mean. The slew at the
register clock pins is at most 30.3 ps at TT in run 044 (limit 60 ps), in
both modes.

The clk_afe skew at SS is 12.7 ps in run 044, against 46.1 ps in run 025.
A register far from its leaf buffer gets a buffer halfway along, which is
now fed from the leaf buffer's input, so the two flops of the clk_afe
reset synchronizer sit at the same tree level as the other clk_afe
registers (functional specification, section 11.1). In run 025 they were
a level later.

3.3 Skew at the block pins
--------------------------

The block times the gearbox crossing from clk_afe to clk_dsp as a
synchronous path, with both clocks starting at 0 on their pins. The chip
tree must therefore deliver clk_afe and clk_dsp to the two pins with their
rising edges aligned. Any skew between the two pins comes straight out of
the setup or hold slack of that crossing inside the block. Every path of
the crossing runs from clk_afe to clk_dsp, so clk_afe may arrive at its
pin earlier than clk_dsp by no more than the crossing's hold slack at FF,
and later by no more than its setup slack at SS. Both are given in the
following table for each final database, with extracted parasitics
(``make crossing-margin``, ``make crossing-margin ANALYSIS_FLOW=build/eco``
and ``make grade-crossing-margin``, run 044).

====================  ======================  ======================
Layout                clk_afe early, at most  clk_afe late, at most
                      (hold slack at FF)      (setup slack at SS)
====================  ======================  ======================
Base, 1.125 GHz       8.6 ps                  501.9 ps
ECO of 1.1            8.8 ps                  501.7 ps
Grade, 1,200 MHz      7.2 ps                  422.2 ps
====================  ======================  ======================

The worst hold path in each is the clk_afe word toggle into its first
clk_dsp register (u_gearbox.toggle_sync_q). The two pins must therefore be
balanced as one group, with clk_afe no more than 7.2 ps ahead of clk_dsp
at FF in the grade and 8.6 ps in the 1.125 GHz block.

clk_oam and clk_reg are asynchronous to clk_dsp, and every path between
them inside the block is bounded without regard to clock latency. Their
arrival at the pins therefore matters only to the ports of their own
interfaces (section 3.4).

3.4 Port budgets and the mean arrival
-------------------------------------

The SDC counts the budget of every FEC, OAM, register port and scan port
from the mean arrival of the port's clock at the block's registers, not
from the clock pin. It takes as reference the register whose arrival is
nearest that mean at every corner. An input budget of 3,200 ps on
oam_ready thus lets the data reach the pin up to 3,200 ps after the clk_oam
edge reaches the block's registers, which is the edge at the pin plus the
mean of section 3.2 (169.7 ps at SS in run 044). Likewise the output
budget of 360 ps on fec_data is the time that the chip may take from the
pin to the setup of its capturing register, counted from the clk_dsp edge
at the block's mean arrival (302.4 ps after the pin at SS in run 044).

The chip tree should therefore take each block clock pin as a sink whose
own insertion delay is the mean of section 3.2 at each corner. The skew
that then remains between that point and the chip's registers on the
interface is the chip's own, and it must fit inside the interface's budget.
The registers of the block's port paths lie within the port-register
column of section 3.2 from the mean.

The ADC inputs are the exception. Their budget counts from the clk_afe
edge at the block pin, as the AFE's word timing assumes. The block's own
clk_afe insertion delay is absorbed inside, by hold buffers on the ADC
inputs.

3.5 Insertion delay in shift mode
---------------------------------

In shift mode scan_clk drives every tree through the clock muxes. Delay
buffers at the scan_clk input of the clk_afe, clk_oam and clk_reg muxes
balance those three trees against clk_dsp, and act in shift mode only
(functional specification, section 11.7). The shift-mode budgets count
from the mean arrival of scan_clk over all registers, which is 327.9 ps
at SS, 248.3 ps at TT and 202.8 ps at FF in run 044, with the port
registers up to 22.7 ps, 14.9 ps and 24.4 ps from that mean (limit
500 ps). The arrival through each tree is given in the following table,
from the project's clock check of run 044, in ps.

=================  =========  ===========  =========  ===========
Tree on scan_clk   SS mean    SS latest    FF mean    FF latest
=================  =========  ===========  =========  ===========
clk_dsp            327.6      367.8        203.2      224.9
clk_afe            339.8      350.0        196.4      203.8
clk_oam            337.5      338.2        179.3      180.1
clk_reg            345.7      346.3        186.9      187.7
=================  =========  ===========  =========  ===========

The skew within each tree is that of functional mode (section 3.2). The
spread over all scan_clk registers, macros left out, is limited to 80 ps,
and the project's clock check judges it in every configuration. It is
50.9 ps at SS and 46.4 ps at FF in run 044, so the limit is met. At SS it
runs from the earliest to the latest clk_dsp registers. In run 025, with
the clk_afe reset synchronizer a tree level later, it was 88.1 ps at SS
and was not judged. Shift-mode hold is met at every corner in run 044.

4 Port budgets
==============

4.1 Functional mode
-------------------

The budgets of the functional SDC are listed in the following table. The
input budget is the part of the period that the chip takes before the pin,
and the output budget the part that it takes after the pin. Every minimum
is 0. Section 3.4 gives the point from which each is counted.

===============  =========================================  ========  ============  =========  ==========
Interface        Ports                                      Clock     Counted from  Input ps   Output ps
===============  =========================================  ========  ============  =========  ==========
ADC              adc_data, adc_valid                        clk_afe   pin           3,200      --
FEC              fec_data, fec_valid, fec_last              clk_dsp   mean          --         360
OAM              oam_ready in, oam_data, oam_valid,         clk_oam   mean          3,200      3,200
                 oam_last out
register port    reg_req, reg_write, reg_addr, reg_wdata    clk_reg   mean          5,500      5,500
                 in, reg_ack, reg_rdata, reg_irq out
scan 0 to 12     scan_in[0] to [12], scan_out[0] to [12]    clk_dsp   mean          177.8      177.8
scan 13          scan_in[13], scan_out[13]                  clk_afe   mean          1,422.2    1,422.2
scan 14          scan_in[14], scan_out[14]                  clk_oam   mean          1,280      1,280
scan 15          scan_in[15], scan_out[15]                  clk_reg   mean          2,000      2,000
===============  =========================================  ========  ============  =========  ==========

The scan ports are held to a fifth of their chain's clock period in this
mode. scan_mode and scan_en are held at 0. The reset inputs have no port
budget (section 5). Every input is taken as driven by a
BUFx4_ASAP7_75t_R and every output as loaded by 5 fF, in both modes. Every
budget was met at SS, TT and FF in run 025 and run 044.

4.2 Shift mode
--------------

In shift mode scan_mode and scan_en are held at 1, and every data port is
timed against scan_clk. The budgets are listed in the following table.

==================================================  =========  ============  =========  ==========
Ports                                               Clock      Counted from  Input ps   Output ps
==================================================  =========  ============  =========  ==========
scan_in, adc_data, adc_valid, oam_ready, reg_req,   scan_clk   mean          2,000      --
reg_write, reg_addr, reg_wdata
every output, scan_out included                     scan_clk   mean          --         2,000
==================================================  =========  ============  =========  ==========

Every budget was met at SS, TT and FF in run 025 and run 044.

5 Resets
========

Each clock domain has its own active-low reset input. A reset asserts
asynchronously and is released through a two-flop synchronizer in every
domain that it resets. All other registers are reset synchronously, so
the clocks must run while a reset is asserted. The minimum assertion is
30 ns on every reset input, which is three clk_reg periods, more than four
clk_oam periods and 33 clk_dsp periods. The resets need no order among
themselves and can be asserted alone or together. Each crossing is reset
as a whole by the reset of either of its domains. What each reset does
alone is summarized in the following table and specified in full in the
interface specification, section 3.

==========  ==========================  =========  ======================================================
Reset       Synchronizers in            Minimum    Effect alone
==========  ==========================  =========  ======================================================
rst_dsp_n   all four domains            30 ns      every clk_dsp register and all three crossings are
                                                   reset, and oam_valid falls as the reset asserts.
                                                   On release the initialization sweep takes 256
                                                   clk_dsp cycles before fec_valid can rise or a
                                                   register access is served.
rst_afe_n   clk_afe, clk_dsp            30 ns      the AFE capture and the gearbox crossing are reset,
                                                   and the data path restarts when samples resume.
rst_oam_n   clk_oam, clk_dsp            30 ns      the OAM link and its FIFO are reset. A message in
                                                   flight is cut, LINK_ABORTED is set and the tables
                                                   do not swap. A committed check word that the
                                                   framer takes up to the first clk_oam edge of the
                                                   reset is accepted, and both ends swap at S.
rst_reg_n   clk_reg, clk_dsp            30 ns      the register port and its handshake are reset. A
                                                   pending read is dropped and the registers are kept.
==========  ==========================  =========  ======================================================

ADC words are dropped until the clk_afe side of the gearbox crossing has
left its reset, at the second clk_afe edge after the later of rst_afe_n
and rst_dsp_n rises. A register request raised in the first cycle after a
reset is served once both domains behind the port are out of reset and the
initialization sweep is done.

Inside the block, the path from each reset input to each synchronizer is
bounded to one period of that synchronizer's clock (10 ns of scan_clk in
shift mode), with no hold check, so the chip needs no timing relation
between a reset and any clock. The resets were tested at 30 ns, alone and
together, by the testbench runs resets and crossing_resets, and by the
four-state reset simulation, all of which passed in run 025 and run 044.

6 Scan chains
=============

The block has 16 scan chains, each inside one functional clock domain. In
shift mode scan_mode and scan_en are 1, every tree is clocked by scan_clk
at 100 MHz, and chain n shifts from scan_in[n] to scan_out[n]. Each scan
flop passes its inverted output along the chain, so scan_out[n] is
scan_in[n] delayed by the chain's length in scan_clk cycles, and inverted
where the table gives an inversion of 1. The 16 reset synchronizer flops
are on no chain. Each chain is ordered along the clock tree of its domain
(functional specification, section 11.6), and its ends are wired to its
scan ports at the north edge. The chains of run 044, from the
project's scan check on the final netlist, are listed in the following
table.

=========  =========  =======  ======  =========
Chain      Clock      Ports    Flops   Inversion
=========  =========  =======  ======  =========
0          clk_dsp    0        747     1
1          clk_dsp    1        748     0
2          clk_dsp    2        748     0
3          clk_dsp    3        748     0
4          clk_dsp    4        747     1
5          clk_dsp    5        748     0
6          clk_dsp    6        748     0
7          clk_dsp    7        748     0
8          clk_dsp    8        747     1
9          clk_dsp    9        748     0
10         clk_dsp    10       748     0
11         clk_dsp    11       748     0
12         clk_dsp    12       748     0
13         clk_afe    13       65      1
14         clk_oam    14       37      1
15         clk_reg    15       91      1
=========  =========  =======  ======  =========

The ports column gives the index n of scan_in[n] and scan_out[n]. The 16
chains hold 9,914 flops. Every chain shifted correctly in run 025 and
run 044. The block is timed in two modes only, func and shift, so no
capture mode has its own constraints.

7 Supplies
==========

7.1 Grid and block pins
-----------------------

The block has one supply domain, VDD and VSS, at 0.7 V at the typical
corner and 0.63 V at the slow corner. The grid runs from the M1 and M2
cell rails through straps on M3, M5 and M6 to a mesh on M7, M8 and M9.
Widths and pitches are given in the functional specification, section 9.4.
The block pins are the M9 straps, listed in the following table from the
abstracts of run 025 and run 044, which place them alike.

======  =====  ======  ==========  ===========================  =================
Net     Layer  Straps  Width um    x of the west edges um       y um
======  =====  ======  ==========  ===========================  =================
VDD     M9     21      1.6         5.46 to 109.46, every 5.2    2.151 to 224.649
VSS     M9     21      1.6         2.86 to 106.86, every 5.2    2.151 to 224.649
======  =====  ======  ==========  ===========================  =================

7.2 Feed points
---------------

The grid is fed from a bump array on a 15 um grid centred on the die. A
VDD bump stands where both grid indices are even and a VSS bump where both
are odd, counted from the south-west grid point at (12.24, 8.40) um, which
gives 32 VDD and 21 VSS bumps. Each bump lands a 12 um square pad on the M9
straps of its net. The static drop of section 7.3 was computed in run 044
with sources on every M9 strap that crosses a pad, at the pad centre and
4 um to either side (240 VDD and 147 VSS points). The chip's bumps above
the block must follow this plan, or the drop must be computed again.

7.3 Static IR drop
------------------

The block's share of the chip's static drop budget is 3% of the supply on
each rail, 21 mV at 0.7 V, measured from ideal sources at the feed points.
Drops in the bumps, the package and the chip above M9 add to it. The drop
at the power of the workload run (section 7.4), with each SRAM at 2.5 mW,
is given in the following table, from run 044. The figures equal those
of run 025.

=====  ==========  ======  =================================================
Rail   Worst drop  Share   Worst point
=====  ==========  ======  =================================================
VDD    16.5 mV     2.36%   u_fft.u_fft_dl64 at (109.28, 10.704) um
VSS    18.4 mV     2.63%   u_fft.u_fft_dl64 at (109.28, 9.936) um
=====  ==========  ======  =================================================

7.4 Power
---------

Power is taken at the typical corner over the testbench's workload run,
with the final netlist and extracted parasitics. The SRAM macros have a
typical Liberty view only and are counted at that view's power plus
2.5 mW each. The figures of run 044, equal to those of run 025 at this
precision, are given in the following table.

==============================  ==========
Group                           Power mW
==============================  ==========
SRAM macros (14)                106.6
sequential cells                16.8
combinational cells             14.7
clock tree                      10.7
total                           148.8
of which leakage                1.9
==============================  ==========

8 Routing over the block
========================

The block uses M1 to M7 for its cells, signals and clocks, and M7 to M9
for its supply mesh, so the chip may route no signal over the block on any
layer. The whole outline is a keep-out for the chip's cells and wires.
The hand-off LEF abstract of run 025 and run 044 obstructs M1 to M9 over
the whole outline (114.48 x 226.80 um), and the view check of the hand-off
views (``make view-checks``) confirms the cover on M1 to M7. The abstract
of run 019 had left strips of 2.048 um along the east edge and 0.211 um
along the south edge open, which the abstract session now covers with an
M1 obstruction over the die. The chip reaches the signal pins from
outside the outline on the layers of section 2, and connects VDD and VSS
to the M9 pins from above through the bumps of section 7.2.

9 Offset table
==============

An offset clocks a macro clock pin one or more tree levels earlier than
the registers around it, to serve named paths. The offset table lists each
one as the macro clock pin, the number of levels and the paths that it
serves. The table is handed over empty, with its header only, because no
path of the run 025 or run 044 layout needed an offset, and the project's
clock check found no scheduled offset on either final database.

10 Estimates
============

The following figures rest on estimates or on checks that covered part of
the block, as the notes of the sign-off run 044 state:

* The SRAM macros have a typical timing view only, which serves both the
  slow and the fast corner with a 10% derate. The timing of every path
  that touches a macro is therefore an estimate.
* The macros' power is their typical Liberty power plus 2.5 mW each, so
  the power of section 7.4 and the drop of section 7.3 are estimates.
* DRC ran on 56 of the die's 276 windows (the default draw). Four further
  draws of 56 windows each passed on the GDS of run 019, and none is
  recorded for the GDS of run 025 or run 044. How many windows the draws
  cover together was not computed. Markers in 18 rules that stock blocks
  break too are not judged (92,026 in run 044).
* ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the
  cells' pins, and no device was extracted.
* The macros are black boxes in the GDS, taken as their LEF pins by DRC
  and LVS.
* The comparison of the RTL with the final netlist rests on random cycles
  for 3 of 31,470 compare points, and was made with scan_en and scan_mode
  at 0.
* One set of RC rules serves the slow and the fast corner, and glitch
  power is left out.

11 Known limits
===============

The following items are open:

* Tone SNR (design review record, item M2). The KK front end without
  upsampling gives a tone SNR of about 18.1 dB at the default carrier
  (CSPR 12.3 dB) and at most 21.5 dB at CSPR 15.8 dB in the model's end to
  end test (test_end_to_end_tone_snr), so the bring-up loading of 7 bits on
  every tone can not be decoded even on an ideal channel. No change inside
  the fixed sample rate removes it, and the architecture is kept. The
  throughput of 3,705.8 Mb/s in run 025 and run 044 counts the bits
  delivered at the bring-up loading, right or wrong, and is not an
  error-free rate. The bits per symbol that the loading engine gives from
  the measured SNR, and their errors, come from the model only (functional
  specification, section 10.2), and no testbench run on the RTL measures
  them.
* Tone 0 (design review record, item M3). Tone 0 carries no recoverable phase, but
  the bring-up loading gives it 7 bits. A loading run gives it the bits
  that its measured SNR allows.
* ECO retry. The func ECO's retry of nets and pins that the detailed
  router leaves broken ran once on request, on a bus-bit register's pin,
  and routed clean in its second attempt. In the builds of run 025 and
  run 042 the func ECO routed clean in its first attempt. In run 044 the
  base's func ECO did so too, and the grade's stopped on a register's
  scan-enable pin with no access point (u_fft.u_stage2.memory_word[58]),
  which the retry routed clean in its second attempt.
* Mutants. Four mutants of the judged draw survive the testbench in
  run 025, and three in the base of run 044, where the equivalence proof
  took D:7. Each is described in the top-level verification document,
  section 3.2, with why no reachable state shows it.
* Scan clock in the testbench. The capture_clocking run clocks every
  domain from scan_clk with scan_en low, but no testbench run shifts.
  Shift through every chain is covered by the project's scan check on the
  final netlist.

12 Release 1.1
==============

Release 1.1 changes one register reset value and nothing else at the
block's boundary. ENERGY_BUDGET (0x002C) resets to 0x1AE89F99 instead of
0xFFFFFFFF, so that the loading engine's first run on reset values at the
default carrier counts no bit error in the model (functional
specification, section 10.2). Firmware that programs the register before
the first loading run is unaffected.

The change is an ECO on the final database of the block of these notes
(run 044), built by ``make eco-budget`` into ``build/eco``. Its views are
those of section 1.2, written to ``build/eco/views`` and
``build/eco/11_final.gds``, and its LEF, Liberty and SDC views are
committed under ``eco/views``. Its Liberty and SDC views name ``make
eco-budget`` on their first line. The LEF
abstract that run 044 wrote for the ECO equals the base's byte for byte,
so the outline, pins, layers and obstructions of sections 1, 2 and 8
stand. The ECO added 46 cells and removed 30 in the register bank, moved
no other cell and left the clock trees as they were (run 044). The ECO's
own sign-off of run 044 gives its worst slacks as +20.1 ps of setup and
+15.6 ps of hold at SS in func mode, +9.5 ps of hold at SS in shift mode
and +2.9 ps of hold at FF in both modes. Its power (148.8 mW), static
drop (2.63% on VSS, 2.36% on VDD) and clock slew (30.3 ps at TT) equal
those of the base in run 044, and its shift-mode spread is 50.8 ps at SS
and 46.4 ps at FF, against the base's 50.9 ps and 46.4 ps. Its clk_dsp
feed and trunk are drawn at 0.16 um on M6 and M7 in all 37 segments.
Its own clock, cell, scan, reset, rule-spacing and trunk-width checks and
its view checks passed. Other figures of these notes were not measured
again for release 1.1.

13 Release 1.2: the 1,200 MHz grade
===================================

Release 1.2 is the 1,200 MHz grade of the block. It has release 1.1's
function and register map, its outline, pins, layers, obstructions,
supplies and bump plan, and the same modes and port budgets, so the chip
can take it in place of release 1.1. Only the timing views differ.

13.1 Clocks
-----------

clk_dsp runs at 833.3 ps (1,200.05 MHz) and clk_afe at 6,666.4 ps, still
clk_dsp divided by 8 outside the block with aligned edges. clk_afe's
setup uncertainty is 200.0 ps, 3% of its period. clk_oam, clk_reg and
scan_clk, the uncertainties of clk_dsp, and every port budget given as a
share of a period are as in section 3, taken at the grade's periods. The
implementation specification gives the grades in section 9.8.

13.2 Views
----------

``make grade-backend`` builds the grade in ``build/g1200`` and writes its
views into ``build/g1200/handoff``: the GDS, the LEF abstract, Liberty at
SS and FF, the netlist, SPEF at both corners, the SDC of each mode at the
grade's periods and the offset table. The LEF, both Liberty models, both
SDCs and the offset table are committed under ``grade/views``. The
Liberty models and SDCs name ``make grade-backend`` on their first line.
The LEF equals the base's ``views/dmtrx.lef`` byte for byte, which
sign-off's rebuilt check tests on every run of the grade. The offset
table is empty, because no path of the grade needed a scheduled offset in
run 044.

13.3 Figures
------------

The grade's figures come from the sign-off run on its final database in
run 044 and from the project's own checks on it. Every check of that
sign-off run passed. The figures are given in the following table.

==================================  ====================  ==============
Figure                              Grade (run 044)       Limit
==================================  ====================  ==============
setup, func, SS / TT / FF           +7.7 / +233.9 /       0 ps
                                    +355.2 ps
hold, func, SS / TT / FF            +19.1 / +17.4 /       0 ps
                                    +6.3 ps
hold, shift, SS / TT / FF           +10.3 / +15.3 /       0 ps
                                    +6.3 ps
clk_dsp latest sink at SS           320.2 ps              350 ps
clk_afe latest sink at SS           269.0 ps              350 ps
skew at SS, clk_dsp / clk_afe       57.0 / 16.7 ps        80 ps
shift spread, all trees, SS / FF    57.0 / 40.0 ps        80 ps
clock slew at registers, TT         40.7 ps               60 ps
hold buffers                        4.19% of cell area    under 10%
SLVT cells                          0.60%                 35%
standard cells                      70,972 in 9,810 um2
clk_dsp feed and trunk, M6 and M7   0.16 um in all 45     0.16 um
                                    segments
==================================  ====================  ==============

The project's rule-spacing check found no other net closer to the
grade's feed and trunk than the rule's spacing in run 044.

13.4 Power and drop
-------------------

Power on the workload run at TT is 156.3 mW in run 044, 7.4 mW (5.0%)
above the base's 148.8 mW, with 111.3 mW in the 14 macros, 11.3 mW in the
clock tree and 1.9 mW of leakage. The macros are counted at their typical
Liberty power plus 2.5 mW each, so these figures are estimates, as in
section 10. The static drop at that power, from the feed points of
section 7.2, is 19.3 mV (2.76%) on VSS and 17.3 mV (2.47%) on VDD in
run 044, both at the delay-line macro u_fft.u_fft_dl64 in the south-east,
within the 3% budget. The grid is that of release 1.0.1, unchanged.
