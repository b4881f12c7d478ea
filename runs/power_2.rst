Power 2: revision B against release 1.3
=======================================

Revision B takes the seven items of the specification's plan (section Power
and area plan of revision B) into its RTL and flow. This record measures its
tile and top the same way as Power 1 measured release 1.3, with
``make power-split-tile power-split-cluster`` on each level's sign-off run:
power at TT on the workload, with sign-off's activity, parasitics and
Liberty. The figures come from the sign-off runs of the layouts at commit
b737645 (tile sign-off 6, cluster sign-off 9), which the later commits
leave as they are.

Items of the plan
-----------------

Each item was measured on a trial layout against the one before it. A
rebuild with no change moved the tile's power by about 0.1 mW and its area
by about 30 um2, so items 5 and 6 are inside that spread on power, and item
7's +0.14 mW is too.

.. list-table:: Items and their trial savings in the tile
   :header-rows: 1
   :widths: 4 46 12 12 26

   * - Rank
     - Item
     - Power (mW)
     - Area (um2)
     - Where
   * - 1
     - Weights straight from the weight SRAM, read a cycle later, the SRAM
       at the tree's earliest tap
     - -0.98
     - -78
     - ``mac_lane``, ``pass_control``, tile clock stage
   * - 2
     - One 17-bit product-sum register a lane
     - -0.63
     - -114
     - ``mac_lane``
   * - 3
     - One activation register a half
     - -0.50
     - -79
     - ``mac_half``
   * - 4
     - Leaf clusters of 40 sinks over 80 um
     - -0.20
     - -11
     - tile clock stage
   * - 5
     - SRAM address registers loaded only with an access
     - -0.05
     - +2
     - SRAM wrappers
   * - 6
     - Hold repair only where a 4 ps margin is missed; the functional
       minimum delay on the spine's inputs in the shift mode
     - -0.01
     - -18
     - routing and cluster clock stages, ``tile_shift.sdc``
   * - 7
     - Pass 1 without its matching stage
     - +0.14
     - -103
     - ``realignment``, ``result_buffers``

The trial savings add up to 2.23 mW and 401 um2, and the final tile saves
2.06 mW and 370 um2. The lanes' logic grew by 0.44 mW, because the
multipliers now take the SRAM's read data and the shared activations over
longer wires with more buffers, and the registers and the clock network
lost 2.48 mW.

Tile
----

.. list-table:: Tile power at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Release 1.3
     - Revision B
   * - SRAM macros (their power and output nets, and 3 mW each)
     - 61.536
     - 61.657
   * - Clock buffers and inverters
     - 1.426
     - 1.226
   * - Clock gates
     - 0.751
     - 0.483
   * - Register clock pins
     - 2.605
     - 1.604
   * - Registers, internal power of data
     - 1.328
     - 0.738
   * - Registers, switching of their outputs
     - 0.755
     - 0.316
   * - Logic of the MAC halves
     - 3.379
     - 3.817
   * - Other logic
     - 0.268
     - 0.269
   * - Leakage of standard cells
     - 0.027
     - 0.024
   * - Standard-cell power (all but the SRAMs)
     - 10.540
     - 8.476, 19.6% lower
   * - Total (sign-off ``power_mw``)
     - 72.076
     - 70.133

.. list-table:: Tile cells and area
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Revision B
   * - Standard-cell area
     - 3,572.9 um2
     - 3,202.8 um2, 10.4% less
   * - Registers (spare flops included)
     - 4,738
     - 3,819
   * - Registers behind a clock gate
     - 4,303 (90.8%), 107 gates
     - 3,472 (90.9%), 100 gates
   * - Inverters on a QN output
     - 2,659
     - 2,140
   * - Hold cells (names ``hold*`` or masters ``HB*``)
     - 853
     - 256
   * - Starting utilization in the frozen outline
     - 53% (set the outline)
     - 50.8%

The area by unit went down in the halves (825.1 and 823.6 um2 to 695.4 and
708.1 um2) and the realignment (255.4 to 153.5 um2), and stayed within
1 um2 elsewhere. Of the 256 hold cells, 90 fix the link inputs, 78 the
scan stitching, 77 transfers between registers and 7 the result buffers'
read addresses, and FF binds every one (hold tables of the split).

Top and ECO revision
--------------------

The top counts each tile at the tile's own sign-off power, so its own
standard-cell power is the cluster's ``power_mw`` less eight tiles.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - Release 1.3 ``cluster``
     - Revision B ``cluster``
     - Release 1.3 ``cluster_eco``
     - Revision B ``cluster_eco``
   * - Cluster power (mW)
     - 583.52
     - 567.83
     - 583.28
     - 567.57
   * - The top's own standard-cell power (mW)
     - 6.911
     - 6.758
     - 6.672
     - 6.506
   * - The top's standard-cell area (um2)
     - 3,920.7
     - 3,829.1
     - 3,792.7
     - 3,690.7
   * - Hold cells of the top
     - 1,733
     - 541
     - 1,764
     - not counted
   * - Setup slack at SS
     - +102.5 ps
     - +136.0 ps
     - +12.7 ps
     - +70.5 ps

In the top, the clock network took 1.80 mW against 1.91 mW, the link
stations' logic 0.94 mW against 0.81 mW and the ingress's 0.66 mW against
0.75 mW. Of its 541 hold cells, 352 fix the stream inputs, whose minimum
delay is 0 ps, 77 the tiles' outputs into spine registers and 66 the scan
stitching.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision B
   * - Tile standard-cell power
     - at most 8.959 mW (15% below 10.540)
     - 8.476 mW
   * - Top's own standard-cell power
     - not above 6.911 mW
     - 6.758 mW
   * - Tile standard-cell area
     - at most 3,287.1 um2 (8% below 3,572.9)
     - 3,202.8 um2
   * - Top's standard-cell area
     - not above 3,920.7 um2
     - 3,829.1 um2
   * - Hold cells and buffers
     - at most 430 (tile), 870 (top)
     - 256, 541

The layout pictures of the new tile and cluster are ``tile_final.png`` and
``cluster_final.png`` in runs/.

What this record did not measure
--------------------------------

Glitch power is left out, as in Power 1. The SRAMs' power is their Liberty's
and 3 mW each. The item savings come from single trial layouts, and no item
was measured alone on the final layout. The ECO revision's hold cells were
not split by what they fix.
