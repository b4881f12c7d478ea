Cluster sign-off 8: both revisions on the bases with spares
===========================================================

The cluster was rebuilt on the tile of tile sign-off 5 with 27 spare groups
(351 cells, spares 1), and the ECO ran on the new base. Both revisions'
whole runs were made side by side with ``--record`` at commit 0f03777::

    ERROR mutants      0 of 1 items passed, 812 s
            error run: the bench does not build: %Error: tb/cluster/error_crossing_binds.sv:10:24:
            Can't find definition of scope/variable: 'u_collector'
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: mutants
    SIGNOFF FAIL cluster_eco (not signed off): 29 passed; failed: mutants

Every other check passed at both levels, the sampled DRC windows included.
The mutant runs simulate a flattened netlist, in which the new error
crossing checker's references into ``u_collector`` and ``u_reporter`` do not
exist. Each side of the checker was then bound into its own module
(commit f9a5f1d), which a flattened netlist lacks, as the SRAM port checker
is. The base's coverage and mutant checks alone then passed::

    PASS  coverage     3 of 3 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 717 s

with the four survivors of earlier runs (14, 96, 101, 108) and no new one.
The whole runs that count for these layouts are those of release 3, which
rebuilt them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, sign-off 7
     - Base, sign-off 8
     - ECO, sign-off 7
     - ECO, sign-off 8
   * - Placed cells of the top
     - 26,348
     - 26,662, 351 of them spares
     - 25,216
     - 25,511
   * - Cell area of the top
     - 3,927 um2
     - 3,921 um2
     - 3,771 um2
     - 3,793 um2
   * - Utilization with the tiles
     - 83.4%
     - 83.2%
     - 83.2%
     - 83.2%
   * - Setup slack at SS
     - +105.6 ps
     - +102.5 ps (``out_ready`` to the skid clock gate)
     - +37.4 ps
     - +12.7 ps (``out_ready`` to the output clock gate)
   * - Hold slack at FF
     - +9.7 ps
     - +9.4 ps
     - +9.7 ps
     - +9.4 ps
   * - IR drop, worst rail
     - 0.298%
     - 0.296%
     - 0.298%
     - 0.296%
   * - Power at TT
     - 585.7 mW
     - 583.5 mW
     - 585.4 mW
     - 583.3 mW
   * - Hold cells of the top (``HB*`` and ``hold*``)
     - 2,281 ``hold*``
     - 1,733
     - not counted
     - 1,764
   * - ECO changes
     -
     -
     - 1,399
     - 1,480 (267 moved, 1,182 removed, 31 added)

Where the margin went
---------------------

Both revisions' worst path is still ``out_ready`` into a clock gate's
enable in the egress. To tell the spares' effect from the flow's own
spread, commit ce32904 (release 1.1) was built again in a scratch checkout,
and its stage logs and DEFs were read beside the new ones.

.. list-table::
   :header-rows: 1

   * - Stage, layout tool's figures
     - Release 1.1
     - With spares
   * - Placement, ``out_ready`` at 356 ps, ideal clocks
     - +198.2 ps
     - +203.4 ps
   * - Clock stage, worst setup at the later budgets, after repair
     - +56.7 ps
     - +23.2 ps
   * - Routed base, ``out_ready`` at the ECO's 445 ps
     - +39.9 ps
     - +21.3 ps
   * - Routed ECO, ``out_ready`` at 445 ps
     - +52.0 ps
     - +19.7 ps

The margin was lost at the clock stage. There the flow repairs setup
against the later revision's budgets (456 ps on ``out_ready``) with a margin
of 20 ps, and stops once the worst path has it. Right after the tree both
builds stood at about -9 ps (-8.3 and -9.2 ps). In release 1.1 the repair
remapped the first gate behind ``out_ready``'s pin buffer (an OR2x6) into
``remap5645`` and placed it 48 um further south, at 206.8 um, and left
+56.7 ps. This time it kept that gate (``_15625_``) near where placement put
it, at 234.4 um, and stopped at +23.2 ps, just over its margin. The base
revision keeps its pin on the north edge and loses only 3.1 ps at sign-off.
The ECO revision moves the pin and its buffer to the east edge within the
spine and leaves the gate where it is, so its wire now climbs 115 um to the
gate and comes back (88 um before), and the ECO path loses 24.7 ps at
sign-off. Sign-off's report shows that gate at 51.5 ps behind a 12.9 fF wire
from the pin buffer.

The placement gave ``out_ready`` 5.2 ps more than before, so the spares did
not cost it there. Spare group 25 takes one row at 202 um in the same strip
east of the north-east tile, which the result bus's inverters and buffers
already fill, and it may have changed the repair's choices, but the reports
show no direct link. The loss is the repair's stopping point, which its
20 ps margin sets. A later base could repair the result handshake with a
larger margin at the clock stage, or the ECO could move that gate with its
pin. Neither was tried here, since either changes the layouts that the DRC
samples and the release were run on.

The base keeps its ECO margin on this port (``out_ready`` +100.9 ps against
100 ps), and the ECO revision closes with +12.7 ps.

``make eco-ports`` on these layouts (the layout tool on sign-off's
parasitics) gave base ``in_`` +153.7 ps, ``in_ready`` +213.4 ps, ``out_``
+132.9 ps and ``out_ready`` +100.9 ps at SS at 356 ps, and ECO ``in_``
+47.4 ps, ``in_ready`` +106.9 ps, ``out_`` +170.9 ps and ``out_ready``
+12.7 ps at 462 and 445 ps. The own checks gave flat timing of +43.0 ps
setup and +21.3 ps hold at SS and +8.1 ps hold at FF, and every check of
spares 1 passed.
