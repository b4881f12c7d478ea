Release 4: release 1.3, make signoff from a clean checkout, with the release bars
===================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
commit 44b1dda (release 1.3), with the default four threads. It rebuilt the
tile, the base cluster, the ECO revision and both metal revisions from the
RTL to GDS, wrote the hand-off views, ran sign-off on each of the five
configurations with the release bars, then the project's own checks on
every final layout, the metal ones included, and the read-back of the views.
It took 80 minutes, with the four cluster configurations side by side.

The final DEF and GDS of the tile, ``cluster`` and ``cluster_eco`` equal
those of release 1.2 (release 3) byte for byte, and those of the metal
revisions equal the working build's:

::

    96326fcaa40c92ac0680e99c38a9a0c02c71e307abe7c5f14afc5c87ff625b71  tile/6_final.gds
    b30df077b1f4b5ce4ce53838e69dceceb87e11a548352be3fedde10393dd60cb  cluster/6_final.gds
    e3adb0fd2c92cda1b7ec5bdd4985a14313ac6318574749b60ac861343eb04ec2  cluster_eco/6_final.gds
    ccdfb26dbb9c845a4313f425394b72751db1445bd90c1e53b4dd3bf2935236cb  cluster_metal/6_final.gds
    a7dc31cacc60e7f9d582661e503414fdb726787e394a7c3187608536ec117641  cluster_eco_metal/6_final.gds

The verdicts and the closing lines of the run:

::

    eco: signoff/cluster_eco_frozen.toml lists exactly the cells that the run changed
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own checks: PASS
    check-views: PASS
    own checks metal: PASS
    check-views-metal: PASS
    signoff: every level and own check passed

The record had been written by whole runs of all five configurations with
``--record`` on the same layouts (metal 1), since sign-off refuses
``--record`` together with ``--release``. The lock check had nothing to
compare in the clone, which stands apart from the locked copies.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off, release bars
     - SIGNOFF PASS: setup +43.0 ps, hold +8.1 ps, IR 0.909%, mutants 30 and 20, record 16 of 16
   * - Cluster sign-off, release bars
     - SIGNOFF PASS: setup +102.5 ps, hold +9.4 ps, IR 0.296%, mutants 29 and 17, DRC on 368 windows
   * - ECO revision sign-off, release bars
     - SIGNOFF PASS: setup +12.7 ps, hold +9.4 ps, frozen with 1,449 listed changes (and 31 added hold buffers)
   * - ``cluster_metal`` sign-off, release bars
     - SIGNOFF PASS: setup +56.0 ps, hold +9.4 ps, IR 0.296%, mutants 29 and 17 on the patched copy, frozen with no change listed, record 16 of 16
   * - ``cluster_eco_metal`` sign-off, release bars
     - SIGNOFF PASS: setup +12.9 ps, hold +9.4 ps, IR 0.296%, mutants 29 and 17, frozen with no change listed, record 16 of 16
   * - Scan shift, every chain
     - PASS, 2 chains of 2,360 (tile); 18 chains (cluster, ``cluster_metal``, ``cluster_eco_metal``)
   * - Reset from X, RTL and final netlists
     - PASS, 0 unknown of 65 (tile) and 549 samples (cluster and both metal revisions, on the patched RTL for these)
   * - Flat timing across the hierarchy
     - PASS: cluster +43.0 ps setup, +21.3 ps hold at SS, +8.1 ps hold at FF; ``cluster_metal`` the same; ``cluster_eco_metal`` +12.5, +21.3 and +3.0 ps
   * - Targets that sign-off doesn't measure, SRAM port checker
     - PASS at both levels; PASS, 9 cases
   * - Spare checks
     - PASS: tile 234, cluster 351, ECO 351; both metal revisions 14 used and listed, 337 left
   * - Read-back of the views
     - PASS for the tile and all four cluster revisions, worst port 1.74 ps against 5 ps

The own checks' self-test (``make check-selftest``) is not part of this run.
It passed at commit 789ddca, whose checks and test cases are those of
44b1dda, with each check failing on its bad input, the spare check's
used-spare case among them. CI in a clean clone
with an empty ``HOME`` passed at 44b1dda in 635 s, while this run used the
other cores.
