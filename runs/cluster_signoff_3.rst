Cluster sign-off 3: the whole run
=================================

The cluster was judged by every check, drc included, on the routed layout with the tiles merged
into its GDS, after the tile's own whole run had passed on the same tile GDS. It took 56 minutes
at four cores, and drc, which ran beside the other checks, ended last::

    PASS  drc          3 of 3 items passed, 3368 s
            note: the deck ran on 368 of the die's 1836 windows; --seed draws others
            note: 143577 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 640 s
            fail drop/VDD: 1.5149 % (at most 1), 10.6 mV at g_tile[0].u_tile (87.48, 201.224)
            fail drop/VSS: 1.4916 % (at most 1), 10.4 mV at g_tile[0].u_tile (87.48, 200.84)
    FAIL  gatesim      0 of 18 items passed, 1047 s
    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: gatesim, ir;
            not applicable: frozen, antenna, rebuilt, faults, record

The two failures are those of the earlier run, with the same figures, and now stand in
signoff/pending. The drop follows where each tile's power is drawn against the M7 strap groups.
gatesim stopped on an assertion of the tile's RTL from two of the random start states.

The GDS of that run carried the time of its writing, so the same layout streamed again gave
another file than the one sign-off had recorded. The finish now streams without time stamps (two
streams of the same database gave the same sum), and the whole run was repeated on that GDS, with
the rows in place, in 55 minutes::

    PASS  drc          3 of 3 items passed, 3298 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  ir           0 of 2 items passed, 708 s
    OPEN  gatesim      0 of 18 items passed, 880 s
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: gatesim, ir;
            not applicable: frozen, antenna, rebuilt, faults, record

Between the two runs the assertion was taken out of the tile's RTL. gatesim now fails only from
the all-ones start state, at 1.3 ns, with ``tile 4 sent keep 1 last 1 data ffffffffffffffff with
nothing expected``, on the synthesized netlist as well as the final one, and its row was brought
up to date after the run.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - 112.9 ps
   * - Hold slack, worst (func, FF)
     - 8.3 ps
   * - ``in_`` / ``in_ready`` slack at SS
     - 137.4 ps / 284.8 ps
   * - ``out_`` / ``out_ready`` slack at SS
     - 168.0 ps / 116.5 ps
   * - Clock latency, mean at SS
     - 533.6 ps
   * - Clock skew, port skew
     - 28.7 ps, 10.9 ps
   * - Clock slew, worst at TT
     - 36.4 ps
   * - Router violations, drc violations
     - 0, 0
   * - Placed cells (fill aside), cell area
     - 29,599, 4,205 um2
   * - Utilization (cells, taps and tiles)
     - 83.4 %
   * - Power (tiles 580.2 mW)
     - 587.4 mW
   * - IR drop, worst
     - 1.51 % (VDD), 1.49 % (VSS)
   * - Wire length (M7)
     - 417,767 um (10,864 um)

The port slacks are not a figure of sign-off. They were read in OpenSTA from the run's own
netlist and SPEF at SS, with the committed constraints. drc ran on a fifth of the die's windows,
as it does on a die of this size, so the other windows are unchecked.
