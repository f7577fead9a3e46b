T-5: top global routing
=======================

Global routing runs on M2 to M7 (clocks from M4), with M8 and M9 left to the supply mesh. The
flow's own repair in this stage is replaced by our hook (flow/eba_top/grt_repair.tcl), which
evens out the clock tree on the global routes, repairs slew and load, then setup, then hold with
the hold buffers free, and ends with a fresh global route of the repaired netlist. Detailed
routing starts only from a route with no overflow.

Runs
----

**G1. Crosstalk buffering on.** The first global route kept 2,092 tracks over, and the flow's
repair then buffered nets against crosstalk, which no limit asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 8497 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 15303 buffers in 13401 nets.
   [INFO GRT-9010] 6306 gcell edges exceed the adjusted capacity by 7546 tracks

15,303 buffers against 22,900 cells of logic is a flood, so that buffering is turned off
(TOP_NOISE_CURES = 0, a setting of the router's own kept in tools/layout_top.tcl). The same
repair then added 77 buffers.

**G2. Hold repair with BUFx2 alone.** The flow's repair here may not use the hold buffers, so it
added 4,954 BUFx2, and the hold buffers came to 10.5% of the cell area, over the 10% target. It
also resized some 3,000 cells at once for area, which took hold slack that hold repair bought
back. Our hook repairs setup with changes to the failing paths alone and hold with the hold
buffers free.

**G3. Tree evened on the routes.** The tree built on the placement's estimates spread the top's
registers over 92 ps on the global routes. It is evened out there once more before repair:

.. code-block:: text

   [INFO CTS-0903] Estimated: skew of core_clk 152.0 ps ...
   [INFO CTS-0904] Round 1 kept: skew of core_clk 99.9 ps ...

The figures above count the pools' pins with their views' latency and the derates. The top's own
registers went from 511 to 603 ps to 458 to 501 ps (slow corner). With hold repaired only here
(T-4, run E) the hold buffers came to 6,193, 7.1% of the cell area.

**G4. Overflow.** The repaired netlist still kept 120 to 170 tracks over along the pools' pin
edges and in the egress logic of the south band. The bands grew from 14 and 20 um to 16 and 22 um
(die 502.524 x 145.260 um, with the pool's hand-off block of 105.08 x 105.03 um), the beats'
pins spread over 96 um each side of the centre instead of 64, and a fresh global route follows
the repairs. Holding back 0.15 of the tracks on M2 to M5 and 0.10 above (the platform holds
back 0.25) still left 14 to 20 tracks over, and 0.05 left 2 to 10, all of them in gcells with
free tracks. With no tracks held back the routes have no overflow, and detailed routing
closed them with no violation (T-6).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after repair (tracks)
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - G1
     - 7,546
     - -
     - -
     - -
   * - G2
     - 474
     - 8,441 (10.5%)
     - -
     - -
   * - G3
     - 120
     - 6,193 (7.1%)
     - +24.2
     - +7.2
   * - G4, bands 16/22, no tracks held back
     - 0
     - 6,251
     - -11.3
     - -11.9

Slack figures are the repair's own, on global-route estimates, with hold at both corners. The
last run's misses were left to the routed layout, whose extracted timing is in T-6.
