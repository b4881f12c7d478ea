Full sign-off 1: make signoff from a clean checkout
===================================================

``make signoff`` was run once from a clean checkout of commit 143f2a8, with
six threads. It rebuilt the tile and the cluster from the RTL to GDS, ran
the whole sign-off of each level and then the project's own checks on the
final layouts. The ECO revision was not part of it, because its files were
not committed yet. It took about 50 minutes, most of it the cluster's DRC
and mutants.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off
     - SIGNOFF PASS, 28 checks passed, the record matched
   * - Cluster sign-off
     - SIGNOFF FAIL: 26 passed; gatesim, ir and record failed
   * - Scan shift, tile and cluster
     - PASS, 2 chains and 18 chains
   * - Reset from X, RTL and netlists of both levels
     - PASS
   * - Flat timing across the hierarchy
     - FAIL (a fault of the check, see below)
   * - Targets, tile and cluster
     - tile PASS, cluster FAIL (a fault of the check, see below)

The rebuilt cluster gave the figures of its earlier whole run exactly
(setup slack +112.89 ps, hold +8.28 ps, power 587.44 mW), so the flow
rebuilds its own results from committed files. Of its three failures,
gatesim was fixed on the testbench side at commit e5b88cc (see the
cluster's fourth sign-off record), record failed because the commit had no
cluster row in ``runs/signoff.csv`` yet (added at b56699e), and ir is the
open drop of the cluster grid::

    FAIL  gatesim      0 of 18 items passed, 694 s
    FAIL  ir           0 of 2 items passed, 750 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cluster: run once with --record, and commit it
    SIGNOFF FAIL cluster (not signed off): 26 passed; failed: gatesim, ir, record

Two of the project's own checks failed through faults of their own, seen
here on the final layouts for the first time::

    flat timing: corner SS, setup WNS -406.8 ps, hold WNS -426.7 ps
    targets check: FAIL, build/cluster/6_final.def can't be read: unknown word TAPER in the routing of clk_core

The flat timing check read the port budgets before the tree counted as
built, so they lost the mean clock arrival of 534 ps, and the targets
check did not know the DEF keyword ``TAPER``. Both were fixed at commit
3b6117b and run again on the same final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Flat timing, SS
     - setup -406.8 ps, hold -426.7 ps
     - setup +47.2 ps, hold +22.9 ps
   * - Flat timing, FF
     - setup -34.2 ps, hold -271.5 ps
     - setup +273.9 ps, hold +8.3 ps
   * - Targets, cluster
     - can't read the DEF
     - PASS

Each own check still fails on its bad input (``make check-selftest``). The
lock check was not applicable in this checkout, which had no locked limits
beside it.
