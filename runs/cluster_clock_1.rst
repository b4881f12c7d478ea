Cluster clock tree 1: hold margin and the balance to the tiles
==============================================================

The clock stage builds both trees on the placed cluster with a skew bound of 30 ps, reads the
constraints again with the tree's arrivals, repairs setup with the stream ports at their later
budgets and repairs hold at SS and FF in both modes. The first run repaired hold with a margin of
25 ps, meant for the tile interfaces, and inserted 5,714 hold buffers, nearly one for each flop::

    [INFO RSZ-0046] Found 8039 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5714 buffers

Cause
-----

Most of these endpoints are the scan inputs of the top's chains, where a flop's output meets the
next flop's SI with no logic between, and hold rests on a clock-to-output of about 30 ps at FF
against the skew between neighbours. The margin of 25 ps put almost every link of the chains
below it. The tile views are written without a port driver, so the 25 ps that a driver would add
to their arcs is not there to cover.

Fix
---

The hold margin is 10 ps at the clock stage and 5 ps in the repair on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure (placed tile's views)
     - Margin 25 ps
     - Margin 10 ps
   * - Hold buffers at the clock stage
     - 5,714 (limit reached)
     - 4,242
   * - Hold WNS at FF after the stage
     - 8.6 ps
     - 10.0 ps

With the routed tile's views the stage inserts 3,594 hold buffers and the routing stage 2,135
more. Sign-off reads 8.3 ps of hold at FF.

Balance to the tiles
--------------------

The tree builder takes each tile's insertion delay from its view (193.9 ps at SS) and reaches the
tile clock pins that much earlier. The stage reports the result on placement estimates::

    clock: tile registers at 561.9 to 574.0 ps (view tree 193.9 ps), spine registers at a mean of 564.1 ps at SS

The clock pin is on the west edge, so the trunk runs about 585 um east along the spine before the
last tiles branch off, at about 30 ps for each 65 um stage. The tree is 22 levels deep with 458
buffers on ``clk_core`` and reaches the spine's registers at 533.6 ps on sign-off's parasitics.
The 5 % derates on that latency cost the ``in_`` paths about 55 ps, which the 137.4 ps of slack
at sign-off still covers. No flat timing across the tiles was run, so the balance rests on the
views.
