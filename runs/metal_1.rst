Metal 1: the error enable fix through the spares
=================================================

The metal revisions ``cluster_metal`` and ``cluster_eco_metal`` carry the
fix of RR-4 (section Metal revisions of "Isfahan-NPU specification"). Each is
made by ``eco/cluster_metal.tcl`` from the routed database of its start, the
base and the ECO revision of release 1.2, and both were made from the same
script without a change between them.

The script reads the start's DEF, finds the enable flops, the event register,
the enable's clock gate and the spare groups by query, and wires the fix. It
then turns every other net into special wires, so that the router leaves it
alone and sees its shapes as fixed, routes the touched nets on M2 to M4 and
splices their new wiring into the start's DEF. Each revision took under
10 s to patch and route, and the finish step checks the spliced layout with
the router's checker (no violation) before it writes the database and the
stream.

Development
-----------

Three layouts were made before the one that ships.

* The first grouped the bits by the places of their flops and tapped each
  bit's next value on the first net of M1 to M4 nearest the flop. The
  router left three end-of-line violations at a pin of group 03's second
  NAND2, which a held M2 wire hems in, against the NAND2's own output and
  then against another fix net. The join of the two eastern groups moved to
  group 04's NAND2, and the route closed.
* A trial sign-off of that layout failed setup at SS by 85.4 ps, from the
  core reset through bit 1's next value to the event register:

  ::

     fail setup/func/SS: -0.085389 ns (at least 0), u_core_reset.logic_reset_n$_SDFF_PP0_/QN to
     u_decoder.error_event$_SDFF_PP0_/D; 1 of 11969 endpoints miss, by 0.08539 ns in all

  The next values carry the core reset, which reaches them at 790 to 900 ps.
  Bit 1 had been tapped after three buffers (1,021 ps) and sent to the far
  eastern group, so its branch passed seven spare gates and two 37 um wires.
  The script now takes the earliest copy of each next value on M1 to M4 (bit
  1's NAND2 output, 898 ps) and joins each bit to the group nearest that
  copy's driver: bits 5, 6 and 7 in group 05, bits 0, 2 and 3 in group 04,
  bits 1 and 4 in group 03. The layout tool then gave +51.4 ps.
* A BUFx4 of group 04 on the 37 um wire to group 03 gained 14 ps and was
  taken out again, to keep the spare.

Fix
---

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
   * - 05
     - ``spare_05_oai22_0`` (bits 5 and 7 cleared), ``spare_05_nor2_0`` (bit 6),
       ``spare_05_nor2_1`` (none of 5, 6, 7 cleared)
   * - 04
     - ``spare_04_oai22_0`` (bits 2 and 3), ``spare_04_nor2_0`` (bit 0),
       ``spare_04_nor2_1`` (none of 0, 2, 3), ``spare_04_nand2_0`` (any of the six)
   * - 03
     - ``spare_03_oai22_0`` (bits 1 and 4), ``spare_03_nor2_0`` (no bit cleared),
       ``spare_03_nand2_0`` (``config_write`` inverted), ``spare_03_nor2_1`` (the event),
       ``spare_03_aoi22_0`` and ``spare_03_inv_0`` (the event register's D)
   * - 08
     - ``spare_08_tielo`` (enable bit 8 held set at the collector)

The fix touches 37 nets in each revision: 13 new nets, the eight enable
flops' inverted outputs (bit 2's after two buffers), the eight next values,
the two terms of ``config_write``, the event register's old D, the buffer
input cut from bit 8's chain and the tie-low nets of groups 03, 04, 05 and
08. None of the existing ones had a wire above M4. Their wire grew from
260.4 um to 958.4 um in ``cluster_metal`` (698.0 um added) and to 955.9 um in
``cluster_eco_metal`` (695.5 um added). ``make check-spares-metal`` and
``check-spares-eco-metal`` list the 14 spares as used and pass. The reach of
the spares left is 75.5 um for NOR2, 76.0 um for OAI22, 39.8 um for AOI22
and 37.4 um for the tie-low, and 26.2 um or less for the other kinds.

The picture shows the wires of M2 (blue), M3 (green) and M4 (red) that
``cluster_metal`` adds or changes, over the held wires of those layers in
grey, from x = 97.6 um to 324.6 um along the spine (``make pictures``).

.. image:: cluster_metal_fix.png
   :width: 700
   :alt: The metal fix's new wires on M2 to M4 along the decoder

``make metal-layers`` compares each stream with its start's:

::

   layers: 20/0 (M2) changed, 624 differing polygons, 4.8283 um2
   layers: 21/0 (V1) changed, 92 differing polygons, 0.0298 um2
   layers: 25/0 (V2) changed, 350 differing polygons, 0.1134 um2
   layers: 30/0 (M3) changed, 1154 differing polygons, 4.6876 um2
   layers: 35/0 (V3) changed, 410 differing polygons, 0.1771 um2
   layers: 40/0 (M4) changed, 628 differing polygons, 15.5706 um2
   layers: 6 of 40 layers changed: M2 V1 V2 M3 V3 M4

The ECO revision's comparison names the same six layers (699, 112, 374,
1,184, 406 and 621 polygons). M1, V4 and every layer above it are the same,
and each sign-off run's frozen check holds V4 to M9, the base layers, the
ports, pins, pin order, outline and clock tree against the start's DEF.

Proofs and benches
------------------

``make equivalence-cluster-metal`` and ``equivalence-cluster-eco-metal``
prove each routed netlist equal to the patched RTL, in 4 s each. The same
proof of ``cluster_metal`` against the RTL of release 1.2 finds the two
unequal, as it must. The bench's new run, error_enable, passes on the
patched copy and fails on the RTL of release 1.2 with 25 broken rules
(``make check-metal-bench-fails``); its first failure reads:

::

   ERROR error_enable: RULE clear tile 0 (ERR_ENABLE 1ff to 0fe): records give decoder 0, tiles 0 0 0 0 0 0 0 0,
   the rule gives decoder 1, tiles 0 0 0 0 0 0 0 0; records none

Six planted faults of the patched RTL (``tests/cases/error_enable_faults``)
each make the same run fail (``make check-error-enable-faults``):

::

   metal: any_change caught, 12 broken rules, first: RULE set every bit again (ERR_ENABLE 0fe to 1ff)
   metal: any_opcode caught, 11 broken rules, first: RULE every source enabled from reset, one discard on every tile under ERR_ENABLE 1ff
   metal: bit8_cleared caught, 1 broken rules, first: RULE clear bit 8 alone (ERR_ENABLE 17b to 07b)
   metal: decoder_gated caught, 10 broken rules, first: RULE clear tile 0 (ERR_ENABLE 1ff to 0fe)
   metal: no_reset_value caught, 25 broken rules, first: RULE every source enabled from reset, one discard on every tile under ERR_ENABLE 1ff
   metal: written_on_error caught, 3 broken rules, first: RULE after CONFIG of LENGTH 1 with a payload beat, one discard on every tile under ERR_ENABLE 0f0

They stand in for mutants of the changed lines, because sign-off's mutant
check drew none there: its 50 mutants on the patched copy are the base's.

The patched bench also changes one check of the malformed run, which had
asserted that bit 8 masks the decoder's packet errors. It now expects the
packet error written under ``ERR_ENABLE`` 0x0FD to be reported.

Timing of the fix
-----------------

``make metal-paths`` times every path through a used spare, one corner a
session, on the parasitics of each revision's sign-off run. The layout
tool's timer gives these figures; sign-off's own timer gave the worst setup
path of ``cluster_metal``, the same branch, +56.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``cluster_metal``
     - +51.4 ps
     - +297.9 ps
     - +434.9 ps
     - +120.8 ps
     - +82.3 ps
     - +56.9 ps
   * - ``cluster_eco_metal``
     - +54.1 ps
     - +299.8 ps
     - +436.4 ps
     - +121.4 ps
     - +82.7 ps
     - +57.2 ps

The worst setup path runs from the core reset synchronizer through bit 7's
next value, ``spare_05_oai22_0`` and five more spare gates to the event
register's D. The worst hold path runs from ``beat_data[36]`` of the ingress
through ``spare_03_oai22_0`` to the same D.

Revisions before and after
--------------------------

Sign-off's whole runs with ``--record`` (cluster and ECO revisions of
release 1.2 run again beside the metal revisions) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cluster``
     - ``cluster_metal``
     - ``cluster_eco``
     - ``cluster_eco_metal``
   * - Verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup slack at SS, TT, FF
     - +102.5, +212.0, +274.9 ps
     - +56.0, +212.0, +274.7 ps
     - +12.7, +124.8, +187.2 ps
     - +12.9, +124.3, +186.6 ps
   * - Hold slack at SS, TT, FF
     - +21.4, +14.4, +9.4 ps
     - +21.3, +14.4, +9.4 ps
     - +21.4, +14.4, +9.4 ps
     - +21.3, +14.3, +9.4 ps
   * - Cells changed against the start
     -
     - none added, removed, resized or moved
     - 31 added, 1,182 removed, 267 moved
     - none added, removed, resized or moved
   * - Signal wire, vias
     - 410,184 um, 293,298
     - 410,882 um, 293,954
     - 368,314 um, 279,048
     - 369,009 um, 279,722
   * - Power on the workload at TT
     - 583.52 mW
     - 583.53 mW
     - 583.28 mW
     - 583.29 mW
   * - Static IR drop
     - 0.296%
     - 0.296%
     - 0.296%
     - 0.296%
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The metal revisions' worst setup path at SS is the fix's slowest branch in
``cluster_metal`` and the ECO revision's ``out_ready`` path, +0.2 ps from its
start's, in ``cluster_eco_metal``. ``make own-checks-metal`` passed: scan
shift through all 18 chains, the reset from X on the patched RTL and on each
netlist, flat timing (``cluster_metal`` +43.0 ps setup and +21.3 ps hold at
SS, +8.1 ps hold at FF; ``cluster_eco_metal`` +12.5, +21.3 and +3.0 ps) and
both spare checks. The flat check first failed ``cluster_eco_metal`` by
4.1 ps of hold at FF on ``out_data``, because it counted the port budgets
from a tile register, which sign-off never sees. It now hides the tiles'
registers while it reads the SDC, as sign-off's view does, and the base's
flat figures stayed as they were.
