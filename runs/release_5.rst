Release 5: release 1.4, revision B, make signoff from a clean checkout
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit b75a661 (release 1.4, revision B), with the default four threads. It
rebuilt the tile, the base cluster and the ECO revision from the RTL to GDS,
wrote the hand-off views, ran sign-off on the three configurations with the
release bars, then the project's own checks on every final layout and the
read-back of the views. It took 93 minutes, beside the whole ``--record``
runs of both cluster revisions and DRC runs of further seeds on the working
build, which shared the machine.

The final DEF and GDS of every level equal the working build's byte for
byte, on which tile sign-off 6, cluster sign-off 9 and the DRC seeds ran::

    d558941ac30d16ffcae97f357d8f8efd98dd4eddbcb4173d23f3a4259ac0d0ba  tile/6_final.gds
    f75f9875de20d4971961c6a1a5fd355a0b0028f38593cedb7f49d28de0601945  cluster/6_final.gds
    eff9ddfba3e45bca289c8d23fdf7bf7874166dc0d54b502b32ad1bd240e66f52  cluster_eco/6_final.gds

The verdicts and the closing lines of the run::

    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks: PASS
    check-views: PASS
    signoff: every level and own check passed

The record had been written by the tile's whole run with ``--record`` and
by ``--record --only`` runs of the cluster revisions (tile sign-off 6,
cluster sign-off 9), and the release compared with it, 16 of 16 figures at
each level. Sign-off refuses ``--record`` beside ``--release``, so whole
runs of both cluster revisions with ``--record`` were made on the same
layouts during the release: ``SIGNOFF PASS cluster: 29 passed`` and
``SIGNOFF PASS cluster_eco: 30 passed``. They renewed three figures of each
that the release had found within 2% (synthesized cells, timed endpoints
and wire length), committed after the release commit. The lock check had
nothing to compare in the clone, which stands apart from the locked copies.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off, release bars
     - SIGNOFF PASS: setup +65.3 ps, hold +7.6 ps, 70.13 mW, IR 0.909%, mutants 30 and 20, goals 4 of 4
   * - Cluster sign-off, release bars
     - SIGNOFF PASS: setup +136.0 ps, hold +3.5 ps, 567.83 mW, IR 0.304%, mutants 29 and 17, DRC on 368 windows
   * - ECO revision sign-off, release bars
     - SIGNOFF PASS: setup +70.5 ps, hold +3.5 ps, frozen with 1,294 listed changes
   * - Scan shift, every chain
     - PASS: 2 chains of the tile, 18 of the cluster
   * - Reset from X, RTL and final netlists
     - PASS: 65 samples of the tile's 5 control outputs, 549 of the cluster's, none unknown
   * - Flat timing across the hierarchy
     - PASS: setup +64.5 ps and hold +15.7 ps at SS, hold +3.5 ps at FF
   * - Targets that sign-off doesn't measure, SRAM port checker, spares
     - PASS at both levels and the ECO revision
   * - Hand-off views read back
     - PASS at every level
