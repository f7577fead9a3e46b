O-1: own checks on the routed layouts
=====================================

``make own-checks`` ran on the routed pool (P-4g) and the routed top (T-7), with sign-off's
final netlists and extracted parasitics of both levels. Eight of nine checks pass.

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
     - pass, pool 7.88% and top 8.04% of cell area
   * - flat timing and skew
     - **fail**, see below
   * - four-state reset
     - pass, seven control outputs known after reset
   * - scan shift, pool
     - pass, both chains
   * - scan shift, top
     - pass, all nine chains

Flat timing reads the top's and the four pools' final netlists with their SPEF:

.. code-block:: text

   FAIL  func/SS setup slack -357.0 ps
   FAIL  func/SS hold slack -329.3 ps
   ok    func/SS core_clk skew 79.0 ps over 20505 register and macro clock pins, at most 100
   FAIL  func/FF hold slack -199.4 ps
   ok    func/FF core_clk skew 58.8 ps over 20505 register and macro clock pins, at most 100

Each level alone meets timing (the top +1.0 ps setup and +8.8 ps hold on the pool's views, the
pool +110.7 ps and +10.1 ps), so the flat figures point either at the pool's views, which the top
was closed against, or at the flat session itself. This is not yet diagnosed and stands in the
pending list. The skew across the hierarchy is within the specification's 100 ps.
