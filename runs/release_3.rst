Release 3: release 1.2, make signoff from a clean checkout, with the release bars
===================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit ad40d5a (release 1.2), with the default four threads. It rebuilt the
tile, the base cluster and the ECO revision from the RTL to GDS, spare
groups included, wrote the hand-off views, ran sign-off on each
configuration with the release bars, then the project's own checks and the
read-back of the views. It took 73 minutes. The final DEF and GDS of every
level equalled those of the working build byte for byte, and the ECO's run
wrote exactly the committed frozen list::

    eco: signoff/cluster_eco_frozen.toml lists exactly the cells that the run changed
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own checks: PASS
    check-views: PASS
    signoff: every level and own check passed

A first attempt with ``SIGNOFF_FLAGS="--release --record"`` stopped at once
at every level (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). The record had been written by
the whole runs of tile sign-off 5 and cluster sign-off 8 on the same
layouts, and the release's record check found every figure equal to it
(16 of 16 items at each level). The lock check had nothing to compare in
the clone, which stands apart from the locked copies.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off, release bars
     - SIGNOFF PASS: setup +43.0 ps, hold +8.1 ps, IR 0.909%, mutants 30 and 20
   * - Cluster sign-off, release bars
     - SIGNOFF PASS: setup +102.5 ps, hold +9.4 ps, IR 0.296%, mutants 29 and 17, DRC on 368 windows
   * - ECO revision sign-off, release bars
     - SIGNOFF PASS: setup +12.7 ps, hold +9.4 ps, frozen with 1,449 listed changes (and 31 added hold buffers)
   * - Scan shift, every chain
     - PASS, 2 chains of 2,360 (tile); 18 chains, 16 of 2,546, 2,542 and 157 (cluster)
   * - Reset from X, RTL and final netlists of both levels
     - PASS, 0 unknown of 65 and 549 samples
   * - Flat timing across the hierarchy
     - PASS: setup +43.0 ps and hold +21.3 ps at SS, hold +8.1 ps at FF
   * - Targets that sign-off doesn't measure
     - PASS at both levels
   * - SRAM port checker on its own cases
     - PASS, 9 cases
   * - Spare check on every final layout
     - PASS: tile 18 groups, 234 spares (1.07%); cluster 27 groups, 351 (1.33%); ECO 351 (1.40%), every one where the base has it
   * - Read-back of the views
     - PASS for the tile and both cluster revisions, worst port 1.74 ps against 5 ps

Not part of this run: the own checks' self-test, which ``make
check-selftest`` runs. At commit ad40d5a it failed on the spare check's good
case, whose spare flops still had their clocks tied after the check had
been changed to want them on a clock. The cases were corrected in commit
1dcdd05, and the self-test then passed, with each check failing on its bad
input. The further DRC seeds are in DRC windows 1.
