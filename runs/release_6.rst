Release 6: release 1.5, revision C, make signoff from a clean checkout
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 89a01ae (release 1.5, revision C), with the default four threads. It
rebuilt the tile, the base cluster and the ECO revision from the RTL to GDS,
wrote the hand-off views with each grade's SDCs, ran sign-off with the
release bars on all six configurations (the tile's two first, then the four
of the cluster side by side), then the project's own checks on every final
layout and the read-back of the views at both grades. It took 80 minutes,
beside DRC runs of further seeds on the working build at low priority.

The final DEF and GDS of every level equal the working build's byte for
byte, on which the runs of Speed 2 were made::

    41bbda8273092a6641137007989c94e5370eb3620d5707cdecee944cb419baf6  tile/6_final.gds
    464d3983e34210dee09bbd65ee63828105b42d3123f879a61ccda0fb40beeb3e  cluster/6_final.gds
    5949eb79537ba917985d2b5cddd35d49274ca74c9e4fe8654c2c9e7719d7ab48  cluster_eco/6_final.gds

The verdicts and the closing lines of the run::

    SIGNOFF PASS tile_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own checks: FAIL: check-spares-cluster check-spares-eco
    check-views: PASS
    signoff: FAIL: own-checks

Every configuration passed with the release bars, its record check
comparing every figure with runs/signoff.csv. Of the project's own checks,
only the spare checks of the top and the ECO revision failed, on the reach
that ``signoff/pending`` lists (28.5 um against 27.75 um, Speed 2), so
``make signoff`` ended with a failure. The lock check had nothing to
compare in the clone, which stands apart from the locked copies; in the
working checkout ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``tile``, ``tile_fast``
     - SIGNOFF PASS: setup +126.7 / +37.9 ps, hold +5.1 ps, 70.347 /
       75.327 mW, mutants 30 of 30 and 20 of 20
   * - ``cluster``, ``cluster_fast``
     - SIGNOFF PASS: setup +145.2 / +86.9 ps, hold +4.5 ps, 569.71 /
       610.32 mW, mutants 29 of 30 and 17 of 20, DRC on 368 windows
   * - ``cluster_eco``, ``cluster_eco_fast``
     - SIGNOFF PASS: setup +60.4 / +15.6 ps, hold +4.5 ps, frozen with the
       1,330 listed changes
   * - Scan shift, every chain
     - PASS: 2 chains of the tile, 18 of the cluster
   * - Reset from X, RTL and final netlists
     - PASS: 65 samples of the tile's 5 control outputs, 549 of the
       cluster's, none unknown
   * - Flat timing at both grades
     - PASS: standard setup +126.6 ps, fast +37.8 ps at SS, hold +4.5 ps at
       FF at both
   * - Targets that sign-off doesn't measure, SRAM port checker
     - PASS at every level; SLVT 11.6% in the tile, 0% in the top
   * - Spare checks
     - tile PASS; top and ECO revision FAIL at 28.5 um (open)
   * - Hand-off views read back
     - PASS at every level and both grades
