RTL freeze
==========

The RTL is frozen as of commit ad521ec, the last commit that changed ``rtl/``. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and is recorded here.

What the freeze rests on:

- ``make signoff-function`` at commit a1bbf49 (RTL of ad521ec): lock, design, bench, coverage and mutants pass.
  Coverage is 99.1% of lines and 98.9% of branches against the bar of 90%. Mutants: 29 of 30 and 19 of 20 caught,
  with the two survivors explained in the mutation record. CI runs the same command on every landing.
- The full sign-off run of the clock-tree and routing record: setup, hold, equivalence, the RTL comparison,
  crossings, DRC, LVS and routing pass on the routed block built from this RTL. Its misses (IR drop and slew) are
  physical and need no RTL change.
- The design review table, in which every finding of both reviews has its fix in this RTL and its test passing, except
  the congestion and clock figures that the back-end runs report.

Gate-level simulation first stopped on a bench fault (the ready outputs judged before the first clock edge). With the
corrected bench (commit 6b08179), ``signoff run --only bench,gatesim,structure`` passed all 20 gate-level items, on the
synthesized and on the routed netlist, from three random starts and from all ones.
