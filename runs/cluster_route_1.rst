Cluster routing 1: overflow at the spine's worst cut
====================================================

The routing stage routes the cluster on M2 to M7, with every third M7 track closed by the
floorplan's obstructions, and stops when global routing leaves any gcell edge over capacity.
With the routed tile's views, the first global route left one edge over, in the spine just west
of column 3, where the specification places the worst cut (column 3's inbound link, the result
links of columns 0 to 2 and the status events)::

    violation type: Horizontal congestion
        srcs: net:_12359_ net:clknet_18_4__f_clk_core net:net1224 net:net1451 ...
        comment: capacity:11 usage:12 congestion:1
        bbox = (494.1900, 133.3800) - (494.7600, 133.9500) on Layer -

The same edge was over by one wire with the placed tile's views (capacity 8, usage 9, at
y = 129 um).

Cause
-----

The edge lies on a group of M7 supply straps at x = 494.7 um. Every M2 rail that crosses the group
carries a via stack to M7, whose M4 and M6 landing pads close horizontal tracks in that gcell column.
The merge stations of links 2 and 6 stand beside it, and a clock net of the tree's lower levels
ran through it with the double-spacing rule, which takes two tracks on each layer. Routing without
a timing order, more rounds, and lower or higher layer adjustments all left the edge over. Padding
the cells before legalization made it two edges.

Fix
---

The tree now gets the double-spacing rule on its root levels only (``-apply_ndr root_only``).
With the rule taken off the lower levels the edge routes, and the timing-driven global route is
kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Gcell edges over capacity
     - 1
     - 0
   * - Router violations left
     - not routed
     - 0
   * - Setup WNS at SS on extracted wires
     - not routed
     - 103.5 ps
   * - Hold WNS at FF on extracted wires
     - not routed
     - 8.7 ps

The detailed router had cleared the same edge in an earlier run that was let through (4594
violations in the first pass, 0 at the end), but global routing is now held to no overflow. The
kit's technology LEF has no antenna rules, so the antenna check reads 0 and proves nothing more.
