Release 1.0: sign-off from a clean checkout of commit 198a3f1
==============================================================

This record holds the run from which release 1.0 is cut: ``make signoff`` on a clean checkout of commit 198a3f1,
which holds the balanced clock tree, the macro clock buffers, the scan order by clock leaf, the 80 ps clock-path slew
limit and the views read by a top (clock tree balance record), then ``signoff run signoff/dpd.toml --release`` on the
same build. It compares every figure with the full run of the working tree in the clock tree balance record, whose
figures the README quoted until now.

The run
-------

A fresh clone of commit 198a3f1 beside the project's other checkouts, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, every OpenROAD stage at 8 threads, the GDS, the hand-off views,
``signoff run signoff/dpd.toml --record`` and the project's own checks. The target exited 0 after 1 h 34 min 55 s of
wall time, of which detailed routing took 48 min. Four ``--only drc`` draws ran on another GDS of the same layout
alongside (below), so the wall time is not a clean figure for the machine.

.. list-table:: Stage figures (``build/dpd/logs`` of the run)
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 64,985 logic cells, 3,689 buffers, 345 ties, 8,580 flops
   * - placement, ideal clocks at SS
     - +41.0 ps worst setup, 67,352 cells, 51.9% utilization
   * - clock trees
     - ``axi_clk`` 3.9 ps from ``core_clk`` at FF after 10 delay buffers; SS setup +21.1 ps, FF hold +14.7 ps on the
       placement estimate; 70,909 cells
   * - global route
     - no overflow; SS setup +1.6 ps, FF hold +8.1 ps on the route estimate; 70,979 cells, 54.1%
   * - detailed route
     - 0 violations
   * - ECO
     - 0 pins over their slew or capacitance limit, nothing swapped
   * - final
     - every row full, 70,979 cells, 0.00% SLVT (3 cells)

The figure lines of every stage log, from synthesis through the views (19 logs), equal those of the working-tree run
line for line. The GDS files differ only in their header's dates: KLayout's
layout comparison found the same 83 cells with the same shapes in both.

Sign-off
--------

``signoff run signoff/dpd.toml --record`` ended in SIGNOFF PASS: 28 passed, ``lock`` among them (the clone stands
beside the specification's lock), and frozen, antenna, rebuilt, levels, faults and record not applicable (``record``
wrote its 17 figures rather than comparing them). The rewritten ``runs/signoff.csv`` is identical to the committed
one. Of the run's 98 figures in the sign-off report, 97 equal those of the working-tree run; the one that differs is
the RTL simulation time (23.2 s against 21.1 s).

Every own check passed in the same target: ``check-scan`` (16 chains, every bit through), ``check-xprop``,
``check-vt`` (0.00% SLVT), ``check-m7`` (274 signal shapes in 79 nets, none on the top's tracks), ``check-pins``
(289 pins on their edges, aspect 1.593, starting utilization 51.8%), ``check-clock-slew`` (70.8 ps SS, 64.3 ps TT,
63.3 ps FF in both modes, limit 80 ps), ``check-clock-insertion``, ``check-views`` and ``check-views-top`` (277 ports
at SS and FF, none optimistic by more than 8 ps). Their logs equal those of the working-tree run.

Release bars
------------

While this run's sign-off ran, a ``make picture`` in the working tree with ``B`` set to this run's build folder
rebuilt the working-tree build folder's stages, because the build's input checksums name their files by path, and
rewrote this build's checksum files with the other paths. It was stopped in detailed routing. This build's databases,
logs and reports kept their times and contents; its checksum files were written back with their own paths and checked
against the clone's files, and the picture was then drawn from this build's final database by ``flow/picture.tcl``
directly (the committed picture did not change).

``signoff run signoff/dpd.toml --release --out build/signoff_release`` on the same build, in the same clone, ended::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars held nothing open, and ``record`` compared all 19 of its items with ``runs/signoff.csv`` and passed.
The report marks the run as a release. ``signoff/pending`` is empty, so no item stands open at 1.0 under the
sign-off's bars; what stays open is the project's own list below.

README figures against this run
-------------------------------

Each line of the README's table of targets, as it stood at commit 198a3f1 (from the working-tree run), against this
run.

.. list-table::
   :header-rows: 1

   * - README line
     - README at 198a3f1
     - This run
   * - worst setup over func and shift, SS TT FF
     - +41.5 ps
     - +41.5 ps (0.041541 ns)
   * - worst hold
     - +6.7 ps (FF)
     - +6.7 ps (0.006679 ns, FF)
   * - Gram phase, ``gram_cycles * LANES``
     - 71,709 x 2 = 143,418
     - 71,709 x 2 = 143,418
   * - solve cycles
     - 31,423
     - 31,423
   * - cells
     - 64,985 logic cells, 70,979 placed
     - 64,985 logic cells, 70,979 placed
   * - outline
     - 194.40 x 122.04 um core (1.593), 196.56 x 124.20 um die (24,412.8 um2)
     - the same; ``goals`` passes ``die_area_um2`` at most 24,413
   * - starting utilization
     - 51.9%; 54.1% after the tree and repair
     - 51.9% at placement (``check-pins`` reads 51.8% from the floorplan), 54.1% final
   * - ``axi_clk`` insertion against mean ``core_clk``
     - -10.7 ps SS, -5.9 ps FF
     - -10.7 ps SS, -5.9 ps FF
   * - SLVT share
     - 0.00%
     - 0.00%
   * - free M7 tracks
     - 0 shapes on 1,024 owned tracks
     - 0 shapes on 1,024 owned tracks
   * - pin edges
     - all 289 pins on their edges
     - all 289 pins on their edges
   * - routing, DRC, LVS
     - 0 router violations; drc (52 of 260 windows) and lvs pass
     - the same, with 17,930 markers in the 17 rules that stock blocks also break (not judged)
   * - static IR drop
     - 1.35% worst rail
     - 1.35% VDD (9.46 mV), 1.26% VSS
   * - slew and capacitance
     - no pin over its limit
     - no pin over its limit; worst 285.8 ps at SS, 18.05 fF at FF
   * - clock-tree slew
     - 70.8 ps SS, 64.3 ps TT, 63.3 ps FF
     - the same
   * - ``core_clk`` skew at the registers
     - 43.7 ps SS, 34.7 ps FF
     - 43.7 ps SS, 34.7 ps FF
   * - views read by a top
     - 277 ports, none optimistic by more than 8 ps
     - the same; worst +7.3 ps
   * - power
     - 79.8 mW, 7.2 mW in the clock
     - 79.8 mW (79.78), 7.2 mW in the clock
   * - coverage
     - 99.1% lines, 98.9% branches
     - 99.1% lines, 98.9% branches
   * - mutants
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20 (96.7% and 95.0%)

No figure differs. The README's source line now names this run.

Further DRC draws
-----------------

``signoff run signoff/dpd.toml --only drc --seed N`` for N = 2 to 5 ran on the GDS of the working-tree run, whose
layout is the same as this run's (above). Each draw of 52 windows passed, with 18,030, 18,526, 18,557 and 18,176
markers in the rules that stock blocks also break. Binned by the centre of each window's M3 shapes, the five draws
(this run's and the four) covered about 112 distinct windows of the 260; the count is an estimate from the window
files, which the command does not report.

Layout figures for the integration notes
----------------------------------------

``make layout-figures`` (``scripts/layout_figures.tcl``, committed after 198a3f1 and outside the build) ran on this
run's final database with its views' SPEF, at SS and FF, one corner a session::

    figures: SS core_clk to axi_clk setup +667.5 ps, hold +30.0 ps
    figures: SS axi_clk to core_clk setup +336.8 ps, hold +85.9 ps
    figures: FF core_clk to axi_clk setup +879.7 ps, hold +6.7 ps
    figures: FF axi_clk to core_clk setup +709.0 ps, hold +39.7 ps
    figures: core_clk tree: 1031 BUFx12_ASAP7_75t_L, 9 BUFx16f_ASAP7_75t_L, 80 BUFx4_ASAP7_75t_L, 46 ICGx2_ASAP7_75t_L;
      8469 register clock pins, 14 macro clock pins, at most 10 cells from the pin
    figures: axi_clk tree: 9 BUFx12_ASAP7_75t_L, 10 BUFx4_ASAP7_75t_L; 111 register clock pins, 0 macro clock pins,
      at most 12 cells from the pin
    figures: hold buffers 2346: 2346 HB4xp67_ASAP7_75t_L

The FF hold from ``core_clk`` to ``axi_clk`` (+6.7 ps, ``resp_rdata[18]`` to ``s_axi_rdata[18]``) is the block's
worst hold slack. A top that lets ``axi_clk`` reach its pin more than 6.7 ps after ``core_clk`` breaks it; the
integration notes say so. The script stops on a missing database or parasitics file, as a run with a missing
database showed.

Open at 1.0
-----------

- The gated branches end within about 20 ps of their target, not 5 ps, because a ``BUFx4`` adds 20 to 30 ps at SS.
- ``axi_clk`` may lag ``core_clk`` at the pins by at most 6.7 ps (FF hold above); it may lead by 39.7 ps.
- The views' worst port difference from flat timing is +7.3 ps against the 8 ps tolerance, from the models' scalar
  check arcs built with no slew at the data inputs.
- The macros have typical-only views: paths through them, power and IR drop are estimates, and their clock pins have
  no transition limit of their own.
- ``drc`` covers sampled windows: about 112 of the 260 over five draws. The kit has no antenna rules and no LVS deck.
- The ECO stage can only swap a driver to its SLVT twin.
- The tap register spreads over 87 um against the 27 um planned.
- No ATPG was run: scan shift is checked, capture and fault coverage are not.
