Cluster ECO 3: the ECO on the bases rebuilt for the views
=========================================================

The base was rebuilt twice in this round: first on the tile's new timing
views (hand-off views 2), then with a buffer at each data input pin. The
ECO script ran unchanged on each, apart from one fix to the list that it
writes for sign-off's frozen check.

On the first rebuilt base the ECO's route left ``out_`` hold at FF at
-0.5 ps, and its repair added 43 hold buffers and resized one cell::

    eco: routed, FF setup WNS 228.0 ps, TNS 0.0 ps, hold WNS -0.5 ps, TNS -0.5 ps
    eco: repaired and routed, FF setup WNS 228.0 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps
    eco: 43 cells added, 1 resized, 267 moved, 1104 removed, 1415 in all

Its whole sign-off run then failed the frozen check::

    FAIL  frozen       5 of 6 items passed, 133 s
            fail listed: 43 frozen.except names that match no change: hold14032, hold14033, hold14034, hold14035, hold14036 and 38 more

The script had listed its added cells among the exceptions. An added
buffer changes no start cell, its place or the clock tree, and sign-off
fails an exception that matches no change, so the script now lists only
the removed, resized and moved cells, and still counts the added ones
toward its 1,500 (commit b283285). That run was stopped after the
failure; a second one, with the new list, was stopped before its end, once
the cluster's views had shown the need for the second rebuild, so neither
gave a verdict.

On the final base (commit 6fb5f7d) the ECO needed no repair::

    eco: routed, SS in_ slack 76.6 ps, in_ready 109.4 ps, out_ 173.4 ps, out_ready 52.0 ps, FF hold out_ 10.9 ps
    eco: 0 slew, load or fanout misses, worst setup 52.0 ps, worst hold 10.5 ps
    eco: nothing to repair
    eco: 0 cells added, 0 resized, 267 moved, 1132 removed, 1399 in all

The figures are the layout tool's, on its own extraction. The routed
netlist was proved equivalent to the RTL with the tiles boxed
(``make equivalence-cluster-eco``: EQUIVALENT, exit 0). Sign-off's figures
are in cluster sign-off 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster ECO 2
     - First rebuilt base
     - Final base
   * - Cells moved, removed, added, resized
     - 267, 976, 0, 0
     - 267, 1,104, 43, 1
     - 267, 1,132, 0, 0
   * - Changes of the 1,500
     - 1,243
     - 1,415
     - 1,399
   * - Layout tool's hold at FF after the ECO's route
     - not recorded
     - -0.5 ps, +3.2 ps after repair
     - +10.5 ps
