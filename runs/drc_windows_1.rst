DRC windows 1: the deck again on release 1.2's layouts with further seeds
=========================================================================

On ASAP7 sign-off's drc check runs the flow's KLayout deck on a sample of
the die's 10 um windows, 39 of the tile's 192 and 368 of the cluster's
1,836, and ``--seed`` draws another sample. The release review (RR-2) asked
for the union of judged windows to cover three quarters of the tile and
half of the base cluster, and for at least one further seed of the ECO
revision. The check was run again, each seed with its own ``--out``, on the
final layouts of the working build, whose DEF and GDS equal those of
release 3 byte for byte::

    signoff run -j N signoff/tile.toml --only drc --seed S --out build/signoff/tile_drc_seedS
    signoff run -j 3 signoff/cluster.toml --only drc --seed S --out build/signoff/cluster_drc_seedS
    signoff run -j 2 signoff/cluster_eco.toml --only drc --seed 1 --out build/signoff/cluster_eco_drc_seed1

``check/drc_windows`` places each run's window clips on the die's grid and
counts the union. Every run passed with no marker outside the rules that
stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - New
     - Union
     - Markers
     - Time
   * - Tile, sign-off run (no seed)
     - 39
     - 39
     - 39
     - 0
     - in tile sign-off 5
   * - Tile, seeds 1 to 4
     - 39 each
     - 23, 12, 9, 9
     - 92
     - 0
     - 199 to 211 s each at ``-j 6``
   * - Tile, seeds 5 to 8
     - 39 each
     - 3, 1, 7, 3
     - 106
     - 0
     - 203 to 283 s at ``-j 6`` and ``-j 4``
   * - Tile, seeds 9 to 14
     - 39 each
     - 0, 3, 1, 1, 1, 1
     - 113
     - 0
     - 266 to 601 s at ``-j 4`` and ``-j 2``
   * - Tile, seeds 15 to 28
     - 39 each
     - 1, 1, 1, 1, 3, 2, 1, 1, 0, 2, 1, 0, 0, 2
     - 129
     - 0
     - 112 to 137 s each at ``-j 12``, alone on the machine
   * - Tile, seeds 29 to 42
     - 39 each
     - 1, 1, 3, 1, 0, 2, 2, 0, 2, 1, 0, 1, 3, 1
     - 147 (76.6%)
     - 0
     - as above
   * - Cluster, sign-off run (no seed)
     - 368
     - 368
     - 368
     - 0
     - in cluster sign-off 8
   * - Cluster, seeds 1 and 2
     - 368 each
     - 175, 133
     - 676
     - 0
     - 48 minutes each at ``-j 3``, side by side
   * - Cluster, seeds 3 to 5
     - 368 each
     - 115, 102, 102
     - 995 (54.2%)
     - 0
     - 53 to 55 minutes each at ``-j 3``, side by side
   * - ECO revision, sign-off run and seed 1
     - 368 each
     - 368, 182
     - 550 (30.0%)
     - 0
     - seed 1: 75 minutes at ``-j 2``, beside other runs

The cluster's union passed half of the die after six runs. The ECO
revision's sign-off run is that of release 3. The tile's passed three
quarters after 43 runs. Its draws favour the windows that hold standard
cells: of the 122 windows that SRAMs cover less than half of, 106 were
judged, and of the 70 that lie mostly over SRAMs, 41. After the tenth run a
seed added one or two new windows, so the last 34 took 28 runs of about
two minutes each.
