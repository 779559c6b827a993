Dahabeah-DPD design plan
========================

Dahabeah-DPD adapts the coefficients of an external two-band predistorter. It captures 256 samples of each band's
predistorter output and of the separated observation, builds a two-dimensional memory-polynomial basis, accumulates
the joint Gram matrix and right-hand side, solves the loaded normal equations by Cholesky factorization in FP32 and
sends 32 complex coefficients out on a valid/ready port. The block is one level, ``dpd``, closed flat on ASAP7 at
850 MHz. This document is the specification that the RTL, the C model and the testbench are written from. The ports
and registers are specified in the interface specification, and the review of this plan is kept in the design review
table.

Adaptation
----------

An adaptation runs in four phases that the sequencer starts in order.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Ends when
   * - capture
     - the capture controller picks a start index and fills the four capture macros
     - all four captures hold 256 samples
   * - Gram
     - the Gram array runs every pass of the pass table and writes 560 FP32 entries into the Gram macros
     - the last entry of the last pass is written
   * - solve
     - the solver factors the loaded matrix and runs forward and back substitution
     - the coefficient of index 0 is pushed, or a pivot fails
   * - output
     - the coefficient port drains its buffer
     - the buffer is empty

The output phase overlaps the end of the solve, because back substitution hands each coefficient to the port as soon
as it is final. Writing START while an adaptation runs has no effect on it and sets the rejected-start status bit. A
new adaptation can start once the previous one has ended or a core reset has stopped it.

At START the sequencer copies the loading value and both alignment delays. Register writes during an adaptation
therefore take effect at the next one.

Units
-----

The sizing parameter is ``LANES``, accepted from 2 to 4. Each unit is one module in one file.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``dpd``
     - top level: unit, wrapper and macro instances, Gram macro port selection
   * - ``stream_sink``
     - AXI4-Stream sink register, three copies
   * - ``band_split``
     - quarter-rate mixing of the observation into band 1 and band 2
   * - ``halfband_decim``
     - 23-tap half-band filter and decimation by 2, one copy per band
   * - ``capture_ctrl``
     - stream indices, capture start, write addresses of the four capture macros
   * - ``basis_gen``
     - envelopes, kernels, the tap register, the column selects of every lane and the broadcast select
   * - ``gram_lane``
     - complex multiply and two 48-bit complex accumulators, ``LANES`` copies
   * - ``gram_ctrl``
     - pass table, sample sweep, row and column selects
   * - ``acc_to_fp32``
     - shadow registers, accumulator to FP32 conversion, Gram macro writes
   * - ``solver_ctrl``
     - diagonal loading, Cholesky factorization, forward and back substitution
   * - ``fp32_fma``
     - pipelined FP32 fused multiply-add
   * - ``rsqrt_seed``
     - seed table of the reciprocal square root
   * - ``coef_out``
     - FP32 to 18-bit conversion and the two-entry output buffer
   * - ``axil_slave``
     - AXI4-Lite protocol in the ``axi_clk`` domain
   * - ``dpd_regs``
     - registers, counters and readback in the ``core_clk`` domain
   * - ``sequencer``
     - phase control and the pipeline enable register ``pipe_en``
   * - ``sram_sp_256x32``
     - wrapper of one ``fakeram7_256x32`` with its read-hold register
   * - ``sram_2p_128x64``
     - wrapper of one ``fakeregfile_128x64`` with its read-hold register
   * - ``clock_gate``
     - wrapper of the integrated clock gate cell
   * - ``reset_sync``
     - two-stage reset synchronizer

The packages ``dpd_pkg`` (shared constants and the Gram address map) and ``dpd_pass_pkg`` (the pass table, generated)
hold no logic.

Number formats
--------------

Every fixed-point narrowing rounds to nearest with ties to even and then saturates. In this document
``rne(v, s)`` is the integer ``v`` divided by ``2**s`` with that rounding: take ``q = floor(v / 2**s)`` and the
remainder ``r = v - q * 2**s``, and add 1 to ``q`` when ``r > 2**(s-1)``, or when ``r = 2**(s-1)`` and ``q`` is odd.
``sat_s16`` clips to -32768 .. 32767 and ``sat_u16`` to 0 .. 65535.

A sample is one 32-bit word, ``tdata[15:0]`` the in-phase part I and ``tdata[31:16]`` the quadrature part Q, both two's
complement with 15 fractional bits. The same layout is used in the capture macros.

Band separation
~~~~~~~~~~~~~~~

The observation samples are numbered ``n = 0, 1, 2, ...`` from the first sample accepted after a core reset. The
sources must restart their streams with the reset so that observation sample 0 is the first sample of a four-sample
frame, and reference sample ``m`` belongs with observation sample ``2m``. The interface specification states this rule
for the SoC.

Band 1 sits at +fs/4 and is mixed down by the sequence 1, -j, -1, j, and band 2 by 1, j, -1, -j, indexed by ``n mod 4``.
The products are swaps and negations of I and Q. A negation saturates, so -32768 becomes 32767.

.. list-table::
   :header-rows: 1

   * - ``n mod 4``
     - band 1 (I, Q)
     - band 2 (I, Q)
   * - 0
     - (I, Q)
     - (I, Q)
   * - 1
     - (Q, -I)
     - (-Q, I)
   * - 2
     - (-I, -Q)
     - (-I, -Q)
   * - 3
     - (-Q, I)
     - (Q, -I)

Half-band decimator
~~~~~~~~~~~~~~~~~~~

Each band passes a symmetric 23-tap half-band filter with these integer coefficients ``h[0]`` to ``h[22]``, whose sum
is 32768 (unity gain at DC with 15 fractional bits)::

   -147, 0, 379, 0, -792, 0, 1531, 0, -3119, 0, 10340, 16384, 10340, 0, -3119, 0, 1531, 0, -792, 0, 379, 0, -147

Decimated output ``k`` uses mixed samples ``2k - 22`` to ``2k``. For I and Q separately,
``out[k] = sat_s16(rne(sum(h[i] * x[2k - i], i = 0 .. 22), 15))``, where a sample before sample 0 counts as zero. The
sum is exact (35 bits are enough). Decimated sample ``k`` belongs with reference sample ``k``.

Alignment and capture start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three 16-bit indices count the samples accepted since the core reset: ``ref1_index``, ``ref2_index`` and the decimated
``obs_index``. A capture is placed by these indices, never by cycles, so the pairing that a delay setting gives does
not depend on the cycle in which the capture is armed or on the pipeline latency of the filters.

When the sequencer arms the capture, the capture controller takes the largest of the three indices (compared by their
16-bit differences, which order them correctly while they lie within 32,767 of each other), adds 4, and rounds up to a
multiple of 256. This is the start index ``S``. The interface specification allows the streams 32,000 samples apart
when START is written, which leaves room for the samples that arrive before the capture is armed. With
``D = max(d1, d2)``:

- both observation captures write decimated samples ``S + D`` to ``S + D + 255`` at addresses 0 to 255, and
- the reference capture of band ``b`` writes reference samples ``S + D - d_b`` to ``S + D - d_b + 255``.

Address ``n`` of every capture macro therefore belongs to one observation instant, and each band's reference leads its
observation by its own delay ``d_b`` (10 bits). Because ``S`` is a multiple of 256, a stimulus that repeats every 256
reference samples gives the same capture whenever the capture is armed. The testbench relies on this.

Basis
~~~~~

For address ``n`` the basis generator reads the band samples ``y1`` and ``y2`` from the observation captures and forms
with integer arithmetic:

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - ``E_b``
     - ``sat_u16(rne(I_b**2 + Q_b**2, 15))``
   * - ``P``
     - ``sat_u16(rne(E_1 * E_2, 15))``
   * - kernel 0 of band ``b``
     - ``y_b``
   * - kernel 1
     - ``sat_s16(rne(y_b * E_b, 15))``, for I and Q separately
   * - kernel 2
     - ``sat_s16(rne(y_b * E_o, 15))``, where ``o`` is the other band
   * - kernel 3
     - ``sat_s16(rne(y_b * P, 15))``

The unknown index is ``u = 16 b' + 4 kernel + tap`` with ``b' = b - 1`` and taps 0 to 3. ``phi_u(n)`` is the kernel of
sample ``n - tap``, and zero when ``n - tap < 0``. The tap register holds the 32 values ``phi_u(n)``, and it is cleared
at the start of every pass.

The target of the joint fit is ``t(n) = x1(n) + x2(n)``, the sum of the two captured references, 17 bits for I and Q
without narrowing.

Gram accumulation
~~~~~~~~~~~~~~~~~

The Gram entry is ``G(i, j) = sum over n of conj(phi_i(n)) * phi_j(n)`` for ``i <= j`` and the right-hand side entry
``R(i) = sum over n of conj(phi_i(n)) * t(n)``, both exact in 48-bit complex accumulators. A Gram product is at most
``2**31`` and a right-hand side product at most ``2**32``, so the sums need at most 42 bits and can't overflow.

Each accumulator is converted to FP32 with round to nearest even and scaled by ``2**-30``, so that the stored value is in
the same units as the samples. The exponent adjustment is exact. An accumulator of zero gives +0.

The index 32 stands for the right-hand side. The augmented upper triangle has 528 Gram entries and 32 right-hand side
entries, 560 in all. Entry ``{i, j}`` is unordered: a pass that computes ``G(a, c)`` with ``a > c`` stores its conjugate,
which is ``G(c, a)``.

Passes
~~~~~~

A pass holds each sample for two cycles and broadcasts rows ``a`` and ``b`` in turn. Lane ``l`` takes one column
``c_l`` for the whole pass and accumulates ``G(a, c_l)`` in its first accumulator and ``G(b, c_l)`` in its second, or
``R(a)`` and ``R(b)`` when ``c_l = 32``. A pass can leave a lane's entry unused, and then nothing is written for it. The
pass table lists, for every pass, ``a``, ``b``, each lane's column and a valid bit for each of the ``2 * LANES`` entries.
It is written by ``scripts/gen_pass_table.py`` into ``rtl/dpd_pass_pkg.sv`` and ``model/pass_table.h`` for every lane
count from 2 to 4, and it covers each of the 560 entries exactly once. The C model checks the coverage and the pass
count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Lower bound on passes
     - Passes in the table
     - Gram budget, cycles
   * - 2
     - 140
     - 140
     - 75,000
   * - 3
     - 94
     - 94
     - 50,000
   * - 4
     - 70
     - 70
     - 37,500

The budget is ``150,000 / LANES`` cycles. A pass takes 512 cycles, passes run back to back, and the last pass ends with
the conversion of its entries, which adds less than 60 cycles.

Gram macro map
~~~~~~~~~~~~~~

The 32 unknowns form 8 groups of 4 taps, ``group = u / 4``. Block ``(g, h)`` with ``g <= h`` holds the entries
``{4g + s, 4h + r}``. An off-diagonal block has 16 entries at offset ``4s + r``. A diagonal block has the 10 entries with
``s <= r`` at offsets 0 to 9 in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3). The
right-hand side block of group ``g`` holds ``R(4g + s)`` at offset ``s``. Each block lies whole in one macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Blocks, in address order from 0
     - Words
   * - ``u_gram0``
     - off-diagonal blocks 0 to 7
     - 128
   * - ``u_gram1``
     - off-diagonal blocks 8 to 15
     - 128
   * - ``u_gram2``
     - off-diagonal blocks 16 to 23
     - 128
   * - ``u_gram3``
     - off-diagonal blocks 24 to 27, then diagonal blocks of groups 0 to 5
     - 124
   * - ``u_gram4``
     - diagonal blocks of groups 6 and 7, then right-hand side blocks of groups 0 to 7
     - 52

Off-diagonal blocks are numbered in the order (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7), 16 words each. The solver
uses words 52 to 115 of ``u_gram4`` as scratch: the coefficients ``w_0`` to ``w_31`` at 52 to 83, and the unscaled
sums of the current column at 84 to 115, by row offset. Every mapped word is therefore written only with its final
value. Words 116 to 127 of ``u_gram4`` and 124 to 127 of ``u_gram3`` are not used. The function
``gram_addr`` in ``dpd_pkg`` gives the macro and address of an entry. A word holds the real part in bits 31:0 and the
imaginary part in bits 63:32.

Solver arithmetic
~~~~~~~~~~~~~~~~~

All solver arithmetic is done by one fused multiply-add ``fma(x, y, z) = x * y + z`` in FP32. Its rules:

- The exact result is rounded once to 24 significant bits, to nearest with ties to even, with an unbounded exponent
  range. A rounded result below ``2**-126`` in magnitude becomes zero of the same sign, and one of ``2**128`` or more
  becomes infinity.
- A subnormal input is taken as zero of its sign.
- An exact zero result has the sign that IEEE 754 gives in round to nearest: +0, unless both the product and ``z`` are
  zeros of negative sign.
- A NaN input, ``0 * inf`` and ``inf - inf`` give the NaN ``0x7FC00000``. Otherwise infinities follow IEEE 754.

A plain product is ``fma(x, y, -0)``. ``-x`` is ``x`` with its sign bit inverted. Operands come from the Gram macros,
the solver's registers and the constants 0.5, 1.0 and 1.5.

The FMA takes its operands into its input register in cycle ``e`` and presents the result after four further clock
edges, so that a dependent operation can register it as an operand five cycles after its own operands were registered.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For a pivot ``d`` (positive, normal, biased exponent ``E``, mantissa field ``m``) the seed is an FP32 number with sign 0,
biased exponent ``(379 - E) / 2`` when ``E`` is odd and ``(380 - E) / 2`` when ``E`` is even, and mantissa field
``T[p][i] << 15``. The table index is ``p = 1`` for even ``E`` and 0 for odd ``E``, and ``i = m[22:17]``. The 128
entries are ``T[p][i] = min(255, round(256 * (2 / sqrt(c) - 1)))`` with ``c = (1 + (i + 0.5) / 64) * (1 + p)``. The
script ``scripts/gen_rsqrt_table.py`` writes them into ``rtl/rsqrt_seed.sv`` and ``model/rsqrt_table.h``.

The reciprocal square root then takes two Newton steps:

.. code-block:: text

   h  = fma(d, 0.5, -0)
   repeat twice:
       t = fma(y, y, -0)
       u = fma(-h, t, 1.5)
       y = fma(y, u, -0)

Factorization
~~~~~~~~~~~~~

The solver factors ``A + lambda I = L L^H`` by columns (left-looking), where ``A(i, j) = G(i, j)`` for ``i <= j`` and
``conj(G(j, i))`` below the diagonal. ``L(i, j)`` for ``i > j`` replaces the word of entry ``{j, i}``, and the diagonal
word of column ``j`` is replaced by ``(rinv_j, +0)``, the reciprocal square root of the pivot. Each sum below runs over
``k`` in ascending order, and each line is one FMA. With ``(a, b) = L(j, k)``:

.. code-block:: text

   column j = 0 .. 31:
       d = fma(lambda, 1.0, G(j,j).re)
       for k < j:   d = fma(-a, a, d);  d = fma(-b, b, d)
       check d: sign set, or biased exponent below 3 or above 251, stops the solve
       rinv_j = rsqrt(d)
       row i = j+1 .. 31, with (a, b) = L(i, k) and (c, e) = L(j, k):
           sr = G(j,i).re;  si = -G(j,i).im
           for k < j:  sr = fma(-a, c, sr);  sr = fma(-b, e, sr)
                       si = fma(-b, c, si);  si = fma(a, e, si)
           L(i,j) = (fma(sr, rinv_j, -0), fma(si, rinv_j, -0))

A pivot fails when its sign bit is set or its biased exponent is below 3 or above 251. That covers zero, negative
and non-finite pivots (biased exponent 0 or 255), and also pivots below ``2**-124`` or of ``2**125`` and more, for which
the Newton steps would flush ``h`` or ``t`` and give a wrong reciprocal square root. A failing pivot sets the pivot
error bit, records the column, and ends the adaptation with no coefficient. Every pivot is checked before back
substitution starts.

Substitution
~~~~~~~~~~~~

Forward substitution overwrites ``R(i)`` with ``z_i`` and back substitution produces the coefficients ``w_i``.

.. code-block:: text

   forward, i = 0 .. 31, with (a, b) = L(i, k) and (c, e) = z_k:
       zr = R(i).re;  zi = R(i).im
       for k < i:  zr = fma(-a, c, zr);  zr = fma(b, e, zr)
                   zi = fma(-a, e, zi);  zi = fma(-b, c, zi)
       z_i = (fma(zr, rinv_i, -0), fma(zi, rinv_i, -0))

   back, i = 31 .. 0, with (a, b) = L(k, i) and (c, e) = w_k:
       wr = z_i.re;  wi = z_i.im
       for k = i+1 .. 31:  wr = fma(-a, c, wr);  wr = fma(-b, e, wr)
                           wi = fma(-a, e, wi);  wi = fma(b, c, wi)
       w_i = (fma(wr, rinv_i, -0), fma(wi, rinv_i, -0))

Only the order of the operations within each chain is fixed. The solver may interleave chains in any order, so long
as no chain reads a value before it is final.

Coefficients
~~~~~~~~~~~~

Each ``w_i`` is sent on the coefficient port as soon as it is final, from index 31 down to 0. I and Q are converted
separately to 18 bits with 16 fractional bits: ``sat(rne(w * 2**16))`` over -131072 .. 131071 for a finite ``w``, the
saturated value of its sign for an infinity, and 0 for a NaN. ``coef_index[5]`` is always 0.

Timing budget
-------------

The core clock is 1,176 ps at SS. A register-to-register path has about 1,176 - 30 (uncertainty) - 40 (OCV on the
clock) - 30 (setup) = 1,076 ps for clock-to-output and logic, and the 5% late derate on the data path leaves about
1,025 ps of nominal delay. The stages are sized against that figure.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
   * - Gram lane
     - operand register, two multiplier stages, accumulate in the third
   * - FMA
     - operand register and four stages: multiply and align, add, normalize, round
   * - basis
     - macro read, envelope, product, narrowing, into the tap register
   * - stream inputs
     - a register with no logic ahead of it (about 650 ps left for references and 580 ps for the observation)
   * - coefficient outputs
     - straight from registers; ``coef_ready`` (425 ps into the cycle) feeds only the buffer and ``pipe_en``
   * - AXI4-Lite
     - about 1,380 ps of the 2,352 ps period at each port

Pipeline enable
---------------

The register ``pipe_en`` in the sequencer drives the enable of every clock gate in the basis generator, the Gram array
and the solver, so a change reaches every register there in the following cycle. The capture front end never sees it,
because the streams can't be stalled. ``pipe_en`` is low in a cycle when either:

- the coefficient buffer will hold two entries in that cycle, which happens only while ``coef_ready`` is low, or
- a host readback of a macro takes that cycle for its read (one cycle for each readback).

When ``pipe_en`` is low every gated register holds. Each wrapper's read-hold register captures the data of a read that
the pipeline issued in the cycle before a drop, and presents it to the pipeline until ``pipe_en`` is high again, so the
pipeline sees the data that its read returned.

Each hand-off from gated registers to logic that is not gated is qualified with ``pipe_en``, the value that the clock
gates latched for that cycle, because a held strobe would otherwise act twice:

- the coefficient push from ``solver_ctrl`` into ``coef_out``,
- the read and write enables of the Gram macros from ``acc_to_fp32`` and ``solver_ctrl``,
- the read enables of the capture macros from ``basis_gen``,
- the phase-done strobes from ``gram_ctrl`` and ``solver_ctrl`` into the sequencer, and
- the cycle counters in ``dpd_regs``.

A core reset opens every functional clock gate, so that the gated registers take their reset values even when the
reset arrives while ``pipe_en`` is low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 1.176 ns
     - everything but the AXI4-Lite protocol
   * - ``axi_clk``
     - 2.352 ns
     - ``axil_slave``

``axi_clk`` is divided from the same source outside the block, and its rising edges coincide with every other rising
edge of ``core_clk``. The constraints define it as a clock generated from ``core_clk`` by division by 2 at its port,
so every path between the two is timed as synchronous.

Requests from ``axil_slave`` to ``dpd_regs`` and responses back are toggle signals with their data held stable, because
a one-cycle pulse would be seen twice by ``core_clk`` or missed by ``axi_clk``.

Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain, and each synchronized
reset is registered once more. The registered signals ``core_reset`` (``core_clk``) and ``axi_reset`` (``axi_clk``) are
the only resets of the logic, and both reach both domains as timed signals. Either of them clears both ends of every
toggle pair, and neither domain acts on a toggle difference while either is asserted. The ports close ahead of the
logic: ``tready``, ``coef_valid`` and the AXI ready outputs are cleared from the synchronizer outputs at the first clock
edge after assertion, one cycle before the registered resets act.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - stops any adaptation, clears configuration and status, restarts the sample indices, holds ``tready``,
       ``coef_valid``, ``awready``, ``wready`` and ``arready`` low until released; an accepted AXI transfer gets SLVERR
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - returns the AXI4-Lite protocol to idle with no response outstanding; configuration and any adaptation go on
   * - both
     - the longer of the two
     - both effects

The registers behind the reset need these cycles: two synchronizer stages, the registered reset, one cycle for the
clock gates to open and two more for the pipelines and the crossing toggles to clear.

The modes are ``func`` and ``shift``. In ``shift``, both clock ports carry the 200 MHz scan clock in phase, ``scan_en``
is 1 and every clock gate is open through its test enable. There are 16 scan chains, one of them for the ``axi_clk``
flip-flops. The reset synchronizer flip-flops are the only flip-flops outside the chains. The RTL carries the scan ports,
with ``scan_out`` tied low until the chains are stitched after synthesis.

Clock tree
----------

``core_clk`` and ``axi_clk`` each get a tree of ``BUFx12`` buffers built by the tree builder. The 46 clock gates of
``core_clk`` get trees of their own below them, and the builder joins them to a tree of the gates that it balances
against the register tree with delay buffers. That balance is coarse: the gated branches' mean arrivals spread over
90 ps at SS, so the flow balances them again from the timer's figures. A branch whose mean arrival lies more than
5 ps after the register-weighted median is moved ahead of the builder's delay buffers. Then every branch, the register
tree included, is delayed up to the latest one with ``BUFx4`` delay buffers at its input.

After the balance, two steps run on a global route of the stage's own placement. The first holds every clock net
under 74 ps: a net over that gets its driver's SLVT twin, and a net still over gets a second driver of the same cell
beside the first, with half of the loads (the three-lane derivative's step, whose section gives the figures). Those
drivers move their branches, and the builder's register tree reaches its subtrees tens of picoseconds apart, so the
second step trims the balance. Every branch of more than 256 registers, the register tree among them, is split into
the subtrees below its first forks, and each branch then takes the one change that brings its mean arrival nearest
the register-weighted median: a delay buffer added ahead of it, or its last delay buffer resized or removed.
``axi_clk`` is matched to the ``core_clk`` tree after both steps. ``core_clk`` skew at the registers should stay
under 50 ps at SS and FF.

The macros are taken off the tree before the builder runs, because it would give them a shallow tree of their own
that arrives well before the registers. Their clock pins sit at the top of their pin channels, up to 75 um from any
leaf of the register tree. Each channel gets a ``BUFx12`` at its mouth, fed from the register tree, and each macro a
``BUFx16f`` beside its clock pins, so no clock wire is long and lightly driven. The balancing sets the mouth buffers'
arrival 30 ps ahead of the registers' target, because the macros' inputs need a hold time of 50 ps in their typical-only views and their
writes start from registers with little logic in between, while their reads gain the same 30 ps.

After balancing, the scan flops of each chain are restitched so that the flops under one leaf buffer follow each
other. The chain keeps its flops and its ports. A scan hop between two leaves, and above all between two gated
branches, sees the skew and the derates of both clock paths, so it needs a hold buffer that a hop under one leaf does
not.

Every pin of both trees must have a slew of 80 ps or less, at every corner and in both modes, as each mode's
constraints state with ``set_max_transition -clock_path``. The figure comes from the flops and the period:

- The clock-to-output delay of ``SDFHx1`` at SS grows with the clock slew, from 72 ps at 20 ps to 83 ps at 80 ps
  and 91 ps at 160 ps, and that time is lost from every path.
- The flops' minimum pulse width equals the clock slew from 80 ps on. At 80 ps it stays 81 ps against the 588 ps high
  phase at 850 MHz, which leaves room for the duty-cycle distortion of the eight or so stages of the tree.
- A ``BUFx12`` drives a 30-flop cluster at 30 to 67 ps at SS, so 80 ps holds with a margin at every leaf, and it is
  6.8% of the period.

The project's own check measures the slew at every pin of both trees on the final layout, with extracted
parasitics, at SS, TT and FF in ``func`` and ``shift`` (``make check-clock-slew``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_cap_ref1``, ``u_cap_ref2``, ``u_cap_obs1``, ``u_cap_obs2``
     - ``fakeram7_256x32``
     - capture of each band's reference and separated observation
   * - ``u_gram0`` to ``u_gram4``
     - ``fakeregfile_128x64``
     - Gram and right-hand side entries, and the factor in place

The macros are read one cycle after the address is registered. The register files have ``rclk`` and ``wclk`` on
``core_clk`` and ``wmask_in`` tied high. A read and a write of the same word in one cycle never occur: the project's
macro model returns X for that read. During the Gram phase only ``acc_to_fp32`` writes the Gram macros and nothing in
the pipeline reads them. The solver's schedule never reads a word in the cycle in which it writes it. A host readback
of a Gram macro takes a cycle in which ``pipe_en`` is low, and the pipeline's macro enables are qualified with
``pipe_en``, so the readback meets no pipeline access. A host readback of a capture macro during the capture phase gets
SLVERR, because the front end writes those macros at the stream rate and can't wait.

Floorplan
---------

The data flows from west to east. The outline is a rectangle of 1.6:1 sized from the first synthesis at 52% starting
utilization. The stream pins and the capture front end take the west strip. The nine macros stand in one row along the
north edge with their tops flush with the core edge, the capture macros in the west half and the Gram macros in the east
half, in facing pairs with one macro of each pair mirrored so that the pair shares one pin channel. A Gram pair's
channel is 9 um wide and a capture pair's 7 um. The basis generator and its tap register sit in the middle below the
capture macros, with each lane's column select and the broadcast select beside the tap register, so that each lane
receives only its column value, the broadcast value and the target. The lanes sit around that spine, the converter and
the solver in the east below the Gram macros next to the coefficient pins, and the AXI4-Lite slave, the register block
and the sequencer at the south centre, where ``pipe_en`` is within about 100 um of every gated group.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - reference and observation streams
     - west
   * - coefficient port
     - east
   * - AXI4-Lite, clocks, resets and scan
     - south

Main sizes
~~~~~~~~~~

The figures below come from the first synthesis and placement at ``LANES`` = 2 (run records of the first synthesis and
the first placement).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - logic cells at synthesis
     - 64,985
     - buffers and ties aside, as the sign-off counts them
   * - cell and macro area at synthesis
     - 11,599 um2
     - of which 2,808 um2 are the nine macros (4 x 8.36 x 42.0 and 5 x 8.36 x 33.6)
   * - core
     - 194.40 x 122.04 um
     - area after the scan swap over 0.52, at 1.6:1, with the height rounded to whole rows that put the top edge
       on the M4 grid of the macro pins
   * - west strip
     - 36.94 um
     - 19% of the width, for the stream pins, sinks, mixer and decimators
   * - macro row
     - 9 x 8.36 um of macros, two 7 um and three 9 um channels, 10.31 um between groups
     - the capture pairs, then the Gram pairs, then ``u_gram4`` alone facing its own 9 um channel
   * - M7 tracks owned by the top
     - 1,024 of 3,071
     - every third track across the block
   * - supply via stacks through M7
     - 5,473
     - one VIA67 and VIA78 stack on a free M7 track every 1.92 um along each M6/M8 strap pair, every 0.64 um over
       the macros (power-grid record; 4,140 before it)
   * - M9 straps
     - ten VSS and VDD pairs, 1.6 um wide, 20.88 um pitch
     - the block's supply pins; the outermost pairs lie 0.6 um and 1.1 um inside the core's west and east edges, so
       that ``u_gram4`` at the east edge has a pair over it (power-grid record; nine pairs at 21.6 um before it)
   * - macro straps
     - M5, 0.12 um wide, VSS and VDD every 2.16 um over each macro
     - they cross every M4 supply bar of the macro and meet the core's M6 straps

Signals route on M2 to M7. The top owns every third M7 track across the whole block, and the flow puts a routing
blockage on each of them. The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with the M6 straps
directly under the M8 straps so that the current crosses M7 inside the via stacks, whose M7 landings sit on free tracks.
The M9 straps are the block's supply pins. Each Gram macro draws about 10 mA a rail, several times the cells around it,
so the macros get M5 straps of their own and closer via stacks.

1,000 MHz grade
---------------

The 1,000 MHz grade is the same block for a faster SoC, released as 2.0. Its core clock is 1,000 ps and ``axi_clk``
2,000 ps, still the core clock divided by two at the top. It is implemented again from synthesis, but it keeps the die
of release 1.0 and every pin where release 1.0 has it, so it takes the 850 MHz block's place in the top floorplan.
Everything else in this plan stands: the corners, derates and margins, the port delays in picoseconds, scan shift at
200 MHz, the top's M7 tracks, the supply grid and the limits on slew, SLVT share and drop. The cycle counts do not
change, so an adaptation's Gram phase and solve take 15% less time.

The grade carries the function of release 1.2 with its own version field, 0x44504402. The version field is patched
into a copy of the frozen RTL, as are the expected values of the testbench and of the X-propagation bench. The grade's
constraints are the 850 MHz ones with the grade's periods and a reset bound of one grade period, and they are the one
place that gives the periods: the synthesis target and the testbench's clocks are read from them.

Budget
~~~~~~

A register-to-register path has 1,000 - 30 (uncertainty) - 40 (OCV on the clock) - 30 (setup) = 900 ps for
clock-to-output and logic, and the 5% late derate leaves about 857 ps of nominal delay against 1,025 ps at 850 MHz.
The worst endpoints of the 850 MHz placement, at +41 ps in the basis generator, the solver, lane 0 and the Gram macro
wrappers, must therefore lose about 13% of their delay.

Macro paths are budgeted apart, because a read starts with the macro's clock-to-output of 218 ps, 240 ps with the 10%
derate of the macros' typical-only views, which no implementation shortens. A read path that had +41 ps at 850 MHz
arrives at 1,035 ps derated, so its other 795 ps must fall to 660 ps, a cut of 17% where logic paths need 13%. A
write path keeps the macro's setup time and the hold padding on its inputs. The macros' clocks lead the registers'
by 30 ps in both grades (Clock tree), which a read gains and a write pays.

.. list-table::
   :header-rows: 1

   * - Path
     - 850 MHz
     - 1,000 MHz
   * - register to register, nominal delay after the derate
     - 1,025 ps
     - 857 ps
   * - macro read, logic and wire after the derated clock-to-output
     - 795 ps for a path at +41 ps
     - 660 ps
   * - reference inputs to the first register
     - about 650 ps
     - about 475 ps
   * - observation input to the first register
     - about 580 ps
     - about 405 ps
   * - ``coef_ready`` to the output buffer and ``pipe_en``
     - about 675 ps
     - about 500 ps
   * - AXI4-Lite ports
     - about 1,380 ps of 2,352 ps
     - about 1,030 ps of 2,000 ps
   * - scan ports in ``func``, external delay (two fifths of the period)
     - 470 ps
     - 400 ps

Means
~~~~~

The die is the 850 MHz one and the starting utilization stays at 52%, so the synthesized area must stay within about
1% of the 850 MHz netlist's. The means are used in this order of cost, each only where the paths of a run call for it:

1. Synthesis maps for delay at the grade's period, within that area.
2. Timing repair sizes and buffers after placement, after the tree and after global routing, with SLVT cells offered
   up to the 35% ceiling. SLVT swaps keep the LVT footprint. A stage fails past the ceiling.
3. The first consumer of each macro output is placed at the macro's pins and gets SLVT first.
4. The tap register is kept compact beside the lane column selects, and the spine's long nets go on M5 to M7 where
   the paths show wire delay.
5. Macro placement and region sizes change where the paths call for it, keeping the north row and the west-to-east
   order.
6. The Gram macros' clocks arrive earlier than the registers' by a set amount, paid for on their write side, where the
   hold padding shrinks as much.

Estimates
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Derivation
   * - SLVT share
     - at most 35% of cells, about 25,000
     - the ceiling over about 73,000 placed cells
   * - utilization
     - 52% at the start, about 55% after the tree and repair
     - 54.1% at 850 MHz, plus more hold buffers at FF and the larger cells of setup repair
   * - hold
     - more and larger hold buffers at FF
     - faster data paths against the same clock skew and the macros' 50 ps input hold time
   * - power at TT on the workload
     - about 94 mW
     - 79.8 mW at 850 MHz, with the logic and clock parts scaled by the clock rate (18% more)
   * - static drop
     - about 1.6% a rail against 2.5%
     - 1.35% at 850 MHz, scaled as the power

Three-lane derivative
---------------------

The three-lane derivative is the same block with the lane count that the specification planned, three, for an SoC
that must adapt its predistorters faster. It is release 3.0. The frozen RTL is implemented again from
synthesis at ``LANES`` = 3 and 850 MHz, against the specification's limits, in an outline of its own. Its level is
still ``dpd``, built in a folder of its own under the sign-off configuration ``dpd_lanes3``, and the 850 MHz releases
and the 1,000 MHz grade keep building as released. Everything else in this plan stands: the clocks, corners, derates
and margins, the port delays, scan shift at 200 MHz, the top's M7 tracks, the supply grid and the limits on slew,
SLVT share and drop.

Three lanes need 94 passes of 512 cycles (Passes), so the Gram phase takes about 48,160 cycles with the conversion of
the last pass, against 71,709 at two lanes. That is about 144,500 lane-cycles against the limit of 150,000. The solve
does not depend on the lane count and stays at about 31,400 cycles (31,423 in release 1.0).

The derivative carries the function of release 1.2 with the version field 0x44504403. As in the grade, the field is
patched into a copy of the frozen RTL together with the expected values of the testbench and the X-propagation bench.
The same patches set the default of ``LANES`` in the top to 3. Synthesis alone could take the parameter from its
command line, but the sign-off's bench can't override a parameter, and its ``rtl`` and ``equiv`` checks read the
design's own RTL. With a default of 2 the bench, coverage and mutants would run two lanes and the proofs would compare
a three-lane netlist with two-lane RTL. With the default changed, synthesis, the bench, coverage, mutants and the
proofs all see three lanes, ``LANES`` reads 3 and the workload's ``gram_lanes`` figure is 3.

Main sizes
~~~~~~~~~~

The floorplan script is the 850 MHz one, and it sizes the outline from the derivative's own synthesis at 52% starting
utilization and 1.6:1. The figures below come from the derivative's first synthesis and floorplan (run record
"Three-lane derivative: first synthesis, floorplan and placement"), which fix the outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - logic cells at synthesis
     - 74,186, with 9,379 flip-flops
     - buffers (4,155) and ties (345) aside, as the sign-off counts them. The first synthesis record had 74,131 at
       three lanes and 64,985 at two.
   * - cell and macro area at synthesis
     - 12,834.4 um2
     - 12,820 um2 in the first synthesis record and 11,599 um2 at two lanes. One lane costs about 9,150 cells,
       800 flip-flops and 1,220 um2.
   * - area after the scan swap
     - 10,766.0 um2 of cells and 2,809.0 um2 of macros
     - the floorplan's input
   * - core
     - 204.39 x 128.52 um (476 rows)
     - 13,575.0 um2 over 0.52 at 1.6:1, with the height in whole rows as at two lanes. The block starts at 51.68%
       with an aspect of 1.59.
   * - die
     - 206.55 x 130.68 um (26,991.95 um2)
     - the core with 1.08 um on each side, 10.6% more than release 1.0's 24,412.8 um2
   * - west strip
     - 38.83 um
     - 19% of the width, as at two lanes
   * - macro row
     - 116.24 um of macros and channels, 12.33 um between groups
     - the two-lane row, whose groups stand 10.31 um apart in release 1.0's narrower core
   * - M7 tracks owned by the top
     - 1,076 of 3,227
     - every third track across the block
   * - supply via stacks through M7
     - 5,940
     - on the 2,151 free M7 tracks, one every 1.92 um along each M6/M8 strap pair and every 0.64 um over the
       macros, as at two lanes (5,473 in release 1.0)
   * - M9 straps
     - 11 VSS and VDD pairs, 1.6 um wide, 19.788 um pitch
     - the fewest pairs that keep the pitch at or under release 1.0's 20.88 um, on a 4 nm grid. The outermost pairs
       lie 0.60 um and 1.11 um inside the core's west and east edges, and the east pair, at x = 199.56 um, lies over
       ``u_gram4``.
   * - pins
     - the 289 ports of release 1.0, 102 on the west, 44 on the east and 143 on the south edge
     - each at the same fraction of its edge as in release 1.0, on the nearest track of its layer (at most 0.024 um
       off)
   * - tap register
     - 1,024 flip-flops in a fixed array of 27.86 x 28.08 um, at x = 56.27 to 84.13 um and y = 44.28 to 72.36 um
     - 20 flops a row over 52 rows, every other row, centred below the capture macros and 15 um under their bottom
       edge

Floorplan
~~~~~~~~~

The two-lane floorplan stands, with the third lane added. The macro row runs along the north edge with the capture
pairs in the west and the Gram pairs in the east. The stream front end takes the west strip, and the basis generator
and the tap register sit in the middle below the capture macros. The converter and the solver are in the east next to
the coefficient pins, and the AXI4-Lite slave, the register block and the sequencer at the south centre. The third
lane brings a third column select at the tap register, a third accumulator pair and a third set of shadow registers in
the converter.

The tap register is placed as a fixed array before global placement, by bit. The 32 taps of one bit sit together, next
to those of the following bit, so that the bit's shift from tap to tap and its four one-hot selects (three lanes and
the broadcast) stay local. Flops take every other row, and the rows between them are left for those selects. At two
lanes the placer spread the tap register over 87 um of width against the 27 um planned, and a fence region is no
remedy, because the global placer's fence regions diverge on this block (``GPL-0307``). The lanes and their column
selects are placed freely around the array. The lanes should come to sit on both sides of it, so that the farthest
lane's column and broadcast nets are no longer than lane 1's at two lanes, and the spine classes of the placed path
report show whether they do.

The 850 MHz pin script fixes the order of the stream, coefficient and clock groups only, and leaves the AXI4-Lite and
scan pins to the pin placer, which would order them differently on longer edges and another netlist. The derivative's
pin stage therefore carries the pins of release 1.0 to the new edges. Each pin keeps its edge and its fraction of that
edge's length and moves to the nearest track of its layer. The stage stops if an edge's order differs from release
1.0's or two pins share a track, and the sign-off holds the ports and their order against release 1.0's layout.

The grid is the two-lane grid, with the M9 pairs counted and spaced for the new width. The outermost pairs again lie
just inside the west and east core edges, so that ``u_gram4`` has a pair over it, which a fixed 20.88 um pitch would
not give.

Budget
~~~~~~

Register-to-register paths keep the 850 MHz budget of 1,025 ps of nominal delay (Timing budget). The third lane
lengthens two kinds of path that the two-lane plan did not budget apart.

A spine path runs from a lane's column register or the broadcast register beside the tap register (``column_value``,
``bcast_value``) into the lane's operand registers, with no logic between. Less the launching flop's clock-to-output,
83 ps for ``SDFHx1`` at SS with an 80 ps clock slew (Clock tree), it leaves about 940 ps for the wire and its repeaters
to the farthest lane. A buffered net over the 40 um or so between the spine and a lane should need a small part of
that, so a spine path near failing points to a net left unbuffered or detoured rather than to a short budget.

``pipe_en`` is one register in the sequencer. It drives the enables of the clock gates and the qualifying logic of each
hand-off (Pipeline enable). The third lane's 800 or so registers sit below three more gates, two in the lane and one
for its shadow registers in the converter, so the net itself gains three loads and the registers load the clock tree.
A gate must see its enable before the clock edge reaches the gate, and its clock leads its registers' clock by the
delay of the branch below it. The path therefore has 1,025 ps less the sequencer flop's clock-to-output, the gate's
setup and that lead. The lead does not show with the ideal clocks of placement, so the ``pipe_en`` class is read again
with propagated clocks on the tree's database.

Placement is judged by path class before the tree is built, with these classes: macro reads, macro writes, the spine
to each lane, ``pipe_en`` to the clock gates, logic by unit, and ports (``make lanes3-path-classes``, which also
measures the tap register's spread). The run goes on to the tree only when no class misses by more than about 5% of
the period (59 ps).

The tree gains about 800 sinks and must meet the 80 ps clock-path slew at SS in the tree stage itself, so that the ECO
stage has no clock driver to swap for slew. On the first routed layout the placement estimate missed a clock net
that the router took round the tap array's busy tracks: 60.0 ps on the estimate, 83.0 ps on extraction. A global
route of the tree stage's placement sees such detours, and over that layout's clock nets at 40 ps or more it read
6.8 ps above extraction on average and at most 1.8 ps below it (clock-tree closure record of the derivative). The
tree stage therefore holds every clock net to 74 ps on a global route of its own placement. A net over it first gets
its driver's SLVT twin, which keeps the footprint and the pins. A net that stays over it gets a second driver of the
same cell beside the first, fed from the same net, with half of the loads each, which adds no level to the branch,
and the stage fails if a net is still over. The port-driven ``core_clk`` net is left to extraction. The ECO stage
keeps the grade's swap above 76 ps, which should then find nothing.

``core_clk`` skew at the registers should stay under 50 ps at SS and FF, as on every released 850 MHz layout. The
balance of the 850 MHz flow pads early branches in whole delay buffers of 20 to 29 ps, and on the first routed layout
that left branches up to 21 ps past their target. After the slew fixes, the derivative's tree stage trims each gated
branch on the same global route toward the register-weighted median, by resizing, removing or adding the delay buffer
ahead of its gate, whose delays it measures first (17.7 to 26.8 ps at SS).

The block must tolerate at least 15 ps of skew between its clock pins each way at SS and FF, as releases 1.1 to 2.0
do. The 850 MHz tree stage matches ``axi_clk`` to ``core_clk`` on the placement estimate, which reads the ``core_clk``
tree 25 to 30 ps late at SS, and release 1.0, built that way, tolerated only 6.7 ps of late skew at FF. The
derivative's tree stage takes ``axi_clk`` 20 ps ahead of ``core_clk`` at SS on the estimate, and at or ahead of it at
FF, as the grade's does. The grade's third layout tolerated 27.8 ps late and 31.2 ps early at FF (release 2.0 record).
The tolerance check runs among the derivative's own checks (``make checks-3.0``).

Estimates
~~~~~~~~~

These are plan estimates. The derivative's first routed layout measured 80,109 placed cells, 53.7% utilization,
81.6 mW at TT, a static drop of 1.42% and a route peak of 27.1 GB (first routed layout record of the derivative).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Derivation
   * - placed cells
     - about 82,000
     - release 1.0 placed 9% more cells than it synthesized (70,980 against 64,985), and the tree gains about 800
       sinks. The ceiling is 100,000.
   * - utilization
     - about 55% after the hold buffers and repair
     - from 51.68% at the start, as at two lanes (54.1% in release 1.0)
   * - power at TT on the workload
     - about 85 mW
     - 79.8 mW in release 1.0, with the logic and clock power of one more lane, about 5 mW
   * - static drop
     - near 1.5% a rail against 2.5%
     - 1.35% in release 1.0, scaled as the power
   * - detailed route memory
     - about 29 GB
     - 25.2 GB at two lanes (sign-off record of the clean checkout), scaled with the cells at synthesis (14% more)
   * - release run
     - about 4 hours
     - three chains side by side, against about 5.5 hours for 1.0 (80 min), 1.1 and 1.2 (30 min each), 2.0 and 3.0
       (95 min each) in series

``make signoff`` rebuilds and signs off every released configuration and the derivative from a clean checkout. Two
detailed routes side by side would need about 54 GB, more than the 48 GiB of the build machine, so the three
independent chains (1.0 to 1.2, 2.0, and 3.0) run side by side, and the route stage holds a lock file
(``build/route.lock``) so that at most one detailed route runs at a time. The derivative's route memory is measured at
its first routed layout, before the release run relies on it, and the release record gives the run's length and the
peak memory of each route.
