# Dahabeah-DPD

Dahabeah-DPD is the two-band predistortion adaptation engine of a radio SoC's transmit path. It captures 256 samples
of each band's predistorter output and of the observation receiver, separates the two bands by quarter-rate mixing and
half-band decimation, builds a 32-term two-dimensional memory-polynomial basis, accumulates the joint Gram matrix on
`LANES` complex multiply-accumulate lanes, solves the loaded normal equations by Cholesky factorization in FP32 and
sends 32 complex coefficients out on a valid/ready port. It is one flat block, `dpd`, on ASAP7 at 850 MHz, with nine
SRAM macros. `LANES` is 2.

![Routed layout](runs/layout_routed.png)

The routed block without its supply grid (`make picture`).

## Targets and results

Figures come from the release run recorded in `runs/2026-12-24-release-1.0.rst`: `make signoff` on a clean checkout
of commit 198a3f1 with `build/` linked to an empty folder (RTL of commit ad521ec, `LANES` = 2), which repeated every
figure of the earlier working-tree run, then `signoff run --release` on the same build. The table names another run
where it uses one. The macro views are typical-only, so paths through the macros, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 1,176 ps, setup slack >= 0 | +41.5 ps worst setup over func and shift, SS, TT and FF | release run |
| Hold at SS and FF | >= 0 | +6.7 ps worst (FF) | release run |
| Gram phase | `gram_cycles * LANES` <= 150,000 | 71,709 x 2 = 143,418 | bench `workload` |
| Solve | < 40,000 cycles | 31,423 | bench `workload` |
| Cells | about 50,000 | 64,985 logic cells at synthesis, 70,979 placed cells after the tree and repair | first synthesis record, release run |
| Outline | 1.6:1, die <= 24,413 um2 | 194.40 x 122.04 um core (1.593), 196.56 x 124.20 um die (24,412.8 um2) | check-pins, release run `goals` |
| Starting utilization | 52% | 51.9%; 54.1% after the tree and repair | check-pins, final stage |
| `axi_clk` insertion against mean `core_clk` | within 30 ps at SS and FF | -10.7 ps at SS, -5.9 ps at FF (extracted) | check-clock-insertion |
| SLVT share | <= 35% | 0.00% | check-vt |
| Every third M7 track free | no wire on the top's tracks | 0 shapes on 1,024 owned tracks | check-m7 |
| Pin edges | streams west, coefficients east, AXI, clocks, resets, scan south | all 289 pins on their edges | check-pins |
| Routing, DRC, LVS | clean | 0 router violations; drc (52 of 260 windows, and four more draws) and lvs pass | release run, drc seeds 2 to 5 |
| Static IR drop | <= 2.5% per rail | 1.35% worst rail | release run |
| Slew and capacitance | Liberty limits | no pin over its limit in either mode | release run |
| Clock-tree slew | <= 80 ps at every tree pin (constraints) | 70.8 ps SS, 64.3 ps TT, 63.3 ps FF, both modes | check-clock-slew |
| `core_clk` skew at the registers | aim under 50 ps at SS | 43.7 ps SS, 34.7 ps FF (extracted) | check-clock-insertion |
| Views read by a top | per-port slack within 8 ps of flat timing | 277 ports at SS and FF, none optimistic by more | check-views-top |
| Power | | 79.8 mW at TT on the workload, 7.2 mW of it in the clock (estimate) | release run |
| Coverage | 90% lines and branches | 99.1% lines, 98.9% branches | `make signoff-function` |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | mutation record |

## Release

Release 1.0 is commit 198a3f1. `make signoff` on a clean checkout of that commit, with `build/` linked to an empty
folder, gave SIGNOFF PASS (28 passed, `lock` among them) and passed every own check; `signoff run signoff/dpd.toml
--release` on the same build gave SIGNOFF PASS (29 passed, `record` compared) with nothing held open. The record is
`runs/2026-12-24-release-1.0.rst`, and the figures above are those of that run. `signoff/pending` is empty.

## Status

Closed at 1.0: the whole RTL at full size with `LANES` = 2, frozen as of commit ad521ec; the C model, the
self-checking testbench, mutants and coverage; the constraints by mode with an 80 ps clock-path slew limit; the flow
from synthesis to GDS with a clock tree whose gated branches and macro clocks are balanced from the timer's figures
and whose scan chains are ordered by clock leaf (`runs/2026-12-24-clock-tree-balance.rst`); the hand-off views, read
by a top in `check-views-top`; the integration notes (`doc/integration.rst`); the full sign-off.

Open at 1.0, each written down in the run records:

- The clock gates' branches end within about 20 ps of their target, because a delay buffer adds 20 to 30 ps at SS.
  The tap register spreads over 87 um instead of the planned 27 um (clock-tree and routing record).
- `axi_clk` may reach its pin at most 6.7 ps after `core_clk`: the FF hold from `core_clk` to `axi_clk` is the block's
  worst hold slack (`make layout-figures`, release record). It may lead by up to 39.7 ps.
- `drc` runs the kit's deck on 52 of the die's 260 windows of 10 um, drawn at random. Four more draws on the same
  layout (`signoff run --only drc --seed 2` to `5`) passed too, about 112 distinct windows in all. The rest of the
  die is checked only by the router's own rule check in `routing`, which passes.
- The macros have typical views only, so their timing, power and IR drop are estimates, and their clock pins have no
  transition limit of their own: the project's slew check holds them to the constraints' 80 ps.
- The hand-off Liberty views carry no OCV derates and only max clock-to-output arcs (a limit of OpenSTA's
  `write_timing_model`). `make views` therefore writes a guard file per corner (`dpd_ss_ocv.txt`, `dpd_ff_ocv.txt`)
  with each port's setup and hold guard, which a top applies to its port budgets, and `check-views-top` compares such a
  top with flat timing. Its worst setup difference at SS is +7.3 ps against the 8 ps tolerance, most of it from the
  models' scalar check arcs, built with no slew at the data inputs.
- The ECO can only mend a slew miss whose driver has an SLVT twin; a capacitance miss, or a net that needs a new buffer,
  stops the stage, because rerouting changed nets in a new session made the router take every net (sign-off record).
- No ATPG was run: the scan shift is checked through every chain, capture and fault coverage are not.

The RTL freeze (`runs/2026-12-24-rtl-freeze.rst`) stands: later RTL changes need a reason from a report, a review or a
failing test.

Sign-off is the installed `signoff` command (version 1.6 or later), which the project needs and does not contain. Only
SIGNOFF PASS from `make signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with number formats, pass and macro maps, solver arithmetic, timing budget,
  clocking, floorplan and power grid.
- `doc/interface.rst`: ports, registers, readback window, responses, resets and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/integration.rst`: notes for the SoC team.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, version 1.6 or later), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, gcc, make and Python 3, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and is never
committed.

The test command is `make ci`, which `.ci/run` calls after installing what it needs.

| Command | What it does |
|---|---|
| `make ci` | everything below that CI runs |
| `make model-test` | the C model's tests and the check that each of them fails on a corrupted input |
| `make unit` | the unit benches of the front end, Gram array, FMA, solver and control units |
| `make signoff-function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make synth floorplan pdn place` | the flow stages, each writing `build/dpd/<stage>.odb` |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make cases` | rewrites the testbench vectors in `tests/cases` from the C model |
| `make cts grt route eco final gds views` | the back-end stages and the hand-off views in `build/dpd/views` |
| `make picture` | the picture of the routed block, `runs/layout_routed.png` |
| `make checks` / `make test-checks` | the project's own checks, and each of them failing on a broken input |
| `make layout-figures` | a report of the slack between the clocks, the clock trees and the hold buffers of the final database, for the integration notes |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff run` and the project's own checks, which run whatever the verdict; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
