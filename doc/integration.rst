====================================
Tyrannulet-RSC integration notes
====================================

1 Neighbours
============

Tyrannulet-RSC abuts the receive parser on its west edge and the host DMA
write engine on its east edge. The interrupt block is reached over the north
edge, and clocks, resets and test ports enter from the south. Pin sides and
budgets are listed below.

.. list-table:: Interfaces at the block edge
   :header-rows: 1

   * - Interface
     - Edge
     - External budget in function
     - Load or driver
   * - rx\_ (parser)
     - west
     - 330 ps, both directions
     - driven by BUFx4_ASAP7_75t_R
   * - tx\_ and desc\_ (DMA engine)
     - east
     - 377 ps, both directions
     - 4 fF
   * - irq\_ (interrupt block)
     - north
     - 470 ps, both directions
     - 10 fF
   * - clk, tb_clk, rst_n, tb_rst_n, scan\_, test_mode
     - south
     - resets asynchronous; scan ports 30% of 10 ns in shift
     - 4 fF

Budgets count from the mean clock arrival at the block's registers. The rx\_
pins stand at one-track spacing on M4 and M6 along the west edge; the pin
order is written by the floorplan script of the top and read back from the
placed database.

2 What the neighbours must do
=============================

The parser sets the first-beat flag (rx_tuser bit 0) on every first beat and
clears it on the others, and gives hdr_len and payload_len that add up to the
frame length for every class. It is not reset with the block: after a block
reset it may be in mid-frame, and the block drops beats until a first beat
arrives.

The DMA engine takes tx\_ and desc\_ as independent streams. For each flow
slot it writes an open packet's beats at the slot buffer's line addresses,
appends at the addresses given, keeps the window of the last packet of the
slot, and hands the buffer to the host when the slot's flush descriptor
arrives, taking a fresh buffer for the slot's next open packet. A single
packet goes to a buffer of its own and is completed by its single
descriptor. The block guarantees the ordering of the interface
specification, section 4.2, so the engine needs no reordering of its own.

Configuration requests are frames of class 3 on rx\_, answered in order on
desc\_. A driver writes the global registers and the moderation entries
after reset and before traffic, and can change them at any time; a change
applies to lookups issued after the answer to the write has left.

3 Clocks and resets
===================

clk runs at 943 ps and tb_clk at 4.0 ns from an independent source. Each
reset may be asserted at any time and alone. From the third clk edge after
rst_n falls until the 256-cycle clearing sweep after its release has ended,
the block accepts and presents nothing. The reset table of the interface
specification, section 8, gives the edges. A tb_rst_n reset alone only stops
time.

4 Hand-off views
================

The slice (rsc_slice) is placed four times under the top, in the
orientations R0, MY, MX and R180. Its LEF abstract leaves the reserved M6
tracks open and exposes M5 straps as its supply pins.

Each level has a Liberty view for each corner (slow, fast and typical),
written from its routed database and parasitics. Their delay arcs (clock to
output, clock tree paths) carry no derate, so the level above derates them as
cell delays, 5% early and late. Their setup and hold arcs already hold the
block's own 5% derates on the paths inside it, since a derate of the level
above never reaches a check arc. Each check arc is raised by the slack that
those derates cost the worst path through its pin, and the same amount is
added at every slew of the arc's table.
