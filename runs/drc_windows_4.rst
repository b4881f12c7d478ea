DRC windows 4: seeds on release 7's layouts
===========================================

Sign-off's drc check judges a sample of each die's 10 um windows, 39 of the
tile's 192 and 368 of the cluster's 1,836, and ``--seed`` draws another
sample. Release 7's tile is release 6's layout, so the seeds of DRC windows
3 count for it; its top and ECO revision are new layouts, and the runs on
release 6's top and ECO revision do not count for them. Each seed ran on
the working build, whose layouts equal release 7's byte for byte::

    signoff run -j 2 signoff/LEVEL.toml --only drc --seed S --out build/signoff/LEVEL_drc_seedS

``check/drc_windows`` counts the union of the windows of the runs whose
report gives the drc check as passed; a run that was stopped unfinished is
not counted. Every counted run passed, with no marker outside the rules
that stock blocks break too.

Tile
----

Seeds 22 to 28, 46 to 51 and 69 to 74 were run three at a time beside the
release and the other runs, and took 489 to 3,437 s each at ``-j 2``
(the longest while the machine was shared with release 7's four cluster
runs). With the sign-off runs and seeds 1 to 21 of DRC windows 3, 40 seeds
judged 145 of the 192 windows (75.5%), against the target of 75%. Three
seeds (29, 52, 75) were stopped unfinished once the target was reached and
are not counted.

Top and ECO revision
--------------------

The seeds on the new layouts started once they were built (commit
107123d), at ``-j 2`` and low priority, beside release 7, the four whole
``--record`` runs and up to three other seeds, and took 4,318 to 8,070 s
each. The union counts the whole ``--record`` runs of both grades, which
draw one sample, and the seeds that finished:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Union
     - Target
   * - Tile
     - the sign-off runs and seeds 1 to 28, 46 to 51 and 69 to 74
     - 145 of 192 (75.5%)
     - 75%
   * - Cluster
     - the whole runs and seeds 1, 2, 41, 42, 61 and 62
     - 1,070 of 1,836 (58.3%)
     - 50%
   * - ECO revision
     - the whole runs and seeds 1 and 2
     - 673 of 1,836 (36.7%)
     - 30%

Each seed added fewer windows than it drew, since the samples overlap: on
the cluster, seed 1 added 171 windows to the sign-off sample's 368, and
seeds 61, 41, 2, 62 and 42, in the order they finished, 132, 123, 105, 97
and 74; on the ECO revision seeds 1 and 2 added 173 and 132. Seeds 81 and 101 of the cluster were
stopped unfinished once the target was reached and are not counted. All
three levels meet their targets. The windows that were not drawn, 47 of
the tile's, 766 of the cluster's and 1,163 of the ECO revision's, were not
judged.
