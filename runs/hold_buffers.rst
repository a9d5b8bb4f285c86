==================================
Hold buffers of run 019 by class
==================================

The final routed database of run 019, the one that sign-off passed, holds
9,128 hold buffers in 665.4 um2, which is 6.66% of its 9,996.0 um2 of
standard cells. Every one of them is a BUFx2_ASAP7_75t_R. The clock tree
stage inserted 7,975 of them, the global-route stage 129 and the shift-mode
hold stage 1,024. Neither ECO session inserted any, because both found no
violation.

1 Method
--------

``repair_timing -hold`` names every buffer of its hold repair holdN, and
no other step of the flow uses that name. The script
(``scripts/hold_buffers.tcl``, ``make hold-buffers``) counts the cells of
that name, stops if any of them is not a buffer, and stops again unless
the count equals the sum of the RSZ-0032 lines ("Inserted N hold buffers")
in the logs of the five stages that repair hold. In run 019 both give
9,128.

Each hold buffer is classed by what its chain of buffers joins. The driver
is traced back and the loads forward past every further buffer, and where
either end is a logic gate, through that gate's cone to the registers,
macros and ports behind it. No cone in run 019 reached the limit of 2,000
cells. The classes are taken in the following order, and the first that
fits is kept:

1. scan chain hop: every load is the SI pin of a scan flop and every
   driver a register;
2. port: a port at either end;
3. macro read: a macro output at the driver, or a raddr_in or ren_in pin
   at the loads;
4. macro write: any other macro input at the loads;
5. gearbox crossing: clk_afe registers on one side and clk_dsp registers
   on the other;
6. reset and synchronizer: a reset synchronizer or two-flop synchronizer
   flop at either end, or a RESETN or SETN pin;
7. register crossing: registers of different clock trees, which only
   shift mode times (scan_clk through every mux);
8. other: registers of one tree.

The tree of a register is the clock mux that its clock net descends from.
A buffer that delays an SI pin and a functional load together is counted
in the class of the functional load, since re-stitching the chain would
not remove it.

2 Hold buffers by class
-----------------------

The count and cell area of each class are given in the following table.

======================  =======  ========  ==============  ===============
Class                   Buffers  Area um2  Share of hold   Share of cells
======================  =======  ========  ==============  ===============
scan chain hop          2,658    193.8     29.1%           1.94%
gearbox crossing        422      30.8      4.6%            0.31%
macro read              214      15.6      2.3%            0.16%
macro write             2,820    205.6     30.9%           2.06%
reset and synchronizer  281      20.5      3.1%            0.20%
port                    1,890    137.8     20.7%           1.38%
register crossing       232      16.9      2.5%            0.17%
other                   611      44.5      6.7%            0.45%
total                   9,128    665.4     100.0%          6.66%
======================  =======  ========  ==============  ===============

Macro writes take the most. The macros have one typical view, which asks
for 50 ps of hold at every macro input and every corner, against about
35 ps of clock-to-output for a flop at FF, so most registers that feed a
macro need a buffer or two. 728 of these buffers sit on a chain
hop as well.

Of the port buffers, 1,429 lie on the 65 ADC inputs (adc_data and
adc_valid), 22 on each. These inputs have a minimum input delay of 0 at
the clk_afe pin, while clk_afe is delayed inside the block until its
registers are clocked with the gearbox's clk_dsp registers (Clock tree
and scan chains, section 11.3). The other 461 are on the register port
(318, of which 211 on reg_rdata), the OAM port (90) and the scan ports
(53). In shift mode
the short clk_reg and clk_oam trees launch well ahead of the mean scan_clk
arrival that the port delays count from.

3 Chain hops by leaf buffer
---------------------------

There are 9,889 hops in the 16 chains, one into every scan flop but the
first of each chain. Each hop joins two flops on the same leaf clock
buffer or on two different ones, as the following table counts.

==================  =====  ==================  ============  ===============
Flops hang on       Hops   With hold buffers   Hold buffers  On the hop only
==================  =====  ==================  ============  ===============
the same leaf       5,951  37                  39            23
different leaves    3,938  2,409               3,934         2,635
total               9,889  2,446               3,973         2,658
==================  =====  ==================  ============  ===============

A hop under one leaf buffer almost never needs a hold buffer, and 61% of
the hops between two leaves do: 3,973 hold buffers, 2.9% of the cell
area, lie on hops, 3,934 of them between leaves. Chains that are stitched
leaf by leaf, with the fewest changes of leaf, would avoid most of the
2,635 buffers that serve the hop alone.

4 Command and report
--------------------

The copy of the run 019 database and logs in build/analysis/run019 was
read with::

   make -f Makefile -f scripts/analysis.mk hold-buffers \
     ANALYSIS_ODB=build/analysis/run019/11_final.odb \
     ANALYSIS_LOGS=build/analysis/run019 ANALYSIS_OUT=build/analysis/run019

which wrote, in part::

   class                     buffers   area_um2 hold_pct cell_pct
   scan chain hop               2658      193.8     29.1     1.94
   macro write                  2820      205.6     30.9     2.06
   port                         1890      137.8     20.7     1.38
   total                        9128      665.4    100.0     6.66

   standard cell area 9996.0 um2
   inserted by stage, from the logs: 7_cts 7975, 8_groute 129, 8_shift_hold 1024, 10_eco_shift 0, 10_eco 0
   logic cones cut short at 2000 cells: 0

   flops hang on            hops  with hold buf  hold bufs   hop only
   the same leaf            5951             37         39         23
   different leaves         3938           2409       3934       2635

With the RSZ-0032 line taken out of a copy of the shift-mode hold stage's
log, the target failed as it should::

   Error: hold_buffers.tcl, 81 hold buffers: the database holds 9128 hold<N>
   buffers, the logs under build/analysis/scratch/badlogs report 8104 inserted

The classes rest on the netlist alone and no timing was run for them, so
a buffer is counted once even where it delays paths of two classes.
Which of the three repairs inserted a given buffer was not traced.
