DRC windows 3: seeds on revision C's layouts
============================================

Sign-off's drc check judges a sample of each die's 10 um windows, 39 of the
tile's 192 and 368 of the cluster's 1,836, and ``--seed`` draws another
sample. Revision C's layouts are new, so the coverage of revision B (DRC
windows 2) does not carry over. The tile was judged again with seeds 1 to
21 on the working build, whose layouts equal release 6's byte for byte::

    signoff run -j 2 signoff/tile.toml --only drc --seed S --out build/signoff/tile_drc_seedS

``check/drc_windows`` counts the union of the windows of every run whose drc
check passed to the end. Every run passed, with no marker outside the rules
that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Union
     - Target
   * - Tile
     - the sign-off runs (the same sample at both grades) and seeds 1 to 21
     - 121 of 192 (63.0%)
     - 75%
   * - Cluster
     - the sign-off runs of both grades and of release 6
     - 368 of 1,836 (20.0%)
     - 50%
   * - ECO revision
     - the same
     - 368 of 1,836 (20.0%)
     - 30%

The runs of both grades draw the same sample, so they add nothing to each
other. The tile's seeds took 514 to 780 s each at ``-j 2``, and seeds 11 to 21
added 20 windows; seed 22 was stopped unfinished and is not counted; the cluster's and the ECO revision's took 31 to 94 minutes
on revision B, and none was run on revision C, since the machine went to the
sign-off and release runs. All three levels miss their targets and stay
open. The windows that were not drawn were not judged.
