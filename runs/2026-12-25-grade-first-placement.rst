1,000 MHz grade: first placement and global route
=================================================

The grade was run with ``make grade-grt`` at commit c5d9b7d, ``THREADS`` = 8: the 850 MHz flow with the grade's
constraints (``constraints/1000``), the patched ``ID`` and release 1.0's outline and pins, and no other change. The
flow's repair at each stage had SLVT cells on offer. Timing is at SS in ``func`` with scan flops, clock gates, the 5%
derates and the 30 ps setup uncertainty, with ideal clocks at placement and propagated clocks after the tree. The
path classes come from ``scripts/path_classes.tcl`` (``make grade-path-classes``) on ``build/dpd_1000/4_3_place.odb``
and, for the 850 MHz column, on release 1.0's placed database.

Synthesis and floorplan
-----------------------

Synthesis maps for delay at 1,000 ps with the 850 MHz script. The netlist came out 0.25% larger, and the grade starts
at 51.89% in the 850 MHz die, inside the floorplan check's 0.5 points of 52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (release 1.0)
     - 1,000 MHz
   * - Logic cells at synthesis
     - 64,985
     - 65,297
   * - Cell and macro area at synthesis
     - 11,599.1 um2
     - 11,627.9 um2
   * - Core
     - 194.40 x 122.04 um
     - 194.40 x 122.04 um (taken from 1.0)
   * - Starting utilization
     - 51.77%
     - 51.89%

Placement
---------

Placement met the period without SLVT: ``repair_timing`` sized and buffered 1,820 more cells than at 850 MHz and left
the worst endpoint at +0.4 ps. No class fails. The macro reads, which the plan budgets apart (DR-15), are at +58.2 ps,
and the macro writes at +233.5 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 1,000 ps
     - Worst, 1,000 MHz
     - Worst, 850 MHz
     - Worst path at 1,000 MHz
   * - logic, Gram macro wrapper 0
     - 142
     - +0.4 ps
     - +54.8 ps
     - ``u_solver.column[0]`` to ``g_gram[0].u_gram.rd_addr[6]``
   * - logic, basis generator
     - 5,034
     - +1.4 ps
     - +41.0 ps
     - ``square_part[27]`` to ``square_i[95]``
   * - logic, lane 0
     - 1,088
     - +2.2 ps
     - +58.3 ps
     - ``x_im[3]`` to ``ii_high[21]``
   * - logic, solver
     - 2,038
     - +5.8 ps
     - +68.2 ps
     - ``u_fma.guard`` to ``result[2]``
   * - logic, lane 1
     - 1,055
     - +6.4 ps
     - +103.4 ps
     - ``ii_high[0]`` to ``sum_re[33]``
   * - logic, top level
     - 1,436
     - +9.9 ps
     - +83.2 ps
     - ``push_im[24]`` to ``coef_q[14]``
   * - logic, converter
     - 1,249
     - +24.1 ps
     - +125.4 ps
     - ``norm_mantissa[0]`` to ``real_part[30]``
   * - macro read
     - 351
     - +58.2 ps
     - +246.1 ps
     - ``u_cap_ref1.u_macro/rd_out[16]`` to ``u_basis_gen.target_0[32]``
   * - ports
     - 290
     - +170.1 ps
     - +386.2 ps
     - ``coef_ready`` to ``coef_index[0]``
   * - macro write
     - 568
     - +233.5 ps
     - +341.6 ps
     - ``u_capture_ctrl.sample_index[13]`` to ``u_cap_ref1.u_macro/addr_in[5]``

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (release 1.0)
     - 1,000 MHz
   * - Worst setup, SS, ideal clocks
     - +41.0 ps
     - +0.4 ps
   * - Placed cells (taps and macros aside)
     - 67,352
     - 69,172
   * - Utilization
     - 51.9%
     - 52.6%
   * - SLVT share
     - 0%
     - 0%

Clock tree and global route
---------------------------

The placed timing was within 5% of the period, so the run went on. The tree's insertion equals the 850 MHz one
(331.6 ps at SS against 332.5 ps), and ``axi_clk`` needed eleven delay buffers instead of ten.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (release 1.0)
     - 1,000 MHz
   * - Setup after the tree, SS
     - +21.1 ps
     - +0.4 ps
   * - Hold after the tree, FF
     - +14.7 ps
     - +14.8 ps
   * - Setup at global route before repair, SS
     - -17.8 ps, total -165 ps
     - -47.9 ps, total -10,511 ps
   * - Setup at global route after repair, SS
     - +1.6 ps
     - -2.5 ps, total -5.0 ps
   * - Hold at global route after repair, FF
     - +8.1 ps
     - +13.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Utilization after global route
     - 54.1%
     - 54.9%
   * - SLVT share after global route
     - 0%
     - 0.9%

Global route left two endpoints 2.5 ps short with no overflow. At 850 MHz the routed and extracted block came out
about 40 ps better than the global route's estimate, so the run went on to detailed routing unchanged.
