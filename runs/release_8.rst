Release 8: release 1.6, revision D, make signoff from a clean checkout
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit fdcba4d (release 1.6, revision D), with the default four threads. It
rebuilt the tile, the base cluster and the ECO revision from the RTL to GDS,
wrote the hand-off views with each grade's SDCs, ran sign-off with the
release bars on all six configurations (the tile's two first, then the four
of the cluster side by side), then the project's own checks on every final
layout and the read-back of the views at both grades. It took 157 minutes,
most of it in the drc checks of the four cluster runs, which shared the
machine with the seeds of DRC windows 5 and a CI run for part of the time.

The final DEF and GDS of every level equal the working build's byte for
byte, on which the runs of Repairs 1 and DRC windows 5 were made::

    4222222d5dbc9c087e073e1011a5d52c37f032d3496004169c01dce657fe1dec  tile/6_final.gds
    aff968c38c4c616985a775696753d311cf409fd949ca70cef36018ea9cbbe3cc  cluster/6_final.gds
    b61a56e4c061474591d91df127be1d151fd8763289e0e4e76fb8723b1a19feef  cluster_eco/6_final.gds

The verdicts and the closing lines of the run::

    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks: PASS
    check-views: PASS
    signoff: every level and own check passed

Every configuration passed with the release bars, its record check
comparing every figure with runs/signoff.csv. Every one of the project's
own checks passed, the spare checks of the top and the ECO revision
included. The lock check had nothing to compare in the clone, which stands
apart from the locked copies; in the working checkout ``signoff lock``
passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``tile``, ``tile_fast``
     - SIGNOFF PASS: setup +128.2 / +39.4 ps, hold +3.5 ps, 70.376 /
       75.359 mW, coverage 100% of lines and branches, mutants 30 of 30
       and 20 of 20, DRC on 39 windows
   * - ``cluster``, ``cluster_fast``
     - SIGNOFF PASS: setup +131.0 / +78.2 ps, hold +2.9 ps, 569.80 /
       610.42 mW, coverage 100%, mutants 29 of 30 and 17 of 20, DRC on
       368 windows
   * - ``cluster_eco``, ``cluster_eco_fast``
     - SIGNOFF PASS: setup +50.8 / +6.0 ps, hold +3.0 ps, 569.50 /
       610.08 mW, frozen with the 1,342 listed changes
   * - Scan shift, every chain
     - PASS: 2 chains of the tile, 18 of the cluster
   * - Reset from X, RTL and final netlists
     - PASS: 65 samples of the tile's 5 control outputs, 549 of the
       cluster's, none unknown
   * - Flat timing at both grades
     - PASS: standard setup +127.9 ps, fast +39.1 ps at SS, hold +2.9 ps at
       FF at both
   * - Targets that sign-off doesn't measure, SRAM port checker
     - PASS at every level; SLVT 15.8% in the tile, 0% in the top and the
       ECO revision
   * - Spare checks
     - PASS: tile 23.3 um outside its centre column, top and ECO revision
       27.2 um
   * - Hand-off views read back
     - PASS at every level and both grades

Not judged by this run: the DRC windows outside each configuration's
sample (DRC windows 5).
