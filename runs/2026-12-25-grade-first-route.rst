1,000 MHz grade: first routed layout
====================================

The first placement and global route (run record of the grade's first placement) went on unchanged through detailed
routing, the ECO stage, fill, GDS and views with ``make grade-views``, and then ``make signoff-2.0
SIGNOFF_FLAGS=--record``, at commit f7cbfb1 with the flow scripts of that commit, ``THREADS`` = 8. The router finished
with 0 violations after four optimization passes, and the ECO stage found nothing over a Liberty limit.

The sign-off gave SIGNOFF PASS on ``signoff/dpd_1000.toml``, 29 checks passed, and the frozen table held release 1.0's
ports, pins, pin order and outline. Three of the project's own checks failed, and the checks after the first failure
did not run, because ``make checks`` stopped there. They were then run alone on copies of the layout and views
(``check-clock-insertion``, ``check-views`` and ``check-views-top``), and the sign-off's own checks now run with
``make -k`` so that a failure no longer hides the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (850 MHz)
     - First routed grade
   * - Worst setup, SS
     - +41.5 ps
     - +13.5 ps
   * - Worst hold, FF
     - +7.5 ps
     - +3.4 ps
   * - SLVT share
     - 0.00%
     - 0.86%
   * - Placed cells
     - 70,980
     - 72,986
   * - Power at TT on the workload
     - 79.8 mW
     - 90.4 mW
   * - Static drop, worst rail
     - 1.35%
     - 1.55%
   * - Clock-tree slew, SS
     - 70.8 ps
     - 81.1 ps (fails the 80 ps limit)
   * - ``core_clk`` minus ``axi_clk`` mean insertion, SS
     - 11.3 ps
     - -34.8 ps (fails the 30 ps limit)
   * - Tolerated skew between the clock pins, FF, late and early
     - 20.3 and 27.4 ps
     - 3.4 and 45.5 ps (fails the 15 ps minimum)
   * - Views read by a top, worst difference from flat timing
     - +7.3 ps
     - +7.1 ps

Clock-tree slew
---------------

One pin failed: the input of ``clkbuf_leaf_132_core_clk_regs`` at 81.1 ps at SS in both modes. Its net
``clknet_4_6_0_core_clk_regs`` runs from ``clkbuf_4_6_0_core_clk_regs`` at (67.9, 76.4) um to eleven leaf buffers,
the farthest 32 um east and 33 um south. The driver's own output slew is 46 ps, so the far end is set by the wire.
The timer's slew check leaves out the constraints' clock-path limit, so the flow's ECO stage did not see it.

Fix: the grade's ECO stage (``flow/1000/eco_swaps.tcl``) reads every clock net's pins against 76 ps and swaps the
driver of a net over it for its SLVT twin, which keeps the footprint and the wires. On this layout's extraction the
swap took the pin from 81.1 to 77.3 ps and the subtree's arrival 7 ps earlier at SS, and left the worst setup and hold
slack unchanged.

Clock insertion and the skew tolerance
--------------------------------------

The tree stage matched the mean insertions on the placement estimate: eleven delay buffers put ``axi_clk`` 9.4 ps
after ``core_clk`` at SS and 6.0 ps at FF. Extraction reads the ``core_clk`` tree 30 ps faster than that estimate at
SS and the ``axi_clk`` chain only 5 ps faster, so on the routed block ``axi_clk`` arrived 34.8 ps late at SS. The
check of the insertions failed, and the hold paths from ``core_clk`` into ``axi_clk`` kept only 3.4 ps at FF, the
block's worst hold slack, where the block must tolerate 15 ps of skew between its pins each way. At 850 MHz the same
bias existed (19 ps at SS), and release 1.1 met the tolerance by skipping one buffer of the chain.

Fix: the grade's tree stage (``flow/1000/cts_before_repair.tcl``) shortens the delay chain until the mean ``axi_clk``
insertion is at or before the ``core_clk`` one at SS and FF on the estimate, before the timing repair. A trial on this
run's tree database removed one buffer and moved ``axi_clk`` 23.6 ps earlier at SS and 13.8 ps at FF. With the bias
above, that predicts ``axi_clk`` about 13 ps late at SS on the routed block, and about 17 ps of late and 32 ps of
early tolerance at FF. A second buffer would overshoot the estimate's 30 ps window at SS.

Not changed
-----------

Setup, at +13.5 ps on extraction (lane 0, then the basis generator at +17.0 ps and the macro reads at +52.6 ps), needed
no closure step, and no SLVT swap beyond the 0.86% that repair made. The macro-output consumers, the tap register, the
spine's long nets, the macro placement and an early clock on the Gram macros were left as at 850 MHz, because no path
class called for them.
