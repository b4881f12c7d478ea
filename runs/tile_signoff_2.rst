Tile sign-off 2: SIGNOFF PASS
=============================

The second whole run was made on the tile as built at commit 1ce786a, after
the testbench stopped checking ``scan_out`` (which the stitched chains drive
in the routed netlist) and gained the tests that caught the two mutants
left by the first run. Gate simulation on the final netlist, power and
static IR drop, which the first run could not measure, now pass, and the
run was made with ``--record``, which wrote the tile's figures to
``runs/signoff.csv``. Nothing is left on the pending list for the tile.

Verdict lines of the run (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  lvs          7 of 7 items passed, 97 s
    PASS  crossings    2 of 2 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   13 of 13 items passed, 169 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  corners      11 of 11 items passed, 169 s
    PASS  placement    4 of 4 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 260 s
    PASS  clocks       10 of 10 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
    PASS  sdc          20 of 20 items passed, 261 s
    PASS  routing      6 of 6 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  bench        12 of 12 items passed, 390 s
    PASS  gatesim      18 of 18 items passed, 423 s
    PASS  power        3 of 3 items passed, 444 s
    PASS  macros       15 of 15 items passed, 481 s
    PASS  rtl          7 of 7 items passed, 484 s
    PASS  drc          3 of 3 items passed, 513 s
    PASS  ir           2 of 2 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Verdict
     - OPEN
     - PASS
   * - Setup slack at SS
     - +47.2 ps
     - +47.2 ps
   * - Hold slack at FF
     - +8.3 ps
     - +8.3 ps
   * - Gate simulation on the final netlist
     - 9 runs fail on ``scan_out``
     - pass
   * - Power on the workload at TT
     - not measured
     - 72.5 mW (61.5 mW of it in the SRAMs)
   * - Static IR drop
     - not measured
     - 0.81% on VDD, 0.91% on VSS (limit 1.0%)
   * - Mutants caught
     - 30 of 30, 18 of 20 in control logic
     - 30 of 30, 20 of 20

The IR drop and power figures rest on the SRAMs' typical-only views and on
3 mW per SRAM, so they are estimates. The worst drop sits at result buffer
0, the macro farthest from the grid's M6 pins along the port edge.
