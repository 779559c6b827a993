Integration notes
=================

These notes are for the SoC team that places the four ``dpd`` instances of a transmitter. The ports, registers and
reset behaviour are specified in the interface specification, and the design itself in the design plan.

Clocks
------

Drive ``core_clk`` at 850 MHz and ``axi_clk`` at half that rate from the same source, with the rising edges of
``axi_clk`` aligned to every other rising edge of ``core_clk``. The block's constraints time every path between the two
clocks as synchronous, so the alignment at the block's pins is part of the timing budget. In scan shift both clock
pins carry the 200 MHz scan clock in phase.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block. Hold ``core_rst_n`` low for at least 8
``core_clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles while the clocks run. Reset the stream sources
with ``core_rst_n``, because the block counts samples from the first one it accepts after the core reset and expects the
observation frame and the references to restart there.

Streams and coefficients
------------------------

The streams are never stalled by the block. The coefficient port can be held off for any time by ``coef_ready``, and the
solver then waits. The port's outputs come straight from registers, and ``coef_ready`` may arrive 425 ps into the
cycle.

Physical
--------

The block is a rectangle of 1.6:1 with the streams on the west edge, the coefficient port on the east edge, and the
AXI4-Lite port, clocks, resets and scan on the south edge. Signals use M1 to M7. Every third M7 track across the block is
left free for the top's transmit buses, and the block's LEF shows those tracks as free. Power enters on the M9 straps,
which are the block's supply pins, and M8 and M9 carry only power.

The hand-off views are the GDS, the LEF, SS and FF Liberty, the routed netlist with its pin order, SPEF and the SDC of
each mode. ``make views`` builds them from a clean checkout.
