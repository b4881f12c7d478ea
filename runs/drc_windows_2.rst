DRC windows 2: further seeds on revision B's layouts
====================================================

Sign-off's drc check runs the kit's deck on a sample of each die's 10 um
windows, 39 of the tile's 192 and 368 of the cluster's 1,836, and ``--seed``
draws another sample. The layouts of revision B were judged again with
further seeds, each with its own ``--out``, on the working build, whose DEF
and GDS equal those of release 5 byte for byte::

    signoff run -j N signoff/tile.toml --only drc --seed S --out build/signoff/tile_drc_seedS
    signoff run -j N signoff/cluster.toml --only drc --seed S --out build/signoff/cluster_drc_seedS
    signoff run -j N signoff/cluster_eco.toml --only drc --seed S --out build/signoff/cluster_eco_drc_seedS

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
     - the sign-off run and seeds 1 and 4
     - 665 of 1,836 (36.2%)
     - 50%
     - seed 1: 94 minutes at ``-j 2``; seed 4: 31 minutes at ``-j 5``
   * - ECO revision
     - the sign-off run and seeds 1 and 3
     - 676 of 1,836 (36.8%)
     - 30%
     - seed 1: 94 minutes at ``-j 2``; seed 3: 27 minutes at ``-j 6``

The tile's union passed three quarters after 40 runs, the last ten of which
added one or two windows each. The cluster's seeds 1 and 4 added 167 and
130 new windows, and the ECO revision's seeds 1 and 3 added 173 and 135, so
the ECO revision passed 30%. Seeds 2 and 3 of the cluster and seed 2 of the
ECO revision were started beside the release run and stopped, unfinished,
to give it the machine, and are not counted. The cluster's union misses its
target of half the die by 253 windows and stays open; at the rate of these
runs it needs two or three more seeds. The windows that were not drawn were
not judged.
