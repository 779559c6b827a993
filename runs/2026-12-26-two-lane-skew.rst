Two-lane clock tree trimmed below 50 ps of register skew, and releases 1.0 to 1.2 laid out again
================================================================================================

The two-lane layouts of the mended RTL (``runs/2026-12-26-mended-rtl.rst``, and release 1.2 in
``runs/2026-12-26-release-1.2-mended.rst``) measured 56.9 ps of ``core_clk`` skew at the registers at SS and 32.6 ps
at FF by ``check-clock-insertion``, against the plan's 50 ps at SS and FF. This run changes the two-lane tree stage
once, lays release 1.0 out again from that stage on the same build (``build/`` linked to a folder under
``/var/cache``, whose synthesis and placement databases are those of the mended-RTL release run), applies the 1.1
and 1.2 ECOs to it, and signs off all three. Releases 2.0 and 3.0 keep their layouts.

Where the skew came from
------------------------

A scratch script, not kept, read the extracted SS arrival at each register of the earlier 1.0 layout, grouped by
branch head (clock gate, or the register tree's root) and by the buffers above each register:

- The gated branches' means lay from 294.9 to 329.7 ps. The tree stage's balance had padded them in whole delay
  buffers and left 25 of them 10 to 22 ps from their target at SS, and the clock-slew step then swapped drivers for
  their SLVT twins and added second drivers, with nothing balanced again after it.
- The register tree's 1,724 registers spread from 275.9 to 317.7 ps by themselves: its sixteen level-4 subtrees had
  means from 278.2 to 313.3 ps, so the builder's own tree was 35 ps apart between subtrees on extraction.
- ``u_basis_gen.u_cg_stream`` (417 registers) spread over 37.5 ps inside its branch.

A trim of whole branch means, as the derivative's tree stage does, would have left the register tree's spread in
place. A model of the trim on the extracted arrivals (each branch offset by one pad of 17.7 to 26.8 ps, three rounds)
gave about 47 ps for whole branches and about 33 ps with every branch of more than 256 registers split into its
subtrees; splitting further, to 64 or 16 registers a branch, gained 1 to 4 ps for three to eight times the pads.

The change
----------

Commit a269919. ``flow/cts_branch_trim.tcl`` (new) holds the derivative's branch trim, moved from
``flow/lanes3/cts_before_repair.tcl`` unchanged, which now sources it. Where ``trim_split_sinks`` is above zero, the
trim first replaces each branch of more than that many registers by the subtrees below its first fork, again until
none is over or none can split. A fork splits only where every load of its net is a clock buffer; the macros'
mouth buffers stay branches of their own, and a subtree with no register is not a branch. The two-lane tree stage
(``flow/cts.tcl``) now runs the clock-slew step and this trim, with ``trim_split_sinks`` at 256, right after the
balance and ahead of the scan restitch and the ``axi_clk`` match, so that the match sees the trimmed tree; before,
the slew step ran after the match and nothing trimmed the two-lane tree.

The derivative runs the same code with ``trim_split_sinks`` unset (no split), and the grade reads neither step, but
both tree stages' inputs changed. Both were run again: ``build/dpd_1000/5_1_cts.odb`` and
``build/dpd_lanes3/5_1_cts.odb`` came out byte for byte equal (sha256 before and after), so no later stage of 2.0
or 3.0 ran again.

Tree stage of release 1.0
-------------------------

::

   cts: 7 clock net drivers swapped and 4 second drivers added for a slew over 74 ps on the route estimate; worst core_clk at 93.0 ps
   cts: pad delays at SS on the route estimate: BUFx2=22.8, BUFx3=20.1, BUFx4=26.8, BUFx4f=19.2, BUFx5=23.2, BUFx6f=17.8, BUFx8=24.2, BUFx10=21.7, BUFx12=23.5 ps
   cts: 15 branches over 256 sinks split, 89 branches to trim
   cts: before the trim branch means -31.0 to +15.3 ps from the median 354.8 ps at SS on the route estimate
   cts: after 35 changes branch means -9.6 to +15.1 ps from the median 354.8 ps at SS on the route estimate
   cts: SS axi_clk insertion 346.1 ps after 11 delay buffers, -2.0 ps from core_clk
   cts: FF axi_clk insertion 201.3 ps after 11 delay buffers, -1.9 ps from core_clk

The 35 changes were 19 delay buffers added (16 ahead of subtrees of split branches, 3 ahead of clock gates) and 16
resized, all in one round; the next round found no change worth 2 ps. The branch left 15.1 ps late has no delay
buffer to take away (a subtree of a split branch, which can only gain one). The four subtrees that feed only macro
mouth buffers were left out. The tree stage took 7 min 22 s.

Global route: +1.2 ps setup and +20.9 ps hold at SS, +15.0 ps hold at FF, no overflow, 71,261 cells, 54.2%.
Detailed route: 39 min 53 s, 0 violations.

The routed block's ECO stage then failed. With both corners loaded it read a hold miss of -0.4 ps at SS from
``scan_in[12]`` into ``u_solver.u_fma.merge_x[20]/SI`` (scan enable free, as in the repairs), and the same path at
+11.5 ps with SS alone: the port budgets count from the register nearest the mean arrival at every corner of the
session, and with two corners that is another register (``g_lane[1].u_lane.acc[126]`` against ``bcast_value[11]``),
whose early arrival is 12 ps earlier. The sign-off times each corner in a session of its own. The stage now decides
its swaps with both corners loaded as before, and ``flow/eco_judge.tcl`` (commit 62a6fc1) judges the result one corner a session and
fails on any setup, hold or slew miss:

::

   eco: worst slack -0.4 ps with both corners loaded
   eco_judge: SS setup worst 31.6 ps, hold worst 9.7 ps, 0 pins over their slew limit
   eco_judge: FF setup worst 414.8 ps, hold worst 3.3 ps, 0 pins over their slew limit

No cell was swapped. The judge was seen to fail once on a bad input: on the 1.0 database with the 1,000 MHz grade's
constraints (``SDC_DIR=constraints/1000``) it read -144.4 ps of setup at SS and stopped with an error.
``make grade-eco`` and ``make lanes3-eco`` ran again with the new stage and wrote
``5_4_eco.odb`` byte for byte equal to the earlier ones (sha256), so their final stages did not run again.

Register skew and clocks, extracted
-----------------------------------

``make check-clock-insertion`` on each layout (``build/checks``, ``build/checks_eco``, ``build/checks_id``):

.. list-table:: ``core_clk`` at the registers in ps
   :header-rows: 1

   * - Layout
     - SS min to max
     - SS skew
     - FF min to max
     - FF skew
   * - 1.0 before this run
     - 275.9 to 332.9
     - 56.9
     - 163.9 to 196.5
     - 32.6
   * - 1.0
     - 286.3 to 331.1
     - 44.7
     - 167.4 to 200.3
     - 32.9
   * - 1.1 and 1.2
     - 286.3 to 331.0
     - 44.7
     - 167.4 to 200.3
     - 32.9

The sign-off's own ``clock_skew_ns`` figure reads 44.7 ps on all three. The mean ``axi_clk`` insertion in 1.0 is
27.1 ps later than the ``core_clk`` one at SS and 14.2 ps at FF (the limit is 30 ps), where the earlier 1.0 had 14.1
and 11.7 ps: the match is made on the placement estimate, which the trim's pads move differently from extraction.
The worst clock-tree pin slew is 75.3 ps at SS, 71.5 ps at TT and 71.6 ps at FF (``check-clock-slew``), at the
input of ``clkbuf_leaf_2_u_acc_to_fp32.gclk_convert``, whose driver the slew step swapped to SLVT at 80.1 ps on the
route estimate; the earlier layout's worst was 63.4 ps.

Releases 1.1 and 1.2
--------------------

``make eco-1.1`` measured the chain and chose to skip one buffer again (``build/dpd_eco/tap.txt``, predicted 19.5 ps
late and 19.0 ps early at FF), and routed the two nets with 0 violations. ``check_clock_tolerance.sh`` then read
16.0 ps late and 23.6 ps early at FF, and 42.5 and 65.0 ps at SS. The mean ``axi_clk`` insertion in 1.1 is 8.5 ps
later than ``core_clk``'s at SS and 3.4 ps at FF.

``make eco-1.2`` first failed: with the edit held to M4, none of 19,357 edits gave the reference's function, because
the register-0 decode ``_054722_``, the net that the edit needs, now has a wire on M5 in the 1.1 layout. The ECO now
routes on M5 at most (``ECO_ROUTE_TOP=M5``, commit dae980f), as the 1.1 ECO does, and ``signoff/dpd_id.toml`` holds M6 to M9 and the
vias V5 to V9 in its ``[frozen]`` table. It chose and proved the same edit as before:

::

   eco: 337 nets in the cones, 66 may select an OR2 and 62 an AND2 within M5
   eco: resp_rdata[5]: 4 of 22424 edits give the reference's function on the vectors
   eco:   AND2x2_ASAP7_75t_L of _055452_ and _054722_ on _113543_/A1, 3.67 um from the select's driver: proved equal
   eco: the edited layout's 32 read-data inputs are proved equal to the reference's
   eco: routing 3 nets took 30 s, 0 violations

Three nets changed (``flow/eco_net_diff.py``): ``_054722_`` (its M5 wire and V4 via gone, now on M1 to M4),
``_055452_`` (now up to M4) and the new ``eco_id_value_5``.

Sign-off and checks
-------------------

.. list-table:: Sign-off on this build
   :header-rows: 1

   * - Release
     - ``--record``
     - ``--release``
     - Own checks
   * - 1.0
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - all passed (``make checks``)
   * - 1.1
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 16.0 ps late and 23.6 ps early at FF
   * - 1.2
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 16.0 ps late and 23.6 ps early at FF

The ``--record`` runs wrote the 1.0, 1.1 and 1.2 rows of ``runs/signoff.csv``. On 1.2 ``frozen`` held the placement,
the clock tree, ports, pins, pin order, outline and M6 to M9 against the 1.1 database, and ``goals`` found one cell
added and none removed, resized or moved.

.. list-table:: Layout figures, release 1.2 (sign-off report and ``make layout-figures``)
   :header-rows: 1

   * - Figure
     - This run
     - Before
   * - worst setup
     - +31.6 ps (``func``, SS)
     - +33.2 ps
   * - worst hold
     - +3.3 ps (FF, ``cap_wr_data[77]`` to ``g_lane[0].u_lane.y_re[16]``)
     - +2.2 ps
   * - placed cells, area
     - 71,262 cells, 9,929.3 um2, 54.2%
     - 71,249, 9,926.9 um2
   * - hold buffers
     - 2,327
     - 2,334
   * - ``core_clk`` tree
     - 1,031 ``BUFx12_ASAP7_75t_L``, 11 ``BUFx12_ASAP7_75t_SL``, 120 delay buffers (87 ``BUFx4``, 18 ``BUFx6f``,
       5 ``BUFx10``, 3 ``BUFx2``, 3 ``BUFx5``, 2 ``BUFx4f``, 2 ``BUFx8``), 9 ``BUFx16f``, 46 clock gates
     - 1,033, 11, 101 ``BUFx4``, 9, 46
   * - ``axi_clk`` delay chain
     - 11 ``BUFx4_ASAP7_75t_L``, none swapped to SLVT
     - 7 LVT and 4 SLVT
   * - worst pin slew
     - 311.0 ps at FF, 309.2 ps at SS, against 320 ps
     - 293.0 ps at SS
   * - worst register clock pin slew, TT
     - 44.2 ps, against 60 ps
     - 50.3 ps
   * - power at TT on the workload
     - 80.0 mW (clock 7.3, sequential 9.7, combinational 9.2, macros 53.7, leakage 1.2)
     - 79.9 mW
   * - static drop
     - 1.40% VDD, 1.27% VSS
     - the same
   * - views against flat timing (``check-views-top``)
     - -3.3 to +4.3 ps at SS, -2.9 to +3.2 ps at FF
     - the same

Then ``scripts/watch_memory.sh build/release_memory_h.log make signoff`` at commit 2a6f0ff, on the same build,
ran every configuration's sign-off and own checks: SIGNOFF PASS on 1.0 (29 passed), 1.1, 1.2, 2.0 and 3.0 (30
each), every own check passing on the five layouts, exit status 0 after 1 h 17 min 5 s, memory in use at most
28.3 GiB. ``.ci/run`` passed beside it on a fresh clone at the same commit with an empty home folder, in 19 min 10 s.

Times: the ``--record`` runs took 12 min 27 s (1.0) and 20 min 10 s (1.1, with another sign-off run beside it); the
1.2 run's time includes its wait for the sign-off lock. The checks took 10 to 18 minutes a layout.

What is open
------------

- ``make signoff`` ran in one piece on this build only, not from an empty build.
- The ``axi_clk`` match is still made on the placement estimate, which put 1.0's ``axi_clk`` 27.1 ps after
  ``core_clk`` at SS on extraction, 2.9 ps inside the 30 ps limit. 1.1's tap brings it to 8.5 ps.
- The worst clock-tree pin slew rose to 75.3 ps at SS against the 80 ps limit: the slew step's route estimate read
  that net under its 74 ps target.
- The trim cannot speed up a subtree of a split branch, so the latest branch stays 15.1 ps past the median on the
  route estimate; FF skew (32.9 ps) did not improve.
- The 1.2 edit now changes M5 and the via V4 as well, as the 1.1 ECO may.
