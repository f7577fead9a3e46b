T-13 and T-14: the top of release 1.1
=====================================

The top was laid out again for each new pool and each RTL and grid change of this release, from
synthesis to GDS in about four minutes, and judged by ``signoff run signoff/eba_top.toml --only
slack`` and by the own check of flat timing over both levels. The flat runs here read the flow's
own extraction of each level; the release runs read sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Pool, RTL, grid
     - Setup, hold (top)
     - Flat setup, flat skew at SS
     - Cell area, hold buffers
   * - T-12
     - P-5, release 1.0.1
     - +41.6, +7.7 ps
     - +43.7, 94.3 ps
     - 5,416.2 um2, 0.62%
   * - T-13a
     - P-6e
     - hold -218 ps in shift
     - 102.2 ps
     -
   * - T-13b
     - P-6f, shift constraints mended
     -
     - +49.2, 81.4 ps
     - 5,400.2 um2, 0.58%
   * - T-13c
     - P-7, clock gates (d9b2cae)
     - +71.0, +5.3 ps
     - +50.7, 81.3 ps
     - 5,221.1 um2, 0.76%
   * - T-13d
     - as T-13c, route hold margin 16 ps
     - +71.0, +9.3 ps
     -
     - 5,233.5 um2, 1.00%
   * - T-14a
     - and the grid of G-2
     - +51.9, +8.3 ps
     - +42.1, 83.0 ps
     - 5,302.2 um2, 2.16%
   * - T-14b
     - route setup margin 55 ps
     - +55.5, +8.3 ps
     - +42.1, 82.7 ps
     - 5,302.2 um2, 2.16%
   * - T-14c
     - one BUFx4 stage before each pool's clock pin
     - +59.6, -1.9 ps
     - +68.8, 51.7 ps
     - 5,266.0 um2, 1.44%
   * - T-14d
     - two BUFx6f stages before each pool's clock pin
     - +60.4, +9.0 ps
     - +55.5, 61.7 ps
     - 5,297.1 um2, 2.05%

Scan enable in the shift mode
-----------------------------

T-13a missed hold by 218 ps in the shift mode, from ``scan_en`` to the scan enables of the core
registers. ``scan_en`` has an input budget against each clock, and the shift constraints timed
each budget to every flop. Counted from the fabric clock's registers, whose tree is 340 ps
shallower at SS, the budget asked the core registers' scan enables for that much hold. No flow
step repairs it, since the functional constraints set hold false from the fabric clock to the
core clock. T-12 had met it only because its ``scan_en`` tree happened to be eleven buffers
deep. Each domain's scan enables are now held to their own clock's budget alone: the shift
crossing exceptions start at the other clock and end at each side's registers, so that the pairs
across the two budgets are bounded by one shift cycle with their hold false, as the crossing is
(run X-3 gives the two forms tried and their counts).

Pools' clock delay
------------------

The pools of release 1.1 end their trees earlier than the latest register in their timing
views, and the tree builder balances each pool's clock pin against that latest register. With
the two BUFx4 stages of release 1.0.1 in front of each pool pin, the pools' registers came last
across the hierarchy (T-13c: earliest 465 ps at a notice register, latest 546 ps at a pool
memory). Flat timing counts the port budgets from the mean arrival over every register, the
pools' included, so the late pools also cost the egress ready input into its output gate 14 ps
of flat setup (+42.1 ps, against release 1.0.1's +43.7). A larger route setup margin (T-14b)
could not reach it, since the top's own timing sees that path with more slack. One BUFx4 stage
(T-14c) put the pools first and left the hold on their outputs unclosed. Two BUFx6f stages
(T-14d) sit between, and the flow keeps them.

The route hold margin rose from 12 to 16 ps in T-13d, after a pool's output into the ingress
kept 12 ps in the router's extraction and 5.3 ps at sign-off. The grid of G-2 takes M7 tracks
over the pools, and the top's hold buffers doubled with it (T-14a), to 2% of the cell area,
still within the cell area of release 1.0.1.
