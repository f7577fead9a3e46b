T-6: top detailed routing, fill and final layout
================================================

Detailed routing starts from the global route of T-5 (no overflow) on M2 to M7, with pin access
on M1; M8 and M9 carry only the supply mesh. Antenna repair runs after global and detailed
routing (ASAP7's technology LEF has no antenna rules, so it found nothing). Fill cells follow,
then the final report with extraction, 6_final.def and the GDS, merged with the pool's GDS.

Runs
----

**R1.** The first detailed route stopped with 76 violations and an unrouted net:

.. code-block:: text

   Violations left: 38 Short on M5, 33 Metal Spacing on M5, 2 Cut Spacing on V6,
   1 Cut Spacing on V3, 1 Open, 1 Short on M4.
   violation type: Metal Spacing  srcs: net:_09308_ net:VDD
     bbox = (106.9920, 23.6640) - (106.9920, 23.7330) on Layer M5
   violation type: Short  srcs: net:_09309_ inst:u_pool0
     bbox = (106.8960, 23.7600) - (106.9200, 23.8510) on Layer M5
   Error: detail_route.tcl, 79 Design has unrouted nets.

Every M5 violation stood on a pool's south edge (y = 23.76 um), where the top's own M5 straps
(2.976 um pitch) ran up to the pool between its M5 output pins. The wires into the pins there
had to end inside the pool's obstruction or beside a strap end. The pools' macro grid now has a
halo of 2 um (flow/eba_top/pdn.tcl), so the top's straps stop 2 um short of each pool, as its rows
already did.

**R2.** With that change (and the floorplan, tree and global route rebuilt with it):

.. code-block:: text

   Number of violations = 10076, 4050, 3115, 1327, 677, 3, 0
   Total wire length = 571134 um.
   Total number of vias = 505686.
   [INFO DPL-0001] Placed 72214 filler instances.
   worst slack max 58.19            (final report, extracted)
   core_clk period_min = 1052.81 fmax = 949.84

.. list-table::
   :header-rows: 1

   * - Run
     - DRC violations
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - R1
     - 76, one net open
     - -
     - -
     - -
   * - R2
     - 0
     - +69.6 (sign-off, slow corner)
     - +0.2 (sign-off)
     - 6,280, 7.4% of the cell area

The layout: die 502.524 x 145.260 um, 50,987 um2 of cells, taps and macros (71% of the core),
5,735 um2 of standard cells without fill, taps and decaps. Core-clock skew across the hierarchy
with the extracted parasitics and the pools' views (scripts/clock_skew_top.tcl): 75.5 ps at the
slow corner and 47.0 ps at the fast one, against the specification's 100 ps. The same check
failed as it must on the tree of T-4 run C (153.9 ps).

The pool's views used here are its hand-off views (LEF, Liberty at three corners) with the LEF's
obstructions cut back to the block; the GDS merged in is the pool's own final GDS. The memory
figures rest on typical-only views and are estimates. Metal density fill is not run: the ASAP7
platform has no fill rules. The flow's own drop analysis, which feeds every top strap, read
0.41% on VDD and 0.50% on VSS; the sign-off run feeds the grid from the bumps instead.
