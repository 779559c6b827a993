# Dahabeah-DPD

Dahabeah-DPD is the two-band predistortion adaptation engine of a radio SoC's transmit path. It captures 256 samples
of each band's predistorter output and of the observation receiver, separates the two bands by quarter-rate mixing and
half-band decimation, builds a 32-term two-dimensional memory-polynomial basis, accumulates the joint Gram matrix on
`LANES` complex multiply-accumulate lanes, solves the loaded normal equations by Cholesky factorization in FP32 and
sends 32 complex coefficients out on a valid/ready port. It is one flat block, `dpd`, on ASAP7 at 850 MHz, with nine
SRAM macros. `LANES` is 2. A 1,000 MHz grade of the same block, release 2.0, is implemented again from synthesis in
the same die and with the same pins (`make grade`). A three-lane derivative, release 3.0, is the same block at
`LANES` = 3 and 850 MHz in an outline of its own, with release 1.0's ports on the same edges in the same order
(`make lanes3`). Every release is laid out from the RTL of commit 3179ed8, which mends three faults of the earlier
layouts: releases 2.0 and 3.0 in the release run of `runs/2026-12-26-mended-rtl.rst`, and releases 1.0, 1.1 and 1.2,
whose tree stage trims the two-lane clock tree, in `runs/2026-12-26-two-lane-skew.rst` (section Release).

![Routed layout](runs/layout_routed.png)

The routed block without its supply grid (`make picture`).

## Targets and results

Figures are those of the two-lane layouts of `runs/2026-12-26-two-lane-skew.rst`: release 1.0 laid out again from
its tree stage on the build of the mended-RTL release run (whose synthesis and placement it keeps), the 1.1 metal-only
ECO on it and the 1.2 functional ECO on that, each signed off with `--record` and again with `--release` on the same
build. The macro views are typical-only, so paths through the macros, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 1,176 ps, setup slack >= 0 | +31.6 ps worst setup over func and shift, SS, TT and FF | 1.0, 1.1 and 1.2 |
| Hold at SS and FF | >= 0 | +3.3 ps worst (FF), +6.6 ps at SS, with no ECO swap | 1.0, 1.1 and 1.2 |
| Gram phase | `gram_cycles * LANES` <= 150,000 | 71,709 x 2 = 143,418 | bench `workload` |
| Solve | < 40,000 cycles | 31,423 | bench `workload` |
| Cells | about 50,000 | 65,216 logic cells at synthesis (69,211 by the sign-off's count), 71,261 placed cells after the tree and repair | 1.0 |
| Outline | 1.6:1, die <= 24,413 um2 | 194.40 x 122.04 um core (1.593), 196.56 x 124.20 um die (24,412.8 um2), the released outline | check-pins, release run `goals` |
| Starting utilization | 52% | 51.9%; 54.2% after the tree and repair | floorplan, final stage |
| `axi_clk` insertion against mean `core_clk` | within 30 ps at SS and FF | 1.1: 8.5 ps later at SS, 3.4 ps at FF (extracted); 1.0: 27.1 and 14.2 ps later | check-clock-insertion |
| Skew between the clock pins that the block tolerates | at least 15 ps each way at SS and FF (1.1) | 1.1: `axi_clk` 16.0 ps late or 23.6 ps early at FF, 42.5 or 65.0 ps at SS; 1.0: 4.7 or 33.8 ps at FF | `make checks-1.1` (`scripts/checks/check_clock_tolerance.sh`), layout figures of 1.0 |
| SLVT share | <= 35% | 0.02% (17 cells: 11 clock buffers of the tree stage's slew step, 6 repair resizes) | check-vt |
| Every third M7 track free | no wire on the top's tracks | 0 shapes on 1,024 owned tracks | check-m7 |
| Pin edges | streams west, coefficients east, AXI, clocks, resets, scan south | all 289 pins on their edges | check-pins |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass | release run |
| Metal-only ECO (1.1) | no cell added, removed, resized or moved; base layers frozen | frozen table and goals pass; the tap moves one buffer up the `axi_clk` delay chain | 1.1 `frozen`, `goals` |
| `ID` version field (1.2) | tells the release; 1.0 and 1.1 read 0x44504401 | 0x44504421 by the bench on the patched RTL and on the 1.2 routed netlist | 1.2 run `bench`, `gatesim` |
| Functional ECO (1.2) | at most the cells the edit needs; none moved or resized; equivalent to the patched RTL | 1 AND2 added on three fillers' sites, none removed, resized or moved; 3 nets rerouted on M1 to M5, M6 to M9 unchanged; equivalent to the patched RTL's synthesis | 1.2 `goals`, `frozen`, `equiv` |
| Static IR drop | <= 2.5% per rail | 1.40% worst rail | 1.0, 1.1 and 1.2 |
| Slew and capacitance | Liberty limits | no pin over its limit in either mode; worst slew 311.0 ps against 320 ps (FF) | 1.0, 1.1 and 1.2 |
| Clock-tree slew | <= 80 ps at every tree pin (constraints) | 75.3 ps SS, 71.5 ps TT, 71.6 ps FF, both modes | check-clock-slew |
| `core_clk` skew at the registers | aim under 50 ps at SS and FF | 44.7 ps SS, 32.9 ps FF (extracted) | check-clock-insertion, sign-off `clock_skew_ns` |
| Views read by a top | per-port slack within 8 ps of flat timing | 277 ports at SS and FF; from -3.3 to +4.3 ps at SS and -2.9 to +3.2 ps at FF (1.0 and 1.1) | check-views-top |
| Power | | 80.0 mW at TT on the workload, 7.3 mW of it in the clock (estimate) | 1.0 |
| Coverage | 90% lines and branches | 99.1% lines, 98.9% branches | 1.0 `coverage` |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | 1.0 `mutants` |

### 1,000 MHz grade

![Routed 1,000 MHz grade](runs/layout_routed_1000.png)

The grade's routed layout without its supply grid (`make grade-picture`).

Figures of the grade's layout from the mended RTL, built from synthesis in the release run of
`runs/2026-12-26-mended-rtl.rst`: its sign-off on `signoff/dpd_1000.toml` and the project's checks on it. The 850 MHz
column gives release 1.2's figures from `runs/2026-12-26-two-lane-skew.rst`, as the table above does.

| Target | Specification | 1,000 MHz grade | 850 MHz (1.2) |
|---|---|---|---|
| Core clock at SS with OCV | 1,000 ps (850 MHz: 1,176 ps), setup slack >= 0 | +2.3 ps worst over func and shift, SS, TT and FF, after one SLVT swap in the ECO stage | +31.6 ps |
| Hold at SS and FF | >= 0 | +6.6 ps (FF); +15.2 ps at SS | +3.3 ps (FF) |
| Synthesized area | within about 1% of the 850 MHz netlist's | 11,611.2 um2, 65,044 logic cells (-0.07%) | 11,619.1 um2, 65,216 |
| Die and pins | release 1.0's | frozen table: ports, pins, pin order and outline equal to release 1.0 | release 1.0 |
| Starting utilization | 52% | 51.8%; 54.8% after the tree and repair | 51.9%; 54.2% |
| SLVT share | <= 35% | 0.97% | 0.02% |
| `axi_clk` insertion against mean `core_clk` | within 30 ps at SS and FF | 13.8 ps earlier at SS, 9.6 ps at FF (extracted) | 8.5 and 3.4 ps later |
| `core_clk` skew at the registers | under 50 ps at SS | 46.0 ps SS, 31.7 ps FF | 44.7 ps, 32.9 ps |
| Skew between the clock pins that the block tolerates | at least 15 ps each way at SS and FF | 26.2 ps late and 32.1 ps early at FF, 60.8 and 77.6 ps at SS | 16.0 and 23.6 ps at FF |
| Clock-tree slew | <= 80 ps | 69.3 ps SS, 65.1 ps TT, 64.7 ps FF, both modes | 75.3 ps |
| Every third M7 track free, pin edges | as at 850 MHz | 0 shapes on 1,024 owned tracks; 289 pins on their edges | the same |
| Scan | 16 chains shifting through | 16 chains, every bit through every chain | the same |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc (52 windows) and lvs pass | the same |
| `ID` | 0x44504402 | read on the grade's RTL and netlist; the same bench fails on the 1.2 netlist (`make test-id-1.2`) | 0x44504421 |
| Static IR drop | <= 2.5% per rail | 1.55% worst rail | 1.40% |
| Views read by a top | within 8 ps of flat timing | +3.2 ps worst (SS setup) | +4.3 ps (SS setup) |
| Power at TT, workload at 1,000 and 2,000 ps | | 90.4 mW: clock 8.5, sequential 11.4, combinational 11.1, macros 59.4, leakage 1.3 within them | 80.0 mW: 7.3, 9.7, 9.2, 53.7, 1.2 |

### Three-lane derivative

![Routed three-lane derivative](runs/layout_routed_lanes3.png)

The derivative's routed layout without its supply grid (`make lanes3-picture`).

Release 3.0 is the block at `LANES` = 3 and 850 MHz, in an outline of its own. Its layout from the mended RTL was
built from synthesis in the release run of `runs/2026-12-26-mended-rtl.rst`, with the tree-stage closure of
`runs/2026-12-25-lanes3-closure.rst` and the placement of `runs/2026-12-25-lanes3-first-placement.rst`.

| Target | Specification | Three-lane derivative | 850 MHz (1.2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 passed with `--record`; `--release`: see Release | PASS |
| Core clock at SS with OCV | 1,176 ps, setup slack >= 0 | +37.6 ps worst over func and shift, SS, TT and FF | +31.6 ps |
| Hold at SS and FF | >= 0 | +10.2 ps (FF), +16.9 ps (SS) | +3.3 ps (FF) |
| Gram phase | `gram_cycles * LANES` <= 150,000 | 48,161 x 3 = 144,483 on the RTL and the routed netlist | 143,418 |
| Cells | ceiling 100,000 | 74,260 logic cells at synthesis (78,734 by the sign-off's count), 80,473 placed | 65,216, 71,262 |
| Outline | die area <= 26,992 um2 (the limits' goal) | 204.39 x 128.52 um core (1.590), 206.55 x 130.68 um die, 26,991.95 um2; 51.7% at the start, 53.8% routed | 24,412.8 um2 |
| Ports and pin order | release 1.0's, on the same edges in the same order | `frozen` ports and pin_order: 0 changes; each pin at its release 1.0 fraction of the edge | release 1.0 |
| Tap register | compact beside the column selects, about 27 um | a fixed array of 27.86 x 28.08 um | 86.9 um wide |
| SLVT share | <= 35% | 0.02% (11 clock buffers of the tree stage's slew step, 3 repair resizes) | 0.02% |
| Clock-tree slew | <= 80 ps, met by the tree stage alone | 59.2 ps SS, 52.4 TT, 53.1 FF; the ECO stage swapped nothing | 75.3 ps |
| `core_clk` skew at the registers | aim under 50 ps at SS and FF | 47.2 ps SS, 37.0 ps FF | 44.7, 32.9 ps |
| Skew between the clock pins that the block tolerates | at least 15 ps each way at SS and FF | 38.7 ps late and 31.6 ps early at FF, 84.8 and 83.1 ps at SS | 16.0 and 23.6 ps at FF |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | the same |
| Static IR drop | <= 2.5% per rail | 1.42% worst rail, 11 M9 pairs at 19.788 um pitch | 1.40% |
| Views read by a top | within 8 ps of flat timing | +4.0 ps worst (SS setup) | +4.3 ps (SS setup) |
| Power at TT, workload | | 81.8 mW: clock 7.6, sequential 10.5, combinational 9.9, macros 53.7 | 80.0 mW |
| Detailed route | one at a time in 48 GiB | 53 min 29 s, peak 26.4 GB (router), release run | 39 min 53 s (1.0) |

## Release

Every configuration is laid out from the mended RTL (commit 3179ed8) in one clean-checkout build. Releases 2.0 and 3.0
were built in the run recorded in `runs/2026-12-26-mended-rtl.rst`, whose flow is that of commit 9dbe75a; that run
found five faults of the flow with the new netlists, each fixed while it went on, and `make signoff` then ran in one
piece on its build at commit 9f8c4fd (`runs/2026-12-26-release-1.2-mended.rst`), with SIGNOFF PASS on both (30
passed each). Releases 1.0, 1.1 and 1.2 were laid out again on the same build in the run recorded in
`runs/2026-12-26-two-lane-skew.rst`: its two-lane tree stage trims the clock tree after the clock-slew step, with
every branch of more than 256 registers split into its subtrees, which holds the `core_clk` skew at the registers to
44.7 ps at SS. Release 1.0 was laid out from its tree stage on, then the 1.1 and 1.2 ECOs on it. The tree and
ECO stages of 2.0 and 3.0 ran again with the changed scripts and wrote byte-equal databases, so their layouts and
sign-offs stand. Then `make signoff` ran in one piece on that build at commit 2a6f0ff. Sign-off on that build:

| Release | Configuration | `--record` | `--release` | `make signoff` at 2a6f0ff | Own checks |
|---|---|---|---|---|---|
| 1.0 | `signoff/dpd.toml` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | all passed |
| 1.1 | `signoff/dpd_eco.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | all passed; tolerance 16.0 and 23.6 ps at FF |
| 1.2 | `signoff/dpd_id.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | all passed; tolerance 16.0 and 23.6 ps at FF |
| 2.0 | `signoff/dpd_1000.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | all passed; tolerance 26.2 and 32.1 ps at FF |
| 3.0 | `signoff/dpd_lanes3.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | all passed; tolerance 38.7 and 31.6 ps at FF |

The `--record` and `--release` runs of 2.0 and 3.0 are those of `runs/2026-12-26-mended-rtl.rst`. `make signoff`
ended with exit status 0 after 1 h 17 min 5 s, every own check passing on the five layouts, and the machine's memory
in use peaked at 28.3 GiB with CI running beside it for its first 19 minutes. Every release is therefore signed off on the
mended RTL with every own check passing. The 1.2 ECO adds one `AND2x2_ASAP7_75t_L` on three filler sites, which ANDs
bit 5's register-value term with the decode of register number 0 (low at register 0), and reroutes three nets on M1
to M5; `[frozen]` holds M6 to M9 and V5 to V9 to the 1.1 database. The earlier 1.2 script, which looked for an AND3
read gate, stays in the tree as `eco/superseded/eco_id_and3.py`, outside the build and CI; it runs at commit 8ca5585.
The layouts of the release commits below were built from the RTL before the mend and carry its three faults.

Release 3.0, the three-lane derivative, is commit 5db5b2b, recorded in `runs/2026-12-25-release-3.0.rst`. In a clean
checkout with `build/` linked to an empty folder, `make signoff` rebuilt every release. Release 1.0's final DEF is
byte for byte release 1.0's, the 1.1 layout and the grade's routed and final databases are those of the release 2.0
run, and the derivative's final database is that of its signed-off layout (commit 5dc57df). Sign-off gave SIGNOFF
PASS on `signoff/dpd.toml` (29 passed), `signoff/dpd_eco.toml` (30), `signoff/dpd_id.toml` (30) and
`signoff/dpd_lanes3.toml` (30), and every own check passed on all five layouts. The grade's first sign-off failed when
the kernel, out of memory with three sign-off runs side by side, killed its routing check; `make signoff-2.0` on the
same build then gave SIGNOFF PASS (30 passed). The run found three defects of `make signoff`, each seen only from an
empty build, and they were fixed while it went on (commits 72decf8, 9b3e529 and b190811): the grade and the derivative
started their route twice, their sign-offs did not wait for release 1.0's final database, and the sign-off runs now
take a lock, as the detailed routes do. Then `signoff run signoff/dpd_lanes3.toml --release` on that build gave
SIGNOFF PASS (30 passed) with nothing held open. The derivative's views are in `build/dpd_lanes3/views/` after `make
lanes3`.

Release 2.0, the 1,000 MHz grade, is commit 52959e0, recorded in `runs/2026-12-25-release-2.0.rst`. In a clean
checkout with `build/` linked to an empty folder, `make signoff` rebuilt release 1.0 with a DEF byte for byte equal to
release 1.0's and gave SIGNOFF PASS on `signoff/dpd.toml` (29 passed), `signoff/dpd_eco.toml` (30) and
`signoff/dpd_id.toml` (30), with every own check passing on the three layouts. Its grade layout (commit 127a2e8) passed
29 checks and failed `record`, which had no row for the grade yet, and one own check, the tolerance to skew between the
clock pins (12.4 ps late at FF against 15). The grade was then rebuilt from its tree stage in the same build with one
more buffer out of the `axi_clk` delay chain (commit 2c8fcc1), and `make signoff-2.0 SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS (29 passed, record rows written) with every own check passing, the tolerance at 27.8 ps late and 31.2 ps
early at FF. Then `signoff run signoff/dpd_1000.toml --release` on that build gave SIGNOFF PASS (30 passed) with
nothing held open. No stage input of the 850 MHz releases differs between the commits of the run. The grade's views
are in `build/dpd_1000/views/` after `make grade`.

Release 1.2 is commit 8ca5585: the release 1.1 layout with a functional ECO that sets the version field of the `ID`
register, which now reads 0x44504421 (the interface specification gives the encoding). One `OR2x2_ASAP7_75t_L` gate,
placed on three filler sites, ORs the register-0 decode into bit 5's read value, and four nets are rerouted on M1 to
M3. `make signoff` on a clean checkout, with `build/` linked to an empty folder, gave SIGNOFF PASS on
`signoff/dpd.toml` (29 passed), on `signoff/dpd_eco.toml` (30 passed, its layout byte for byte release 1.1's) and on
`signoff/dpd_id.toml` (30 passed). The last one's design is the patched RTL and bench, its `equiv` proves the 1.2
netlist against the patched RTL's synthesis, and its frozen table holds the 1.2 layout to the 1.1 database. Every own
check passed on all three layouts. The clone had built 1.0 at commit e63abf5, and a first `make signoff` at 6ab64e9
was stopped in the 1.1 ECO when the ECO routing step changed; no 1.0 stage input differs between the three commits.
Then `signoff run signoff/dpd_id.toml --release` on the same build gave SIGNOFF PASS with nothing held open. The
record, with the edit, the equivalence and the failing trials, is `runs/2026-12-25-release-1.2.rst`. The hand-off
views of 1.2 are in `build/dpd_id/views/` after `make eco-1.2`.

Release 1.1 is commit e330624: the release 1.0 layout with a metal-only ECO that feeds the `axi_clk` tree's root
buffer one buffer earlier along the delay chain at the `axi_clk` pin, so that the block tolerates at least 20.3 ps of
skew between its clock pins either way (it tolerated 6.7 ps one way in 1.0). `make signoff` on a clean checkout, with
`build/` linked to an empty folder, rebuilt 1.0 and gave SIGNOFF PASS on `signoff/dpd.toml` (29 passed), then applied
the ECO and gave SIGNOFF PASS on `signoff/dpd_eco.toml` (30 passed), whose frozen table holds the ECO layout to the
1.0 database, and every own check passed on both layouts. The clone was made at commit 25087e9 and moved to e330624
while its 1.0 stages ran; the two differ in no input of a 1.0 stage. Then `signoff run signoff/dpd_eco.toml --release`
on the same build gave SIGNOFF PASS with nothing held open. The record, with the ECO's design and what failed on the
way, is `runs/2026-12-24-release-1.1.rst`. The hand-off views of 1.1 are in `build/dpd_eco/views/` after `make
eco-1.1`.

Release 1.0 is commit 198a3f1, recorded in `runs/2026-12-24-release-1.0.rst`: `make signoff` on a clean checkout gave
SIGNOFF PASS (28 passed, `lock` among them) and every own check passed, and `signoff run signoff/dpd.toml --release`
gave SIGNOFF PASS (29 passed) with nothing held open. `make` still rebuilds it from the same RTL, constraints and
scripts. `signoff/pending` is empty.

## Status

Closed at 1.0: the whole RTL at full size with `LANES` = 2, frozen as of commit ad521ec; the C model, the
self-checking testbench, mutants and coverage; the constraints by mode with an 80 ps clock-path slew limit; the flow
from synthesis to GDS with a clock tree whose gated branches and macro clocks are balanced from the timer's figures
and whose scan chains are ordered by clock leaf (`runs/2026-12-24-clock-tree-balance.rst`); the hand-off views, read
by a top in `check-views-top`; the integration notes (`doc/integration.rst`); the full sign-off.

Closed at 1.2: the `ID` register tells the release, by a functional ECO on the 1.1 layout (`make eco-1.2`) whose RTL
and bench changes are patches in `eco/1.2` applied to copies under `build/`, with its own sign-off configuration
(`signoff/dpd_id.toml`: patched design, equivalence against the patched RTL, frozen table against the 1.1 database)
and views. The held-nets routing of 1.1 is one step, `flow/eco_route_nets.py`, which both ECOs call with their nets;
the rebuilt 1.1 layout is byte for byte the release 1.1 one (DEF).

Closed at 1.1: the one-sided window for skew between the clock pins, by a metal-only ECO on the 1.0 layout
(`make eco-1.1`) with its own sign-off configuration and frozen table, its own views and a check of the four
tolerances (`scripts/checks/check_clock_tolerance.sh` in `make checks-1.1`, at least 15 ps each way at SS and FF). The ECO routes the changed nets alone,
with every other net held as fixed metal, which the 1.0 ECO stage could not do.

Open at 1.2, each written down in the run records:

- The clock gates' branches end within about 20 ps of their target, because a delay buffer adds 20 to 30 ps at SS.
  The tap register spreads over 87 um instead of the planned 27 um (clock-tree and routing record).
- The skew window between the clock pins moves by whole buffers only: 1.1 gives 20.3 ps late and 27.4 ps early at FF,
  and the next tap would leave about 10 ps early (release 1.1 record). The last buffer of the chain stays on the die,
  driving nothing.
- The `ID` register reads 0x44504401 in 1.0 and 1.1 alike, so software cannot tell those two apart; 1.2 reads
  0x44504421.
- With the other nets held as special metal, the router missed a corner spacing between a rerouted net and held metal.
  The ECO step therefore reruns the router's rule check around the rerouted nets in a copy, and routes a held net that
  a violation names again, in a new session because a second detailed route in one session stops (DRT-0053). In 1.2
  one neighbour was rerouted so (release 1.2 record).
- An added cell takes its pin access from a placed cell of the same master, orientation and M1 track offset, because
  `pin_access` on the whole routed block left untouched pins without access points (DRT-1231).
- `flow/eco_id.py` handles version bits that turn on only, and edits of one gate on one input pin of a bit's cone
  (an OR2 or AND2 with a net of the cones of the `ID` bits); a bit that turns off, or a function that needs two new
  gates, would need another edit. It sorts candidate edits by random vectors and proves the one it takes, so a
  correct edit that the vectors reject would be missed, and the proof is over the read-data inputs only (the
  sign-off's `equiv` covers the whole netlist). The unit
  bench of the control unit still expects 0x44504401, because it tests the frozen 1.0 RTL; the 1.2 RTL is run by the
  sign-off's bench, gate-level runs and mutants, and by the X-propagation check.
- `drc` runs the kit's deck on 52 of the die's 260 windows of 10 um, drawn at random. On 1.0, four more draws on the
  same layout (`signoff run --only drc --seed 2` to `5`) passed too, about 112 distinct windows in all. Whether a
  window of the 1.1 run held the two rerouted nets was not established; they and the rest of the die are checked by
  the router's own rule check in `routing` and in the ECO stage, which pass.
- The macros have typical views only, so their timing, power and IR drop are estimates, and their clock pins have no
  transition limit of their own: the project's slew check holds them to the constraints' 80 ps.
- The hand-off Liberty views carry no OCV derates, only max clock-to-output arcs and scalar check arcs (limits of
  OpenSTA's `write_timing_model`). `make views` therefore writes a guard file per corner (`dpd_ss_ocv.txt`,
  `dpd_ff_ocv.txt`) with each port's setup and hold guard, which a top applies to its port budgets, and computes the
  check arcs with the `BUFx2_ASAP7_75t_L` port driver's slew at every input. `check-views-top` compares such a top
  with flat timing; a top whose drivers give other slews moves the check arcs by a few picoseconds.
- The 1.0 flow's own ECO stage (`flow/eco.tcl`) still mends only a slew miss whose driver has an SLVT twin. The
  routing of changed nets alone (`flow/eco_route_nets.py`) serves the two ECOs; no post-route repair uses it yet.
- No ATPG was run: the scan shift is checked through every chain, capture and fault coverage are not.

Closed at 2.0 (the 1,000 MHz grade): the grade's constraints (`constraints/1000`, which alone give its periods), its
`ID` patches (`patches/2.0`), its configuration with release 1.0's die and pins frozen, its own stages in
`build/dpd_1000` (`make grade-STAGE`) with its hooks in `flow/1000`, its plan section, review rows DR-15 to DR-19, its
views and integration notes, and its sign-off (SIGNOFF PASS, and PASS with `--release`). Setup closed with the 850 MHz
flow's own repair: 0.87% SLVT and no macro-path, tap-register, spine or macro-placement change was needed. The grade's
tree stage takes `axi_clk` 20 ps ahead of `core_clk` on the placement estimate, which reads the `core_clk` tree 25 to
30 ps late, and its ECO stage holds clock nets under 76 ps by SLVT swaps. The 850 MHz stages read none of the grade's
files, and release 1.0 rebuilt byte for byte equal. CI (`make ci`) runs the grade's `lock`, its flow through global
placement, its floorplan check and its early sign-off beside the 850 MHz ones, and since 3.0 the same for the
three-lane derivative, three jobs at a time: `.ci/run` on a fresh clone at commit 6c90625 with an empty home folder
took 14 min 52 s on this machine.

Open at 2.0:

- The grade's tree stage corrects the placement estimate's clock bias by a set lead (20 ps at SS), measured on the
  first two layouts, not by a better estimate. The worst clock-tree slew is 78.0 ps at SS against 80 ps, after one
  SLVT swap, and the worst setup +13.6 ps, so the grade has less margin than the 850 MHz block.
- The tap register still spreads as at 850 MHz, and the grade's macro paths were not given their own placement: no
  path class needed it (macro reads +52.6 ps on the second layout's extraction).
- The detailed router's rule check over a whole layout (`make route-rule-check`) reports 795 markers on each of the
  1.0, 1.1 and 1.2 layouts, every one examined a false marker at the checker's tile edges, which the sign-off's
  routing check rejects by checking at three tile sizes (release 2.0 record). The grade's second layout has 961 of the
  same kind, all at tile edges; those were counted, not examined one by one.

Closed at 3.0 (the three-lane derivative): its locked limits with the die area as a goal, `ID` and `LANES` patches
(`patches/3.0`), its configuration with release 1.0's ports and pin order frozen, its stages in `build/dpd_lanes3`
(`make lanes3-STAGE`) with its hooks in `flow/lanes3`, its plan section, review rows DR-20 to DR-24, its views
(`func` and `shift` timing models at SS, TT and FF) and its integration notes, and the records of its first
placement, first routed layout and clock-tree closure. The tree stage now meets the clock-path slew by itself, judged
on a global route of its own placement (57.5 ps at SS on extraction, no ECO swap), and trims the branch balance, which
took `core_clk` skew at the registers from 50.7 to 38.2 ps at SS. The layout gave SIGNOFF PASS with `--record`, with
every own check passing, and the clean-checkout release run rebuilt it byte for byte from synthesis and signed it off,
with `--release` too.

Open at 3.0:

- `make signoff` ran in one piece at commit 2a6f0ff on the build of `runs/2026-12-26-two-lane-skew.rst`, whose
  databases it kept because their inputs had not changed; it has not run from an empty build in one piece at that
  commit. The mended-RTL run was one
  build over the commits that fixed the flow, with one detailed route and at most two sign-off runs at a time, and the
  machine's memory in use peaked at 31.4 GiB (`runs/2026-12-26-mended-rtl.rst`). Start it early in a session, as
  `scripts/watch_memory.sh build/release_memory.log make signoff`. Where it can't run side by
  side, run the chains in this order, each to its end: 1.0 with 1.1 and 1.2 on it (`make signoff-1.0`), then 3.0
  (`make signoff-3.0`), then 2.0 (`make signoff-2.0`); the last two need release 1.0's final database.
- The trim balances branch means on the global-route estimate, which reads branches 29 to 43 ps late against
  extraction, so extracted branch means still spread over about 30 ps. The tree stage takes about 15 to 20 minutes,
  most of it in eight global routes.
- The tap register is a fixed array because the placer's fence regions diverge here (GPL-0307). The broadcast nets
  are 11 um longer than at two lanes, while the farthest lane's column nets are as long as lane 1's were.
- The router's rule check over the derivative's closure layout reported 818 markers of the five rules seen before,
  all within 100 nm of the checker's tile edges; they were counted, not examined one by one. It was not run on the
  mended layouts.
- Hold inside the block under a top's own clock drive and parasitics was not measured: `check-views-top` compares a
  top's view-based timing with flat timing at the ports only.

Closed with the mended RTL (commit 3179ed8): three faults of the RTL, each mended at its cause and each with a test of
its own that fails on the RTL before it. A pivot with a biased exponent of 1, 2 or 252 to 254 stops the solve (the
solver bench's range cases, `make -C tests/unit/solver range`). `DONE`, `PIVOT_ERROR`, `ERROR_COLUMN` and
`ADAPT_COUNT` change at the edge at which `BUSY` falls (the control bench's end-of-adaptation monitor and back-to-back
`STATUS` reads). Only one-bit port-closing registers take a reset synchronizer's asynchronous output
(`make check-reset-fanout`, in `make checks` and CI, with `make test-check-reset-fanout` on five bad designs). The
faults of the flow that the new layouts showed are fixed too: each lane count keeps its released core outline, the
scan restitch finds an output port behind any buffers, the ECO stage swaps cells for SLVT twins on setup misses and
buffers of the `axi_clk` delay chain on a `core_clk` to `axi_clk` hold miss, and the two-lane tree stage holds its
clock nets under 74 ps on a global route as the derivative's does (`runs/2026-12-26-mended-rtl.rst`), and then trims
its branch balance, with every branch of more than 256 registers split into its subtrees, which brought the
two-lane `core_clk` skew at the registers to 44.7 ps at SS and 32.9 ps at FF (`runs/2026-12-26-two-lane-skew.rst`). Release 1.2 is
laid out on the mended 1.1 layout by an ECO script that chooses its one-gate edit by function against the synthesis
of the patched RTL and proves it with Yosys's SAT solver (`make test-eco-cone` shows the prover rejecting wrong
edits), and the views compute their check arcs with the port driver's slew, which brought the worst port difference
from flat timing from +8.1 to +4.3 ps on release 1.0 (`runs/2026-12-26-release-1.2-mended.rst`).

Open with the mended RTL:

- The layouts built before commit 3179ed8 carry the three faults: those of the release commits 198a3f1 (1.0), e330624
  (1.1), 8ca5585 (1.2), 52959e0 (2.0) and 5db5b2b (3.0) and of every run recorded before
  `runs/2026-12-26-mended-rtl.rst`. The `ID` register reads the same on them as on the mended layouts.
- The 1.2 edit takes the decode of register number 0, the only net of the layout with that function, which the 1.1
  layout routes up to M5, so the 1.2 layout changes M1 to M5 and the vias V1 to V4, as the 1.1 ECO may; the earlier
  1.2 layouts changed M1 to M3 or M1 to M4.
- The two-lane trim cannot speed up a subtree of a split branch, which only gains a delay buffer, so the latest
  branch stays 15.1 ps past the median on the route estimate; the FF skew (32.9 ps) did not improve. The trim
  raised the worst clock-tree pin slew to 75.3 ps at SS against the 80 ps limit, where the slew step's route
  estimate read that net under its 74 ps target.
- The routed block's ECO stage decides with both corners loaded, where the port budgets count from another register
  than at sign-off, and judges one corner a session (`flow/eco_judge.tcl`); with both loaded it read a scan input's
  hold at -0.4 ps at SS that reads +11.5 ps with SS alone. Its swap choices still see the mixed budgets.
- The grade's setup margin is +2.3 ps at SS, after one SLVT swap in the ECO stage.
- The two-lane block still matches `axi_clk` to `core_clk` on the placement estimate in its tree stage, which put
  1.0's `axi_clk` 27.1 ps after `core_clk` at SS on extraction, inside the 30 ps limit; 1.1's tap brings it to
  8.5 ps. The grade and the derivative lead `axi_clk` in the tree stage instead.
- The clock-slew step keeps the first driver in place on the two-lane tree and moves it on the derivative's; moving
  it on the two-lane tree left one net at 94.9 ps with one load.
- The control bench's `STATUS` test reads `ADAPT_COUNT` and `ERROR_COLUMN` one AXI round trip after `STATUS`, so only
  its cycle monitor would see either of them one cycle late, and a late `ERROR_COLUMN` shows only when the failing
  column changes (twice in the bench). The solver bench's moved-bound trials guard exponents 2, 3, 251 and 252, and
  exponents 1, 253 and 254 only by the cases themselves. The reset fan-out check knows the port-closing registers by
  name, and takes every cell other than bitwise gates and multiplexers to pass every input to every output.

The RTL freeze (`runs/2026-12-24-rtl-freeze.rst`) stands: later RTL changes need a reason from a report, a review or a
failing test, as the three tests above gave the mend.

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
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, gcc, make and Python 3 (with Pillow for the layout pictures), with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and is never
committed.

The test command is `make ci`, which `.ci/run` calls after installing what it needs. On a fresh clone at commit
2a6f0ff with an empty home folder, `.ci/run` passed in 19 min 10 s on this machine, with `make signoff` running
beside it.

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
| `make test-eco-cone` | the cone prover of `flow/eco_cone.py` on cones of the kit's cells: three equal pairs must be proved equal and two unequal ones must give a counterexample (in CI) |
| `make check-reset-fanout` / `make test-check-reset-fanout` | every register whose input follows a reset synchronizer's asynchronous output, on the RTL (`FANOUT_RTL` replaces files) and on `FANOUT_NETLIST` where one is named, failing on any but the one-bit port-closing registers; and the check run on five bad designs, each of which must fail |
| `make layout-figures` | a report of the slack between the clocks, the clock trees and the hold buffers of the final database, for the integration notes (`FINAL_ODB=build/dpd_eco/6_final.odb VIEWS_DIR=build/dpd_eco/views` for 1.1) |
| `make eco-1.1` | release 1.1: measures the `axi_clk` delay chain on the 1.0 layout, chooses the tap, routes the edit and writes the ECO database, GDS and views in `build/dpd_eco/` |
| `make signoff-1.1` / `make checks-1.1` | `signoff run signoff/dpd_eco.toml` on the ECO layout, then every own check on it and the skew tolerance check `scripts/checks/check_clock_tolerance.sh` |
| `make test-frozen-1.1` | the ECO configuration's frozen table run on a copy of the ECO database with one cell moved, which must fail |
| `make eco-1.2` | release 1.2: applies the patches of `eco/1.2` to copies in `build/dpd_id/src`, synthesizes the patched RTL with the 1.0 script, edits the 1.1 database and writes the 1.2 database, GDS and views in `build/dpd_id/` |
| `make signoff-1.2` / `make checks-1.2` | `signoff run signoff/dpd_id.toml` on the 1.2 layout and the patched sources, then every own check on it (the X-propagation run on the patched RTL and bench) and the skew tolerance check |
| `make test-frozen-1.2` | the 1.2 configuration's frozen table run on a copy of the 1.2 database with one cell moved, which must fail |
| `make test-id-1.1` | the 1.2 configuration's `gatesim` on the 1.1 netlist, which must fail on the `ID` read |
| `make grade-synth`, `make grade-place`, ... `make grade-views` | release 2.0, the 1,000 MHz grade: each flow stage of the 850 MHz block (`synth floorplan pdn place cts grt route eco final gds views`) run in `build/dpd_1000` with the grade's constraints (`constraints/1000`), settings and hooks (`flow/1000`), the patches of `patches/2.0` applied to copies of the sources, and release 1.0's outline and pins; `make grade` builds the GDS and views |
| `make grade-path-classes`, `make grade-picture`, `make grade-congestion` | the grade's setup slack by path class on its placed database (`scripts/path_classes.tcl`), its layout picture (`runs/layout_routed_1000.png`) and congestion map |
| `make signoff-2.0` / `make checks-2.0` | `signoff run signoff/dpd_1000.toml` on the grade's layout, then every own check on it (the X-propagation run on the patched RTL and bench) and the skew tolerance check |
| `make ci-grade` | the grade's `lock`, its flow through global placement and scan stitching, its floorplan check and `signoff run --early` |
| `make test-id-1.2` | the grade configuration's `gatesim` on the 1.2 netlist, which must fail on the `ID` read |
| `make route-rule-check RULE_ODB=ODB RULE_OUT=DIR` | the detailed router's rule check (`drt::check_drc`) over a whole routed layout, by rule and layer, as a record (`scripts/route_rule_check.tcl`) |
| `make lanes3-synth`, `make lanes3-place`, ... `make lanes3-views` | release 3.0, the three-lane derivative: each flow stage run in `build/dpd_lanes3` at `LANES` = 3 with the patches of `patches/3.0` applied to copies of the sources (version field and the top's `LANES` default), the 850 MHz constraints, an outline sized from its own synthesis, release 1.0's pins carried to the new edges (`PINS_FROM`) and the hooks of `flow/lanes3` (M9 pairs for the width, the tap register as a fixed array, clock slew and `axi_clk` lead in the tree stage); `make lanes3` builds the GDS and views |
| `make lanes3-path-classes`, `make lanes3-congestion`, `make lanes3-picture`, `make lanes3-clock-slews` | the derivative's path classes, congestion map, layout picture (`runs/layout_routed_lanes3.png`) and clock net slews at the tree stage against extraction |
| `make signoff-3.0` / `make checks-3.0` | `signoff run signoff/dpd_lanes3.toml` on the derivative's layout, then every own check on it (the X-propagation run on the patched RTL and bench) and the skew tolerance check |
| `make ci-lanes3` | the derivative's `lock`, its flow through global placement and scan stitching, its floorplan check and `signoff run --early` |
| `make test-id-3.0` | the derivative configuration's `gatesim` on the 1.2 netlist, which must fail on the `ID` read |
| `make test-pins-3.0` | the derivative's pin stage on a copy of release 1.0's pins with two south pins crowded onto one track, which must stop on the order check (`tests/pins/run.sh`) |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff run` and the project's own checks, in three chains side by side: release 1.0, then the 1.1 ECO (`make signoff-1.1`) and the 1.2 ECO (`make signoff-1.2`); the 1,000 MHz grade (`make signoff-2.0`); the three-lane derivative (`make signoff-3.0`). The route stage holds `build/route.lock` and each sign-off run `build/signoff.lock`, so one detailed route and one sign-off run go at a time; the grade's and the derivative's sign-offs wait for release 1.0's final database, which their frozen tables read. The checks run whatever the verdict; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The ECO stages run these scripts, which can also be called alone:

| Script | Use |
|---|---|
| `flow/eco_clock_measure.tcl` | `ECO_CORNER=SS ECO_START=ODB ECO_SPEF=SPEF BUILD_DIR=DIR openroad flow/eco_clock_measure.tcl`: the `axi_clk` delay chain's arrivals, the hold slack between the clocks and the mean insertions, into `DIR/chain_SS.txt` |
| `flow/eco_clock_tap.py` | `eco_clock_tap.py CHAIN_SS CHAIN_FF OUT [MIN_PS MATCH_PS]`: every tap of the chain with its predicted tolerances and insertion difference, and the chosen one (defaults 15 and 30 ps) |
| `flow/eco_clock_route.py` | `ECO_START=ODB ECO_TAP=TAP BUILD_DIR=DIR openroad -python flow/eco_clock_route.py`: the 1.1 edit, routed by `flow/eco_route_nets.py` |
| `flow/eco_id.py` | `ECO_START=ODB ID_OLD=HEX ID_NEW=HEX ID_REFERENCE=NETLIST ECO_ROUTE_TOP=LAYER BUILD_DIR=DIR openroad -python flow/eco_id.py`: the 1.2 edit, one gate for each version bit that turns on, chosen by function against the synthesis of the patched RTL (`flow/eco_cone.py`) and proved with Yosys's SAT solver, routed by `flow/eco_route_nets.py` |
| `flow/eco_route_nets.py` | `ECO_INPUT=ODB ECO_NETS=LIST ECO_OUTPUT=ODB openroad -python flow/eco_route_nets.py`: routes the nets named in LIST (one a line) with every other net held as fixed metal, and fails if any other wire, cell or supply shape changed; the ECO scripts call its `route_nets` with their nets and added cells |
| `flow/eco_net_diff.py` | `eco_net_diff.py BEFORE.def AFTER.def REPORT`: the nets and components whose connections or wiring differ, with the layers they use |
| `scripts/checks/check_clock_tolerance.sh` | `check_clock_tolerance.sh FINAL_ODB VIEWS_DIR WORK [MIN_PS]`: the four skew tolerances between the clock pins at SS and FF, each at least MIN_PS (15), through `scripts/checks/clock_tolerance.py` |
| `tests/frozen/run.sh` | `run.sh CONFIG VARIABLE BUILD WORK`: the configuration's frozen check on a copy of `BUILD/6_final.odb` with one cell moved, given as `-D VARIABLE=WORK`, which must fail |
| `tests/id/run.sh` | `run.sh WORK [CONFIG VARIABLE=BUILD]`: `gatesim` of CONFIG (`signoff/dpd_id.toml`) on the earlier layout given as `-D VARIABLE=BUILD` (`id=build/dpd_eco`, the 1.1 netlist), which must fail on the `ID` read |
| `scripts/patched_design.py` | `patched_design.py FOLDER PATCHES DESIGN_OUT [SDC]`: applies a release's patches to copies in `FOLDER/src` and writes a design file that names them, with a grade's periods and constraints taken from its functional SDC |
| `scripts/clock_net_slews.tcl`, `scripts/compare_slews.py` | `SLEWS_ODB=ODB SLEWS_OUT=LIST [SLEWS_SPEF=SPEF] openroad scripts/clock_net_slews.tcl`: each clock net's worst pin slew at SS on the placement estimate or a SPEF; `compare_slews.py ESTIMATE EXTRACTED [FLOOR_PS]` compares two such lists net by net |
| `scripts/path_classes.tcl` | `PATHS_ODB=ODB PATHS_OUT=TABLE [PATHS_SPEF=SPEF PATHS_PROPAGATED=1 PATHS_MARGIN=PS] openroad scripts/path_classes.tcl`: worst setup slack at SS by class (macro read, macro write, ports, spine to each lane, `pipe_en` to the clock gates, logic by unit), on the placement estimate or a routed block's SPEF, with the tap register's spread and the SLVT share |
