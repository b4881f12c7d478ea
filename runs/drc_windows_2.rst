DRC windows 2: further seeds on revision B's layouts
====================================================

Sign-off's drc check runs the kit's deck on a sample of each die's 10 um
windows, 39 of the tile's 192 and 368 of the cluster's 1,836, and ``--seed``
draws another sample. The layouts of revision B were judged again with
further seeds, each with its own ``--out``, on the working build, whose DEF
and GDS equal those of release 5 byte for byte::

    signoff run -j N signoff/tile.toml --only drc --seed S --out build/signoff/tile_drc_seedS
    signoff run -j 2 signoff/cluster.toml --only drc --seed 1 --out build/signoff/cluster_drc_seed1
    signoff run -j 2 signoff/cluster_eco.toml --only drc --seed 1 --out build/signoff/cluster_eco_drc_seed1

``check/drc_windows`` places each run's window clips on the die's grid and
counts the union, here only of runs whose drc check passed to the end.
Every such run passed with no marker outside the rules that stock blocks
break too.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Union
     - Target
     - Time of a run
   * - Tile
     - the sign-off run and seeds 1 to 24, 31 to 33 and 40 to 51 (40 runs)
     - 145 of 192 (75.5%)
     - 75%
     - 273 to 682 s at ``-j 3`` and ``-j 4``, two side by side
   * - Cluster
     - the sign-off run and seed 1
     - 535 of 1,836 (29.1%)
     - 50%
     - seed 1: 94 minutes at ``-j 2``
   * - ECO revision
     - the sign-off run and seed 1
     - 541 of 1,836 (29.5%)
     - 30%
     - seed 1: 94 minutes at ``-j 2``

The tile's union passed three quarters after 40 runs, the last ten of which
added one or two windows each. The cluster's seed 1 added 167 new windows
and the ECO revision's 173. Seeds 2 and 3 of the cluster and seed 2 of the
ECO revision were started beside the release run and stopped, unfinished,
to give it the machine, and are not counted. The cluster's union therefore
misses its target of half the die by 383 windows and the ECO revision's by
10, and stays open. At the rate of release 1.2's runs (175, 133, 115, 102
and 102 new windows for the first five seeds), the cluster needs about four
more seeds and the ECO revision one. The windows that were not drawn were
not judged.
