Release 2: release 1.1, make signoff from a clean checkout, with the release bars
===================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once from a clean clone of
commit ce32904 (release 1.1), with the default four threads and an empty
``HOME``. It rebuilt the tile, the base cluster and the ECO revision from
the RTL to GDS, wrote the hand-off views, ran sign-off on each
configuration with the release bars, then the project's own checks and the
read-back of the views. It took 74 minutes. The final DEF and GDS of every
level equalled those of the working build byte for byte, and the ECO's run
wrote exactly the committed frozen list::

    eco: signoff/cluster_eco_frozen.toml lists exactly the cells that the run changed
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own checks: PASS
    views check: npu_tile PASS, 0 failed
    views check: npu_cluster PASS, 0 failed
    views check: npu_cluster PASS, 0 failed
    signoff: every level and own check passed

The lock check had nothing to compare in the clone, which stands apart from
the locked copies; in the working checkout it passes. Every figure matched
``runs/signoff.csv`` (record, 16 of 16 items at each level).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off, release bars
     - SIGNOFF PASS: setup +52.0 ps, hold +10.2 ps, IR 0.909%, mutants 30 and 20
   * - Cluster sign-off, release bars
     - SIGNOFF PASS: setup +105.6 ps, hold +9.7 ps, IR 0.298%, mutants 29 and 17, DRC on 368 windows
   * - ECO revision sign-off, release bars
     - SIGNOFF PASS: setup +37.4 ps, hold +9.7 ps, frozen with 1,399 listed changes
   * - Scan shift, every chain
     - PASS, 2 chains of 2,360 (tile); 18 chains, 16 of 2,546, 2,542 and 157 (cluster)
   * - Reset from X, RTL and final netlists of both levels
     - PASS, 0 unknown of 65 and 549 samples
   * - Flat timing across the hierarchy
     - PASS: setup +52.0 ps and hold +28.9 ps at SS, hold +9.7 ps at FF
   * - Targets that sign-off doesn't measure
     - PASS at both levels
   * - SRAM port checker on its own cases
     - PASS, 9 cases
   * - Read-back of the views
     - PASS for the tile and both cluster revisions, worst port 2.81 ps against 5 ps

Release 1.0 (commit bdda8b5, release 1) is superseded: its layouts of the
cluster and the ECO revision differ from these, and its tile views missed
the read-back's tolerance at ``rst_n``.
