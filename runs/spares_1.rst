Spares 1: spare groups in the tile and along the spine
======================================================

The flow now adds spare groups after global placement (section Spare cells
of "Isfahan-NPU specification"), and ``make check-spares-tile``,
``check-spares-cluster`` and ``check-spares-eco`` measure them on the final
layouts. Three placements of the cluster's groups were tried before these
figures held.

* With 23 groups (18 on the spine, three in the error channel, two east of
  the north-east tile) the check found the two buffers of the clock trunk,
  in the channel above the spine, 126 um from any spare, and the spine's
  east end group split: legalization kept its cells out of the egress
  region, and its flop landed 27 um away in the margin.
* Two groups were added in the clock trunk's channel, and the spares whose
  point lies in the egress region were made members of it. The worst
  distance fell to 28.0 um, in the middle of the channels, where the two
  groups stood 55 um apart.
* Three groups in each channel, at a sixth, a half and five sixths of its
  height, gave the figures below.

The spare flop was first tied like the other inputs. The flow's constraint
check then failed with 18 unclocked register pins (``spare_00_flop_0/CLK``
and on), so the flop hangs on the core clock, and the tree builder gives it
a leaf.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Share of standard cells
     - Farthest cell outside the centre column
     - Farthest cell, all
   * - Tile
     - 18
     - 234
     - 1.07% of 21,821
     - 23.7 um (flop), 21.6 um (inv)
     - 39.1 um, in the centre column
   * - Cluster
     - 27
     - 351
     - 1.33% of 26,311
     -
     - 26.7 um (tiehi), 24.6 um (flop), at the spine's south-east corner
   * - ECO revision
     - 27
     - 351, every one where the base has it
     - 1.40% of 25,160
     -
     - 26.7 um

The tile's farthest cells outside the column stand at the top edge beside
the activation SRAMs (``activations.slots[0].memory.data_q[47]`` at 57.2,
107.3 um). Inside the column the farthest are the port cells at its south
edge (``input785`` at 75.0, 2.6 um), 38.8 um from a NAND2, because no group
stands in the column. The check's self-test fails on
``tests/cases/spares_bad.def`` with each of its nine planted faults, and
passes on ``tests/cases/spares_good.def``.

No placement of spares was tried inside the centre column, which the plan
keeps free.
