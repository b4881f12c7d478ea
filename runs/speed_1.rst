Speed 1: revision B timed at 800 ps
===================================

This record times revision B's routed layouts (release 1.4, commit b75a661)
with the constraints of the 1.25 GHz grade, before any change for it. The
layouts are the working build, whose GDS and DEF equal release 5's byte for
byte. Nothing was rebuilt. The figures come from sign-off's timing group on
each fast configuration (``signoff run signoff/NAME_fast.toml --only timing``
at commit 3e583fc), from ``make timing-units GRADE=fast``, which times the
final netlists on those runs' parasitics and sorts the endpoints by unit,
from ``make eco-ports`` at both grades, and from one threshold trial at
placement (``check/speed/vt_swap_trial.tcl``).

Summary
-------

Only the tile misses the fast grade. Its late paths are the lanes'
accumulators and product sums, the second requantizer and the weight SRAMs'
read data, all of them deep chains of LVT adder cells with almost no wire
delay. The top and the ECO revision pass at 800 ps as they stand.

.. list-table:: Sign-off at SS, 800 ps (timing group only)
   :header-rows: 1

   * - Level
     - Setup WNS
     - Failing endpoints
     - TNS
     - Hold at FF
   * - ``tile_fast``
     - -23.5 ps
     - 160 of 8,446
     - -1,432 ps
     - +7.6 ps
   * - ``cluster_fast``
     - +65.0 ps
     - 0
     - 0
     - +3.5 ps
   * - ``cluster_eco_fast``
     - +25.7 ps
     - 0
     - 0
     - +3.5 ps

The same run of ``tile.toml`` at the standard grade gave +65.297 ps and
+7.633 ps, as release 5 did, so the change of the constraints to select a
grade left the standard grade's timing as it was.

Tile by unit
------------

Each endpoint counts once, in the unit of its register, and an endpoint
launched or captured at an SRAM counts in the SRAM rows too.

.. list-table:: Tile setup at SS, 800 ps
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - Accumulators
     - 1,632
     - 78
     - -23.5
     - -823.2
   * - Lanes (product sums and operands)
     - 1,010
     - 65
     - -18.1
     - -447.4
   * - Requantizer
     - 1,104
     - 17
     - -21.0
     - -161.4
   * - Link decoder
     - 451
     - 0
     - +84.1
     - 0
   * - Activation store
     - 448
     - 0
     - +88.6
     - 0
   * - Result port
     - 584
     - 0
     - +109.3
     - 0
   * - Result buffers
     - 1,128
     - 0
     - +132.4
     - 0
   * - Weight store
     - 832
     - 0
     - +132.7
     - 0
   * - Pass control
     - 406
     - 0
     - +192.7
     - 0
   * - Realignment
     - 401
     - 0
     - +237.9
     - 0
   * - Layer scheduler
     - 182
     - 0
     - +284.7
     - 0
   * - Output ports (320 ps budget)
     - 79
     - 0
     - +285.5
     - 0
   * - Signature
     - 262
     - 0
     - +378.8
     - 0
   * - Launched at an SRAM
     - 121
     - 32
     - -18.1
     - -212.9
   * - Captured at an SRAM
     - 744
     - 0
     - +419.9
     - 0

The 65 failing lane endpoints are the product-sum registers behind the
weight SRAMs, so the weight SRAMs' read data and the accumulators account
for all but the requantizer's 17.

The 20 worst paths
------------------

All 20 are LVT throughout and end in a lane's accumulator (14), a lane's
product sum (2) or the second requantizer's rounding register (4):

* product_first into the accumulator (7 of 20, slack -23.5 to -17.7 ps): 21
  cells, 9 of them FAx1 and 2 MAJx2, 655 to 660 ps of cell delay and 4 ps
  of wire. The first-step flag selects zero at the adder's input, so it
  passes the whole carry chain;
* product_sum or the accumulator's own low bits into the accumulator (6,
  -19.9 to -17.6 ps): 21 to 24 cells, 6 to 9 FAx1, 676 to 705 ps of cells
  and 2.4 to 4.2 ps of wire;
* realignment's shift into the second requantizer's rounding (4, -21.0 to
  -17.7 ps): 19 cells, 8 FAx1, 671 to 675 ps of cells;
* the weight SRAM's read data into a product sum (2, -18.1 and -17.6 ps):
  the SRAM's access at its derated typical view and 15 cells, 585 to 593 ps
  of cells.

The wire figures count the delay from each driver's pin to its loads' pins;
the load of the wires is in the cells' delays. Wire is under 1% of every
path, so placement moves these paths little. Synthesis built the 24-bit
accumulate as a chain of full-adder cells, because the standard grade's
888.8 ps left time for it.

Weight SRAM read path and clock lead
------------------------------------

The weight SRAMs hang on the earliest tap of the tile's tree, so they
launch their read data ahead of the product-sum registers' clock. The lead
is the mean late clock arrival of the 3,819 register clock pins less that
of the SRAM's clock pin.

.. list-table:: Clock lead of the weight SRAMs
   :header-rows: 1

   * - SRAM
     - Lead at SS
     - Lead at FF
   * - ``weights.memory_a``
     - 92.5 ps
     - 52.4 ps
   * - ``weights.memory_b``
     - 96.8 ps
     - 57.3 ps

With that lead the read data still miss the product sums by up to 18.1 ps
at SS, on 32 endpoints. These figures rest on the SRAM's typical-only view
with its 10% derate, so they are estimates.

Top by unit
-----------

The top times each tile by its SS view, so its endpoints are the spine's
registers, the tiles' input pins and the ports.

.. list-table:: Top setup at SS, 800 ps, WNS in ps
   :header-rows: 1

   * - Unit
     - Endpoints
     - Base
     - ECO revision
   * - Tile inputs
     - 552
     - +65.0
     - +65.1
   * - Ingress, splitter and packet decoder
     - 2,729
     - +65.7
     - +65.7
   * - Link and result stations
     - 6,528
     - +69.3
     - +69.3
   * - Egress and merge
     - 1,076
     - +81.3
     - +22.9
   * - Error collector and reporter
     - 752
     - +99.7
     - +99.7
   * - Output ports
     - 267
     - +140.2
     - +142.6

The worst base paths are a result station's ``in_ready`` into a tile's
``result_ready`` (11 buffers, 52 ps of wire, the largest wire share of any
level at 17%) and the packet decoder's payload flag into the splitter's
link data (14 cells). No top endpoint fails.

Stream ports
------------

The top's ports at the fast grade's budgets, from ``make eco-ports``
(layout timer, sign-off's parasitics):

.. list-table:: Port setup slack at SS (ps)
   :header-rows: 1

   * - Layout and budgets
     - ``in_``
     - ``in_ready``
     - ``out_``
     - ``out_ready``
   * - Base at 356 ps (standard)
     - +223.0
     - +239.1
     - +148.9
     - +135.1
   * - Base at 320 ps (fast)
     - +170.2
     - +186.3
     - +96.1
     - +82.3
   * - Base at 416 and 401 ps (fast)
     - +74.2
     - +90.3
     - +15.1
     - +1.3
   * - ECO revision at 416 and 401 ps (fast)
     - +74.2
     - +89.7
     - +171.0
     - +23.7

The ECO revision's worst fast path is ``out_ready`` into the egress clock
gate's enable, 4 cells after the pin buffer. Sign-off gives it +25.7 ps,
where the layout timer gives +23.7 ps. Hold at FF is as at the standard
grade, because the period does not enter it.

Threshold swap alone
--------------------

``check/speed/vt_swap_trial.tcl`` reads revision B's placed tile
(``3_place.odb``, ideal clocks, no early SRAM clock yet) with both LVT and
SLVT libraries and the fast grade's constraints, and gives every LVT logic
cell on a path under +10 ps its SLVT twin, in rounds, with no other change.

.. list-table:: Threshold trial at placement
   :header-rows: 1

   * - Step
     - Setup WNS
     - Failing endpoints
     - SLVT cells
   * - Before
     - -79.7 ps
     - 259
     - 0
   * - After 8 rounds
     - +10.4 ps
     - 0
     - 2,521 of 19,833 (12.7%)

The swap alone closes the placed tile with about a third of the 35%
allowance. The threshold moves of the layout tool's own timing repair,
asked for alone, changed no cell on the same database (see the notes in tools/),
so the trial swaps by its own script.

What was not checked
--------------------

Hold after a threshold swap, power and the scan shift with SLVT cells were
not measured here; the trial stops at placement. The cluster was not timed
flat at 800 ps in this record.
