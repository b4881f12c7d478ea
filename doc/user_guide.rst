Isfahan-NPU user guide
======================

The design is built at two levels. The tile (``npu_tile``) is hardened
once, and the cluster (``npu_cluster``) places it eight times around the
top logic. The integration ECO revision ``cluster_eco`` is made from a copy
of the routed cluster. One layout of each level is signed off at two
grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - Sign-off configurations
   * - standard
     - 888.8 ps (1.125 GHz)
     - ``signoff/tile.toml``, ``cluster.toml``, ``cluster_eco.toml``
   * - fast
     - 800 ps (1.25 GHz)
     - ``signoff/tile_fast.toml``, ``cluster_fast.toml``,
       ``cluster_eco_fast.toml``

The functional and shift constraints read the grade from the variable
``GRADE`` (``standard`` or ``fast``), and each sign-off configuration sets
it in its modes. The Makefile sets ``GRADE := fast`` for the flow, which
implements the fast grade, and ``SYNTHESIS_GRADE := standard`` for
synthesis. The tile's layout reads the LVT and SLVT libraries, while
synthesis maps to LVT alone and the top stays LVT. The reasons are given
in "Isfahan-NPU specification" (section Speed plan of revision C).

Requirements
------------

You need the following installed:

* the ASAP7 PDK of the OpenROAD flow scripts, found through ``$FLOW_HOME``,
* the sign-off command ``signoff``,
* Verilator, Yosys, OpenROAD, OpenSTA (``sta``), KLayout and Python 3,
* the synthesis, layout, simulation and equivalence tools, which
  the notes in ``tools/`` list with their versions and steps.

``.ci/run`` installs make, python3 and rsync where they are missing.

Building
--------

Every result is written under ``build/``, which can be a link to a folder
outside the checkout. ``make`` alone builds the tile up to placement, and
``make signoff`` builds every level. A stage reruns when the content of its
inputs or settings changes, not their dates, and then prints
``stamp: FILE changed``. ``THREADS`` (4 by default) pins the thread count
of the tools and sign-off runs, so that runs repeat.

Testing
-------

The test command is ``make ci``, which ``.ci/run`` calls. It runs these
side by side:

* ``make bench-tile`` and ``bench-cluster``, the benches of both levels
  at the standard grade with sign-off's ``lock``, ``design``, ``bench``,
  ``coverage`` and ``mutants`` checks,
* ``make bench-fast``, the benches of ``tile_fast`` and ``cluster_fast``
  with ``--only design,bench``,
* the flow's checks: the placed tile held to the layout's checks
  (``make ci-place``), its equivalence proof (``make equivalence-tile``),
  the floorplan and scan targets (``make check-floorplan``) and the early
  sign-off of both levels at the fast grade (``make early``), followed by
  the placed tile's spare check and the planted acknowledge fault
  (``make check-ack-fault``).

The error enable runs (``make check-error-enable-release12`` and
``check-error-enable-faults``) come last. The cluster's early sign-off
reads the tile's timing views, so ``make ci`` also builds the tile to its
final layout and places the cluster. Each bench writes its log to
``build/bench_NAME.log``.

Sign-off
--------

``make signoff`` builds the tile, the cluster and the ECO revision to GDS
with their hand-off views, then runs:

1. ``tile`` and ``tile_fast`` side by side, because each cluster
   configuration's levels check reads a tile run,
2. ``cluster``, ``cluster_fast``, ``cluster_eco`` and ``cluster_eco_fast``
   side by side,
3. ``make own-checks`` on the final layouts, with the flat timing on the
   parasitics of the standard grade's tile and cluster runs,
4. ``make check-views``.

Every step runs whatever the earlier ones gave, and the failed ones are
listed at the end and in ``build/signoff.failed``. Each run writes its log
to ``build/signoff_NAME.log`` and its results to ``build/signoff/NAME``.
``SIGNOFF_FLAGS=--release`` applies the release bars, and
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. To run one
configuration, use ``make signoff-NAME`` (for example
``make signoff-cluster_eco_fast``) once the layouts and a tile run exist.

``make eco-cluster`` stops when ``signoff/cluster_eco_frozen.toml`` differs
from the list of changed cells in
``build/cluster_eco/cluster_eco_frozen.toml``. Sign-off reads the committed
copy, so you must review the run's list and commit it.

Hand-off views
--------------

``make views`` writes a set for each level into ``build/LEVEL/views/``. A
set contains the GDS, the LEF, Liberty at SS, TT and FF, the netlist, the
SPEF under each corner's name, and the SDC of each mode at each grade (for
example ``npu_tile_func_fast.sdc``). The Liberty views hold no period and
serve both grades. The cluster sets also contain the tile's netlist,
Liberty and SPEF ("Isfahan-NPU integration notes", section Views).

``make check-views`` reads each set back at both grades against the
sign-off run of the same grade, and the slacks must agree within 5 ps.

.. list-table::
   :header-rows: 1

   * - Read back
     - Compared with
   * - Netlist, SPEF and ``func`` SDC of the grade, in OpenSTA
     - Sign-off's worst setup and hold slack
   * - Each Liberty view
     - The netlist at every port
   * - Outline and pins of the LEF
     - The final DEF

The shift SDCs and the GDS must be present but are not read back.
``make check-views-selftest`` must fail on a LEF with one moved pin.

The project's checks
--------------------

``make own-checks`` runs the checks below in turn, each whatever the
others gave. By default they read the placed layouts with estimated
parasitics and ideal clocks. For the final layouts, set
``CHECK_STAGE=6_final`` and point the ``TIMING_*_SPEF_*`` variables at
sign-off's parasitics, as ``make signoff`` does. The ECO revision has no
placed layout, so ``check-targets-eco`` needs ``CHECK_STAGE=6_final``, and
``check-spares-eco`` always reads the final layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``check-scan-tile``, ``check-scan-cluster``
     - Shift simulation through every scan chain of the netlist
   * - ``check-reset-tile``, ``check-reset-cluster``
     - Four-state reset simulation of the RTL
   * - ``check-reset-tile-netlist``, ``check-reset-cluster-netlist``
     - The same on the netlist
   * - ``check-flat-timing``
     - Both levels timed flat at SS and FF at both grades
       (``TIMING_GRADES``), failing on negative setup or hold slack
   * - ``check-targets-tile``
     - Starting utilization in the frozen outline, pin edge, SLVT share
   * - ``check-targets-cluster``
     - Channels between tiles of at most 12 um, the tiles' pin sides, the
       cluster's pins, the M7 track reservation, SLVT share
   * - ``check-targets-eco``
     - SLVT share alone, because the ECO moves the result pins off the
       north edge
   * - ``check-sram-ports``
     - The SRAM port checker on legal and conflicting accesses.
       ``SRAM_PORT_CASE=weight_a`` runs one conflict alone, which fails
   * - ``check-spares-tile``, ``check-spares-cluster``,
       ``check-spares-eco``
     - Spare groups (18 in the tile, 27 at the cluster), their places and
       reach. A missing, unplaced, connected or moved spare fails

The SLVT share counts the level's standard cells without fillers, decaps
and taps, and fails above 35% or when no cell is counted. The spare groups
and reach are derived in "Isfahan-NPU specification" (section Spare
cells).

The other checks are run alone or by ``make ci``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``ci-place``
     - The placed tile's constraints, macros, placement and supplies
   * - ``check-floorplan``
     - The placed tile's outline, utilization, macros, keep-outs, pins,
       layers, scan chains, SLVT share and centre column
   * - ``equivalence-tile``
     - The placed tile's netlist proved equal to the RTL
   * - ``equivalence-cluster-eco``
     - The ECO revision's routed netlist proved equal to the RTL, the
       tiles compared at their pins
   * - ``check-ack-fault``
     - The error crossing checker must catch
       ``tests/cases/ack_reset_fault.patch`` on a copy of the RTL and pass
       on the RTL
   * - ``check-error-enable-release12``
     - The bench's error enable case must fail on a copy of the RTL with
       release 1.2's rule and pass on the RTL
   * - ``check-error-enable-faults``
     - The same case must fail on each patch in
       ``tests/cases/error_enable_faults``
   * - ``check-selftest``
     - The scan, reset, flat timing, targets and spare checks must fail on
       their bad inputs in ``tests/cases/`` with the expected messages

Analysis and single stages
--------------------------

``make power-split-tile`` and ``power-split-cluster`` split a level's power
at TT into the SRAMs, the clock network, the registers' clock pins, their
data, logic by unit and leakage, and list the clock gates, the hold cells
and the area by unit. They read the standard grade's sign-off run and
write to ``build/power/LEVEL/``. The cluster counts each tile with the
tile's split, which is made first where it is missing.

``make timing-units`` times each level's final layout at SS, and the tile
at FF as well, on the parasitics of its sign-off run at the grade that
``GRADE`` names. The default is ``fast``, so give ``GRADE=standard`` for
the standard grade. Each report
(``build/timing_units/LEVEL_GRADE_CORNER.txt``) lists the setup slack of
the core clock by unit, the 20 worst paths with their depth, cell and wire
delay, cell kinds and flavours, and each SRAM's clock lead over the mean
register clock. ``TIMING_UNITS_PREFIX`` is put before the run folder's
name, for sign-off runs kept in a separate folder.

``make eco-ports`` gives the setup slack at SS and the hold slack at FF of
``in_``, ``in_ready``, ``out_`` and ``out_ready`` at both grades, for the
base, the base at the ECO budgets and the ECO revision, in
``build/ports/ports.txt``. Both grades' runs read the same layout, and the
standard grade's parasitics serve both. Where these are missing, the
target extracts them, and it fails on parasitics of a sign-off run that
read another layout. The margins that the base must keep are given in
"Isfahan-NPU specification" (section ECO margins).

The power split, timing units and ECO ports read the build as it stands
and do not start the flow. ``make pictures`` draws the placed and final
layouts, the ECO revision and the spare groups into ``runs/`` from the
DEFs under ``build/``, and can rebuild the tile and the ECO revision where
their inputs changed.

Each stage can also be built alone. The tile's targets are ``synth-tile``,
``floorplan-tile``, ``place-tile``, ``cts-tile``, ``route-tile``,
``final-tile`` and ``views-tile``, and the cluster's are
``synth-cluster``, ``floorplan-cluster``, ``place-cluster``,
``clock-cluster``, ``route-cluster``, ``finish-cluster`` and
``views-cluster``. From the floorplan on, a cluster stage reads the tile's
abstract and slow timing view, and builds the tile to its final layout
first. ``make eco-cluster`` builds the ECO revision with its views and the
frozen list check.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - The specification, the interface, the design review, the
       integration notes and this guide
   * - ``rtl/``
     - SystemVerilog of the tile, the top and the wrappers
   * - ``designs/``
     - Each level's RTL files and clocks at each grade, for sign-off
   * - ``model/``, ``tb/``
     - Reference models, testbenches, checkers and the SRAMs' models
   * - ``constraints/``
     - Timing constraints by level and mode
   * - ``flow/``
     - Layout and hand-off scripts by level, and the pictures
   * - ``eco/``
     - The integration ECO, its constraints and the port timing
   * - ``signoff/``
     - Sign-off configurations, the specification's limits, the ECO's
       frozen list and the pending list
   * - ``check/``, ``tests/``
     - The project's checks, their benches and their bad inputs
   * - ``runs/``
     - The table of runs, their records, the layout pictures and the
       recorded figures
   * - ``tools/``
     - Every command of the synthesis, layout, simulation and equivalence
       tools
   * - ``.ci/``
     - The script that runs ``make ci``
