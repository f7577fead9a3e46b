O-3: own checks on the signed-off layouts
=========================================

``make own-checks`` ran on the pool of P-5 and the top of T-9, with sign-off's final netlists
and extracted parasitics of both levels. All eleven checks pass, and ``make own-checks-bad``
shows each of them refusing its broken input (11 of 11).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - no 256x64 shape
     - pass, 44 netlists, LEFs and Liberty files
   * - pool utilization at placement
     - pass, 52.00% (5,505.7 of 10,587.8 um2)
   * - channels between pools
     - pass, three channels of 9.83 um, no cells in them
   * - SLVT share
     - pass, 0.0% at both levels
   * - hold buffers
     - pass, pool 7.41% and top 9.50% of cell area
   * - flat timing and skew
     - pass, see below
   * - four-state reset
     - pass, seven control outputs known after reset
   * - scan shift, pool
     - pass, both chains
   * - scan shift, top
     - pass, all nine chains (the core chains 256 bits through 2,559 flops each)
   * - scan inputs
     - pass, each core scan input reaches only its pool's first scan flop, enabled from
       ``scan_en``
   * - memory landings
     - pass, 3,130 landings over the pool's memories, each on a bar of its own net

Flat timing over both levels, both modes:

.. code-block:: text

   ok    func/SS setup slack 6.1 ps
   ok    func/SS hold slack 12.1 ps
   ok    func/SS core_clk skew 92.4 ps over 20505 register and macro clock pins, at most 100
   ok    func/FF hold slack 2.6 ps
   ok    func/FF core_clk skew 77.9 ps over 20505 register and macro clock pins, at most 100

The early drop runs on the placed floorplans, with the cells at the default toggle rate and the
pools at their sign-off power: pool 0.29% on both nets (limit 0.5), top 1.53% VDD and 0.92% VSS
(limit 2.0); the top fed from one bump alone fails, as it must.

Skew across the hierarchy (92.4 ps at SS) and the hold buffers at the top (9.5%) are close to
their limits.
