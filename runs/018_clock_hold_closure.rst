=====================================================
Run 018: clock trunk rule, balance on global routes
=====================================================

Run 018 rebuilt the flow from the clock tree stage to GDS with the scripts
of commit 137e823 (``make route``, ``make signoff``, 8 threads) and ran the
sign-off command in full on the result. It answers the failures of runs
016 and 017. The verdict and failure lines are kept in
018_signoff_report.txt.

Causes and changes
------------------

Four changes went into the clock tree and routing stages, each for a
failure that a report named.

- **Trunk rule.** The clock_trunk rule asked for twice the minimum width
  on M4 to M7. The kit's width table allows only 0.032 um or 0.16 um and
  up on M6 and M7, and no double width on M4, which gave the 9 M4.W.3
  markers, and on M5 it left router markers that did not converge (36 to
  47 after 48 passes in an aborted route). The rule now takes 0.16 um on
  M6 and M7 with 0.072 um spacing there and double spacing below. The
  open trunk net of run 016 (routing, LVS and parasitics) came from the
  same rule.
- **Clock balance on global routes.** The placement estimate takes every
  clock wire at the resistance of a minimum M5 wire, which put the wide
  trunk some 80 ps late (tree stage: clk_dsp mean 355.5 ps at SS; global
  routes: 272.6 ps). The global-route stage now repeats the tap-tree
  balance and the clk_afe delay chain on routing parasitics before its
  repair: clk_dsp skew 75.1 to 55.7 ps, clk_afe mean 336.9 to 267.0 ps,
  4 of the 6 clk_afe delay buffers taken out again.
- **Macro clock buffers.** A BUFx4 on each macro's 25 fF clock pin put the
  four tone power memories 30 ps after the latest register once routed,
  so that the project's clock check read 86.4 ps of clk_dsp skew on a
  first route of this run. Each macro pin now gets the leaf buffer's own
  cell (BUFx12): 56.4 ps, latest 318.4 ps.
- **Hold in shift mode before the router.** A new stage repairs shift-mode
  hold on the global routes (-104.3 ps on 105 endpoints, 1,027 buffers).
  With a margin of 15 ps, a first route read -11.8 ps on 92 endpoints, all
  launched from the clk_reg or clk_oam trees, which once routed came out
  4 to 20 ps earlier against clk_dsp than on the global routes. A flat
  margin of 40 ps asked for 15,348 endpoints (the chain hops) and ran out
  of buffers (RSZ-0060), so the early cell delays of those two trees are
  derated to 0.6 for that repair only.

Results
-------

The detailed router ended with no violation after 22 minutes. On the
extracted wires, before the ECO, the flow read::

   clock          wns_ps       tns_ps    failing    hold_ps  hold_tns_ps
   clk_dsp          16.4          0.0          0        4.2          0.0
   clk_afe        3085.1          0.0          0       14.3          0.0
   clk_oam        2407.8          0.0          0       15.9          0.0
   clk_reg        3867.2          0.0          0       11.7          0.0

and +9.3 ps of hold in shift mode, so both ECO sessions found nothing to
change and wrote the routed database through: no ECO reroute, which in
run 016 had moved the trunk and raised the skew from 76.1 to 110.9 ps.

The sign-off command passed 21 checks and failed 8. Of the failures,
routing, drc, lvs, parasitics, slack and electrical failed only because
their rows in signoff/pending covered nothing any more: the open trunk,
the M4.W.3 and Min_Area markers, the hold misses in both modes and the
clk_afe mux slew are gone. The record check failed because the hold slack
had moved from the recorded -73.3 ps to +4.2 ps. The one real miss is
clock slew at TT in both modes: 70.2 ps against 60 at
u_rst_afe_sync.sync_n_q, the only one of 9,919 clock pins over. The clock
tree builder had hung the clk_afe reset synchronizer, which stands 80 um
from the AFE input registers, on a leaf buffer 110 um away. The tree stage
now puts a buffer of the leaf's cell halfway to any register more than
50 um from its leaf buffer; run 019 carries that change.

==============================  ===============
Figure (run 018)                Value
==============================  ===============
setup slack, func SS            +16.4 ps
hold slack, func SS / TT / FF   +19.4 / +12.1 / +4.2 ps
hold slack, shift SS / TT / FF  +25.2 / +12.1 / +4.2 ps
clk_dsp latest, skew (SS)       318.4 ps, 56.4 ps
clk_afe latest, skew (SS)       276.7 ps, 29.5 ps
hold buffer area                6.66% of cell area
SLVT cells                      0.60%
IR drop, worst rail             2.63%
power, workload                 149.1 mW
standard cells                  73,902
utilisation                     57.3%
wire length                     334,049 um
==============================  ===============

The ECO's retry of nets that its router leaves broken (DRT-0206, met on a
first route of this run where the shift ECO had added 312 buffers beside
the clock ports) was not exercised here, since no ECO reroute ran.
