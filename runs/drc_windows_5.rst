DRC windows 5: revision D's layouts
===================================

Sign-off's drc check judges a sample of each die's 10 um windows, 39 of the
tile's 192 and 368 of the cluster's 1,836, and ``--seed`` draws another
sample. Revision D's layouts are new, so no earlier seed counts for them.
Each seed ran on the working build, whose layouts equal release 8's byte
for byte::

    signoff run -j 2 signoff/LEVEL.toml --only drc --seed S --out build/signoff/LEVEL_drc_seedS

``check/drc_windows`` counts the union of the windows of the runs whose
report gives the drc check as passed. A run that was stopped unfinished is
not counted.

Tile
----

Seeds 1 to 6 ran three at a time beside the ``--record`` runs and release
8, and took 1,606 to 1,872 s each, against 489 to 3,437 s for the seeds of
DRC windows 4. Every one passed with no marker. With the whole sign-off
runs they judged 95 of the 192 windows (49.5%), and seed 6 added none.
Seeds 7 and later were not started, to leave the machine to release 8.

Top and ECO revision
--------------------

Seeds 1 to 5 of the cluster and 1 and 2 of the ECO revision started beside
the ``--record`` runs, at ``-j 2`` each, and judged about 73 windows each
in their first 71 minutes, about two minutes a window with the machine
loaded to 20 and more on 15 cores. They were all stopped unfinished when
their process group was killed, of which only seeds 3 to 5 of the cluster
were meant to stop. Seed 1 of each was started again and stopped again
after about 125 windows, to give release 8's four cluster runs, whose drc
checks judge the same 368 windows twice at each grade, the whole machine.
None of these runs counts.

Once release 8 had ended, seeds 1 and 2 of the ECO revision ran again at
``-j 6`` each and passed with no marker, in 3,395 and 3,417 s. With
release 8's runs they judged 676 of the ECO revision's windows (36.8%):
seed 1 added 173 windows and seed 2 135. Seed 1 of the cluster ran beside
them at ``-j 3`` and was stopped unfinished after 85 windows, since it
could not end before the landing.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Union
     - Target
   * - Tile
     - the sign-off runs and seeds 1 to 6
     - 95 of 192 (49.5%)
     - 75%
   * - Cluster
     - release 8's runs
     - 368 of 1,836 (20.0%)
     - 50%
   * - ECO revision
     - release 8's runs and seeds 1 and 2
     - 676 of 1,836 (36.8%)
     - 30%

The ECO revision's target is met. The tile's and the cluster's are open on
revision D's layouts. On revision C's layouts they were met with 40 seeds
of the tile and six of the cluster (DRC windows 4).
