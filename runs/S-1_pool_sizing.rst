S-1: pool size and the eviction list
====================================

The first synthesis of ``eba_pool`` at the slow corner, with every register kept under its RTL
name, was made at the planned 32 eviction candidates and at both ends of the accepted range.

.. list-table::
   :header-rows: 1

   * - ``EVICT_ENTRIES``
     - Cells
     - Registers
   * - 16
     - 10,700
     - 2,354
   * - 32
     - 12,185
     - 2,611
   * - 48
     - 13,121
     - 2,866

The plan expected about 22,000 instances a pool at 32 entries. No value in the accepted range of
16 to 48 comes near it, so ``EVICT_ENTRIES`` is set to 48, the value nearest the plan, and the
shortfall is left as it is: nothing is added to reach a size. The plan's figure was a trial
estimate, and the RTL of every unit of the plan needs fewer cells than it assumed.

The placed pool adds about 1,500 tap cells, 580 port buffers and the ``scan_en`` tree, so the
placed instance count is about 15,200 at 32 entries. The outline follows from the placed area
rather than from the planned instance count (run P-3).
