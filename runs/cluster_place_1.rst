Cluster placement 1: the spine
==============================

The first placement of the cluster top was made with the placed tile's
abstract and slow-corner view, on a die of 672.624 x 262.44 um. The die
follows from the tile outline: columns 165.888 um apart, so channels of
11.664 um, and rows at 6.48 and 146.88 um, which leaves a spine of 30.24 um.
Timing was read at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup WNS, TNS
     - +146.0 ps, 0
   * - Worst path
     - ``u_core_reset.delayed[1]`` to ``u_egress.beat_ready``
   * - ``in_`` inputs, ``in_ready``
     - +346.9 ps, +266.8 ps (at least 120 ps needed for the ECO)
   * - ``out_`` outputs, ``out_ready``
     - +176.2 ps, +263.3 ps (at least 100 ps needed for the ECO)
   * - Cells of the top
     - 14,334 at synthesis
   * - Spine density
     - 14.0%
   * - Egress flops from the east edge
     - at most 36.0 um (limit 40 um)
   * - Trial global route
     - 976 overflow, all horizontal on M2, M4 and M6, at most 2 tracks over

The overflow of the trial route sat near the egress at the east end. Two
changes took it there from a worse start: the rows in the north and south
margins were removed, since output drivers placed there crowded the top
margin, and the ``out_`` pins were moved over the last 40 um of the die,
above the egress. The overflow left was taken up in the cluster's first
routing record. Global placement densities from 0.35 to 0.6 gave 944 to
2,236 overflow with no clear trend, so the density of 0.45 rests on little.
