Release 1.2: the ID version field by a functional ECO on the 1.1 layout, and its sign-off from a clean checkout
==============================================================================================================

Releases 1.0 and 1.1 both read 0x44504401 at ``ID``, so software could not tell which layout it ran on. Release 1.2
gives bits 7:0 of ``ID`` the release's major number in bits 3:0 and its minor number in bits 7:4, so that it reads
0x44504421 (interface specification, section Version field). The value differs from 0x44504401 in one bit that turns
on, bit 5. This record holds the change as patches, the ECO on the routed 1.1 database, what failed on the way, and
the release run: ``make signoff`` on a clean checkout, which signs off releases 1.0, 1.1 and 1.2, and ``signoff run
signoff/dpd_id.toml --release`` on the same build.

The change and its reference netlist
------------------------------------

``eco/1.2`` holds three patches: the ``BLOCK_ID`` constant of ``rtl/dpd_regs.sv``, the expected ``ID_VALUE`` of the
testbench ``tb/dpd_tb.sv``, and the expected ``ID`` read of the X-propagation bench of ``make check-xprop``. ``make
eco-1.2`` copies those files to ``build/dpd_id/src/``, applies the patches there and writes
``build/dpd_id/design.json``, which names the patched RTL and testbench and the unchanged rest. The checkout itself
is never patched, so ``make`` still rebuilds 1.0 and ``make eco-1.1`` the 1.1 ECO as released.

The patched RTL was synthesized with the 1.0 script, unchanged, into ``build/dpd_id/1_synth.v``. It has 65,223 logic
cells against 64,985 for 1.0: the new constant moves ABC's mapping of the whole read multiplexer and more, so a
resynthesized netlist could not be placed into the 1.1 layout. It serves only as the reference of ``equiv``.

The cone and the edit
---------------------

``flow/eco_id.py`` reads the 1.1 final database and the old and new ``BLOCK_ID`` values from the two copies of
``rtl/dpd_regs.sv``, and derives the edit for each bit that turns on:

- ``resp_rdata[5]`` is loaded through an ``OA21x2`` gate whose first term is an ``AND3x1`` gate (``_113204_``). Two
  inputs of that gate, ``net1435`` and ``net1453``, are shared by the read terms of every bit of this form, and
  qualify a register read. The third input, ``_055308_``, is the bit's register value, driven by an ``AO221x1`` gate
  whose five inputs are all used.
- The decode of register number 0 lies in the cones of the bits that ``ID`` already sets. The script evaluates every
  net of those cones over the 256 values of address bits 9:2 and keeps those that are 1 only at register 0:
  ``_054490_`` and ``_054514_``, both AND trees of the eight inverted address register outputs. It takes
  ``_054490_``.
- No gate of the bit's cone has an input on a tie net, and the ``AO221`` has no free input, so no metal-only edit
  exists. One ``OR2x2_ASAP7_75t_L`` (LVT) gate, ``eco_id_or_5``, now takes ``_055308_`` and ``_054490_``, and its
  output ``eco_id_value_5`` replaces ``_055308_`` at the ``AND3``'s C input. When register 0 is read the old value is
  0 at bit 5, so the OR gives exactly the new function.
- The gate needs six sites. The nearest run of fill with room for it is three ``FILLER_ASAP7_75t_L`` cells
  (``FILLER_76_2358``, ``FILLER_76_2360``, ``FILLER_76_2362``, two sites each) in the row below the ``AND3``, 0.27 um
  from it. They are removed, the gate stands on exactly their sites at (128.412, 21.600) um, and ``filler_placement``
  found no gap to fill. No other cell is moved, resized or removed, and no gate loses its purpose.

The cell count that the goals allow follows from this: one gate for the one bit that turns on, and no filler added,
so ``cells_added`` is at most 1. The sign-off's cell figures and its ``placement`` item leave fill cells out, so the
three displaced fillers count as neither removed nor moved (``cells_removed`` at most 0), and the frozen table needs no
exception for them. A first run that listed them under ``except`` failed ``frozen`` with "3 frozen.except names that
match no change".

Routing the changed nets
------------------------

The 1.1 method, every other net held as fixed metal while the changed nets are routed, is now one step,
``flow/eco_route_nets.py``, which both ECO scripts call with their nets and which can run alone on a database and a
list of nets. Four problems were met on the way to a clean 1.2 route:

1. The router runs without pin access (with the held nets, pin access crashed in 1.1), and the added gate had none:
   it stopped on an assertion in ``GuideProcessor::coverPins``.
2. ``pin_access`` on the whole block before the nets were held took 189 s, after which ``detailed_route`` stopped with
   DRT-1231 on ``u_basis_gen.square_i[12]$_DFF_P_/SE``, a pin that the edit does not touch. The router groups cells
   by master, orientation and offset to the M1 tracks, so the added gate now takes the pin access group of a placed
   ``OR2x2`` of its group (group 3, 60 cells). It routed with 0 router violations.
3. Its first sign-off failed ``routing`` and ``drc`` on one corner spacing on M2 and M3 between the rerouted decode
   net ``_054490_`` and the held net ``_055489_`` at (128.44, 25.79) um, where two V2 vias stand 8 nm apart at their
   corners. The router, which saw ``_055489_`` as special metal, had reported nothing. The step now reruns the
   router's rule check (``drt::check_drc``) around the rerouted nets in a copy of the result with every net regular.
   A held net that a violation names is routed again with the others, and any other violation in that area must be
   present in the database before the edit as well. In the same session the check found nothing, because the router
   keeps its own view of the block, and a second ``detailed_route`` in that session stopped with DRT-0053, so both the
   check and the next round run in new sessions.
4. ``evalTclString`` returns a Tcl error as text rather than raising it: ``pin_access`` with the deprecated layer
   options printed DRT-0511 and the script went on. Every Tcl command of the ECO scripts now goes through a wrapper
   that fails on an error.

In the second round ``_055489_`` was routed with the other three nets and the check found no violation of the
rerouted nets. Four violations in the area (an end-of-line rule on M4 of ``_003334_``, which the edit does not touch)
are in the 1.1 database as well, and the sign-off's ``routing`` check, which judges the whole block, passes them. The
1.1 ECO's area holds nine such violations, equally present in 1.0.

.. code-block:: text

   eco: register number 0 decoded on _054490_, _054514_; using _054490_
   eco: no tie net in the cone of bits [5], so each takes one OR2x2_ASAP7_75t_L
   eco: bit 5: eco_id_or_5 at (128.412, 21.600) um, 0.27 um from _113204_, on 3 fillers; _113204_/C now takes _055308_ OR _054490_
   eco: round 1: Corner Spacing between _054490_ and _055489_ at (128.4350, 25.7760) - (128.4380, 25.7940) on Layer M2
   eco: round 2: rule check of (125.17, 18.74, 129.94, 29.18) um: 0 violations of the routed nets, 4 others, all in the start as well
   eco: routed 4 nets; 71610 other nets keep their wires, every cell keeps its master and place

``flow/eco_net_diff.py`` against the 1.1 DEF lists the result: ``_054490_`` and ``_055308_`` changed connections and
routing, ``_055489_`` changed routing, ``eco_id_value_5`` is new, all on M1 to M3 and the vias V1 and V2, and four
components differ (the three fillers and the gate). The stage takes about 3 minutes with both rounds.

The 1.1 ECO, rebuilt through the new step, gives a DEF byte for byte equal to the release 1.1 run's
(``2a1b285f...``), and a rebuild of 1.2 after the last change to the step gave the same 1.2 DEF as before it.

Timing of the changed bit
-------------------------

``scripts/id_paths.tcl`` reports the worst setup and hold slack of each register reached through the decode net, on
each layout's extracted views, one corner a session (development build). Of the 33 registers only ``resp_rdata[5]``
moved by more than 4 ps:

.. list-table:: Slack into ``resp_rdata[5]`` in ps
   :header-rows: 1

   * - Corner
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - SS
     - +563.8
     - +560.1
     - +277.8
     - +158.5
   * - FF
     - +838.2
     - +836.4
     - +138.4
     - +75.9

Hold falls because the new path from the address registers through ``_054490_`` and the OR gate is shorter than the
old worst one. The other decode loads lost 1.5 to 3.7 ps of setup to the added load.

The sign-off configuration
--------------------------

``signoff/dpd_id.toml`` includes the same locked limits and repeats the 1.0 configuration but for the design
(``build/dpd_id/design.json``, the patched RTL and testbench), ``files.synth`` (the patched synthesis), the files of the
1.2 layout, the frozen table and the goals. The frozen table compares the 1.2 database with the 1.1 one and keeps
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and the layers M4 to M9 and V3 to
V9, which the ECO leaves unchanged. ``base_layers``, ``logic`` and ``netlist`` are not kept, since a gate is added.
The goals bound ``cells_added`` at 1 and ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0, and record
``nets_rerouted``.

In the development build the configuration gave SIGNOFF PASS, 29 passed, ``record`` writing its rows. ``equiv``
proved the 1.2 netlist against the patched synthesis: 87 of 87 outputs and 8,580 of 8,580 registers' next states,
clocks and resets, and 902 macro inputs, with nothing left in ``points.txt``; its ABC proof took 9 s. ``rtl`` proved
it against the patched RTL (8,598 registers).

The test of the change
----------------------

The patched testbench reads ``ID`` in its ``resets`` and ``axi`` runs. In the 1.2
configuration ``bench`` ran it on the patched RTL and ``gatesim`` on the patched synthesis and the 1.2 netlist from
three random starts and from all ones, and every run passed. ``make test-id-1.1`` (``tests/id/run.sh``) runs the same
``gatesim`` on the 1.1 netlist (``-D id=build/dpd_eco``) and requires it to fail on the ``ID`` read. It did: 18 of 20
items passed, and ``final/test=resets,seed=3`` and ``final/test=axi,seed=4`` failed from all four starts, with 38
errors of the form

.. code-block:: text

   ERROR at cycle 25: register 0x000 reads 0x44504401, expected 0x44504421

``make test-frozen-1.2`` moves one inverter by one site in a copy of the 1.2 database; the frozen check failed its
``placement`` item (18 of 19 passed), as required. ``make test-frozen-1.1``, now calling the shared script with the
1.1 configuration, failed its copy as before (16 of 18).

Release run
-----------

A fresh clone beside the project's other checkouts, with ``build/`` linked to an empty folder, first ran ``make gds
views`` at commit e63abf5 (the release 1.1 records), which rebuilt release 1.0 in 1 h 29 min while the ECO was being
developed on the same machine (detailed routing about 52 min). The 1.0 DEF is byte for byte that of the release 1.0
and 1.1 runs. The checkout was then moved to commit 6ab64e9 and ``make signoff`` started. It rebuilt nothing of 1.0,
gave SIGNOFF PASS on ``signoff/dpd.toml`` and passed every own check on 1.0, and was stopped during the 1.1 ECO's
routing when the ECO step was changed (commit 8ca5585, section Routing the changed nets). The checkout was moved to
8ca5585, which changes only the three ECO routing scripts, and ``make signoff`` was run again from the start. It
rebuilt nothing of 1.0 (no 1.0 stage input changed) and took the 1.1 chain measurement and tap of the stopped run,
whose inputs were unchanged, and exited 0 after 1 h 22 min.

.. list-table:: Wall time of the second ``make signoff`` (file dates in the build)
   :header-rows: 1

   * - Part
     - Time
   * - ``signoff run signoff/dpd.toml``
     - 14 min
   * - own checks on release 1.0
     - 9 min
   * - 1.1 ECO: routing, GDS and views
     - 6 min
   * - ``signoff run signoff/dpd_eco.toml``
     - 12 min
   * - own checks on release 1.1, the tolerance check last
     - 10 min
   * - 1.2: patched sources, synthesis (1 min), ECO (3 min), GDS and views
     - 8 min
   * - ``signoff run signoff/dpd_id.toml``
     - 13 min
   * - own checks on release 1.2, the tolerance check last
     - 10 min

Verdicts:

- ``signoff run signoff/dpd.toml``: SIGNOFF PASS, 29 passed, ``record`` compared with the committed rows.
- ``signoff run signoff/dpd_eco.toml``: SIGNOFF PASS, 30 passed, ``frozen`` among them. The rebuilt 1.1 DEF is byte for
  byte the release 1.1 run's.
- ``signoff run signoff/dpd_id.toml``: SIGNOFF PASS, 30 passed, among them ``equiv`` (87 outputs, 8,580 registers and
  902 macro inputs proved; the ABC proof took 7 s), ``rtl``, ``bench`` and ``gatesim`` on the patched sources,
  ``frozen`` (19 of 19: placement, clock tree, ports, pins, pin order, outline and 13 layers with 0 changes),
  ``goals`` (1 cell added, 0 removed, resized or moved, 4 nets rerouted) and ``record`` (19 items compared). antenna,
  rebuilt, levels and faults were not applicable. The 1.2 DEF is byte for byte that of the development build.
- Every own check passed on all three layouts: ``check-scan``, ``check-xprop`` (on the patched RTL and bench for
  1.2), ``check-vt``, ``check-m7``, ``check-pins``, ``check-clock-slew``, ``check-clock-insertion``, ``check-views``
  and ``check-views-top``, and on 1.1 and 1.2 the skew tolerance check.
- In the development build, ``make test-checks`` caught every broken input, and ``make test-frozen-1.1``, ``make
  test-frozen-1.2`` and ``make test-id-1.1`` failed as required.

``signoff run signoff/dpd_id.toml --release --out build/signoff_release_id`` on the same build ended in SIGNOFF
PASS: 30 passed, ``equiv``, ``frozen``, ``goals`` and ``record`` (19 items, compared) among them, antenna, rebuilt,
levels and faults not applicable, nothing open (``signoff/pending`` is empty), in 11 min 41 s.

Before and after
----------------

.. list-table:: Release 1.2 against release 1.1 (release runs)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``ID``
     - 0x44504401
     - 0x44504421
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 0, 0, 0, 0 against 1.0
     - 1, 0, 0, 0 against 1.1 (three fillers displaced)
   * - nets rerouted
     - 2 of 71,613
     - 4 of 71,614
   * - placed cells, cell area
     - 70,979, 9,898.7 um2
     - 70,980, 9,898.8 um2
   * - worst setup, SS ``func``
     - +41.5 ps
     - +41.5 ps
   * - worst hold, FF
     - +7.5 ps
     - +7.5 ps
   * - tolerance to skew between the clock pins, FF / SS
     - 20.3 late, 27.4 early / 53.2, 65.0 ps
     - 20.3 late, 27.4 early / 53.2, 65.0 ps
   * - clock-path slew SS / TT / FF
     - 70.8 / 64.3 / 63.3 ps
     - 70.8 / 64.3 / 63.3 ps
   * - ``axi_clk`` insertion below ``core_clk``, SS / FF
     - 11.3 / 7.0 ps
     - 11.3 / 7.0 ps
   * - static drop VDD / VSS
     - 1.35% / 1.26%
     - 1.35% / 1.26%
   * - power at TT
     - 79.78 mW
     - 79.78 mW
   * - views against flat timing, worst
     - +7.3 ps
     - +7.3 ps
   * - DRC, LVS, routing, pins, outline, free M7 tracks
     - pass
     - pass

Open
----

- ``flow/eco_id.py`` handles version bits that turn on only. A bit that turns off would need the register-0 term
  taken out of logic that ``ID`` may share with other registers (bit 0 with ``LANES``).
- The added gate's pin access is copied from a placed cell of its group rather than computed for it. The router and
  the sign-off's routing check passed it.
- The router, with other nets held as special metal, does not see every rule against that metal; the rerun of its
  rule check in a copy stands in. Its box is the rerouted nets' extent plus 1 um.
- The unit bench of the control unit still expects 0x44504401, because it tests the frozen RTL. The 1.2 RTL is run
  by the sign-off's bench, gate-level runs and mutants, and by ``check-xprop`` with the patched X-propagation bench.
- Releases 1.0 and 1.1 cannot be told apart by ``ID``.
