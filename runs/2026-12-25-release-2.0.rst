Release 2.0: the 1,000 MHz grade from a clean checkout
=====================================================

The repository was cloned into a new folder with ``build/`` linked to an empty folder under ``/var/cache``, at
commit c5d9b7d, and ``make gds views`` built release 1.0 there (``THREADS`` = 8). Its route was stopped once while a
second detailed route ran on the machine, for memory, and taken up again from the global route, which its stage
checksums allow. The clone then moved to commit 6a6b77f, where ``make grade-grt`` built the grade to its global route,
and to 127a2e8, where ``make grade`` and ``make signoff`` ran side by side. No stage input of release 1.0 differs
between the three commits. After ``make signoff``, ``signoff run signoff/dpd_1000.toml --record`` ran on the same
build to write the grade's record rows.

Release 1.0 came out equal to the release: its placed, tree and global-route databases were compared byte for byte
with the release 1.2 build's, and its final DEF has the same checksum (76ae0d77...). The flow scripts had changed since
release 1.2 to take a grade's constraints, settings, hooks and outline, and these runs show that the 850 MHz stages did
not see it.

.. list-table:: ``make signoff`` on the clean checkout (102 min after release 1.0 and the grade were built)
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
   * - ``signoff/dpd.toml`` (1.0)
     - SIGNOFF PASS, 29 passed
     - all passed
   * - ``signoff/dpd_eco.toml`` (1.1)
     - SIGNOFF PASS, 30 passed
     - all passed, tolerance 20.3 and 27.4 ps at FF
   * - ``signoff/dpd_id.toml`` (1.2)
     - SIGNOFF PASS, 30 passed
     - all passed, tolerance 20.3 and 27.4 ps at FF
   * - ``signoff/dpd_1000.toml`` (2.0, second grade layout)
     - SIGNOFF FAIL: 29 passed, ``record`` failed because ``runs/signoff.csv`` had no row for ``dpd-1000``. With
       ``--record`` on the same build: SIGNOFF PASS, 29 passed, record written.
     - all passed but the skew tolerance: ``axi_clk`` may arrive 12.4 ps late at FF, against 15 ps

The grade's sign-off held release 1.0's ports, pins, pin order and outline in its frozen table, proved the grade's
netlist against the patched RTL's synthesis (``equiv``), ran the bench at 1,000 and 2,000 ps on the RTL and the routed
netlist, reading 0x44504402 at ``ID``, and took power and drop from that workload (DR-17, DR-18). Its ``size`` check
held the 100,000-cell ceiling of the grade's limits (DR-16). ``make test-id-1.2`` ran the grade's ``gatesim`` on the
1.2 netlist and failed it, with 38 lines of "register 0x000 reads 0x44504421, expected 0x44504402" (18 of 20 runs
passed; the two that read ``ID`` failed).

.. list-table:: Second grade layout against release 1.2 (clean-checkout run; 850 MHz figures from the release 1.2
   record)
   :header-rows: 1

   * - Figure
     - 1.2, 850 MHz
     - 2.0, 1,000 MHz
   * - Worst setup over ``func`` and ``shift``, SS, TT, FF
     - +41.5 ps
     - +13.3 ps (SS)
   * - Worst hold
     - +7.5 ps (FF)
     - +6.6 ps (SS), +9.6 ps at FF
   * - Placed cells, cell area, utilization
     - 70,980, 9,898.8 um2, 54.1%
     - 72,976, 10,080.5 um2, 54.9%
   * - SLVT share
     - 0.00%
     - 0.86%
   * - Clock-tree slew, SS
     - 70.8 ps
     - 77.5 ps
   * - Mean insertion, ``core_clk`` and ``axi_clk``, SS
     - 304.6 and 293.2 ps
     - 301.3 and 313.2 ps
   * - Mean insertion, ``core_clk`` and ``axi_clk``, FF
     - 178.9 and 171.8 ps
     - 177.7 and 183.3 ps
   * - ``core_clk`` skew at the registers, SS and FF
     - 43.7 and 34.7 ps
     - 46.6 and 31.2 ps
   * - Tolerated skew between the clock pins, FF, late and early
     - 20.3 and 27.4 ps
     - 12.4 and 32.6 ps
   * - Tolerated skew, SS, late and early
     - 53.2 and 65.0 ps
     - 34.0 and 77.8 ps
   * - Static drop, worst rail
     - 1.35%
     - 1.55%
   * - Power at TT on the workload
     - 79.8 mW
     - 90.4 mW
   * - Clock, sequential, combinational, macros, leakage
     - 7.2, 9.6, 9.2, 53.7, 1.2 mW
     - 8.5, 11.4, 11.1, 59.4, 1.3 mW
   * - Views read by a top, worst difference from flat timing
     - +7.3 ps
     - +7.0 ps (SS setup of ``s_axis_ref1_tvalid``)
   * - DRC windows, stock markers not judged
     - 52 of 260, 17,930
     - 52 of 260, 18,177

Power rose 13%, less than the 18% of the plan's estimate, because the macros' share, most of it the specification's
fixed macro powers, scales only with their own activity. The workload took 208.5 us against 245.2 us at 850 MHz.

The second layout's tree stage had taken one buffer out of the ``axi_clk`` delay chain (first routed layout record).
Extraction moved ``axi_clk`` from 34.8 to 11.9 ps behind ``core_clk`` at SS, and the late tolerance at FF from 3.4 to
12.4 ps, 5 ps short of the prediction and 2.6 ps short of the 15 ps required. The third layout (commit 2c8fcc1) takes
``axi_clk`` 20 ps ahead of ``core_clk`` at SS on the placement estimate, which removed a second buffer: 36.7 ps ahead
at SS and 21.1 ps at FF on the estimate. From the second layout's figures and the measured 23.6 ps (SS) and 13.8 ps
(FF) of one buffer, that predicts ``axi_clk`` about 12 ps ahead at SS and 8 ps at FF on the routed block, and about
26 ps late and 19 ps early tolerance at FF. It is rebuilt from the tree stage in the same clean checkout with ``make
signoff-2.0 SIGNOFF_FLAGS=--record``.

Third layout
------------

The clone moved to commit 1fc97b2 (the third layout's tree stage of 2c8fcc1 and records only), and ``make signoff-2.0
SIGNOFF_FLAGS=--record`` rebuilt the grade from its tree stage and signed it off in 77 minutes. The tree stage took
two buffers out of the chain, the router again finished with 0 violations, and the ECO stage swapped the same clock
buffer for its 81.8 ps pin. The sign-off gave SIGNOFF PASS, 29 passed, and wrote the record rows that are committed,
and every own check passed: the scan shift, the X-propagation run on the patched RTL, the Vt mix, the M7 tracks, the
pins and outline, the clock-tree slew, the insertion, the views alone and as a top reads them, and the skew
tolerance. Then ``signoff run signoff/dpd_1000.toml --release`` ran on the same build at commit 52959e0, with
``signoff/pending`` empty.

.. list-table:: Third grade layout against the second (release 2.0 run)
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout
   * - ``axi_clk`` delay buffers in the path
     - 10
     - 9
   * - ``core_clk`` minus ``axi_clk`` mean insertion, SS and FF
     - -11.9 and -5.6 ps
     - +13.7 and +9.3 ps
   * - Tolerated skew, FF, late and early
     - 12.4 and 32.6 ps
     - 27.8 and 31.2 ps
   * - Tolerated skew, SS, late and early
     - 34.0 and 77.8 ps
     - 60.7 and 77.4 ps
   * - Worst setup, SS
     - +13.3 ps
     - +13.6 ps
   * - Worst hold, SS and FF
     - +6.6 and +9.6 ps
     - +5.6 and +9.2 ps
   * - Placed cells, SLVT share
     - 72,976, 0.86%
     - 73,007, 0.87%
   * - Clock-tree slew, SS
     - 77.5 ps
     - 78.0 ps
   * - ``core_clk`` skew at the registers, SS
     - 46.6 ps
     - 45.8 ps
   * - Power at TT, static drop
     - 90.4 mW, 1.55%
     - 90.4 mW, 1.55%
   * - Views read by a top, worst difference from flat timing
     - +7.0 ps
     - +6.9 ps

The late tolerance came out 1.8 ps above the prediction and the early one 12 ps above it. The hold repair after the
tree mends every path short of its 15 ps margin, which most likely restored the paths from ``axi_clk`` into ``core_clk``
that the earlier ``axi_clk`` had narrowed; that was not traced path by path. The whole-layout rule check was not rerun on the third
layout, whose routing the sign-off's ``routing`` check passed.

Router rule check
-----------------

``make route-rule-check`` runs the detailed router's ``drt::check_drc`` over a whole layout in seven strips aligned
to its tiles. On the release 1.0, 1.1 and 1.2 layouts it reports the same 795 markers: ``Lef58EolKeepOut`` (526 on M2
to M5), ``Metal Spacing`` (141), ``Corner Spacing`` (61), ``Lef58SpacingEndOfLine`` (54) and ``Min Width`` (13). None
names a net that an ECO changed. Every marker has an edge within 100 nm of a tile edge of the checker (tiles of seven
0.57 um global-routing cells, 3.99 um), 702 of them within 30 nm. Each tile loads the shapes within about 4 um of itself, so
where that boundary passes between a via and its wire, the via is loaded without the wire and the checker sees a gap
in one net's metal. At ``_003334_`` on M4, for example, the marker is a 32 nm gap between two VIA34 pads, which the
DEF's wire ``( 125649 23916 ) ( 125721 * )`` fills. The 72 markers that name two nets are parallel runs at exactly
the minimum spacing, and the other 5 are notches inside a cell's own pin or two wires of one net 18 nm apart.

The sign-off's ``routing`` check runs the same checker, but at three tile sizes (17, 21.3 and 13.1 um) and keeps a
marker only where the same rule, layer and nets show at every size, because a true violation does not depend on the
tiling. On the 1.2 layout its 17 um pass found 153 markers and its 21.3 um pass 13, none in common, so it passed. The
margin of about 4 um was measured with shifted and resized tiles, not read in the router's source.

On the grade's second layout the same check (``make route-rule-check`` on a copy of the clean run's database) reports
961 markers of the same five rules, on M1 to M5: ``Lef58EolKeepOut`` 655, ``Metal Spacing`` 166, ``Corner Spacing``
60, ``Lef58SpacingEndOfLine`` 57 and ``Min Width`` 23. All 961 have an edge within 100 nm of a tile edge, 855 within
30 nm, as on the 850 MHz layouts, and the sign-off's ``routing`` check passed the layout. Its markers were not
examined one by one. A first run beside two sign-off runs was killed for memory.

The picture ``runs/layout_routed_1000.png`` is the third layout, from ``make grade-picture`` on the clean checkout's
build.
