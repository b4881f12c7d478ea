Repairs 1: four RTL faults and the SRAM check derate
====================================================

Four faults of revision C's RTL and one gap in its constraints were mended
together, because each changes what is laid out. Every RTL change has a
bench test that fails on the RTL before it (commit c5f9328) and passes
after it. The tile and the top were then built again from the RTL, the ECO
revision was made again from the new base, and every configuration was
signed off at both grades (Release 8).

Tests on the RTL before and after
---------------------------------

The new tests were run in the simulator and in sign-off's bench
(Verilator). The lines are the benches' own::

    weights_behind_load (tile): RULE the first WEIGHTS payload word waits until every
      loaded layer tile has been computed: taken at cycle 366 (last ACTIVATIONS word
      at E = 364, so E + 2) while layer tile 8 waited, which cannot be computed before
      cycle 431
    bad_header_held_link: LENGTH 600: 3 of 5 beats went in within 80 cycles, on 3
      consecutive cycles at most, while tile 0 held its link
    leading_zero_pixels: layer tile 0 sent data c980808080097467 keep 1 last 1 at cycle 63
    FIGURE k8_layer_tiles_per_19_cycles 3.800
    FIGURE k8_macs_per_cycle 102.40

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``weights_behind_load``, tile and cluster
     - FAIL: first ``WEIGHTS`` word taken at E + 2, the waiting layer tile
       discarded (at the cluster with 14 layer tiles held)
     - PASS
   * - ``bad_header_held_link`` (``LENGTH`` 600, ``COLUMNS`` 0, ``TYPE``
       7)
     - FAIL: 3 of 5 beats taken, no decoder event while ``out_ready`` is
       low
     - PASS
   * - ``leading_zero_pixels``
     - FAIL: released as pixel P
     - PASS: one empty transfer and a ``status_valid`` pulse
   * - ``rate_k8``, tile
     - FAIL: 3.800 layer tiles every 19 cycles (four every 20)
     - PASS: 4.471 (four every 17)
   * - ``rate_k8``, cluster
     - FAIL: 102.40 MACs a cycle
     - PASS: 120.47 MACs a cycle

Every existing test of both benches passed on the RTL before the changes
and after all of them.

A layer tile lost behind a one-word load
----------------------------------------

A one-word ``ACTIVATIONS`` packet claims its SRAM and ends its load in the
same cycle, so the scheduler's ``loading`` flag never rose and ``loaded``
rose only at the next edge. In that cycle the SRAM read as free and the
tile as idle, and the link decoder raised ``link_ready`` for the first
payload word of a ``WEIGHTS`` packet right behind it. That word cleared the
weights flag, and a layer tile that waited for a result buffer was then
discarded. The claim now takes the slot (commit e5d7928).

A failed ``TILE`` header behind a held link
-------------------------------------------

The packet decoder took a ``TILE`` header only with the splitter's
``word_ready``, even one whose checks failed and which goes to no tile.
While a tile held its link, such a header and its beats stalled the input
stream and the packet error was counted late. A header that fails a check
is now taken at once (commit 0318bf6).

Leading zero pixels in the signature
------------------------------------

Both signatures started at zero and the register is linear, so leading zero
pixels left it unchanged. Two passes with other K and N but the same
N x K then matched whenever the extra pixels were zero. The register now
starts each layer tile from all ones, and the specification's formula and
the tile model changed with it (commit a7a6e2d).

The rate at K = 8 with N = 1
----------------------------

An activation SRAM stayed taken while pass 2 was busy on it, although at
K = 8 pass 2 reads its one word at its first step, so layer tiles started 6
and 4 cycles apart in turn. A slot is now free once pass 2 has issued its
last read of it (commit 410f121). A trace of the scheduler in ``rate_k8``
then showed pass 1 waiting only for a result buffer, one cycle in every
17: a buffer is busy for D + N + 11 = 16 cycles and can be taken again in
the cycle after it is freed, one cycle later than full rate needs. The
specification's Throughput section gives this bound.

SRAM setup and hold
-------------------

The constraints derated the SRAMs' delays only, so their setup and hold
checks were timed at the library's 50 ps. A one-flop case on
``fakeram_256x128/we_in`` read 50.00 ps for both, and 55.00 ps with a
``-cell_check`` derate of 1.10 (late for setup, early for hold), in the
timing engine and in the layout tool alike. Both modes' constraints and the
flat timing now carry it (commit 948b66b).

New layouts
-----------

The whole build from the RTL took 7.5 minutes at eight threads. The tile
met timing at the routing stage with +36.3 ps at SS at 800 ps and +3.8 ps
of hold at FF in the layout tool's extraction, with the SRAMs' hold checks
at 55 ps. The ECO revision now moves 267 cells and removes 1,075 (1,342),
and repairs nothing.

Whole ``--record`` runs of ``tile`` and ``tile_fast`` passed, but for the
fast grade's power goal at the first run (75.359 mW against 75.328 mW).
The ``--record`` runs of the four cluster configurations (``--only
bench,size,timing,layout,levels,goals,frozen,macros``) passed, but for
the fast grade's power goals (cluster 610.42 mW against 610.351 mW, ECO
revision 610.08 against 610.075). Those goals are the measured totals of
the signed-off layouts, so they were set to the new totals, and
``tile_fast`` was run again whole and passed. The figures below are from
these runs, and ``make eco-ports`` on the same layouts with sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 7 (revision C)
     - Revision D
   * - Setup at SS, tile, standard / fast
     - +126.7 / +37.9 ps
     - +128.2 / +39.4 ps
   * - Setup at SS, cluster, standard / fast
     - +141.4 / +88.6 ps
     - +131.0 / +78.2 ps
   * - Setup at SS, ECO revision, standard / fast
     - +64.9 / +20.1 ps
     - +50.8 / +6.0 ps
   * - Hold at FF, tile, cluster, ECO revision
     - +5.1, +4.3, +4.4 ps
     - +3.5, +2.9, +3.0 ps
   * - ECO margins of the base at the fast grade (``in_``, ``out_``)
     - +177.1, +110.6 ps
     - +164.6, +122.4 ps
   * - Power, tile and cluster, standard / fast
     - 70.347 / 75.327, 569.74 / 610.35 mW
     - 70.376 / 75.359, 569.80 / 610.42 mW
   * - Standard-cell area, tile and top
     - 3,205.1, 3,857.3 um2
     - 3,194.2, 3,862.0 um2
   * - Static IR drop, tile and cluster, fast grade
     - 0.975%, 0.310%
     - 0.975%, 0.382%
   * - ECO changes
     - 1,380
     - 1,342
   * - Spare reach, top and ECO revision
     - 28.5 um
     - 27.2 um
   * - Flat timing, setup at SS standard / fast, hold at FF
     - +126.6 / +37.8 ps, +4.3 ps
     - +127.9 / +39.1 ps, +2.9 ps
   * - SLVT share of the tile
     - 11.6%
     - 15.8%
   * - Hold cells, tile and top
     - 247, 470
     - 271, 558

``make own-checks`` on the final layouts, with the flat timing on the
parasitics of these runs, passed every check: the scan shift of 2 and 18
chains, the reset from X on the RTL and the final netlists, the flat
timing at both grades, the targets, the SRAM port checker and the spares.
The hold cells are counted in the final DEF by the power tables' rule
(cells named ``holdN`` and delay cells).

The worst setup path of the fast grade's ECO revision runs from
``out_ready`` to the egress skid buffer at 401 ps, as in revision C, with
+6.0 ps left against +20.1 ps. The new top placed the egress gates
differently, and the farthest cell now lies 27.2 um from a tie spare, so
the spare check of the top and the ECO revision passes.
