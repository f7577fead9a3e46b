T-8: the top from the frozen RTL, with the new grid and scan feed
=================================================================

The top was laid out again from the frozen RTL (the descriptor unit's search as two plain
compares), with each pool chain fed straight from its scan input and the supply grid of run
G-1, on the pool views of P-5. Three layouts led to the one signed off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Outcome
   * - T-8a
     - M8 0.6 um every 1.8 um
     - 158 router markers, all the 0.3 um gaps between M8 straps (0.5 um needed beside straps
       of 0.5 um and more)
   * - T-8b
     - M8 0.48 um every 1.44 um
     - routed clean; sign-off failed crossings (the scan inputs, asynchronous in ``func`` once
       their setup is false), drc (M7.W.3: 2,287 landings 192 nm wide from three columns of
       cuts on the pool straps, and M4.W.3: 628) and record, and the old drop and RTL pending
       rows no longer failed
   * - T-8
     - cut pitch 84 nm on the pool straps (two columns), scan inputs listed as static crossings
       in ``func``
     - sign-off with ``--record``: every check passes but drc (M4.W.3)

T-8's sign-off:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 836 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (254.50, 121.15) in eba_top, (254.28, 121.15) in eba_top, ...
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL eba_top (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - T-7
     - T-8
   * - Setup slack, func SS
     - +1.0 ps
     - +21.9 ps
   * - Hold slack, FF
     - +8.8 ps
     - +2.0 ps
   * - Static drop, VDD and VSS
     - 3.25%, 3.69%
     - 1.83%, 1.77%
   * - Clock skew at the top's registers
     - 28 ps
     - 83 ps
   * - Power on the workload
     - 332.9 mW
     - 332.8 mW
   * - Mutants caught
     - 26 of 30
     - 28 of 30

Every M4.W.3 marker lies in a pool's memory column: it is the M4 landing of one of the pool's
M4-to-M5 supply vias, 0.216 by 0.096 um, exactly on one of the memory's supply bars. The
memories have no layout. The top's run takes its own black boxes as their LEF pins but not those
inside the hardened pool, so there each landing stands alone and its 96 nm edges read as an
even multiple of M4's minimum width. On a memory with its bars drawn, the landing lies within
the bar. The pool's own run, which does take its memories' pins, passes drc. The own check
memory-landings shows on the pool's DEF that all 3,130 such landings lie on a bar of their own
net, and fails when every fifth is moved 0.2 um off it. The item is pending as a tool item.
The landings were there before too: with 0.12 um straps the grid generator could place no
M4-to-M5 via on most bars (PDN-0110), so the memories then hung on fewer connections.

Hold at FF has only 2.0 ps to spare, on a scan path between two ingress holding registers
(``u_ingress.g_entry[0].second_beat[205]`` to the scan input of
``u_ingress.g_entry[3].first_beat[201]``), which the hold repair left at its margin.

The own checks on T-8 (with P-5) passed but for flat timing, whose core-clock skew across the
hierarchy was 150.5 ps at SS (limit 100; 67.4 ps at FF), from 434.1 ps at
``u_ingress.offer1[19]`` to 584.6 ps at a pool 3 memory. The flow's own skew report gave
132.9 ps: the top's registers spread from 397 to 493 ps, against 413 to 440 ps in T-7, and the
east pools' clock pins came 30 ps later than the west ones, while the tree's estimate before
routing gave 65.9 ps. The fine M8 over the top's own rows put a stacked via at each crossing
with the M5 straps, whose landings took two thirds of the M6 tracks there, and the routed clock
paid for it. T-9 keeps the fine straps over the pools alone.
