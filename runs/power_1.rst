Power 1: where release 1.3 spends its power and area
====================================================

This record measures the tile and the top of release 1.3 (commit 44b1dda)
before any change of revision B, on the sign-off runs of layouts that are
byte for byte those of release 4 and of tile sign-off 5 and cluster
sign-off 8. Power is taken at TT on the workload, with the
activity, parasitics and Liberty of sign-off's power check, by
``make power-split-tile power-split-cluster`` (``check/power``). Each
register's clock-pin power is its power with only the clock pin switching
(data, scan and output activities set to 0), and logic belongs to the unit
of the registers, macros or ports that it feeds. The split adds up to
sign-off's ``power_mw`` within 0.0002 mW in the tile and 0.0093 mW in the
top, where the layout tool also counts the nets that the tiles drive.

Power
-----

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Tile
     - Top
   * - SRAM macros (Liberty and 3 mW each), or the eight tiles
     - 61.536
     - 576.618
   * - Clock buffers and inverters
     - 1.426
     - 1.906
   * - Clock gates
     - 0.751
     - 0.096
   * - Register clock pins
     - 2.605
     - 1.138
   * - Registers, internal power of data
     - 1.328
     - 0.815
   * - Registers, switching of their outputs
     - 0.755
     - 0.202
   * - Logic of the MAC halves (A and B)
     - 3.379
     -
   * - Logic of the link and result stations, ingress and splitter
     -
     - 2.204
   * - Other logic
     - 0.268
     - 0.531
   * - Leakage of standard cells
     - 0.027
     - 0.037
   * - Total
     - 72.076
     - 583.530

The tile's standard-cell power, all but the SRAMs' own, is 10.540 mW. Of
it, the clock network (buffers, gates and register clock pins) takes
4.78 mW, 45%. The top's own standard-cell power is 6.911 mW.

The lanes dominate. Their 1,408 registers behind the lane clock gates run
97.1% of the workload's cycles, at 2 to 3 uW each (release 1.3's tile
sign-off, ``power/instances.tsv``)::

    half_a.lanes[].lane_unit.product0[]      128   0.322 mW   2.52 uW each
    half_a.lanes[].lane_unit.activation1[]    64   0.191 mW   2.99 uW each
    half_a.lanes[].lane_unit.weight0[]        64   0.187 mW   2.92 uW each
    half_a.lanes[].lane_unit.accumulator[]   192   0.387 mW   2.02 uW each

Each lane registers its own copy of the two activations, which are the same
in all eight lanes of a half, and its two 16-bit products, which the next
stage only adds. Its weights are registered from the weight SRAM's read
data, which already holds for the cycle.

Clock gating
------------

4,303 of the tile's 4,738 registers (90.8%) and 5,476 of the top's 5,702
(96.0%) sit behind one of 107 and 69 clock gates. The 48 lane gates run
97.1% of cycles, the decoder's word gates 24.8%, the activation data gates
12.1%, and the realignment, requantizer, signature and lane result gates
3%. 345 registers of the tile are clocked every cycle with outputs that
toggle in under 5% of cycles, 0.47 mW at their clock pins, the largest
groups being the result buffers' read and write address registers (56
bits), the passes' shift pipelines (30 bits) and the lane valid bits (48
bits). In the top they are 226 registers, 0.30 mW.

Cells, inverters and area
-------------------------

.. list-table:: Largest cell kinds of the tile
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - SDFHx1
     - 4,472
     - 1,630.0
     - 3.949
   * - AO32x1
     - 2,686
     - 313.3
     - 0.377
   * - FAx1
     - 1,520
     - 310.3
     - 0.791
   * - INVx1
     - 4,345
     - 190.1
     - 0.627
   * - HB1xp67
     - 702
     - 40.9
     - 0.023
   * - TIEHIx1
     - 256
     - 11.2
     - 0

The kit's scan flop has only a QN output. 2,688 inverters sit directly on a
QN in the synthesized tile and 2,659 in the layout (129.4 um2, 0.393 mW),
not the 4,400 that Tile synthesis 1 estimated. In the top they are 4,826 and
4,149 (184.8 um2). A trial synthesis that let registers store their
complement, and join where equal, left 1,456 fewer inverters in the
release RTL's layout and 3.9% less standard-cell power. On a trial of
revision B's RTL, the sign-off check that compares the netlist with the RTL
register by register then found 3,837 of 4,219 next states different, so
the registers keep the RTL's polarity.

.. list-table:: Standard-cell area by unit (um2)
   :header-rows: 1

   * - Tile unit
     - Area
     - Top unit
     - Area
   * - half_a, half_b
     - 825.1, 823.6
     - result stations
     - 875.7
   * - requantizer1, requantizer2
     - 311.0, 310.7
     - link stations
     - 639.7
   * - realign
     - 255.4
     - merge
     - 559.8
   * - buffers
     - 232.3
     - ingress
     - 496.5
   * - weights
     - 185.4
     - egress
     - 388.2
   * - port, decoder, activations
     - 157.1, 120.8, 83.6
     - splitter, collector
     - 363.9, 176.9
   * - other units
     - 266.9
     - other units
     - 419.9
   * - Total
     - 3,572.9
     - Total
     - 3,920.7

Hold cells
----------

The tile holds 853 cells from hold repair and the top 1,733. For each, the
table gives its start, the endpoint pin of least slack that it reaches, and
the mode and corner of least hold slack there. FF binds every one, and the
two modes give the same slack on every path between registers.

.. list-table:: Hold cells by what they fix
   :header-rows: 1

   * - Start to endpoint
     - Mode
     - Tile
     - Top
   * - Register to register D
     - func and shift
     - 497
     - 667
   * - Register to SRAM write data
     - func and shift
     - 122
     -
   * - Register to scan input (stitching)
     - func and shift
     - 98
     - 230
   * - Input port to register D
     - shift (tile), both (top)
     - 79
     - 556
   * - Tile output to register
     - func and shift
     -
     - 278
   * - Register to output port, and scan ports
     - func and shift
     - 57
     - 2

The least slack that a fixed endpoint keeps is 11 to 24 ps at FF, well above
the flow's 10 ps margin. The route stage's logs show why: after the setup
repair on global routes, the hold repair found 20 endpoints under the
margin in the tile (48 in the top) and still placed 415 cells (1,051 in the
top), because it also pads endpoints that meet hold narrowly, for crosstalk
and variation that sign-off does not model (``tools/README.rst`` holds the
tool's message). The tile's link inputs keep 0 ps of minimum delay in the
shift mode against 3 ps in the functional one, so the shift mode binds
there.

What this record did not measure
--------------------------------

Glitch power is left out, because the activity comes from a simulation
without cell delays, so each gate's enable duty equals the share of cycles
in which its clock runs. SRAM power is only what their Liberty and the
3 mW estimate give. The hold tables were timed by OpenROAD's timer on the
DEF, because the layout tool's delays of some multi-input cells came out up
to 28 ps from sign-off's at about 900 endpoints; every endpoint there is
within 0.1 ps of sign-off.
