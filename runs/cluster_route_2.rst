Cluster routing 2: result stream margin after routing
=====================================================

The later revision tightens the ``out_`` budget from 356 ps to 445 ps with every flop and the
tree frozen, so the base revision must keep 100 ps of setup slack on every ``out_`` path. The
clock stage repairs against 456 ps on ``out_`` and 476 ps on ``in_`` for that reason. After
routing and the repair on extracted wires, which ran against the real budgets, the margin was
gone (placed tile's views)::

    route: setup WNS 34.6 ps, TNS 0.0 ps, hold WNS 7.2 ps
    route: in_ slack 120.1 ps, out_ slack 64.1 ps

Cause
-----

The egress flops stand within 40 um of the east edge, and the result pins are on the north edge,
so each ``out_`` net climbs about 120 um over the north tile of column 3. The worst path ran from
``u_egress.out_data[94]`` through eight small buffers and an inverter (``rebuffer*``,
``load_slew*``) to its pin, 381 ps of data path, and the egress flops were clocked up to 25 ps
after the mean arrival that the budget counts from. The repair on extracted wires saw 64 ps of
slack as met and left it.

Fix
---

Both repairs of the routing stage, on global routes and on extracted wires, now run with the
stream ports at their later budgets (476 ps on ``in_``, 456 ps on ``out_``), and the constraints
are read again after each.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Before
     - After
   * - ``in_`` slack
     - 120.1 ps
     - 110.5 ps
   * - ``out_`` slack
     - 64.1 ps
     - 119.8 ps
   * - Setup WNS
     - 34.6 ps
     - 38.0 ps
   * - Hold WNS
     - 7.2 ps
     - 5.0 ps

Both runs used the placed tile's views. With the routed tile's views the same flow gives
``in_`` 132.1 ps and ``out_`` 119.2 ps by the router's extraction, and 137.4 ps and 168.0 ps on
sign-off's parasitics (``out_ready`` 116.5 ps, ``in_ready`` 284.8 ps).
