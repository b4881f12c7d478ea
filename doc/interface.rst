Isfahan-NPU interface
=====================

This page gives what you see at the ports of the cluster (``npu_cluster``)
and of a tile (``npu_tile``): the signals, the packets, the result and error
streams, and what each reset does. It is written so that you can build a
testbench from it without reading the RTL. All figures assume ``LANES = 8``.

Conventions
-----------

Every stream uses valid and ready. A transfer happens on a rising clock edge
at which both are high. A source holds its data stable while valid is high
and ready is low, and never drops valid before the transfer. Bit ``i`` of a
word is bit ``i`` of its port vector. Multi-byte fields are little-endian:
byte ``b`` of a word is bits ``8b+7`` to ``8b``. Activations and output
channels are signed INT8, and weights are signed INT8 in the symmetric range
-127 to 127.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 888.8 ps (1.125 GHz) at the standard grade and 800 ps
       (1.25 GHz) at the fast grade. 10 ns in shift mode.
   * - ``clk_safety``
     - in
     -
     - Safety clock, 5 ns, asynchronous to ``clk_core``. 10 ns in shift mode.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low, synchronized on both edges inside.
   * - ``rst_safety_n``
     - in
     - async
     - Safety reset, active low, synchronized on both edges inside.
   * - ``in_valid``, ``in_ready``
     - in, out
     - core
     - Input stream handshake. ``in_ready`` is driven by a flip-flop.
   * - ``in_data[255:0]``
     - in
     - core
     - Input beat.
   * - ``in_last``
     - in
     - core
     - Set on the last beat of every packet.
   * - ``out_valid``, ``out_ready``
     - out, in
     - core
     - Result stream handshake.
   * - ``out_data[255:0]``
     - out
     - core
     - Quarter ``q`` (bits ``64q+63`` to ``64q``) carries a pixel of column ``q``.
   * - ``out_keep[3:0]``
     - out
     - core
     - Bit ``q`` is set when quarter ``q`` holds a pixel.
   * - ``out_last[3:0]``
     - out
     - core
     - Bit ``q`` is set on the last transfer of a layer tile of column ``q``.
   * - ``out_row``
     - out
     - core
     - Row of every quarter in this beat: 0 north, 1 south.
   * - ``err_valid``, ``err_ready``
     - out, in
     - safety
     - Error record handshake.
   * - ``err_data[144:0]``
     - out
     - safety
     - Error record.
   * - ``scan_en``
     - in
     - static
     - Scan enable: high in shift mode, low in functional mode. Shift mode
       leaves every register undefined, and the rules of the error crossing
       hold in the ``func`` mode only, so assert both resets before you
       return to the ``func`` mode.
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - shift
     - Scan chains. Chains ``2t`` and ``2t+1`` run through tile ``t`` and then through 213 top flops in revision B (186 in revision A), chains 16 and 17 through the rest of the top.

Tiles are numbered ``t = 4 * row + column``, with row 0 the north row and
column 0 the west column. Chains 0 to 15 and 16 belong to ``clk_core``,
chain 17 to ``clk_safety``.

Input packets
-------------

A packet is one header beat followed by ``LENGTH`` payload beats, and
``in_last`` is set on its final beat only. The header beat is laid out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``3:0``
     - ``OPCODE``
     - 0 ``NOP``, 1 ``CONFIG``, 2 ``TILE``. Any other value is a packet error.
   * - ``8``
     - ``NORTH``
     - ``TILE`` only: the packet goes to the north row.
   * - ``9``
     - ``SOUTH``
     - ``TILE`` only: the packet goes to the south row.
   * - ``15:12``
     - ``COLUMNS``
     - ``TILE`` only: bit ``q`` selects column ``q``.
   * - ``25:16``
     - ``LENGTH``
     - Number of payload beats, 0 to 512.
   * - ``40:32``
     - ``ERR_ENABLE``
     - ``CONFIG`` only: new value of the error enable register.
   * - ``127:64``
     - ``TILE_HEADER``
     - ``TILE`` only: the tile header word, sent to every selected tile.

Other header bits are ignored. A ``TILE`` packet reaches every tile whose
row and column are both selected. Quarter ``q`` of each payload beat goes to
the selected tiles of column ``q``, so one beat loads up to four different
tiles at once, and with both rows selected the north and south tiles of a
column receive the same words.

``NOP`` and ``CONFIG`` packets have ``LENGTH`` 0. You must send a ``NOP``
as the first packet after every core reset (see `Resets`_).

The cluster has one register.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Register
     - Reset value
     - Function
   * - ``ERR_ENABLE[8:0]``
     - ``0x1FF``
     - Bit ``s`` enables the error source of tile ``s`` (0 to 7). The enable applies when an event happens: events of a disabled source are neither counted nor reported, and counts collected before the source was disabled are still reported. Bit 8 is written but has no effect, because the decoder's source 8 is always enabled. A ``CONFIG`` that clears any of bits 0 to 7 while it is set counts one event of source 8 (see `Error enable`_).

Tile packets
------------

The tile header word (``TILE_HEADER``) is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``3:0``
     - ``TYPE``
     - 1 ``PARAMS``, 2 ``WEIGHTS``, 3 ``ACTIVATIONS``, 4 ``CHECK_WEIGHT``, 5 ``CHECK_PARAMS``.
   * - ``13:8``
     - ``K_BLOCKS``
     - ``PARAMS``, ``CHECK_PARAMS``: K / 8 - 1, so K = 8 to 512.
   * - ``22:16``
     - ``N``
     - ``PARAMS``, ``CHECK_PARAMS``: N - 1, so N = 1 to 128.
   * - ``28:24``
     - ``SHIFT``
     - ``PARAMS``, ``CHECK_PARAMS``: requantization shift, 0 to 23.
   * - ``34:32``
     - ``ROTATION``
     - ``PARAMS``, ``CHECK_PARAMS``: R, 1 to ``LANES`` - 1.
   * - ``15:8``
     - ``STEP``
     - ``CHECK_WEIGHT``: the weight step address, 0 to 255.

Other bits of the tile header word are ignored.

The payload of each type, counted in 64-bit tile words (one per beat), is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Type
     - ``LENGTH``
     - Payload
   * - ``PARAMS``
     - 0
     - None. Writes both copies of the pending parameter set.
   * - ``CHECK_PARAMS``
     - 0
     - None. Writes the pass 2 copy of the pending parameter set only.
   * - ``WEIGHTS``
     - K (1 to 512 accepted by the top)
     - The layer's weights, two words per step (see below). Written to both weight SRAMs.
   * - ``ACTIVATIONS``
     - N x K / 8 (1 to 256 accepted by the top)
     - One layer tile of N pixels. Word ``p * K/8 + b`` holds channels ``8b`` to ``8b+7`` of pixel ``p``, channel ``8b+i`` in byte ``i``.
   * - ``CHECK_WEIGHT``
     - 2
     - One weight step, as in ``WEIGHTS``, written to weight SRAM B alone at ``STEP``.

A weight step ``j`` (0 to K/2 - 1) holds the 16 weights that the lanes use in
one cycle: for output channel ``c`` the weights of input channels ``2j`` and
``2j+1``. Its first word holds channels 0 to 3 and its second word channels 4
to 7. In each word, channel ``c`` occupies bits ``16(c mod 4)+15`` to
``16(c mod 4)``, with input channel ``2j`` in the low byte and ``2j+1`` in the
high byte.

The top checks the following and treats any failure as a packet error:

* ``OPCODE`` is 0, 1 or 2, and ``TYPE`` is 1 to 5.
* A ``TILE`` packet selects at least one row and one column.
* ``LENGTH`` fits the type as in the table above, and ``in_last`` is set on
  beat ``LENGTH`` (the header is beat 0) and on no earlier beat.
* ``PARAMS`` and ``CHECK_PARAMS`` have ``SHIFT`` at most 23, ``ROTATION``
  from 1 to ``LANES`` - 1, and N x K at most 2048.
* No weight byte of a selected column in a ``WEIGHTS`` or ``CHECK_WEIGHT``
  payload is -128 (``0x80``).

Packet errors and recovery
--------------------------

The decoder counts one event of source 8 for each packet error, however
many of the checks a packet fails. It also counts one for a ``CONFIG``
packet that clears a tile's enable (see `Error enable`_). What happens next
depends on the beat at which the error is found:

* On the header beat, nothing reaches a tile.
* On a payload beat, that beat still goes to the selected tiles, and its
  tile word carries ``link_last`` and ``link_abort``.
* A beat that has ``in_last`` set ends the packet. Otherwise the decoder
  drops every later beat up to and including the next one with ``in_last``.

A long packet (no ``in_last`` on beat ``LENGTH``) is found on beat
``LENGTH``, which goes to the tiles with ``link_abort``, unless beat
``LENGTH`` is the header, which reaches no tile. A short packet
(``in_last`` before beat ``LENGTH``) is found on the beat with ``in_last``.
In both cases the packet after it is decoded normally.

A ``NOP`` or ``CONFIG`` packet, and a beat that the decoder drops, is
accepted without waiting for any tile, even while a tile holds its link.

After a core reset the decoder drops beats up to and including the first
beat with ``in_last``, without an error event, because it cannot know
whether the first beat it sees is a header. This is why the first packet
after a core reset must be a ``NOP``.

Tile behaviour seen from the ports
----------------------------------

Each tile keeps a pending parameter set in two copies, one per pass. After
a reset both copies hold K = 8, N = 1, ``SHIFT`` 0 and R 0, and the weights
are not valid, so you must send ``PARAMS`` and ``WEIGHTS`` before the first
``ACTIVATIONS`` packet.
``PARAMS`` writes both, ``CHECK_PARAMS`` only the pass 2 copy. When an
``ACTIVATIONS`` packet starts to load, both copies are saved with that
activation SRAM, and the layer tile that it holds runs with exactly that
saved set, whatever ``PARAMS`` packets follow. ``WEIGHTS`` and
``CHECK_WEIGHT`` rotate the words written to SRAM B by the pass 2 copy's R at
the time of writing: in pass 2, lane ``l`` computes output channel
``(l + R) mod LANES``, and the realignment rotates the results back.

You load a layer as one ``PARAMS`` packet, then its ``WEIGHTS`` packet,
then its ``ACTIVATIONS`` packets. A ``PARAMS`` packet that changes K or R
must be followed by a new ``WEIGHTS`` packet. Without one, the following
layer tiles are discarded while their K differs from that of the last
``WEIGHTS`` packet (K), or disagree between the passes (R), because SRAM B
holds the weights rotated by the R in force when they were written. A
``CHECK_WEIGHT`` packet that is aborted or has fewer than two words writes
nothing.

A tile loads weights only between layers. The header word of every packet
is accepted at once. The first payload word of a ``WEIGHTS`` or
``CHECK_WEIGHT`` packet waits, with ``link_ready`` low, until each pass of
every layer tile already loaded has read its last weights, one edge before
that pass's last accumulation (edge E + 6 + N x K / 2 for a layer tile
loaded into an idle tile at edge E, see `Timing at the tile ports`_). The
old weights stay valid until that word is accepted. An ``ACTIVATIONS``
packet waits until an activation SRAM is free. Because each input beat
feeds all selected tiles at once, a waiting tile holds the whole input
stream. A result buffer is free again in the cycle after the result port
has read its last transfer, the empty transfer of a discard included, into
its output queue, which holds four transfers. ``ACTIVATIONS`` packets are
computed in the order received. The ``k``-th layer tile since the tile's
reset (counting from 0) has the sequence number ``k mod 256`` and uses
result buffer ``k mod 4``. It starts once its activations are loaded, the
previous layer tile's pass 1 has finished, and its result buffer is free.

Output pixel ``p``, channel ``c`` of a layer tile is::

    sum[c]  = w[c][0] * a[p][0] + ... + w[c][K-1] * a[p][K-1]      (24 bits)
    round   = 0 if SHIFT = 0, else 2^(SHIFT-1)
    y[c]    = saturate to -128..127 of ((sum[c] + round) >> SHIFT)

The addition is 25 bits wide and the shift is arithmetic. With ``LANES``
below 8, channels ``LANES`` to 7 are 0.

A layer tile is released only when both passes agree. It is discarded
instead, and shows as an empty layer tile, when any of these holds:

* the two signatures differ,
* the two passes did not end exactly two cycles apart (their K or N copies
  differ so that the products N x K differ, and other differences change the
  signature when they change the pixel stream),
* the weights are not valid: no ``WEIGHTS`` packet completed since reset,
  the last one was aborted or did not have exactly K words of the layer
  tile's pass 1 K,
* the ``ACTIVATIONS`` packet was aborted or did not have exactly N x K / 8
  words of its pass 1 N and K.

A discarded layer tile raises one ``status_valid`` pulse with its sequence
number, before its empty transfer. Every discard therefore counts once in
the error record.

The signatures cover the lanes, accumulators, realignment, requantizers,
signature registers, and each pass's own parameter copies and counters. The
weight and activation SRAM arrays, the link, the packet decoder, the result
buffers and the result port are outside this coverage.

Output stream
-------------

Each tile sends its released layer tiles in order, one pixel per transfer.
A pixel has output channel ``c`` in byte ``c``. The last pixel of a layer
tile carries ``out_last`` for its column. A discarded layer tile is one
transfer with ``out_last`` set and ``out_keep`` clear for its column, and
no data.

Each beat serves one row, and every beat has at least one bit of
``out_keep`` or ``out_last`` set. The merge picks the row round robin among rows
that have a pixel waiting, and puts in the beat every column of that row
that has one. The order of pixels within one tile is kept. The order
between tiles is free: beats of different rows and columns may interleave
in any way.

Error records
-------------

Errors come from nine sources: tile ``t`` (source ``t``, a discarded layer
tile) and the decoder (source 8, a packet error or a write that clears a
tile's enable). The core side keeps, for each source, a sticky flag and a
count that saturates at 255, and for each tile the sequence number of its
latest discard. When at least one flag is set and no record is in flight, it
copies them into a record, clears them (events of that same cycle stay) and
hands the record to the safety side.
Events during a transfer are collected for the next record, so none is lost
uncounted. The safety side presents one record at a time on ``err_``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``err_data``
     - Field
   * - ``8:0``
     - Flag of source ``s`` in bit ``s``.
   * - ``80:9``
     - Count of source ``s`` in bits ``9+8s+7`` to ``9+8s``.
   * - ``144:81``
     - Sequence number of tile ``t``'s latest discard in bits ``81+8t+7`` to ``81+8t``, 0 for a tile without a flag.

A record takes about 22 ns to cross with ``err_ready`` high, most of it in
the two synchronizations into ``clk_safety``: about 25 core cycles at the
standard grade and 28 at the fast grade. The counts in successive records
add up to the number of events, until one saturates.

A core reset drops a pending request. If the safety side has already taken
that record, it still presents it, but its transfer is not acknowledged, so
the record that the core raises after the reset is taken next and none is
lost.

Error enable
------------

The error enable is built so that no ``CONFIG`` packet can turn reporting
off without a record that shows it. The decoder's own source is always
enabled, and a write that clears the enable of a tile counts as an event of
that source.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Packet error
     - One event of source 8, whatever the value of ``ERR_ENABLE`` bit 8
   * - ``CONFIG`` that clears one or more enables of tiles 0 to 7 that were set
     - One event of source 8, however many bits it clears
   * - ``CONFIG`` that only sets bits, writes the value it finds, or changes bit 8 alone
     - No event
   * - ``CONFIG`` whose header fails a check
     - One packet error, and nothing is written
   * - ``CONFIG`` that the decoder drops after a reset or a packet error
     - Nothing is written, and no event

A source-8 event therefore means a packet error or a write that cleared a
tile's enable, and the record does not say which. Treat every source-8 event
as a possible loss of tile coverage and write ``ERR_ENABLE`` again with the
value you intend. A write that only sets bits or repeats the value raises no
event, so the rewrite is silent when nothing was lost. Once the count of
source 8 has saturated at 255 within one record, a further clearing write
shows only in the flag that is already set, so treat a record with a count of
255 as a loss of coverage too.

The new enables and the event take effect together. If the decoder takes the
``CONFIG`` header beat in cycle ``c``, both are registered at the end of
cycle ``c``. The collector sees the event in cycle ``c+1`` and counts it at
the end of that cycle, and from cycle ``c+1`` on the new enables gate the
tile sources. With the decoder waiting for a header, a header transferred at
``in_`` at one rising edge of ``clk_core`` is taken two edges later, and its
event is counted at the third edge. The table gives the outcome where the
write meets other events.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Other event
     - Outcome
   * - A record is launched in cycle ``c+1``
     - The launch takes the events of its own cycle into the new flags and
       counts, so the write's event is in the next record. It is never lost
       and never in two records.
   * - A record is launched in cycle ``c`` or earlier, or in ``c+2`` or later
     - The event is in the first record launched after cycle ``c+1``.
   * - A packet error in the beat before or after the header
     - Each is one event, so source 8 counts two.
   * - A packet error in the header beat itself
     - The header is not a write (see the table above), so there is one event.
   * - A discard of a tile whose bit the write clears
     - Counted if it reaches the collector in cycle ``c`` or earlier, dropped
       from cycle ``c+1`` on.
   * - A core reset before the header is taken
     - Nothing is written and no event is counted. ``ERR_ENABLE`` is
       ``0x1FF`` after the reset.
   * - A core reset after the header is taken
     - The collector's flags and counts are cleared, so the event can be
       lost, but ``ERR_ENABLE`` returns to ``0x1FF``, so no tile is left
       disabled.

Error enable of revision A's base and ECO revisions
---------------------------------------------------

Revision A (release 1.3) has four cluster configurations. Its metal
revisions ``cluster_metal`` and ``cluster_eco_metal`` follow the rule of
`Error enable`_, as both configurations of revision B (release 1.4) do. Its
base and ECO revisions ``cluster`` and ``cluster_eco`` keep the error enable
of release 1.2, which differs in two cases:

* Bit 8 of ``ERR_ENABLE`` gates the decoder's source like the other bits
  gate the tiles, so a packet error is an event of source 8 only while bit 8
  is set.
* A ``CONFIG`` packet that clears an enable is not counted.

One ``CONFIG`` packet with ``ERR_ENABLE`` = 0 therefore silences all nine
sources in these two configurations, the decoder's own packet errors
included, and nothing tells the safety island. Every other rule of this
document, the ports and the record layout included, is the same in every
revision.

No port tells the revisions apart. Order the one whose behaviour you need,
as "Isfahan-NPU integration notes" (section Revisions) describes, which also
gives the workaround for revision A's base and ECO revisions.

Resets
------

Each reset can be asserted alone, at any time, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Clears the ingress, decoder, stations, merge, egress, error collector counts and flags, and every tile. ``in_ready`` and ``out_valid`` fall within 4 ``clk_core`` cycles of the assertion and are low at least at the first six rising edges of ``clk_core`` after the release. Beats in flight are lost. SRAM contents are kept but no longer valid, and every tile's pending parameters return to their reset values, so parameters and weights must be loaded again.
   * - ``rst_safety_n``
     - 6 ``clk_safety`` cycles
     - Clears the error reporter, except its acknowledge, which stays high until the core drops the request. ``err_valid`` falls within 4 ``clk_safety`` cycles and stays low until at least 4 cycles after the release. A record that was presented and not accepted is presented again after the release.

The flops that drive ``in_ready``, ``out_valid`` and ``err_valid`` enter
reset one cycle before the logic behind them and leave it one cycle after,
so no port accepts or offers a transfer while the logic behind it is in
reset. A record that is crossing when ``rst_core_n`` asserts is either
delivered whole or lost whole, never altered, because the core side holds
the record register outside the reset until the safety side acknowledges it.

Tile ports
----------

A tile sees only ``clk_core``. Its reset ``rst_n`` is synchronous and comes
from a register in the spine, so all tiles leave reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, at least 8 cycles.
   * - ``link_valid``, ``link_ready``
     - in, out
     - Input link handshake. ``link_ready`` is driven by a flip-flop.
   * - ``link_data[63:0]``
     - in
     - Tile word: a tile header word, then the payload.
   * - ``link_last``
     - in
     - Set on the last word of a tile packet (on the header word when there is no payload).
   * - ``link_abort``
     - in
     - Set only with ``link_last``: the packet is broken and its effect is as listed above.
   * - ``result_valid``, ``result_ready``
     - out, in
     - Result link handshake. ``result_valid`` is driven by a flip-flop.
   * - ``result_data[63:0]``
     - out
     - One pixel, channel ``c`` in byte ``c``.
   * - ``result_keep``
     - out
     - Set when ``result_data`` holds a pixel; clear on the empty layer tile of a discard.
   * - ``result_last``
     - out
     - Set on the last transfer of a layer tile.
   * - ``status_valid``
     - out
     - One-cycle pulse for each discarded layer tile.
   * - ``status_sequence[7:0]``
     - out
     - Sequence number of the discarded layer tile, valid with ``status_valid``.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Scan enable and the tile's two chains. The RTL ties ``scan_out`` low; the chains are stitched in the layout.

Inside the tile, ``link_ready`` and ``result_valid`` are low at every clock
edge at which ``rst_n`` was sampled low at one of the three edges before,
and ``status_valid`` is low at every edge at which ``rst_n`` was sampled low
two edges before. ``result_keep`` and ``result_last`` are 0 at every edge
at which ``rst_n`` was sampled low at both of the two edges before, stay 0
until ``result_valid`` first rises after the reset or ``rst_n`` is next
sampled low, and carry meaning only while ``result_valid`` is high. At the cluster,
``out_keep``, ``out_last`` and ``out_row`` are 0 from the end of a core
reset until ``out_valid`` first rises or the next core reset begins, and
carry meaning only while ``out_valid`` is high.

A tile packet of type ``PARAMS`` or ``CHECK_PARAMS`` with a field out of
range cannot reach a tile, because the top rejects it. A tile that receives
a ``TYPE`` it does not know consumes the packet and ignores it.

Timing at the tile ports
------------------------

A tile starts a pixel every K/2 cycles with no idle cycle between pixels,
layer tiles or result buffers, as long as activations are loaded in time and
a result buffer is free, so a tile delivers 16 checked MACs per cycle (18.0
GMAC/s at the standard grade and 20.0 at the fast grade) and the cluster 128
(144.0 and 160.0 GMAC/s).

The release latency is counted from the cycle of a layer tile's last pass 2
accumulation to the first cycle in which ``result_valid`` is high with that
layer tile's first pixel, while the result port is idle and ``result_ready``
is high. It is at most 11 cycles.

When the tile is idle and the last word of an ``ACTIVATIONS`` packet is
accepted at clock edge E, the layer tile's first pass 1 accumulation is at
edge E + 6, its first pass 2 accumulation at E + 8 and its last pass 2
accumulation at E + 7 + N x K / 2. A testbench can therefore measure the
release latency from the ports alone.
