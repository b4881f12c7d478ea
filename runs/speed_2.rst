Speed 2: revision C at both grades
==================================

Revision C takes the items of the specification's plan (section Speed plan
of revision C) into the flow. Its RTL is revision B's. This record gives
each item's measured gain on the trial layouts, what the first sign-off
runs of the final flow found and the fixes that followed, and the final
layouts' sign-off figures at both grades against revision B's. The trial
figures are the layout tool's own timing on its extraction after detailed
routing; the final ones are sign-off's. Release 6 (commit 89a01ae) left the
base's ``out_`` margin short at the fast grade; the third attempt on it
(section The fast grade's ``out_`` margin) changed the top's clock and
routing stages, so the top's and the ECO revision's final figures are those
of the rebuilt layouts at commit 62e3c57 (release 7). The tile is the same
layout in both.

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
at commit 107123d, on the layouts that the ``out_`` repair gave. Release 7
gives their whole sign-off with the release bars, and whole runs with
``--record`` of the four on the working build, started at commit 62e3c57, whose
layouts equal release 7's, gave SIGNOFF PASS (29 checks passed for
``cluster`` and ``cluster_fast``, 30 for the ECO revision's two) in 99 to
100 minutes each at ``-j 2``, and left runs/signoff.csv unchanged. The
tile's two whole ``--record`` runs are those on release 6's tile, which is
the same layout.

.. list-table:: Top at the fast grade, final layout (sign-off)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup WNS at SS
     - +88.6 ps (``out_ready`` into the egress output gate's enable, 4
       cells)
     - +20.1 ps (the same path from the pin on the east edge)
   * - Hold at FF
     - +4.3 ps
     - +4.4 ps
   * - ECO changes
     -
     - 1,380: 267 moved, 1,113 removed, none added

Ports and ECO margins
---------------------

``make eco-ports`` on release 6's layouts and on the final ones (layout
tool, sign-off's parasitics of each):

.. list-table:: Port setup slack at SS (ps)
   :header-rows: 1

   * - Layout and budgets
     - ``in_``
     - ``in_ready``
     - ``out_``
     - ``out_ready``
   * - Base at 356 ps (standard), release 6
     - +220.6
     - +315.0
     - +127.2
     - +145.4
   * - Base at 356 ps (standard), final
     - +229.9
     - +283.8
     - +163.4
     - +141.5
   * - ECO revision at 462 and 445 ps (standard), release 6
     - +114.8
     - +208.6
     - +177.2
     - +60.1
   * - ECO revision at 462 and 445 ps (standard), final
     - +122.6
     - +184.9
     - +193.4
     - +62.3
   * - Base at 320 ps (fast), release 6
     - +167.8
     - +262.2
     - +74.4
     - +92.6
   * - Base at 320 ps (fast), final
     - +177.1
     - +231.0
     - +110.6
     - +88.7
   * - ECO revision at 416 and 401 ps (fast), release 6
     - +72.0
     - +165.8
     - +132.4
     - +15.3
   * - ECO revision at 416 and 401 ps (fast), final
     - +79.8
     - +142.1
     - +148.6
     - +17.5

The final base keeps both grades' margins: 131 and 100 ps at the standard
grade, 121 and 92 ps at the fast grade, with +177.1 ps on ``in_`` and
+110.6 ps on ``out_data`` at 320 ps. Release 6's base had kept only
+74.4 ps of the 92 ps. The ECO revision closes at both grades, its new
wires saving about 119 ps on ``out_data`` at the fast grade: the base
reads +29.6 ps at the ECO's 401 ps, the ECO revision +148.6 ps.

Hold at FF on the ports stays met in both layouts. The ECO revision's
``out_`` hold is the narrowest, +2.7 ps in the layout tool (+14.4 ps on
release 6's layout), since the repaired ``out_`` paths are faster and the
ECO's new wires shorter; sign-off's hold check over every endpoint, the
output ports included, gives +4.4 ps as its worst.

The fast grade's ``out_`` margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Attempts on the base's ``out_`` margin at the fast grade
   :header-rows: 1
   :widths: 40 20 14 26

   * - Attempt
     - ``out_`` at 320 ps
     - Top hold cells
     - ECO revision, ``out_ready`` at 401 ps
   * - 1. Routing stage repairing at the standard grade's later budgets
       (476 and 456 ps), the first final layout
     - +124.6 ps (layout tool)
     - 1,366
     - not signed off
   * - 2. Every stage repairing at the grade's budgets plus the ECO
       margins (441 and 412 ps), release 6
     - +74.4 ps
     - 471
     - +15.3 ps
   * - 3. As 2, with the repair going on past its worst end (final)
     - +110.6 ps
     - 470
     - +17.5 ps

The cause of attempt 2's miss showed in the routing stage's log. Its setup
repair at the later budgets goes by the worst end, which was ``out_ready``
into the egress output gate's enable, at -59.0 ps of the 412 ps budget on
the global routes. The repair took it to -35.6 ps and stopped there, with
29 ends still missing and the ``out_data`` ends among them, although the
tool reported that some might be within reach. The routed ``out_`` slack at
320 ps then fell from the clock stage's +121.1 ps to +75.8 ps in the layout
tool. The flow now has the clock and routing stages' repairs at the later
budgets go on past the worst end and close every end within reach
(tools/README.rst, Hooks). The routed ``out_`` slack became +107.1 ps in the
layout tool and +110.6 ps on sign-off's parasitics; the top gained 32 cells
(3,857.3 um2 against 3,837.1 um2) and 0.03 mW.

Not changed: on the worst ``out_`` path of release 6's layout at the fast
grade, the egress register's clock arrives at 455.0 ps (late) and that of
the register that the port budgets count from at 390.4 ps (early), with
12.1 ps of reconvergence credit back. The egress registers stand within
5.6 ps of the mean arrival at SS (sign-off's port skew on the final
layout); the rest is the 5% OCV on the branches of the tree that the two
registers do not share. An earlier clock at the egress registers would give
``out_`` more time, but ``out_ready`` into their clock gate, the ECO
revision's worst path, would lose it.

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
     - +141.4 ps
     - +65.0 ps
     - +88.6 ps
   * - ECO revision setup WNS at SS
     - +70.5 ps
     - +64.9 ps
     - +25.7 ps
     - +20.1 ps
   * - Hold WNS at FF (base, ECO)
     - +3.5 ps
     - +4.3, +4.4 ps
     - +3.5 ps
     - +4.3, +4.4 ps
   * - Cluster ``power_mw``
     - 567.83 mW
     - 569.74 mW
     - not measured
     - 610.35 mW
   * - ECO revision ``power_mw``
     - 567.57 mW
     - 569.49 mW
     - not measured
     - 610.07 mW
   * - The top's own standard-cell power (base)
     - 6.758 mW
     - 6.984 mW
     -
     - 7.752 mW
   * - The top's standard-cell area, base and ECO
     - 3,829.1 and 3,690.7 um2
     - 3,857.3 and 3,718.1 um2
     - same layouts
     - same layouts
   * - Hold cells of the top, base and ECO
     - 541, not counted
     - 470 and 470
     -
     -
   * - ECO changes
     - 1,294
     - 1,380
     -
     -
   * - IR drop of the cluster grid
     - 0.304%
     - 0.289%
     -
     - 0.310%

Flat timing across the hierarchy (own check, sign-off's parasitics, release
7) gave setup +126.6 ps at SS and hold +4.3 ps at FF at the standard grade,
and +37.8 ps and +4.3 ps at the fast grade. Every level's SLVT share is counted
by the targets check: 11.6% in the tile, none in the top.

The tile's standard-cell power rose by 0.20 mW at the standard grade, of
which 0.15 mW is the clock tree and 0.014 mW the SLVT cells' leakage, and
the top's by 0.23 mW, 0.03 mW of it from the ``out_`` repair. The standard
grade's goals hold with 0.148 mW (tile) and 1.13 mW (cluster) to spare.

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
     - +88.6 ps
     - 4
     - ``out_ready`` into the egress output gate's enable
   * - Top
     - +93.8 ps
     - 4
     - ``out_ready`` into the egress skid gate's enable
   * - ECO revision
     - +20.1 ps
     - 4
     - ``out_ready`` into the egress output gate's enable, from the pin
       on the east edge

The layout pictures in runs/ (``tile_final.png``, ``cluster_final.png``
and ``cluster_eco_final.png``) are drawn from these layouts.

What was not run
----------------

The final layouts' DRC was judged by the sign-off runs' own sample and by
further seeds (DRC windows 3 and 4), on 75.5% of the tile's windows, 58.3%
of the cluster's and 36.7% of the ECO revision's; the rest were not judged.
Power and IR at the fast grade were not measured for revision B.
