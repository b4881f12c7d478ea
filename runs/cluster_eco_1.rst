Cluster ECO 1: result bus on the east edge
==========================================

The integration ECO (revision ``cluster_eco``) ran as a script on the
routed base cluster (``eco/cluster_eco.tcl`` through ``make eco-cluster``).
It read the base database, moved the 267 pins of the result bus and its
handshake to the east edge in the NoC router's order, within the spine's
height, applied the tighter budgets (462 ps on ``in_``, 445 ps on ``out_``),
removed the base revision's repair buffers on the old climb to the north
edge, moved each result output's driver next to its new pin, and routed the
534 touched nets again with every other cell held. Lines of its log::

    eco: placed 267 pins on M4 on the east edge, from 118.956 to 144.492 um
    eco: removed 1147 buffers of the climb to the north edge
    eco: moved 267 cells next to their pins
    eco: routed, SS in_ slack 26.6 ps, in_ready 117.9 ps, out_ 179.9 ps, out_ready 42.3 ps, FF hold out_ 20.2 ps
    eco: 0 slew, load or fanout misses, worst setup 26.6 ps, worst hold 5.6 ps
    eco: 0 cells added, 0 resized, 267 moved, 1147 removed

The equivalence check of the ECO netlist against the RTL
(``make equivalence-cluster-eco``) reported EQUIVALENT. Sign-off of the
revision was run by groups. The timing and frozen groups passed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  clocks       16 of 16 items passed, 217 s
    PASS  constrained  19 of 19 items passed, 217 s
    PASS  sdc          21 of 21 items passed, 218 s

A second run of the logic and layout groups passed design, equiv, rtl,
grid, parasitics, corners, macros, exceptions, routing and levels, and
failed goals only because a run without the bench measures no throughput.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Input budget, ``in_`` slack at SS
     - 356 ps, 137.4 ps
     - 462 ps, 26.6 ps (layout tool)
   * - Output budget, ``out_`` slack at SS
     - 356 ps, 168.0 ps
     - 445 ps, 179.9 ps (layout tool)
   * - Worst setup, worst hold
     - +112.9 ps, +8.3 ps
     - +32.6 ps, +4.2 ps (sign-off)
   * - Cells added, resized, moved, removed
     -
     - 0, 0, 267, 1,147

What is not done: the whole sign-off run of the revision was still going
when this record was written, so its IR drop, DRC, LVS, gate-level runs
and mutants are unjudged, and the revision is not signed off. It shares the
base revision's grid, so the cluster's IR drop (1.51% against 1.0%) is
expected to fail there too.
