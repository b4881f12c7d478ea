Tile routing 1: pin column of the east result buffers
=====================================================

The routing stage routes the tile on M2 to M6 (M1 only to reach pins), with the slow and fast
corners of both modes loaded for the repair on global routes. Global routing ended without
overflow, but the first detailed route stopped with 715 violations, every one of them at
x = 98.5 um, which is the pin edge of the two result buffers east of the centre column::

    Violations left: 356 Metal Spacing on M4, 154 Short on M4, 102 Lef58EolKeepOut on M4,
    38 Lef58EolKeepOut on M5, 24 Short on M5, 10 Cut Spacing on V5, ...
      27 at ( 98.50 13.01 ) - ( 98.60 14.23 ): pins or wires hemmed in by obstructions or supply wires

Cause
-----

The result buffers (fakeregfile_128x64) have their M4 pins 0.144 um apart on one edge. The east
pair stands at x = 98.496 um, so its pin column lies exactly on an M5 track (offset 0.012 um, pitch
0.048 um), and the router climbed from each pin on that one track, stacking V4 and V5 cuts 0.144 um
apart. The west pair, mirrored, has its pins between M5 tracks and routed clean along M4. The
weight and activation SRAMs have pins 0.288 um apart and routed clean in both orientations.

Fix
---

Before global routing, an M5 obstruction now covers the signal pin column of every macro, 24 nm
beyond the pins on each side, so the pins are reached along M4. It costs one M5 track beside each
macro edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations left
     - 715
     - 0
   * - Global routing overflow
     - 0
     - 0
   * - Setup WNS at SS on extracted wires
     - not extracted (168 shorts)
     - 40.2 ps
   * - Hold WNS at FF on extracted wires
     - not extracted
     - 8.1 ps

The extraction before the fix stopped with RCX-0577 on the shorts, so no timing was read there.
The kit's technology LEF has no antenna rules and the library has no diode, so the antenna step
only checks, and found 0 violations.
