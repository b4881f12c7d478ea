Speed 2: revision C at both grades
==================================

Revision C takes the items of the specification's plan (section Speed plan
of revision C) into the flow. Its RTL is revision B's. This record gives
each item's measured gain on the trial layouts, what the first sign-off
runs of the final flow found and the fixes that followed, and the final
layouts' sign-off figures at both grades against revision B's. The trial
figures are the layout tool's own timing on its extraction after detailed
routing; the final ones are sign-off's, from the runs described below at
commit 89a01ae.

Tile
----

Each trial changed one thing against the one before it. Revision B at
800 ps reads about -28 ps in the layout tool's timing (+60.7 ps at
888.8 ps), and -23.5 ps at sign-off (Speed 1).

.. list-table:: Tile trials at 800 ps
   :header-rows: 1
   :widths: 34 14 10 12 12

   * - Trial
     - Setup at SS
     - Hold at FF
     - Hold cells
     - Area (um2)
   * - Synthesis and layout at 800 ps, LVT alone
     - +35.7 ps
     - +7.1 ps
     - 583
     - 3,396.2
   * - Synthesis at 888.8 ps, layout at 800 ps with LVT and SLVT, every
       cell kind free
     - +26.9 ps
     - +7.5 ps
     - 176
     - 3,192.8
   * - As above, registers, clock gates, hold cells and the tree kept LVT
       (item 1)
     - +34.0 ps
     - +6.5 ps
     - 532
     - 3,222.4
   * - Hold margins of 4 ps at the clock stage and 8 ps on routed wires
       (item 3)
     - +34.4 ps
     - +5.7 ps
     - 238
     - 3,204.7
   * - One more hold cell on each input path under 16 ps (final)
     - +33.4 ps
     - +5.8 ps
     - 244
     - 3,205.0

Synthesis at 800 ps met the fast grade with LVT alone, but its wider carry
networks took 193 um2 more than the area target allows for, so synthesis
stays at 888.8 ps. With every cell kind free to take SLVT, the layout tool
also made 12 clock gates and a flop SLVT, which changes the gated clocks'
arrival between corners, so item 1 keeps them LVT. That raised the clock
stage's hold padding to 530 cells for 333 endpoints at its 10 ps margin,
and item 3 took it back to 238. Other margins were tried on the same
layout:

.. list-table:: Hold margins (clock stage / routing stage)
   :header-rows: 1

   * - Margins
     - Hold cells
     - Hold at FF (layout tool)
   * - 10 ps / 4 ps (revision B's)
     - 532
     - +6.5 ps
   * - 4 ps / 4 ps
     - 185
     - +4.1 ps
   * - 8 ps / 4 ps
     - 251
     - +4.5 ps
   * - 4 ps / 8 ps (taken)
     - 238
     - +5.7 ps
   * - 4 ps / 10 ps
     - 336
     - +6.2 ps
   * - 4 ps / 12 ps
     - 463
     - +7.0 ps

At sign-off the taken margins left four link inputs short of hold, by up
to 3.9 ps at SS (``link_data[2]`` into ``decoder.word[2]``), where the
layout tool saw +6.4 ps at FF:

::

    fail hold/func/SS: -0.003874 ns (at least 0), link_data[2] to decoder.word[2]$_DFF_P_/D; 4 of 8446 endpoints miss

Both timers count the inputs' minimum delay from the register nearest the
mean clock arrival, and each found another register: sign-off
``half_a.lanes[3].lane_unit.result[16]``, the layout tool
``half_b.lanes[4].lane_unit.product_last``, whose clocks stand about 7 ps
apart. The routing stage now gives every register that an input reaches
with under 16 ps of hold one more hold cell. A first version that looked at
the functional mode alone left ``scan_in[0]`` with +1.9 ps in the shift
mode, so it looks at both modes. It added 6 hold cells, and sign-off's
hold went to +5.1 ps.

A threshold pass of the project's own, which gave the SLVT twin to the
logic of any path still under 10 ps after the tool's repair, found no such
path at the clock or the routing stage in any of these trials, and was
dropped.

The tile's whole sign-off runs at both grades then gave SIGNOFF PASS with
``--record`` (``tile`` and ``tile_fast``), on the layout that the final
commit rebuilds byte for byte.

Top and ECO revision
--------------------

The top's flow only takes the fast grade's constraints and stays LVT. Three
faults showed on the way to the final layout. The first runs of
``cluster_fast`` and ``cluster_eco_fast`` were stopped after the first; the
whole runs of all four cluster configurations on the next layout passed
but for the second, and the power split of that layout showed the third:

* ``electrical`` failed on ``rst_core_n``, which met its synchronizer with
  no buffer between. The placement now buffers both reset pins, as it does
  every data input.
* The standard grade's ``cluster`` failed its power goal at 609.52 mW
  against 570.871 mW. Its levels check had taken the tile's power from the
  fast grade's tile run (8 x 75.327 mW). Each cluster configuration now
  names the tile run of its own grade, and the standard grade's cluster
  draws 569.71 mW.
* The clock and routing stages still tightened the stream budgets to the
  standard grade's 476 and 456 ps. At 800 ps that left the routed repair
  45 ps short, and its repair took 903 more hold cells (1,366 in the top).
  All three stages now repair against the grade's budget plus the ECO
  margins (441 and 412 ps at the fast grade), and the top has 471 hold
  cells.

The project's spare check then failed in the top and the ECO revision: the
farthest cell stood 28.5 um from a TIELO spare, 28.4 um from a TIEHI and
28.0 um from a NAND2, against the plan's 27.75 um. The cells are gates in
front of the egress registers, placed at the top of the strip east of the
south-east tile, where the spare plan has no group. Each attempt to keep
them out moved the top's placement as a whole:

.. list-table:: Attempts on the spare reach (layout tool, fast grade)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Reach
     - ECO revision, ``out_ready``
     - ECO revision, hold at FF
   * - None (first final layout)
     - 28.5 um
     - +19.4 ps
     - +5.5 ps
   * - Hard placement blockage over the strip
     - legal placement stopped on the strip's fixed tap and edge cells
     -
     -
   * - Soft placement blockage over the strip
     - not measured
     - -9.0 ps
     - -5.3 ps
   * - The gates in front of the egress registers kept in the egress region
     - 28.3 um
     - +11.7 ps
     - +5.1 ps
   * - Both of the last two
     - global routing overflowed on 50 edges
     -
     -

None of them is taken, and the reach stays open in ``signoff/pending``.

The four cluster configurations' figures on the final layout come from
runs with ``--record --only size,timing,layout,levels,goals,frozen,macros``
and release 6 gives their whole sign-off. The whole runs on the layout
before had passed DRC and LVS, but the decks were not run on the final top
outside the release.

.. list-table:: Top at the fast grade, final layout (sign-off)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup WNS at SS
     - +86.9 ps (a result station's ``in_ready`` into a tile's
       ``result_ready``, 7 cells, 35 ps of wire)
     - +15.6 ps (``out_ready`` into the egress clock gate's enable, 4
       cells, 22 ps of wire)
   * - Hold at FF
     - +4.5 ps
     - +4.5 ps
   * - ECO changes
     -
     - 1,330: 267 moved, 1,063 removed, none added

Ports and ECO margins
---------------------

``make eco-ports`` on the final layouts (layout tool, sign-off's
parasitics):

.. list-table:: Port setup slack at SS (ps)
   :header-rows: 1

   * - Layout and budgets
     - ``in_``
     - ``in_ready``
     - ``out_``
     - ``out_ready``
   * - Base at 356 ps (standard)
     - +220.6
     - +315.0
     - +127.2
     - +145.4
   * - ECO revision at 462 and 445 ps (standard)
     - +114.8
     - +208.6
     - +177.2
     - +60.1
   * - Base at 320 ps (fast)
     - +167.8
     - +262.2
     - +74.4
     - +92.6
   * - ECO revision at 416 and 401 ps (fast)
     - +72.0
     - +165.8
     - +132.4
     - +15.3

The base keeps the standard grade's margins (131 ps on ``in_``, 100 ps on
``out_``) and the fast grade's 121 ps on ``in_``, but only +74.4 ps of the
fast grade's 92 ps on ``out_data``. The ECO revision closes at both grades
regardless, since its new wires save about 139 ps on ``out_data``. The
first final layout, whose routing stage still repaired at the standard
grade's budgets, kept +124.6 ps on ``out_`` at 320 ps in the layout tool,
at the cost of the 1,366 hold cells. The margin stays open.

Before and after
----------------

Revision B's figures are release 5's (standard grade) and Speed 1's (fast
grade, on the same layouts); revision C's are the final sign-off runs.
Power is at TT on each grade's workload.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - Revision B, standard
     - Revision C, standard
     - Revision B, fast
     - Revision C, fast
   * - Setup WNS at SS
     - +65.3 ps
     - +126.7 ps
     - -23.5 ps
     - +37.9 ps
   * - Hold WNS at FF
     - +7.6 ps
     - +5.1 ps
     - +7.6 ps
     - +5.1 ps
   * - ``power_mw``
     - 70.133 mW
     - 70.347 mW
     - not measured
     - 75.327 mW
   * - Standard-cell power
     - 8.476 mW
     - 8.676 mW
     -
     - 9.626 mW
   * - Standard-cell energy per MAC
     - 0.471 pJ
     - 0.482 pJ
     -
     - 0.481 pJ
   * - Standard-cell area
     - 3,202.8 um2
     - 3,205.1 um2
     - same layout
     - same layout
   * - Hold cells
     - 256
     - 247
     -
     -
   * - SLVT
     - 0%
     - 11.6% (2,355 of 20,383)
     -
     -
   * - IR drop
     - 0.909%
     - 0.909%
     -
     - 0.975%

.. list-table:: Top and ECO revision
   :header-rows: 1

   * - Figure
     - Revision B, standard
     - Revision C, standard
     - Revision B, fast
     - Revision C, fast
   * - Base setup WNS at SS
     - +136.0 ps
     - +145.2 ps
     - +65.0 ps
     - +86.9 ps
   * - ECO revision setup WNS at SS
     - +70.5 ps
     - +60.4 ps
     - +25.7 ps
     - +15.6 ps
   * - Hold WNS at FF (both)
     - +3.5 ps
     - +4.5 ps
     - +3.5 ps
     - +4.5 ps
   * - Cluster ``power_mw``
     - 567.83 mW
     - 569.71 mW
     - not measured
     - 610.32 mW
   * - ECO revision ``power_mw``
     - 567.57 mW
     - 569.47 mW
     - not measured
     - 610.05 mW
   * - The top's own standard-cell power
     - 6.758 mW
     - 6.954 mW
     -
     - 7.70 mW
   * - The top's standard-cell area, base and ECO
     - 3,829.1 and 3,690.7 um2
     - 3,837.1 and 3,710.4 um2
     - same layouts
     - same layouts
   * - Hold cells of the top, base and ECO
     - 541, not counted
     - 471 and 471
     -
     -
   * - ECO changes
     - 1,294
     - 1,330
     -
     -
   * - IR drop of the cluster grid
     - 0.304%
     - 0.289%
     -
     - 0.310%

Flat timing across the hierarchy (own check, sign-off's parasitics) gave
setup +126.6 ps at SS and hold +4.5 ps at FF at the standard grade, and
+37.8 ps and +4.5 ps at the fast grade. Every level's SLVT share is counted
by the targets check: 11.6% in the tile, none in the top.

The tile's standard-cell power rose by 0.20 mW at the standard grade, of
which 0.15 mW is the clock tree and 0.014 mW the SLVT cells' leakage, and
the top's by 0.20 mW. The standard grade's goals hold with 0.148 mW (tile)
and 1.16 mW (cluster) to spare.

SRAM read paths
---------------

.. list-table:: Paths launched or captured at the SRAMs, at SS (estimates)
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - Worst slack of paths launched at an SRAM
     - +127.7 ps
     - +38.9 ps
   * - Worst slack of paths captured at an SRAM
     - +551.2 ps
     - +462.4 ps
   * - Longest derated access that still passes
     - 240 + 127.7 = 367.7 ps
     - 240 + 38.9 = 278.9 ps
   * - Longest typical access, at the 10% derate
     - 218 + 116.1 = 334 ps
     - 218 + 35.4 = 253 ps

All of the SRAM-launched paths in question are the weight SRAMs' read data
into the product sums. The weight SRAMs lead the mean register clock by
54.9 and 55.7 ps at SS and 29.2 and 29.8 ps at FF (late arrivals), against
92.5 to 96.8 ps and 52.4 to 57.3 ps in revision B, because the tile's tree
is now faster (mean insertion 190.6 ps at SS against 236.7 ps) and the tap
search takes the nearest tap. These figures rest on the SRAMs'
typical-only views, so they are estimates.

Worst paths at the fast grade
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Level
     - Slack
     - Cells
     - Path
   * - Tile
     - +37.8 ps
     - 19, 9 SLVT
     - ``half_b.lanes[3].lane_unit.product_first`` into
       ``accumulator[23]``, 621 ps of cells and 6 ps of wire
   * - Tile
     - +38.9 ps
     - 15, 4 SLVT
     - ``weights.memory_b.ram/rd_out[16]`` into
       ``half_b.lanes[1].lane_unit.product_sum[12]``
   * - Top
     - +86.9 ps
     - 7
     - ``g_tile[4].u_result_station.in_ready`` into the tile's
       ``result_ready``
   * - Top
     - +92.9 ps
     - 4
     - ``out_ready`` into the egress output gate's enable
   * - ECO revision
     - +15.2 ps
     - 4
     - ``out_ready`` into the egress output gate's enable, from the pin
       on the east edge

The layout pictures in runs/ (``tile_final.png``, ``cluster_final.png``
and ``cluster_eco_final.png``) are drawn from these layouts.

What was not run
----------------

The final layouts' DRC was judged by the sign-off runs' own sample and by
further seeds on the tile only (DRC windows 3). Power and IR at the fast
grade were not measured for revision B.
