Rebanking of the payload memory
===============================

Each pool keeps the payload of its 128 slots in SRAM macros, two 256-bit beats a slot, with
eight SEC-DED check bits for every 64-bit word. The architecture was drawn on 256x64 payload
macros, four across a beat, so that one macro row held one beat of one slot. The new memory
release withdrew the 256x64 shape. Our technology set-up copies the kit's platform without
``fakeram_256x64`` and stops if any file of that name is left, so neither synthesis nor the
layout can pick it.

Banks
-----

Four 128x64 macros across a beat hold only 64 slots, so each pool's payload is now two banks
deep. Slot index bit 6 picks the bank, and the row within a bank is {index[5:0], beat}. The check
bits stay in one 256x32 macro, which holds every slot and needs no bank.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances in each pool
     - Row
     - Contents
   * - ``fakeram7_128x64``, bank 0
     - 4 (``u_store.g_bank[0].g_lane[0..3]``)
     - {index[5:0], beat}
     - 64-bit lanes 0 to 3 of slots 0 to 63
   * - ``fakeram7_128x64``, bank 1
     - 4 (``u_store.g_bank[1].g_lane[0..3]``)
     - {index[5:0], beat}
     - 64-bit lanes 0 to 3 of slots 64 to 127
   * - ``fakeram7_256x32``
     - 1 (``u_store.u_check``)
     - {index[6:0], beat}
     - 8 check bits of each lane, every slot

That is nine macros a pool, 36 in the four pools and 39 with the top's three. Bank 0 stands in a
column on the pool's west edge and bank 1 on its east edge. Each lane's logic sits in a row
between its two macros, and the check macro stands in the middle (Zither-EBA specification,
Floorplan).

Bank select and mux
-------------------

A read request is registered in R1 at E1. During the next cycle the pool drives the beat's
address to both banks and the check macro, but enables only the bank that index bit 6 selects,
so the other bank stays idle. At E2 the macros take the address, and four select flops
(``lane_bank``, one for each lane) take bit 6 with the request. Between E2 and E3 each lane's 64
bits pass a 2:1 mux, one AND-OR gate a bit, into the 256-bit read data register (``raw_data``),
whose clock is gated by the pending read. The check bits go from their macro straight into
``raw_check``.

ECC correction has the cycle from E3 to E4 to itself, so the rebanking adds no cycle to a
release, and the release-to-egress limit of 7 cycles has none to spare. Muxing ahead of the
correction also keeps four (72,64) decoders a pool rather than eight. The Zither-EBA
specification, Rebanking, gives the reasons in full.

Read cycle
----------

The figures below are from the P-5 layout, ``make read-path-pool``, which times the final
database with its extracted parasitics and the functional constraints, in one session at the
slow corner (SS, 0.63 V, 100 C) and one at the fast corner (FF), with propagated clocks and 5%
OCV. The memory views are typical-only, so the constraints give the macros a 10% derate, and
every figure that passes through a macro is an estimate. The worst read at the slow corner, from
bank 1, lane 3, is this:

.. list-table:: Worst payload read at SS (estimate), from the P-5 layout, make read-path-pool
   :header-rows: 1

   * - Stage
     - Delay (ps)
     - Time (ps)
   * - Clock at the macro (E2)
     - 270.6
     - 270.6
   * - Macro clock-to-output (218 ps typical with the 10% derate)
     - 239.8
     - 510.4
   * - Wire to the bank mux
     - 3.0
     - 513.4
   * - Bank mux (``AO32x1``)
     - 101.6
     - 615.0
   * - Wire to the read data register
     - 7.6
     - 622.6
   * - Clock at the read data register (E3), one period plus 189.4
     -
     - 1,300.4
   * - Setup uncertainty, less clock reconvergence pessimism (30.0 - 10.4)
     - -19.6
     - 1,280.9
   * - Register setup
     - -60.3
     - 1,220.6
   * - Slack
     -
     - 598.0

The macro's clock arrives 81 ps after the read data register's, because each bank 1 macro, far
from the register tree's free leaves, is clocked through a buffer of its own, and the read pays
that skew. From the
macro's output to the register's input the layout uses 112 ps, where the plan left about 700 ps.

.. list-table:: Paths of the read cycle, from the P-5 layout, make read-path-pool
   :header-rows: 1

   * - Path
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Payload macro, bank mux, read data register (estimate)
     - 598.0
     - 196.3
   * - The same, bank 0 only (estimate)
     - 611.6
     - 196.3
   * - The same, bank 1 only (estimate)
     - 598.0
     - 208.2
   * - Check macro to ``raw_check`` (estimate)
     - 754.1
     - 173.1
   * - Bank select flop, through the mux, to the read data register
     - 360.3
     - 50.6
   * - Address and bank enable into the payload macros, E1 to E2 (estimate)
     - 311.9
     - 21.0
   * - Worst path of the whole pool, for comparison
     - 65.8
     - 9.5

Note that the bank select, not the memory, is the longest path into the read data register.
Each select flop drives the 64 mux gates of its lane through a buffer tree five stages deep, so
the select settles about 640 ps after its clock edge, where the data settle about 350 ps after
the macro's. The macro's 240 ps runs in parallel with that tree, and the read cycle keeps 360 ps
in hand.

The report reads the flow's own extraction of the final database. That extraction gives the
pool a worst setup slack of 65.8 ps, where the sign-off run, with its own extraction, gives
80.3 ps (P-5), so the two differ by some picoseconds on any one path. The pool's worst path runs
through ECC correction (P-5), not through the read cycle.

The read cycle at 1 GHz
-----------------------

The 1 GHz speed grade of release 1.3 takes the same pool RTL to a 1.0 ns core clock (Zither-EBA
integration notes, The 1 GHz speed grade). The table sets its read cycle beside that of release
1.1 at 900 MHz, both from ``make read-path-pool`` (``make read-path-pool-1ghz`` for the grade) on
the final layouts, P-7 for 1.1 and C-1 for the grade. Figures through a memory are estimates, as
above.

.. list-table:: Paths of the read cycle at 900 MHz (P-7) and at 1 GHz (C-1), make read-path-pool
   :header-rows: 1

   * - Path
     - Setup at SS, 900 MHz (ps)
     - Setup at SS, 1 GHz (ps)
     - Hold at FF, 900 MHz (ps)
     - Hold at FF, 1 GHz (ps)
   * - Payload macro, bank mux, read data register (estimate)
     - 619.9
     - 501.2
     - 196.5
     - 196.8
   * - The same, bank 0 only (estimate)
     - 619.9
     - 501.2
     - 198.0
     - 200.8
   * - The same, bank 1 only (estimate)
     - 628.6
     - 515.5
     - 196.5
     - 196.8
   * - Check macro to ``raw_check`` (estimate)
     - 749.6
     - 637.6
     - 181.6
     - 187.9
   * - Bank select flop, through the mux, to the read data register
     - 414.8
     - 346.8
     - 56.4
     - 66.4
   * - Address and bank enable into the payload macros, E1 to E2 (estimate)
     - 355.9
     - 267.7
     - 16.8
     - 11.7

The shorter cycle takes 111 ps from every setup figure, and the grade's layout gives some of it
back on the bank select (68 ps lost). The read cycle keeps about 500 ps in hand at 1 GHz, and the
bank select, still the longest path into the read data register, about 350 ps. The pool's worst
path at 1 GHz lies elsewhere, from the write beat input into the beat clock gate, with 58.3 ps
at sign-off (run C-1).

The far pool at the top
-----------------------

The pool farthest from the release unit is ``u_pool3``. Its request pins stand at the west end
of its north edge, about 260 um east of the release unit's last gate in the north band, and the
request must arrive there in the cycle from E0 to E1. Its read beats leave from its south edge
and run west along the south band to the egress merge at the centre, in the cycle from E4 to E5.
The worst of them at the slow corner (``rsp_data[36]``) covers about 230 um. Every pool port is
registered at the pool's boundary, so neither path reaches into the read cycle, and the rebanking
leaves them as they were.

The table below holds every top-level figure of this note, from the T-12 layout,
``make read-path-top``. T-12 is the top laid out again from the RTL change in the credit unit
and the register block that followed freeze (Zither-EBA specification, RTL freeze). That change
is in top-level units only, so the pool and its figures above stand (P-5). The top's layout
times each pool with the timing views of P-5, and the figures rest on no memory view.

.. list-table:: Far pool at the top, from the T-12 layout, make read-path-top
   :header-rows: 1

   * - Figure (ps)
     - Release path into ``u_pool3`` (``rd_*``)
     - Read beats from ``u_pool3`` (``rsp_data``)
   * - Launching clock at SS
     - 463.2 at the release unit's request register
     - 249.3 at the pool's clock pin
   * - Launching cell at SS
     - 118.2, register clock-to-output
     - 415.3, pool clock-to-output in its timing view
   * - Logic at the launching end at SS
     - 504.2, release scheduling
     -
   * - Buffers and wires along the strip at SS
     - 153.5
     - 310.6
   * - Logic at the capturing end at SS
     -
     - 389.4, egress merge into ``egr_data``
   * - Arrival at SS
     - 1,239.1
     - 1,364.6
   * - Capturing clock at SS, after one period
     - 217.8 at the pool's clock pin
     - 409.0 at the egress output register
   * - Setup uncertainty at SS
     - 30.0
     - 30.0
   * - Setup at SS
     - -36.7, from the pool's timing view
     - 30.8
   * - Setup slack at SS
     - 96.4
     - 94.6
   * - Hold slack at FF
     - 167.9
     - 72.2
   * - Setup slack at SS, ``u_pool0``, ``u_pool1``, ``u_pool2``
     - 111.5, 105.6, 99.8
     - 103.2, 253.6, 221.3
   * - Hold slack at FF, ``u_pool0``, ``u_pool1``, ``u_pool2``
     - 79.7, 113.9, 129.4
     - 103.9, 12.3, 13.6
   * - Setup slack at SS from any pool output to egress, ``u_pool0`` to ``u_pool3``
     -
     - 69.8, 190.9, 88.8, 70.7 (``rsp_keep`` in every pool, which decides whether a beat is
       taken and ends in the egress eviction count, or in ``egr_peer`` for ``u_pool0``)
   * - Worst of the whole top, setup at SS and hold at FF
     - 46.5 and 4.4 (sign-off's extraction gives 41.6 and 7.7, T-12)
     -

Of the four pools, ``u_pool3`` still has the tightest release path, because its request pins are
the farthest from the release unit. Its read beats fare about as well as those of ``u_pool0``,
which lies about as far from the merge on the other side. The keep flag is the tightest of its
outputs, because it runs on through an adder into the eviction count. On both paths most of the
cycle goes into logic (the release unit's scheduling, or the pool's output timing and the merge)
rather than into the wires along the strip. Hold at the fast corner is met on all of them, with
the least margin on the read beats of ``u_pool1`` and ``u_pool2`` into the egress slot registers.

No trace of the old shape
-------------------------

The project's own check ``no-256x64`` (``make own-check-no-256x64``) reads every netlist of both
levels, from synthesis to the sign-off run's final netlists, and every LEF and Liberty file
that the levels use. It fails if any of them names a 256x64 macro, or if a file holds no
instance, macro or cell that it can recognize. Its last
result, on the layouts of P-5 and T-12 in the release run S-4, is a pass on 44 files (netlists,
LEF files and Liberty files), with no 256x64 among them. Run O-3 showed the check failing, as it
must, on a copy of the pool's netlist with one memory of the withdrawn shape and on the kit's own
lists, which still hold it.
