Isfahan-NPU design review
=========================

The plan was reviewed before any design work by working concrete cases
through it step by step. Rows AR-1 to AR-10 are the faults found in that
review and rows SR-1 to SR-4 those of a second review. Rows LR-1 to LR-7
come from a reading of the first routed layouts, their constraints, scripts
and run records, and rows RR-1 to RR-3 from a review of release 1.1. Row
RR-4 is a fault of release 1.2, and rows RV-1 to RV-8 come from a review of
its planned metal fix by a reader who had only the specification, the
interface and the plan. Rows RB-1 to RB-8 and the open case RB-O1 come from
a review of revision B's power and area plan by a reader who had only the
specification with that plan and the interface, and rows RC-1 to RC-8 from
a review of revision C's speed plan by a reader who had only the
requirements, the specification with that plan and the interface. These are
listed in their own tables below. Each fix is part of
"Isfahan-NPU specification" and "Isfahan-NPU interface", and each row names
the bench run or flow record that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - K = 8, N = 1 on one tile. Layer tile 5 mismatches and its buffer is
       freed, so layer tile 6 is the next to carry last, and a consumer
       that counts by ``out_last`` files it as layer tile 5. The error
       record names the tile but not the layer tile.
     - High
     - A discarded layer tile leaves as an empty one (``out_last`` set,
       ``out_keep`` clear in its quarter), and the error record carries
       the sequence number of each failing tile's latest discard.
     - Cluster bench run selftest
   * - AR-2
     - Eight tiles mismatch in one cycle, or one tile every four cycles. A
       crossing takes about 25 core cycles, and with a single record
       register seven of eight events vanish with no count. A core reset
       while the safety side samples the request can hand over a record
       that no tile raised.
     - High
     - A sticky flag and a saturating count per source, merged while a
       record is in flight. The record register is held stable and kept
       out of the reset until acknowledged, and only the request is reset.
     - Cluster bench runs selftest (eight tiles at once, a permanent
       mismatch at K = 8, N = 1), reset_safety and reset_both
   * - AR-3
     - ``rst_core_n`` falls 300 ps after an edge that moved a beat.
       ``in_ready`` is a flop and stays high, and the sender counts the
       next beat as delivered while the ingress resets. After the reset the
       decoder reads a payload beat as a header, which can write weights
       into every tile, and both passes agree. A header with a wrong length
       misframes the stream in the same way.
     - High
     - Both reset edges are synchronized. The flops that drive a port's
       handshake enter reset one cycle before the logic behind them and
       leave it one cycle after. ``in_last`` ends every packet, the decoder
       drops beats up to the next ``in_last`` after a reset or a packet
       error, and a length that disagrees with ``in_last`` is a packet
       error.
     - Cluster bench runs reset_core, reset_safety, reset_both and
       malformed, tile bench run reset
   * - AR-4
     - Layer L (shift 3) ends and layer L + 1 (shift 5) is written while
       L's last pixels are still in the requantizers. Both passes use shift
       5 and a wrong pixel is released as checked, or the passes split and
       a good layer tile is discarded. Under back-pressure a new N reframes
       buffers that still wait.
     - High
     - Parameters go to a pending set that takes effect when the next layer
       tile starts. Shift and R travel with the pixels, and each result
       buffer keeps its own N.
     - Tile and cluster bench runs layers
   * - AR-5
     - One shift register feeds both requantizers. A stuck bit turns shift
       6 into 7 in both passes, the signatures match, and a wrong pixel is
       released as checked.
     - Medium
     - Pass 2 has its own parameter copy and counters, loaded from the same
       link word. The specification lists what stays outside the coverage.
     - Tile and cluster bench runs selftest (``CHECK_PARAMS``)
   * - AR-6
     - K = 512 with every weight and activation at -128 sums to 2^23, which
       wraps to -2^23 in 24 bits, and both passes release -128 where 127 is
       right. With 127 operands and shift 18 the rounding add also wraps.
     - Medium
     - Weights are symmetric INT8 (-127 to 127) and -128 is a packet error,
       which bounds the sum at 8,323,072. The rounding add is 25 bits wide.
     - Tile bench runs extremes and bounds, cluster bench run malformed
       (a -128 weight)
   * - AR-7
     - With ``LANES = 6`` a tile makes 12 MACs a cycle and the cluster 96,
       which is 108 GMAC/s against 144. The weight word, pixel and
       realignment assume 8 lanes.
     - High
     - The formats stay 8 lanes wide. ``LANES`` is set at the first
       synthesis. Below 8 a pixel is padded with zeros, the rotation is
       modulo ``LANES``, and the throughput is listed as a miss with its
       figure.
     - Tile first synthesis record in runs/ (cell count and ``LANES``),
       tile and cluster bench runs workload (``effective_gmacs`` against
       the locked goals)
   * - AR-8
     - Both activation SRAMs and all four result buffers in one centre
       column of a 111 um tile leave about 42 x 31 um (1,300 um2) for
       about 7,000 cells, which is nearly 80% at the floorplan and over 90%
       after scan and repair.
     - High
     - The result buffers stand at the port edge as two mirrored pairs at
       the inner ends of the halves. The centre column keeps about
       2,700 um2 for the convergence logic.
     - Tile first placement record in runs/ (centre density and global
       route overflow)
   * - AR-9
     - Reserved M7 tracks leave 0.16 um between them. The next M7 width
       after 0.032 um is 0.16 um, which needs 0.072 um of spacing, and a
       stock 0.544 um strap would cover reserved tracks.
     - Medium
     - The cluster's M7 straps are groups of minimum-width wires on free
       tracks, and each reserved track carries a one-track routing
       obstruction.
     - Cluster floorplan record in runs/ (no cluster shape on a reserved
       track), cluster IR-drop result of sign-off
   * - AR-10
     - Counting the register in front of the result buffer's read address,
       the first result reaches the port in cycle 9, not 8. With a busy
       result port it is later still.
     - Medium
     - The pipeline is corrected to 9 cycles with 2 to spare, the latency
       is defined with the result port idle and ready, and at most one
       spare cycle goes between the signature and the compare.
     - Tile bench run workload (``release_cycles`` against the locked
       goal of 11, asserted on each layer tile)
   * - SR-1
     - Layer 1 runs with shift 8 and its layer tile T1 waits in the other
       activation SRAM when layer 2's ``PARAMS`` (shift 4) arrives. T1 is
       computed with shift 4.
     - High
     - The pending set is saved with each activation SRAM when its load
       begins, and the layer tile runs with the saved set.
     - Tile bench run layers
   * - SR-2
     - A truncated tile packet leaves the tile's decoder out of step with
       the stream, and both passes agree on the bad data that follows.
     - High
     - Every link carries ``link_last`` and ``link_abort``. An aborted
       ``WEIGHTS`` load invalidates the weights, and later layer tiles are
       discarded until a good ``WEIGHTS`` packet arrives. An aborted or
       wrong-length ``ACTIVATIONS`` packet discards its layer tile.
     - Tile and cluster bench runs malformed
   * - SR-3
     - The passes' counters disagree (pass 2 has N = 5 against 4). Later
       layer tiles are compared against the wrong stream, or the result
       port hangs waiting for pass 2.
     - High
     - Pass B's start is pass A's start delayed by two cycles and reloads
       B's counters. An end that is not two cycles after A's discards that
       layer tile only.
     - Tile bench run counters
   * - SR-4
     - After a short packet the recovery rule also drops the complete good
       packet that follows. After a core reset the first good packet is
       dropped without any error.
     - High
     - Recovery ends at the failing beat when it carries ``in_last``.
       After a core reset the source sends a one-beat ``NOP`` first.
     - Cluster bench runs malformed and reset_core

The review also recomputed the outline of each level, the spine's routing,
the pin counts, the ECO margins and the IR split, and found them to hold.

Layout review
-------------

The first routed layouts of both levels, their constraints, flow scripts
and run records were read for faults that the sign-off runs would not show
as failures, or showed without a cause. Each idea was judged at placement
or at the clock-tree stage before routing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - Each tile draws 72.5 mW, and the cluster's sign-off takes it at the
       tile's centre, 5.2 mA on each M6 pin. The 84-track strap groups
       left column 0's centre 1.19 um from a V6 crossing, and the cluster
       grid dropped 1.51% (VDD) and 1.49% (VSS) against its 1.0% share.
     - High
     - The specification derives the grid from the tiles' current, the
       crossings' three V6 cuts and the M6 pins. A band of pairs on every
       free track pair within 1.6 um of each column's centre joins the
       tiles' pins, in a grid of its own without via stacks into the
       spine. The drop fell to 0.30% on both rails. Straps denser than the
       groups elsewhere over the tiles were not added, because a tile's
       distributed current drops under 0.2 mV between groups.
     - Cluster and ECO sign-off ir; the grid_1 run gave 0.298%
   * - LR-2
     - ``clk_core`` entered on the west edge and its trunk ran 585 um east:
       22 levels, 458 buffers, 533.6 ps of mean latency at SS. The 5%
       derates on it cost the ``in_`` paths about 55 ps, and the ECO kept
       26.6 ps of ``in_`` slack at 462 ps.
     - Medium
     - The pin moved to the north edge in the mouth of the middle channel,
       with the trunk balanced east and west. Mean latency at SS fell to
       441.5 ps (16 levels, 429.1 ps in the final run), hold buffers at the clock stage from 3,604 to
       2,013, and routed ``in_`` slack rose from 132.1 to 226.5 ps.
     - Cluster clock tree 2; cluster sign-off clocks and slack
   * - LR-3
     - Each tile carried 2,420 hold buffers (1,713 on scan inputs between
       flops on different branches of the tree, 703 behind inputs with a
       minimum delay of 0 ps) and the top 5,748, about 25,000 in the
       cluster, a tenth of its cells.
     - Medium
     - Each chain is ordered after the tree is built, grouped by the leaf
       net that clocks each flop, and the repairs may use the kit's hold
       cells (HB1xp67 to HB4xp67), which the platform bars. After routing
       the tile holds 1,160 hold cells and buffers and the top 2,343, about
       11,600 in the cluster. The tile's inputs got a minimum delay of
       3 ps, half of the earliest arrival measured at FF on the routed
       cluster. It removed no buffer, because the shift mode keeps 0 ps on
       the same ports and binds first, and the link decoder's flops are
       clocked about 10 ps after the mean; the flat hold check across the
       hierarchy confirms the 3 ps.
     - Tile clock tree 2, cluster clock tree 3; flat timing check
   * - LR-4
     - The top's core chain held 5,518 flops against 2,360 in each tile
       chain, which set the cluster's shift time at 2.3 times a tile's.
     - Medium
     - Each tile chain now ends with a segment of 186 top flops nearest
       the tile's scan output, so chains 0 to 15 hold 2,546 flops and chain
       16 holds 2,542 (chain 17, on ``clk_safety``, 157). No port changed.
       The shift time is 1.08 times a tile's.
     - Scan shift simulation of every chain (cluster clock tree 3)
   * - LR-5
     - The tile's three SRAM port-conflict assertions were taken out of the
       RTL, because they fired before reset from random start states. A
       port conflict then showed only as a model mismatch, if a run
       happened to compare that data.
     - Medium
     - A testbench checker, bound to every weight store, activation store
       and result buffer of each tile, arms once ``rst_n`` has been low on
       a rising edge and high again, and also checks that no result buffer
       is written and read in one cycle. It runs as an extra bench of each
       level. It catches the mutant that reads an idle result buffer on the
       RTL, but sign-off's mutant runs simulate a flattened netlist with no
       store to bind to, so that mutant still survives there, as do the
       three that change no cluster output.
     - Extra bench runs of both levels; ``make check-sram-ports`` (9 cases,
       one conflict alone fails)
   * - LR-6
     - The ECO's frozen check excepted ``load_slew*`` and ``rebuffer*``,
       every repair buffer of the cluster, and 266 instance names typed in
       by hand, so a change to another repair buffer would pass unseen.
     - Medium
     - The ECO script compares its routed database with the base, writes
       the exact list of cells that it added, resized, moved or removed,
       counts each kind, fails above 1,500 and on any changed cell that is
       not a buffer or inverter off the clock tree. The sign-off
       configuration includes that generated list, and make fails when the
       committed copy differs from the run's.
     - ECO sign-off frozen; a run with one name dropped failed
   * - LR-7
     - Both resets together were swept across an error transfer, but the
       core reset alone and the safety reset alone were not, against the
       requirements' test of each reset alone in each cycle of a transfer
       between the clocks.
     - Medium
     - The core reset alone, at its 16 cycles, is asserted in each core
       cycle from a packet error to 24 cycles after its record is offered
       (45 steps), and the safety reset alone, at its 6 cycles, in each
       safety cycle of the transfer (53 steps), with ``err_ready`` high and
       low. Each is followed by traffic with an access in the first cycle
       that the port allows. No case failed the specification.
     - Cluster bench runs reset_core, reset_safety and reset_both

Release review
--------------

Release 1.1 was read for what a change after tapeout, an undrawn DRC window
or an untested reset case would cost.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Neither the tile nor the top holds a spare cell. A one-gate logic
       fix found after the base layers are made needs new base layers for
       every level.
     - High
     - Groups of 13 spare cells (two each of NAND2, NOR2 and INV, one each
       of AOI22, OAI22, XOR2, BUFx4 and a scan flop, a tie-low and a
       tie-high) are added after global placement: 18 in the tile, off its
       centre column, and 27 along the spine and in the channels. Inputs
       are tied, outputs open, the gates kept from repair and every spare
       fixed in place. The ECO revision keeps every spare where the base
       has it. A cell inside the tile's centre column lies up to 39.1 um
       from a spare, because the column holds none.
     - ``make check-spares-tile``, ``check-spares-cluster`` and
       ``check-spares-eco`` in the release run, and their self-test on
       ``tests/cases/spares_bad.def``; spares 1
   * - RR-2
     - The DRC deck judged 39 of the tile's 192 windows and 368 of the
       cluster's 1,836. A broken rule in a window that was not drawn
       reaches the GDS unseen.
     - Medium
     - The deck was run again on the release's layouts with further
       seeds, each in a run of its own. The cluster's union reached 995 of
       1,836 windows (54.2%) in six runs, and the ECO revision had one
       further seed, which took its union to 550. The tile's reached 147
       of 192 (76.6%) in 43 runs, since the draws favour windows with
       standard cells and added one or two a run after the tenth. No run
       found a marker.
     - DRC windows 1
   * - RR-3
     - A planted fault that resets the error reporter's acknowledge on a
       safety reset was caught by no run. The ``err_`` port shows the same
       records with and without it at the reset's minimum length, but the
       acknowledge then falls while the reporter still sees the request,
       and the core can launch the next record while the reporter may
       capture the old one.
     - Medium
     - The four rules of the crossing's handshake are stated in the
       specification and asserted by a checker bound into the cluster
       bench. With the fault applied, the safety reset sweep breaks the
       rule that the acknowledge holds until the request falls, 11 times.
     - ``make check-ack-fault`` (in CI); the cluster's extra bench run
       reset_safety in release 3

Metal fix review
----------------

RR-4 was found in release 1.2. Its fix was planned as a metal-only change
through the spares, and the plan was then worked through case by case before
the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-4
     - One ``CONFIG`` packet with ``ERR_ENABLE`` = 0, corrupted upstream or
       sent by faulty software, disables all nine sources. A tile that
       discards every layer tile, or a stream of broken packets, then
       raises nothing at ``err_``, and the safety island never learns that
       reporting is off.
     - High
     - In the metal revisions source 8 is always enabled, and a ``CONFIG``
       that clears a set enable of tiles 0 to 7 counts one source-8 event.
       The base revisions keep release 1.2's behaviour, listed as an
       erratum with a self-test workaround in the integration notes.
     - Bench run error_enable on the patched copy, which fails on the RTL
       of release 1.2 with 25 broken rules and on six planted faults of the
       patch; sign-off of ``cluster_metal`` and ``cluster_eco_metal``
       (release 1.3). Revision B has the fix in its RTL, and the same run
       fails on copies with release 1.2's rule and with each planted fault
       (``make check-error-enable-release12`` and
       ``check-error-enable-faults``, in CI)
   * - RV-1
     - The plan timed only the four gates after ``config_write``. The
       enable bits' next values carry the core reset, which arrives at
       about 900 ps at SS, and pass seven spare gates with wires of up to
       75 um. The first layout missed setup by 85.4 ps on bit 1, which the
       plan had tapped after three buffers and sent to the far group.
     - High
     - Each bit is tapped at the earliest copy of its next value on M1 to
       M4 and joins the group nearest that copy's driver. The slowest
       branch now has +56.0 ps at SS in ``cluster_metal``.
     - Sign-off slack of both metal revisions; the Metal 1 record in runs/
   * - RV-2
     - The fix takes every ``NOR2x1`` and ``OAI22x1`` of groups 03 to 05 and
       the ``AOI22x1`` of group 03, so around the decoder the nearest such
       spare lies up to 76 um away, against 27.75 um in the base.
     - Medium
     - No change to the fix, which needs these kinds where the decoder
       lies. The spares left and their reach are listed in the integration
       notes and printed by the spare check of each metal revision.
     - ``make check-spares-metal``, ``check-spares-eco-metal``
   * - RV-3
     - A clearing write shows at ``err_`` exactly as one packet error, and
       the record cannot say which tiles were disabled, so the island is
       told that something happened but not that reporting is off.
     - High
     - A metal change cannot add a record field. The interface defines a
       source-8 event of the metal revisions as a packet error or a
       clearing write, and asks the island to write ``ERR_ENABLE`` again on
       every one, which is silent when nothing was lost.
     - Bench run error_enable (each clear gives one source-8 event and the
       cleared tile's later discards are dropped)
   * - RV-4
     - Once source 8 has counted 255 in a record, a clearing write adds
       nothing that the record shows.
     - Medium
     - The interface asks the island to treat a count of 255 as a loss of
       coverage too.
     - Bench run error_enable, saturation case (254 and 255)
   * - RV-5
     - The interface said that bit 8 enables the decoder and that source 8
       counts packet errors only, so a bench written from it flags the new
       behaviour, and the specification named no metal revision.
     - Medium
     - The interface gives both rule sets side by side, the specification
       describes the metal revisions and their patched RTL, and the
       integration notes say which revision to order.
     - Equivalence of both metal netlists with the patched RTL (sign-off
       equiv and rtl, ``make equivalence-cluster-metal``)
   * - RV-6
     - The cycle of the event and of the new value are not visible at the
       ports, and a launch depends on the asynchronous safety clock.
     - Medium
     - The interface gives the cycle of both relative to the header's
       transfer at ``in_`` and a table of outcomes. The bench sweeps the
       write against a discard and a core reset and checks each outcome
       from the records, relative to a packet error sent the same way.
     - Bench run error_enable (three sweeps of the write against a
       discard, across the launch and the drop boundary, and a core reset
       swept from 4 cycles before the write to 48 after)
   * - RV-7
     - The plan did not state the polarity of the tied chain input, and a
       tie of the wrong value would disable source 8 for good.
     - Low
     - The script follows the chain from the flop's inverted output, so
       the tie is low. The proof would fail on the other value.
     - ``make equivalence-cluster-metal`` and ``-eco-metal``, both proved
   * - RV-8
     - The specification placed the collector in the spine, where the
       layout has it in the channel below the spine's centre.
     - Low
     - The specification now says where it stands. The path from the
       decoder to the collector is registered at both ends and timed by
       sign-off as before.
     - Sign-off slack of every cluster revision


Revision B review
-----------------

Revision B's plan (specification, section Power and area plan of revision
B) was read case by case by a reviewer who had only the specification with
the plan and the interface, after the trial layouts and before the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - The base's margins (120 ps on ``in_``, 100 ps on ``out_``) leave an
       ``in_`` path at the minimum with +14 ps after the ECO, below the ECO
       revision's +25 ps, and the ``in_`` paths gain nothing from the ECO.
       Fixing 259 such bits would take the ECO past 1,500 cells.
     - Medium
     - The specification gives the 131 ps that ``in_`` paths need in the
       base for +25 ps in the ECO, and ``make eco-ports`` lists both sides.
       Revision B's base keeps well over it.
     - ``make eco-ports`` and the sign-off of ``cluster_eco`` (Cluster
       sign-off 9)
   * - RB-2
     - At K = 8 and N = 1 the next layer tile's first pixel reaches pass 1's
       signature at the edge of the compare. A spare stage added to pass 2
       alone would move the compare one cycle later, to the next layer
       tile's signature, and a faulty pass 1 followed by an identical pixel
       would be released.
     - Medium
     - The release latency section allows a stage only in both passes at
       the same place, and states the zero-cycle case.
     - Tile bench runs bounds (K = 8, N = 1 back to back) and selftest (300
       mismatching layer tiles at K = 8, N = 1, then a good one released)
   * - RB-3
     - The early weight SRAM clock's budget gave no lead at SS, misstated
       the cost at the macro's inputs, and left out the hold of the read
       data at the product register.
     - Medium
     - The budget gives the window of the lead. On revision B's layout the
       lead is 82 to 86 ps at SS and 47 to 51 ps at FF, the read data keep
       +70.7 ps of setup at SS and +138.4 ps of hold at FF.
     - Sign-off slack of the tile; the Power 2 record in runs/
   * - RB-4
     - Removing 919 flops a tile shortens the tile chains, and the
       interface's 186 top flops a segment would leave chain 16 the longest.
     - Low
     - The segments are rebalanced to 213 top flops, and the interface and
       integration notes give revision B's lengths beside revision A's.
     - Own scan shift check on every chain of the final netlists
   * - RB-5
     - The units table, the buffer timing, item 7's wording, the list of
       tile inputs and the centre column's flop count were left from
       revision A.
     - Low
     - Corrected in the specification.
     - Reading of the specification
   * - RB-6
     - The top's trial figure of 550 hold cells is below the 682 that
       removing the padding alone would leave.
     - Low
     - The plan says that the other repairs also placed fewer cells there,
       and Power 2 gives revision B's counts.
     - The Power 2 record in runs/
   * - RB-7
     - The cluster grid was sized for 72.5 mW a tile while the
       specification counts 3 mW for each of the eight SRAMs.
     - Low
     - The specification says that a tile's SRAMs draw their Liberty power
       plus 3 mW each, 61.5 mW of the 72.5 mW.
     - Sign-off ir of the tile and the cluster
   * - RB-8
     - The clock gate in front of the activation SRAM's address register,
       which both passes share, is a new site where one fault feeds both
       passes the same word.
     - Low
     - The coverage section lists the activation SRAMs' wrappers outside
       the dual pass's coverage, as the shared address register already
       was.
     - No test: outside the coverage by design
   * - RB-O1
     - Open case: a weight write could meet the delayed weight read if
       ``link_ready`` rose for ``WEIGHTS`` before pass 2's last read.
     - Open
     - ``link_ready`` for ``WEIGHTS`` and ``CHECK_WEIGHT`` waits for every
       slot to be free, which needs pass 2 inactive, so the first write is
       registered two cycles after the last read. The SRAM port checker
       asserts that no write meets a read on either weight SRAM.
     - Tile bench with the SRAM port checker bound (sign-off bench, extra
       run)

Revision C review
-----------------

Revision C's plan (specification, section Speed plan of revision C, with
the grades in its sections Timing budgets, ECO margins and Cell flavours)
was read case by case by a reviewer who had only the requirements, the
specification and the interface, after the trial layouts and before the
sign-off of the final ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - The weight SRAM's read data pass the multiply with no register
       after the macro, so an access longer than the derated view comes
       off the product sums' slack one for one. At the +10 ps target the
       derated access may grow by only 10 ps, and the plan neither gave
       that margin nor marked the read path's figures as estimates.
     - High
     - The timing budgets give the read path its own row: how the derates
       apply, and that the SRAM-launched paths' worst slack at each grade
       is the margin of the access. Speed 2 gives that slack and the
       clock lead at both grades, marked as estimates.
     - Sign-off slack of ``tile`` and ``tile_fast``; ``make
       timing-units`` (Speed 2)
   * - RC-2
     - The plan turned down a larger weight SRAM clock lead because of the
       SRAM inputs' hold, which a larger lead only increases.
     - Low
     - The plan names what bounds the lead: the read data's hold at the
       product sums and the taps that the tree offers near the macro.
     - Reading of the specification
   * - RC-3
     - A cell on both a late path and a short one (the accumulator's bit 0
       adder) made SLVT after the hold repair would shorten the short path
       with nothing checking it before sign-off.
     - Medium
     - Every change of flavour comes before its stage's hold repair, and
       none after the routing stage's repair. The pass of the flow's own
       that could have swapped cells later was dropped.
     - Sign-off hold at FF of ``tile`` and ``tile_fast``; flat timing at
       both grades (own check)
   * - RC-4
     - The ``out_`` ECO margins rest on a saving of the ECO's new wires
       against the climb that the specification did not state, and which
       must be at least 14 ps for +25 ps in the ECO revision.
     - Medium
     - The ECO margins section states the saving and its figures on
       revision B (156 ps on ``out_data``, 22 ps on ``out_ready``), and
       that the fast grade's rows bind on one layout.
     - ``make eco-ports`` at both grades; sign-off of ``cluster_eco`` and
       ``cluster_eco_fast``
   * - RC-5
     - The plan judged the top against +10 ps alone, and did not say at
       which budgets the ECO revision's +25.7 ps of Speed 1 stood or to
       which grade the ECO script repairs.
     - Medium
     - The plan gives the top's ports against the fast grade's ECO
       margins, the budgets of Speed 1's figure (416 and 401 ps), and
       that the placement and the ECO script repair at the fast grade.
     - ``make eco-ports``; sign-off of ``cluster_fast`` and
       ``cluster_eco_fast``
   * - RC-6
     - A core reset drops a request whose record the reporter has already
       captured, while ``err_ready`` holds it on ``err_``. After the
       reset the core raises the next request, and the acknowledge of the
       old record's transfer would retire the new one unseen.
     - Medium
     - No change of design: the reporter marks a record withdrawn when its
       request falls during the presentation, and its transfer then raises
       no acknowledge, so the next record follows. The specification and
       the interface now state it.
     - Cluster bench run reset_core (a core reset in every cycle of the
       handshake, every fourth with ``err_ready`` low, and a reset while a
       record waits for ``err_ready`` followed by a new error), at both
       grades
   * - RC-7
     - The interface gave the core clock, the throughput and the crossing
       time in cycles at 888.8 ps alone.
     - Low
     - The interface gives both grades, and the crossing time in ns and in
       cycles of each grade.
     - Reading of the interface; bench throughput at both grades
   * - RC-8
     - The fast grade's IR drop was not estimated, and the grid section's
       72.5 mW for a tile disagreed with Power 1's 72.076 mW.
     - Low
     - The grid section gives the fast grade's current and drop, says that
       each grade's sign-off measures its own workload's drop, and calls
       72.5 mW the value that the grid is sized for.
     - Sign-off ir of every configuration

