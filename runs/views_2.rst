Hand-off views 2: the tile's views timed as sign-off times them
================================================================

In hand-off views 1, the tile's views read back within 5 ps at every port
but one: at SS the view gave hold at ``rst_n`` 5.68 ps more pessimistic
than the netlist (view -123.41 ps, netlist -117.73 ps), and 4.64 and
3.77 ps at TT and FF.

Cause
-----

The read-back was repeated at SS with an ideal clock pin and an ideal
``rst_n`` of 0 to 40 ps slew on both sides, so that the port drivers drop
out. The other ports then agreed within 0.5 ps, and ``rst_n`` still differed
by 4.0 to 4.4 ps at every slew, which placed the difference inside the
view. The hold constraint that the view's table gives equalled the
netlist's worst register, ``decoder.link_ready``, plus 4.4 ps.

The path runs from ``rst_n`` through its input buffer and an AND3x1 into an
AO32x1 whose A1 and B1 both hang on the AND3's output. Both timers give the
same table delays for each of the AO32's conditional arcs (30.27 ps at the
fastest from B1, 32.45 ps from A1). Sign-off's static timer times the path
through B1 on its fastest arc, 30.27 ps. The layout tool, which writes the
views, times two inputs of one gate on one net as switching together by
default, and gave the arc from A1 25.95 ps, 4.3 ps sooner. The view's hold
check at ``rst_n`` carried that difference.

Fix
---

The timing views of every level are written with a hook that has the
layout tool time the inputs of a gate that carry one signal one by one, as
sign-off's timer does (commits 3c79c86 and 759da4a). The tile's
layout is unchanged; the cluster, which reads the tile's views in its
placement, tree and routing stages, and the ECO on it were rebuilt.

Read-back of the tile's views, on the unchanged tile layout and the tile's
sign-off run of cluster sign-off 7, whose figures equal tile sign-off 4::

    pass: setup at SS: view against netlist at 151 ports, largest difference -1.91 ps (scan_out[1], netlist 15.93 ps, view 14.02 ps) (at most 5)
    pass: hold at SS: view against netlist at 151 ports, largest difference -1.40 ps (link_data[60], netlist -122.97 ps, view -124.37 ps) (at most 5)
    pass: setup at TT: view against netlist at 151 ports, largest difference -2.00 ps (scan_out[1], netlist 156.91 ps, view 154.91 ps) (at most 5)
    pass: hold at TT: view against netlist at 151 ports, largest difference -1.37 ps (link_valid, netlist -85.44 ps, view -86.81 ps) (at most 5)
    pass: setup at FF: view against netlist at 151 ports, largest difference -1.48 ps (status_sequence[2], netlist 324.86 ps, view 323.38 ps) (at most 5)
    pass: hold at FF: view against netlist at 151 ports, largest difference -1.22 ps (link_data[18], netlist -80.09 ps, view -81.31 ps) (at most 5)
    views check: npu_tile PASS, 0 failed

``rst_n`` now differs by less than the 1.4 ps that every input shows, which
comes from the clock pin's driver: the netlist sees the wire behind the
pin, the view only the pin's capacitance.

The cluster's views
-------------------

The base rebuilt on the new tile views passed sign-off (SIGNOFF PASS, 29
checks, setup +123.5 ps), but its own views then failed the read-back at
three ports, worst ``in_data[56]``: 5.80 ps less setup slack and 5.93 ps
more hold slack in the view than in the netlist at SS, 5.35 ps at TT and
4.44 ps at FF. A view written without the hook gave the same figures, so
the hook was not the cause. The netlist's path showed it: the pin drove a
hold buffer 58.9 um away, and the stream inputs' first cells stood 35.8 um
from their pins on the median and up to 62.8 um. The port driver sees that
wire's resistance in the netlist (23.07 ps and 52.4 ps of slew at the far
end) but only a lumped pin capacitance in the view (15.98 ps, 34.3 ps), and
the view's own arcs start at the pin's slew. The earlier base had passed
with its first cells placed otherwise.

The placement now puts a BUFx4 next to each of the 260 data inputs
(``in_valid``, ``in_last``, ``in_data``, ``out_ready``, ``err_ready``) and
keeps these buffers and the pins' nets from repair (commit 6fb5f7d). On the
final base they stand 1.9 um from their pins on the median, 10.0 um at the
90th percentile and 21.4 um at most on the west edge; ``out_ready``'s
stands 34.3 um away, in the free strip east of the north-east tile, since
its pin lies over the tile. The ECO moves that buffer to the east edge with
its pin. A first try with BUFx2 buffers gave the ECO 8.5 ps of ``out_ready``
slack, because its repair put a BUFx12f behind the moved buffer; a try
without a buffer on ``out_ready`` lost the single buffer that the ECO moves,
since the routing stage's repair merged it into a gate. With BUFx4 the ECO
needed no repair.

Read-back of both cluster revisions on the final layouts, against their
sign-off runs in cluster sign-off 7: see that record for the whole lines.
The worst port of either set differs by 2.81 ps (``err_valid``, setup at
FF), the stream ports by less.
