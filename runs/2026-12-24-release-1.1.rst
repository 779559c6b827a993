Release 1.1: a metal-only clock ECO on the 1.0 layout, and its sign-off from a clean checkout
=============================================================================================

Release 1.0 left the block a one-sided window for skew between its clock pins: at FF, ``axi_clk`` could reach its
pin at most 6.7 ps after ``core_clk`` (the hold from ``core_clk`` to ``axi_clk``, the block's worst hold slack) and up
to 39.7 ps before it. The window is set by the chain of ten ``BUFx4_ASAP7_75t_L`` delay buffers that the tree stage
put at the ``axi_clk`` pin. This record holds the metal-only ECO that moves the window, the ways of rerouting that
failed first, and the release run: ``make signoff`` on a clean checkout, which signs off release 1.0 and then the ECO
layout, and ``signoff run signoff/dpd_eco.toml --release`` on the same build.

The edit
--------

``make eco-1.1`` runs three steps on the 1.0 final database ``build/dpd/6_final.odb`` and writes into
``build/dpd_eco/``:

1. ``flow/eco_clock_measure.tcl``, once at SS and once at FF, reads the 1.0 database with its views' SPEF and writes
   the chain, each buffer's rising arrival at its input and output, the hold slack between the clocks and both clocks'
   mean insertion at the registers (``chain_SS.txt``, ``chain_FF.txt``).
2. ``flow/eco_clock_tap.py`` predicts, for each tap, the four tolerances and the insertion difference, and chooses the
   tap (``tap.txt``).
3. ``flow/eco_clock_route.py`` moves the loads of the chain's last buffer to the output net of the tap buffer, routes
   the changed net alone, checks that nothing else changed, and writes ``6_final.odb``, ``6_final.def`` and
   ``6_final.v``; ``flow/eco_net_diff.py`` then compares the DEF with 1.0's net by net (``nets_changed.txt``).

The GDS and the views follow with the 1.0 flow's own scripts (``flow/gds.py``, ``flow/views.tcl``,
``flow/abstract.py``) pointed at the ECO folder.

.. list-table:: Delay of each chain buffer, rising, on the extracted 1.0 layout (``chain_SS.txt``, ``chain_FF.txt``),
   from the pin
   :header-rows: 1

   * - Buffer
     - SS, ps
     - FF, ps
   * - ``axi_clk_delay_93394``
     - 25.3
     - 14.6
   * - ``axi_clk_delay_83393``
     - 25.6
     - 14.8
   * - ``axi_clk_delay_73392``
     - 25.5
     - 14.8
   * - ``axi_clk_delay_63391``
     - 25.7
     - 14.9
   * - ``axi_clk_delay_53390``
     - 25.6
     - 14.8
   * - ``axi_clk_delay_43389``
     - 25.6
     - 14.8
   * - ``axi_clk_delay_33388``
     - 25.5
     - 14.8
   * - ``axi_clk_delay_23387``
     - 25.5
     - 14.8
   * - ``axi_clk_delay_13386``
     - 25.5
     - 14.8
   * - ``axi_clk_delay_03385`` (last, drives the 21 um net to the root buffer ``clkbuf_0_axi_clk``)
     - 30.4
     - 16.9

Feeding the root k buffers earlier hands the long net, and with it the last stage's delay, to the tap buffer, so the
root sees the clock earlier by k ordinary stages: the arrival at the last buffer's input less that at the tap
buffer's input. Added to the 1.0 hold slack between the clocks (late tolerance), taken from it (early tolerance) and
added to the insertion difference, that gives the split of each tap:

.. list-table:: Predicted split of each tap, ps (``tap.txt``; allowed: every tolerance at least 15 ps and the mean
   insertions within 30 ps at SS and FF)
   :header-rows: 1

   * - Buffers skipped
     - SS late
     - SS early
     - FF late
     - FF early
     - ``core_clk`` minus ``axi_clk`` insertion, SS / FF
     - Allowed
   * - 0 (release 1.0)
     - 30.0
     - 85.9
     - 6.7
     - 39.7
     - -10.7 / -5.9
     - no
   * - 1
     - 55.5
     - 60.4
     - 21.5
     - 24.9
     - 14.8 / 8.9
     - yes
   * - 2
     - 81.1
     - 34.9
     - 36.3
     - 10.1
     - 40.3 / 23.7
     - no
   * - 3
     - 106.6
     - 9.3
     - 51.2
     - -4.8
     - 65.9 / 38.5
     - no

Skipping one buffer is the only allowed tap, and also the most even at FF (3.4 ps apart predicted, 7.1 ps measured);
skipping two would leave 10.1 ps early at FF and put the insertions 40 ps apart at SS. The measured split on the ECO
layout (below) is within 1.2 to 2.5 ps of the prediction: the tap buffer now drives both the long net and the skipped
buffer's input.

The edit moved one load, ``clkbuf_0_axi_clk/A``, from ``axi_clk_delay_0_net3365`` to ``axi_clk_delay_1_net3366``.
``axi_clk_delay_03385`` keeps its input on ``axi_clk_delay_1_net3366`` and drives nothing.

Routing the changed nets alone
------------------------------

The detailed router routes every regular net that it is given, and a new session on a routed database gives it all
of them. The ECO therefore makes every other net special for the routing, with a copy of its wires as special wires
that the router takes as fixed metal, routes the changed net globally and in detail alone, then deletes the copies and
makes the nets regular again. Four attempts led there:

1. Incremental global routing (``global_route -start_incremental``, the two nets' wires destroyed,
   ``-end_incremental``) and ``detailed_route`` on the 1.0 database, with a tap chosen by hand for the trial (two
   buffers skipped) at 6 threads: track assignment took every net (286,324 vertical and 200,841 horizontal wires), the
   first iteration reported 191 violations at 30% and ``DRT-1231`` on a pin that the edit had not touched
   (``u_basis_gen.square_i[12]$_DFF_P_/SE``), memory reached 22 GB, and it made no progress past 40% for several
   minutes. It was stopped after about 12 minutes.
2. Every other net held as special metal: the router read the held nets' global-route guides and stopped with
   ``DRT-0218`` (guide not connected). The guides are now taken off for the routing and put back afterwards.
3. The router routed the net in 6 s with no violation, then crashed (signal 11) in
   ``drt::io::Writer::updateDbAccessPoints`` while writing the pin access it had computed anew. No cell moves in this
   ECO, so the routing now keeps 1.0's access points (``detailed_route -no_pin_access``).
4. The router deleted the wires of every special net when it wrote its result: the stage's own comparison found
   71,607 held nets changed, and failed. Each held net's wire is now detached for the routing and attached again.

The fifth run passed. In the release run the router took 21 s and the whole stage 67 s at 8 threads (15 s and 53 s in
the development build, with less else running); the comparison
of every other net's wire data (a digest of its opcodes and values before and after) found all 71,611 unchanged, the
supply nets' special wires unchanged, and every cell with its master, place and orientation. ``flow/eco_net_diff.py``
found 2 of 71,613 nets changed and no component changed:

- ``axi_clk_delay_0_net3365``: its load and its wire removed (it had M1 to M5 and V1 to V4).
- ``axi_clk_delay_1_net3366``: the new load, routed 34 um on M1 to M5 and V1 to V4 with the clock nets'
  non-default rule ``CTS_NDR_48``, mostly on M5 and M4.

The fallback of the ECO specification, removing the skipped buffer, was not needed.

The frozen table
----------------

``signoff/dpd_eco.toml`` includes the same locked limits as ``signoff/dpd.toml``, names the ECO's database and GDS,
and compares them with ``build/dpd/6_final.odb`` in a ``[frozen]`` table. Its first run in the rebuilt 1.0 build
failed ``frozen`` on two counts:

- ``layers`` listed the layers that the ECO touches (M1 to M5, V1 to V4), as the ECO specification asks. The command
  holds the layers that ``layers`` names unchanged, so each of them failed on the two nets. The table now names the
  layers that the ECO leaves alone, M6 to M9 and V5 to V9, so the check proves that the grid, the top's M7 tracks and
  everything above M5 are untouched. The touched layers are those in the list above.
- ``clock_tree`` found its two expected changes: the root buffer on a new driver, and the last chain buffer off the
  tree. Both are listed under ``except`` with the reason; the rest of both trees is held.

With that, ``frozen`` passes 18 of 18 items (base layers, placement, logic, clock tree, ports, pins, pin order,
outline and the nine layers) and gives ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of 0,
each a goal with a maximum of 0, and ``nets_rerouted`` of 2.

``make test-frozen-1.1`` moves one cell (``_065801_``, an ``INVx1_ASAP7_75t_L``, by one site) in a copy of the ECO
database and runs the ECO configuration's ``frozen`` check on it: SIGNOFF FAIL, ``frozen`` failing ``base_layers``
(the cell gone from 4.266, 114.48 and new at 4.32, 114.48) and ``placement`` (the move), 16 of 18 items passing.

The tolerance check
-------------------

The sign-off does not measure the tolerance to skew between the clock pins. ``scripts/checks/check_clock_tolerance.sh``
runs ``scripts/layout_figures.tcl`` at SS and FF on a final database with its views' SPEF, and
``scripts/checks/clock_tolerance.py`` reads the four hold slacks between the clocks and fails on any under 15 ps or
missing. ``make checks-1.1`` runs it on the ECO layout. ``make test-checks`` runs it on the 1.0 layout, which must
fail, and it does: ``FAIL FF axi_clk may reach its pin 6.7 ps late against core_clk``.

Before and after
----------------

Release 1.0's figures are those of the release 1.0 configuration in the same run (equal to the release 1.0 record),
release 1.1's those of the ECO configuration and the own checks on the ECO layout.

.. list-table:: Release 1.0 and release 1.1, ps unless stated
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - ``axi_clk`` may be late at its pin, SS / FF (hold ``core_clk`` to ``axi_clk``)
     - 30.0 / 6.7
     - 53.2 / 20.3
   * - ``axi_clk`` may be early at its pin, SS / FF (hold ``axi_clk`` to ``core_clk``)
     - 85.9 / 39.7
     - 65.0 / 27.4
   * - worst setup, ``func`` SS / TT / FF
     - +41.5 / +359.5 / +473.0
     - +41.5 / +359.5 / +473.0
   * - worst hold, ``func`` SS / TT / FF
     - +8.9 / +10.4 / +6.7
     - +8.9 / +10.4 / +7.5
   * - worst setup, ``shift`` SS / TT / FF
     - +1,156.7 / +1,159.1 / +1,162.6
     - +1,156.7 / +1,159.1 / +1,162.6
   * - worst hold, ``shift`` SS / TT / FF
     - +8.9 / +10.4 / +6.7
     - +8.9 / +10.4 / +7.5
   * - ``axi_clk`` mean insertion at the registers, SS / FF (skew)
     - 315.3 (5.5) / 184.8 (4.7)
     - 293.2 (5.6) / 171.8 (4.7)
   * - ``core_clk`` mean insertion at the registers, SS / FF (skew)
     - 304.6 (43.7) / 178.9 (34.7)
     - 304.6 (43.7) / 178.9 (34.7)
   * - ``core_clk`` minus ``axi_clk`` mean insertion, SS / FF (``check-clock-insertion``, within 30)
     - -10.7 / -5.9
     - +11.3 / +7.0
   * - worst clock-path slew, SS / TT / FF (limit 80)
     - 70.8 / 64.3 / 63.3
     - 70.8 / 64.3 / 63.3
   * - static drop VDD / VSS
     - 1.35% / 1.26%
     - 1.35% / 1.26%
   * - power at TT on the workload
     - 79.78 mW
     - 79.78 mW
   * - router violations
     - 0
     - 0 (whole block in ``routing``; 0 in the ECO stage)
   * - nets rerouted
     - 
     - 2 of 71,613
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - vias / wire length
     - 707,371 / 374,154.9 um
     - 707,369 / 374,155.1 um
   * - views read by a top, worst setup top minus flat at SS
     - +7.3
     - +7.3

The worst hold is no longer on a crossing: at FF it is +7.5 ps from ``cap_wr_data[32]`` into the data input of the
macro ``u_cap_ref2.u_macro``, a ``core_clk`` path that the ECO does not touch. At SS it is +8.9 ps from ``scan_in[12]``,
as in 1.0.

The release run
---------------

A fresh clone of commit 25087e9 beside the project's other checkouts, with ``build/`` linked to an empty folder, ran
``make signoff`` at 8 threads. While its 1.0 stages ran (during detailed routing), the checkout was moved to commit
e330624, which changes only the ECO configuration's frozen table, the record rows of the ECO configuration and two
messages of the ECO scripts, and no input of a 1.0 stage (make's content sums of every 1.0 stage were unchanged). The
target then rebuilt nothing of 1.0 a second time, and exited 0 after 2 h 11 min 44 s of wall time. Other runs shared
the machine for most of it (the ECO's first sign-off, the failure tests and the routing trials above), so the
times are not clean figures: detailed routing took 62 min against 33 min alone earlier in the session.

.. list-table:: Wall time of the release run's parts (file dates in the build)
   :header-rows: 1

   * - Part
     - Time
   * - release 1.0, synthesis to the hand-off views
     - 1 h 22 min (detailed routing 62 min)
   * - ``signoff run signoff/dpd.toml``
     - 13 min
   * - own checks on release 1.0
     - 8 min
   * - ECO: measurement, tap, routing (67 s, of which the router 21 s), GDS and views
     - 6 min
   * - ``signoff run signoff/dpd_eco.toml``
     - 13 min
   * - own checks on the ECO layout, the tolerance check last
     - 12 min

Verdicts:

- ``signoff run signoff/dpd.toml``: SIGNOFF PASS, 29 passed (``record`` compared its 19 items with the committed
  rows, which it did not rewrite), and frozen, antenna, rebuilt, levels and faults not applicable. The 1.0 DEF equals,
  byte for byte, that of the rebuilt 1.0 build in which the ECO was developed, and setup (+41.5 ps) and hold
  (+6.7 ps) equal the release 1.0 record's.
- ``signoff run signoff/dpd_eco.toml``: SIGNOFF PASS, 30 passed, ``frozen``, ``goals`` and ``record`` among them, and
  antenna, rebuilt, levels and faults not applicable. Of its 103 figures, all but the RTL simulation time equal those
  of the ECO's first sign-off in the development build, and the ECO's DEF is byte for byte that build's.
- Every own check passed on both layouts: ``check-scan``, ``check-xprop``, ``check-vt``, ``check-m7``,
  ``check-pins``, ``check-clock-slew``, ``check-clock-insertion``, ``check-views`` and ``check-views-top``, and on the
  ECO layout the skew tolerance check (``scripts/checks/check_clock_tolerance.sh``) too.
- ``make test-checks`` (in the development build) caught every broken input, the 1.0 layout under the tolerance check
  among them, and ``make test-frozen-1.1`` failed the moved cell as described above, in the development build and
  again in the release build.

Release bars
------------

``signoff run signoff/dpd_eco.toml --release --out build/signoff_release_eco`` on the same build ended in SIGNOFF
PASS: 30 passed, ``frozen``, ``goals`` and ``record`` (19 items, compared) among them, antenna, rebuilt, levels and
faults not applicable, nothing open (``signoff/pending`` is empty), in 10 min 1 s.

Open
----

- The window moves by whole buffers: 20.3 ps late and 27.4 ps early at FF, 7.1 ps apart. The last chain buffer stays
  on the die, driving nothing.
- The ``ID`` register is unchanged, so software cannot tell 1.1 from 1.0.
- Whether one of the 52 drc windows of the run held the two rerouted nets was not established. The sign-off's
  ``routing`` check, the router's own rule check on the whole block, and the ECO stage's router found no violation.
- The ECO specification asked that the frozen table's ``layers`` name the touched layers; the command holds the named
  layers unchanged, so the table names the untouched ones (section The frozen table).
- The method of holding every other net as fixed metal serves the clock edit only. The 1.0 flow's own ECO stage still
  swaps Vt only.
