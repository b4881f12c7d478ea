Cluster sign-off 9: revision B's base and ECO revision
======================================================

The cluster was rebuilt on the tile of tile sign-off 6, with the hold repair
of its clock and routing stages padding only endpoints under a 4 ps margin
and the gates behind ``out_ready`` in the egress region, and the ECO script
ran unchanged on the new base. Both whole runs were made side by side at
``-j 4``, without ``--record``, at commit b737645 (the tile's run of the
same layouts was still the unrecorded one)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail npu_tile: build/signoff/tile/report.json says FAIL
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 3829.1, recorded as 3920.7 (within 78.4)
            fail power_mw: 567.83, recorded as 583.52 (within 11.7)
            fail setup_slack_ns: 0.13602, recorded as 0.1025 (within 0.0178)
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels, record
    SIGNOFF FAIL cluster_eco (not signed off): 29 passed; failed: levels, record

Every other check passed at both levels, frozen, equivalence, rtl, bench,
mutants, DRC and IR included. The record check failed on the figures that
revision B was made to move, and levels on the tile's unrecorded run. The
figures were then recorded with ``--record --only`` on the checks that give
them, after the tile's whole run had passed with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.3
     - Base, revision B
     - ECO, release 1.3
     - ECO, revision B
   * - Setup slack at SS
     - +102.5 ps
     - +136.0 ps
     - +12.7 ps
     - +70.5 ps
   * - Hold slack at FF
     - +9.4 ps
     - +3.5 ps
     - +9.4 ps
     - +3.5 ps
   * - Power at TT
     - 583.52 mW
     - 567.83 mW
     - 583.28 mW
     - 567.57 mW
   * - Cell area of the top
     - 3,920.7 um2
     - 3,829.1 um2
     - 3,792.7 um2
     - 3,690.7 um2
   * - Placed cells of the top
     - 26,662
     - 24,897
     - 25,511
     - 23,870
   * - IR drop, worst rail
     - 0.296%
     - 0.304%
     - 0.296%
     - 0.304%
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - ECO changes
     -
     -
     - 1,480 (31 added, 267 moved, 1,182 removed)
     - 1,294 (267 moved, 1,027 removed)

The ECO revision's worst setup path is again ``out_ready`` into the egress
clock gate, now at +68.5 ps in ``make eco-ports`` (layout tool on
sign-off's parasitics), against +12.7 ps in release 1.3, because the first
gate behind the pin stands in the egress region. The base keeps ``in_``
+223.0 ps, ``in_ready`` +239.1 ps, ``out_`` +148.9 ps and ``out_ready``
+135.1 ps against its ECO margins of 120 and 100 ps, and the ECO revision
``in_`` +117.0 ps, ``in_ready`` +132.5 ps, ``out_`` +215.8 ps. The ECO
needed no hold buffer this time. The worst hold slack of both is +3.5 ps at
FF, from ``u_ingress.capture_data[44]`` into ``skid_beat[44]``, against
+9.4 ps, because the repair no longer pads endpoints that already meet its
margin.
