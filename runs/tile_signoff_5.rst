Tile sign-off 5: the tile with spare groups
===========================================

The tile was rebuilt from its floorplan with 18 spare groups (234 cells)
added after global placement, and its whole sign-off was run with
``--record`` at commit 0f03777 (10.5 minutes at ``-j 4``)::

    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure check lists no constant output, unread input or undriven net,
so the tied spares need no entry. The worst setup path is a lane's product
into its accumulator (+43.0 ps), and the worst hold is the scan path from
``signature2_unit.state[28]`` to ``signature1_unit.state[33]`` at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 4
     - Tile sign-off 5
   * - Placed cells
     - 22,417
     - 22,055, 234 of them spares
   * - Cell area
     - 3,585 um2
     - 3,573 um2
   * - Utilization with the macros
     - 56.2%
     - 56.6%
   * - Setup slack at SS
     - +52.0 ps
     - +43.0 ps
   * - Hold slack at FF
     - +10.2 ps
     - +8.1 ps
   * - Hold cells and buffers
     - 1,160
     - 853 (843 of them hold cells)
   * - Power at TT
     - 72.37 mW
     - 72.08 mW
   * - IR drop
     - 0.909%
     - 0.909%

The spares took 234 sites, and the placement around them differs from the
last base, so the figures move by the flow's own spread. The setup slack
fell by 9.0 ps on a lane path that has no spare in it, and the hold repair
placed 307 fewer cells. Both margins stay inside the limits, and the flat
timing across the cluster judges the tile's hold in place.
