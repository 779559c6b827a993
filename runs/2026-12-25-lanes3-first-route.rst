Three-lane derivative: first routed layout
==========================================

The placed and globally routed derivative of the first placement record (commit 7e81e2c) was routed with ``make
lanes3-route`` and signed off with ``make signoff-3.0`` (commit 227388f, whose ECO, final, GDS and view stages are
those of 72700cd), ``THREADS`` = 8, in ``build/dpd_lanes3``. No closure step was taken on the way.

Detailed route
--------------

The route stage took 49 min 32 s, 45 min 51 s of it in detailed routing, and ended with no violation: 18,994 after
the first pass, then 2,466, 1,722, 52, 2, 2 and 0. It laid 415,172 um of wire (374,154 um in release 1.0) and 804,225
vias. The router reported a peak of 27,094.75 MB. The route process's resident high-water mark, read from
``/proc`` every 10 s, was 27,745,028 kB (26.5 GiB), against the plan's estimate of about 29 GB and 25.2 GB for two
lanes, so two routes still can't run side by side in 48 GiB.

ECO stage
---------

Extraction found no pin over its slew or capacitance limit. The ECO stage's clock-slew step, which the tree stage
was meant to leave idle, found one clock net over its 76 ps target and swapped its driver for the SLVT twin:

::

   eco: clkbuf_0_u_basis_gen.g_load\[6\].u_cg_load.gclk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, clock net clknet_0_u_basis_gen.g_load\[6\].u_cg_load.gclk at 83.0 ps
   eco: 1 clock net drivers swapped for a slew over 76 ps

That net read 60.0 ps on the tree stage's estimate, just under its 60 ps target, and 83.0 ps on extraction. ``make
lanes3-clock-slews`` compares the two net by net: over the 33 clock nets at 40 ps or more on the estimate, extraction
reads 3.2 ps less on average, and this net 19.4 ps more after the swap (79.4 ps). The grade's third layout had shown
at most 15.5 ps, on which the 60 ps target was set, so the target left too little. The goal that the tree stage meets
the limit alone is not met on this layout.

Sign-off
--------

``signoff run signoff/dpd_lanes3.toml``: SIGNOFF FAIL, 29 passed, ``record`` failed, and ``antenna``, ``rebuilt``,
``levels`` and ``faults`` were not applicable. ``record`` failed because ``runs/signoff.csv`` has no row for
``dpd-lanes3`` yet; the run was not made with ``--record``. Every other check passed, among them ``frozen`` (0
changes of ``ports`` and ``pin_order`` against release 1.0's database), ``gatesim`` (20 of 20, the routed netlist's
workload printing ``gram_lanes 3`` and 48,161 Gram cycles), ``goals`` (144,483 lane-cycles against 150,000, 31,423
solve cycles), ``equiv``, ``rtl``, ``mutants`` (29 of 30 and 19 of 20), ``coverage`` (99.1% lines, 98.9% branches),
``drc``, ``lvs`` and ``routing``.

Every own check of ``make checks-3.0`` passed: scan shift through the 16 chains, X-propagation on the patched RTL
(``ID`` reads 0x44504403), SLVT share, the top's M7 tracks, pin edges, clock-tree slew, clock insertion, the views and
a top reading them, and the skew tolerance between the clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (two lanes)
     - Derivative, first layout
   * - Worst setup over func and shift, SS, TT and FF
     - +41.5 ps
     - +37.1 ps (SS, ``u_basis_gen.square_part[27]`` to ``square_q[91]``)
   * - Worst hold
     - +7.5 ps (FF)
     - +5.5 ps at FF (``cap_wr_data[53]`` to ``u_cap_ref2.u_macro/wd_in[21]``), +6.2 ps at SS
   * - Placed cells, utilization
     - 70,980, 54.1%
     - 80,109, 53.7%
   * - SLVT share
     - 0.00%
     - 0.02% (18 cells)
   * - Die
     - 196.56 x 124.20 um, 24,412.8 um2
     - 206.55 x 130.68 um, 26,991.95 um2
   * - Clock-tree slew, SS, TT, FF
     - 70.8, 64.3, 63.3 ps
     - 79.4, 76.2, 77.9 ps (after the ECO swap)
   * - ``core_clk`` skew at the registers, SS and FF
     - 43.7, 34.7 ps
     - 50.7, 31.6 ps
   * - ``axi_clk`` mean insertion against ``core_clk``, SS and FF
     - 11.3, 7.0 ps earlier
     - 16.7, 9.4 ps earlier
   * - Skew tolerance between the clock pins at FF, late and early
     - 20.3, 27.4 ps
     - 50.3, 29.8 ps
   * - Skew tolerance at SS, late and early
     - 53.2, 65.0 ps
     - 104.4, 72.8 ps
   * - Static IR drop, worst rail
     - 1.35%
     - 1.42% (VSS), 1.41% (VDD)
   * - Power at TT, workload
     - 79.8 mW
     - 81.6 mW: clock 7.5, sequential 10.6, combinational 9.8, macros 53.7, leakage 1.3 within them
   * - Views read by a top, worst difference from flat timing
     - +7.3 ps
     - +7.1 ps (SS setup), 277 ports at SS and FF
   * - Router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

Router rule check
-----------------

``make lanes3-route-rule-check`` reports 765 markers of the same five rules as on the earlier layouts, on M1 to M5:
``Lef58EolKeepOut`` 510, ``Metal Spacing`` 137, ``Corner Spacing`` 53, ``Lef58SpacingEndOfLine`` 43 and ``Min Width``
22. All 765 have an edge within 100 nm of an edge of the checker's 3.99 um tiles, 672 within 30 nm (the markers'
coordinates taken modulo 3.99 um), as on the two-lane layouts, and the sign-off's ``routing`` check, which keeps only
markers that show at three tile sizes, passed. The markers were not examined one by one.

What failed or stays open
-------------------------

- ``record``: no row for the derivative yet.
- The ECO stage swapped one clock driver for slew (above). The clock-tree slew passes at 79.4 ps only because of it.
- ``core_clk`` skew at the registers is 50.7 ps at SS, over the 50 ps aimed at; no check holds it.
- The broadcast nets are 11 um longer than at two lanes (first placement record).
- The die area is not yet a goal of the derivative's limits.
- The 765 markers of the router's rule check were counted by rule and by distance to the checker's tile edges, not
  examined one by one.
