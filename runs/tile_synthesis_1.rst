Tile synthesis 1: cell count and LANES
======================================

The first synthesis of ``npu_tile`` was run at the slow corner (SS, LVT
cells only) against the functional constraints, with every register kept
under its RTL name. It was repeated for each allowed value of ``LANES`` to
set the sizing parameter, as the plan asks.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
   * - 6
     - 16,317
     - 4,044
   * - 7
     - 18,004
     - 4,382
   * - 8
     - 19,815
     - 4,720

At ``LANES = 8`` the netlist holds 19,815 cells and 8,206 um2 of cell area
with the eight macros. Of these, 4,720 are flip-flops (all DFFHQNx1 to x3,
which have a scan twin) and 107 are clock gates. About 4,400 cells are
inverters, most of them on the QN outputs of the flip-flops.

Decision
--------

``LANES`` stays at 8. It is the value nearest the planned 27,000 placed
cells, and the only one that meets the tile's 18.0 GMAC/s, because a tile
makes ``2 x LANES`` MACs per cycle. Nothing was added or removed to reach a
cell count.

Synthesis estimated a worst slack of -54 ps before any repair, with wires
estimated by fanout. The worst path runs from a lane's weight register
through the 8 x 8 product into the product register, at about 850 ps of
logic. The placed tile met timing (see the tile's first placement record),
so the RTL was not changed for it.
