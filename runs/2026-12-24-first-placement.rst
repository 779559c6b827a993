First placement
===============

The flow was run from the synthesized netlist through global placement, scan stitching, repair and detailed
placement with ``make place``, first at ``LANES`` = 3 on commit 12a4a74 and then at ``LANES`` = 2 on commit 115dc73,
both with the flow scripts still uncommitted in the working tree. Timing is at SS in func mode with ideal clocks, scan
flops, clock gates, the 5% derates and the 30 ps setup uncertainty. The figures below come from
``build/dpd/logs/4_3_place.log`` and ``check_floorplan``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 3
     - ``LANES`` = 2
   * - Logic cells at synthesis
     - 74,131
     - 64,985
   * - Core, um
     - 204.17 x 128.52
     - 194.40 x 122.04
   * - Utilization at the floorplan
     - 51.6%
     - 51.8%
   * - Utilization after placement
     - 51.8%
     - 51.9%
   * - Worst setup slack
     - +58.3 ps
     - +41.0 ps
   * - Total negative slack
     - 0
     - 0
   * - Placed cells (taps and macros aside)
     - 76,788
     - 67,352
   * - SLVT share
     - 0%
     - 0%

The picture ``runs/layout_placed.png`` is ``build/dpd/4_3_place.png`` from the ``LANES`` = 2 run.

At ``LANES`` = 2 the endpoints within 100 ps of failing lie in the basis generator (27, worst +41.0 ps), the solver
(26, +68.2 ps), lane 0 (18, +58.3 ps) and the Gram macro wrappers (5, +54.8 ps). ``repair_timing`` found no setup
violation (``RSZ-0098``), so no cell was swapped to SLVT.

Power grid
----------

pdngen could not join the M6 straps to the M8 straps directly above them. With ``add_pdn_connect -layers {M6 M8}``,
with or without ``-ongrid M7``, it stopped with::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (253.6380, 162.0090) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The grid is now drawn by pdngen without that connection, and ``flow/pdn.tcl`` adds its own via stacks: VIA67 and
VIA78 on one point with a 32 nm by 70 nm M7 landing, on a free M7 track every 1.92 um along each strap. At
``LANES`` = 2 that is 4,140 stacks, and ``check_power_grid`` reports every shape on VDD and VSS connected. The check
script confirms that every M7 supply shape is 32 nm wide and on a free track.

Constraints
-----------

The first early sign-off run failed ``sdc`` on ports that carry a delay in a mode for which the limits give no budget,
for example::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
   fail driver/shift: axi_clk, axi_rst_n, coef_ready and 162 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The delays are needed, because without them the scan ports in func and the functional ports in shift are unconstrained.
``signoff/dpd.toml`` now gives those ports their budgets: the scan ports 0.47 ns in func, the functional ports their
func budgets in shift, and the clocks and resets their driver. ``make signoff-early`` then gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing, on both the globally placed and the placed database.

Floorplan check
---------------

``make check-floorplan`` passed on the globally placed and on the placed database at ``LANES`` = 2. ``make
test-check-floorplan`` fed it eleven broken inputs (a macro lowered by 1 um, a 6 um capture channel, an unmirrored
macro, a coefficient pin on the west edge, an open M7 track of the top, a cut chain, two crossed chain heads, an
axi_clk flop in a core_clk chain, a chain ending on a flop fed from another clock, a floorplan crowded after sizing and
an 8 um Gram channel setting). The check failed on each of them with the intended finding, on both databases.

Run time
--------

On development netlists of 74,000 to 85,000 cells, timing- and routability-driven global placement took 10.5 to 12.5
minutes, and timing-driven alone 6.5 minutes. The routability mode was dropped to keep ``make ci-flow`` near 10 minutes (9 minutes 59 seconds at
``LANES`` = 2, synthesis to early sign-off). Congestion is therefore not judged until global routing is run.

Other faults met on the way: ``insert_buffer`` crashed (signal 11 in ``makeNewInstName``) when it had to name the
buffer on ``scan_en`` itself, and does not when ``-buffer_name`` is given. ``save_image`` aborted without a display
until ``QT_QPA_PLATFORM=offscreen`` was set.

Not checked
-----------

Hold, clock trees, global and detailed routing, DRC, IR drop and timing at FF were not run. The global placer reports
``Timing-driven: worst slack -9.4e-10`` (``GPL-0106``) in both of its iterations at either lane count, although the
placed design meets setup with 41 ps to spare. The cause of that figure was not found. Shift mode is timed only by the
early sign-off run, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1.
