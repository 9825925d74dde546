.. ===========================================================================
.. integration.rst : notes for chip integration of snowdrop-sbfd
.. ===========================================================================

==========================
snowdrop-sbfd integration
==========================

1 Views
=======

``make views`` writes the hand-off views of each level to
``build/handoff/LEVEL/``, as given in the following table. The Liberty views
are written one corner to a session, from an SDC without driving cells, so
that each corner's view carries only its own delays.

==================== ===================================================
File                 Contents
==================== ===================================================
``LEVEL.gds``        merged layout, cells and macros as instances
``LEVEL.lef``        abstract with pins and obstructions
``LEVEL_slow.lib``   timing view at SS 0.63 V 100 C
``LEVEL_fast.lib``   timing view at FF
``LEVEL.v``          routed netlist with scan
``6_final.spef``     parasitics of the routed layout
``LEVEL_func.sdc``   functional constraints
``LEVEL_shift.sdc``  scan shift constraints
``LEVEL_pins.txt``   pin order by edge, north to south and west to east
==================== ===================================================

2 Placement in the chip
=======================

The block is a tall rectangle with the header pins of pipe k in line with
slice k on the west (inputs) and east (outputs) edges, in field order from
north to south. The upstream pipe stage must abut the west edge and the
downstream stage the east edge, since each side leaves 300 ps of the cycle
outside the block. The descriptor port is at the north end of the east edge
with 370 ps outside. The register port, the time of day, the resets and the
test ports are on the north edge. ``core_clk`` enters on the west edge at
mid-height, and the chip's clock must arrive there, not at the north edge,
for the port budgets to hold.

The block uses M1 to M7 for signals. M8 and M9 carry its power grid, which
the chip's grid joins from above. The static drop inside the block is held to
2.4% at the top and 0.6% in each slice, so the chip's own grid may take at
most the rest of the 3% budget at the block's supply pins.

3 Clocks and resets
===================

``axi_clk`` must come from ``core_clk`` by division by two, with rising edges
aligned at the block's pins, since paths between the two are timed as
synchronous. ``tod_clk`` is asynchronous. Each reset may be asserted at any
time and is released inside the block. The minimum reset lengths are 16
``core_clk``, 8 ``axi_clk`` and 16 ``tod_clk`` cycles. The headers that are
in the pipeline during a core reset leave with ``valid`` 0.

4 Test
======

In the shift mode every clock port carries the 200 MHz shift clock, and
``scan_en`` and ``test_mode`` are 1. The six chains are given in the
specification's interface document. ``test_mode`` also bypasses the reset
synchronizers and enables every clock gate, so it must stay 0 in functional
use.
