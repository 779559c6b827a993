Three-lane derivative: first synthesis, floorplan and placement
===============================================================

The derivative was run with ``make lanes3-place`` at commit 72700cd and ``make lanes3-grt`` at 7e81e2c, ``THREADS`` =
8, in ``build/dpd_lanes3``: the 850 MHz flow at ``LANES`` = 3 with the sources of ``patches/3.0``, an outline sized from
its own synthesis, release 1.0's pins carried to the new edges, and the hooks of ``flow/lanes3``. Timing is at SS in
``func`` with scan flops, clock gates, the 5% derates and the 30 ps setup uncertainty, with ideal clocks at placement
and propagated clocks after the tree. The path classes come from ``scripts/path_classes.tcl``, run as ``make
lanes3-path-classes`` runs it, on ``build/dpd_lanes3/4_3_place.odb``, and for the two-lane column on release 1.0's
placed database from the release 2.0 build.

Function
--------

``signoff run signoff/dpd_lanes3.toml --only lock,design,bench`` passed all three (14 of 14 bench items). The workload
prints ``gram_lanes 3``, 48,161 Gram cycles (94 passes and the conversion, against 71,709 at two lanes) and 31,423
solve cycles, which is 144,483 lane-cycles against the limit of 150,000. The drop-out run's random drop-outs and push
stalls both gave the 32 coefficients of the uninterrupted run bit for bit, with the same Gram and solve cycle counts.

``tests/id/run.sh build/gatesim_3.0_on_1.2 signoff/dpd_lanes3.toml lanes3=BUILD_1.2`` (``make test-id-3.0`` in a
build that holds release 1.2) simulated the derivative's bench on the 1.2 netlist. It fails as it must: 18 of 20
gatesim items passed, and 38 lines read ``register 0x000 reads 0x44504421, expected 0x44504403``.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis record
     - Derivative
   * - Logic cells
     - 74,131
     - 74,186 (4,155 buffers, 345 ties and 9,379 flops aside)
   * - Cell and macro area
     - 12,820 um2
     - 12,834.4 um2
   * - Area after the scan swap
     -
     - 10,766.0 um2 of cells, 2,809.0 um2 of macros
   * - Core
     -
     - 204.39 x 128.52 um (476 rows), 26,268.20 um2
   * - Die
     -
     - 206.55 x 130.68 um, 26,991.95 um2
   * - Starting utilization and aspect
     -
     - 51.68%, 1.590

The floorplan check (``scripts/check_floorplan.tcl`` on ``4_2_scan.odb``) passed: starting utilization and aspect
within its 0.5 points of 52% and 1.6, nine macros in their pairs with 7 and 9 um channels, 289 pins on their edges,
1,076 of 3,227 M7 tracks blocked for the top, 5,940 M7 supply landings, and 16 scan chains.

The macro row leaves a 38.83 um west strip and 12.33 um between groups. The grid placed 11 M9 pairs at 19.788 um pitch,
0.60 um and 1.11 um inside the west and east core edges, with the east pair at x = 199.56 um over ``u_gram4``. The
pin stage placed 102, 44 and 143 pins on the west, east and south edges, each edge in release 1.0's order, at most
0.024 um from its fraction of the edge. The stage stops if an edge's order changes or two pins share a track. ``make
test-pins-3.0`` shows it stopping on a copy of release 1.0's pins with ``scan_in[10]`` moved onto ``scan_in[0]``
(``pins: the bottom edge does not keep the order``).

Tap register
------------

A fence region for the tap register (``dbRegion``, exclusive, a square at 60% and then at 45% fill) made global
placement diverge both times (``GPL-0307``): the region's overflow stayed at 1.67 and 2.14 through 330 and 420
iterations. The tap register's 1,024 flops are therefore placed before global placement as a fixed array by bit, every
other row, centred below the capture macros and 15 um under them. For comparison, the same flow without the array was
placed once (not a make target, ``build/l3_nofence``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (two lanes)
     - Three lanes, free
     - Three lanes, array
   * - Tap register flops, width x height
     - 86.89 x 29.16 um
     - 64.64 x 38.34 um
     - 27.86 x 28.08 um
   * - Longest column net of lane 0, 1, 2
     - 52.9, 40.0 um
     - 43.1, 29.4, 41.1 um
     - 29.2, 15.4, 40.4 um
   * - Longest broadcast net
     - 92.5 um
     - 116.5 um
     - 103.8 um
   * - Worst setup, SS, ideal clocks
     - +41.0 ps
     - +55.3 ps
     - +53.7 ps
   * - Placed cells
     - 67,352
     - 76,994
     - 76,569

Net lengths are half perimeters through buffers and inverters. The farthest lane's column nets (40.4 um) are as long
as lane 1's at two lanes (40.0 um), and the broadcast nets, which reach one more lane, are 11 um longer (103.8 um
against 92.5 um). The spine paths have over 900 ps of slack, so neither length binds.

Placement
---------

Placement met the period without SLVT cells at +53.7 ps, within the plan's 5% of the period. No class fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 1,000 ps
     - Worst, three lanes
     - Worst, two lanes
     - Worst path, three lanes
   * - logic, Gram macro wrapper 0
     - 78
     - +53.7 ps
     - +54.8 ps
     - ``u_solver.column[0]`` to ``g_gram[0].u_gram.rd_addr[6]``
   * - logic, solver
     - 1,029
     - +57.6 ps
     - +68.2 ps
     - ``u_solver.column[0]`` to ``u_solver.read_loc[8]``
   * - logic, top level
     - 784
     - +60.0 ps
     - +83.2 ps
     - ``u_acc_to_fp32.norm_mantissa[0]`` to ``acc_wr_data[62]``
   * - logic, converter
     - 757
     - +61.2 ps
     - +125.4 ps
     - ``norm_mantissa[0]`` to ``real_part[30]``
   * - logic, basis generator
     - 2,125
     - +79.1 ps
     - +41.0 ps
     - ``square_i[73]`` to ``envelope[25]``
   * - logic, lanes 1, 2, 0
     - 400, 392, 412
     - +91.8, +92.6, +111.8 ps
     - +103.4 (lane 1), +58.3 ps (lane 0)
     - ``x_re`` to ``ri_low`` and ``ri_high``
   * - macro read
     - 194
     - +284.1 ps
     - +246.1 ps
     - ``u_cap_ref1.u_macro/rd_out[16]`` to ``u_basis_gen.target_0[32]``
   * - ports
     - 187
     - +316.2 ps
     - +386.2 ps
     - ``coef_ready`` to ``coef_index[2]``
   * - macro write
     - 568
     - +427.5 ps
     - +341.6 ps
     - ``u_capture_ctrl.sample_index[2]`` to ``u_cap_ref1.u_macro/addr_in[6]``
   * - ``pipe_en`` to the clock gates
     - 45
     - +732.7 ps
     - +652.0 ps
     - ``pipe_en`` to ``g_lane[1].u_lane.u_cg_multiply.u_icg/ENA``
   * - spine to lanes 0, 1, 2
     - 32 each
     - +927.3, +928.3, +928.1 ps
     - +939.7, +935.3 ps
     - ``bcast_value[1]`` to ``x_re[1]`` of each lane

``signoff run signoff/dpd_lanes3.toml --early build/dpd_lanes3/4_3_place.odb`` passed lock, placement, constrained,
exceptions and sdc (38,946 timed endpoints, 4 exceptions).

Clock tree
----------

The tree stage swapped six clock drivers for their SLVT twins at 60.0 to 93.9 ps on the placement estimate, and then
split the three nets that stayed over 60 ps, each into two halves under a clock buffer: two ``gclk_stream`` branches
of the basis generator and of lane 0's ``gclk_accumulate``, and one ``gclk_convert`` branch of the converter, whose
driver stood 40 um from its eight leaf buffers (92.7 ps after the swap). No clock net but the ``core_clk`` port net
(81.1 ps, driven by the port) is then over 60 ps on the estimate. The 60 ps target leaves 20 ps under the 80 ps limit
because on the 1,000 MHz grade's third layout extraction read single clock nets up to 15.5 ps slower than its tree
stage's estimate (``scripts/clock_net_slews.tcl`` on the grade's ``5_1_cts.odb`` and on its ``6_final.odb`` with the
SS SPEF, compared by ``scripts/compare_slews.py``: ``clknet_4_6_0_core_clk_regs`` 62.4 ps estimated, 78.0 ps extracted).

``axi_clk`` was taken 28.3 ps ahead of ``core_clk`` at SS and 13.9 ps at FF on the estimate, with nine delay buffers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - Utilization
   * - Tree
     - +16.0 ps
     - +26.5 ps
     - +15.0 ps
     - 79,936
     - 53.6%
   * - Global route, before repair
     - -42.4 ps (TNS -558.7 ps)
     - +23.0 ps
     - -4.4 ps
     -
     -
   * - Global route
     - +0.3 ps
     - +23.0 ps
     - +14.9 ps
     - 80,109
     - 53.7%

Global routing ended with no overflow, 536,562 um of wire and 20.4% of the M2 to M7 resources used (M2 44.2%).
``make lanes3-congestion`` gives the global route's use by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean
     - 95th percentile
     - Max
     - Fullest layer
   * - tap register
     - 82.5%
     - 97.9%
     - 110.5%
     - M3
   * - spine (tap register and 10 um around it)
     - 78.2%
     - 110.4%
     - 121.6%
     - M2
   * - lanes
     - 60.8%
     - 91.6%
     - 122.1%
     - M2
   * - Gram channel mouths
     - 58.7%, 66.5%, 40.7%
     - 82.5%, 85.5%, 76.9%
     - 88.9%, 88.0%, 96.3%
     - M3, M4, M2
   * - whole die
     - 52.6%
     - 89.5%
     - 122.1%
     -

The compact tap register is the densest region, as it was at two lanes spread out (73.1% mean over the tap register
there). With no overflow and setup met at global route, the run went on to detailed routing.

Replay of the released placements
---------------------------------

The new scripts leave the 850 MHz and 1,000 MHz stages unchanged. In a fresh clone at 453b8f3 with an empty build
folder, ``make place`` rebuilt release 1.0's ``1_synth.v``, ``2_1_scan``, ``2_2_floorplan``, ``2_3_macros``,
``2_4_pins``, ``3_pdn``, ``4_1_global``, ``4_2_scan`` and ``4_3_place`` databases byte for byte equal to the release
2.0 build's. In the session's build, ``make grade-place`` rebuilt the grade from synthesis to ``4_3_place.odb``, every
file byte for byte equal to release 2.0's.
