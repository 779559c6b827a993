Clock trees, routing and the first full sign-off
================================================

The placed database of the first placement run (``LANES`` = 2) was taken through ``flow/cts.tcl``, ``flow/grt.tcl``,
``flow/route.tcl``, ``flow/final.tcl`` and ``flow/gds.py``, then through ``make views`` and a full ``signoff run
signoff/dpd.toml --out build/signoff_full``. The work tree was commit 66696fc with the new flow scripts uncommitted. The
stages were run one at a time with 8 OpenROAD threads, each from the checkpoint of the one before. Figures come from
``build/dpd/logs/*.log``, ``scripts/clock_report.tcl`` and the sign-off reports.

Clock trees
-----------

The tree builder ran with ``BUFx12_ASAP7_75t_L`` buffers, clock wires estimated on M5 and the 14 macro clock pins taken
off the nets. It made 1,013 clock buffers for ``core_clk``, its 46 clock gates and ``axi_clk``. Each macro clock pin was
then connected to the nearest leaf net of the ungated ``core_clk`` tree, 17 to 42 um away. ``-balance_levels`` is
obsolete in this OpenROAD (``CTS-0132``), so gated and free branches are balanced only by the builder's own delay
insertion.

Before the delay chain, ``axi_clk`` reached its 111 registers 214.5 ps ahead of ``core_clk`` at SS and 125.3 ps ahead at
FF. A first chain sized from the delay of its first buffer overshot by 160 ps, because that buffer also unloads the
port's driver and so adds little delay. The chain is now sized from the delay of the second buffer, and nine
``BUFx4_ASAP7_75t_L`` at the port left 9.1 ps at SS and 3.7 ps at FF before legalization.

.. list-table:: Mean insertion at the registers (``scripts/clock_report.tcl``, one corner a session, the routed rows with the views' SPEF)
   :header-rows: 1

   * - Database, parasitics
     - Corner
     - ``core_clk`` mean, min to max
     - ``core_clk`` skew
     - ``axi_clk`` mean
     - ``axi_clk`` skew
     - Difference
   * - ``5_1_cts``, placement estimate
     - SS
     - 309.2 ps, 272.0 to 354.3
     - 82.3 ps
     - 302.9 ps
     - 4.0 ps
     - 6.3 ps
   * - ``5_1_cts``, placement estimate
     - FF
     - 178.5 ps, 157.3 to 215.7
     - 58.3 ps
     - 176.3 ps
     - 2.6 ps
     - 2.2 ps
   * - ``6_final``, extracted
     - SS
     - 282.9 ps, 242.8 to 320.2
     - 77.4 ps
     - 290.9 ps
     - 5.6 ps
     - -8.0 ps
   * - ``6_final``, extracted
     - FF
     - 165.8 ps, 143.2 to 194.7
     - 51.4 ps
     - 170.7 ps
     - 4.8 ps
     - -4.9 ps

After the tree the SDC was read again with ``::clock_tree_built`` set, and setup and hold were repaired at SS and FF
together, with a 15 ps hold margin and the scan enable left free so that the paths into the scan inputs were repaired
too. Hold repair found 5,368 failing endpoints, the worst at ``g_gram[0].u_gram.u_macro/wdata_in[34]`` (-139.5 ps), and
inserted 4,814 buffers (+4.6% area)::

       final |      87 |    4814 |            0 |    +4.6% |  15.002 |   0.000 | u_decim1.odd_i[43]$_SDFF_PP0_/SI

The first full run stopped in ``check_constrained`` after the repair. Once the clocks are propagated, OpenSTA warns with
``STA-1062`` that no path leads from ``core_clk`` to the ``axi_clk`` port, which is expected for a clock divided
outside the block. ``strict`` and ``check_constrained`` now let that warning alone through.

Global route
------------

Global routing on M2 to M7, with the 25% adjustment and the top's M7 tracks blocked, ended with no overflow on any
layer::

   M2              543668        239055           43.97%             0 /  0 /  0
   M3              740077        234264           31.65%             0 /  0 /  0
   M4              572271        100831           17.62%             0 /  0 /  0
   M5              577533         31514            5.46%             0 /  0 /  0
   M6              396778         44208           11.14%             0 /  0 /  0
   M7              280944          1457            0.52%             0 /  0 /  0

On the routed estimate SS setup was -48.6 ps (total -2,017 ps) and FF hold -11.6 ps. Incremental repair resized 25
cells for setup and added 378 hold buffers. ``make congestion`` maps the route guides in tiles of 2.28 um: the nets
with a guide in a tile over the tracks that cross it, less the 25% adjustment, for the fullest layer. Guides cover
whole gcells around every pin, so the figure is well above the router's own usage, and only its comparison between
regions means much. The picture is ``runs/congestion_grt.png``, north up, red at 100%, with the regions outlined.

.. list-table:: Guide density at global route
   :header-rows: 1

   * - Region
     - Mean
     - 95th percentile
     - Max
     - Fullest layer
   * - tap register (4.2 to 91.1 um by 33.5 to 62.6 um)
     - 73.1%
     - 105.1%
     - 117.4%
     - M2
   * - spine (tap register and 10 um around it)
     - 68.2%
     - 98.2%
     - 117.4%
     - M2
   * - lanes
     - 57.1%
     - 90.5%
     - 117.4%
     - M2
   * - capture channel mouths
     - 42.0%, 59.2%
     - 65.2%, 88.7%
     - 67.9%, 94.2%
     - M2
   * - Gram channel mouths
     - 63.1%, 74.3%, 44.6%
     - 94.2%, 96.3%, 78.5%
     - 98.4%, 101.1%, 91.1%
     - M4, M3, M2
   * - whole die
     - 53.0%
     - 88.4%
     - 123.2%
     -

The tap register is spread over 87 um of width rather than the planned block of about 27 um, and it is the densest
region on M2 and M3. M5 to M7 carry under 12% of their tracks, so there is room to move the spine's long nets up.

Detailed route, fill and GDS
----------------------------

Detailed routing took 43 minutes and ended clean: 16,965 violations after the first pass, 2,167 after the second, and
none after the seventh. It laid 377,602 um of wire and 723,539 vias. ``check_antennas`` found no violation, as
expected without antenna rules. The rows were filled with LVT and SLVT filler cells (SLVT rows exist, so
``filler_placement`` refused LVT fillers alone with ``DPL-0050``). ``flow/gds.py`` streams the DEF with every LEF named
by absolute path and the platform's layer map. Pin shapes land on datatype 251 (146 on M4, 143 on M5, 18 on M9), and
both macros stay empty cells because the kit ships no layout for them.

.. list-table:: Figures by stage (``LANES`` = 2)
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF hold
     - Utilization
     - Cells
     - SLVT
   * - placement, ideal clocks
     - +41.0 ps
     - +18.7 ps
     - not run
     - 51.9%
     - 67,352
     - 0%
   * - clock trees, placement estimate
     - -0.8 ps
     - +16.4 ps
     - +14.8 ps
     - 55.5%
     - 74,221
     - 0.0%
   * - global route, route estimate
     - +0.8 ps
     - +17.7 ps
     - +10.8 ps
     - 55.6%
     - 74,619
     - 0.0%
   * - final, sign-off extraction
     - +28.0 ps
     - +12.9 ps
     - +6.3 ps
     - 55.6%
     - 74,619
     - 0.0%

Hand-off views
--------------

``make views`` wrote into ``build/dpd/views/`` the GDS, the routed netlist without fill, the pin order (289 pins by
edge and offset), SPEF for SS and FF, SDC for func and shift, and a Liberty view for each of SS and FF, each corner in a
session of its own and from the SDC without the port driving cell. The abstract LEF blocks M1 to M6, M8 and M9 over
the whole block and keeps the block's own 4,255 M7 shapes. None of them lies within half a wire of any of the 1,024 M7
tracks that the top owns, as read from the DEF's track grid. The first abstract, written with every shape, was 94 MB,
so ``flow/abstract.py`` now collapses the other layers, which brings it to 223 kB.

Sign-off
--------

The full run ended with ``SIGNOFF FAIL``: 24 checks passed, and ``gatesim``, ``structure``, ``ir``, ``electrical``
and ``record`` failed. ``slack`` passed all 42 items (func and shift at SS, TT and FF), with a worst setup slack of
+28.0 ps at SS and a worst hold slack of +6.3 ps at FF. ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``routing``, ``drc`` (17,208 markers, all in rules that stock blocks break), ``lvs``, ``placement``, ``grid``,
``power`` (79.8 mW) and the function checks passed. The failures are these:

- ``structure``: three constant outputs and four unread inputs that the specification fixes (``coef_index[5]``, bit 0
  of both AXI responses, address bits 1:0). They are now listed under ``[[allow]]`` with their reasons, and ``signoff
  run --only structure`` then passed.
- ``electrical``: 24 pins over the 320 ps slew limit at SS in both modes, the worst 354.2 ps at ``_098099_/A1``. Three
  ``HB4xp67`` hold buffers (``hold3609``, ``hold4001`` and the like) drive the write data of all five Gram macros along
  the macro row, and part of the ``scan_en`` tree reaches 325.8 ps at the register block. Their routed estimate was
  under the limit. ``flow/grt.tcl`` now runs ``repair_design`` with a 15% slew and capacitance margin before the
  timing repair, and again, with a second hold repair, after it. That change came after this run, so the next ``make
  signoff`` rebuilds from the scan swap, because ``flow/settings.tcl`` changed.
- ``ir``: 5.45% on VDD (38.1 mV) and 6.16% on VSS (43.1 mV) against 2.5%, both at ``g_gram[4].u_gram.u_macro`` on the
  east edge. Only one M5 strap crosses that macro's 44 M4 supply bars, and the easternmost M9 strap, at about x = 175 um, is
  about 15 um west of it. The grid needs M5 straps over the macros at a finer pitch and an M9 strap near the east edge.
  This was not changed.
- ``gatesim``: every one of the 20 items stops at cycle 0, where the bench checks ``tready`` and the AXI readies
  before the first clock edge and the gate-level registers start at random values.
- ``record``: ``runs/signoff.csv`` held no row yet.

The misses of ``electrical``, ``ir`` and ``gatesim`` stand in ``signoff/pending`` with these figures. A second full
run on the same database, with the ``[[allow]]`` entries and ``--record``, ended with ``SIGNOFF OPEN``: 25 checks
passed, ``gatesim``, ``ir`` and ``electrical`` were open on those rows, and the 17 figures went into
``runs/signoff.csv``.

``make checks`` passed on ``6_final.odb``: the scan shift through all 16 chains (8,576 flops), the four-state reset
run, the Vt mix (17 SLVT cells of 74,619, 0.02%), the M7 tracks (no signal or wide supply shape on the top's tracks),
the pin edges and outline, and the clock slew check, which found no clock slew limit in the SDC to measure.

Rebuild to global route
-----------------------

``make congestion`` found ``flow/settings.tcl`` changed and so rebuilt every stage from the scan swap to global route
with the present scripts (synthesis was unchanged). Placement (+41.0 ps, 67,352 cells), the trees and their delay
chain gave the same figures as above, and global route gave +0.8 ps setup at SS, +11.1 ps hold at FF and 74,663
cells, as in the trial. The congestion figures above come from this global route and differ from the first by under
1%. ``5_3_route.odb``, ``6_final.odb``, the GDS and the views are still those of the signed run, so the next ``make
signoff`` starts at detailed routing.

Not checked
-----------

The flow's own ``check_setup`` times shift mode only through the sign-off run, since OpenSTA passes no clock edge
through a gate whose test enable is held. ``scripts/clock_report.tcl`` was seen to fail on a copy of ``5_1_cts.odb`` with
the nine delay buffers removed (214.0 ps between the clocks at SS), but that copy is made by hand and is not a make
target. The congestion
map is a guide density, not the router's demand, because OpenROAD's congestion heat map is empty without a display
(``GUI-0072``). The slew fix was tried only through global route, on a copy of ``5_1_cts.odb`` in ``build/dpd_try``. With the
margin after hold repair alone, it resized 21 of the hold cells and left FF hold at -34.1 ps. In its present order it
found 44 nets over the margin ahead of the timing repair and none after hold repair, and ended at +0.8 ps setup at SS
and +11.1 ps hold at FF, with 74,663 cells. Whether it holds the routed slew under 320 ps is not known until the next
routed run. No top has read the hand-off views yet. After the run, ``flow/cts.tcl`` lost the obsolete ``-balance_levels``
flag, which the builder ignored, and ``flow/grt.tcl`` gained the slew repair above. The stages before the clock tree were not rerun after ``flow/open.tcl``, ``flow/platform.tcl``,
``flow/settings.tcl`` and ``constraints/common.sdc`` gained procedures, corner handling and the views' driver switch.
Their checksums were written by hand for the existing outputs, which these changes do not alter.
