9 Floorplan, clocks and power
=============================

dmtrx is laid out flat on ASAP7 as a rectangle about twice as tall as it
is wide. Data enters at the south-west corner and flows north along the
west side, in the order of the west-edge buses: ADC, then FEC, then OAM.
The macros take the east side in three groups, one for the FFT, one for
the tone processor and one for the tables. Signals use M1 to M7. M8 and M9
carry only the supply mesh, which is fed from a bump array above the
block.

9.1 Outline
-----------

The core holds the standard cells and the macros at 53% utilization, with
its height twice its width. The cell area is that of the synthesized
netlist after scan substitution, and the macro area is that of the LEF
outlines. Both sides of the core and the margin to the die are multiples
of 2.16 um, which is a multiple of the row height (0.27 um) and of the M4
and M5 track pitch (0.048 um), so that a macro flush with any core edge
keeps its pins on tracks. The outline is recomputed from every synthesis.
The figures of the current netlist are given in the following table.

==============================  ====================
Figure                          Value
==============================  ====================
standard cell area              8,966 um2
macro area (14 macros)          4,058 um2
core                            110.16 x 222.48 um
margin, core to die             2.16 um on each side
die                             114.48 x 226.80 um
die_area_um2                    25,964
utilization at the floorplan    53.1%
==============================  ====================

Synthesis maps the whole design flat, with LVT, RVT and SLVT cells
offered to ABC at a delay goal of 700 ps; the flops are DFFHQN, which have
scan twins. The netlist of run 044 holds 62,289 cells, all LVT, with
9,914 scan flops and 16 reset synchronizer flops. For the count by unit
synthesis maps each unit on its own (reports/synth_units.txt of each
build), and ``make unit-table`` (``scripts/unit_table.py``) turns that
count into the following table, here from run 044's synthesis: standard
cells only, macros left out of the cells and the area. The units'
60,257 cells and the flat netlist's 62,289 are counts of two different
mappings: the units apart, and the whole design flat with its macros,
tie cells and buffers.

================  ========  ==========  =======
Unit              Cells     Area um2    Flops
================  ========  ==========  =======
u_tone            23,522    2,922       2,876
u_fft             17,765    2,603       3,430
u_kk              9,371     1,339       1,745
u_loader          4,913     654         830
u_regbank         1,708     220         343
u_packer          914       114         137
u_oam             825       120         197
u_regport         634       91          182
u_gearbox         473       67          116
u_afe             132       22          65
================  ========  ==========  =======

9.2 Macros
----------

Every macro stands upright. In R0 its M4 pins lie on its west edge, in MY
on its east edge. Neighbours stand back to back 2 um apart, or face each
other across a shared channel of 14 um, which leaves 10 um of cells between
the 2 um halos. Rows are cut 2 um around each macro, and the macros
obstruct M1 to M4 only, so M5 to M7 pass over them. The floorplan script
places each macro from a table of position and orientation, finds its
instance by master and name, and stops if the table leaves the core, lets
two macros overlap, puts a macro less than a channel from an edge without
touching it, or leaves less than 10 um between halos in front of any pins.

The three FFT delay lines stand in a row along the south edge at the east
end, stage 1 to 3 from west to east. Stage 1 logic lies west of
u_fft_dl256, and stages 2 and 3 share the channel between u_fft_dl128 and
u_fft_dl64. The six tap and power macros form three columns of two against
the east edge in the middle third, lower tones below. The taps face the
equalizer and LMS logic to the west, and the error and decision power sums
face each other across the channel that holds the SNR accumulators. The
five tables stand in a row along the north edge, east of the OAM pins.
u_incr faces the loading engine to the west, the two loading tables share
a channel, and so do the limits and the SNR snapshot.

The placed macros of the current outline are listed in the following
table, with their lower-left corners in die coordinates.

============  ===================  ========  ========  ======  ==========
Instance      Master               x um      y um      Orient  Pins face
============  ===================  ========  ========  ======  ==========
u_fft_dl256   fakeregfile_128x64   73.520    2.160     R0      west
u_fft_dl128   fakeregfile_64x64    83.880    2.160     MY      channel
u_fft_dl64    fakeregfile_32x46    106.240   2.160     R0      channel
u_tap_lo      fakeregfile_128x64   71.240    79.824    R0      west
u_tap_hi      fakeregfile_128x64   71.240    113.424   R0      west
u_perr_lo     fakeregfile_128x64   81.600    79.824    MY      channel
u_perr_hi     fakeregfile_128x64   81.600    113.424   MY      channel
u_pdec_lo     fakeregfile_128x64   103.960   79.824    R0      channel
u_pdec_hi     fakeregfile_128x64   103.960   113.424   R0      channel
u_incr        fakeram7_256x32      38.520    182.640   R0      west
u_load_a      fakeram7_256x32      48.880    182.640   MY      channel
u_load_b      fakeram7_256x32      71.240    182.640   R0      channel
u_limits      fakeram7_256x32      81.600    182.640   MY      channel
u_snr         fakeram7_256x32      103.960   182.640   R0      channel
============  ===================  ========  ========  ======  ==========

9.3 Pins
--------

The ADC, FEC and OAM buses share the west edge, each centred on its third
of the core height from south to north. The register port, the clocks, the
resets and the scan ports lie on the north edge from west to east, with
clk_dsp at the centre of the edge above the clock trunk. Within a bus, bit
0 is southmost or westmost. Neighbouring pins alternate between two
layers. The pin plan is given in the following table.

=============  =====  ======  ========  ===============  ==================================
Group          Edge   Layers  Pitch um  Position         Pins
=============  =====  ======  ========  ===============  ==================================
ADC            west   M4, M6  0.768     south third      adc_data[0..63], adc_valid
FEC            west   M4, M6  0.768     middle third     fec_data[0..31], fec_valid,
                                                         fec_last
OAM            west   M4, M6  0.768     north third      oam_data[0..15], oam_valid,
                                                         oam_last, oam_ready
register port  north  M5, M7  0.384     west of clocks   reg_req, reg_write, reg_addr,
                                                         reg_wdata, reg_ack, reg_rdata,
                                                         reg_irq
clocks         north  M5, M7  2.304     centre           clk_reg, clk_oam, clk_dsp,
                                                         clk_afe, scan_clk
resets, scan   north  M5, M7  0.384     east of clocks   rst_dsp_n, rst_afe_n, rst_oam_n,
                                                         rst_reg_n, scan_mode, scan_en,
                                                         scan_in, scan_out
=============  =====  ======  ========  ===============  ==================================

9.4 Power grid
--------------

The grid runs from the cell rails to straps on M9 under the bumps. M3 and
M5 straps alternate every 2.7 um, so that no rail runs more than 1.35 um
to a vertical strap, and both rise to M6. M8 and M9 carry no signals and
are made wide, but stay under 1.805 um, where two-cut vias become
mandatory. Over each macro, whose supply pins run east-west on M4 every
0.77 um, M5 straps repeat every 1.08 um and tie every pin below to the M6
straps above. The layers are given in the following table; pitch is that
of one net, and VDD and VSS alternate.

=====  ==========  ==========  ========  ================================
Layer  Direction   Width um    Pitch um  Role
=====  ==========  ==========  ========  ================================
M1     horizontal  0.018       0.54      cell rails
M2     horizontal  0.018       0.54      rails over M1
M3     vertical    0.090       5.4       straps between the M5 straps
M5     vertical    0.120       5.4       straps; 1.08 over macros
M6     horizontal  0.288       5.4       straps
M7     vertical    0.544       5.4       mesh
M8     horizontal  1.600       5.2       mesh
M9     vertical    1.600       5.2       mesh under the bumps, block pins
=====  ==========  ==========  ========  ================================

Vias between M6 and M7 are spaced at a 0.078 um cut pitch and those
between M8 and M9 at 0.114 um, since the default arrays break the kit's
cut spacing rules. Every supply pin is connected by global rules stored in
the database, which the flow applies again after each stage that adds
cells, and a stage stops if any supply pin is left unconnected.

9.5 Bumps and static drop
-------------------------

The block is fed from a bump array on a 15 um grid centred on the die, 6 um
or more inside its edge. A VDD bump stands where both grid indices are
even and a VSS bump where both are odd, counted from the south-west grid
point. Each rail thus has a 30 um square array, and every bump has four of
the other net 21.2 um away. A bump lands a 12 um square pad on the M9
straps of its net. For the current die the grid starts at (12.24, 8.40) um,
which gives 32 VDD and 21 VSS bumps. Sign-off takes as power sources a
point on every M9 strap of the bump's net that crosses its pad, at the pad
centre and 4 um to either side, 387 points in all, which the drop analysis
of the flow writes out.

The static drop limit is 3% of the 0.7 V supply at the typical corner,
21 mV on each rail. The budget is checked with every net toggling in 20% of
the clk_dsp cycles, the clock nets at their clock rate, and 2.5 mW added to
the typical Liberty power of each macro, which already counts about 5 mW
for its clock pins. The macros are therefore counted at three times the
figure of the requirements. Before the clock tree each clock mux drives its
whole clock net, so its switching power is left out until the tree
spreads it. The placed design then draws about 140 mW in the analysis,
33 mW in the cells and 107 mW in the macros, and the result is given in
the following table.

=========  ===========  ===========  ================================
Rail       Worst drop   Share        Worst point
=========  ===========  ===========  ================================
VDD        16.0 mV      2.28%        u_fft_dl64, south-east corner
VSS        17.8 mV      2.54%        u_fft_dl64, south-east corner
=========  ===========  ===========  ================================

These figures rest on the typical-only macro views and on placement
without a clock tree, so they are estimates.

9.6 Clocks
----------

All clocks enter at the north centre. clk_afe is clk_dsp divided by 8
outside the block with its edges aligned, so the two are defined on their
ports with the same origin, and the gearbox crossing is timed single cycle
with same-edge hold. clk_oam and clk_reg are asynchronous to clk_dsp, and
each of their paths to and from clk_dsp is bounded by one period of the
destination clock, clock latencies aside, with no hold check. Each reset
input is bounded in the same way by one period of every domain whose
synchronizer it reaches. In shift mode the clock muxes select scan_clk in
every domain.

The insertion delay of clk_dsp and clk_afe is budgeted at 350 ps at the slow
corner, planned as a mean of about 280 ps with 80 ps of skew. Scheduled
offsets are only early, at most 120 ps, on a macro read clock or on the
registers that launch into a macro. The placement stage times with ideal
clocks.

The logic budgets at SS, 0.63 V, 100 C follow from the periods, the setup
uncertainty, a flop's clock-to-output of about 65 ps and setup of about
28 ps, and the macros' 218 ps clock-to-output and 50 ps setup, the macros
derated by 10% and everything else by 5%. They are given in the following
table.

===============================  =========  ==================================
Path class                       Budget ps  Counted from
===============================  =========  ==================================
clk_dsp register to register     769        clock edge, derates in the cells
macro read to its register       594        rclk, 240 ps in the macro
register to macro input          747        clock edge, 50 ps macro setup
clk_afe to clk_dsp (gearbox)     769        common edge
ADC input to register            3,670      clk_afe pin, 3,200 outside
register to FEC output           437        mean clock arrival, 360 outside
OAM input to register            2,980      mean clock arrival, 3,200 outside
register to OAM output           2,943      mean clock arrival, 3,200 outside
register port input              4,172      mean clock arrival, 5,500 outside
register port output             4,135      mean clock arrival, 5,500 outside
crossings and reset inputs       period     of the destination clock
===============================  =========  ==================================

9.7 Scan
--------

After synthesis every DFFHQN is replaced by the SDFH of the same drive and
flavour, whose QN serves both the function and the chain, so the chains
invert. SE of every scan flop and of every clock gate comes from scan_en
through a buffer tree built at placement. The reset synchronizer flops
(DFFASRHQN) have no scan twin and stay off the chains. There are 16
chains: chains 0 to 12 in clk_dsp, and chains 13, 14 and 15 in clk_afe,
clk_oam and clk_reg, each under 1,000 flops, none ending on a
synchronizer's first stage. Until they are stitched by location after
placement, each SI is looped to its own QN.

In functional mode each scan port is held to a fifth of its chain's clock
period against that clock. In shift mode every data port is held to a
fifth of the scan_clk period against scan_clk.

9.8 Speed grades
----------------

The block has a base grade at 1.125 GHz and a 1,200 MHz grade, with the
same RTL function (release 1.1), outline, pins, modes and port budgets.
The functional-mode SDC takes the clk_dsp and clk_afe periods from the
environment variables CLK_DSP_PERIOD_PS and CLK_AFE_PERIOD_PS, whose
defaults are the base grade's, and sets clk_afe's setup uncertainty to 3% of
its period, rounded up to 0.1 ps. The shift-mode SDC clocks every register
by scan_clk and has no clk_dsp or clk_afe period. The grades' clocks are
given in the following table.

==========  ============  ============  ==================
Grade       clk_dsp       clk_afe       clk_afe setup
                                        uncertainty
==========  ============  ============  ==================
base        888.889 ps    7,111.112 ps  213.4 ps
1,200 MHz   833.3 ps      6,666.4 ps    200.0 ps
==========  ============  ============  ==================

The SDC periods of the 1,200 MHz grade equal its design file's targets,
which sign-off holds as the longest allowed, so the grade runs at
1,200.05 MHz. Its clk_dsp budgets are 55.6 ps shorter than those of the
table in section 9.6: 713 ps register to register and across the gearbox,
538 ps from a macro read, 691 ps into a macro and 381 ps to the FEC
outputs. The other budgets stand.
