# Dahabeah-DPD

Dahabeah-DPD is the two-band predistortion adaptation engine of a radio SoC's transmit path. It captures 256 samples
of each band's predistorter output and of the observation receiver, separates the two bands by quarter-rate mixing and
half-band decimation, builds a 32-term two-dimensional memory-polynomial basis, accumulates the joint Gram matrix on
`LANES` complex multiply-accumulate lanes, solves the loaded normal equations by Cholesky factorization in FP32 and
sends 32 complex coefficients out on a valid/ready port. It is one flat block, `dpd`, on ASAP7 at 850 MHz, with nine
SRAM macros. `LANES` is 2.

![Routed layout](runs/layout_routed.png)

## Targets and results

Figures come from the full sign-off run recorded in `runs/2026-12-24-clock-tree-and-route.rst` (flow scripts of
commit 66696fc and later, RTL of commit ad521ec, `LANES` = 2) unless the table names another run. The macro views are
typical-only, so paths through the macros, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 1,176 ps, setup slack >= 0 | +28.0 ps worst setup over func and shift, SS, TT and FF | full sign-off |
| Hold at SS and FF | >= 0 | +6.3 ps worst (FF) | full sign-off |
| Gram phase | `gram_cycles * LANES` <= 150,000 | 71,709 x 2 = 143,418 | bench `workload` |
| Solve | < 40,000 cycles | 31,423 | bench `workload` |
| Cells | about 50,000 | 64,985 logic cells at synthesis, 74,619 placed cells after the tree and repair | first synthesis record |
| Outline | 1.6:1 | 194.40 x 122.04 um core (1.593) | check-pins |
| Starting utilization | 52% | 51.8%; 55.6% after the tree and repair | first placement record, check-pins |
| `axi_clk` insertion against mean `core_clk` | within 30 ps at SS and FF | -8.0 ps at SS, within 5 ps at FF (extracted) | clock-tree record |
| SLVT share | <= 35% | 0.02% | check-vt |
| Every third M7 track free | no wire on the top's tracks | 0 shapes on 1,024 owned tracks | check-m7 |
| Pin edges | streams west, coefficients east, AXI, clocks, resets, scan south | all 289 pins on their edges | check-pins |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass | full sign-off |
| Static IR drop | <= 2.5% per rail | 5.45% VDD, 6.16% VSS (miss) | full sign-off |
| Slew | Liberty limits | 24 pins up to 354 ps against 320 ps at SS (miss) | full sign-off |
| Power | | 79.8 mW at TT on the workload (estimate) | full sign-off |
| Coverage | 90% lines and branches | 99.1% lines, 98.9% branches | `make signoff-function` |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | mutation record |

## Status

The design is **not signed off**. The last full `signoff run` ended in SIGNOFF FAIL, and each miss stands in
`signoff/pending` with its figure:

- static IR drop of 5.45% (VDD) and 6.16% (VSS) against 2.5%, at `u_gram4` on the east edge, where the grid has no M5
  strap over the macro's supply bars and no M9 strap near the edge;
- 24 pins over the 320 ps slew limit at SS, on hold buffers along the Gram write data;
- the clock gates are balanced against free branches only by the tree builder's own delay insertion, and the tap
  register spreads over 87 um instead of the planned 27 um (clock-tree and routing record).

The gate-level runs first stopped at cycle 0, because the bench judged the ready outputs before the first clock edge.
With the corrected bench all 20 gate-level items pass on the synthesized and the routed netlist (`signoff run --only
bench,gatesim,structure`, commit 6b08179). The scripts after the routed run gained a slew repair ahead of hold repair,
tried only to global route, so `make signoff` starts again at detailed routing.

Closed: the whole RTL at full size with `LANES` = 2, the C model and its tests, the self-checking testbench (ten runs,
bit-exact against the model), mutants and coverage in CI, the constraints by mode, the flow from synthesis to GDS and
the hand-off views, setup and hold at every corner and mode, DRC, LVS, routing, equivalence, clock-domain crossings and
the project's own checks (scan shift through all 16 chains, four-state reset simulation, Vt mix, free M7 tracks,
pins). The RTL is frozen as of commit ad521ec (`runs/2026-12-24-rtl-freeze.rst`): later RTL changes need a reason from a report, a review or
a failing test.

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
| `make cts grt route final gds views` | the back-end stages and the hand-off views in `build/dpd/views` |
| `make checks` / `make test-checks` | the project's own checks, and each of them failing on a broken input |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff run` and the project's own checks |
