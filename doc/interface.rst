Dahabeah-DPD interface
======================

The ``dpd`` block takes two reference streams and one observation stream, and after each adaptation it sends 32
complex coefficients on its coefficient port. You control it through an AXI4-Lite slave and read its captures and its
Gram memory back through a window in the register space. Everything you see at the ports is specified here. The number
formats and the arithmetic are in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz; 1,000 MHz in the 1,000 MHz grade (release 2.0)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``core_clk`` divided by 2, rising edges aligned with every other rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``s_axis_ref1_tvalid``, ``_tready``, ``_tdata``
     - in, out, in
     - 1, 1, 32
     - ``core_clk``
     - band 1 predistorter output at fs/2
   * - ``s_axis_ref2_tvalid``, ``_tready``, ``_tdata``
     - in, out, in
     - 1, 1, 32
     - ``core_clk``
     - band 2 predistorter output at fs/2
   * - ``s_axis_obs_tvalid``, ``_tready``, ``_tdata``
     - in, out, in
     - 1, 1, 32
     - ``core_clk``
     - observation at fs, band 1 at +fs/4 and band 2 at -fs/4
   * - ``coef_valid``, ``coef_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - coefficient handshake
   * - ``coef_index``
     - out
     - 6
     - ``core_clk``
     - unknown index 0 to 31, bit 5 always 0
   * - ``coef_i``, ``coef_q``
     - out
     - 18, 18
     - ``core_clk``
     - coefficient, two's complement with 16 fractional bits
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     - address 12, data 32
     - ``axi_clk``
     - AXI4-Lite slave (``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
       ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan clock
     - scan shift; hold ``scan_en`` at 0 in functional mode

In ``tdata``, bits 15:0 are I and bits 31:16 are Q, each two's complement with 15 fractional bits.

Releases
~~~~~~~~

The block comes in two grades and a three-lane derivative, all with the same ports and function. The two grades share
their pins, outline and lane count and differ in their clocks and in the ``ID`` value. The derivative, release 3.0, runs
at 850 MHz with three Gram lanes where the grades have two, in an outline of its own. Its ports lie on the same edges
and in the same order along each edge as in release 1.0, each at the same fraction of its edge, so that only the
footprint and the pin positions change. Release 3.0 is released.

Every release is laid out from the RTL of commit 3179ed8 or later, which follows this specification in three places
where the layouts built before it do not: a pivot with a biased exponent of 1, 2 or 252 to 254 stops the solve (section
Coefficient port), ``DONE`` or ``PIVOT_ERROR`` is set at the edge at which ``BUSY`` falls (section Registers), and a
core reset never leaves a corrupted coefficient on the port with ``coef_valid`` high (section Resets). The README names
the layouts of each release and the commit that each was built at.

.. list-table::
   :header-rows: 1

   * - Part
     - Releases
     - ``core_clk``
     - ``axi_clk``
     - Scan clock
     - ``LANES``
     - Outline
     - ``ID``
   * - 850 MHz grade
     - 1.0, 1.1, 1.2
     - 1,176 ps
     - 2,352 ps
     - 5,000 ps
     - 2
     - 196.56 x 124.20 um
     - 0x44504401, 0x44504401, 0x44504421
   * - 1,000 MHz grade
     - 2.0
     - 1,000 ps
     - 2,000 ps
     - 5,000 ps
     - 2
     - 196.56 x 124.20 um
     - 0x44504402
   * - three-lane derivative
     - 3.0
     - 1,176 ps
     - 2,352 ps
     - 5,000 ps
     - 3
     - 206.55 x 130.68 um
     - 0x44504403

The port delays are the same in picoseconds in every part, so the 1,000 MHz grade leaves less of each period to the
block. The integration notes give the port timing of each released part's views.

Streams
-------

The block accepts a sample on each stream in every cycle in which ``tvalid`` and ``tready`` are both high. ``tready`` is
high whenever the core is out of reset, so the block never stalls a stream. The sources may leave gaps by dropping
``tvalid``. The references run at half the observation rate on average.

The block numbers the samples of each stream from the first one that it accepts after a core reset. Your sources must
follow this rule: after a core reset, observation sample 0 is the first sample of a four-sample frame of the
observation receiver (so that the mixing sequence starts at phase 0), and reference sample ``m`` of each band belongs
with observation sample ``2m``. A source that restarts its stream with the block's core reset meets it.

When you start an adaptation, the capture starts at a sample index ``S``, which is the largest of the three stream
counts plus 4, rounded up to a multiple of 256. A stream count is the number of samples accepted since the core reset,
halved for the observation stream, so 253 on each stream give ``S`` = 512. When you write ``START``, the three counts
must lie within 32,000 of each other, because the block compares them by their 16-bit differences. The observation
captures hold decimated samples ``S + D`` to ``S + D + 255`` and the capture of reference ``b`` holds reference samples
``S + D - d_b`` to ``S + D - d_b + 255``, where ``d_b`` is that band's alignment delay and ``D`` the larger of the two.
The pairing therefore does not depend on the cycle in which you start the adaptation. The capture phase ends within
16 ``core_clk`` cycles after the last sample of its window is accepted, and the Gram phase starts then.

Coefficient port
----------------

After a successful solve the block sends the coefficients of indices 31 down to 0, each exactly once. ``coef_valid``
stays high with stable ``coef_index``, ``coef_i`` and ``coef_q`` until ``coef_ready`` is high at a rising edge of
``core_clk``. You may hold ``coef_ready`` low for any time. The solver then waits, and no coefficient is lost or repeated.
A solve that stops on a pivot error sends no coefficient.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Address bits 1:0 are ignored. Fields not listed read 0 and
ignore writes. ``wstrb`` selects the bytes that a write changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44504421 (0x44504402 in release 2.0, 0x44504403 in release 3.0)
     - 31:8 block identifier (0x445044, "DPD" in ASCII), 7:4 release minor number, 3:0 release major number
   * - 0x004
     - ``LANES``
     - RO
     - ``LANES`` (2, or 3 in release 3.0)
     - 2:0 number of Gram lanes
   * - 0x008
     - ``CTRL``
     - WO
     - 0
     - 0 ``START``: writing 1 starts an adaptation; reads 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - 2:0 ``PHASE`` (0 idle, 1 capture, 2 Gram, 3 solve, 4 output); 3 ``BUSY``; 8 ``DONE``; 9 ``PIVOT_ERROR``;
       10 ``START_REJECTED``. Bits 8 to 10 are sticky and cleared by writing 1.
   * - 0x010
     - ``LOADING``
     - RW
     - 0
     - 31:0 diagonal loading value, FP32
   * - 0x014
     - ``DELAY1``
     - RW
     - 0
     - 9:0 alignment delay of band 1 in reference samples
   * - 0x018
     - ``DELAY2``
     - RW
     - 0
     - 9:0 alignment delay of band 2
   * - 0x01C
     - ``ERROR_COLUMN``
     - RO
     - 0
     - 4:0 column of the pivot that failed
   * - 0x020
     - ``GRAM_CYCLES``
     - RO
     - 0
     - cycles of the last Gram phase in which the pipeline ran
   * - 0x024
     - ``SOLVE_CYCLES``
     - RO
     - 0
     - cycles of the last solve in which the pipeline ran
   * - 0x028
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles of the last adaptation in which the pipeline held
   * - 0x02C
     - ``ADAPT_COUNT``
     - RO
     - 0
     - adaptations ended without error since the core reset
   * - 0x030
     - ``RB_SELECT``
     - RW
     - 0
     - 3:0 macro seen in the readback window: 0 ``u_cap_ref1``, 1 ``u_cap_ref2``, 2 ``u_cap_obs1``, 3 ``u_cap_obs2``,
       4 to 8 ``u_gram0`` to ``u_gram4``
   * - 0x400 to 0x7FC
     - ``RB_WINDOW``
     - RO
     -
     - readback of the selected macro

The cycle counters restart at the start of each adaptation and count only cycles in which ``pipe_en`` is high (or low,
for ``STALL_CYCLES``), so host readbacks and coefficient back-pressure don't change ``GRAM_CYCLES`` or
``SOLVE_CYCLES``.

``BUSY`` is 1 exactly when ``PHASE`` is not 0. A ``STATUS`` read issued after the write response of a ``START`` that
was not rejected shows ``BUSY`` until the adaptation ends. The adaptation ends at one rising edge of ``core_clk``, at
which ``BUSY`` falls and the outcome is recorded:

- After a good solve, ``DONE`` is set and ``ADAPT_COUNT`` counts. The edge is the one after the edge at which
  coefficient 0 is taken, or one later if a window read holds the pipeline in the cycle in which coefficient 0 is
  taken.
- After a failed pivot, ``PIVOT_ERROR`` and ``ERROR_COLUMN`` are set, and no coefficient is sent. ``ERROR_COLUMN``
  keeps its value until the next pivot error or core reset.

A ``STATUS`` read after the end of an adaptation therefore shows ``DONE`` or ``PIVOT_ERROR`` together with ``BUSY``
low, unless you have cleared the bit.

Version field
~~~~~~~~~~~~~

Bits 7:0 of ``ID`` tell the release of the layout that you run on. Bits 3:0 hold the major number and bits 7:4 the
minor number, so release 1.2 reads 0x21 there and a later release 1.3 would read 0x31. The identifier in bits 31:8
never changes. Releases 1.0 and 1.1 both read 0x01, because release 1.1 changed only the clock wiring of the 1.0
layout and left the register untouched, so software cannot tell those two apart by this register. A layout of a
release built from the RTL before commit 3179ed8 reads the same value as the present layout of that release.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0
     - 0x44504401
   * - 1.1
     - 0x44504401
   * - 1.2
     - 0x44504421
   * - 2.0, the 1,000 MHz grade
     - 0x44504402
   * - 3.0, the three-lane derivative
     - 0x44504403

The major number stays in bits 3:0 because 1.0 already read 1 there. With the minor number in bits 7:4, the value of
1.2 differs from 0x44504401 in a single bit that turns on (bit 5). That bit costs one gate in a layout ECO, whereas a
major number in bits 7:4 (0x12) would also have to clear bit 0, whose read logic ``ID`` shares with ``LANES``.

Release 2.0 is the 1,000 MHz grade: the function of release 1.2 implemented again from synthesis, so its version field
is written in the RTL and reads major number 2, minor number 0.

Release 3.0 is the three-lane derivative, the function of release 1.2 at three lanes, also implemented again from
synthesis. Its version field is written in the RTL as well and reads major number 3, minor number 0. Software can
tell it from the grades by this field or by ``LANES``.

Readback window
~~~~~~~~~~~~~~~

For a capture macro, word ``n`` (0 to 255) reads at 0x400 + 4n. For a Gram macro, word ``n`` (0 to 127) reads its real
part at 0x400 + 8n and its imaginary part at 0x404 + 8n. Each read of the window reads the macro once. The word layout
of the Gram macros is given in the design plan. During an adaptation the contents change as the pipeline writes them,
and during the solve a Gram word can hold an intermediate value of the factorization. After a solve, words 52 to 83
of ``u_gram4`` hold the coefficients ``w_0`` to ``w_31`` in FP32, and words 84 to 115 hold values that are not
specified. Words 116 to 127 of ``u_gram4`` and 124 to 127 of ``u_gram3`` are never written, so their values are not
specified either.

Responses
~~~~~~~~~

Every request is answered within 7 ``axi_clk`` cycles, counted from the rising edge at which it is accepted to the one
at which ``bvalid`` or ``rvalid`` rises. A write counts from the later of its address and data, and a read that was
accepted together with a write counts from the same edge as that write. Each cycle for which you leave the write's
response waiting adds one to the read. The bound holds whatever ``coef_ready`` does.

.. list-table::
   :header-rows: 1

   * - Request
     - Response
     - Effect
   * - read or write of a listed register
     - OKAY
     - as listed
   * - write of a read-only register or of the window
     - SLVERR
     - none
   * - read or write of an address that is not listed
     - SLVERR
     - none; a read returns 0
   * - window read with ``RB_SELECT`` above 8
     - SLVERR
     - none; returns 0
   * - window read of a capture macro during the capture phase
     - SLVERR
     - none; returns 0
   * - transfer cut by a core reset after it was accepted
     - SLVERR
     - undefined, the core reset clears the registers anyway

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read presented in the same cycle
     - the slave handles one transfer at a time, the write first, so the read returns the written value
   * - ``START`` while ``BUSY``
     - OKAY, the running adaptation goes on unchanged, ``START_REJECTED`` is set
   * - write of ``LOADING``, ``DELAY1`` or ``DELAY2`` during an adaptation
     - OKAY; the adaptation uses the values copied at its ``START``, and the new value applies from the next one
   * - window read during the Gram or solve phase
     - the pipeline holds for one cycle while the macro is read, so the result of the adaptation is unchanged
   * - window read of a word that the pipeline writes in the same adaptation
     - returns the old or the new value, never a mixture
   * - ``coef_ready`` low during the solve
     - the solve holds while the two-entry buffer is full; the coefficients are unchanged
   * - write of ``STATUS`` in the cycle in which the block sets a bit
     - the bit stays set

Resets
------

Each reset is asserted asynchronously and released synchronously. The plan gives the minimum lengths: ``core_rst_n``
must stay low for at least 8 ``core_clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with both clocks
running.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the first rising edge of the output's clock after assertion
     - While asserted and at release
   * - ``core_rst_n`` alone
     - ``tready`` of all three streams and ``coef_valid`` (``core_clk``), and the AXI ready outputs (``axi_clk``)
       go low
     - any adaptation stops, every register returns to its reset value, the sample indices restart, and a transfer that
       was accepted is answered with SLVERR. ``tready`` rises at the fourth rising edge of ``core_clk`` at which
       ``core_rst_n`` is high, and the AXI ready outputs at the first rising edge of ``axi_clk`` at or after that edge. A
       transfer in the first cycle after that is handled normally.
   * - ``axi_rst_n`` alone
     - the AXI ready outputs go low, and ``bvalid`` and ``rvalid`` are low from the second rising edge of
       ``axi_clk`` after assertion
     - the AXI4-Lite slave returns to idle with nothing outstanding. A write whose request had reached the register block
       takes effect, otherwise none. Configuration, the streams and any adaptation go on. The AXI ready outputs rise at
       the fourth rising edge of ``axi_clk`` at which ``axi_rst_n`` is high.
   * - both
     - both of the above
     - both of the above

A transfer that meets the rising edge at which a reset is asserted may or may not be accepted, as with any
asynchronous reset. Likewise a response that the slave presents at the first rising edge of ``axi_clk`` after a core
reset is asserted may be OKAY, because the request had completed in the register block before the reset reached it.

A transfer counts as accepted by a core reset's rules once its address or its write data has been accepted. A write
whose address was accepted before a core reset and whose data is accepted after release is answered with SLVERR and
has no effect. A read that was accepted together with a write waits for the write and is answered with SLVERR as well
when the core reset cut either of them. A response that is already presented (``bvalid`` or ``rvalid`` high) when a
core reset is asserted is kept until you take it. Your system should assert the stream sources' resets with the block's core reset.
