.. =============================================================================
.. integration.rst     Notes for placing cowra_llr at the chip top
.. =============================================================================

===========================
cowra_llr integration notes
===========================

1. Placement
============

The chip top places eight copies of the block. Each copy abuts the receive
PCS on its west edge and the transmit PCS on its east edge. The west and east
pins use the same lane order on M4 and M6, so bit i of rx_data lies opposite
bit i of tx_data and the PCS blocks connect with straight wires. The north
edge carries the clocks, resets, time-of-day bus and register ring, and the
south edge the scan and test pins.

2. Clocks and resets
====================

core_clk and ts_clk must come from the same PLL with aligned edges, because
the block samples the ToD register of ts_clk directly on core_clk and times
the two together. ring_clk and scan_clk are asynchronous to both. The three
resets are asynchronous at the pins and must be held low for the lengths given
in section 2.3 of the specification.

The block's trees start at its clock pins with the SDC's driving cell
(BUFx4) ahead of each. The ts and ring trees are balanced to the core tree's
mean arrival, about 346 ps at SS in the first routed pass, so the chip top
sees one latency for all three functional clocks. That figure is above the
350 ps target at the late registers and will change with the tree.

3. Power
========

The block's supply pins are on M9. Its static IR drop is judged with feed
points on the M9 straps at a 50 um bump pitch for each rail, each bump
modelled by points across its pad footprint. The SRAMs are counted at the
specification's power on top of their Liberty clock energy, so the figure is
conservative for the macros. Because the drops of the chip grid and of the
block add, the chip top must keep its own share of the 3% limit, and the
block's measured drop is reported in the README for that budget.

4. Timing views
===============

The macro Liberty views are typical-only, so every timing figure that rests on
them is an estimate. The block's timing views for the chip top are written in
one session for each corner, from an SDC without a driving cell on the clock
port, so that the fast view carries the fast clock-to-output.
