Isfahan-NPU integration notes
=============================

Isfahan-NPU is delivered as a hard macro, ``npu_cluster``, that you place
four times in the SoC. It has one supply domain and two clocks, takes a
256-bit packet stream on its west edge, delivers a 256-bit result stream at
its east end and reports errors on its south edge. Its ports, packets and
reset behaviour are given in "Isfahan-NPU interface", and its floorplan and
budgets are derived in "Isfahan-NPU specification". These notes collect
what you need to place, connect and time it.

The base revision has the result pins on the north edge. The ECO revision
(``cluster_eco``) moves them to the east edge and tightens the stream
budgets, and is the one to use with the revised SoC floorplan. Revision D
(release 1.6) is the current one. Each of its two configurations is one
layout signed off at two grades: the standard grade with ``clk_core`` at
888.8 ps (1.125 GHz) and the fast grade at 800 ps (1.25 GHz), as are
revision C's (release 1.5). Revisions B (release 1.4) and A (release 1.3)
are signed off at the standard grade only (see `Revisions`_).

Views
-----

``make views`` builds the views of the tile and of both cluster revisions
from a checkout and the installed tools, into ``build/tile/views/``,
``build/cluster/views/`` and ``build/cluster_eco/views/``. None of them is
committed. Each cluster set also holds the tile's netlist, timing views and
parasitics, since the cluster's netlist places the tile eight times.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Files
   * - GDS
     - The full layout, with the eight tiles merged in
     - ``npu_cluster.gds``
   * - LEF
     - Outline, signal and supply pins, and obstructions on M1 to M7. The
       reserved M7 tracks are left open for your feedthroughs.
     - ``npu_cluster.lef``
   * - Liberty
     - Timing of the ports, with the clock insertion delay in the arcs,
       written one corner a session, without derates or port drivers, and
       with two inputs of one gate on one net timed one by one, as
       OpenSTA times them
     - ``npu_cluster_SS.lib``, ``_TT``, ``_FF``
   * - Netlist
     - The routed Verilog netlist, fill, tap and decap cells included
     - ``npu_cluster.v``, ``npu_tile.v``
   * - SPEF
     - Parasitics of the routed wires, from the kit's one set of extraction
       rules, so that one file serves every corner
     - ``npu_cluster_SS.spef``, ``_TT``, ``_FF``
   * - SDC
     - The constraints of each mode at each grade, with the reference
       registers of the port budgets written out
     - ``npu_cluster_func_standard.sdc``, ``npu_cluster_shift_standard.sdc``,
       ``npu_cluster_func_fast.sdc``, ``npu_cluster_shift_fast.sdc``

The Liberty views hold no period, so each corner's view serves both grades,
and you take the grade from its SDCs. ``make check-views`` reads each set
back at both grades. The netlist, the cells' Liberty, the SPEF and the
grade's ``func`` SDC must give the worst setup slack at SS and the worst
hold slack at FF of that grade's sign-off run within 5 ps, in OpenSTA. The Liberty view of
each corner must give the netlist's slack at every port within 5 ps, with
nominal delays and the budgets counted from the clock port, the two reset
ports left out because a view cannot carry their bound. The LEF's outline
and pins must agree with the final DEF in names, layers and rectangles. The
shift-mode SDC and the GDS are not read back, and the tile's views at the
cluster level are used by sign-off, not checked by this script. Every SS
and FF figure rests on the SRAMs' typical-only views with a 10% derate.

Floorplan and pins
------------------

The outline follows from the tile outline of the first synthesis, and the
LEF view gives it. The estimate that the floorplan starts from, and the pin
counts of each edge, are in "Isfahan-NPU specification" (section
Floorplan). The pins stand on these edges:

* west, within the height of the central spine: the input stream
  (``in_``), both resets, ``scan_en`` and the scan chains,
* north, 335.820 um from the west edge on M5, in the mouth of the channel
  between tile columns 1 and 2: ``clk_core``,
* north, at the east end: the result stream (``out_``) in the base
  revision,
* east, within the spine's height: the result stream in the ECO revision,
* south, in the mouth of the centre channel of the south row: the error
  interface (``err_``) and ``clk_safety``.

The cluster routes on M1 to M7, and M8 and above are yours. M7 is vertical.
Every third M7 track, counted from the first track at the west edge, is
kept free for your feedthroughs, which gives you a track every 0.192 um.
Place the cluster so that these tracks fall on the SoC's feedthrough tracks
(the cluster then moves in steps of 0.192 um). The cluster's wires on the
neighbouring tracks are at minimum spacing, so your feedthroughs on the
reserved tracks must be minimum-width (0.032 um).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk_core``
     - 888.8 ps (1.125 GHz) at the standard grade, 800 ps (1.25 GHz) at
       the fast grade
     - 10 ns (100 MHz)
     - North edge
   * - ``clk_safety``
     - 5.0 ns (200 MHz)
     - 10 ns (100 MHz)
     - South edge

The two clocks are asynchronous, and you may drive them from unrelated
sources with any phase. The cluster was timed with a clock uncertainty of
27 ps for setup and 8 ps for hold, which must cover the jitter of your
clocks.

Inside, ``clk_core`` drops down its channel to the middle of the spine and
spreads east and west from there. The table gives the mean insertion delay
from each clock pin to the registers, and the port skew, which is the
farthest that a register on a stream or error port lies from that mean
arrival. The port budgets count from the mean arrival. The tiles' clock
pins are reached earlier by their own trees' insertion delay (178.0 ps at
SS in revision D, 178.5 ps in revision C), so the tile registers line up
with the spine's. The worst clock slew at a register is 29.8 ps at TT. The
figures are those of revision D's base in its sign-off runs (runs, Repairs
1), whose worst port skew over the three corners is 18.6 ps in both modes,
and its ECO revision keeps the same tree. The tree is the same at both
grades. The Liberty views carry the insertion delay in their arcs, so read
revision D's views, not revision C's.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner (mean insertion delay)
     - ``clk_core``, revision D
     - ``clk_safety``, revision D
     - ``clk_core``, revision C
     - ``clk_safety``, revision C
   * - SS
     - 424.7 ps
     - 112.8 ps
     - 422.1 ps
     - 133.6 ps
   * - TT
     - 320.8 ps
     - 84.3 ps
     - 322.2 ps
     - 100.3 ps
   * - FF
     - 261.6 ps
     - 68.5 ps
     - 265.0 ps
     - 81.4 ps

Resets
------

``rst_core_n`` and ``rst_safety_n`` are active low and asynchronous at the
pins. Both edges are synchronized inside, so you may assert and release them
at any time. Follow these rules:

* Keep both clocks running while either reset is asserted, because every
  flop is reset synchronously.
* Hold ``rst_core_n`` for at least 16 ``clk_core`` cycles and
  ``rst_safety_n`` for at least 6 ``clk_safety`` cycles. The two resets may
  be asserted alone or together.
* A core reset alone clears the spine and every tile. A record that is
  crossing to the safety side is delivered whole or lost whole. A safety
  reset alone clears the error reporter, and a record that was presented
  and not taken is presented again after it. "Isfahan-NPU interface"
  (section Resets) gives the cycles in which each port's handshake falls
  and rises.
* Send a one-beat ``NOP`` as the first packet after every core reset. The
  decoder drops beats up to and including the first one with ``in_last``.
* Load the weights again after a core reset. The SRAMs keep their contents,
  but the tiles mark them invalid.
* Expect a transfer in flight when a reset starts to be lost. ``in_ready``
  and ``out_valid`` stay low while the core logic is in reset, and
  ``err_valid`` while the safety logic is.

Port budgets
------------

Each budget is the part of the clock period that your logic and wires
outside the cluster may use. It applies in both directions to every port of
the interface, so ``in_ready`` has the input stream's budget and
``out_ready`` the result stream's. The budgets are counted from the mean
clock arrival at the cluster's port registers, and assume a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load at each port.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Interface
     - Clock
     - Base revision
     - ECO revision
   * - ``in_``
     - ``clk_core``
     - 356 ps (standard grade), 320 ps (fast grade)
     - 462 ps, 416 ps
   * - ``out_``
     - ``clk_core``
     - 356 ps, 320 ps
     - 445 ps, 401 ps
   * - ``err_``
     - ``clk_safety``
     - 2.5 ns
     - 2.5 ns

The cluster meets them at SS, 0.63 V, 100 C with 5% OCV, and meets hold
also at FF, each grade at its own budgets. Every data input, ``out_ready``
and ``err_ready`` included, and both reset inputs,
meets a ``BUFx4_ASAP7_75t_L`` next to its pin (1.9 um away on the median,
21.4 um at most on the west edge, 34.3 um for ``out_ready`` of the base
revision, whose pin lies over the north-east tile), so the pin capacitance
of the Liberty views is that buffer's input and a short wire. Behind the
buffer each ``in_`` input reaches a flop through buffers alone, and
``in_valid`` also through the gate of its flop's enable and reset; every
``out_`` and ``err_`` output comes straight from a flop.

Error interface
---------------

The error interface runs on ``clk_safety``. The cluster presents one record
at a time with ``err_valid`` and waits for ``err_ready``. The record format,
the nine sources and the ``ERR_ENABLE`` register are described in
"Isfahan-NPU interface" (section Error records). A record takes about 25
core cycles to cross from the core domain when ``err_ready`` is high. You
may hold ``err_ready`` low as long as you need. Events that arrive meanwhile
are counted into the next record and are not lost, although a count
saturates at 255.

Scan
----

The cluster has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``,
all on the west edge. In the ``shift`` mode both clock pins carry a 100 MHz
shift clock and ``scan_en`` is high. ``scan_en`` is static and is not timed
as a signal that switches between clock edges, so change it only while both
clocks are stopped. Shift mode leaves every register undefined, and the
rules of the error crossing hold in the ``func`` mode only, so assert both
resets before you return to the ``func`` mode. Every chain is built from
ASAP7's ``SDFHx1``, whose only output is inverted, so a chain inverts its
data once for each flop.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Chains
     - Flops
     - Path
   * - 0 to 15
     - 2,113 (even) and 2,114 (odd)
     - Chains ``2t`` and ``2t + 1`` run through the 1,900-flop and
       1,901-flop chains of tile ``t`` and then through 213 top flops next
       to the tile's scan output, on ``clk_core``
   * - 16
     - 2,109
     - The other ``clk_core`` flops of the top
   * - 17
     - 157
     - The ``clk_safety`` flops of the top

A full load of the longest chain takes 2,114 cycles, 21.1 us at 100 MHz.
Revision A's chains are longer (2,546 flops for chains 0 to 15 through
2,360-flop tile chains and 186 top flops, and 2,542 for chain 16), so a
test program is tied to the revision that it was made for.
The scan shift simulation of the project shifts a pattern through every
chain of the final netlist and checks its length and polarity.

ECO revision
------------

The ECO revision is a script on the routed base database. It keeps the
clock tree, every flop and the tile layouts, changes at most 1,500 cells, is
proved equivalent to the RTL and is signed off again. From the outside it
differs from the base revision in two ways:

* the result stream and its handshake stand on the east edge, within the
  spine's height, in the NoC router's port order given in "Isfahan-NPU
  specification" (section ECO revision),
* the input delay budget is 462 ps and the output delay budget 445 ps.

The outline, the other pins, the clocks, the resets and the scan chains are
the same in both revisions. On revision D's base the ECO moves 267 cells and
removes 1,075, 1,342 of the 1,500 that it may change, and adds none. On
revision B's base it moved 267 and removed 1,027 (1,294). On
revision A's base it moved 267, removed 1,182 and added 31 hold buffers
(1,480).

The table gives the worst slack of each stream port group at SS and its
hold at FF, as the layout tool times the final databases with sign-off's
parasitics (``make eco-ports``), for revision B. Sign-off's whole runs give
the worst setup slack of each configuration, +136.0 ps for the base and
+70.5 ps for the ECO revision, both on the path from ``out_ready`` to the
egress skid buffer's clock gate (cluster sign-off 9), against +102.5 ps and
+12.7 ps in revision A.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision, check
     - ``in_``
     - ``in_ready``
     - ``out_``
     - ``out_ready``
   * - Base, setup at SS (356 ps)
     - 223.0 ps
     - 239.1 ps
     - 148.9 ps
     - 135.1 ps
   * - Base, hold at FF
     - 5.0 ps
     - 63.1 ps
     - 70.1 ps
     - 45.9 ps
   * - ECO, setup at SS (462 ps in, 445 ps out)
     - 117.0 ps
     - 132.5 ps
     - 215.8 ps
     - 68.5 ps
   * - ECO, hold at FF
     - 4.0 ps
     - 53.2 ps
     - 16.1 ps
     - 32.4 ps

Revisions
---------

You order a configuration of a revision, and for revisions C and D also a
grade. Revision D (release 1.6) has two configurations, ``cluster`` and
``cluster_eco``, each signed off at the standard and at the fast grade on
one layout, and so has revision C (release 1.5). Revision B (release 1.4)
has the same two at the standard grade, with the error enable fix in their
RTL. Revision A (release 1.3) has four,
two of them with the fix in metal. Every
configuration of a revision shares its tile layouts, outline, clocks, resets
and scan chains, and the configurations differ in the result pins and
budgets and in the error enable.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - Revision
     - Configuration
     - Made from
     - Result pins and budgets
     - Error enable
   * - D
     - ``cluster``
     - RTL of release 1.6, laid out for the fast grade
     - North edge, 356 ps (standard) or 320 ps (fast)
     - No ``CONFIG`` packet can silence reporting
   * - D
     - ``cluster_eco``
     - Routed ``cluster`` of revision D
     - East edge, 462 and 445 ps (standard) or 416 and 401 ps (fast)
     - No ``CONFIG`` packet can silence reporting
   * - C
     - ``cluster``
     - RTL of release 1.4, laid out for the fast grade
     - North edge, 356 ps (standard) or 320 ps (fast)
     - No ``CONFIG`` packet can silence reporting
   * - C
     - ``cluster_eco``
     - Routed ``cluster`` of revision C
     - East edge, 462 and 445 ps (standard) or 416 and 401 ps (fast)
     - No ``CONFIG`` packet can silence reporting
   * - B
     - ``cluster``
     - RTL of release 1.4
     - North edge, 356 ps
     - No ``CONFIG`` packet can silence reporting
   * - B
     - ``cluster_eco``
     - Routed ``cluster`` of revision B
     - East edge, 462 ps in, 445 ps out
     - No ``CONFIG`` packet can silence reporting
   * - A
     - ``cluster``
     - RTL of release 1.2
     - North edge, 356 ps
     - Release 1.2 (erratum below)
   * - A
     - ``cluster_eco``
     - Routed ``cluster`` of revision A
     - East edge, 462 ps in, 445 ps out
     - Release 1.2 (erratum below)
   * - A
     - ``cluster_metal``
     - Routed ``cluster`` of revision A, metal only
     - As ``cluster``
     - No ``CONFIG`` packet can silence reporting
   * - A
     - ``cluster_eco_metal``
     - Routed ``cluster_eco`` of revision A, metal only
     - As ``cluster_eco``
     - No ``CONFIG`` packet can silence reporting

Choose the edge and budgets from your floorplan and the grade from your
clock, and then order that configuration of revision D. A part of the fast
grade also meets the standard grade's limits, since both are signed off on
the same layout. If you order revision A, take the metal
configuration of the pair, unless you need the behaviour of release 1.2. No
port or register tells the revisions or configurations apart, so the part
number must. "Isfahan-NPU interface" (section Error enable) gives the rule
of every configuration with the fix, and what a source-8 event means there.

Errata of revisions A, B and C. Their RTL has four faults that revision D
mends, in every configuration:

* A ``WEIGHTS`` or ``CHECK_WEIGHT`` packet sent right behind a one-word
  ``ACTIVATIONS`` packet (K = 8, N = 1) takes its first payload word early,
  and a layer tile of that tile that then waits for a result buffer is
  discarded. As a workaround, send a new layer's weights only once the
  results of the layer before have left the cluster.
* A ``TILE`` header that fails a check waits for a tile that holds its
  link, so the input stream stalls and the packet error is reported late.
* Both signatures start each layer tile at zero, so a fault in a pass's K
  or N copy that keeps N x K goes undetected when the extra pixels are
  zero.
* Layer tiles of K = 8 with N = 1 run at 16/20 of full rate.

Erratum of revision A's ``cluster`` and ``cluster_eco``. One ``CONFIG``
packet that clears ``ERR_ENABLE``, whether corrupted upstream or sent by
faulty software, silences every error source, the decoder's packet errors
included, and no record tells the safety island. As a workaround, have the
host send a checker self-test packet to each tile at a fixed interval, and
have the safety island expect that tile's discard in a record within a set
time. A missing record then shows that reporting is off, and you restore it
with a ``CONFIG`` packet or a core reset. The erratum and its workaround
apply to these two configurations only, and to release 1.2. "Isfahan-NPU
interface" (section Error enable of revision A's base and ECO revisions)
gives their rule.

Each metal configuration of revision A keeps every cell of its start in the
same place and of the same master, and changes only wires and vias. The XOR
of its stream with its start's (``make metal-layers`` at commit 44b1dda)
finds changes on M2, M3 and M4 and on V1, V2 and V3, so a metal
configuration needs these six masks remade. M1, V4 and every layer above it
are the same, and sign-off holds them (the Metal 1 record in runs/).

The metal fix takes 14 spares, the same in both metal configurations. The
table lists them and what each group has left. Every other group keeps its
13 cells, and group 08's tie-low still ties its group's free inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Group
     - Used
     - Left
   * - 03
     - ``OAI22x1``, ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``INVx2``
     - ``NAND2x1``, ``INVx2``, ``XOR2x1``, ``BUFx4``, ``SDFHx1``, both ties
   * - 04
     - ``OAI22x1``, ``NAND2x1``, two ``NOR2x1``
     - ``NAND2x1``, two ``INVx2``, ``AOI22x1``, ``XOR2x1``, ``BUFx4``,
       ``SDFHx1``, both ties
   * - 05
     - ``OAI22x1``, two ``NOR2x1``
     - Two ``NAND2x1``, two ``INVx2``, ``AOI22x1``, ``XOR2x1``, ``BUFx4``,
       ``SDFHx1``, both ties
   * - 08
     - ``TIELOx1`` (its output now also ties one buffer input)
     - Every logic cell and the tie-high

In the metal configurations, between x = 100 um and 215 um on the spine
around the decoder, the nearest free ``NOR2x1`` or ``OAI22x1`` lies up to
76 um away and the nearest ``AOI22x1`` up to 40 um, against 27.75 um in the
base. A later fix there needs longer wires or a free cell of another kind.

Revisions B, C and D need no spare for the fix, so every spare of their two
configurations is free. The figures in the other sections of these notes are
revision D's unless they name another revision.

When you move from revision C to revision D, the outline, the pins and
their order, the budgets of both grades, the floorplan, the scan chains and
the spare plan stay as they were, and the following change:

* The function. The four faults of the errata above are mended, and K = 8
  with N = 1 runs at 16/17 of full rate.
* The timing views. The cluster's mean insertion delay of ``clk_core`` is
  424.7 ps at SS against 422.1 ps, and that of ``clk_safety`` 112.8 ps
  against 133.6 ps. Read the new views before you time the SoC again.
* The power. The cluster draws 569.8 mW at the standard grade and 610.4 mW
  at the fast grade on the workload at TT, about as revision C.
* The ECO revision's changes, 1,342 cells against 1,380, listed in
  ``signoff/cluster_eco_frozen.toml``.

When you move from revision B to revision C, the RTL, the outline, the pins
and their order, the standard grade's budgets, the floorplan, the scan
chains and the spare plan stay as they were, and the following change:

* The grades. Each configuration is signed off at 1.125 GHz and at
  1.25 GHz, with the budgets of the section Port budgets, and the views
  carry each grade's SDCs (``npu_cluster_func_standard.sdc``,
  ``npu_cluster_func_fast.sdc`` and the shift mode's pair). The Liberty
  views serve both grades.
* The timing views. The tiles' trees are 39 ps shorter at SS, and the
  cluster's mean insertion delay of ``clk_core`` is 422.1 ps at SS against
  442.8 ps. Read the new views before you time the SoC again.
* The cells. The tile uses SLVT for 11.6% of its cells, all of them logic
  on its late paths; the top is LVT.
* The power. The cluster draws 569.7 mW at the standard grade and 610.4 mW
  at the fast grade on the workload at TT, against revision B's 567.8 mW,
  so the current map of your grid analysis changes.
* The ECO revision's changes, 1,380 cells against 1,294, listed in
  ``signoff/cluster_eco_frozen.toml``.

When you move from revision A to revision B, the outline, the pins and their
order, the budgets and the floorplan stay as they were, and the following
change:

* The timing views. The tiles' trees are 24 ps longer at SS, the cluster's
  mean insertion delay of ``clk_core`` is 442.8 ps at SS against 416.6 ps,
  and the port skew stays within 13.3 ps. Read the new views before you time
  the SoC again.
* The power. The cluster draws 567.8 mW on the workload at TT against
  583.5 mW, and a tile 70.1 mW against 72.1 mW, so the current map of your
  grid analysis changes.
* The error enable, as given above, in both configurations.
* The scan chains, which are shorter (section Scan), so test programs made
  for revision A do not fit.
* The spares, all of which are free again.

Spare cells
-----------

Both levels hold spare cells, so that a logic fix found after the base
layers are made can be wired in metal alone. Each group holds two each of
``NAND2x1``, ``NOR2x1`` and ``INVx2``, one each of ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``BUFx4`` and the scan flop ``SDFHx1``, and a ``TIELOx1`` and a
``TIEHIx1``, all LVT. The tie-low drives every input of the group, the
outputs are open and the tie-high is a spare constant. The spare flop is
clocked by the level's core clock, on a leaf of the tree, so a fix that
takes it needs no clock wire. The cells are named
``spare_GG_KIND_N`` (``spare_07_nand2_1``, ``spare_07_tielo``), and the tie
net ``spare_GG_low``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 34 30

   * - Level
     - Groups
     - Cells
     - Places
     - Farthest cell from a spare of each kind
   * - Tile
     - 18
     - 234, 1.15% of 20,260
     - Two columns of four in each half, and one above each result buffer
       pair
     - 23.5 um outside the centre column, 39.1 um inside it
   * - Cluster
     - 27
     - 351, 1.43% of 24,546
     - Eighteen along the spine, three each in the channels of the error
       interface, of the clock trunk and of the base revision's result
       outputs
     - 27.6 um
   * - ECO revision
     - 27
     - 351, 1.49% of 23,519
     - As in the base
     - 27.6 um

``make check-spares-tile``, ``check-spares-cluster`` and
``check-spares-eco`` list every group with its places and give these
distances, and fail when a spare is missing, unplaced, connected or moved.
The tile's centre column holds no group, because its routing is the most
crowded of the tile, so a fix there reaches a spare by a longer wire. The
pictures ``runs/tile_spares.png`` and ``runs/cluster_spares.png`` mark the
groups.

To use a spare in a metal-only change, work on the routed database of the
level:

#. Pick the nearest spare of the kind that the fix needs.
#. Clear dont_touch on it and on its tie net, take the inputs that the fix
   uses off the tie net and connect them and the output to the fix's nets.
   Leave the replaced cell in place with its output open and its inputs on
   a tie.
#. Destroy the wires of every net whose pins changed, and route them again
   incrementally (global routing with ``-start_incremental`` and
   ``-end_incremental``, then detailed routing).
#. Sign the result off with a ``[frozen]`` table that keeps
   ``base_layers``, which holds every cell and fill cell in its place.

A fix inside a tile changes its metal layers alone, and its pins stay, so
the cluster takes the new tile GDS and views without moving a cell. Read the
new timing views before you sign the cluster off again.

Power
-----

The cluster has one supply domain with the nets ``VDD`` and ``VSS``. Every
M7 supply strap of the cluster is a supply pin, and you connect your grid to
them from M8. The straps are minimum-width wires (0.032 um) on the free
tracks between the reserved ones, VDD and VSS side by side:

* two pairs every 84 tracks (5.376 um) over the whole die, counted from the
  west edge's first free track,
* a band over the centre line of each tile column, a pair on every free
  track pair within 1.6 um of the column's centre (x = 87.480, 253.368,
  419.256 and 585.144 um), over the full height of the die.

The tiles' own supply pins are on M6 inside the cluster and need no
connection from you.

The static IR-drop limit of 2% per rail is counted from the cluster's
supply pins, 1.0% in the cluster grid and 1.0% inside a tile, so your grid
above those pins must stay within the SoC's own share on top of these. Each
of the 64 SRAM macros is assumed to draw 3 mW on top of its Liberty power.
Revision D's cluster draws 569.8 mW on its workload at TT at the standard
grade, 563.0 mW of it in the eight tiles (70.4 mW each), and its grid drops
0.344%. At the fast grade it draws 610.4 mW, 75.4 mW a tile, and drops
0.382%, and a tile drops 0.975% inside against 0.909% (runs, Repairs 1).
Revision C's drew 569.7 mW, revision B's 567.8 mW and revision A's
583.5 mW, at the standard grade. The drop and
the power of the whole cluster are measured by the power and drop checks of
sign-off, with the activity of the cluster's workload run, and are recorded
in runs/.

What is estimated or unchecked
------------------------------

* The SRAMs have typical views only. Their timing at SS and FF is the
  typical view with a 10% derate of its delays and of its setup and hold
  checks, so every slack and every Liberty arc that
  passes through an SRAM is an estimate.
* The power and the IR drop assume 3 mW for each SRAM and come from the
  workload's activity at TT, without glitches.
* The DRC deck of the kit is run on a sample of windows of each die. On
  revision D's layouts the sign-off runs and further seeds judged 95 of the
  tile's 192 windows, 368 of the cluster's 1,836 and 676 of the ECO
  revision's, with no marker (DRC windows 5). On revision C's they judged
  145, 1,070 and 673 (DRC windows 4), on revision B's 145, 665 and 676
  (DRC windows 2), and on release 1.2's 995 of the cluster's. The windows that were not drawn, many of them over the tile's
  SRAMs, were not judged. The markers of the rules that stock blocks
  break too are not judged either.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins, and the tiles are traced to their pins, not inside.
