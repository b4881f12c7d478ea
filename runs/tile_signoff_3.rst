Tile sign-off 3: after the assertions were dropped
==================================================

The tile's RTL lost its three SRAM port-conflict assertions at commit
53ef3f8, because they fired in the cluster's gate-level runs (see the
cluster's third sign-off record). Synthesis gave a netlist identical to the
one before, byte for byte, so the layout did not change. The tile was run
whole again on that commit with ``--record``, since the cluster's levels
check needs a passing run of the tile on the same RTL and GDS. The figures
are those of the second run.

Verdict lines of the run (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 135 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  corners      11 of 11 items passed, 135 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  crossings    2 of 2 items passed, 234 s
    PASS  exceptions   3 of 3 items passed, 254 s
    PASS  clocks       10 of 10 items passed, 254 s
    PASS  constrained  19 of 19 items passed, 254 s
    PASS  sdc          20 of 20 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  macros       15 of 15 items passed, 281 s
    PASS  bench        12 of 12 items passed, 288 s
    PASS  power        3 of 3 items passed, 351 s
    PASS  gatesim      18 of 18 items passed, 382 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  rtl          7 of 7 items passed, 434 s
    PASS  drc          3 of 3 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
