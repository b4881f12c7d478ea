Cluster ECO 1: result bus on the east edge
==========================================

The integration ECO (revision ``cluster_eco``) runs as a script on the
routed base cluster (``eco/cluster_eco.tcl`` through ``make eco-cluster``).
It moves the 267 pins of the result bus and its handshake to the east edge
in the NoC router's order, on every other M4 track from 118.956 to
144.492 um, within the spine (116.640 to 146.880 um). It removes the base
revision's repair buffers on the old climb to the north edge, moves each
result output's inverter and the ``out_ready`` buffer next to its pin, and
routes the touched nets again. The clock tree, the flops, the M7
reservation and the tiles are left as they are. Lines of its log::

    eco: placed 267 pins on M4 on the east edge, from 118.956 to 144.492 um
    eco: removed 1147 buffers of the climb to the north edge
    eco: moved 267 cells next to their pins
    eco: routed, SS in_ slack 26.6 ps, in_ready 117.9 ps, out_ 179.9 ps, out_ready 42.3 ps, FF hold out_ 20.2 ps
    eco: 0 slew, load or fanout misses, worst setup 26.6 ps, worst hold 5.6 ps
    eco: nothing to repair
    eco: 0 cells added, 0 resized, 267 moved, 1147 removed

Repairs
-------

A first version repaired on global routes with every cell free. The setup
repair found no violation but resized 1,115 cells on paths that met (805 of
them down), the design repair put 235 buffers on nets into the tiles against
coupling, and the hold repair added 219 buffers. After detailed routing the
slow corner missed by 238.9 ps (TNS -511.6 ps). A second version repaired on
the routed wires with every untouched cell and net held, but the design
repair still buffered 49 touched nets into the tiles and the hold repair
padded ends that met, and hold at FF then failed by 0.7 ps.

The script now holds every cell and net but the touched ones, and repairs
only when a slew, load or fanout limit, 10 ps of setup or 3 ps of hold is
missed on the routed wires. None was, so the ECO adds and resizes nothing.

Hold at FF fell from 8.3 ps to 4.2 ps on the scan path from
``u_egress.out_data[232]`` to ``u_egress.skid_beat[249]``. The base drove
that ``SI`` from ``rebuffer2726``, one of the removed buffers, and the
chain now leaves the flop's ``QN`` directly.

Results
-------

The routed netlist is equivalent to the RTL (``make
equivalence-cluster-eco``): 1,204 points, 413 outputs, 584 tile pins and
5,744 registers, with ``scan_en`` held low and the scan outputs left out.

The whole sign-off run failed on the IR drop and the record alone::

    PASS  frozen       6 of 6 items passed, 128 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 399 s
    FAIL  ir           0 of 2 items passed, 766 s
            fail drop/VDD: 1.5149 % (at most 1), 10.6 mV at g_tile[0].u_tile (87.48, 201.224)
            fail drop/VSS: 1.4916 % (at most 1), 10.4 mV at g_tile[0].u_tile (87.48, 200.84)
    PASS  gatesim      18 of 18 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 2154 s
    PASS  drc          3 of 3 items passed, 3345 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cluster_eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults

The frozen check counts 0 cells added, 0 resized, 267 moved, 1,147 removed
and 1,973 nets rerouted.

The port slacks below were timed in the layout session on each revision's
own sign-off parasitics, both at the ECO budgets (462 ps on ``in_``, 445 ps
on ``out_``). Sign-off's own worst setup slack of the ECO is 32.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - ``in_`` setup at SS
     - 30.9 ps
     - 30.9 ps
   * - ``in_ready`` setup at SS
     - 119.1 ps
     - 119.0 ps
   * - ``out_`` setup at SS
     - 42.6 ps
     - 181.1 ps
   * - ``out_ready`` setup at SS
     - 26.9 ps
     - 37.7 ps
   * - ``out_`` hold at FF
     - 75.0 ps
     - 20.1 ps
   * - Worst hold at FF
     - 8.3 ps
     - 4.2 ps

Open
----

The IR drop is the base revision's, since the ECO keeps its grid, and it
stays on the pending list with the base's. The record needs a run with
``--record``. The DRC deck ran on 368 of 1,836 windows. These covered the
east edge from 116 to 127 um and from 135.5 to 146.4 um, so the pins between
127 and 135.5 um were judged only by the router's own check, which found 0
violations on the whole die after fill. The hand-off views (LEF, Liberty,
SPEF, netlist and SDC) are built but checked by no run.
