T-3: top placement with timing repair
=====================================

T-3 kept the floorplan of T-2 and added the flow's timing repair after detailed placement
(stage 3_6, with the list of cells to leave out applied before it, so that repair does not pick
the platform's weak cells). The pools were placed by query, u_pool3 against the east edge of the
core and the others a 10 um channel apart:

.. code-block:: text

   floorplan: pools at {50.976 154.116} {164.160 267.300} {277.344 380.484} {390.528 493.668},
   west end 49.90 um, south band 20.52 um, north band 13.74 um

The die is 494.748 x 139.590 um with about 25,800 standard cells of the top's own. Timing at the
slow corner with ideal clocks and estimated wires, hold at the fast corner:

.. code-block:: text

   3_5_place_dp_timing.txt-worst slack max -70.3
   3_5_place_dp_timing.txt-tns max -4310.8
   3_place_timing.txt-worst slack max 85.5
   3_place_timing.txt-tns max 0.0
   3_place_timing.txt-worst slack min 8.1

The repair's table, first and last rows (the worst endpoint moved from the egress output
register to the notice outputs):

.. code-block:: text

     0 |    0 |     0 |   0 | 0 |  0 | +0.0% | -70.329 | -4310.6 | 141 | u_egress.egr_data\[81\]$_DFF_P_/D
 final | 1993 | 13072 | 498 | 0 | 53 | -0.2% |  85.521 |     0.0 |   0 | u_notice.ntf_peer\[5\]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - T-2
     - detailed placement, before repair
     - -103.8
     -
     -
   * - T-3
     - detailed placement, before repair
     - -70.3
     - -4,310.8
     -
   * - T-3
     - after the placement's repair
     - +85.5
     - 0
     - +8.1

The early sign-off run on this placement passed lock, placement, constrained, exceptions and sdc.
The pools were read from an abstract of the pool's placement with ideal clocks, so their clock
pin carried the whole of the pool's clock net (784 fF) and no tree latency; T-4 replaces it.
