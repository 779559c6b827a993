Dahabeah-DPD integration notes
==============================

The ``dpd`` block is a flat ASAP7 hard macro that adapts the two-band predistorter of one transmit path. You place four
identical instances, one for each path, from one set of hand-off views. The ports, registers and reset behaviour are
specified in the interface specification, and the design itself in the design plan.

These notes describe the two-lane block at 850 MHz. Its layouts from the RTL of commit 3179ed8, which mends three
faults of the earlier layouts (README, section Release), are those of the two-lane skew run, the run
``2026-12-26-two-lane-skew`` in the table of runs: release 1.0 laid out from its clock tree stage on, on the build of
the mended-RTL release run (``2026-12-26-mended-rtl``), whose synthesis and placement it keeps; release 1.1 as its
layout with a metal-only ECO that centres the block's tolerance to skew between its two clock pins (section Release
1.1); and release 1.2 as the 1.1 layout with a functional ECO that sets the version field of the ``ID`` register
(section Release 1.2). The figures of releases 1.0, 1.1 and 1.2 and of their views in these notes come from that run.
Figures that follow from the layout are kept in the tables of the section Layout figures, and each table names its
run.

Release 2.0 is the 1,000 MHz grade of the block, with the same die, pins and function. The section 1,000 MHz grade
gives what differs and its own figures. Release 3.0 is the block with three Gram lanes at 850 MHz, in a larger outline
with the same pins in the same order, and the section Three-lane derivative (release 3.0) gives what a top must
change to place it. Everything else in these notes holds for every release.

Hand-off views
--------------

The hand-off views of release 1.2 are those that ``make eco-1.2`` writes into ``build/dpd_id/views/`` from the 1.2
database and its GDS. ``make eco-1.1`` writes release 1.1's into ``build/dpd_eco/views/`` and ``make views`` release
1.0's into ``build/dpd/views/`` in the same way. Both build what
they need first when it is out of date, so they work from a clean checkout. Each runs ``flow/views.tcl`` in three
OpenROAD sessions (SS and FF in ``func``, SS in ``shift``) and then ``flow/abstract.py``. The abstract is written from
the block's own shapes after the routing blockages on the top's M7 tracks are removed, and ``flow/abstract.py`` then
collapses every layer but M7 into one rectangle over the outline. Every file is named after the block.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``dpd.gds``
     - layout, a copy of the GDS that ``make gds`` streams with the platform's layer map. Pin shapes are on datatype
       251. The kit's standard cells are merged in, and the cells of both SRAM macros are empty because the kit ships
       no layout for them.
   * - ``dpd.lef``
     - abstract of class BLOCK with the 289 signal pins and the M9 supply pins. M1 to M6, M8 and M9 are obstructed
       over the whole outline, and M7 keeps the block's own shapes.
   * - ``dpd.v``
     - routed netlist without fill cells
   * - ``dpd.pins``
     - pin order, one line per pin
   * - ``dpd_ss.lib``, ``dpd_ff.lib``
     - timing models of the ``func`` mode (libraries ``dpd_ss`` at 0.63 V and 100 C, ``dpd_ff`` at 0.77 V and 0 C,
       cell ``dpd``), written with the ``BUFx2_ASAP7_75t_L`` driver's slew at every input port but without any
       driver delay, so the check arcs at the data inputs hold that slew
   * - ``dpd_ss_ocv.txt``, ``dpd_ff_ocv.txt``
     - each port's setup and hold guard in ps at that corner. The models carry no OCV derates and only the latest
       clock-to-output arc, so you must move each port's maximum delay later by its setup guard and its minimum delay
       earlier by its hold guard.
   * - ``dpd_ss.spef``, ``dpd_ff.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so both files carry the same values.
   * - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - the constraints of each mode as the block's timer read them

The timing models cover the ``func`` mode only. To time scan shift at the top, read the netlist with its SPEF and
``dpd_shift.sdc``.

Outline and pins
----------------

The outline is 196.56 x 124.20 um (24,412.8 um2), with the origin at its lower-left corner (``FOREIGN dpd 0 0``). The
core sits 1.08 um inside every edge and is 194.40 x 122.04 um. The 289 signal pins lie on the west, east and south
edges, and the north edge has none. Each pin is a 24 nm by 84 nm shape at the edge, centred on the M4 track grid on
the west and east edges and on the M5 grid on the south edge, at a pitch of 0.096 um within a group.

The pin order file ``build/dpd/views/dpd.pins`` is the reference for pin positions. Its columns are the edge
(``left``, ``right`` or ``bottom``), the offset of the pin's centre along that edge in um from the origin, the pin name,
its direction and its layer, and its lines are sorted by edge and offset.

.. list-table:: Pins by interface (pin order file of release 1.0 in the mended-RTL release run, the same in
   releases 1.1 and 1.2)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Offsets, um
   * - reference stream 1
     - ``s_axis_ref1_*``
     - west
     - M4
     - 34
     - y = 96.012 to 99.180
   * - reference stream 2
     - ``s_axis_ref2_*``
     - west
     - M4
     - 34
     - y = 65.004 to 68.172
   * - observation stream
     - ``s_axis_obs_*``
     - west
     - M4
     - 34
     - y = 52.716 to 55.884
   * - coefficient port
     - ``coef_*``
     - east
     - M4
     - 44
     - y = 57.324 to 61.452
   * - scan inputs
     - ``scan_in[15:0]``
     - south
     - M5
     - 16
     - x = 9.900 to 11.340
   * - scan enable and outputs
     - ``scan_en``, ``scan_out[15:0]``
     - south
     - M5
     - 17
     - x = 77.004 to 78.540
   * - resets and clocks
     - ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, in that order
     - south
     - M5
     - 4
     - x = 98.124 to 98.412
   * - AXI4-Lite
     - ``s_axi_*``
     - south
     - M5
     - 106
     - x = 110.124 to 120.204

Port budgets
------------

The specification gives each functional interface, and the scan ports in ``shift``, a share of its clock period
outside the block. In ``func`` the scan ports keep the share that they have in ``shift``. The minimum delay is 0 at
every port. The block's timer counts each budget from the mean arrival of the port's clock at the block's registers,
so an input budget of 450 ps means that the data must be at the pin 450 ps after the clock edge reaches those
registers on average. That is the edge at the clock pin plus the mean insertion in the clock insertion table.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - reference streams
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - observation stream
     - ``core_clk``
     - 520 ps
     - 520 ps
   * - coefficient port
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - scan, in ``shift``
     - scan clock on both clock pins
     - 2.0 ns
     - 2.0 ns
   * - scan chains 0 to 14, in ``func``
     - ``core_clk``
     - 0.47 ns
     - 0.47 ns
   * - scan chain 15, in ``func``
     - ``axi_clk``
     - 0.94 ns
     - 0.94 ns

The block's timing assumes a ``BUFx2_ASAP7_75t_L`` driving every input, clocks and resets included, and 4 fF on every
output. The timing models leave that driver out, so your own driver takes its place. The block never stalls a stream
once the core is out of reset. The coefficient outputs come straight from registers, and you may hold ``coef_ready``
low for any time, since the solver then waits.

Placing the instances
---------------------

The top owns every third M7 track across the block for the transmit buses that cross it. M7 is vertical in ASAP7, with
a pitch of 0.064 um and a minimum width of 0.032 um (technology LEF), and the platform's ``make_tracks`` puts the M7
tracks at x = 0.016 + 0.064 k um from the die origin. In the block's frame the tracks are k = 0 to 3070, and the top
owns k = 0, 3, 6 and so on up to 3069 (``m7_top_period`` = 3 in the flow settings). These are the 1,024 tracks at
x = 0.016 + 0.192 j um for j = 0 to 1023. The flow blocks them from the floorplan on, ``make check-m7`` fails on any
block shape that covers one of them, and the abstract shows the block's own M7 shapes, so your router sees the tracks
free.

Only a minimum-width wire fits on an owned track. A wider M7 wire needs 72 nm of spacing, and the block's wires and via
landings on the neighbouring free tracks are 32 nm from the edge of a minimum-width wire. Your M7 wires over the block
must therefore be 32 nm wide and centred on the owned tracks. They must also cross the whole outline on M7 alone,
because the abstract obstructs M6 and M8 everywhere.

.. list-table:: Placement rules for each instance, in the top's coordinates
   :header-rows: 1

   * - Rule
     - Value
   * - orientation
     - N (R0) only
   * - x of the instance origin
     - a multiple of 0.192 um
   * - y of the instance origin
     - a multiple of 0.048 um
   * - the top's M7 wires over the block
     - 32 nm wide, on the top's tracks 0, 3, 6 and so on, counted from its first M7 track at x = 0.016 um

The rules follow from the track grids. With the origin at x = 0.064 n, block track k falls on the top's track n + k,
so the owned tracks are the top's tracks m for which m - n is a multiple of 3. The south pins are centred on the M5 grid
(x = 0.012 + 0.048 i) and the west and east pins on the M4 grid (y = 0.012 + 0.048 i), so they land on your tracks
when the origin's x and y are multiples of 0.048 um. Both conditions on x give a multiple of 0.192 um. Then n is a
multiple of 3, and the owned tracks are your tracks 0, 3, 6 and so on. For example, an instance at x = 192.000 um owns
your tracks m = 3000 + 3 j. The rules assume that your top uses the platform's ``make_tracks`` from a die origin at
(0, 0). With another M7 offset, shift x by the difference.

Place every instance in the N orientation. The specification fixes the streams on the west edge, the coefficient port
on the east edge and the AXI4-Lite port, clocks, resets and scan on the south edge. A mirror about the vertical axis
(MY) swaps the west and east edges, a mirror about the horizontal axis (MX) puts the south pins on the north edge, and
R180 does both. No mirrored instance keeps the pin edges, so an instance must not be mirrored. The rotated orientations
turn the block's M7 tracks horizontal and are ruled out as well.

Power
-----

The supply pins are ten VSS and ten VDD straps on M9, which run north to south over the whole core. M8 and M9 carry
only power, and the abstract obstructs both over the outline apart from these pins. Your grid meets the straps from
above, through V9 from the Pad layer.

.. list-table:: M9 supply pins (abstract of release 1.0 in the mended-RTL release run, the same in releases 1.1
   and 1.2)
   :header-rows: 1

   * - Net
     - Straps
     - Centres, um
     - Width
     - Extent, um
   * - VSS
     - 10
     - x = 2.48 + 20.88 i, i = 0 to 9
     - 1.6 um
     - y = 1.071 to 123.129
   * - VDD
     - 10
     - x = 5.68 + 20.88 i, i = 0 to 9
     - 1.6 um
     - y = 1.071 to 123.129

The pitch, width and offset are ``m9_pitch``, ``m9_width`` and ``m9_offset`` in the flow settings, and
``flow/pdn_grid.tcl`` draws each VSS and VDD pair 1.6 um apart. The outermost straps lie 0.6 um inside the core's west
edge and 1.08 um inside its east edge, so the Gram macro at the east edge has a pair over it.

The specification allows a static drop of 2.5% of the supply per rail, and the drops of the block and the top add, so
the limit is shared between them. The sign-off analyses the block with ideal supplies on every M9 pin shape, at the
workload's power, with the specification's macro powers (2 mW for each 256x32 macro and 2.5 mW for each 128x64 macro)
added to each macro. The static drop table gives the block's drop and the share that it leaves to you. Your share is
the drop from your supply to every point of these straps, including the drop along them.

The power estimate in the same table comes from the sign-off's workload, two uninterrupted adaptations back to back
on the final netlist at the typical corner (0.7 V) with both clocks at speed. The macros have typical-only views, so
their part is an estimate, and it includes the specification's macro powers, which the sign-off adds to what the views
give. The activity comes from a simulation without cell delays, so glitch power is left out.

Clocks
------

Drive ``core_clk`` at 850 MHz and ``axi_clk`` at 425 MHz from the same source, with the rising edges of ``axi_clk``
aligned to every other rising edge of ``core_clk`` at the block's pins. The constraints define ``axi_clk`` as
``core_clk`` divided by 2 on its own port with no source latency, so every path between the two clocks is timed as
synchronous, and the block's timing assumes that both pins see their common edges at the same time. Any misalignment
between the pins adds to the skew of every path between the clocks. The table of slack between the clocks gives what
the layout leaves on those paths, and so how much misalignment the block can absorb.

Inside the block, delay buffers at the ``axi_clk`` pin bring its mean insertion at the registers within 30 ps of the
mean ``core_clk`` insertion at SS and FF (``clock_match_ps`` in the flow settings, ``make check-clock-insertion``). In
release 1.1 ten of the eleven buffers are in the path, which places ``axi_clk`` a few picoseconds behind ``core_clk``
and gives the block at least 15 ps of tolerance to skew between the pins each way at FF (section Release 1.1).
Balance your trees to the mean insertion of each clock at the block's registers, which the clock insertion table gives
for each corner, because the port budgets count from that mean. The timing models carry the minimum and maximum clock
tree path of each clock pin. Their range can be wider than the registers', because it also covers the macros' clock
pins, so use the register means for balancing.

Every pin of both clock trees must see a slew of 80 ps or less, which the constraints of each mode state with
``set_max_transition -clock_path``. Drive the clock ports so that the block's root buffers see no more than that.

In scan shift both clock pins carry the 200 MHz scan clock in phase, as the section Scan describes.

Resets and stream restart
-------------------------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain
inside the block, so your top needs no timing relation between a reset and the clocks. Inside the block the path from
each reset pin to its synchronizer is bounded to one core period. Hold each reset low for at least its minimum length
while both clocks run.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - At 850 MHz and 425 MHz
     - In cycles of the other clock
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 9.41 ns
     - 4 ``axi_clk`` cycles
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - 9.41 ns
     - 8 ``core_clk`` cycles
   * - both
     - the longer of the two
     - 9.41 ns
     -

The lengths in ns hold at the functional clock rates. With slower clocks, count the cycles.

Reset the stream sources with ``core_rst_n``. The block numbers the samples of each stream from the first one that it
accepts after the core reset, and it expects observation sample 0 to be the first sample of a four-sample frame and
reference sample m to belong with observation sample 2m. A source that restarts its stream with the block's core reset
meets both rules. ``tready`` stays low while the core is in reset.

Scan
----

The block carries full scan in 16 chains. Chains 0 to 14 hold the ``core_clk`` flip-flops, cut into vertical stripes
of equal count, and chain 15 holds the ``axi_clk`` flip-flops, so no chain crosses a clock. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Within a chain the flip-flops of one clock leaf follow each other, so that few
shift hops cross between branches of the tree. The four flip-flops of the reset synchronizers are the only ones
outside the chains. Every scan flip-flop feeds the next from its inverting output, so a chain of odd length delivers
the complement of the bits shifted in.

To shift, hold ``scan_en`` at 1 and drive both clock pins with the same 200 MHz scan clock, in phase. ``scan_en`` then
opens every clock gate through its test enable. Keep ``scan_en`` at 0 in functional mode. The port budgets table gives
the scan ports' budgets in both modes. The budgets in ``func`` keep the first and last flip-flop of each chain timed.

.. list-table:: Scan chains (``make check-scan`` on releases 1.0, 1.1 and 1.2 in the two-lane skew run)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``core_clk``
     - 564
     - true
   * - 2, 5, 8, 11, 14
     - ``core_clk``
     - 565
     - inverted
   * - 15
     - ``axi_clk``
     - 109
     - inverted

A pattern takes 565 shift cycles to load through the longest chain, 2.825 us at 200 MHz. Pad the start of each load
of the shorter chains. The shift check of the same run shifted 821 cycles through the routed netlist in Icarus, 565 to
fill the chains and a 256-bit pseudo-random pattern behind them, with both resets held high, and every bit came through
every chain. No ATPG was run, so the pattern count and the fault coverage are not known.

Layout figures
--------------

The tables below hold the figures that change with the layout. Every one comes from the two-lane skew run, either
from the sign-off of the 1.2 configuration and the project's checks on the 1.2 layout in that run, or from ``make
layout-figures FINAL_ODB=build/dpd_id/6_final.odb VIEWS_DIR=build/dpd_id/views`` on that run's build, which reads the
1.2 database with its views' SPEF and the ``func`` constraints, one corner a session. Release 1.2 left every figure of
release 1.1 in these tables unchanged unless a table says otherwise. Where a table gives a figure of release 1.0
beside, that figure comes from the same run.

.. list-table:: Clock insertion in ps (two-lane skew run: sign-off check ``clocks``, ``make check-clock-insertion``
   on extracted parasitics, and the clock tree paths of its timing models, rising edge; the last column is release
   1.0 in the same run)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers
     - Registers, min to max
     - Port registers, farthest from the mean
     - Timing model, min to max
     - Mean at the registers, 1.0
   * - ``core_clk``
     - SS
     - 311.5
     - 286.3 to 331.0
     - 15.8
     - 242.5 to 318.3
     - 311.6
   * - ``core_clk``
     - TT
     - 230.4
     -
     - 11.8
     -
     - 230.4
   * - ``core_clk``
     - FF
     - 183.8
     - 167.4 to 200.3
     - 9.6
     - 147.8 to 195.9
     - 183.8
   * - ``axi_clk``
     - SS
     - 320.1
     - 316.7 to 321.7
     - 3.4
     - 311.0 to 323.9
     - 338.7
   * - ``axi_clk``
     - TT
     - 236.8
     -
     - 2.8
     -
     - 250.6
   * - ``axi_clk``
     - FF
     - 187.2
     - 184.7 to 188.8
     - 2.5
     - 181.9 to 189.8
     - 198.0

The mean ``axi_clk`` insertion is 8.5 ps above the ``core_clk`` one at SS and 3.4 ps above it at FF; in release 1.0
it is 27.1 ps and 14.2 ps above. The ``core_clk`` registers lie within 44.7 ps of each other at SS and 32.9 ps at FF. The register figures are the means of the early and late arrivals with the
``BUFx2_ASAP7_75t_L`` that the constraints put at each clock port, while the timing models leave that driver's delay
out (section Hand-off views), so the two ranges differ by some picoseconds. The models' ``core_clk`` range also covers
the macros' clock pins, which the tree clocks about 30 ps ahead of the registers for the macros' input hold. Balance
to the register means.

.. list-table:: Slack between the clocks in ps (two-lane skew run: ``make layout-figures`` on the 1.2 layout and,
   for the 1.0 columns, on the 1.0 layout)
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - SS hold, 1.0
     - FF hold, 1.0
   * - ``core_clk`` to ``axi_clk``
     - +630.6
     - +42.5
     - +861.8
     - +16.0
     - +23.0
     - +4.7
   * - ``axi_clk`` to ``core_clk``
     - +340.2
     - +65.0
     - +716.0
     - +23.6
     - +82.6
     - +33.8

When ``axi_clk`` reaches its pin later than ``core_clk``, the hold checks from ``core_clk`` to ``axi_clk`` lose the
difference; when it arrives earlier, the hold checks from ``axi_clk`` to ``core_clk`` lose it. Both figures already
allow for the 8 ps hold uncertainty. So release 1.2 tolerates this skew between the pins:

.. list-table:: Tolerance to skew between the clock pins in ps (two-lane skew run,
   ``scripts/checks/check_clock_tolerance.sh`` in ``make checks-1.2``; release 1.0 from ``make layout-figures`` in
   the same run)
   :header-rows: 1

   * - Corner
     - ``axi_clk`` late, at most
     - ``axi_clk`` early, at most
     - Release 1.0
   * - SS
     - 42.5
     - 65.0
     - 23.0 late, 82.6 early
   * - FF
     - 16.0
     - 23.6
     - 4.7 late, 33.8 early

The FF window binds: hold the two pins within 16.0 ps of each other, either way. The setup between the clocks has
hundreds of picoseconds to spare at every corner.

.. list-table:: Timing, slews and trees (two-lane skew run: sign-off checks ``slack``, ``electrical``, ``clocks`` and
   ``size``, ``make check-clock-slew``, ``make check-m7`` and ``make layout-figures`` on the 1.2 layout)
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack over ``func`` and ``shift`` at SS, TT and FF
     - +31.6 ps (``func``, SS)
   * - worst hold slack
     - +3.3 ps (FF, ``cap_wr_data[77]`` into ``g_lane[0].u_lane.y_re[16]``), as in release 1.0
   * - worst slew of any pin
     - 311.0 ps at FF and 309.2 ps at SS, against the Liberty limit of 320 ps
   * - worst load of a driver
     - 15.30 fF at FF and 13.61 fF at SS, against 23.04 fF
   * - worst slew at any pin of either clock tree
     - 75.3 ps at SS, 71.5 ps at TT and 71.6 ps at FF in both modes, against the constraints' 80 ps
   * - worst slew at a register clock pin, TT
     - 44.2 ps, against the sign-off's bar of 60 ps
   * - ``core_clk`` tree
     - 1,031 ``BUFx12_ASAP7_75t_L`` and 11 ``BUFx12_ASAP7_75t_SL``, 120 delay buffers (87 ``BUFx4``, 18 ``BUFx6f``,
       5 ``BUFx10``, 3 ``BUFx2``, 3 ``BUFx5``, 2 ``BUFx4f`` and 2 ``BUFx8``, all ``_ASAP7_75t_L``),
       9 ``BUFx16f_ASAP7_75t_L`` macro clock buffers and 46 clock gates, at most 11 cells from the pin, for 8,467
       registers and 14 macro clock pins
   * - ``axi_clk`` tree
     - 11 ``BUFx4_ASAP7_75t_L`` delay buffers, ten of them in the path since release 1.1 and the last left without a
       load, and 9 ``BUFx12_ASAP7_75t_L``, at most 12 cells from the pin, for 111 registers
   * - hold buffers
     - 2,327 ``HB4xp67_ASAP7_75t_L``
   * - cells
     - 71,262 placed cells, 9,929.3 um2, 54.2% of the core with the macros (release 1.1: 71,261 cells, 9,929.2 um2)
   * - M7 shapes
     - 337 signal shapes in 89 nets and 16,419 supply shapes, none on the top's tracks, 5,585 M7 shapes in the
       abstract's obstructions

.. list-table:: Static drop (two-lane skew run: sign-off check ``ir`` of the 1.2 configuration; release 1.0 in the
   same run: 1.40% VDD, 1.27% VSS)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - the block's worst drop
     - 1.40% (9.80 mV), at the macro clock buffer ``clkbuf_macro_2_0``
     - 1.27% (8.92 mV), at the same buffer
   * - left to the top, of 2.5% (17.5 mV at 0.7 V)
     - 1.10 points (7.70 mV)
     - 1.23 points (8.58 mV)

.. list-table:: Power at TT on the workload, one instance (two-lane skew run: sign-off check ``power`` of the 1.2
   configuration; release 1.0 in the same run: 80.0 mW, of which 7.3 mW in the clock network and 9.7 mW in
   sequential cells)
   :header-rows: 1

   * - Part
     - Power
   * - total
     - 80.0 mW (19.61 uJ over the 245.15 us of the workload), 320 mW for four instances
   * - macros
     - 53.7 mW, of which 33.2 mW from their typical-only views and 20.5 mW the specification's macro powers
   * - clock network
     - 7.3 mW
   * - sequential cells
     - 9.7 mW
   * - combinational cells
     - 9.2 mW
   * - leakage, within the parts above
     - 1.2 mW

1,000 MHz grade
---------------

Release 2.0 is the block for a top whose core clock runs at 1,000 MHz. It has the function of release 1.2 and reads
0x44504402 at ``ID``. It was implemented again from synthesis at the grade's periods, but in the die of release 1.0
and with every pin where release 1.0 has it, so a top floorplanned for the 850 MHz block takes it unchanged. Its
hand-off views are those that ``make grade-views`` writes into ``build/dpd_1000/views/``, with the same files and
names as the 850 MHz views (section Hand-off views).

.. list-table:: The 1,000 MHz grade against the 850 MHz block
   :header-rows: 1

   * - The same
     - Different
   * - The outline, the pins, their shapes and order (the sign-off's frozen table holds them to release 1.0), the
       abstract's obstructions, the M7 tracks left to the top and the rules for placing an instance.
     - ``core_clk`` at 1,000 ps and ``axi_clk`` at 2,000 ps, which the grade's ``func`` constraints give.
   * - The M9 supply pins and the power grid.
     - Power and static drop (table below).
   * - The port budgets in picoseconds outside the block, except the scan ports in ``func``, which keep two fifths
       of the period (0.40 ns for chains 0 to 14, 0.80 ns for chain 15).
     - The port timing in the views, the clock insertion and the slack between the clocks.
   * - The 16 scan chains and their ports, lengths and output polarity, and scan shift at 200 MHz.
     - The cells, the clock trees and the wires, which are the grade's own.
   * - At least 15 ps of tolerated skew between the clock pins each way at SS and FF.
     - ``ID``: 0x44504402 against 0x44504421 in release 1.2.

Drive ``core_clk`` at 1,000 MHz and ``axi_clk`` at 500 MHz, aligned as at 850 MHz (section Clocks). The port budgets
outside the block are those of the table in the section Port budgets, with the scan ports in ``func`` at 0.40 ns and
0.80 ns, so the block keeps less of each period inside. Take the port timing, the clock insertion and the guard files
from the grade's own views, never from the 850 MHz ones. The abstract, the pin order and the GDS's outline and pins
serve the top floorplan of either grade.

The figures below come from the grade's layout in the mended-RTL release run, the run ``2026-12-26-mended-rtl`` in
the table of runs, which built it from synthesis on a clean checkout: the sign-off of ``signoff/dpd_1000.toml`` and
the project's checks on that layout (mended-RTL release record).

.. list-table:: 1,000 MHz grade, clocks and timing (mended-RTL release run)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean ``core_clk`` insertion at the registers
     - 302.7 ps (277.0 to 323.0)
     - 178.6 ps (162.3 to 194.0)
   * - mean ``axi_clk`` insertion at the registers
     - 288.9 ps (286.1 to 292.2)
     - 169.1 ps (166.8 to 171.4)
   * - ``axi_clk`` late at its pin, at most
     - 60.8 ps
     - 26.2 ps
   * - ``axi_clk`` early at its pin, at most
     - 77.6 ps
     - 32.1 ps
   * - worst setup slack, ``func``
     - +2.3 ps
     - +265.7 ps
   * - worst hold slack, ``func``
     - +15.2 ps
     - +6.6 ps
   * - worst clock-tree slew
     - 69.3 ps
     - 64.7 ps

Balance your trees to these register means, as at 850 MHz. The FF window binds: hold the two clock pins within
26.2 ps of each other, either way.

.. list-table:: 1,000 MHz grade, power at TT on the workload at 1,000 and 2,000 ps, and static drop (mended-RTL
   release run; the 850 MHz column from the two-lane skew run)
   :header-rows: 1

   * - Part
     - 1,000 MHz grade
     - 850 MHz block (1.2)
   * - total
     - 90.4 mW
     - 80.0 mW
   * - macros
     - 59.4 mW
     - 53.7 mW
   * - clock network
     - 8.5 mW
     - 7.3 mW
   * - sequential cells
     - 11.4 mW
     - 9.7 mW
   * - combinational cells
     - 11.1 mW
     - 9.2 mW
   * - leakage, within the parts above
     - 1.3 mW
     - 1.2 mW
   * - SLVT share of the cells
     - 0.97%
     - 0.02%
   * - the block's worst static drop
     - 1.55%
     - 1.40%

The drop leaves you 0.95 points of the 2.5% for the grade. The grade has 706 SLVT cells. Timing repair chose 705 of
them, and the ECO stage swapped one ``XOR2x2_ASAP7_75t_L`` for its SLVT twin to meet setup at SS. No clock buffer is
SLVT.

Three-lane derivative (release 3.0)
-----------------------------------

Release 3.0 is the block with three Gram lanes (``LANES`` = 3) for a top that must adapt its predistorters faster.
It has the function of release 1.2, reads 0x44504403 at ``ID``, runs at 850 MHz with the port budgets, resets and scan
of the 850 MHz block, and has an outline of its own. A capture takes 48,161 Gram cycles (94 passes of 512 cycles and
the conversion) against 71,709 at two lanes, and the solve 31,423 cycles as before, so an adaptation takes 79,584
``core_clk`` cycles (93.6 us at 850 MHz) against 103,132 (121.3 us). The figures come from the sign-off's workload on
the derivative's routed netlist. Its hand-off views are those that ``make lanes3`` writes into
``build/dpd_lanes3/views/``, with the files of the section Hand-off views, and in addition:

.. list-table:: Views that only release 3.0 has
   :header-rows: 1

   * - File
     - Contents
   * - ``dpd_tt.lib``, ``dpd_tt_ocv.txt``, ``dpd_tt.spef``
     - timing model, guards and parasitics of the ``func`` mode at TT (library ``dpd_tt`` at 0.7 V and 25 C)
   * - ``dpd_shift_ss.lib``, ``dpd_shift_tt.lib``, ``dpd_shift_ff.lib`` and their ``_ocv.txt`` guard files
     - timing models of the ``shift`` mode (``scan_en`` at 1) at SS, TT and FF, cell ``dpd``

.. list-table:: What a top that placed release 1.x must change
   :header-rows: 1

   * - Changed in release 3.0
     - Kept from release 1.0
   * - The outline: 206.55 x 130.68 um (26,991.95 um2), with the core 1.08 um inside every edge (204.39 x
       128.52 um), against 196.56 x 124.20 um.
     - The 289 signal pins, their edges, layers and shapes, and their order along each edge.
   * - Each pin's offset. Every pin sits at the fraction of its edge that it has in release 1.0, on the nearest
       track, so the west and east offsets grow by 5.2% and the south offsets by 5.1%.
     - The top's M7 tracks: every third track from the first, x = 0.016 + 0.192 j um, now j = 0 to 1075.
   * - The M9 supply pins: 11 VSS and 11 VDD straps at a pitch of 19.788 um, against 10 at 20.88 um.
     - The rules for placing an instance: N only, x a multiple of 0.192 um, y a multiple of 0.048 um.
   * - The clock insertion and the tolerance to skew between the clock pins (table below), the port timing in
       the views, the power and the static drop.
     - The port budgets, the clocks and their alignment, the resets, and the 16 scan chains with their ports.
   * - ``ID`` reads 0x44504403 and ``LANES`` is 3.
     - The registers and the function, including the coefficient format.

.. list-table:: Pins by interface, release 3.0 (pin order file of the derivative's layout)
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Offsets, um
   * - reference stream 1
     - west
     - 34
     - y = 101.004 to 104.364
   * - reference stream 2
     - west
     - 34
     - y = 68.412 to 71.724
   * - observation stream
     - west
     - 34
     - y = 55.452 to 58.812
   * - coefficient port
     - east
     - 44
     - y = 60.300 to 64.668
   * - scan inputs
     - south
     - 16
     - x = 10.380 to 11.916
   * - scan enable and outputs
     - south
     - 17
     - x = 80.940 to 82.524
   * - resets and clocks
     - south
     - 4
     - x = 103.116 to 103.404
   * - AXI4-Lite
     - south
     - 106
     - x = 115.740 to 126.300

Within a group the pins are 0.096 or 0.144 um apart, because each keeps its fraction of the edge and then takes
the nearest track. ``build/dpd_lanes3/views/dpd.pins`` gives every pin.

.. list-table:: M9 supply pins, release 3.0 (abstract of the derivative's layout)
   :header-rows: 1

   * - Net
     - Straps
     - Centres, um
     - Width
     - Extent, um
   * - VSS
     - 11
     - x = 2.48 + 19.788 i, i = 0 to 10
     - 1.6 um
     - y = 1.071 to 129.609
   * - VDD
     - 11
     - x = 5.68 + 19.788 i, i = 0 to 10
     - 1.6 um
     - y = 1.071 to 129.609

The west pair starts 0.6 um inside the core as in release 1.0, and the east pair lies over the Gram macro at the
east edge.

Balance your trees to the derivative's own register means in the table below, and keep the two clock pins within the
tolerance window of the FF column, the narrower one. The constraints, the port budgets and the 80 ps clock-path slew
limit are those of the 850 MHz block (sections Port budgets and Clocks). The figures come from the derivative's
layout in the mended-RTL release run, the run ``2026-12-26-mended-rtl`` in the table of runs, which built it from
synthesis on a clean checkout: its sign-off with ``--record`` and ``make checks-3.0`` on that layout (mended-RTL
release record).

.. list-table:: Release 3.0, clocks and timing (mended-RTL release run)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean ``core_clk`` insertion at the registers
     - 339.0 ps (310.2 to 357.3)
     - 199.7 ps (183.8 to 220.8)
   * - mean ``axi_clk`` insertion at the registers
     - 328.4 ps (322.4 to 333.0)
     - 194.2 ps (187.7 to 198.1)
   * - ``axi_clk`` late at its pin, at most
     - 84.8 ps
     - 38.7 ps
   * - ``axi_clk`` early at its pin, at most
     - 83.1 ps
     - 31.6 ps
   * - worst setup slack, ``func``
     - +37.6 ps
     - +440.6 ps
   * - worst hold slack, ``func``
     - +16.9 ps
     - +10.2 ps
   * - worst clock-tree slew
     - 59.2 ps
     - 53.1 ps

.. list-table:: Release 3.0, power at TT on the workload and static drop (mended-RTL release run; the 1.2 column
   from the two-lane skew run)
   :header-rows: 1

   * - Part
     - Release 3.0
     - Release 1.2
   * - total
     - 81.8 mW
     - 80.0 mW
   * - macros
     - 53.7 mW
     - 53.7 mW
   * - clock network
     - 7.6 mW
     - 7.3 mW
   * - sequential cells
     - 10.5 mW
     - 9.7 mW
   * - combinational cells
     - 9.9 mW
     - 9.2 mW
   * - leakage, within the parts above
     - 1.3 mW
     - 1.2 mW
   * - SLVT share of the cells
     - 0.02%
     - 0.02%
   * - the block's worst static drop
     - 1.42% (VSS), 1.41% (VDD)
     - 1.40% (VDD)

The drop leaves you 1.08 points of the 2.5%. The workload takes 190.5 us at the functional clock rates, so one
adaptation costs about 7.8 uJ. Of the 14 SLVT cells, 11 are clock buffers from the tree stage's slew step (six
drivers swapped for their SLVT twins and five second drivers placed beside them), and timing repair after the global
route chose the other three.

The views read by a top, with the guard files applied, stayed within 4.0 ps of flat timing at SS and FF over 277
ports (SS setup of ``scan_in[13]``), in the mended 1.2 run, which wrote the derivative's views again. The sign-off and the project's checks of the section What was checked
passed on the derivative's layout as well, the DRC on 59 of its 294 windows. ``make checks-3.0`` also holds the TT
and ``shift`` models to the netlist's pins, to both clocks' insertion and to the order FF below TT below SS within
each mode (386 arcs). The top's reading covers the ``func`` models at SS and FF only. ``make lanes3`` rebuilds the derivative from a clean checkout. It needs release 1.0's
pin database, ``build/dpd/2_4_pins.odb``, which it builds first.

Release 1.2
-----------

Release 1.2 changes the read value of the ``ID`` register so that software can tell the release from the earlier
ones. Bits 7:0 of ``ID`` now carry the release's major number in bits 3:0 and its minor number in bits 7:4, as the
interface specification gives them, so release 1.2 reads 0x44504421. Releases 1.0 and 1.1 read 0x44504401.

.. list-table:: ``ID`` by release
   :header-rows: 1

   * - Release
     - Commit
     - ``ID``
   * - 1.0
     - 9dbe75a
     - 0x44504401
   * - 1.1
     - 3a5bd80
     - 0x44504401
   * - 1.2
     - dce4571
     - 0x44504421

The commits are those whose flow made each mended layout. The change is a functional ECO on the 1.1 layout. The
register's read logic for bit 5 takes one added ``AND2x2_ASAP7_75t_L`` on the register-value input of the bit's read
gate, which ANDs it with the decode of register number 0 (low at register 0), so that the bit reads 1 whenever
register 0 is read. ``flow/eco_id.py`` chose that edit by function against the synthesis of the patched RTL and
proved all 32 read-data inputs equal to it. The gate stands on the sites of three filler cells next to the gate that
it feeds. The RTL of release 1.2 is release 1.0's with the new ``ID`` value, and the sign-off proved the 1.2 netlist
equivalent to it.

.. list-table:: What release 1.2 changes
   :header-rows: 1

   * - Changed
     - Not changed
   * - The ``ID`` value, the RTL constant that gives it, and the routed netlist and SPEF: one added gate
       (``eco_id_and_5``) and three nets rerouted on M1 to M5 and the vias V1 to V4, among them the decode of
       register number 0.
     - Every other cell, its master and its place, taps included, and every other net's wires; M6 to M9 and the vias
       V5 to V9, the supply grid and the M7 tracks left to the top.
   * - The slack into the ``ID`` bit's register, which keeps 357.2 ps of setup and 118.4 ps of hold at SS, and
       704.6 ps and 55.6 ps at FF.
     - The clock trees and their insertion, and so the tolerance to skew between the clock pins (16.0 ps late and
       23.6 ps early at FF); the pins, their order and shapes, the outline and the abstract; the worst setup
       (+31.6 ps) and hold (+3.3 ps) slack, slews, the scan chains, the power and the static drop.

A top that uses the 1.1 views can take the 1.2 views without other changes. Releases 1.0 and 1.1 stay buildable:
``make`` rebuilds 1.0, ``make eco-1.1`` applies the 1.1 ECO to it, and ``make eco-1.2`` applies the patches of
``eco/1.2`` to copies of the sources and the 1.2 ECO to the 1.1 layout.

Release 1.1
-----------

Release 1.1 changes the metal of release 1.0 and nothing else. The ``axi_clk`` pin reaches its tree through a chain
of eleven delay buffers (``BUFx4_ASAP7_75t_L``), which the tree stage added so that both clocks reach their registers
at the same mean time. In release 1.0 that left the block a one-sided window: ``axi_clk`` could reach its pin at most
4.7 ps after ``core_clk`` at FF, and up to 33.8 ps before it. Release 1.1 feeds the root buffer of the ``axi_clk`` tree from the tenth buffer of the chain instead of the
eleventh. The eleventh keeps its input connected and drives nothing. One buffer is the finest step that a metal-only
change has: skipping one moves ``axi_clk`` 14.8 ps earlier at FF and 25.5 ps at SS, and skipping two would leave about
4 ps of the early tolerance at FF. ``make eco-1.1`` writes the delay of each buffer (``chain_SS.txt``,
``chain_FF.txt``) and the split that each tap would give (``tap.txt``) into ``build/dpd_eco/``.

.. list-table:: What release 1.1 changes
   :header-rows: 1

   * - Changed
     - Not changed
   * - Two nets: the tenth buffer's output now also reaches the root buffer ``clkbuf_0_axi_clk``, and the
       eleventh buffer's output has lost its wire and its load. Their wires are on M1 to M5 and the vias V1 to V4.
     - Every cell, its master and its place, fill and taps included; every other net's wires; M6 to M9 and the vias
       V5 to V9, the supply grid and the M7 tracks left to the top.
   * - The ``axi_clk`` insertion (18.6 ps earlier at SS, 10.8 ps at FF) and with it the timing models' ``axi_clk`` clock
       tree paths and clock-to-output arcs of the AXI4-Lite outputs, the SPEF and the routed netlist.
     - The function and the RTL; the ``ID`` register still reads 0x44504401, so software cannot tell 1.0 from 1.1
       (release 1.2 changes that).
   * - The tolerance to skew between the clock pins, now at least 16.0 ps each way at FF.
     - The pins, their order and shapes, the outline, the abstract's obstructions and free M7 tracks, the ``core_clk``
       tree, the scan chains, the power and the static drop.

A top that was balanced to release 1.0's ``axi_clk`` insertion must take the new means from the clock insertion table.
Release 1.0 stays buildable: ``make`` rebuilds its database from the same RTL, constraints and scripts, and ``make
eco-1.1`` applies the ECO to it.

What was checked
----------------

The two-lane skew run signed off all three layouts, each with ``--record`` and again with ``--release`` on its build,
and ``make signoff`` then ran in one piece on that build at commit 2a6f0ff. On the 1.2 layout the sign-off's frozen
table held the placement, the clock tree, the ports, pins, pin order and outline, and the layers M6 to M9 and V5 to
V9, against the release 1.1 database, and found one
cell added and none removed, resized or moved (fill cells are not counted). Its equivalence check proved the 1.2
netlist against the 1.2 RTL synthesized with the 1.0 script, and its bench and gate-level runs read 0x44504421 at
``ID``. The figures below are those of the 1.2 configuration. It passed every check of the sign-off that applies to
the block, 30 in all with ``--release``, among them setup and hold in ``func`` and ``shift`` at SS, TT and FF on
extracted parasitics with 5% OCV, slew and capacitance, routing, DRC, LVS, the power grid, the static drop and power,
and the release bars passed on the same build. The project's own checks passed in the same run: the scan shift
through every chain, the four-state reset run (on the 1.2 RTL), the Vt mix, the free M7 tracks, the pins and outline,
the clock-tree slew, the ``axi_clk`` insertion, the tolerance to skew between the clock pins (at least 15 ps each way
at SS and FF), and the hand-off views, alone and as a top reads them. The table says where each check stops.

.. list-table:: Reach of the checks (two-lane skew run, and four more DRC draws on the release 1.0 layout of commit
   198a3f1)
   :header-rows: 1

   * - Area
     - Checked
     - Not checked
   * - DRC
     - The sign-off ran the kit's deck on 52 of the die's 260 windows of 10 um, drawn at random. On the release 1.0
       layout of commit 198a3f1 four more draws (``--seed`` 2 to 5) passed too, and the five draws covered about 112
       distinct windows, an estimate from the window files. The sign-off also reran the router's rule check on the whole block and
       found no marker. The 1.2 ECO stage reran the router's rule check around the rerouted nets. Whether a window of
       the draw held the 1.2 edit or the two nets rerouted in 1.1 was not established.
     - The other windows against the kit's deck. Markers in the rules that stock blocks also break (18,037 in the
       two-lane skew run's draw of 1.2) are not judged.
   * - antenna
     - ``check_antennas`` after detailed routing found nothing.
     - The kit has no antenna rules, so the sign-off's antenna check had nothing to judge, and the abstract carries no
       antenna figures for the pins.
   * - LVS
     - The GDS's metal and vias were traced to the cells' pins, with the macros taken as their LEF pins.
     - No device was extracted, because the kit has no LVS deck.
   * - macros
     - Timing with a 10% derate on the macros' typical views, and power and drop with the specification's macro
       powers added.
     - The macros have no slow or fast view, so paths through them, power and drop are estimates. The GDS holds no
       macro layout.
   * - hand-off views
     - ``make check-views`` holds them to each other: the same 289 signal pins in the netlist, abstract, pin order
       and both models, a setup or clock-to-output arc on every pin that needs one, the insertion of both clocks, and
       every FF delay below its SS twin (104 arcs).
     - ``make check-views-top`` reads them as a top does, with the guard files applied, and compares each port's
       slack with flat timing at SS and FF. On the 1.2 views of the two-lane skew run no port was optimistic by more
       than 8 ps (worst +4.3 ps, setup of ``scan_in[3]`` at SS).
   * - M7 over the block
     - No block shape lies on the top's tracks.
     - The block's parasitics were extracted without your wires on those tracks, so their coupling to the block's M7
       nets is not in the SPEF.
   * - scan
     - Shift through every chain of the routed netlist.
     - ATPG and capture.

The views' Liberty models have scalar check arcs, computed with the ``BUFx2_ASAP7_75t_L`` driver's slew at each
input, so a top whose drivers give other slews moves them by a few picoseconds.
