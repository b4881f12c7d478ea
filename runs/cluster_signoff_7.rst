Cluster sign-off 7: both revisions on the bases with pin buffers
=================================================================

The cluster was rebuilt on the tile's views written with the timing view
hook, and then with a buffer at each data input pin (hand-off views 2); the
ECO ran on the final base (cluster ECO 3). The tile's layout did not
change, and its whole run with ``--record`` at commit 70d34b4 gave the
figures of tile sign-off 4 again (SIGNOFF PASS, 28 checks, no change to
its rows in ``runs/signoff.csv``).

An earlier whole run of the base, on the first rebuilt base, passed as well
(SIGNOFF PASS, 29 checks, setup +123.5 ps, hold +9.0 ps), but its views
failed the read-back, which led to the pin buffers.

Both revisions' whole runs were made side by side with ``--record`` at
commit 6fb5f7d, then the project's own checks and the read-back of the
views::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
            note: placement: frozen.except allows 1399 changes
            note: the deck ran on 368 of the die's 1836 windows; --seed draws others
    own checks: PASS
    views check: npu_tile PASS, 0 failed
    views check: npu_cluster PASS, 0 failed
    views check: npu_cluster PASS, 0 failed
    check-views: PASS

Read-back of the base's views (the ECO revision's gave the same port
figures, on ports that the ECO does not touch)::

    pass: setup WNS at SS in func mode: read-back 105.60 ps, sign-off 105.59 ps, +0.01 ps (at most 5)
    pass: hold WNS at FF in func mode: read-back 9.72 ps, sign-off 9.72 ps, -0.00 ps (at most 5)
    pass: setup at SS: view against netlist at 674 ports, largest difference -2.60 ps (err_valid, netlist 2208.53 ps, view 2205.93 ps) (at most 5)
    pass: hold at SS: view against netlist at 674 ports, largest difference -2.37 ps (err_ready, netlist -36.34 ps, view -38.72 ps) (at most 5)
    pass: setup at FF: view against netlist at 674 ports, largest difference -2.81 ps (err_valid, netlist 2330.41 ps, view 2327.60 ps) (at most 5)
    pass: hold at FF: view against netlist at 674 ports, largest difference -2.74 ps (err_ready, netlist -29.41 ps, view -32.15 ps) (at most 5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, sign-off 6
     - Base, sign-off 7
     - ECO, sign-off 6
     - ECO, sign-off 7
   * - Setup slack at SS
     - +135.7 ps
     - +105.6 ps (``out_ready`` to the output clock gate)
     - +57.7 ps
     - +37.4 ps (``out_ready`` to the skid clock gate)
   * - Hold slack at FF
     - +9.1 ps
     - +9.7 ps
     - +9.5 ps
     - +9.7 ps
   * - IR drop, worst rail
     - 0.298%
     - 0.298%
     - 0.298%
     - 0.298%
   * - Power at TT
     - 585.5 mW
     - 585.7 mW
     - 585.3 mW
     - 585.4 mW
   * - Mean ``clk_core`` latency at SS, port skew
     - 429.1 ps, 18.0 ps
     - 420.8 ps, 19.0 ps
     - 429.0 ps
     - 420.6 ps
   * - Placed cells of the top
     - 25,426
     - 26,348
     - 24,450
     - 25,216
   * - Hold cells of the top (``hold*``)
     - 2,343
     - 2,281
     - not counted
     - 2,281

The own checks gave flat timing of +52.0 ps setup and +28.9 ps hold at SS
and +9.7 ps hold at FF, all 18 chains shifting (chains 0 to 15 of 2,546
flops, 16 of 2,542, 17 of 157), reset from X with no unknown sample, and
the targets and SRAM port cases passing.

``make eco-ports`` on these layouts, the layout tool on sign-off's
parasitics: base ``in_`` +175.0 ps, ``in_ready`` +210.4 ps, ``out_``
+162.1 ps and ``out_ready`` +105.7 ps at SS at the 356 ps budgets, so the
ECO margins of 120 ps and 100 ps hold; ECO ``in_`` +69.0 ps, ``in_ready``
+104.0 ps, ``out_`` +206.5 ps and ``out_ready`` +35.8 ps at 462 and 445 ps.
The routed ECO netlist was proved equivalent to the RTL (EQUIVALENT, exit
0). The ``out_ready`` path, which now starts with its pin buffer, gives
each revision its worst setup path.
