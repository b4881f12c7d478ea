Tile placement 1: the centre column
===================================

The first placement of the tile at ``LANES = 8`` was made on the outline
derived from the first synthesis (154.224 x 110.16 um, 52.4% starting
utilization with the macros), with the macros placed as the specification
draws them and two scan chains stitched by location after global placement.
Timing was read at SS with 5% derates, 27 ps of setup uncertainty and ideal
clocks, before any repair.

The architecture review warned that the convergence logic (realignment,
requantizers, signatures, compare and buffer control) would crowd a centre
column that also held the result buffers. With the buffers moved to the port
edge as two mirrored pairs, the centre column came out at 44.9% density over
38.6 x 60.6 um, below the tile's average of 55.5%. The first global route of
the tile, made later on the same placement with the clock tree in, ended
with no overflow (see the tile's first routing record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup WNS, TNS
     - +33.6 ps, 0
   * - Worst path
     - ``half_a.lanes[4].lane_unit.product0[1]`` to ``accumulator[22]``
   * - Worst tile input and output paths
     - +169.1 ps, +345.6 ps
   * - Standard cells, taps, macros
     - 20,844, 2,405, 8
   * - Utilization at the start and placed
     - 52.4%, 55.5%
   * - Centre column density
     - 44.9%
   * - SLVT share
     - 0%
   * - Scan chains
     - 2 of 2,360 flops

The placed timing is within 5% of the period with scan flops and clock gates
in, so no RTL change was made for it. The picture ``tile_place.png`` in this
folder shows this placement.
