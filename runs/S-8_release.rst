S-8: the release run of 1.3
===========================

``make signoff`` ran in a fresh clone of commit 8b83bce, with the lock beside it, an empty build
folder and an empty environment apart from ``PATH`` and ``HOME``. It built the platform copy, laid
out both levels of 1.2 to GDS, made the ECO of 1.2 on the routed top, laid out both levels of the
1 GHz grade to GDS (``make grade-1ghz``), ran the sign-off command on the five configurations, and
then the own checks of both levels, of the ECO'd top and of the grade. It ended with a failure (make's
exit status 2) after 173 minutes (10,350 s), because the frozen top's run was killed part of the way through:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bash: line 10: 31552 Killed                  signoff run signoff/eba_top.toml
   SIGNOFF OPEN eba_top-eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS eba_pool-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top-1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 12 passed, 0 failed
   own checks of the ECO'd top: 5 passed, 0 failed
   own checks: 12 passed, 0 failed          (the grade, make own-checks-1ghz)

The kernel killed the frozen top's run when the machine ran out of memory. Release runs of the
pool and of the top had been started beside it on the same build, and a sign-off run of the
grade's top in the working copy, four heavy runs together, and memory use reached 45 of 47 GB. The frozen top's run had passed 14 checks by then, slack among
them. Its release run on the same build (below) ran every check to its end. Nothing in the
frozen top changed in this release, and its layout is that of 1.1.

A first run, S-8a on b2dfc4d with the top of C-3b, was stopped after the pool's run, when flat
timing read that top 0.1 ps short of hold at FF (C-4 to C-6 followed).

All five layouts came out as before, DEF for DEF: the pool and the frozen top as in S-6 and S-7,
the ECO'd top as in E-2, the grade's pool as in C-1 and the grade's top as in C-6.

.. code-block:: text

   eba_pool       6_final.def 427ff773...   (S-6, S-7)
   eba_top        6_final.def 4aa6e117...   (S-6, S-7)
   eba_top-eco    6_final.def ee2eb914...   (E-2, S-7)
   eba_pool-1ghz  6_final.def d26ccc42...   (C-1)
   eba_top-1ghz   6_final.def a8dad24e...   (C-6)

The grade's two runs read the figures of C-1 and C-6, and ``record`` and ``goals`` passed in both:

.. code-block:: text

   eba_pool-1ghz  setup_slack_ns=0.058321 hold_slack_ns=0.001624 cell_area_um2=2298.9
                  cell_power_mw=3.7495 ir_drop_pct=0.212 lines 100% branches 100%
                  mutants 29 of 30, 19 of 20
   eba_top-1ghz   setup_slack_ns=0.023737 hold_slack_ns=0.005261 cell_area_um2=5256.3
                  cell_power_mw=14.377 ir_drop_pct=1.797 (VDD 1.706) drc M4.W.3 865 markers

The block's standard-cell power on the workload is 4 x 3.75 + 14.38 = 29.37 mW, against 32.6 mW.
The grade's top is open on the DRC tool item, whose 865 markers all lie on the pools' memories,
and on the bench, coverage, mutant and gate-level items of run B-3.

Release runs
------------

``signoff run --release`` on each configuration of the same build, each with a folder of its own
(S-8R):

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eba_top-eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS eba_pool-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eba_top-1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, faults

``make handoff HANDOFF_AS_BUILT=1`` on the same build wrote the views of 1.2 into
``build/handoff/`` and those of the grade into ``build/handoff/1ghz/`` in 139 s, and both
manifests name 8b83bce as clean.

A release admits no open item, so both tops of 1.2 fail on the DRC tool item alone (670 markers
of M4.W.3 in each), and the grade's top on that item and on the four items of the patched bench's
run ``ecc,error_capture`` (B-3). The grade's pool is signed off.
