Tile sign-off 6: revision B's tile
==================================

The tile of revision B was rebuilt from synthesis with the plan's items 1 to
7 (specification, section Power and area plan of revision B). Its first
whole run, at commit 754c767, passed every check but record, which held the
figures that the revision was made to move against release 1.3's::

    fail cell_area_um2: 3202.8, recorded as 3572.9 (within 71.5)
    fail power_mw: 70.133, recorded as 72.076 (within 1.44)
    fail setup_slack_ns: 0.065297, recorded as 0.042977 (within 0.0178)
    SIGNOFF FAIL tile (not signed off): 28 passed; failed: record

The whole run was then made again with ``--record`` on the same layout, at
``-j 4`` beside other runs, and gave::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the new one on ``power_mw`` (at most 70.495 mW). The worst
setup path is a lane's first-step flag into its accumulator (+65.3 ps), and
the read data of the weight SRAMs keep +70.7 ps into the product-sum
registers at SS and +138.4 ps of hold at FF, with the SRAMs clocked 82 to
86 ps ahead of the registers' mean at SS and 47 to 51 ps at FF (OpenROAD's
timer on sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 5 (release 1.3)
     - Tile sign-off 6 (revision B)
   * - Placed cells
     - 22,055, 234 of them spares
     - 20,494, 234 of them spares
   * - Cell area
     - 3,573 um2
     - 3,203 um2
   * - Utilization with the macros
     - 56.6%
     - 54.3%
   * - Setup slack at SS
     - +43.0 ps
     - +65.3 ps
   * - Hold slack at FF
     - +8.1 ps
     - +7.6 ps
   * - Hold cells and buffers
     - 853
     - 256
   * - Power at TT
     - 72.08 mW
     - 70.13 mW
   * - IR drop
     - 0.909%
     - 0.909%
   * - Mutants caught, coverage
     - 30 of 30, 20 of 20; 100% lines and branches
     - 30 of 30, 20 of 20; 100% lines and branches

The release latency stays 9 cycles and the throughput 18.002 GMAC/s. The
IR drop came out the same to three decimals; where its worst point lies was
not compared between the two runs.
