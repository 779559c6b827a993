Design review
=============

The plan was reviewed twice, before and during design work, from the requirements and the plan alone. Its section on
the 1,000 MHz grade was reviewed once more before that grade's implementation, and its section on the three-lane
derivative once, with the locked limits and the records of the two-lane block. Each finding below was shown with a
failing case. The table keeps the case, its severity, the fix that the plan now carries and the test or run that covers
it. A run or test that is not yet written or not yet passing says so in the last column. The grade's review numbers its
findings from DR-15 again, so DR-15 to DR-18 appear twice: read each with its section.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With delays 40 and 43 both observation captures started at their own delay, so address ``n`` held instants 3
       samples apart and the cross-band kernels mixed them. The fitted error rose from -296 dB to -37 dB.
     - high
     - Both observation captures start together at ``D = max(d1, d2)``, and reference ``b`` starts at ``D - d_b``.
     - Testbench run ``delays`` (d1 = 40, d2 = 43; 0 and 0; 1023 and 1000) and the workload (5 and 9) against the
       model; the model test that both observation captures hold one instant at each address. Both pass.
   * - DR-2
     - A right-hand side per band solves ``G w = [Phi1^H x1; Phi2^H x2]``, which is off by the cross blocks. The
       coefficient error was +27 dB on white signals.
     - high
     - One target ``t = x1 + x2`` at 17 bits for every row.
     - Model test that recovers a known coefficient set within 1.75e-4 (tolerance 5.73e-3), and misses by 4.35 with
       per-band right-hand sides; the workload compared with the model. Both pass.
   * - DR-3
     - After an odd number of transfers all toggles are 1. An AXI reset alone clears its side only, so the core runs a
       request that was never sent, and a core reset alone reruns the last START.
     - high
     - Either reset clears both ends of every toggle pair, the ready outputs close at the first edge, and a cut
       transfer gets SLVERR.
     - Testbench run ``resets``: each reset alone in each cycle of an AXI transfer, then an access in the first cycle
       after it. Passes.
   * - DR-4
     - The solver's coefficient valid register stays 1 while a readback drops ``pipe_en``, so the ungated output buffer
       takes index 30 twice.
     - high
     - Every hand-off from gated to ungated logic is qualified with ``pipe_en``.
     - Testbench run ``dropout``: random ``coef_ready`` drops and window reads, then ``coef_ready`` held so that every
       push meets a full buffer; exactly 32 coefficients, each index once, bit-identical to the uninterrupted run.
       Passes.
   * - DR-5
     - A host dump during the Gram phase reads the word that the converter writes in the same cycle, and the macro
       returns X. A capture readback during capture displaces a stream write.
     - medium
     - A Gram readback takes a cycle with ``pipe_en`` low, and a capture readback during capture gets SLVERR.
     - Testbench run ``readback`` in the capture, Gram and solve phases, with the project's register file model that
       returns X on a same-word read and write. Passes.
   * - DR-6
     - Loading +inf gives pivot +inf and then NaN, which is neither zero nor negative, so 32 NaN coefficients go out.
     - low
     - A pivot with biased exponent 255 is an error too.
     - Testbench run ``pivot`` with loading +inf and NaN, and zero and negative pivots; the model's pivot tests.
       Pass.
   * - DR-7
     - A loading write while column 12 is factored gives a result that matches no model run.
     - low
     - The sequencer copies the loading value and both delays at START.
     - Testbench run ``config``: writes during an adaptation, result as with the old values, and the next adaptation
       with the new ones. Passes.
   * - DR-8
     - The stage budget of 1,076 ps is timed as about 1,130 ps with the 5% late derate.
     - low
     - Stages are sized against 1,025 ps of nominal delay.
     - Placed timing at SS in ``func``: +41.0 ps worst setup slack with ideal clocks (first placement record);
       +28.0 ps on the routed block at sign-off.
   * - DR-9
     - An 80 nm M7 strap between the top's tracks breaks M7's width table and its 72 nm spacing rule.
     - high
     - M6 straps lie under the M8 straps, the current crosses M7 inside via stacks on free tracks, and any M7 metal is
       32 nm wide on a free track.
     - The grid's routing and DRC checks, the IR drop run and the floorplan check of the free M7 tracks. The floorplan
       check passes on the placed and the routed database (5,473 M7 supply landings, each 32 nm wide on a free
       track), and the grid, routing, DRC and IR checks of the full sign-off run pass (sign-off record of the clean
       checkout). The first routed block missed the drop limit (5.45% on VDD and 6.16% on VSS at ``u_gram4``); with
       ten M9 pairs reaching the core's edges, M5 straps and closer via stacks over the macros, the drop is 1.25% and
       1.15% (power-grid record).
   * - DR-10
     - One lane's 1,024-bit bus from the tap register uses about 90% of the tracks on one side of it.
     - medium
     - Each lane's column select and the broadcast select sit beside the tap register, so each lane receives about
       100 bits.
     - Global-route congestion map around the spine, recorded in the clock-tree and routing record: no overflow,
       the spine's guide density 68% against 53% for the whole block.
   * - DR-11
     - Hold buffers on the macro inputs, tie cells, the tree and larger lanes give about 54,000 cells before repair.
     - medium
     - Count logic cells at the first synthesis as the sign-off does and set ``LANES`` on that count.
     - The first synthesis count (64,985 logic cells at 2 lanes, 74,131 at 3) and the ``LANES`` decision in the run
       records.
   * - DR-12
     - The ``axi_clk`` tree has about 80 ps of insertion against about 300 ps for ``core_clk``, so every bit into the
       core needs about 200 ps of hold delay.
     - medium
     - The ``axi_clk`` root is delayed to match the mean ``core_clk`` insertion within 30 ps at SS and FF.
     - The project's insertion-delay check (``make check-clock-insertion``, seen to fail at -341 ps on a copy with
       twenty buffers at the ``axi_clk`` port): ``axi_clk`` within 8.2 ps of the mean ``core_clk`` insertion at SS
       and 5.1 ps at FF on the signed routed block, extracted; setup and hold pass at SS and FF in the full sign-off.
       Release 1.1 (metal-only ECO, one delay buffer skipped): ``axi_clk`` 11.3 ps ahead of the mean ``core_clk``
       insertion at SS and 7.0 ps at FF, and ``make checks-1.1`` finds at least 20.3 ps of tolerance to skew between
       the clock pins each way (release 1.1 record).
   * - DR-13
     - A facing Gram pair has about 292 nets and 265 usable vertical tracks in a 6 um channel.
     - low
     - Channels of 9 um for Gram pairs and 7 um for capture pairs.
     - Global-route overflow at the channel mouths: none; the busiest Gram channel mouth has a guide density of 74%.
   * - DR-14
     - Greedy pass tables at 3 lanes needed 98 to 108 passes, over the 97 that 150,000 / 3 cycles allow.
     - medium
     - The pass table is constructed from the triangle's structure and passes run back to back.
     - The model's check of coverage and pass count for every ``LANES`` (140, 94 and 70 passes, each the lower
       bound), and the workload's ``gram_cycles`` of 71,709 at 2 lanes (143,418 lane-cycles of 150,000).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-15
     - Each stream counted its samples from the arm. With references arriving in cycles 0, 4, 8 and decimated
       observations in cycles 2, 6, 10, an arm in cycle 1 paired observation 2 with reference 4 and an arm in cycle 3
       paired observation 6 with reference 4, so one delay setting gave two alignments.
     - high
     - Captures are placed by sample indices counted from the core reset, and the start index is the next multiple of
       256, so neither the arm cycle nor the filter latency moves the pairing.
     - Testbench runs ``arm`` and ``skew``: starts at 16 points, with reference 1 leading the other streams, give the
       start index that the specification predicts and identical coefficients; the front end's unit test of the
       pairing for several arm cycles. Pass.
   * - DR-16
     - An AXI reset asserted just before a shared edge could clear the AXI toggle at that edge while the core's copy
       missed it, and the core then ran a false request. A core reset could likewise tear a live handshake.
     - high
     - Each reset is synchronized once and registered, and the registered signal reaches both domains as a timed
       signal. Either registered reset clears both ends of every toggle pair, and no side acts on a toggle difference
       while either is asserted. The ready outputs close from the synchronizer outputs one cycle before the logic
       resets.
     - Testbench run ``resets``, which sweeps the assertion over every cycle of a transfer and checks the exact
       release edges; the control unit test of the toggle pair. Pass.
   * - DR-17
     - After a core reset the first accepted observation sample could be odd, so the decimator kept the wrong phase and
       the mixer turned each band by 90 degrees, which no delay corrects.
     - high
     - Observation sample 0 is the first sample accepted after a core reset. The interface specification requires the
       sources to restart at a four-sample frame boundary with reference ``m`` belonging to observation ``2m``, and the
       mixer and decimator phases count from sample 0.
     - Testbench run ``resets``: an adaptation after a core reset in mid-stream, with the sources restarted, gives the
       expected coefficients. Passes.
   * - DR-18
     - With the solver stalled by ``coef_ready`` low, a core reset met closed clock gates, so the gated registers got
       no edge and an old push acted on the freshly reset logic.
     - medium
     - A core reset opens every functional clock gate, and the minimum reset length includes clocked cycles after the
       gates open.
     - Testbench run ``resets``: a core reset during a coefficient stall, then a clean adaptation. Passes.

Review of the 1,000 MHz grade
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-15
     - A path from a Gram macro output at +41 ps at 850 MHz arrives at 1,035 ps derated, 240 ps of it the macro's
       clock-to-output. At 1,000 ps the other 795 ps must fall to 660 ps, a cut of 17%, and the 13% planned for logic
       paths leaves it 32 ps late.
     - medium
     - Macro paths are budgeted apart. The first consumer of each macro output sits at the macro's pins with SLVT
       first, and a set early clock on the Gram macros is the fallback.
     - The grade's first placement record lists the worst paths by class at SS (``make grade-path-classes``): macro
       reads +58.2 ps, macro writes +233.5 ps, ports +170.1 ps, logic +0.4 ps at worst, none failing. No macro path
       needed the fallback.
   * - DR-16
     - The first draft of the grade's limits set a ceiling of 130,000 cells where the specification's limits have
       100,000, so the grade's limits differed in more than the two periods.
     - medium
     - The grade's limits keep 100,000 and differ from the 850 MHz limits only in the core and AXI periods.
     - The grade's sign-off ``size`` check against ``signoff/dpd_1000.limits.toml`` passes on the routed grade
       (72,976 placed cells; release 2.0 record).
   * - DR-17
     - The plan built the grade from the frozen RTL alone, while release 1.2 changed the RTL by a patch, so whatever
       that patch held would be missing from the part that replaces the 850 MHz block.
     - medium
     - Release 1.2 changed only the ``ID`` version field, and the grade carries that function with its own version
       value, 0x44504402, patched into a copy of the RTL as in 1.2.
     - The grade's bench reads 0x44504402 at ``ID`` on the grade's RTL (``signoff run signoff/dpd_1000.toml --only
       bench``) and netlist (the grade's ``gatesim``, 20 of 20 runs), and the same bench fails on the 1.2 netlist
       (``make test-id-1.2``: the two runs that read ``ID`` fail with "reads 0x44504421, expected 0x44504402").
       Release 2.0 record.
   * - DR-18
     - A workload simulated at 1,176 and 2,352 ps gives data toggles per second about 15% below the grade's, while the
       clock nets take 1,000 ps from the constraints, so power and drop are understated.
     - low
     - The grade's workload runs at 1,000 and 2,000 ps through the bench's period argument, which the sign-off takes
       from the grade's design file.
     - The grade's sign-off ``power`` and ``ir`` checks on the workload at 1,000 and 2,000 ps: 90.4 mW against 79.8 mW
       at 850 MHz, and 1.55% of drop (release 2.0 record). Both pass.
   * - DR-19
     - The die was sized for the 850 MHz netlist at 52%, and a netlist 6% larger from synthesis at 1,000 ps would
       start at about 55%, which breaks the starting utilization and the floorplan check.
     - low
     - The grade's synthesized area stays within about 1% of the 850 MHz netlist's, and the speed comes from SLVT
       swaps on the same footprint, sizing in repair and placement.
     - Synthesis at 1,000 ps gave 11,627.9 um2 and 65,297 logic cells against 11,599.1 um2 and 64,985 (+0.25%), and
       the grade starts at 51.89% in the 850 MHz die (first placement record). The grade's floorplan check runs in
       CI (``make ci-grade``).

Review of the three-lane derivative
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - Run in series, the clean-checkout ``make signoff`` of releases 1.0, 1.1, 1.2, 2.0 and 3.0 takes about 80 + 30 +
       30 + 95 + 95 minutes, about 5.5 hours on a quiet machine. Two detailed routes side by side need about 25 +
       29 GB, more than the 48 GiB of the build machine, and a route was already stopped for memory in the release
       2.0 run.
     - high
     - The three independent chains (1.0 to 1.2, 2.0, and 3.0) run side by side with at most one detailed route at a
       time, and the derivative's route memory is measured at its first routed layout.
     - The release record gives the run's length and the peak memory of each route. ``make signoff`` runs the three
       chains side by side, and the route stage holds a lock file so that one detailed route runs at a time. In the
       release run (release 3.0 record) the routes peaked at 26,876.66, 24,576.27 and 24,154.56 MB by the router's
       report (derivative, grade, 1.0) and the machine at 32.0 GiB with a route and a sign-off run side by side; three
       sign-off runs side by side ran it out of memory, so the sign-off runs now hold a lock file too. The run took
       4 hours 32 minutes, about one hour of it lost to three defects of ``make signoff`` that it found and that were fixed;
       it has not yet run in one piece with the fixes. The derivative's first detailed route peaked at 27,094.75 MB by the router's report and
       26.5 GiB of resident memory (first routed layout record of the derivative), and its second at 27,120.69 MB
       (clock-tree closure record of the derivative).
   * - DR-21
     - The 850 MHz tree stage matches ``axi_clk`` to ``core_clk`` on the placement estimate, which reads the
       ``core_clk`` tree 25 to 30 ps late at SS. Release 1.0, built that way, tolerated 6.7 ps of late skew at FF, and
       ``make signoff`` runs the tolerance check only on releases 1.1, 1.2 and 2.0, so a derivative at about 7 ps
       would pass and then fail hold in a top built to the 15 ps window.
     - high
     - The derivative's tree stage takes ``axi_clk`` 20 ps ahead of ``core_clk`` at SS on the estimate, as the grade's
       does, and the plan states the 15 ps window each way at SS and FF.
     - The tolerance check among the derivative's own checks (``make checks-3.0``, run by ``make signoff-3.0``, which
       ``make signoff`` runs). On the first routed layout it passed: ``axi_clk`` may arrive 50.3 ps late or 29.8 ps
       early at FF and 104.4 or 72.8 ps at SS (first routed layout record of the derivative). On the signed-off
       layout it passed with 50.4 ps late and 28.3 ps early at FF, 103.8 and 70.7 ps at SS (clock-tree closure record
       of the derivative), and again with the same figures in the release run (release 3.0 record).
   * - DR-22
     - The top's ``LANES`` defaulted to 2 and synthesis set 3 only on its command line. The sign-off's bench can't
       override a parameter, so with only the version field patched the bench, coverage and mutants would run two
       lanes, the throughput goal would read 71,709 x 2 and pass on the wrong design, and ``rtl`` would compare a
       three-lane netlist with two-lane RTL.
     - medium
     - The derivative's patches also set the ``LANES`` default to 3 in the patched copy, which synthesis, the bench
       and the proofs read.
     - The derivative's workload prints ``gram_lanes 3``, read from ``LANES``, on the RTL and on the routed netlist.
       On the RTL it does (``signoff run signoff/dpd_lanes3.toml --only lock,design,bench``, first placement record of
       the derivative), and on the routed netlist, whose ``gatesim`` passed 20 of 20 with the workload printing
       ``gram_lanes 3`` and 48,161 Gram cycles (first routed layout record of the derivative), and again 20 of 20 on
       the signed-off layout (clock-tree closure record of the derivative) and in the release run (release 3.0
       record).
   * - DR-23
     - The pin script fixes the order of the stream, coefficient and clock groups only. The pin placer orders the 106
       ``s_axi_*`` pins and the scan pins, so on a 207 um south edge and another netlist their order would differ
       from release 1.0's and the frozen ``pin_order`` check would fail.
     - medium
     - The derivative places each edge's pins in release 1.0's order at the same fractions of the new edge, on the
       pin layer's tracks.
     - The derivative's sign-off ``frozen`` check of ``ports`` and ``pin_order`` against the release 1.0 layout. It
       passed on the first routed layout, on the signed-off layout and in the release run, against that run's own
       release 1.0 layout, with 0 changes of either (first routed layout, clock-tree closure and release 3.0
       records). The pin stage checks
       each edge's order itself and stops on a difference. At the derivative's first floorplan it placed 102, 44 and 143
       pins on the west, east and south edges in release 1.0's order, at most 0.024 um from their fractions (first
       synthesis, floorplan and placement record of the derivative). ``make test-pins-3.0`` shows the stage stopping
       when two pins would share a track.
   * - DR-24
     - The plan gave about 47,800 Gram cycles at three lanes, which is 93 passes of 512 cycles. The locked bench
       accepts only 94 to 96 passes, so the estimate would be read as a failure.
     - low
     - The plan gives about 48,160 cycles (94 passes and the conversion), about 144,500 lane-cycles against 150,000.
     - The derivative's workload run and the throughput goal of its sign-off (``gram_lane_cycles`` at most 150,000).
       The workload on the RTL gives 48,161 Gram cycles, 94 passes and the conversion, at three lanes: 144,483
       lane-cycles (first placement record of the derivative). The sign-off's ``goals`` check passed on the first
       routed layout, on the signed-off layout and in the release run, ``gram_lane_cycles`` 144,483 against 150,000
       (clock-tree closure and release 3.0 records).
