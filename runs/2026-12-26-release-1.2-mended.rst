Release 1.2 on the mended 1.1 layout, and views with the port driver's slew
===========================================================================

The release run of the mended RTL (``runs/2026-12-26-mended-rtl.rst``) left release 1.2 out, because its ECO script
looked for a gate form that the mended netlist does not have, and ``check-views-top`` failing by 0.1 ps on releases
1.0 and 1.1. This run mends both on the same build (``/work/rel``, ``build/`` linked to a folder under
``/var/cache``), whose 1.0, 1.1, 2.0 and 3.0 databases are those of that run.

The 1.2 edit chosen by function
-------------------------------

Release 1.2 turns bit 5 of the ``ID`` register's version field on (0x44504401 to 0x44504421). The old
``flow/eco_id.py`` extended the AND3 gate that takes bit 5's register value under an OA21. The mended netlist builds
``resp_rdata[5]``'s D input as an OA21 of an AOI211 (the register value term, qualified) and an AO22 (hold and window
path), so there was nothing to extend.

Commit dce4571 makes the script choose its edit by function (``flow/eco_cone.py``):

1. The layout database and the synthesis of the patched RTL (``build/dpd_id/1_synth.v``, read through Yosys's JSON
   writer) are read as gates by output net, cut at flip-flops, macros and input ports. A cut is named by its
   register, so the two netlists share their variables; the cell functions come from the kit's Liberty.
2. 8,192 random vectors, half of them with ``req_addr`` at register number 0 and a quarter with a register number
   below 16, evaluate both. The 31 read-data bits that stay matched the reference on every vector, and the reference
   turned bit 5 on in 58 vectors.
3. Candidate edits are one new OR2 or AND2 gate on one input pin of a gate in the bit's cone (the flip-flop's D pin
   included), with a net of the cones of the ``ID`` bits that is 1 (for an OR2) or 0 (for an AND2) on every vector
   that turns the bit on. Both nets that an edit reroutes must already lie on the layers that the edit may use.
4. The candidates that give the reference's function on every vector are proved in order, nearest to the select
   net's driver first, by Yosys's SAT solver on a miter of the edited cone and the reference cone. After the edit,
   all 32 read-data inputs are proved equal to the reference's.

A first trial with 8,192 vectors of which only half addressed register 0 let 62 wrong edits through the vectors
(among them an AND2 with the bit's own hold path), which is why the vectors now address the low registers as well
and why every edit taken is proved. On the 1.1 layout with the edit routed on M3 at most, no edit passed: the only
net that decodes register number 0, ``_054722_`` (a NAND2, low at register 0, seven loads), is routed on M2 to M4.
With M4 allowed (``ECO_ROUTE_TOP=M4``):

::

   eco: 342 nets in the cones, 67 may select an OR2 and 58 an AND2 within M4
   eco: resp_rdata[5]: 4 of 21093 edits give the reference's function on the vectors
   eco:   AND2x2_ASAP7_75t_L of _055452_ and _054722_ on _113543_/A1, 3.67 um from the select's driver: proved equal
   eco: the edited layout's 32 read-data inputs are proved equal to the reference's
   eco: bit 5: eco_id_and_5 at (126.468, 22.410) um, 0.49 um from _113543_, on 3 fillers
   eco: round 1: Corner Spacing between _054722_ and _055749_ at (132.7500, 17.3090) - (132.7680, 17.3110) on Layer M3
   eco: routing 4 nets took 29 s, 0 violations
   eco: round 2: rule check of (124.45, 11.56, 135.92, 29.28) um: 0 violations of the routed nets
   eco: stage took 151 s

The AND2 takes the AOI211's A1 input (``_055452_``, the inverted partial sum of bit 5's register values) and the
low decode, so that the value term reads 1 whenever register 0 is read. Four nets changed: ``_054722_`` and
``_055452_`` (connections and routing), ``eco_id_value_5`` (new) and the neighbour ``_055749_`` (routing), on M1 to
M4 and the vias V1 to V3. ``signoff/dpd_id.toml`` now holds M5 to M9 and V4 to V9 in its ``[frozen]`` table, where
the earlier 1.2 layout held M4 and V3 as well. The routing step's clock range was M4 to the top layer, which
OpenROAD refused for a top of M4 (ODB-0137); it now starts at the signal range's bottom when the top is M4 or lower.
That change is an input of the 1.1 ECO stage, which ran again and wrote a database, DEF and GDS byte for byte equal
to the earlier ones (checksums before and after).

``make test-eco-cone`` (in CI) runs the prover on cones of the kit's cells: it proves a NAND2 equal to an OR2 of two
inverters, an inverted cut and an edit on a pin, and finds a counterexample for an AND2 against a NAND2 and for a
wrong edit. The old script stays in the tree as ``eco/superseded/eco_id_and3.py``, outside the build and CI; it runs
at commit 8ca5585.

The slack into ``resp_rdata[5]`` on the 1.2 layout, with the views' SPEF and the ``func`` constraints: 343.7 ps of
setup and 118.3 ps of hold at SS, 694.6 ps and 55.5 ps at FF; through the new gate 571.8 ps and 127.9 ps at SS.

Views with the port driver's slew
---------------------------------

``check-views-top`` found ``s_axis_ref2_tvalid`` optimistic by 8.1 ps at SS on 1.0 and 1.1. The views are written
with no driving cell, because ``write_timing_model`` would count a clock port's driver into every arc, and only the
clock ports were given the driver's slew; so the models' scalar check arcs at the data inputs were computed with an
ideal edge, while flat timing sees the ``BUFx2_ASAP7_75t_L`` driver's slew. Commit 9f8c4fd gives every input port the
driver's slew before the model is written (6.0 to 15.8 ps at SS on release 1.0). Written so into a scratch folder
from the 1.0 database, the views differed from flat timing by -3.3 to +4.3 ps in setup and -3.1 to +4.1 ps in hold at
SS, and -2.9 to +3.2 ps at FF, and the check passed.

Sign-off and checks
-------------------

In order, on the same build:

- ``make eco-1.2`` ran the 1.1 ECO stage again (byte-equal), then the 1.2 ECO, its GDS and views. It ran on the
  working tree before commit; every input of the 1.2 ECO stage, the scripts and ``signoff/dpd_id.toml`` among
  them, checks out equal to commit dce4571 (``sha256sum -c build/dpd_id/sums/6_final``).
- ``signoff run signoff/dpd_id.toml --record`` from 15:16: SIGNOFF PASS, 29 passed; ``frozen`` 17 of 17, ``goals``
  7 of 7 (1 cell added, none removed, resized or moved, 4 nets rerouted), ``equiv`` 8,578 registers and 87 outputs
  proved, ``gatesim`` of the 1.2 bench on the routed netlist passing. It wrote the 1.2 rows of ``runs/signoff.csv``.
- ``make layout-figures`` on the 1.2 layout.
- ``scripts/watch_memory.sh build/release_memory_g.log make signoff`` at commit 9f8c4fd from 15:26: every
  configuration's views written again, then each sign-off and every own check, the sign-offs one at a time under
  the lock. It ended with exit status 0 after 1 h 38 min 22 s, and the machine's memory in use peaked at 26.1 GB.
- ``signoff run signoff/dpd_id.toml --release``, queued on the same lock: SIGNOFF PASS, 30 passed, nothing held open.

.. list-table:: ``make signoff`` at commit 9f8c4fd
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
     - Views against flat timing, worst optimism
   * - 1.0
     - SIGNOFF PASS, 29 passed
     - all passed
     - +4.3 ps SS, +3.2 ps FF
   * - 1.1
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 15.7 ps late and 32.0 ps early at FF
     - +4.3 ps SS, +3.2 ps FF
   * - 1.2
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 15.7 ps late and 32.0 ps early at FF
     - +4.3 ps SS, +3.2 ps FF
   * - 2.0
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 26.2 ps late and 32.1 ps early at FF
     - +3.2 ps SS, +2.3 ps FF
   * - 3.0
     - SIGNOFF PASS, 30 passed
     - all passed; tolerance 38.7 ps late and 31.6 ps early at FF
     - +4.0 ps SS, +3.0 ps FF

Before this run the worst optimism was +8.1 ps on 1.0 and 1.1 (failing), +6.4 ps on 2.0 and +7.2 ps on 3.0. The own
checks are ``make checks`` (scan shift, four-state reset run, Vt mix, free M7 tracks, pins, clock-tree slew, clock
insertion, views alone and as a top reads them, reset fan-out) and, on 1.1, 1.2, 2.0 and 3.0, the tolerance to skew
between the clock pins. ``signoff/pending`` is empty again.

Release 1.2's layout figures are release 1.1's but for the one gate: worst setup +33.2 ps (SS), hold +2.2 ps (FF),
71,249 placed cells (9,926.9 um2, 54.2%), power 79.9 mW at TT, drop 1.40% (VDD) and 1.27% (VSS), tolerance to skew
between the clock pins 15.7 ps late and 32.0 ps early at FF, 49.9 and 72.2 ps at SS.

What is open
------------

- ``make signoff`` ran in one piece on this build, not from an empty build: the databases of 1.0, 1.1, 2.0 and 3.0
  are those of the mended-RTL release run.
- The 1.2 edit reroutes the register-0 decode, which the 1.1 layout routes on M4, so M4 and V3 change.
- The two-lane ``core_clk`` skew at the registers is still 56.9 ps at SS against the aim of 50 ps.
