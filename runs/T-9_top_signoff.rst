T-9: the top signed off but for one tool item
=============================================

T-9 is T-8 with the fine M8 straps kept to the pools' macro grid and 0.96 um straps every
2.92 um over the top's own rows (run G-1). The clock tree builder now put a CKINVDC inverter
pair at the trunk, which the memories' hookup to the register tree did not know (FLW-0942,
no register tree net), so the scripts that walk the tree take CKINV cells as well.

``signoff run signoff/eba_top.toml --record`` on the routed layout, with the pool's views of
P-5:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' ... [open: tool: ...]
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN eba_top (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - T-8
     - T-9
   * - Setup slack, func SS
     - +21.9 ps
     - +9.9 ps
   * - Hold slack, FF
     - +2.0 ps
     - +2.6 ps
   * - Static drop, VDD and VSS
     - 1.83%, 1.77%
     - 1.94%, 1.95%
   * - Clock skew at the top's registers
     - 83 ps
     - 48 ps
   * - Core-clock skew across the hierarchy, flow report at SS
     - 132.9 ps
     - 77.9 ps
   * - Power on the workload
     - 332.8 mW
     - 332.9 mW
   * - Wire length
     - 602,305 um
     - 581,905 um

All 570 M4.W.3 markers lie in the pools' memory columns, on the landings described in T-8, and
the own check memory-landings stands in for them. The drop is 1.94% against 2.0%, and setup
and hold have 10 and 3 ps to spare, so T-9 leaves little margin on any of them.

In this first run two mutants survived: a decoder that ignores one syndrome row for one data
bit (``eba_ecc_decode``, in one pool's word 3), which only a double error pairing that data bit
with that check bit in that word shows, and a release unit that takes a pool as quiet although a
read will reach it in two cycles (``eba_release``, ``quiet``). The ``ecc`` bench run now pairs
every data bit with every check bit as a double error, in every word of every pool (8,192 more
injections, 363 us of simulated time, 7.5 s in Verilator), and both levels were signed off again
with ``--record`` on the same layouts (runs P-5r and T-9r): the pool PASS and the top OPEN as
before, the decoder mutant now caught, and the top's mutants at 29 of 30.

The mutants that still survive are listed here, with the reason no test catches them:

* top, ``eba_release`` ``quiet``: it changes only which pool evicts first, and the
  specification lets evictions leave in any order;
* pool, ``rsp_ecc_err`` cleared while no beat leaves: egress reads it only with ``rsp_valid``,
  which is set in the same cycles, so no port can see the difference;
* pool, ``eba_evict_list`` ``group_low`` with slot 41 always counted as unlisted: the search of
  the unlisted bitmap, which holds candidates while the 48-entry list is full, can then name
  slot 41 when it is not waiting. That shows only when the list is full, no slot below 40 is
  unlisted, and slots 40 and 41 are not but one of 42 to 47 is. The bench fills the list, but
  reaches no such state, so this is a gap in the tests that stays open.
