Release 7: release 1.5, revision C, make signoff from a clean checkout
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 62e3c57 (release 1.5, revision C), with the default four threads. It
rebuilt the tile, the base cluster and the ECO revision from the RTL to GDS,
wrote the hand-off views with each grade's SDCs, ran sign-off with the
release bars on all six configurations (the tile's two first, then the four
of the cluster side by side), then the project's own checks on every final
layout and the read-back of the views at both grades. It took 87 minutes,
beside DRC runs of further seeds on the working build at low priority.

Release 7 follows release 6 (commit 89a01ae), whose base kept only +74.4 ps
of the fast grade's 92 ps ``out_`` margin. The top's clock and routing
stages now repair every end within reach at the later stream budgets
(Speed 2, section The fast grade's ``out_`` margin). The tile is the same
layout as in release 6; the top and the ECO revision are new. The final DEF
and GDS of every level equal the working build's byte for byte, on which
the ``--record`` runs of Speed 2 were made::

    41bbda8273092a6641137007989c94e5370eb3620d5707cdecee944cb419baf6  tile/6_final.gds
    a4d7ce93567c6d889b9ac5bc1396ccdc1cb044f8980848b38d4ba2c42fad2a99  cluster/6_final.gds
    d516cd41953b8f07e2ea3d7617a08c50429143945510c33038ae77ce69a0f01e  cluster_eco/6_final.gds

The verdicts and the closing lines of the run::

    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks: FAIL: check-spares-cluster check-spares-eco
    check-views: PASS
    signoff: FAIL: own-checks

Every configuration passed with the release bars, its record check
comparing every figure with runs/signoff.csv (16 of 16 items each). Of the
project's own checks, only the spare checks of the top and the ECO revision
failed, on the reach that ``signoff/pending`` lists (28.5 um against
27.75 um, Speed 2), so ``make signoff`` ended with a failure. The lock check
had nothing to compare in the clone, which stands apart from the locked
copies; in the working checkout ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``tile``, ``tile_fast``
     - SIGNOFF PASS: setup +126.7 / +37.9 ps, hold +5.1 ps, 70.347 /
       75.327 mW, mutants 30 of 30 and 20 of 20
   * - ``cluster``, ``cluster_fast``
     - SIGNOFF PASS: setup +141.4 / +88.6 ps, hold +4.3 ps, 569.74 /
       610.35 mW, mutants 29 of 30 and 17 of 20, DRC on 368 windows
   * - ``cluster_eco``, ``cluster_eco_fast``
     - SIGNOFF PASS: setup +64.9 / +20.1 ps, hold +4.4 ps, 569.49 /
       610.07 mW, frozen with the 1,380 listed changes
   * - Scan shift, every chain
     - PASS: 2 chains of the tile, 18 of the cluster
   * - Reset from X, RTL and final netlists
     - PASS: 65 samples of the tile's 5 control outputs, 549 of the
       cluster's, none unknown
   * - Flat timing at both grades
     - PASS: standard setup +126.6 ps, fast +37.8 ps at SS, hold +4.3 ps at
       FF at both
   * - Targets that sign-off doesn't measure, SRAM port checker
     - PASS at every level; SLVT 11.6% in the tile, 0% in the top and the
       ECO revision
   * - Spare checks
     - tile PASS (23.3 um outside its centre column); top and ECO revision
       FAIL at 28.5 um (open)
   * - Hand-off views read back
     - PASS at every level and both grades
