P-3: pool floorplan and placement
=================================

The pool was first placed on the plan's 105 um square core. That placement held 5,304 um2 of
standard cells, taps and macros, of which the nine macros are 3,240 um2. At the specified 52%
utilization the core is 5,304 / 0.52 = 10,200 um2, so the core was set to 100.98 x 101.01 um
(1,870 sites by 374 rows) with 1.08 um margins, a die of 103.14 x 103.17 um. The placed pool
reads 52.0%.

A placement density of 0.60 crowded the lane logic between the macro columns. At 0.45 the cells
spread along the lane rows and the worst slack rose from 74.5 ps (P-1) to 94.1 ps (P-2) on the
same RTL and floorplan.

Placed timing at the slow corner, with ideal clocks, estimated wires, 5% derates, 10% on the
macros and 30 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Path kind
     - Worst slack (ps)
   * - all (TNS 0)
     - +133.7
   * - macro read through the bank mux (the rebanking path)
     - +650.9
   * - into the macros
     - +336.9
   * - from input ports
     - +213.3
   * - to output ports
     - +144.7
   * - shift mode, setup
     - +8,470
   * - hold at the fast corner, before the clock tree
     - -4.4

The worst path runs inside the eviction list, from the candidate pick through the 128-to-1 read
of the unlisted bitmap into the append and compaction write, about 20 gate levels arriving at
906 ps. It meets timing. If the clock tree takes the margin, the fix is to register the
pick-still-set flag a cycle earlier.

The floorplan check of this layout passes 54 items (pin sides, macro orientation and halos,
routing layers, utilization, chains). On a copy of the settings with the top routing layer raised
to M7 and a 0.5 um halo it fails two items, as it must:

.. code-block:: text

   FAIL signals route up to M5
   FAIL macro halos of at least 1 um (0.5, 1.5)
   52 passed, 2 failed
