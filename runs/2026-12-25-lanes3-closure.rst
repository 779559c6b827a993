Three-lane derivative: clock-tree closure and sign-off
======================================================

The derivative's first routed layout (first routed layout record of the derivative) failed only ``record``, but its
tree stage had not met the 80 ps clock-path slew by itself, and ``core_clk`` skew at the registers was 50.7 ps at SS.
This run finds both causes on that layout, fixes them in the tree stage, rebuilds the derivative from the tree stage
on (commit 5dc57df, ``THREADS`` = 8, ``build/dpd_lanes3``), and signs it off with ``--record``. The outline, the
placement and everything before the tree stage are those of the first layout.

The slow clock net
------------------

The net that the ECO stage swapped, ``clknet_0_u_basis_gen.g_load[6].u_cg_load.gclk``, is the root net of one of the
tap register's gated branches: a ``BUFx12`` at (69.0, 62.9) um, inside the tap array, driving 16 ``BUFx12`` over
29 x 33 um. The router laid 104.8 um of wire (M4 54.3, M5 41.7, M6 5.6 um), and the path to the two southern loads
runs 7 um north, 16 um west and 20 um south around the array's busy tracks before it turns east, about twice the
direct distance. The placement estimate's Steiner tree has no such detour: with the same SLVT driver it read the net
at 54.6 ps where extraction reads 79.4 ps. The net's wire capacitance per um (0.124 fF) is no higher than that of
other clock nets, so the cause is the route's shape and the resistance to the far loads, not coupling.

A global route of the tree stage's placement, with the flow's layers and adjustment, sees the detour. Over the first
layout's clock nets at 40 ps or more:

.. list-table::
   :header-rows: 1

   * - Estimate at the tree stage
     - Nets
     - Extraction against the estimate, mean
     - Largest rise on extraction
     - The slow net
   * - placement (``make lanes3-clock-slews``)
     - 33
     - -3.2 ps
     - +19.4 ps (after the ECO swap; +23.0 ps before)
     - 60.0 ps
   * - global route
     - 47
     - -6.8 ps
     - +1.8 ps (``clknet_3_3_0_axi_clk``)
     - 87.0 ps

The tree stage therefore judges clock-path slew on a global route now (``flow/lanes3/cts_before_repair.tcl``). A
net over 74 ps there first gets its driver's SLVT twin, and a net still over gets a second driver of the same cell
beside the first, fed from the same net, with half of the loads each by position. The first layout's fix, a buffer
under each half, added a level to part of a branch, and those registers were the latest of the layout (depth 4 in
branches of depth 3, up to 350.9 ps). The 74 ps target leaves 6 ps to the limit, over three times the largest rise
seen.

Skew at the registers
---------------------

Grouped by the clock gate that each register sits behind, the first layout's extracted SS insertion ran from
300.1 ps (the ungated register tree) to 350.9 ps. Three causes added up:

- The branches split for slew in the tree stage had their split halves one level deeper: ``g_lane[0].u_lane.
  u_cg_accumulate`` reached 350.9 ps and ``u_basis_gen.u_cg_stream`` 349.0 ps.
- The balance pads early branches in whole delay buffers of 20 to 29 ps, rounded, so 13 branches ended 10 to 21 ps
  past their target on the estimate. ``u_basis_gen.u_cg_select``, ``g_tap[2]``, ``g_tap[3]`` and ``g_load[0]`` were
  the latest of them, 337 to 342 ps on average.
- The estimates read branches differently from extraction: per branch, extraction read the mean 12 to 32 ps earlier
  than the placement estimate and 29 to 43 ps earlier than the global-route estimate.

The tree stage now trims each branch on the global route after the slew fixes. It measures the delay of each buffer
as the last pad ahead of a gate (BUFx6f 17.7 ps to BUFx4 26.8 ps at SS), and gives each branch the one change that
brings its mean nearest the register-weighted median: its last pad resized, removed, or a pad added. A register that
the builder had left on an upper clock net (``u_acc_to_fp32.norm_mantissa[23]``, on the net that also drives the
branch's leaf buffers) moves to the nearest leaf net below it.

::

   cts: 3 clock net drivers swapped and 2 second drivers added for a slew over 74 ps on the route estimate; worst core_clk at 79.1 ps
   cts: 1 registers moved off upper clock nets
   cts: pad delays at SS on the route estimate: BUFx2=22.8, BUFx3=20.2, BUFx4=26.8, BUFx4f=19.2, BUFx5=23.2, BUFx6f=17.7, BUFx8=24.2, BUFx10=21.7, BUFx12=23.5 ps
   cts: before the trim branch means -11.8 to +17.0 ps from the median 353.0 ps at SS on the route estimate
   cts: after 24 changes branch means -7.6 to +7.5 ps from the median 353.0 ps at SS on the route estimate

The worst net on the route estimate, ``core_clk`` at 79.1 ps, is the port's own net from the pin to the root buffer.
Its slew is set by the port's driver, and it reads 56.8 ps on extraction. Before routing, the register arrivals at the tree stage were compared with the first
layout's by branch: with each branch's offset from the first layout's extraction, they forecast about 41 ps of skew at
SS, against 57 ps forecast the same way for the first layout, which measured 50.7 ps. Global route then gave +1.4 ps
of setup at SS and 15.0 ps of hold at FF with no overflow, against +0.3 and 14.9 ps on the first layout, so the block
went on to detailed routing.

Detailed route and ECO stage
----------------------------

Detailed routing took 43 min 9 s and ended with no violation. It laid 413,043 um of wire, and the router reported a
peak of 27,120.69 MB, against 27,094.75 MB on the first layout. The ECO stage found no pin over its slew or
capacitance limit and no clock net over its 76 ps swap target, so it changed nothing:

::

   eco: 0 clock net drivers swapped for a slew over 76 ps
   eco: applied 0 swaps

``make lanes3-clock-slews`` compares the tree stage's database with extraction net by net. Over the 50 clock nets at
40 ps or more on the global-route estimate, extraction read 7.3 ps less on average and at most 0.6 ps more
(``clknet_0_u_basis_gen.gclk_pass``, 47.8 and 48.4 ps). The placement estimate of the same database read at most
7.2 ps under extraction over its 35 nets at 40 ps or more. The worst clock net on extraction is
``clknet_2_0_0_u_acc_to_fp32.gclk_convert`` at 57.5 ps, and the port net ``core_clk`` reads 56.8 ps.

Sign-off
--------

``signoff run signoff/dpd_lanes3.toml --record``: SIGNOFF PASS, 29 passed. ``antenna``, ``rebuilt``, ``levels`` and
``faults`` were not applicable, and ``record`` wrote the derivative's 17 figures to ``runs/signoff.csv``. ``goals``
passed with the die area (26,992 um2 against at most 26,992) and 144,483 lane-cycles. ``frozen`` found 0 changes of
``ports`` and ``pin_order`` against release 1.0. ``gatesim`` passed 20 of 20, ``mutants`` 29 of 30 and 19 of 20,
``coverage`` 99.1% of lines and 98.9% of branches, and ``drc``, ``lvs`` and ``routing`` passed.

Every own check of ``make checks-3.0`` passed: scan shift through the 16 chains, X-propagation on the patched RTL,
SLVT share, the top's M7 tracks, pin edges, clock-tree slew, clock insertion, the views and a top reading them, and
the skew tolerance between the clock pins. The derivative's views now include ``func`` at TT and ``shift`` at SS, TT
and FF, and ``make check-views`` was given those models: rerun after that change, ``make checks-3.0`` passed again,
with 386 delay arcs of the extra models in the order FF below TT below SS, and ``make test-checks`` saw the check
fail on a TT model that carries the SS delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (two lanes)
     - Derivative, first layout
     - Derivative, this run
   * - Worst setup over func and shift, SS, TT and FF
     - +41.5 ps
     - +37.1 ps
     - +47.9 ps (SS, ``u_solver.column[1]`` to ``g_gram[0].u_gram.rd_addr[6]``)
   * - Worst hold, FF and SS
     - +7.5 ps (FF)
     - +5.5, +6.2 ps
     - +4.3 ps (``cap_wr_data[50]`` to ``u_cap_ref2.u_macro/wd_in[18]``), +14.4 ps
   * - Placed cells, utilization
     - 70,980, 54.1%
     - 80,109, 53.7%
     - 80,120, 53.7%
   * - SLVT share
     - 0.00%
     - 0.02%
     - 0.01% (5 clock buffers)
   * - Clock drivers swapped by the ECO stage
     - 0
     - 1
     - 0
   * - Clock-tree slew, SS, TT, FF
     - 70.8, 64.3, 63.3 ps
     - 79.4, 76.2, 77.9 ps
     - 57.5, 52.3, 52.1 ps
   * - ``core_clk`` skew at the registers, SS and FF
     - 43.7, 34.7 ps
     - 50.7, 31.6 ps
     - 38.2, 22.8 ps
   * - ``axi_clk`` mean insertion against ``core_clk``, SS and FF
     - 11.3, 7.0 ps earlier
     - 16.7, 9.4 ps earlier
     - 13.4, 6.9 ps earlier
   * - Skew tolerance between the clock pins at FF, late and early
     - 20.3, 27.4 ps
     - 50.3, 29.8 ps
     - 50.4, 28.3 ps
   * - Skew tolerance at SS, late and early
     - 53.2, 65.0 ps
     - 104.4, 72.8 ps
     - 103.8, 70.7 ps
   * - Delay buffers ahead of clock gates
     - 
     - 97 BUFx4
     - 99: 76 BUFx4, 14 BUFx6f, 3 BUFx8, 3 BUFx2, 2 BUFx10, 1 BUFx3
   * - Hold buffers
     - 
     - 2,179
     - 2,193
   * - Static IR drop, worst rail
     - 1.35%
     - 1.42%
     - 1.42% (VSS), 1.41% (VDD)
   * - Power at TT, workload
     - 79.8 mW
     - 81.6 mW
     - 81.6 mW: clock 7.5, sequential 10.6, combinational 9.8, macros 53.7, leakage 1.3 within them
   * - Views read by a top, worst difference from flat timing
     - +7.3 ps
     - +7.1 ps
     - +7.1 ps (SS setup, ``s_axis_ref1_tvalid``), 277 ports at SS and FF
   * - Detailed route, peak memory by the router
     - 25.2 GB
     - 45 min 51 s, 27,094.75 MB
     - 43 min 9 s, 27,120.69 MB

Setup gained 10.8 ps and the worst path moved from the basis generator to the solver's Gram read address. Hold at FF
lost 1.2 ps on a capture-macro write-data input, whose margin the macros' lead sets, and stays positive with the 8 ps
uncertainty in.

Router rule check
-----------------

``make lanes3-route-rule-check`` reports 818 markers of the same five rules as on the earlier layouts, on M1 to M5:
``Lef58EolKeepOut`` 532, ``Metal Spacing`` 146, ``Corner Spacing`` 76, ``Lef58SpacingEndOfLine`` 44 and ``Min
Width`` 20. All 818 have an edge within 100 nm of an edge of the checker's 3.99 um tiles, 721 within 30 nm, as on the
first layout (765, 672), and the sign-off's ``routing`` check passed. The markers were not examined one by one.

What failed or stays open
-------------------------

- The register move of commit 5dc57df picked the nearest buffer on the upper net as the new leaf, so a delay buffer
  ahead of a clock gate on such a net could have been taken for a leaf buffer. The script now takes only buffers
  whose loads are all registers. The tree stage rerun with it from the same placed database, in a copy of the build,
  wrote a database byte for byte equal to this layout's ``5_1_cts.odb``, so the signed-off layout is the one that the
  corrected script builds.
- The trim works on the global-route estimate, which still reads branches 29 to 43 ps late against extraction, so
  branch means on extraction spread wider than the ±7.6 ps left on the estimate.
- The tree stage now runs about 20 minutes, 12 of them in eight global routes.
- The broadcast nets are 11 um longer than at two lanes (first placement record). The 818 router markers were
  counted, not examined one by one.
- The clean-checkout release run of every release has not been made.
