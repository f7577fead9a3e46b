E-2: the ECO layout of release 1.2
==================================

``make eco`` ran ``eco/eco_top.tcl`` on the routed top of release 1.1 as make rebuilds it (the
same DEF as T-14 and S-6, checksum for checksum), then the flow's final report and GDS stages in
the flow variant ``eco``. The layout step takes about a minute on eight threads. The figures
below are those of the ECO'd top's sign-off run with ``--record``, recorded in commit c31a0e2,
whose layout S-7 rebuilt.

Steps and what they did
-----------------------

#. The netlist update took the 170 cells of E-1 into the database and removed 67.
#. The new registers went to the mean of the cells that their data inputs come from, which put the
   19 field registers in the rows under the second pool, beside the egress registers that they
   sample,
   and the new read data gates at the west end beside the read data register. The detailed
   placer, with every start cell locked, put the new cells on free sites: 92 of them moved more
   than 12 rows from their targets, the farthest 55.5 um, since the rows there are full.
#. Eight new registers found a start register on the ungated core clock within 10 um and joined
   its leaf (leaves 24, 25, 26 and 48, at most three each). The other 13 got two leaf buffers of
   their own, ``eco_clock_0`` and ``eco_clock_1`` (BUFx6f, as the nearest leaf buffer), fed from
   that buffer's input net.
#. With the start cells and every untouched start net dont_touch, repair of the 410 nets with
   new cells on them inserted 71 buffers for 47 slew and 3 load misses and repaired setup on the
   31 endpoints that missed (the new registers and the read data register). After the
   incremental global and detailed routes (no violation left), repair on the extracted routes
   found 70 endpoints under the 16 ps route margin, the worst at +12.3 ps in an ingress register
   as in release 1.1, could pad none of them without the start cells, and inserted no hold
   buffer.

A first form of step 3 moved a new register beside the nearest register of an ungated leaf when
that register was more than 10 um away. Two registers then moved 110 um, and sign-off still read
64.8 ps of clock slew at the typical corner on the leaf of ``u_regs.error_at[9]`` (limit 60), so
it was replaced by the leaf buffers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - E-2
   * - Cells added
     - 263 (goal at most 340): 149 gates and 21 registers of the patch, 78 repair buffers,
       13 gates of repair, 2 leaf buffers
   * - Cells removed
     - 67, the old read data gates and four of their buffers
   * - Start cells moved or resized
     - 0 and 0
   * - Nets rerouted
     - 1,671, of which 410 carry a new cell; the router moved neighbours to make way
   * - Layers changed
     - M1 to M7 (594, 1,249, 1,310, 1,142, 798, 669 and 392 changes); M8 and M9 untouched
   * - Hold buffers of the top
     - none added; 2.04% of the cell area

``make eco-layers`` gives the layer count: the ECO'd top's frozen check with every metal layer
held.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 67 changes
           note: logic: frozen.except allows 42 changes
           note: clock_tree: frozen.except allows 23 changes

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (T-14, S-6)
     - ECO'd top (E-2)
   * - Setup slack, SS
     - +60.4 ps
     - +60.4 ps
   * - Hold slack, FF
     - +9.0 ps
     - +9.6 ps
   * - Core-clock skew across the hierarchy, SS and FF (own check)
     - 66.6, 46.3 ps
     - 68.9, 47.3 ps
   * - Clock slew, worst pin
     - 35.7 ps
     - 35.7 ps
   * - Static drop, VDD and VSS
     - 1.530%, 1.612%
     - 1.530%, 1.612%
   * - Cell area
     - 5,297.1 um2
     - 5,321.1 um2 (+24.0)
   * - Standard-cell power on the workload
     - 13.09 mW
     - 13.15 mW (+0.06)
   * - Wire length
     - 575,630 um
     - 588,596 um
   * - Excepted and timed endpoints
     - 18,520 of 49,559
     - 18,566 of 49,664

The worst hold path is that of release 1.1 (``ing_data[74]`` into an ingress register), 0.6 ps
better. The port budgets count from the register nearest the mean clock arrival, which the new
registers can shift a little. The new registers bring 105 more timed and 46 more excepted
endpoints. The worst paths through the ECO's cells are the read of ``ECC_ERR_AT``, from the
egress band to the read data register at the west end, about 200 um, and the capture into the
field registers, with +99 ps and +108 ps at SS in the router's extraction.

The ECO'd top passed every check of its sign-off run but the pending DRC item (670 markers of
M4.W.3 in the same windows as the frozen top's, and no other rule) and ``levels``. That run
started while the pool's own run was still going, so ``levels`` found no pool run of that GDS and
the power run counted the pools without their own power. Both were run again with ``--record
--only power,ir,levels,goals`` once the pool's run had passed, and passed; the record holds that
power (326.94 mW, of which 13.15 mW the top's standard cells). A second draw of windows
(``--seed 2``) found 1,146 markers of that rule alone on the ECO'd top, and the same 1,146 on the
frozen top.

A metal-only change
-------------------

Release 1.1 has no spare cells, so this is a placement ECO: it adds cells and reroutes on M1 to
M7. A metal-only change keeps every cell and the base layers and only rewires spares. Written by
hand as an OR into the read data and a hold multiplexer on each field, this change needs 21 scan
flops and about 70 simple gates (20 AO22 and 21 inverters for the hold multiplexers, 20 AO21
into the read data, and about 8 for the address decode and capture enable), against the 149
gates that synthesis gives. Doing it metal-only on a next base needs:

* spare groups of four scan flops (data tied low, clock on an ungated core-clock leaf, scan
  enable on the tree), four inverters, four AO22, four AO21, two each of NAND2, NOR2, AND2 and
  OR2 and a tie cell, about 3.1 um2 and 25 cells a group;
* about forty groups, 125 um2 and 1,000 cells or 2.4% of the top's cell area, enough for this
  change six times over in flops;
* placement spread along the north and south bands with more groups at the west end, where the
  register block, the credit unit and the descriptor tables sit, after global placement and held
  dont_touch, with the spare flops left free for the clock tree builder.

The frozen base was not changed for this.

Not done
--------

The new logic holds two cases that the bench cannot reach from the ports, so a mutant there
would survive: ``ECC_ERR_AT`` bit 9 (the beat) is always 0 when a capture happens, since
``INJECT`` corrupts only first beats, and the clear's port-open term changes nothing, since the
register is already 0 after a core reset. The sign-off draw put no mutant in the new logic. A
fabric reset cut 16 of the bench's clearing writes, and each was done in full, so the "not at
all" outcome was never seen.
