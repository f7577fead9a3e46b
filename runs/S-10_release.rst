S-10: release run of 1.4
========================

``make signoff`` of commit 44d41cf in a fresh clone, with the lock beside it, an empty build
folder and an empty environment, nothing else running on the machine but a placement of the
grade's top for its early run (``make early-top-1ghz``, at low priority, for ten minutes) and the
own checks of the grade in the session's checkout. It exited 0 after 13,140 s (219 minutes), with
memory in use peaking at 33.4 GB; S-9 took 138 minutes. The pools' runs took about 50 minutes and
the three tops' runs, side by side at five cores each, about 160.

Layouts
-------

All five layouts came out DEF for DEF as in the session's own builds: ``eba_pool`` 427ff773 and
``eba_top`` 4aa6e117 as in S-9 (P-7, T-14), ``eba_pool-1ghz`` d26ccc42 as in S-9 (C-1),
``eba_top-eco`` e2fe9ee0 (E-3, after its hold stage) and ``eba_top-1ghz`` fbb4d45f (C-7, after its
hold stage).

Sign-off
--------

Both pools: **SIGNOFF OPEN**, 25 checks passed, open on ``bench`` (``run/test=resets,reg_resets``),
``coverage`` and ``mutants`` (both stop at that run) and ``gatesim`` (that run on the synthesized
and final netlists), each on its pending row alone: the pools are benched inside the frozen top of
release 1.1, which keeps the fault of R-28. ``record`` and ``goals`` pass on both.

The three tops:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eba_top`` (1.1)
     - ``eba_top-eco`` (1.4)
     - ``eba_top-1ghz`` (1.4)
   * - lock, design, size, structure, equiv, ``rtl``, crossings, placement, grid, macros,
       routing, power, IR, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - pass
     - pass
   * - bench
     - open: ``resets,reg_resets`` fails on the fault of 1.1 (pending), 15 of 16 items
     - pass, 16 of 16 items (12 runs)
     - pass, 16 of 16 items at 1.0 ns
   * - coverage
     - open: stops at that run (pending)
     - pass, 3 of 3 items; two points uncovered, none in the AHB slave
     - pass, 3 of 3 items
   * - mutants
     - open: stops at that run (pending)
     - pass: 28 of 30 and 19 of 20; survivors in the AHB slave's write data capture and the release unit's quiet term
     - pass: 28 of 30 and 19 of 20, the same survivors
   * - gatesim
     - open: ``resets,reg_resets`` on both netlists (pending), 22 of 24 items
     - pass, 24 of 24
     - pass, 24 of 24
   * - drc
     - open: M4.W.3 alone, 670 markers (tool row)
     - open: M4.W.3 alone, 670 markers (tool row)
     - open: M4.W.3 alone, 670 markers (tool row; 865 in C-6)
   * - levels, goals, record
     - levels open (the pool's run is open); goals and record pass
     - levels open (the pool's run is open); goals and record pass
     - levels open (the pool's run is open); goals and record pass

Verdicts: ``eba_top`` SIGNOFF OPEN (24 passed; open: bench, coverage, mutants, gatesim, drc,
levels); ``eba_top-eco`` SIGNOFF OPEN (28 passed; open: drc, levels); ``eba_top-1ghz`` SIGNOFF OPEN
(28 passed; open: drc, levels). Every open item stands on a row of ``tb/pending``, or, for
``levels``, on the pool's open run. Nothing is signed off.

Own checks: 12 of 12 on both levels of 1.1, 5 of 5 on ``eba_top-eco`` (flat setup +57.7 ps, hold
+3.9 ps, skew 55.5 ps at SS and 49.1 ps at FF), 12 of 12 on the grade (flat setup +42.6 ps, hold
+7.6 ps, skew 89.3 ps at SS and 75.2 ps at FF, against 56.0 and 42.5 ps in C-6; hold buffers 2.01%
of the grade top's cell area).

CI-3: ``.ci/run`` (``make ci``) on c0c799f in a fresh clone, empty HOME, nothing else running:
16 of 16 steps passed in 1,530 s. In eight streams: bench-eco 1,526 s, bench-error-capture-periods
1,388, bench-fabric-reset-before 1,324 (its Verilator build and the two runs, both failing as they
must), bench-top 1,313 (SIGNOFF OPEN on the pending rows of the top of 1.1), bench-error-capture-
mutants 1,305, bench-pool 1,264 (OPEN on the pools' rows), the grade's early runs 156 and 439, the
layout stream 723 in all. CI-2 took 994 s for 15 steps.

Figures of the tops of 1.4 are those recorded in ``runs/signoff.csv`` from the runs of their figure
checks on the same layouts (E-3, C-7): ``eba_top-eco`` setup +57.9 ps at SS, hold +10.4 ps at FF,
cell area 5,286.1 um2, standard-cell power 13.18 mW; ``eba_top-1ghz`` setup +46.2 ps, hold
+7.5 ps, 5,309.1 um2, 14.52 mW.
