G-1: supply grid against the top's drop
=======================================

T-7 dropped 3.25% (VDD) and 3.69% (VSS) at the top against the specification's 2.0%. The
sign-off analysis draws each pool's power at the middle of each of its M5 supply straps, so a
strap's 2.7 mA comes in through the stacked vias nearest the pool's centre line and along the
strap to it. In T-7 a strap had one stack every 6 um, of a single column of three cuts, which
cost about 20 mV on its own.

Each variant below rebuilt the supply grid of the routed T-7 database with the grid generator
and ran the sign-off drop analysis on it, with T-7's instance powers. These were scratch runs
to choose the grid; the figures that count are those of sign-off on the new layout.

.. list-table::
   :header-rows: 1

   * - Variant
     - Top M8
     - Pool M5 straps
     - Bumps
     - VDD
     - VSS
   * - T-7 as routed
     - 2.0 um on 6.0 um
     - 0.12 um
     - 12 by 3
     - 3.25%
     - 3.69%
   * - finer M8
     - 1.0 um on 3.0 um
     - 0.12 um
     - 12 by 3
     - 2.69%
     - 2.93%
   * - finest M8
     - 0.6 um on 1.8 um
     - 0.12 um
     - 12 by 3
     - 2.23%
     - 2.78%
   * - every bump site
     - 0.6 um on 1.8 um
     - 0.12 um
     - 13 by 4
     - 2.55%
     - 2.30%
   * - wider straps
     - 0.6 um on 1.8 um
     - 0.24 um
     - 13 by 4
     - 1.81%
     - 1.65%
   * - narrower straps
     - 0.6 um on 1.8 um, offset 0.3
     - 0.216 um
     - 13 by 4
     - 1.79%
     - 1.83%

The first layout with this grid (T-8a) routed with 158 markers, every one the 0.3 um gap between
M8 straps: straps of 0.5 um or more need 0.5 um beside them. The last variants therefore ran on
the T-8a database, with T-7's instance powers, which left a few new cells without power:

.. list-table::
   :header-rows: 1

   * - Variant
     - Top M8
     - VDD
     - VSS
   * - T-8a as routed
     - 0.6 um on 1.8 um
     - 1.80%
     - 1.83%
   * - as built
     - 0.48 um on 1.44 um
     - 1.79%
     - 1.73%
   * - wider gap
     - 0.48 um on 1.8 um
     - 2.00%
     - 1.87%

T-8 then met the drop at sign-off (1.83% and 1.77%) but spread the routed core clock over
133 ps across the hierarchy (150.5 ps in flat timing), since a stack at each crossing of the
fine M8 with the top's own M5 straps took two thirds of the M6 tracks over the top's rows.
The fine straps were therefore kept to the pools, in the pools' macro grid, and the top's own
rows tried with coarser ones, again on the T-8 database:

.. list-table::
   :header-rows: 1

   * - Variant
     - M8 over the top's rows
     - VDD
     - VSS
   * - T-7's straps
     - 2.0 um on 6.0 um
     - 2.20%, the per-peer table (15.4 mV)
     - 1.95%
   * - as built (T-9)
     - 0.96 um on 2.92 um
     - 1.93%
     - 1.95%

Fine straps over the top's memories, in their own macro grid, cut them off from the stacks to
their M5 straps and dropped 4.5%, so that was not kept.

With 12 by 3 bumps the north-west corner of the west end lay 20 um and more from any bump, and
the per-peer table there dropped 19.5 mV on VSS. Taking every site of the 40 um checkerboard
whose pad lies on the die gives 13 by 4 bumps and brings the west end within 13 mV, but moves
the bump rows off the pools' centre line, so the pools need the wider straps. A strap of
0.216 um (the nearest width that the M5 rules allow) takes two columns of cuts in each stack,
and at 1.44 um of M8 pitch each strap has a stack within 0.72 um of its middle. The worst point is
then the per-peer table's VDD at the west edge (12.6 mV) and the pools' centres (11 to 12 mV).

In the pool the wider straps take 23% of the M5 tracks instead of 14%. The pool still routes
without a marker, and its setup slack went from +110.7 ps to +65.8 ps (P-5).
