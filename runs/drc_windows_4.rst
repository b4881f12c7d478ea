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

Release 7's sign-off runs judged 368 of each die's 1,836 windows (20.0%),
against targets of 50% (top) and 30% (ECO revision). Seeds on the new
layouts were running at the commit of this record; their result is not
given here.
