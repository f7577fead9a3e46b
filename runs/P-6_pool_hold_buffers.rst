P-6 and P-7: the pool's hold buffers, diagnosed and cut
=======================================================

Release 1.0.1's pool (P-5) carried 2,150 hold buffers, 181.2 um2 or 7.41% of its cell area. The
top had been through this diagnosis in T-10, the pool had not. We grouped every hold buffer of
P-5 by the path it serves (``scripts/hold_buffer_groups.tcl``), tracing through buffers to the
pin it feeds and back to the pin that drives it, with the worst hold path through it at FF and
the clock arrivals at both ends.

.. list-table:: Hold buffers of P-5 by path
   :header-rows: 1

   * - Group
     - Buffers
     - Area
     - Share of cell area
     - Hold slack through them at FF (least, median)
   * - register to memory input
     - 1,371
     - 113.5 um2
     - 4.64%
     - +23.0 ps, +48.7 ps
   * - input port to register
     - 581
     - 52.3 um2
     - 2.14%
     - +9.6 ps, +14.1 ps
   * - register to scan input (scan hops)
     - 193
     - 15.0 um2
     - 0.61%
     - +17.5 ps, +23.8 ps
   * - other
     - 5
     - 0.4 um2
     - 0.02%
     -

Three causes set these needs.

* The memories hung on leaf nets of the register tree, and the four of bank 1, whose nearest
  free leaf lay 21 to 34 um away, on a buffer beside it. A memory was clocked 20 to 40 ps after
  the registers that write it (a median of 21.8 ps at FF), and each input of a memory asks for
  50 ps of hold. Every write path then needed two or three buffers.
* Hold was repaired three times: after the tree on the placement's estimate, on the global
  routes, and in the router's own repair. Most register-to-memory paths kept 40 ps or more of
  hold slack at FF, so much of that was bought for misses that the routed layout does not have.
* The chains had been stitched by location before the tree existed. The routed pool had 1,121
  hops between leaves. The trace that could have reordered them stopped at the first scan input
  that placement had moved behind its flop's inverter.

The input ports keep their real need: their budget counts from the mean clock arrival with a
minimum delay of 0, and the beat register behind its clock gate is clocked after that mean.

Trials
------

Each trial ran the pool from its synthesized netlist to GDS (under a minute) and was judged by
``signoff run signoff/eba_pool.toml --only slack``. Hold buffers are counted from the routed DEF
against the cell area, as the own check counts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup, hold
     - Core-clock arrivals at SS
   * - P-5
     - release 1.0.1
     - 2,150, 7.41%
     - +80.3, +10.1 ps
     - 175 to 255 ps
   * - P-6a
     - hold repaired only on the extracted routes, setup alone before; chains restitched in tree
       order
     - 1,268, 3.8%
     - +75.7, +11.2 ps
     -
   * - P-6b
     - the restitch also follows inverters (1,121 hops between leaves to 163); each memory on a
       clock buffer of its own, fed like the nearest register leaf
     - 938, 2.96%
     - +67.6, +17.9 ps
     -
   * - P-6c
     - the memories' buffers fed one tree level further up
     - 786, 2.51%
     - +68.0, +17.9 ps
     - registers 219 to 245, memories 174 to 198
   * - P-6d
     - P-6c with a 20 ps skew aim for the tree builder
     - 678, 2.17%
     - +57.2, +15.2 ps
     -
   * - P-6e
     - P-6c with a 75 ps setup margin after the tree and on the routes
     - 799, 2.54%
     - +88.3, +17.2 ps
     -
   * - P-6f
     - P-6e with the memories fed like their leaf again
     - 912, 2.88%
     - +112.8, +16.8 ps
     - registers 212 to 241, memories 219 to 253
   * - P-7
     - P-6f on the RTL with clock gates on the eviction list's entries (d9b2cae)
     - 777, 2.74%
     - +104.4, +14.0 ps
     -

P-6a showed only 221 of the 2,872 flops in the restitched order, which is how the inverter in
the chain was found. With a repair of failing paths alone, setup fell to +68 ps, since the ECC
decode path from the raw read register, on a gated branch clocked about 40 ps after its capture
register, was no longer upsized for slack it did not need. The 75 ps setup margin of P-6e holds
release 1.0.1's slack there. The 20 ps skew aim of P-6d saved buffers but cost 11 ps of setup,
and was not kept.

The memories fed a level further up (P-6c) needed the fewest buffers, but they then came 45 ps
ahead of every register. The core clock's skew across the hierarchy counts every register and
macro clock pin, and the pool alone would have taken 71 of its 90 ps. Fed like their leaf
(P-6f), the memories sit among the registers and the pool spans 40 ps. The flow keeps P-6f's
settings, and P-7 is the pool of release 1.1.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - P-5
     - P-7
   * - Hold buffers
     - 2,150, 181.2 um2, 7.41%
     - 777, 62.9 um2, 2.74%
   * - Cell area
     - 2,444.5 um2
     - 2,298.4 um2 (-6.0%)
   * - Setup slack, SS
     - +80.3 ps
     - +104.4 ps
   * - Hold slack, FF
     - +10.1 ps
     - +14.0 ps
   * - Standard-cell power on the workload
     - 4.40 mW
     - 3.38 mW

Of P-7's 777 hold buffers, 395 (29.9 um2) serve register-to-memory paths, 345 (30.8 um2) the
input ports and 32 the scan hops, by the same grouping. The memories are still clocked a median
10.6 ps after the registers that write them. ``make own-check-hold-buffers`` now holds the pool to 3% and
refuses P-5's netlist (7.41%). The whole sign-off run of P-7 passed every check but ``record``,
whose figures were those of P-5 until this release recorded them.
