Tile clock tree 1: early SRAM clocks
====================================

The clock stage builds the tree on the registers and clock gates alone, with the clock wires priced
as M5 and the skew bounded at 30 ps, and then gives each of the 12 SRAM clock pins a buffer of its
own next to the macro. Each SRAM needs 50 ps of hold (55 ps with the derate of its typical-only
view), and every SRAM input comes straight from a flop next to the macro, so the SRAMs are clocked
ahead of the registers instead of padding their inputs. Repair then runs with the slow and fast
corners of both modes loaded, with margins of 10 ps for setup and hold.

Cause
-----

The first version fed each SRAM buffer from the tree net whose driver arrived about 31 ps plus one
guessed buffer delay before the mean register arrival at FF. The leads came out at 11 to 20 ps,
because the buffer and its wire took more than the guess. A measured retry raised them to 21 to
31 ps, but the result buffers still missed hold, because their write data flops sit behind the
data clock gate and are clocked about 20 ps before the mean::

    15.2   90.7 ^ buffers.buffers[0].memory.data_gate.latch_gate/GCLK (ICGx5p33DC_ASAP7_75t_L)
     0.2  105.2 ^ buffers.buffers[0].memory.write_data_q[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    38.9  101.0 ^ buffers_buffers_0__memory_ram_wclk_buffer/Y (BUFx6f_ASAP7_75t_L)
    -7.8   slack (VIOLATED)

Fix
---

The tap of each SRAM buffer is now chosen by the hold slack of that SRAM's own inputs at FF. Each
buffer starts from a tap about 31 ps ahead of the mean, then moves in up to eight rounds to the
tap that the measured slack and buffer delay point to, and keeps the best. With a goal of 15 ps
the weight SRAMs stayed just under the repair margin of 10 ps and took 169 hold buffers. A goal
of 25 ps left them clean.

.. list-table::
   :header-rows: 1

   * - Goal of the SRAM inputs' hold at FF
     - 15 ps
     - 25 ps
   * - SRAM leads on the mean at FF
     - 22.5 to 41.1 ps
     - 28.9 to 57.2 ps
   * - Worst SRAM input hold before repair
     - 9.8 ps (weight SRAM B)
     - 11.7 ps (result buffer 0, write side)
   * - Hold buffers in front of SRAM inputs after routing
     - 222
     - 43 (result buffer 0 only)
   * - All hold buffers after routing
     - 2,536
     - 2,420
   * - Setup WNS at SS after the tree's repair
     - 31.1 ps
     - 34.6 ps

Of the 2,420 hold buffers, 1,713 pad scan inputs (SI) between flops on different branches of
the tree, and 703 pad functional inputs (D), most of them behind input ports whose minimum delay
is 0 ps from the mean arrival. Both come with the constraints and stay.

A bound of 20 ps or 12 ps on the skew gave the same tree of 518 buffers with a latency of 230 ps,
against 329 buffers and 200 ps at 30 ps, and no fewer hold misses at FF, so the bound stays at
30 ps. The tree's own skew is 9.5 ps. The timer reads the registers 44 ps apart, because the clock
gates are reached up to 93 ps before the last register.

Not checked
-----------

The leads and slacks above are the layout tool's estimates on placed wires. The write side of
result buffer 0 keeps 11.7 ps and takes the 43 hold buffers, because no tap near it comes earlier.
The SRAM figures rest on the typical-only views and are estimates.
