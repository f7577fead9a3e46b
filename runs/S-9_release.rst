S-9: the release run of 1.3.1
=============================

``make signoff`` ran in a fresh clone of commit b598d5a, with the lock beside it, an empty build
folder, an empty environment apart from ``PATH`` and ``HOME``, and no other run on the machine. It
made the platform copy and the patched sources, then ran two streams side by side: release 1.2
(both levels to GDS, the ECO on the routed top, the pool's sign-off run, then the frozen and the
ECO'd top's runs side by side, then the own checks of both levels and of the ECO'd top) and the
1 GHz grade (both levels to GDS, the pool's run, the top's run, the own checks of the grade). Pools'
runs took seven cores each and tops' runs five.

It ended with exit 0 after 138 minutes (8,272 s). Memory in use on the machine peaked at 38.7 GB
of 47 GB (sampled every 10 s), with the three tops' runs side by side. The verdicts, as printed at
the end of each stream:

.. code-block:: text

   ==== base
   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN eba_top-eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   own checks: 12 passed, 0 failed
   own checks of the ECO'd top: 5 passed, 0 failed
   ==== grade
   SIGNOFF PASS eba_pool-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top-1ghz (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 12 passed, 0 failed

The grade's stream also prints ``make[4]: *** [flow/grade_1ghz.mk:56: pool-views-agree] Error 2``.
That is the rule that asks whether the top's copy of the pool views agrees with the pool's views;
in an empty build folder it does not, and the next command takes the copy. It is not a failure.

The grade's top is open on the DRC tool item alone, as the release asked: 865 markers of M4.W.3,
every one on a pool memory, with ``memory-landings`` passing in the grade's own checks. The
frozen top and the ECO'd top are open on the same item alone (670 markers each), as in 1.2. The
four rows of B-3 are gone from ``tb/pending``, and their checks pass. The DRC tool rows were tried
again under sign-off 1.6d and stay.

All five layouts came out as in 1.3, DEF for DEF (MD5 of ``6_final.def``):

.. code-block:: text

   eba_pool       427ff773...   (P-7, S-6 to S-8)
   eba_top        4aa6e117...   (T-14, S-6 to S-8)
   eba_top-eco    ee2eb914...   (E-2, S-7, S-8)
   eba_pool-1ghz  d26ccc42...   (C-1, S-8)
   eba_top-1ghz   a8dad24e...   (C-6, S-8)

The bench items, from each top's report:

.. code-block:: text

                 bench             coverage (lines, branches)   mutants (all, control)   gatesim
   eba_top       16 of 16 items    100%, 99.42%                 29 of 30, 19 of 20       24 of 24
   eba_top-eco   16 of 16 items    100%, 99.43%                 29 of 30, 19 of 20       24 of 24
   eba_top-1ghz  16 of 16 items    100%, 99.43%                 29 of 30, 19 of 20       24 of 24
   eba_pool      15 of 15 items    100%, 100%                   29 of 30, 19 of 20       24 of 24
   eba_pool-1ghz 15 of 15 items    100%, 100%                   29 of 30, 19 of 20       24 of 24

The grade's top now runs all twelve runs of the patched bench at 1.0 ns on the RTL and on both
netlists, ``ecc,error_capture`` among them, with coverage and mutants as ``eba_top-eco``. Its
survivors are those of 1.2 (B-4).

The figures are those of 1.3, since the layouts are: ``record`` passed in all five runs against
the rows of ``runs/signoff.csv`` (P-7, T-14, E-2, C-1, C-6), and ``goals`` in all five.

.. code-block:: text

   eba_pool-1ghz  setup_slack_ns=0.058321 hold_slack_ns=0.001624 cell_area_um2=2298.9
                  cell_power_mw=3.7495 ir_drop_pct=0.212
   eba_top-1ghz   setup_slack_ns=0.023737 hold_slack_ns=0.005261 cell_area_um2=5256.3
                  cell_power_mw=14.377 ir_drop_pct=1.797
   flat timing over both levels at 1.0 ns (own check): setup +26.0 ps at SS, hold +3.1 ps at FF,
                  core_clk skew 56.0 ps at SS and 42.5 ps at FF

The layouts and the pools' runs took the first 34 minutes. The three tops' runs, side by side at
five cores each, took 78 to 95 minutes, DRC the longest part of each (4,500 to 5,500 s), and the
own checks the last 10 minutes.

Release runs
------------

``signoff run --release`` on each configuration of S-9's build, each in a folder of its own
(``build/signoff_release/NAME``), after S-9 had ended (S-9R). The three tops ran side by side at
eight cores each from 21:13; the two pools, at seven cores each, started when the first top had
ended (22:15), since the tops' runs had reached 42.5 GB of memory in use together:

.. code-block:: text

   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eba_top-eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL eba_top-1ghz (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eba_pool-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release admits no open item, so each top fails on the DRC tool item alone (M4.W.3: 670, 670
and 865 markers), as in S-8R; every other check passes. The tops took 62 to 81 minutes, the pools
34 minutes, 96 minutes in all.

Hand-off
--------

``make handoff HANDOFF_AS_BUILT=1`` on S-9's build, after S-9 and beside the release runs: 168 s.
``build/handoff/`` holds the views of 1.2 and ``build/handoff/1ghz/`` those of the grade, 34 files
each, both manifests naming b598d5a as clean.

CI
--

``make ci`` runs seven streams side by side and ends with a table of each step's time. It ran on
a fresh clone with an empty environment and nothing else on the machine (``.ci/run``, which
installs what it needs and then runs ``make ci``).

CI-1, on 829f666, with each bench's sign-off run at four cores: 1,803 s, 15 of 15 steps passed.

.. code-block:: text

   stream    step                            time (s)
   pool      bench-pool                         1,363
   top       bench-top                          1,801
   eco       bench-eco                          1,453
   sweep     bench-error-capture-periods          873
   mutants   bench-error-capture-mutants          829
   layout    place-pool                            31
             layout-checks-pool                    60
             check-floorplan-pool                   5
             check-floorplan-pool-refuses           5
             equivalence-pool                       6
             early-pool                            48
             early-drop-pool                        4
             early-top                            207
   grade     early-pool-1ghz                       74
             early-top-1ghz                       237

The load average stayed at 4 to 9 of 15 cores while the three benches ran their runs four at a
time, so each bench's run now takes eight cores (b598d5a). CI of 1.2 and 1.3 ran the same checks
one after another in 27 to 42 minutes.

CI-2, on 587ddfe (the code of b598d5a, each bench's run at eight cores), the same way: 994 s,
15 of 15 steps passed.

.. code-block:: text

   stream    step                            time (s)
   pool      bench-pool                           720
   top       bench-top                            992
   eco       bench-eco                            884
   sweep     bench-error-capture-periods          814
   mutants   bench-error-capture-mutants          783
   layout    place-pool                            31
             layout-checks-pool                    60
             check-floorplan-pool                   5
             check-floorplan-pool-refuses           3
             equivalence-pool                       5
             early-pool                            50
             early-drop-pool                        6
             early-top                            198
   grade     early-pool-1ghz                       74
             early-top-1ghz                       217

CI now takes 17 minutes on this machine with nothing else running, bench-top the longest stream.
No check was dropped; the two steps of the sweep were added.
