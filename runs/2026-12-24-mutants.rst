Mutation runs
=============

Run: ``signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage`` (``make signoff-function``), three
times as the testbench grew. The draw is the tool's default, 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules caught
     - Control caught
     - Survivors
   * - ad521ec (first bench)
     - 27 of 30
     - 19 of 20
     - 2, 3, 16, 19, 98
   * - c9b8b66 (capture start, reset release)
     - 28 of 30
     - 19 of 20
     - 3, 16, 98
   * - a1bbf49 (AXI cut reads)
     - 29 of 30
     - 19 of 20
     - 16, 98

Each bar is met from the first run (85% and 70%). The survivors were answered as follows.

- Survivor 2, ``capture_ctrl.sv:55``, a stuck bit of reference 1's index in the start-index maximum. The bench kept
  both references in lockstep, so reference 2 hid the error, and a start 256 samples off gives the same coefficients
  with periodic streams. The bench now runs reference 1 ahead and checks the capture timing that the interface
  specifies. Caught by ``arm``.
- Survivor 19, ``reset_sync.sv:23``, the second synchronizer stage bypassed, which releases the reset one edge early.
  The interface now gives the exact release edge, and every run checks it. Caught by ``resets`` and ``workload``.
- Survivor 3, ``axil_slave.sv:145``, a read held behind a write that a core reset cut. It shows only when the master
  holds ``bready`` low past the reset's release. Caught by ``resets`` since the directed cases with held responses.
- Survivor 16, ``sram_sp_256x32.sv:61``, bit 10 of ``u_cap_obs2``'s hold register forced to 1 while it holds. The hold
  register is loaded one cycle after every pipeline read and is read by the pipeline only in the first cycle after a
  drop of ``pipe_en``. During the Gram phase, the only phase in which the pipeline reads the capture macros,
  ``pipe_en`` drops only for host readbacks, one cycle at a time and never twice in a row, so the forced bit is never
  read. No test can reach it with the sequencer as specified. It stays listed here.
- Survivor 98, ``acc_to_fp32.sv:170``, the converter's write flag forced to 1. At ``LANES`` = 2 the 140 passes hold
  exactly 560 entries, so every entry of every pass is valid and the flag is always 1 where it is used. The mutant is
  equivalent at the chosen lane count. It stays listed here.

Coverage in the same run: 99.1% of lines and 98.9% of branches.
