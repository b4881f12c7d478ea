Runs
====

Each row is a run that decided something. Setup figures are at the slow
corner (SS) in functional mode, hold figures at the fast corner (FF). Up to
detailed routing they are the layout tool's own, after that sign-off's. The
layout pictures in this folder are drawn by ``make pictures`` from the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Tile synthesis 1 <tile_synthesis_1.rst>`_
     - synthesis, LANES = 8
     - -54 ps (estimate, no repair)
     - -1,596 ps
     - not timed
     -
     -
     - 19,815 cells, 8,206 um2 with macros
   * - `Tile placement 1 <tile_place_1.rst>`_
     - global and detailed placement
     - +33.6 ps (ideal clock)
     - 0
     - not timed
     -
     -
     - 20,844 cells, 55.5% of 15,866 um2
   * - `Tile clock tree 1 <tile_clock_1.rst>`_
     - clock tree and repair
     - +34.6 ps
     - 0
     - +10.0 ps
     -
     -
     - 22,980 cells, 57.1%
   * - `Tile routing 1 <tile_route_1.rst>`_
     - detailed route
     - +41.3 ps
     - 0
     - +8.3 ps
     - 0
     - 715 router violations, then 0
     - 23,695 cells
   * - `Tile sign-off 1 <tile_signoff_1.rst>`_
     - sign-off, OPEN
     - +47.2 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 23,695 cells, 3,706 um2
   * - `Tile sign-off 2 <tile_signoff_2.rst>`_
     - sign-off, PASS
     - +47.2 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 23,695 cells, 3,706 um2
   * - `Cluster placement 1 <cluster_place_1.rst>`_
     - global and detailed placement
     - +146.0 ps (ideal clock)
     - 0
     - not timed
     - 976 in a trial global route
     -
     - 14,334 cells, spine 14% full
   * - `Cluster clock tree 1 <cluster_clock_1.rst>`_
     - clock tree and repair
     - +22.0 ps (estimate)
     - 0
     - +10.0 ps
     -
     -
     - 139,614 um2 with the tiles
   * - `Cluster routing 1 <cluster_route_1.rst>`_
     - global route
     -
     -
     -
     - 1 edge over
     -
     -
   * - `Cluster routing 2 <cluster_route_2.rst>`_
     - detailed route
     - +38.0 ps
     - 0
     - +5.0 ps
     - 0
     -
     -
   * - `Cluster sign-off 1 <cluster_signoff_1.rst>`_
     - timing checks only
     - +112.9 ps
     - 0
     - +8.3 ps
     -
     -
     -
   * - `Cluster sign-off 2 <cluster_signoff_2.rst>`_
     - every check but drc
     -
     -
     -
     -
     - not run
     -
   * - `Cluster sign-off 3 <cluster_signoff_3.rst>`_
     - whole sign-off, FAIL (gatesim, ir)
     - +112.9 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 29,599 cells, 4,205 um2, 83.4% with the tiles
   * - `Cluster sign-off 4 <cluster_signoff_4.rst>`_
     - gate-level runs only
     -
     -
     -
     -
     -
     -
   * - `Tile sign-off 3 <tile_signoff_3.rst>`_
     - sign-off, PASS
     - +47.2 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 23,695 cells, 3,706 um2
   * - `Full sign-off 1 <signoff_all_1.rst>`_
     - make signoff from a clean checkout
     - +47.2 ps (tile), +112.9 ps (cluster)
     - 0
     - +8.3 ps
     - 0
     - 0
     - as the runs above
   * - `Cluster ECO 1 <cluster_eco_1.rst>`_
     - ECO routed, sign-off by groups
     - +32.6 ps
     - 0
     - +4.2 ps
     - 0
     -
     - 267 cells moved, 1,147 removed
   * - `Cluster clock tree 2 <cluster_clock_2.rst>`_
     - clock pin at the spine's middle, detailed route, sign-off of clocks and slack
     - +128.3 ps
     - 0
     - +7.9 ps
     - 0
     - 0 router violations
     - 140,193 um2 with the tiles
   * - `Tile clock tree 2 <tile_clock_2.rst>`_
     - clock tree, then routed and finished
     - +36.7 ps, +49.0 ps extracted
     - 0
     - +10.0 ps, +9.2 ps extracted
     -
     - 0
     - 447 hold buffers, 1,144 after routing
   * - `Cluster clock tree 3 <cluster_clock_3.rst>`_
     - clock tree, then routed and finished
     - +20.9 ps, +124.6 ps routed
     - 0
     - +10.0 ps, +7.2 ps routed
     - 0
     - 0
     - 948 hold buffers, 3,027 after routing, chains of 2,546
   * - `Cluster power grid 1 <cluster_grid_1.rst>`_
     - strap bands, routed, sign-off of grid, power, ir, slack, routing, clocks, then the decks
     - +88.8 ps
     - 0
     - +7.8 ps
     - 0
     - 0
     - IR drop 0.298% (was 1.51%)
   * - `Cluster sign-off 5 <cluster_signoff_5.rst>`_
     - whole sign-off, stopped after the logic checks and gate-level runs failed
     - +126 ps (layout tool)
     - 0
     - not judged
     - 0
     - not run
     - equiv 3 of 6, gate-level runs 9 of 18
   * - `Tile sign-off 4 <tile_signoff_4.rst>`_
     - sign-off, PASS
     - +52.0 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 22,417 cells, 3,585 um2
   * - `Cluster sign-off 6 <cluster_signoff_6.rst>`_
     - sign-off of both revisions, base PASS, ECO all but its stale pending row
     - +135.7 ps (base), +57.7 ps (ECO)
     - 0
     - +9.1 ps, +9.5 ps
     - 0
     - 0
     - IR 0.298%, 25,426 and 24,450 placed cells
   * - `Cluster ECO 2 <cluster_eco_2.rst>`_
     - ECO routed on the rebuilt base, then whole sign-off (cluster sign-off 6)
     - +57.7 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 267 cells moved, 976 removed
   * - `Hand-off views 1 <views_1.rst>`_
     - views of every level written and read back
     - +52.0, +136.1, +58.7 ps read back
     - 0
     - +10.2, +10.0, +10.0 ps read back
     - 0
     - 0
     - tile views miss by 0.68 ps at one port
   * - `Release 1 <release_1.rst>`_
     - make signoff from a clean checkout, release bars
     - +52.0, +135.7, +57.7 ps
     - 0
     - +10.2, +9.1, +9.5 ps
     - 0
     - 0
     - SIGNOFF PASS at every level; views read-back fails at one tile port
   * - `Hand-off views 2 <views_2.rst>`_
     - tile views timed as sign-off times them, cluster inputs buffered at their pins
     - +52.0, +105.6, +37.4 ps read back
     - 0
     - +10.2, +9.7, +9.7 ps read back
     - 0
     - 0
     - every set read back, worst port 2.81 ps
   * - `Cluster ECO 3 <cluster_eco_3.rst>`_
     - ECO routed on the rebuilt bases, then whole sign-off (cluster sign-off 7)
     - +37.4 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 267 cells moved, 1,132 removed
   * - `Cluster sign-off 7 <cluster_signoff_7.rst>`_
     - sign-off of every level, base and ECO PASS, own checks and views PASS
     - +105.6 ps (base), +37.4 ps (ECO)
     - 0
     - +9.7 ps, +9.7 ps
     - 0
     - 0
     - IR 0.298%, 26,348 and 25,216 placed cells
   * - `Release 2 <release_2.rst>`_
     - release 1.1, make signoff from a clean checkout, release bars
     - +52.0, +105.6, +37.4 ps
     - 0
     - +10.2, +9.7, +9.7 ps
     - 0
     - 0
     - SIGNOFF PASS at every level; own checks and views read-back PASS
   * - `Tile sign-off 5 <tile_signoff_5.rst>`_
     - tile with 18 spare groups, whole sign-off PASS
     - +43.0 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 22,055 cells (234 spares), 3,573 um2
   * - `Spares 1 <spares_1.rst>`_
     - spare groups placed three ways at the cluster, checked on every final layout
     -
     -
     -
     -
     -
     - tile 234 spares, 23.7 um reach outside the column; cluster 351, 26.7 um
   * - `Cluster sign-off 8 <cluster_signoff_8.rst>`_
     - both revisions on the bases with spares; mutants failed on the checker's scopes, then passed
     - +102.5 ps (base), +12.7 ps (ECO)
     - 0
     - +9.4 ps, +9.4 ps
     - 0
     - 0
     - IR 0.296%, 26,662 and 25,511 placed cells, ECO 1,480 changes
   * - `Release 3 <release_3.rst>`_
     - release 1.2, make signoff from a clean checkout, release bars
     - +43.0, +102.5, +12.7 ps
     - 0
     - +8.1, +9.4, +9.4 ps
     - 0
     - 0
     - SIGNOFF PASS at every level; own checks and views read-back PASS
   * - `DRC windows 1 <drc_windows_1.rst>`_
     - the deck again on release 1.2's layouts with further seeds
     -
     -
     -
     -
     - 0
     - tile 147 of 192 windows judged, cluster 995 of 1,836, ECO 550
   * - `Metal 1 <metal_1.rst>`_
     - error enable fix wired through 14 spares on both routed cluster databases; trial failed setup by 85.4 ps, then regrouped; whole runs of the four cluster revisions and the tile with ``--record``
     - +56.0 ps (metal), +12.9 ps (ECO metal); tile +43.0, cluster +102.5, ECO +12.7 ps
     - 0
     - +9.4 ps, +9.4 ps
     - 0
     - 0
     - SIGNOFF PASS for all five; 37 nets touched, 698.0 um of wire added, masks M2 to M4 and V1 to V3
   * - `Release 4 <release_4.rst>`_
     - release 1.3, make signoff from a clean checkout, release bars, five configurations
     - +43.0, +102.5, +12.7, +56.0, +12.9 ps
     - 0
     - +8.1 ps, +9.4 ps at every cluster revision
     - 0
     - 0
     - SIGNOFF PASS at every level; own checks, metal own checks and views read-back PASS; tile, cluster and ECO layouts equal release 1.2's
   * - `Power 1 <power_1.rst>`_
     - release 1.3's power, gating, cells, hold cells and area split by unit
     -
     -
     - 853 hold cells (tile), 1,733 (top)
     -
     -
     - tile 10.540 mW of standard cells, 3,572.9 um2; top 6.911 mW, 3,920.7 um2
   * - `Tile sign-off 6 <tile_signoff_6.rst>`_
     - revision B's tile, whole sign-off with ``--record``
     - +65.3 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 20,494 cells, 3,202.8 um2, 70.13 mW
   * - `Cluster sign-off 9 <cluster_signoff_9.rst>`_
     - revision B's base and ECO revision; record and levels failed, then recorded
     - +136.0 ps (base), +70.5 ps (ECO)
     - 0
     - +3.5 ps, +3.5 ps
     - 0
     - 0
     - 24,897 and 23,870 placed cells, 3,829.1 and 3,690.7 um2, ECO 1,294 changes
   * - `Power 2 <power_2.rst>`_
     - revision B's power, cells, hold cells and area, against Power 1
     -
     -
     - 256 hold cells (tile), 541 (top)
     -
     -
     - tile 8.476 mW (-19.6%), 3,202.8 um2 (-10.4%); top 6.758 mW, 3,829.1 um2
   * - `Release 5 <release_5.rst>`_
     - release 1.4 (revision B), make signoff from a clean checkout, release bars, three configurations
     - +65.3, +136.0, +70.5 ps
     - 0
     - +7.6 ps, +3.5 ps, +3.5 ps
     - 0
     - 0
     - SIGNOFF PASS at every level; own checks and views read-back PASS; layouts equal the working build's
   * - `DRC windows 2 <drc_windows_2.rst>`_
     - the deck again on revision B's layouts with further seeds
     -
     -
     -
     -
     - 0
     - tile 145 of 192 windows judged (75.5%), cluster 665 of 1,836 (36.2%), ECO 676 (36.8%)
   * - `Speed 1 <speed_1.rst>`_
     - revision B's routed layouts timed at 800 ps (fast grade), timing group only, and a threshold trial at placement
     - tile -23.5 ps, top +65.0 ps, ECO +25.7 ps
     - tile -1,432 ps (160 endpoints)
     - +7.6 ps, +3.5 ps, +3.5 ps
     -
     -
     - trial: SLVT swap alone took the placed tile from -79.7 to +10.4 ps with 12.7% SLVT
   * - `Speed 2 <speed_2.rst>`_
     - revision C: the plan's trials, the final flow's first sign-off runs and their fixes, the third attempt on the fast grade's ``out_`` margin, and whole or ``--record`` runs of all six configurations
     - tile +126.7 / +37.9 ps, cluster +141.4 / +88.6 ps, ECO +64.9 / +20.1 ps (standard / fast)
     - 0
     - +5.1 ps (tile), +4.3 ps (top), +4.4 ps (ECO)
     - 0
     - 0
     - tile 3,205.1 um2, 11.6% SLVT, 247 hold cells; top 3,857.3 um2, 470 hold cells; ECO 1,380 changes; base ``out_`` +110.6 ps at 320 ps; spare reach 28.5 um open
   * - `Release 6 <release_6.rst>`_
     - release 1.5 (revision C), make signoff from a clean checkout, release bars, six configurations
     - tile +126.7 / +37.9, cluster +145.2 / +86.9, ECO +60.4 / +15.6 ps
     - 0
     - +5.1 ps, +4.5 ps, +4.5 ps
     - 0
     - 0
     - SIGNOFF PASS for all six; own checks PASS but the spare reach of the top and ECO (28.5 um, open); views read-back PASS at both grades; superseded by release 7, whose top and ECO layouts close the ``out_`` margin
   * - `DRC windows 3 <drc_windows_3.rst>`_
     - the deck on revision C's layouts with further seeds
     -
     -
     -
     -
     - 0
     - tile 121 of 192 windows judged (63.0%), cluster 368 of 1,836 (20.0%), ECO 368 (20.0%); all three open
   * - `Release 7 <release_7.rst>`_
     - release 1.5 (revision C), make signoff from a clean checkout, release bars, six configurations, on the layouts that close the ``out_`` margin
     - tile +126.7 / +37.9, cluster +141.4 / +88.6, ECO +64.9 / +20.1 ps
     - 0
     - +5.1 ps, +4.3 ps, +4.4 ps
     - 0
     - 0
     - SIGNOFF PASS for all six; own checks PASS but the spare reach of the top and ECO (28.5 um, open); views read-back PASS at both grades
   * - `DRC windows 4 <drc_windows_4.rst>`_
     - the deck on release 7's layouts with further seeds
     -
     -
     -
     -
     - 0
     - tile 145 of 192 windows judged (75.5%), cluster 1,070 of 1,836 (58.3%), ECO 673 (36.7%); all three targets met
   * - `Repairs 1 <repairs_1.rst>`_
     - revision D: four RTL faults mended with a failing test each, the SRAMs' setup and hold checks timed at 55 ps, every level built again, ``--record`` runs of all six configurations and the own checks
     - tile +128.2 / +39.4 ps, cluster +131.0 / +78.2 ps, ECO +50.8 / +6.0 ps (standard / fast)
     - 0
     - +3.5 ps (tile), +2.9 ps (top), +3.0 ps (ECO)
     - 0
     -
     - tile 3,194.2 um2, 15.8% SLVT, 271 hold cells; top 3,862.0 um2, 558 hold cells; ECO 1,342 changes; base ``out_`` +122.4 ps at 320 ps; spare reach 27.2 um; K = 8, N = 1 at 16/17 of full rate
   * - `Release 8 <release_8.rst>`_
     - release 1.6 (revision D), make signoff from a clean checkout, release bars, six configurations
     - tile +128.2 / +39.4, cluster +131.0 / +78.2, ECO +50.8 / +6.0 ps
     - 0
     - +3.5 ps, +2.9 ps, +3.0 ps
     - 0
     - 0
     - SIGNOFF PASS for all six; own checks PASS, the spare checks included; views read-back PASS at both grades
   * - `DRC windows 5 <drc_windows_5.rst>`_
     - the deck on revision D's layouts with further seeds
     -
     -
     -
     -
     - 0
     - tile 95 of 192 windows judged (49.5%), cluster 368 of 1,836 (20.0%), ECO 676 (36.8%); the tile and cluster targets open, the ECO target met
