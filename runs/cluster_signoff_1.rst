Cluster sign-off 1: a bare input port
=====================================

The first routed cluster with the routed tile's views was judged by sign-off's timing checks
alone (``--only slack,electrical,clocks``). Slack and clocks passed, and electrical failed on one
port::

    PASS  slack        36 of 36 items passed, 101 s
    FAIL  electrical   12 of 13 items passed, 101 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: err_ready
    PASS  clocks       16 of 16 items passed, 196 s

Cause
-----

``err_ready`` drives an AND3 and an inverter of the error reporter straight from the pin. The
placement buffers the other inputs or lets them reach flops directly, which sign-off accepts.

Fix
---

The clock stage now puts a BUFx4 on every input (clocks and ``scan_en`` aside) whose net reaches a
gate other than a buffer or a scan flop. A first version also buffered inputs that meet a flop
through the repair's own buffers, 92 ports in all, which would have added a cell to every
``in_data`` path, so the test was narrowed. It now buffers ``err_ready``, ``out_ready``,
``scan_in[8]`` and ``scan_in[9]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - electrical
     - FAIL (port_buffers: err_ready)
     - PASS (13 of 13)
   * - Setup slack, worst of all modes and corners
     - 101.0 ps
     - 112.9 ps
   * - Hold slack, worst of all modes and corners
     - 4.6 ps (FF)
     - 8.3 ps (FF)
   * - Clock latency, mean of the registers at SS
     - 540.7 ps
     - 533.6 ps
   * - Clock skew
     - 30.6 ps
     - 28.7 ps
   * - Port skew
     - 15.6 ps
     - 10.9 ps
   * - Clock slew, worst at TT
     - 31.5 ps
     - 36.4 ps

The port slacks on sign-off's own parasitics (SS, read in OpenSTA from the run's netlist and
SPEF) after the fix: ``in_`` 137.4 ps, ``in_ready`` 284.8 ps, ``out_`` 168.0 ps and
``out_ready`` 116.5 ps, against the 120 ps and 100 ps that the later revision needs. Every other
check was left out of these two runs.
