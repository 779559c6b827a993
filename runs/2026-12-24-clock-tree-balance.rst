Clock tree balance, macro clocks and scan order
================================================

The signed block (clean-checkout sign-off record, commit 64e3329) met every limit, but its clock tree had three
faults that a production hand-off would not accept. This record holds their diagnosis, the fixes in ``flow/cts.tcl``,
``flow/clock_balance.tcl`` and ``flow/scan_order.tcl``, the experiments at the tree stage that chose them, and the full
flow and sign-off run of the working tree that followed. The clean-checkout run of the new scripts is in the release
1.0 record.

Diagnosis
---------

Macro clock pins. The macros' clock pins sit at the top of their pin channels (y = 121 to 123 um), and the old
script hung them on the nearest leaf of the builder's gate tree, measured from the macro's bottom edge. Those leaves
were 50 to 75 um away, and one leaf drove six Gram clock pins of 25 fF each. With a trial limit of 60 ps on the clock
paths, the project's slew check read on the signed layout::

    slew: core_clk 10633 tree pins, worst 573.3 ps at g_gram\[0\].u_gram.u_macro/wclk, limit 60.0 ps, 48 over
    slew: core_clk 10633 tree pins, worst 545.8 ps at g_gram\[0\].u_gram.u_macro/wclk, limit 60.0 ps, 21 over   (TT)
    slew: core_clk 10633 tree pins, worst 530.9 ps at g_gram\[0\].u_gram.u_macro/wclk, limit 60.0 ps, 18 over   (FF)

The macro views carry no transition limit, so the sign-off's electrical check had nothing to hold these pins to. The
Gram clocks also arrived 90 to 140 ps after the registers at FF (placement estimate), which made the worst hold endpoint
before repair a Gram input (``g_gram[0].u_gram.u_macro/wdata_in[34]``, -139.5 ps).

Gated branches. The builder puts the 46 clock gates on a tree of their own and balances it against the register tree
with delay buffers. Before repair, the branch means spread from 274 to 349 ps at SS (the register tree's own at
305 ps), and ``core_clk`` skew at the registers was 82 ps at SS and 58 ps at FF.

Scan order. The chains were stitched by location before the tree existed, so 5,712 of the 8,560 scan hops crossed
from one clock leaf to another, most of them between gated branches. A hop under one leaf has its clock path in common
up to the leaf buffer; a hop between branches sees the skew and the 5% derates of two clock paths. Classified before
repair at FF, with the flow's 15 ps hold margin (tree-stage experiment on the signed placement):

.. list-table:: Scan hops under the hold margin at FF before repair, by clock relation
   :header-rows: 1

   * - Hop
     - Endpoints
     - Mean slack
     - Below 0 ps
   * - same leaf
     - 20
     - +14.6 ps
     - 0
   * - same gated branch, other leaf
     - 841
     - +12.0 ps
     - 15
   * - across branches
     - 3,380
     - +1.9 ps
     - 1,154

Fixes
-----

- The macros stay off the builder's tree. Each pin channel gets a ``BUFx12`` at its mouth, fed from the input net of
  the nearest register-tree leaf, and each macro a ``BUFx16f`` 1.5 um from its clock pins.
- ``flow/clock_balance.tcl`` measures each branch's mean arrival (each gate's registers, the register tree, each mouth
  buffer's macros) at SS and FF. It moves branches more than 5 ps after the register-weighted median ahead of the
  builder's delay buffers, a mouth buffer up the register tree within 60 um, and then delays every early branch up to
  the latest with ``BUFx4`` buffers at its input. The macros' target is 30 ps ahead of the registers'.
- ``flow/scan_order.tcl`` restitches each chain so that the flops under one leaf follow each other. Chains keep their
  flops, lengths and ports; the project's scan shift check flushes every chain on the final layout.
- Each mode's constraints limit the clock paths to 80 ps (``set_max_transition -clock_path``), derived in the design
  plan's clock tree section, and ``make check-clock-slew`` measures it at SS, TT and FF in both modes.

Experiments at the tree stage
-----------------------------

All on the same placement, four threads, tree stage through hold repair, the flow's hold margin of 15 ps unless said.

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold buffers
     - Skew SS / FF
     - Note
   * - signed scripts
     - 4,814
     - 82 / 58 ps
     - macro pins hung on gate-tree leaves
   * - ``-balance_levels``
     - 4,814
     - unchanged
     - the builder's result was identical
   * - own balancing, one pin buffer per macro pair
     - 4,853
     - 43 / 31 ps
     - scan hops still cross branches
   * - same, hold margin 10 ps
     - 3,601
     -
     - not kept: the signed run lost 4.5 ps of hold from global route to sign-off
   * - same, chains restitched by leaf
     - 2,133
     - 47 / 33 ps
     - macro buffers moved to the register root: 112 to 152 ps slew at SS
   * - macros left on the builder's tree, then balanced
     - not run
     - 
     - insertion 367 ps at SS against 322, macros stayed 20 to 40 ps late
   * - mouth and pin buffers, reach 60 um (kept)
     - 2,281
     - 37 / 28 ps
     - worst tree slew 47.8 ps at SS (placement estimate)

Endpoints under the hold margin before repair, by class, signed scripts against the kept ones (placement estimate):

.. list-table::
   :header-rows: 1

   * - Class
     - Signed, FF
     - Kept, FF
     - Signed, SS
     - Kept, SS
   * - scan in
     - 3,808 (worst -50.0 ps)
     - 960 (-32.9)
     - 1,282 (-54.8)
     - 240 (-34.8)
   * - macro inputs
     - 469 (-139.5)
     - 83 (-6.1)
     - 58 (-32.6)
     - 0
   * - register to register
     - 926 (-24.4)
     - 1,118 (-12.2)
     - 125 (-30.8)
     - 82 (+5.2)
   * - ports
     - 165 (-30.9)
     - 167 (-36.9)
     - 117 (-12.1)
     - 132 (-56.9)

The register-to-register class is short paths whose slack at zero skew is already under the margin (293 of the 1,118
would pass at zero skew), so the tree cannot remove it. The port class is the input budgets' minimum delay of 0 ps
against registers with no logic ahead of them, and it is not a tree matter either.

Full run of the working tree
----------------------------

``make signoff`` rebuilt every stage from synthesis in a new build folder with the working tree of this record (not a
clean checkout). The router finished with 0 violations and the ECO stage found nothing to swap. The sign-off passed
every check except ``record``, whose figures were those of the signed block (``cell_area_um2`` 9,898.7 against
10,278); ``runs/signoff.csv`` was then renewed by a second full run with ``--record``, which ended in SIGNOFF PASS (28
passed; frozen, antenna, rebuilt, levels, faults and record not applicable). Every own check passed, the new
``check-views-top`` among them, and ``make test-checks`` caught every broken input (14 of 14).

.. list-table:: Signed block (clean checkout of 64e3329) against this run
   :header-rows: 1

   * - Figure
     - Signed
     - This run
   * - Worst setup (func and shift, SS TT FF)
     - +41.6 ps
     - +41.5 ps
   * - Worst hold (FF)
     - +7.2 ps
     - +6.7 ps
   * - ``core_clk`` skew at the registers, SS / FF (extracted)
     - 81 / 51 ps
     - 43.7 / 34.7 ps
   * - ``core_clk`` mean insertion, SS / FF
     - 282.8 / 165.7 ps
     - 304.6 / 178.9 ps
   * - ``core_clk`` minus ``axi_clk`` mean insertion, SS / FF
     - -8.2 / -5.1 ps
     - -10.7 / -5.9 ps
   * - Worst clock-tree slew, SS / TT / FF
     - 573.3 / 545.8 / 530.9 ps (macro pins)
     - 70.8 / 64.3 / 63.3 ps (leaf buffer input)
   * - Hold buffers, tree stage and global route
     - 4,814 and 502
     - 2,281 and 65
   * - Placed cells, utilization
     - 74,755, 55.7%
     - 70,979, 54.1%
   * - Power at TT (estimate), clock part
     - 79.8 mW, 6.9 mW
     - 79.8 mW, 7.2 mW
   * - Static IR drop, worst rail
     - 1.25%
     - 1.35%
   * - Die area (goal 24,413 um2)
     - 24,412.8 um2
     - 24,412.8 um2, goal passed

Setup is 0.1 ps and hold 0.5 ps lower than on the signed block, and the static drop 0.1 points higher, all well
inside their limits. The signed scripts were not kept, because their layout breaks the clock-path slew limit at every
macro clock pin by a factor of seven. The hold buffers fell by 56%; ``core_clk`` skew at SS is under the 50 ps aim.

``signoff run signoff/dpd.toml --release`` on the same stages, for information, ended in SIGNOFF PASS (29 passed,
``record`` compared; frozen, antenna, rebuilt, levels and faults not applicable) and held nothing open. It is not
the release run, which must be made on the build of a clean checkout.

Not done or open
----------------

- ``make signoff`` from a clean checkout of these scripts (commit 198a3f1) followed, and is in the release 1.0
  record.
- The gated branches end within about 20 ps of their target, not 5 ps: a ``BUFx4`` adds 20 to 30 ps at SS, so a
  branch is delayed in whole steps and some overshoot.
- The macro clocks rest on the macros' typical-only views, whose clock pins have no transition limit and whose hold
  time is a flat 50 ps.
