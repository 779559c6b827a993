Release 3.0: every release and the three-lane derivative from a clean checkout
=============================================================================

The repository was cloned into a new folder at commit afe3683, with ``build/`` linked to an empty folder under
``/var/cache``, and ``scripts/watch_memory.sh build/release_memory.log make signoff`` was started at 19:30. ``make
signoff`` runs three chains side by side: release 1.0, then the 1.1 and 1.2 ECOs on it; the 1,000 MHz grade (2.0);
the three-lane derivative (3.0). Three defects of the Makefile showed in this run, each only when the three chains
start from an empty build, and each was fixed and committed while the run went on. The stages that had finished
were kept by their input checksums, which the fixes do not change. The run is described in order.

Three defects of ``make signoff``
---------------------------------

1. ``make grade`` and ``make lanes3`` each started two makes, one for the GDS and one for the views, and under the
   ``-j3`` of ``make signoff`` both ran. At 20:08 the grade's two makes had both started its detailed route, one
   running and one waiting on the route lock to route it again over the first one's database, and release 1.0's
   chain had no job slot left: it stood at its pin stage. The run was stopped. Commit 72decf8 builds both goals in
   one make. The run was started again at 20:09 on the same build; the grade and the derivative were kept through
   their global routes and release 1.0 through its pins.
2. The grade's and the derivative's sign-offs compare their layouts with release 1.0's final database in their
   frozen tables, but ``make signoff-2.0`` and ``make signoff-3.0`` did not depend on it. The derivative's sign-off
   started at 21:03, while release 1.0 waited for the route lock, and failed::

      ERROR frozen       0 of 1 items passed, 0 s
              error run: frozen.start: there is no file build/dpd/6_final.odb

   Commit 9b3e529 makes both targets depend on ``build/dpd/6_final.odb``. The makes were stopped at 21:06, with the
   grade's detailed route left running to its end (21:37), and ``make signoff`` was started a third time at 21:37
   on the same build.
3. From 22:35 the three sign-off runs ran side by side, each at every core of the machine. The kernel ran out of
   memory at 22:54 and killed the grade's routing check (an ``openroad`` of 8.5 GB), so the grade's sign-off failed::

      ERROR routing      5 of 6 items passed, 1894 s
              error rules: openroad exited with -9: SCRIPT FINISHED; see .../signoff_1000/routing/tile21-1.log
      SIGNOFF FAIL dpd-1000 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

   The samples of ``scripts/watch_memory.sh`` put the machine's memory in use at 36 to 44 GiB with two sign-off runs
   and a views stage, and at 47.2 GiB, all of it, when the kernel killed a process. Commit 752123c gave each chain's
   sign-off 5 cores, and commit b190811 replaced that with a lock file: a sign-off run holds
   ``build/signoff.lock``, so one runs at a time, because a run's routing check holds 8 to 14 GB whatever its core
   count. ``make signoff-2.0 SIGNOFF_FLAGS="-j 5"`` then signed off the grade on the same build at commit 752123c.
   A first ``signoff run signoff/dpd_lanes3.toml --release`` at 23:16, side by side with two other sign-off runs
   that did not yet take the lock, was killed by the kernel for memory as well (exit status 137) and was run again
   under the lock.

The ECO chains' sign-offs (1.1 and 1.2) were started by makes that read the Makefile as it stood when each began:
1.1 without the lock, 1.2 with it.

Results
-------

.. list-table:: The release run (clean checkout, ``make signoff`` and the reruns above)
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
     - Layout against the released one
   * - ``signoff/dpd.toml`` (1.0)
     - SIGNOFF PASS, 29 passed
     - all passed
     - final DEF byte for byte release 1.0's (MD5 76ae0d77...)
   * - ``signoff/dpd_eco.toml`` (1.1)
     - SIGNOFF PASS, 30 passed
     - all passed, tolerance 20.3 and 27.4 ps at FF
     - final DEF byte for byte the release 2.0 run's 1.1 layout (MD5 2a1b285f...)
   * - ``signoff/dpd_id.toml`` (1.2)
     - SIGNOFF PASS, 30 passed
     - all passed, tolerance 20.3 and 27.4 ps at FF
     - final DEF byte for byte the release 2.0 run's 1.2 layout (MD5 6ffc1159...)
   * - ``signoff/dpd_1000.toml`` (2.0)
     - SIGNOFF FAIL for the killed routing check (29 passed); ``make signoff-2.0`` on the same build: SIGNOFF PASS,
       30 passed
     - all passed in both, tolerance 27.8 ps late and 31.2 ps early at FF
     - routed and final databases byte for byte the release 2.0 run's
   * - ``signoff/dpd_lanes3.toml`` (3.0)
     - SIGNOFF PASS, 30 passed (``frozen`` against the 1.0 layout of this run); ``--release``: SIGNOFF PASS, 30 passed, nothing held open
     - all passed, tolerance 50.4 ps late and 28.3 ps early at FF
     - final database byte for byte the signed-off layout of the clock-tree closure record (commit 5dc57df)

The derivative was rebuilt here from synthesis, where the closure record had rebuilt it from the tree stage on the
first layout's placement, and the two final databases are equal byte for byte. Its sign-off figures in
``report.json`` equal that run's, all 103 but the bench's simulation time, and the result lines of the own checks
(clock insertion, clock slew, Vt, views and the views read by a top) equal that run's line for line, so the derivative's figures of the README
and the integration notes stand as they are and name this run as well.

.. list-table:: The derivative in the release run, with release 1.2 and the derivative's first layout
   :header-rows: 1

   * - Figure
     - Release 1.2 (two lanes)
     - Derivative, first layout
     - Derivative, release run
   * - Worst setup over func and shift, SS, TT and FF
     - +41.5 ps
     - +37.1 ps
     - +47.9 ps (SS)
   * - Worst hold, FF and SS
     - +7.5 ps (FF)
     - +5.5, +6.2 ps
     - +4.3, +14.4 ps
   * - Placed cells, utilization, SLVT share
     - 70,980, 54.1%, 0.00%
     - 80,109, 53.7%, 0.02%
     - 80,120, 53.7%, 0.01%
   * - Clock-tree slew, SS, TT, FF
     - 70.8, 64.3, 63.3 ps
     - 79.4, 76.2, 77.9 ps
     - 57.5, 52.3, 52.1 ps
   * - ``core_clk`` skew at the registers, SS and FF
     - 43.7, 34.7 ps
     - 50.7, 31.6 ps
     - 38.2, 22.8 ps
   * - Skew tolerance between the clock pins, FF, late and early
     - 20.3, 27.4 ps
     - 50.3, 29.8 ps
     - 50.4, 28.3 ps
   * - Static IR drop, worst rail
     - 1.35%
     - 1.42%
     - 1.42%
   * - Power at TT, workload
     - 79.8 mW
     - 81.6 mW
     - 81.6 mW
   * - Views read by a top, worst difference from flat timing
     - +7.3 ps
     - +7.1 ps
     - +7.1 ps
   * - Detailed route, elapsed and the router's peak
     - 25.2 GB
     - 45 min 51 s, 27,094.75 MB
     - 42 min 21 s, 26,876.66 MB

Length and memory
-----------------

The detailed routes ran one at a time under the route lock: the derivative 20:09 to 20:55 (the router's 42 min 21 s,
peak 26,876.66 MB), the grade 20:55 to 21:37 (39 min 15 s, 24,576.27 MB) and release 1.0 21:37 to 22:21 (41 min 9 s,
24,154.56 MB). The derivative went from synthesis to its global route in 27 minutes (19:30 to 19:57, the tree stage
15 minutes of it) and from its detailed route to its views in 8 minutes. Release 1.0's chain reached its views at
22:29, its sign-off at 22:58, the 1.1 layout at 23:08 and its sign-off at 23:27; the 1.2 sign-off ran 23:48 to 23:58 under
the lock, and its own checks ended the run at 00:02. The grade's second sign-off ran 23:04 to 23:35 and the
derivative's ``--release`` run 23:35 to 23:48.

From the start at 19:30 to the end of the last check at 00:02 the run took 4 hours 32 minutes (the last of its three
starts: 2 hours 24 minutes by ``scripts/watch_memory.sh``), of which about one hour was lost to the three defects:
the grade's first route (20:08), the derivative's sign-off (21:03) and the grade's sign-off and the derivative's
first ``--release`` run (22:54, 23:23). With them fixed, the critical path is the three detailed routes in series
(20:09 to 22:21 here, about 2 hours 10 minutes), 27 minutes ahead of the first, and after the last the rest of
release 1.0's chain: its views, its sign-off and the two ECO chains, one after the other, with the other chains'
sign-offs queued on the lock between them (1 hour 41 minutes here, with the reruns). About 4 to 4.5 hours in all.
The machine's memory in use peaked at 32.0 GiB (samples of 20:09 to 21:06) while one
detailed route and one sign-off run shared it; the 47.2 GiB of the third part is the kernel's kill.

Router rule check
-----------------

``make lanes3-route-rule-check`` on the release run's derivative wrote a report byte for byte equal to the one of
the clock-tree closure record: 818 markers, all within 100 nm of an edge of the checker's 3.99 um tiles, 721 within
30 nm. They were counted, not examined one by one.

What stays open
---------------

- ``make signoff`` with the last two fixes (the route and sign-off locks in every chain) has not run from an empty
  build in one piece; each fix ran in this build only for the chains and stages named above.
- The branch trim of the derivative's tree stage balances branch means on the global-route estimate, which reads
  branches 29 to 43 ps late against extraction (clock-tree closure record).
