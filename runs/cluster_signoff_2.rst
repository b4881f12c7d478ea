Cluster sign-off 2: every check but drc
=======================================

With the timing checks clean, the routed cluster was judged by every check except drc, which
takes most of a run at a top. Seven failed::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 4 of 30514 loaded nets have no or partial parasitics (unrouted or open?):
            scan_in[8], scan_in[9], scan_in_8__buffered5368, scan_in_9__buffered5369
    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous)
            to g_tile[7].u_tile.scan_in[1] (clk_core)
    ERROR power        the parasitics do not fit the layout (net scan_in\[8\]_port5378 not found)
    ERROR ir           (the same)
    FAIL  gatesim      0 of 18 items passed
    FAIL  levels       fail npu_tile: build/signoff/tile_decks/report.json says PARTIAL
    ERROR record       runs/signoff.csv has no row for cluster

Causes and fixes
----------------

The input buffers of the clock stage were named after their ports, brackets included
(``scan_in[8]_port``). The SPEF and the netlist then disagree on whether the bracket is part of the
name, so parasitics, power and ir lost those nets. The buffers and their nets are now named with
the brackets taken out (``scan_in8_port``).

In functional mode the SDC takes every ``scan_in`` port as false, so sign-off treats chains 0 to 15,
which pass straight to the tiles' scan inputs, as asynchronous inputs. No flop in a tile reads its
scan input while ``scan_en`` is low, so the configuration now lists them as a static crossing in
functional mode, with that reason. Sign-off prints such an entry as not verified.

gatesim fails in every test from the random and all-ones start states, at cycle 0, on an
assertion of the tile's RTL (``activation_store.sv:60``, a slot written and read at once while
``rst_n`` is high). It fails on the synthesized netlist as well as on the final one, so it does not
come from the layout. levels found a partial run of the tile, and record needs a whole run with
``--record``.

After the name fix and the crossing entry, the failing checks were run again::

    PASS  crossings    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  power        4 of 4 items passed
            note: each npu_tile counts with the 72.52 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.5149 % (at most 1), 10.6 mV at g_tile[0].u_tile (87.48, 201.224)
            fail drop/VSS: 1.4916 % (at most 1), 10.4 mV at g_tile[0].u_tile (87.48, 200.84)

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - parasitics
     - FAIL (4 nets)
     - PASS
   * - crossings
     - FAIL (16 unlisted)
     - PASS
   * - power
     - ERROR
     - PASS, 587.4 mW
   * - ir
     - ERROR
     - FAIL, 1.51 % on VDD, 1.49 % on VSS
   * - gatesim
     - FAIL (0 of 18)
     - not run again

The drop
--------

The ir check draws each tile's 72.5 mW at one node, the tile's centre, and the worst drop of each
tile follows the distance from that centre to the nearest M7 strap group of the cluster grid:

.. list-table::
   :header-rows: 1

   * - Tile column
     - Centre x (um)
     - Nearest VDD strap (um)
     - Drop on VDD
   * - 0
     - 87.48
     - 1.19
     - 10.6 mV (1.51 %)
   * - 3
     - 585.14
     - 0.92
     - 9.2 mV (1.32 %)
   * - 1
     - 253.37
     - 0.42
     - 8.1 mV (1.16 %)
   * - 2
     - 419.26
     - 0.15
     - 5.8 mV (0.83 %)

Each tile has 1,120 V6 cuts per net under the straps, so the cuts themselves take under 1 mV. The
drop is the spread of 104 mA from one point through the tile's M6 pins to the nearest straps. A
strap group over each tile's centre, which the power grid of the floorplan would have to place,
is expected to bring every tile to about the 0.83 % of column 2. The grid was not changed here,
and the row in signoff/pending keeps the figure.
