Isfahan-NPU specification
=========================

Isfahan-NPU is the INT8 inference cluster of an automotive perception SoC,
built in ASAP7 for a core clock of 1.125 GHz. Eight identical tiles, hardened
once and placed eight times, stand in two mirrored rows of four on either
side of a spine of shared logic. The spine takes a 256-bit stream of packets
on the west edge, hands their parameters, weights and activations to the
tiles over 64-bit links, merges the tiles' results onto a 256-bit result
stream, and reports errors to the safety island in a clock domain of its own.

Every layer tile is computed twice, once on each half of a tile's MAC array.
The second pass rotates the output channels across the lanes, and a faulty
lane then corrupts different channels in the two passes. A 64-bit signature of
each pass's output is compared, and results leave the tile only when the two
agree. A mismatch discards both passes, leaves an empty layer tile in the
result stream in place of the lost one and raises an error record.

The signals, packets, result and error streams and the behaviour of each
reset are given in "Isfahan-NPU interface" and are not repeated here. This
document describes how the cluster is built to meet them. All figures assume
``LANES = 8`` unless stated otherwise.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``tile`` (RTL top ``npu_tile``), ``cluster`` (RTL top
       ``npu_cluster``), and ``cluster_eco`` for the ECO revision
   * - Clocks
     - ``clk_core`` (888.8 ps, or 800 ps at the fast grade), ``clk_safety``
       (5.0 ns)
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``rst_core_n`` and ``rst_safety_n`` at the cluster, ``rst_n``
       (synchronous) at the tile
   * - Cluster port prefixes
     - ``in_`` input stream, ``out_`` result stream, ``err_`` safety
       interface, ``scan_`` scan
   * - Tile port prefixes
     - ``link_`` input link, ``result_`` result link, ``status_`` events to
       the top, ``scan_`` scan
   * - Sizing parameter
     - ``LANES``, lanes per half (6 to 8)
   * - Wrappers
     - ``sram_weight``, ``sram_activation``, ``sram_result``,
       ``clock_gate``, ``sync_bit``
   * - Bench figures
     - ``FIGURE effective_gmacs``, ``FIGURE release_cycles``

The period of 888.8 ps is 1/1.125 GHz rounded down, which keeps the clock
at or above the target frequency. The fast grade's 800 ps is 1/1.25 GHz
exactly.

Tile
----

A tile computes output pixels of eight channels, one per lane, from K input
channels, where K is a multiple of 8 from 8 to 512. A layer tile is a group
of N output pixels (N from 1 to 128, N x K at most 2048) that share one set
of weights. Each half of the MAC array has ``LANES`` lanes. A lane is a
two-input dot product, and a half finishes one pixel in K/2 cycles. Half A
runs pass 1 and half B runs pass 2 of the same pixel two cycles later.

.. list-table:: Tile units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Link decoder (``link_decoder``)
     - Parses tile packets from the link, keeps the pending parameter set,
       writes the weight SRAMs and the free activation SRAM, and handles
       ``link_abort``.
   * - Weight store
     - Weight SRAM A (channel order) and weight SRAM B (rotated by R),
       written in the same cycle from the same link words.
   * - Activation store
     - Two activation SRAMs in ping-pong. One holds the layer tile in flight
       and is read by both halves, the other is filled from the link.
   * - Pass control
     - Starts each layer tile, holds each pass's parameter copy, pixel and
       step counters, and checks that the passes end two cycles apart.
   * - MAC halves A and B
     - One activation register for all lanes, and ``LANES`` lanes each,
       with a product-sum register and an accumulator. The lanes take their
       weights straight from the weight SRAM.
   * - Realignment
     - Rotates half B's results back by R. Half A's results go straight to
       pass 1's requantizer.
   * - Requantizers
     - One per pass. Rounding add, arithmetic shift and saturation to INT8.
   * - Signatures
     - One 64-bit MISR per pass over its stream of output pixels, and the
       compare.
   * - Result buffers
     - Four buffers in rotation that hold pass 1's pixels until the compare.
   * - Result port
     - Sends released layer tiles in order, and an empty layer tile for
       each discarded one.

Memories
~~~~~~~~

Each memory stands behind its wrapper, and the sizes of the macros set the
limits on K and N.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 30 22

   * - Memory
     - Macro
     - Count
     - Word
     - Limit that it sets
   * - Weight SRAM
     - ``fakeram_256x128``
     - 2
     - One step, 16 weights (two for each of 8 lanes)
     - K/2 steps of 256, so K at most 512
   * - Activation SRAM
     - ``fakeram_256x64``
     - 2
     - 8 activations of one pixel
     - N x K/8 words of 256, so N x K at most 2048
   * - Result buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - One output pixel, channel ``c`` in byte ``c``
     - N pixels of 128

Each wrapper registers the macro's inputs next to it. The address register
loads only in a cycle with a read or a write, through a clock gate, because
the macro reads no address while its enable is low. Weights are loaded only
between layers, because both weight SRAMs are read in every cycle of a
layer. Activations for the next layer tile are loaded
into the free activation SRAM while the current one computes. A layer tile
takes N x K/8 link words to load and N x K/2 cycles to compute. Loading
therefore needs a quarter of the compute time at the full link rate.

Lane pipeline
~~~~~~~~~~~~~

The table follows one step of one pass through the pipeline. Cycle ``a`` is
the edge at which the step is accumulated.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Stage
     - Registered
   * - ``a - 4``
     - Address
     - Every fourth step, the activation word address, in registers next to
       the macro.
   * - ``a - 3``
     - Read
     - The activation SRAM takes the address and delivers the word within
       the cycle. The step address of the pass's weight SRAM is registered
       next to that macro.
   * - ``a - 2``
     - Operand
     - Per half, the two activations of the step, in one register for all
       its lanes. The weight SRAM takes the step address and delivers the
       step's 16 weights early in the next cycle, since it is clocked ahead
       of the registers (see `Timing budgets`_).
   * - ``a - 1``
     - Product
     - Per lane, the sum of its two signed 8 x 8 products in 17 bits, from
       the weight SRAM's read data and the half's activations.
   * - ``a``
     - Accumulate
     - Per lane, the 24-bit sum.

The weights are read one cycle after the activations, so that the weight
SRAM's read data and the half's activation register hold the same step in
the same cycle. On the first step of a pixel the accumulator loads the
product sum instead of adding it to its contents. The previous pixel's sum is
copied into the result register at the same edge. Accumulate-and-clear
therefore takes one cycle, and consecutive pixels, layer tiles and result
buffers follow each other with no idle cycle.

An activation word holds 8 input channels, which is four steps of work. Each
half therefore reads the activation SRAM in flight once every four cycles,
half B two cycles after half A, and the two halves share its single port in
alternate slots. Half A reads weight SRAM A and half B reads weight SRAM B in
every cycle.

Dual pass and rotation
~~~~~~~~~~~~~~~~~~~~~~

In pass 1, lane ``l`` of half A computes output channel ``l`` from weight
SRAM A. In pass 2, lane ``l`` of half B computes output channel
``(l + R) mod LANES`` from weight SRAM B, which holds the same weights with
the lane fields rotated by R. Because R runs from 1 to ``LANES`` - 1, no
lane computes the same channel in both passes. A faulty lane ``l`` corrupts
channel ``l`` in pass 1 but channel ``(l + R) mod LANES`` in pass 2.

The link decoder writes SRAM B in the same cycle as SRAM A from the same two
link words, rotated by the R of the pass 2 pending copy at the time of
writing. The realignment later uses the R that the layer tile saved when its
activations were loaded. The two agree when you send each layer as its
``PARAMS`` packet, then its ``WEIGHTS`` packet, then its ``ACTIVATIONS``
packets. A ``PARAMS`` packet with a different R between a layer's
``WEIGHTS`` and its ``ACTIVATIONS`` makes every later layer tile of that
layer mismatch, and each is discarded.

With ``LANES`` below 8 a pixel carries ``LANES`` channels padded with zeros,
the rotation is modulo ``LANES``, and the throughput target is missed. The
value of ``LANES`` is set at the first synthesis and recorded in runs/.

Realignment
~~~~~~~~~~~

The realignment network rotates half B's ``LANES`` x 24-bit results back by
R, so that output channel ``c`` takes half B's lane ``(c - R) mod LANES``.
Half A's results go straight to pass 1's requantizer, since its lanes are
already in channel order, so from the realignment on pass 1 runs three cycles
ahead of pass 2. R and the
shift travel down the pipeline beside the pixel they belong to, and are not
taken from any register that a later packet can change.

Requantizer
~~~~~~~~~~~

Each pass has its own requantizer, with the arithmetic given in
"Isfahan-NPU interface" (section Tile behaviour seen from the ports). It
takes two stages, the rounding add in cycle 3 and the shift and saturation
in cycle 4 of the release pipeline. Because the shift is arithmetic, a value
halfway between two results rounds towards positive infinity.

The symmetric weight range bounds the sum. The largest product magnitude is
128 x 127 = 16,256 (an activation of -128 with a weight of 127 or -127), so
at K = 512 the sum stays within 512 x 128 x 127 = 8,323,072, which is less
than 2^23 = 8,388,608 and fits a signed 24-bit accumulator. A weight of -128
would allow 512 x 128 x 128 = 2^23, which wraps to -2^23. This is why -128
is a packet error. The rounding constant reaches 2^22 = 4,194,304 at shift
23, and 8,323,072 + 4,194,304 = 12,517,376 exceeds 2^23 - 1. The rounding
add is therefore 25 bits wide.

Signature
~~~~~~~~~

Each pass has a 64-bit multiple-input signature register over its stream of
64-bit output pixels. For each pixel ``p`` of a layer tile it computes::

    s_next = {s[62:0], 1'b0} ^ (s[63] ? 64'h1B : 64'h0) ^ p

where ``s`` is all ones (64'hFFFF_FFFF_FFFF_FFFF) before the first pixel of a
layer tile. The feedback polynomial is x^64 + x^4 + x^3 + x + 1. Because the
start value is not zero, a zero pixel still moves the signature, and two
streams that differ only in their number of leading zero pixels give
different signatures. Pass 1's signature completes three cycles before
pass 2's, and the two are compared in the cycle after pass 2's completes.
Pass 1's signature of the next layer tile cannot start before then, because
the first pixel of a layer tile leaves a lane at least four cycles after the
last pixel of the one before.

Result buffers and result port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``k``-th layer tile since reset uses result buffer ``k mod 4``. The
buffer keeps the layer tile's N and sequence number, and a layer tile that
waits under back-pressure is framed by that N, whatever the next layer tiles
use. Pass 1 writes pixel ``p`` at address ``p``. Pass 2 writes nothing and
only feeds its signature.

A buffer is taken when its layer tile's pass 1 starts, four cycles before its
first pass 1 accumulation, and goes through the states below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Free
     - Available to the next layer tile in rotation.
   * - Filling
     - Pass 1 writes its pixels.
   * - Waiting
     - Pass 1 is complete. The compare has not yet been made.
   * - Released
     - The signatures matched and no discard condition holds. The result
       port reads the N pixels in order, one per cycle while its queue has
       room, and sets ``result_last`` on pixel N - 1.
   * - Discarded
     - The buffer is not read. The tile pulses ``status_valid`` with the
       sequence number in the cycle after the compare, and the result port
       then sends one transfer with ``result_keep`` low and ``result_last``
       high in the layer tile's place.

The result port serves the buffers in rotation order, and released and
discarded layer tiles leave in the order they were loaded. It reads each
transfer from the buffer into a queue of its own, which holds four transfers
(the result register and a three-entry skid behind it). Because the reads
do not wait for ``result_ready``, the port reads only while fewer than four
transfers are held in the queue or on their way from the buffer. It frees
the buffer with the read of the last transfer, the empty one of a discard
included. ``result_valid`` is driven by a flip-flop.

The discard conditions are listed in "Isfahan-NPU interface" (section Tile
behaviour seen from the ports). Pass control detects misaligned passes. The
weights-valid flag and the load status saved with the activation SRAM are
checked when the layer tile starts, and the compare detects a signature
mismatch. A layer tile with any of the four still runs, and the decision is
taken at its compare, which keeps every discarded layer tile in its place
in the order.

Parameters
~~~~~~~~~~

The link decoder keeps a pending parameter set (K, N, shift and R) in two
copies, one per pass. ``PARAMS`` writes both and ``CHECK_PARAMS`` writes the
pass 2 copy alone. When an ``ACTIVATIONS`` packet starts to load, both
copies are saved beside the activation SRAM that it fills, together with the
packet's load status. The layer tile in that SRAM runs with the saved set.
A ``PARAMS`` packet for the next layer that arrives while layer tiles of
this layer are already loaded changes only the pending set, and those layer
tiles keep their layer's parameters.

When a layer tile starts, pass 1 loads its counters from the saved pass 1
copy, and pass 2 loads its counters from the saved pass 2 copy two cycles
later. Neither pass reads the pending set after that.

Weights valid
~~~~~~~~~~~~~

The tile keeps a weights-valid flag and the number of words of the last
``WEIGHTS`` packet. The flag is cleared by reset and by a ``WEIGHTS`` packet
that ends with ``link_abort``, and is set by one that completes without it.
At its start a layer tile checks that the flag is set and that the word
count equals its pass 1 K (two words per step, K/2 steps). Otherwise the
layer tile is discarded. A cleared flag stays clear until a good
``WEIGHTS`` packet arrives, and the word count is compared with each layer
tile's own pass 1 K.

A ``WEIGHTS`` or ``CHECK_WEIGHT`` packet holds ``link_ready`` low before its
first payload word until each pass of every layer tile already loaded has
read its last weights, because both weight SRAMs are read throughout a
layer. "Isfahan-NPU interface" (section Tile behaviour seen from the ports)
gives the edge.

Pass alignment
~~~~~~~~~~~~~~

Pass 2 does not start on its own. Its start is pass 1's start delayed by two
cycles, and it reloads pass 2's pixel and step counters in whatever state
they are. Pass control expects pass 2's end exactly two cycles after pass
1's end. When it comes at any other time, or not at all before the next
start, that layer tile is discarded. Because the next start reloads pass 2,
a differing K or N in pass 2's copy costs only the layer tiles that use it,
and the result port does not wait for a pass that has lost step.

When pass 2's K and N differ from pass 1's but N x K is the same, the passes
end two cycles apart. Their pixel streams then differ in length and values,
and the signature compare discards the layer tile.

Coverage of the dual pass
~~~~~~~~~~~~~~~~~~~~~~~~~

The signatures cover the lanes, the accumulators, the realignment, the
requantizers, the signature registers, and each pass's parameter copies and
counters. The following are outside this coverage, and no claim is made for
them:

* the weight and activation SRAM arrays (the activation SRAM is read by
  both passes, and both weight SRAMs are written from the same words),
* the activation SRAMs' wrappers: their address registers, the clock gate
  in front of them and their read data, which both passes share, so that a
  stuck address or gate feeds both the same word,
* the link and the packet decoder, which feed both passes the same words,
* the result buffers and the result port, which come after the compare.

Checker self-test
~~~~~~~~~~~~~~~~~

``CHECK_WEIGHT`` writes one weight step into weight SRAM B alone, at
``STEP`` and rotated like ``WEIGHTS``. ``CHECK_PARAMS`` writes the pass 2
copy of the pending set alone. Both can make the passes disagree on
purpose, so that the safety island and the testbench can drive the compare,
the discard, the empty layer tile, the status event and the error record
through the ports. The changed step stays in SRAM B, and the changed copy
stays pending, until the next ``WEIGHTS`` or ``PARAMS`` packet. To return to
normal operation you send the layer's ``PARAMS`` and ``WEIGHTS`` again.

Release latency
~~~~~~~~~~~~~~~

The release latency is counted from the last pass 2 accumulation of a layer
tile to the first cycle in which its first pixel is valid at the result
port, with the port idle and ``result_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Last pass 2 accumulation
   * - 1
     - Result register
   * - 2
     - Realignment
   * - 3
     - Rounding add
   * - 4
     - Shift and saturation
   * - 5
     - Signature
   * - 6
     - Compare
   * - 7
     - Buffer read address registered
   * - 8
     - Buffer read
   * - 9
     - First pixel at the port (``result_valid`` high)

The limit is 11 cycles, which leaves two spare cycles for stages that timing
may still need. At most one of them may go between the signature and the
compare, and a stage added to one pass must be added to the other at the
same place. Pass 1 ends three cycles before pass 2, and at K = 8 with N = 1
the next layer tile's first pixel reaches pass 1's signature at the edge of
the compare, which still reads the earlier value. A stage added to pass 2
alone would make the compare read the next layer tile's pass 1 signature. When the port is busy with an earlier layer tile the release is
later, and such cases are not counted.

Top
---

The top is the spine between the two rows. All of it runs on ``clk_core``
except the error reporter, which runs on ``clk_safety``.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Ingress
     - Registers ``in_`` at the west edge. A skid buffer lets ``in_ready``
       come from a flip-flop.
   * - Packet decoder
     - Reads each header beat, writes ``ERR_ENABLE`` from ``CONFIG`` and
       counts a write that clears a tile's enable as an event of its own,
       forwards the tile header word of a ``TILE`` packet to each selected
       tile, makes every check of "Isfahan-NPU interface" (section Tile
       packets), and recovers as its section Packet errors and recovery
       describes.
   * - Splitter
     - Sends quarter ``q`` of every payload beat to column ``q`` of the
       selected rows. A beat advances only when every selected tile can
       take its quarter.
   * - Link stations
     - Register stages with skid buffers on the inbound link of each column
       and on the result link of each tile, so that no combinational or
       ready path spans the spine.
   * - Merge
     - Chooses a row round robin among rows with a pixel waiting, and fills
       one output beat with every column of that row that has one.
   * - Egress
     - The output register bank with a skid buffer, at the east end of the
       spine. Every ``out_`` output comes from a flip-flop and ``out_ready``
       goes straight into one.
   * - Error collector
     - In ``clk_core``. A sticky flag and a count saturating at 255 for each
       of the nine sources, the sequence number of each tile's latest
       discard, and the record register. ``ERR_ENABLE`` gates the tile
       sources, and the decoder's source is never gated.
   * - Error reporter
     - In ``clk_safety``. Presents one record at a time on ``err_``.
   * - Reset and clock
     - A two-flop synchronizer for each reset, the port-flop staging, and
       the spine register that drives every tile's ``rst_n``.

The error enable follows "Isfahan-NPU interface" (section Error enable).
The decoder compares bits 7 to 0 of a ``CONFIG`` header's ``ERR_ENABLE``
field with the register. A bit that is set in the register and clear in the
header makes the header an event, in the same register that carries the
decoder's packet errors, so the write and its event are registered at the
same edge. A header with an error is not a write and counts once.

The decoder can take a header beat in any cycle, and back-to-back packets
need no idle beat between them. A ``WEIGHTS`` packet to a tile that is still
computing holds its link, and because every beat feeds all four columns the
whole input stream waits with it. Send a layer's ``WEIGHTS`` once its tiles
have drained, or accept the stall.

The stations stand one column pitch (168 um) apart, which bounds the
longest wire between two registers on the spine. Each station adds one cycle
of latency, which the release latency does not count because it lies
outside the tile.

Error crossing
~~~~~~~~~~~~~~

The collector merges new events into its flags and counts in every cycle,
also while a record is in flight. When at least one flag is set and no
record is in flight, it copies flags, counts and sequence numbers into the
record register, clears them (keeping the events of that cycle) and raises
the request. The record register is held stable and is not reset until the
acknowledge returns. Only the request is reset by ``rst_core_n``.

The request and the acknowledge cross through two-flop synchronizers
(``sync_bit``) in a four-phase handshake. The reporter captures the held
record when its synchronized request rises, presents it on ``err_``, and
raises the acknowledge only after the ``err_`` transfer. A safety reset
while a record is presented therefore leaves the request high, and the
reporter presents the same record again after the reset.

The handshake follows four rules, which the cluster bench's crossing checker
asserts:

* The request stays high until the core sees the acknowledge, unless a core
  reset withdraws it.
* The acknowledge rises only after an ``err_`` transfer of a requested
  record, and stays high until the reporter's synchronized request is low.
  It has no reset, so a safety reset never drops it early. A request that
  falls while its record is presented (a core reset) marks the record
  withdrawn, and its transfer then raises no acknowledge, so the reporter
  takes the next request's record after it.
* The core raises the next request only after it sees the acknowledge low.
* The record register does not change from the request's rise until the
  acknowledge is seen, nor while the reporter can still capture it.

An acknowledge that fell during a safety reset would let the core launch the
next record while the reporter still sees the old request, and the reporter
could then capture a record that is changing. With ``err_ready``
high a crossing takes about 22 ns, most of it in the two synchronizations
into ``clk_safety`` (2 x 2 x 5 ns = 20 ns), which is about 25 core cycles at
the standard grade and 28 at the fast grade. Eight tiles can fail in one cycle, and one tile can fail every four
cycles. The counts, not the number of records, carry the events.

Reset and clock
~~~~~~~~~~~~~~~

No functional flop has an asynchronous reset pin, because ASAP7's scan flops
have none. Each raw reset is synchronized on both edges by two flops, and
the synchronized reset is then staged. The flops that drive a port's
handshake (``in_ready``, ``out_valid``, ``err_valid``, ``link_ready``,
``result_valid``) enter reset one cycle before the logic behind them and
leave it one cycle after. The core reset reaches every tile from one
register in the spine, and all tiles leave reset in the same cycle.

Throughput
----------

A tile makes 16 checked MACs per cycle (8 lanes of two MACs, counted once
for the two passes), and the cluster 128. At 888.8 ps this is
16 / 0.8888 ns = 18.00 GMAC/s per tile and 128 / 0.8888 ns = 144.01 GMAC/s
per cluster, and at the fast grade's 800 ps 20.0 and 160.0 GMAC/s. With no headroom left, the MAC pipeline switches pixels,
layer tiles and buffers with no idle cycle, and ``effective_gmacs`` is
measured in steady state within one layer.

Input stream
~~~~~~~~~~~~

A row of four tiles is loaded by one ``ACTIVATIONS`` packet per layer tile,
of N x K/8 payload beats and one header beat. When the two rows compute
different layer tiles, both rows together need 2(N x K/8 + 1) beats for
every N x K/2 cycles of compute. Full throughput therefore needs

    2(N x K/8 + 1) <= N x K/2, that is N x K >= 8,

with packets sent back to back. At the smallest layer tile, N x K = 8
(K = 8, N = 1), the stream carries 4 beats in 4 cycles and has no slack. In
general the stream has 1/2 - 4/(N x K) of its beats free. At N x K = 16
this is a quarter, and it approaches half for large layer tiles. The
payload alone uses 16 of the stream's 32 bytes per cycle.

Result buffers
~~~~~~~~~~~~~~

The four result buffers set a second bound for the smallest layer tiles.
Let D = N x K/2 be the compute time of a layer tile. A buffer is taken at
the edge at which its layer tile's pass 1 starts, four cycles before the
first pass 1 accumulation, and is freed at the edge at which the result
port reads its last transfer. With the port idle and ready the buffer is
held D + N + 11 cycles from the edge at which it is taken (D + 12 for a
discard), and the next layer tile in rotation can take it at the edge after
that. At full rate the same buffer is taken again after 4D cycles, so full
rate needs 4D >= D + N + 12, that is 3D >= N + 12. Every allowed layer tile
meets this except K = 8 with N = 1, where 3D is 12.

At K = 8 with N = 1 the buffers therefore set the rate: four layer tiles
take D + N + 12 = 17 cycles, 16/17 of full rate. The tile bench's
``rate_k8`` test measures 4.47 layer tiles every 19 cycles there, and the
cluster bench's 120.47 MACs a cycle with all eight tiles at K = 8, N = 1.

The smallest layer tile that runs at full rate is therefore N x K = 16, and
``effective_gmacs`` is measured with N x K of at least 16.

Activation SRAMs
~~~~~~~~~~~~~~~~

An activation SRAM is taken from the cycle in which a load claims it until
pass 2 has issued its last read of it, D - 2 cycles after pass 1 starts on
it. The first word of the next load is written two cycles after the SRAM
is free, at the earliest, so no write meets a read. With the words sent
back to back, the SRAM's next layer tile can start N x K/8 + 2 cycles
after the SRAM is free, which is D + N x K/8 + 1 cycles after the one
before started. Full rate needs 2D cycles there, and D + N x K/8 + 1 <= 2D
holds for every layer tile, so the activation SRAMs never bound the rate.

Output stream
~~~~~~~~~~~~~

At K = 8 each tile yields a pixel every four cycles, eight pixels in four
cycles for the cluster. The merge puts up to four pixels of one row into a
beat. The output stream then needs two beats in four cycles, or 16 of its 32
bytes per cycle.

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 888.8 ps (1.125 GHz), 800 ps (1.25 GHz) at the fast grade
     - 10 ns (100 MHz)
     - The tiles and the top except the error reporter
   * - ``clk_safety``
     - 5.0 ns (200 MHz)
     - 10 ns (100 MHz)
     - The error reporter and its synchronizers

The two clocks are asynchronous. The only crossings are the error handshake
and the inputs of the reset synchronizers. The clock uncertainty is 27 ps
for setup and 8 ps for hold in both modes.

``clk_core`` enters on the north edge at the middle of the die and drops
down the channel between tile columns 1 and 2 to the middle of the spine.
From there its trunk runs east and west, so that no branch spans more than
half the spine's 650 um. The tree balances each tile's clock pin against the
insertion delay of the tile's own tree, which the tile's timing view gives
(178.0 ps at SS in revision D), so that the tile's registers line up with
the spine's. A trunk from the west edge took 22 levels and 533.6 ps of mean
latency at SS,
and the 5% derates on it cost the ``in_`` paths about 55 ps. From the
middle it takes 16 levels and about 420 ps.

Resets
~~~~~~

Each reset can be asserted alone or together with the other, at any time,
with both clocks running. Its effect and its minimum length are given in
"Isfahan-NPU interface" (section Resets). The core reset's minimum length
covers the two synchronizer stages, the port-flop staging, the spine
register and the 8 cycles of ``rst_n`` that a tile needs, with margin for
the asynchronous edge. The safety reset's covers its synchronizer, the
staging and the reporter's capture register.

A core reset alone clears the spine and every tile, keeps the SRAM contents
but marks the weights invalid, and leaves the record register as it is
until the safety side acknowledges. A record in flight is therefore
delivered whole or lost whole. A safety reset alone clears the reporter, and
the held record is presented again after it. Together they do both. A
transfer in flight when a reset starts is lost, and no port accepts or
offers a transfer while the logic behind it is in reset.

Modes and scan
~~~~~~~~~~~~~~

In the ``func`` mode ``scan_en`` is low and the clocks run at their
functional periods. In the ``shift`` mode ``scan_en`` is high and both clock
ports carry the 100 MHz shift clock.

Scan is full scan with one clock per chain. Every register, the reset
synchronizers included, is a plain flop with a synchronous reset, and every
flop is on a chain. Only the spare flops (see `Spare cells`_) stay off the
chains. A tile has two chains and the top two, 18 in all. No
chain ends on the first stage of a synchronizer. The RTL ties ``scan_out``
low, and the flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement.

The 17 ``clk_core`` chains of the cluster are balanced, because the longest
chain sets the shift time. Chain ``2t`` and chain ``2t + 1`` each run from
their ``scan_in`` port straight into one of the chains of tile ``t``, as the
RTL connects them, and from the tile's scan output through a segment of top
flops next to that pin to their ``scan_out``. A segment placed ahead of the
tile would feed the tile's scan input from a top flop instead of the port
that drives it in the RTL, and the equivalence checks compare the tile's
inputs. A segment is as long as the mean of the 17 chains, rounded up, less
a tile chain. Chain 16 keeps the top's other ``clk_core`` flops, and chain
17 its ``clk_safety`` flops.

.. list-table:: Chain lengths of revision B at ``LANES = 8``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Top flops
     - Tile flops
     - Length
   * - 0 to 15
     - 213
     - 1,900 or 1,901
     - 2,113 or 2,114
   * - 16
     - 2,109
     -
     - 2,109
   * - 17
     - 157
     -
     - 157

Once the clock tree is built, each chain is ordered again before hold
repair, with its ports, its length and its flops kept. Its flops are grouped
by the clock net that drives them, the groups are ordered by location and
each group by location. Most consecutive flops then hang on one leaf buffer,
where the scan path between them needs no hold buffer.

Clock gating
~~~~~~~~~~~~

Every register bank with an enable, 7 bits or wider, is clocked through the
``clock_gate`` wrapper, which holds the kit's ``ICGx1_ASAP7_75t_L``. Its
test enable is ``scan_en``, which keeps the gated flops shifting in
``shift`` mode. A gated bank with a synchronous reset has the reset in its
gate's enable. Single-bit control flops use plain enables.

Floorplan
---------

Tile
~~~~

The tile contains eight macros.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 15 20

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Total (um2)
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 1404.5
     - 2809.0
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 702.2
     - 1404.5
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 280.9
     - 1123.6
   * - All
     - 8
     -
     -
     - 5337

Tile outline
^^^^^^^^^^^^

The tile is a 1:1.4 rectangle with its long edge facing the spine, sized for
53% utilization at the start of placement, macros included. The plan's
estimate of 27,000 cells at about 0.145 um2 gave 111 x 156 um. The first
synthesis at ``LANES = 8`` gave 2,977 um2 of standard cells (19,815 cells),
which sets the outline:

* with the macros 2,977 + 5,337 = 8,315 um2,
* core area at 53%: 8,315 / 0.53 = 15,688 um2,
* with a 2.16 um margin on each side and a 1:1.4 die,
  (1.4 H - 4.32)(H - 4.32) = 15,688 gives H = 109.6 um,
* H is rounded up to the 2.16 um row and macro grid, 110.16 um, and the
  width is 1.4 x 110.16 = 154.224 um, which lies on the 0.432 um grid.

The core is then 149.904 x 105.84 = 15,866 um2, and the tile starts at
52.4% utilization. The next smaller grid step (108.0 x 151.2 um) would start
at 54.6%, further from 53%. If the RTL grows, the outline must be derived
again.

Macro placement
^^^^^^^^^^^^^^^

The placement follows the data flow. Weights enter each lane from the
outside, accumulators leave it towards the centre, and pixels drop to the
result buffers and the port on the spine-facing edge. The north row is
described as drawn, with the port edge to the south.

* Weight SRAM A stands at the west edge and weight SRAM B at the east edge,
  each with its pins facing inward. The macros' pins are on their left
  edge, and SRAM A is mirrored.
* The lanes of each half are stacked between its weight SRAM and the
  centre, which keeps each lane's 128-bit weight path short.
* The two activation SRAMs stand side by side at the centre of the far
  (north) edge, with their pins facing outward to their halves.
* Below them a centre column about 42 um wide and 65 um tall (about
  2,700 um2) holds only the logic where both halves' 192 accumulator bits
  converge: realignment, requantizers, signatures, compare and buffer
  control, about 7,000 cells of which about 1,560 were flops in revision A
  and about 1,360 are in revision B, which has no matching stage for pass 1.
* The four result buffers stand at the port edge as two mirrored pairs, one
  at the inner end of each half, with their pins facing the centre.

The buffers stay out of the centre column because a column that also held
them would keep only about 42 x 31 um (1,300 um2) for the convergence
logic. Its 7,000 cells take about 7,000 x 0.145 = 1,015 um2, which is 78%
of that band before scan flops and repair, and well over 90% after. In the
2,700 um2 column the same cells start at about 37%. The centre's density is
checked at the first placement and its overflow at global routing.

Every signal pin of the tile is on the port edge, in its middle third
(52 um). The link pins stand on one side of the centre and the result and
status pins on the other, with the clock between them. The 152 signal pins
fit this span with room to spare. The tile routes on M1 to M6 and has its
supply pins on M6.

Cluster
~~~~~~~

The north row is placed as drawn and the south row mirrored about the x
axis, which turns every tile's port edge towards the spine. With the
estimated tile outline the die is derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Dimension
     - Sum
     - Result (um)
   * - Width
     - 4 tiles of 156, 3 channels of 12, 2 margins of 10
     - 680
   * - Height
     - 2 tiles of 111, a spine of 30, 2 margins of 5
     - 262

The channels between tiles are at most 12 um wide and hold clock branches
and repeaters. The data flow east along the spine. The ingress and decoder
stand at the west end, a station at each column, and the merge and egress
at the east end. The egress flops stay within 40 um of the east edge.

The spine height is set by routing, not by cell area. The top's estimated
14,000 cells take about 2,000 um2 of the spine's 20,400 um2. The worst cut
across the spine lies just west of column 3. It carries column 3's inbound
link (about 70 wires), the result links of the six tiles of columns 0 to 2
(6 x 68 = 408 wires) and column 3's status events, about 500 signals in
all. M7 is vertical and the tiles occupy M1 to M6 above their area. These
signals can therefore run east only within the spine, on M4 (0.048 um
pitch) and M6 (0.064 um pitch). In 30 um these give 625 + 468 = 1,093
tracks. With half of them left for power, vias and local wiring, about 546
remain, just above the demand. A lower spine would not route.

Cluster pins
^^^^^^^^^^^^

No wire can run horizontally above the tiles. Every pin on the west and east
edges therefore lies within the spine's height or in the margins.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Edge
     - Pins
     - Count
     - Place
   * - West
     - ``in_data``, ``in_valid``, ``in_ready``, ``in_last``
     - 259
     - Within the spine's height in bit order, 12.4 um at one M4 track a
       pin
   * - West
     - ``rst_core_n``, ``rst_safety_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 39
     - Beside the input stream, within the spine's height or the margins
   * - North
     - ``clk_core``
     - 1
     - On M5 in the mouth of the channel between columns 1 and 2, at the
       middle of the die, so that the tree spreads east and west from the
       middle of the spine
   * - North
     - ``out_`` (base revision)
     - 267
     - At the east end, reached on free M7 tracks over the north tile of
       column 3
   * - East
     - ``out_`` (ECO revision)
     - 267
     - Within the spine's height, in the order of the table in
       `ECO revision`_
   * - South
     - ``err_valid``, ``err_ready``, ``err_data``, ``clk_safety``
     - 148
     - In the mouth of the centre channel of the south row, about 7 um at
       one M5 track a pin

The error collector and reporter stand at the centre of the cluster, in the
channel that leads from the spine to the error pins.

M7 reservation and straps
^^^^^^^^^^^^^^^^^^^^^^^^^

The cluster routes on M1 to M7. Every third M7 track is kept free for the
SoC's feedthroughs and carries a one-track routing obstruction. At the M7
pitch of 0.064 um the reserved tracks are 0.192 um apart, and the wires on
them leave 0.16 um between each other. The next M7 width after 0.032 um is
0.16 um, which needs 0.072 um of spacing on each side. Only minimum-width
wires fit between reserved tracks, two in each gap.

The cluster's M7 supply straps are therefore groups of minimum-width wires
on free tracks. A group over eight track triples (1.536 um) holds 16 wires,
0.512 um of metal, about as much as one 0.544 um strap that would have
covered reserved tracks. The strap groups feed the tiles' M6 supply pins.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells, so that a logic fix found after the
base layers are made can be wired in metal alone. The flow adds them after
the first global placement, in the rows' free space, and the RTL does not
contain them. Every group holds the same cells.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 25 15 60

   * - Cell (LVT)
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2``
     - 2 each
     - Any small function, an inversion or a gated enable
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-way select or a term added to an enable
   * - ``XOR2x1``
     - 1
     - A parity or compare bit
   * - ``BUFx4``
     - 1
     - A long or heavy net, a hold fix
   * - ``SDFHx1``
     - 1
     - A register, with scan
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The tie-low drives every input of the group; the tie-high is a spare
       constant

A group is 13 cells and about 5.5 um of one row. Every input is tied to the
group's tie-low and every output is left open. The gates, the ties and the
tie net are kept from repair, resizing and removal, and after legalization
every spare is fixed in place. The spare flop's clock pin is on the level's
core clock, for two reasons. An unclocked register fails the constraint
check, and a fix that takes the flop then needs no new clock wire. The flop
carries no dont_touch, since the clock tree builder stops on a kept flop.
Its data and scan inputs are tied, so it has no timing path to repair. Spare
flops stay off the scan chains until a fix takes one.

The groups are spread so that a standard cell of either level lies within
about 25 um of a group, so that the wire of a one-gate fix stays short
enough to need no repeater.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 14 12 54 20

   * - Level
     - Groups
     - Places
     - Share of cells
   * - Tile
     - 18
     - Two columns of four in each half, at a quarter and three quarters
       of the width between the weight SRAM and the result buffer pair, and
       at an eighth, three eighths, five eighths and seven eighths of the
       core's height. One more above each result buffer pair, 2 um from its
       inner edge and 4 um above it, at a top corner of the centre column.
     - 234 of about 22,400, 1.0%
   * - Cluster
     - 27
     - Eighteen on the spine's centre line at a pitch of an eighteenth of the
       die's width. Three in each of the channels that hold top logic: the
       channel of the error interface below the spine, the channel of the
       clock trunk above it, and the strip east of the north-east tile,
       where the base revision's result outputs leave. These stand at a
       sixth, a half and five sixths of the channel's height.
     - 351 of about 26,300, 1.3%

The tile's centre column holds no group, because the realignment network and
the result buffers already crowd its routing. The column is walled by the
result buffer pairs at its sides and the activation SRAMs above it, so its
middle lies up to about 39 um from the nearest group, and a fix there takes
the longer wire. The cluster's groups are 37 um apart on the spine, which is
30 um tall, so a spine cell is at most about 24 um from a group's centre. A spare
that stands in the egress region joins that region, since legalization
keeps other cells out of it. The ECO revision keeps every spare where the
base has it.

A group spreads over 5.5 um of a row, so the spare of a given kind can lie
up to 2.75 um beyond the group's centre. The spare check therefore holds the
distance from any cell outside the tile's centre column to the nearest spare
of each kind to 27.75 um.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop limit of 2% per rail is shared between the levels, because
their drops add. A tile may drop 1.0% from its M6 supply pins, and the
cluster grid 1.0% from the cluster's supply pins to the tiles' pins and the
top's cells. Each SRAM is assumed to draw 3 mW, which is 24 mW for the eight
macros of a tile. The drop is measured on the routed layout of each level
with the activity of the workload.

The cluster grid is sized for the tiles' current, since the top's own cells
draw less than 10 mW. The grid is sized for a tile of 72.5 mW on the workload
at TT, above the 72.076 mW that the record Power 1 measured for revision A
(its SRAMs 61.5 mW of it, their Liberty's power on the workload plus the
3 mW that sign-off adds for each), which is 104 mA on each rail at 0.7 V. A
tile's abstract offers each rail as 20 horizontal M6
pins of 0.288 um at a pitch of 5.4 um. The cluster's sign-off takes a
hardened tile's current at its centre, so each of these pins carries 5.2 mA
into the cluster grid at the tile's centre line. Every M7 strap of the
cluster is a supply pin, fed from the SoC grid above, so the drop of the
cluster grid is that of the path from the tile's centre along its M6 pin
to the nearest V6 crossings.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Element
     - Value
     - Source
   * - V6 cut
     - 8.2 ohm
     - kit's resistance
   * - Crossing of a 0.032 um M7 strap and a 0.288 um M6 pin
     - 3 cuts, 2.7 ohm
     - cut pitch 0.08 um for the deck's V6 spacing
   * - M6 pin
     - 1.3 ohm/um
     - 0.38 ohm per square over 0.288 um
   * - Current per M6 pin and rail
     - 5.2 mA
     - 104 mA over 20 pins

The M7 strap groups alone, two VDD/VSS pairs every 84 tracks (5.376 um),
leave a tile's centre up to 2.6 um from a crossing. The centre of column 0
lies 1.19 um from one, and there a pin's 5.2 mA sees about 2 ohm, which is
10.6 mV or 1.5% of the supply.
The grid therefore adds a band of straps over the centre line of each tile
column: a VDD/VSS pair on every free track pair within 1.6 um of the centre,
seen from the centre as a ladder of 2.7 ohm crossings every 0.192 um of M6
(0.25 ohm). Its input resistance is 2.7 ohm in parallel with the ladder of
each side, about 0.41 ohm, so a pin drops 2.1 mV, 0.30% of the supply, which
leaves 0.7% of the cluster's share for the top's cells and the spine.

At the fast grade the tile's dynamic power rises with the clock by 888.8 /
800 = 1.11, while the 24 mW added for the SRAMs stays. A tile at revision
B's goal of 70.495 mW then draws about 24 + 46.5 x 1.11 = 75.7 mW, 108 mA on
each rail and 5.4 mA per pin, which drops 2.2 mV (0.32%) at the band. Each
grade's sign-off measures the drop with the activity of its own workload
run, so the fast configurations check the fast grade's current.

The bands are a grid of their own without rails, so that they place no via
stacks in the spine under the tiles' signal pins, and they connect only to
the tiles' M6 pins. They keep every third track free like the rest of the
grid, and the floorplan stage finds the tile columns by query. Between the
strap groups a tile's distributed current of about 34 uA/um per pin drops
less than 0.2 mV along its M6 pin, so straps denser than the 84-track
groups would gain nothing measurable elsewhere over the tiles.

Timing budgets
--------------

The targets of the requirements (Requirements, in priority order) hold at
SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF. The SRAM figures
rest on the macros' typical-only views and are estimates.

Revisions C and D are sold in two grades from one layout. The standard grade runs
``clk_core`` at 888.8 ps (1.125 GHz) and the fast grade at 800 ps
(1.25 GHz). Every other clock, the uncertainties, the ``err_`` budget and
the ``shift`` mode are the same in both. The stream budgets keep their
share of the cycle, 40% at the ports of both levels, rounded up to the
picosecond.

.. list-table:: Grades
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - ``clk_core`` period
     - 888.8 ps
     - 800 ps
   * - ``in_`` and ``out_`` budgets, and the tile's ports
     - 356 ps
     - 320 ps
   * - ECO revision's ``in_`` and ``out_`` budgets
     - 462 and 445 ps
     - 416 and 401 ps
   * - Time inside the cluster on a stream path
     - 888.8 - 356 - 27 = 505.8 ps
     - 800 - 320 - 27 = 453 ps
   * - Throughput, one checked pixel every K/2 cycles
     - 18.0 GMAC/s a tile, 144 a cluster
     - 20.0 GMAC/s a tile, 160 a cluster

The constraints take the grade from ``GRADE`` (``standard`` or ``fast``),
which each sign-off configuration sets. The flow implements the fast grade,
so every figure below is given for 800 ps where the grades differ.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Path
     - Budget
     - Derivation
   * - SRAM clock to read data
     - 240 ps (estimate)
     - 218 ps with the 10% derate of a typical-only view
   * - SRAM setup and hold
     - 55 ps (estimate)
     - 50 ps with the same derate, which the constraints of both modes and
       the flat timing apply to the macros' setup and hold checks
   * - SRAM inputs at SS
     - about 648 ps (estimate)
     - 800 ps less 27 ps uncertainty, 55 ps setup and about 70 ps for
       the launching flop next to the macro
   * - Early SRAM clock at FF
     - about 31 ps (estimate)
     - 55 ps hold and 8 ps uncertainty less about 32 ps of clock-to-output
       and wire from the launching flop
   * - Weight SRAM read data into the product sums
     - the tile's setup slack at SS, at least +10 ps (estimate)
     - The read data go through the multiply into the product-sum
       registers with no register after the macro, so a read access longer
       than the derated view by ``d`` takes ``d`` off these paths' slack.
       Sign-off times the macro's typical view with a cell derate of 1.10
       at SS and 0.90 at FF in place of the 5% OCV, and the clock paths
       with the 5% OCV, so the useful lead is the early capture clock less
       the late SRAM clock. These paths' worst slack at each grade is
       therefore how much longer the derated access may be, and divided by
       1.10 how much longer the typical access may be.
   * - Early weight SRAM clock
     - the tree's earliest tap (estimate)
     - The lanes multiply the read data without a register, so the clock
       leads the registers by as much as the tree allows. A lead ``L``
       leaves the multiply 800 - 27 - 240 + ``L`` ps less wire and setup
       at SS. The macro's inputs then keep about ``L`` - 31 ps more hold at
       FF and about 648 - ``L`` ps for setup at SS, and the read data must
       hold at the product register, which needs ``L`` below 196 ps (the
       derated clock-to-output at FF) plus the shortest multiply path less
       8 ps and the register's hold time.
   * - ``in_`` ports
     - 320 ps input delay (356 ps at the standard grade)
     - 800 - 320 - 27 = 453 ps inside the cluster
   * - ``out_`` ports
     - 320 ps output delay (356 ps)
     - 453 ps inside the cluster
   * - ``err_`` ports
     - 2.5 ns
     - Half the ``clk_safety`` period

Every input of an SRAM is registered next to the macro, and the SRAMs are
clocked early enough to cover hold without long chains of delay buffers.
Every cluster port in a ``func`` interface carries that interface's budget
in both directions. ``in_ready`` has the input stream's budget and
``out_ready`` the result stream's. The port delays are counted from the
mean clock arrival at the port registers. The ``in_`` inputs go straight
into flops and ``in_ready`` comes straight from one, and the ``out_`` and
``err_`` ports are built the same way. In the layout each data input,
``out_ready`` and ``err_ready`` included, first meets a BUFx4 next to its
pin, which repair keeps, so that the timing view's lumped pin capacitance
stands for the pin's whole load: with the first cells up to 63 um from
their pins, the view missed its netlist's slack by 5.9 ps. The two reset
inputs get such a buffer too, because sign-off wants one between every
port and its first register.

The tile's inputs carry a minimum delay of 3 ps in ``func``, counted from the
mean clock arrival at the tile's registers. Every tile input is driven by a
spine flop, except ``scan_en``, which case analysis holds in each mode, and
``scan_in``, which comes from a cluster port. On
the routed cluster at FF the earliest input, a link input, arrived 6.9 ps
after that mean, because the link station flop that drives it is clocked
31 ps ahead of the mean and its clock-to-output and wire take 38 ps. The
budget keeps half of the 6.9 ps. On the cluster rebuilt with balanced scan
chains the earliest input arrived 11.3 ps after the mean, and the flat hold
check across the hierarchy left at least 44.8 ps of hold at FF on every path
from a tile input. The ``shift`` mode keeps the same 3 ps on the inputs that
spine flops drive, because those flops and their tree are the same in both
modes, and 0 ps on ``scan_en`` and ``scan_in``. Sign-off and the layout tool
each find the register nearest the mean in their own timer, and on revision
C's tile the two registers' clocks stood about 7 ps apart, so that four link
inputs missed hold at sign-off by up to 3.9 ps where the layout tool saw
+6 ps. The routing stage therefore gives every register that an input
reaches with under 16 ps of hold one more hold cell.

ECO margins
~~~~~~~~~~~

The ECO revision tightens the input delay to 462 ps and the output delay to
445 ps at the standard grade, and to 416 and 401 ps at the fast grade, with
every flop and the clock tree frozen. The ``in_`` paths, which the ECO
leaves where they are, lose the whole difference. The ``out_`` paths lose
it too, less what their new wires to the east edge save against the climb
to the north edge. The base revision therefore keeps these margins of
setup slack at SS on its own budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Standard grade
     - Fast grade
   * - ``in_``
     - 131 ps: 462 - 356 = 106 ps, and 25 ps for the ECO revision's target
     - 121 ps: 416 - 320 = 96 ps, and the same 25 ps
   * - ``out_``
     - 100 ps: 445 - 356 = 89 ps, and 11 ps to spare
     - 92 ps: 401 - 320 = 81 ps, and the same 11 ps

The ``out_`` rows count on the ECO's new wires saving at least 14 ps
against the climb, for the ECO revision's +25 ps. The egress flops stay
within 40 um of the east edge, so the new wires are shorter than the base
revision's climb of about 130 um to the north edge. On revision B the
saving was about 156 ps on ``out_data`` (base +148.9 ps at 356 ps, ECO
revision +215.8 ps at 445 ps) and 22 ps on ``out_ready`` (+135.1 ps and
+68.5 ps), by ``make eco-ports``.

On one layout the fast grade's rows bind. A base path's slack at the
standard grade is its slack at the fast grade plus 88.8 - 36 = 52.8 ps, so
121 ps and 92 ps at the fast grade are 173.8 ps and 144.8 ps at the
standard grade, above its 131 ps and 100 ps. ``make eco-ports`` lists the
ports' slack of the base at its own and at the ECO's budgets and of the
ECO revision, at both grades.

Cell flavours
~~~~~~~~~~~~~

LVT is the main flavour and gives the flops, clock gates, hold cells and
the clock tree. SLVT may be used for at most 35% of the cells at each
level. The tile of revisions C and D uses SLVT for logic cells on its late
paths, which the layout tool chooses when it sizes them. Synthesis maps to
LVT alone. The top stays LVT.

ECO revision
------------

The ECO revision (``cluster_eco``) is a script on the routed base database.
It keeps the clock tree, every flop and the tile databases as they are,
adds, resizes or moves at most 1,500 cells, is proved equivalent to the RTL
and is signed off again. It moves the result bus and its handshake to the
east edge, within the spine's height, in the NoC router's port order. The
table gives that order from south to north.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Position
     - Pin
   * - 0
     - ``out_valid``
   * - 1
     - ``out_ready``
   * - 2
     - ``out_row``
   * - 3 to 6
     - ``out_last[0]`` to ``out_last[3]``
   * - 7 to 10
     - ``out_keep[0]`` to ``out_keep[3]``
   * - 11 to 266
     - ``out_data[0]`` to ``out_data[255]``

The 267 pins fit the spine's 30 um even at two M4 tracks a pin (25.6 um).
Both revisions ship.

Revisions
---------

Release 1.3 (commit 44b1dda) is revision A. It has four cluster
configurations:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Configuration
     - Made from
     - Error enable
   * - ``cluster``
     - RTL of release 1.2
     - Release 1.2's, with the fault of RR-4
   * - ``cluster_eco``
     - Routed ``cluster``
     - Release 1.2's, with the fault of RR-4
   * - ``cluster_metal``
     - Routed ``cluster``, metal only
     - Fixed through spare cells
   * - ``cluster_eco_metal``
     - Routed ``cluster_eco``, metal only
     - Fixed through spare cells

The fault was found after release 1.2 and is row RR-4 of "Isfahan-NPU
design review". One ``CONFIG`` packet with ``ERR_ENABLE`` = 0 silences every
source, the decoder's own packet errors included. "Isfahan-NPU interface"
(section Error enable of revision A's base and ECO revisions) gives that
behaviour. The two metal revisions wire the fix into spare cells and change
only wires and vias, and they behave as the design of this document does.

Revision B (release 1.4) has the fix in the RTL of the packet decoder and the
error collector. Both of its configurations, ``cluster`` and
``cluster_eco``, therefore follow "Isfahan-NPU interface" (section Error
enable), and every spare of both is free.

Revision D (release 1.6) is the design of this document: revision C's
floorplan, spares and flow, with four faults of its RTL mended and the
SRAMs' setup and hold checks timed at 55 ps, laid out again for the fast
grade. Its layouts are signed off at both grades: ``tile``, ``cluster`` and
``cluster_eco`` at the standard grade and ``tile_fast``, ``cluster_fast``
and ``cluster_eco_fast`` at the fast grade.

Revision C (release 1.5, commit 62e3c57) is revision B's RTL, floorplan and
spares, laid out for the fast grade (see `Speed plan of revision C`_) and
signed off at both grades. Its RTL differs from this document in four ways.
A ``WEIGHTS`` or ``CHECK_WEIGHT`` packet right behind a one-word
``ACTIVATIONS`` packet takes its first payload word early, and a layer tile
that then waits for a result buffer is discarded. A ``TILE`` header that
fails a check waits for a tile that holds its link. Both signatures start
each layer tile at zero, so passes with other K and N but the same N x K
match when the extra pixels are zero. K = 8 with N = 1 runs at 16/20 of
full rate. Release 1.4 (commit b75a661) is revision B, which is signed off
at the standard grade only. Revisions A and B have the same four faults.

The metal fix, its spares, its timing and its masks are described in
"Isfahan-NPU specification" of release 1.3 (commit 44b1dda, section Metal
revisions) and in its run record Metal 1 in runs/. ``make signoff`` at that
commit rebuilds revision A, the tile and all four cluster configurations
included.

Power and area plan of revision B
---------------------------------

Revision B keeps revision A's function, outline, pins and floorplan, and
aims at a tile whose standard-cell power on the workload at TT is at least
15% below release 1.3's 10.540 mW (8.959 mW at most), with at least 8% less
standard-cell area (3,287 um2 at most) and at most 430 hold cells, and at a
top no worse than its 6.911 mW and 3,920.7 um2, with at most 870 hold
cells. The record Power 1 in runs/ gives where release 1.3 spends them.
The savings below are single trial layouts of each change in turn on the
flow, against the layout before it, and a rebuild with no change moves the
tile's power by about 0.1 mW and its area by about 30 um2.

.. list-table:: Items, ranked by the power that they save
   :header-rows: 1
   :widths: 4 30 36 15 15

   * - Rank
     - Cause
     - Fix
     - Power (mW)
     - Area (um2)
   * - 1
     - Each lane registers its weights from the weight SRAM's read data,
       which already holds for the whole cycle (256 registers running 97%
       of cycles at 3 uW each, and 16 lane clock gates).
     - The lanes multiply the SRAM's read data directly. The weight reads
       go one cycle later, so that the data meet the registered activations,
       and the weight SRAMs are clocked about 50 ps ahead of the registers
       at FF (more at SS), so that their data come as early as a register's.
     - -0.98
     - -78
   * - 2
     - Each lane keeps its two 16-bit products in registers, and the next
       stage only adds them.
     - One 17-bit register holds the sum of the two products, which the
       multiply stage builds in the same adder tree. The accumulator adds
       two words instead of three.
     - -0.63
     - -114
   * - 3
     - Each lane registers its own copy of the two activations, the same in
       all eight lanes of a half (224 registers running 97% of cycles).
     - One register per half, behind its own clock gate, feeds all its lanes.
     - -0.50
     - -79
   * - 4
     - The clock tree's leaf clusters of the tool's default size leave 121
       buffers above the gates, 1.2 mW.
     - Leaf clusters of up to 40 sinks over 80 um.
     - -0.20
     - -11
   * - 5
     - The SRAMs' address registers load every cycle, also while the macro
       is idle (72 registers with outputs that toggle in under 1% of cycles).
     - Each loads only with an access, behind a clock gate. A macro reads no
       address while its enable is low.
     - -0.05
     - +2
   * - 6
     - Hold repair on global routes pads endpoints that already meet hold, for
       crosstalk and variation that sign-off does not model (415 cells in the
       tile, 1,051 in the top). The tile's link inputs keep 0 ps of minimum
       delay in the shift mode against 3 ps in the functional one, from the
       same spine registers.
     - That repair fixes only endpoints under its 4 ps margin. The shift mode
       takes the functional minimum delay on the inputs that the spine drives.
     - -0.01
     - -18
   * - 7
     - Pass 1 runs through a register stage that matches the realignment of
       pass 2 (199 registers, 154 hold chains behind them), although the two
       passes meet only at the signature compare.
     - Pass 1 goes from its lanes straight to its requantizer, and the compare
       allows three cycles between the two signatures instead of two.
     - +0.14
     - -103

Items checked and not taken:

* Registers that store their complement would drop most of the inverters on
  the flops' QN outputs (3.9% of power in a trial), but the sign-off check
  against the RTL compares stored values register by register and failed on
  3,837 of 4,219 next states.
* Every cell is LVT, and the standard cells leak 0.027 mW at TT, so a Vt swap
  saves nothing measurable. Power recovery on the routed slack saved
  0.01 mW for 33 ps of setup slack.
* Synthesis priced by the workload's activity saved 0.08 mW for 76 um2 more,
  and the layout tool's own pricing of the workload 0.04 mW.
* Taking the lane result register out saved 176 um2 but no power, because the
  accumulators' wires to the centre column then switch in every cycle.

In the top, item 6 took the hold cells from 1,733 to 550 in a trial with
release 1.3's tile. That is below the 682 that removing the 1,051 padding
cells alone would leave, because the other repairs also placed fewer cells
in that trial, which was not traced cell by cell.
The ECO revision lost setup slack on ``out_ready`` (+12.7 ps in release 1.2)
because the first gate behind the pin's buffer stood 115 um from the later
pin. The base keeps the gates between ``out_ready`` and the egress registers
inside the egress region, which gave +60.0 ps on that path in a trial ECO.

Speed plan of revision C
------------------------

Revision C keeps revision B's function, release latency, outline, pins,
pin order, floorplan and spare plan, and closes the same layouts at the
fast grade as well as at the standard one. It aims at +10 ps of setup
slack at SS at 800 ps in the tile and the base cluster, hold at FF, and
flat timing at both grades, within revision B's power goals (70.495 mW a
tile, 570.871 mW a cluster, at the standard grade) and area targets (tile
3,287.1 um2, top 3,920.7 um2), with at most 430 hold cells in the tile and
870 in the top, and at most 35% SLVT at each level. The record Speed 1 in
runs/ gives revision B at 800 ps: the tile misses by 23.5 ps on 160
endpoints, and the top (+65.0 ps) and the ECO revision (+25.7 ps) pass.

Speed 1 shows the cause. The tile's late paths are chains of 15 to 24 LVT
cells, 6 to 9 of them full adders, with under 1% of their delay in wire:
the accumulators (78 endpoints), the product sums behind the weight SRAMs
(65) and the second requantizer (17). Moving cells therefore gains little,
and faster cells gain much. The gains below are single trial layouts of the
tile, each against the one before it, in the layout tool's own timing on
its extraction (revision B at 800 ps reads about -28 ps there).

.. list-table:: Items, ranked by setup gain in the tile at SS
   :header-rows: 1
   :widths: 4 28 36 14 18

   * - Rank
     - Cause
     - Fix
     - Gain at SS
     - Cost
   * - 1
     - Every cell is LVT, and the late paths are deep adder chains whose
       delay is almost all in their cells.
     - The layout reads the LVT and SLVT libraries, and the layout tool's
       placement and setup repair size the late logic into SLVT where that
       pays. Registers, clock gates, hold cells and the clock tree keep
       LVT. Every change of flavour comes before the hold repair of its
       stage, and no cell changes flavour after the routing stage's hold
       repair.
     - +62 ps (to +34.0 ps)
     - 11.6% of the tile's cells SLVT; area +19.6 um2 with the clock
       stage's old hold margin
   * - 2
     - The layout is built to the period that it is signed off at.
     - The flow implements the fast grade's constraints, and the standard
       grade is signed off on the same layout.
     - part of item 1
     - none
   * - 3
     - With SLVT logic the clock stage's 10 ps hold margin padded 333
       endpoints with 530 hold cells, most of which the routed wires then
       carried past the margin anyway.
     - Hold repair at the clock stage aims at 4 ps and at the routing stage
       at 8 ps, each only where the margin is missed. The 8 ps cover the
       moves of extraction and the views and what flat timing reads inside
       the tile.
     - none (-0.4 ps)
     - hold cells 532 to 238, area -17.7 um2
   * - 4
     - Sign-off and the layout tool count the tile inputs' minimum delay
       from different registers near the mean clock arrival, about 7 ps
       apart, and four link inputs missed hold at sign-off by up to 3.9 ps.
     - The routing stage gives every register that an input reaches with
       under 16 ps of hold, in either mode, one more hold cell.
     - none; hold +5.1 ps at sign-off
     - 6 hold cells
   * - 5
     - The top's clock and routing stages repaired the stream paths against
       the standard grade's ECO budgets (476 and 456 ps), which at 800 ps
       cost 903 hold cells in the routed repair.
     - Every stage of the top repairs against the grade's own budget plus
       its ECO margins (441 and 412 ps at the fast grade), and the reset
       pins get pin buffers like the data inputs.
     - top +86.9 ps at sign-off
     - top hold cells 1,366 to 471
   * - 6
     - The top's setup repair at the later stream budgets went by its worst
       end, ``out_ready`` into the egress output gate's enable, which it
       could not close, and left the ``out_`` ends unrepaired: the base
       kept +74.4 ps on ``out_`` at 320 ps against the 92 ps margin.
     - The clock and routing stages' repairs at the later budgets close
       every end within reach, not only the worst.
     - base ``out_`` +74.4 to +110.6 ps at 320 ps
     - 32 cells, +20.2 um2 and 0.03 mW in the top; hold cells 471 to 470

Items checked and not taken:

* Synthesis at 800 ps, LVT alone, built the lanes' carry networks wider
  and met 800 ps (+35.7 ps), but took the tile to 3,396.2 um2 (+193 um2,
  over the area target) with 583 hold cells. Synthesis therefore stays at
  the standard grade's period.
* Taking the first-step select after the accumulator's adder (RTL) would
  shorten only the first-step paths, and the accumulator's own carry paths
  were within 4 ps of them (-19.5 against -23.5 ps), so it gains 4 ps at
  most. Item 1 closes the tile without it.
* A larger clock lead for the weight SRAMs. A larger lead only adds hold
  at the SRAM's inputs and takes setup there, where about 648 ps are
  available. What bounds it is the read data's hold at the product-sum
  registers (see `Timing budgets`_) and the taps that the tree offers near
  the macro, since the flow searches for a lead of 150 ps and takes the
  nearest tap that comes closest. Item 1 closes the read paths without a
  new tap search, and the record Speed 2 gives the lead and the read
  paths' slack at both grades.
* A threshold pass of its own, which gave the SLVT twin to the logic on any
  path still under 10 ps after the tool's repair, found no such path at
  either stage in the trials, so the flow leaves the flavours to the
  layout tool.
* Changes to the top's logic or cells. The top has +65 ps at 800 ps as it
  stands, and its ports meet the fast grade's ECO margins (``in_``
  +170.2 ps against 121 ps, ``out_`` +96.1 ps against 92 ps, Speed 1). The
  ECO revision passes at the fast budgets of 416 and 401 ps with +25.7 ps.
  The top's flow takes the fast grade's constraints (item 5) and stays LVT.
  The ECO script repairs at the fast grade too, and its target there is
  sign-off at 416 and 401 ps, while at the standard grade it keeps +25 ps.
* Lane placement against the weight SRAMs: wire is under 1% of the late
  paths, so placement is not the lever.
* The clock tree below the leaf gates, and the spine's link stations and
  pin buffers, for the same reason.

The record Speed 2 in runs/ gives each item's measured gain and the figures
of both grades on the final layouts. One target stays open there: the spare
reach in the strip east of the south-east tile (28.5 um against 27.75 um).
The base's ``out_`` margin at the fast grade, short on the layout of
release 6, is met on the final layout by item 6.

RTL freeze
----------

The RTL of both levels is frozen at commit 53ef3f8. An RTL change after it
needs a reason from a report, a review or a failing test. The error enable of
revision B is such a change, made in the packet decoder and the error
collector for row RR-4 of "Isfahan-NPU design review". Revision A's
configurations are built from the frozen RTL, and its metal revisions took
the same change as a patch applied to a copy (see `Revisions`_).
