S-13: the three tops signed off whole after the pools' runs of S-12, and S-13R: both pools under the release bars
=================================================================================================================

The same clone and build as S-12 (commit 3e49251, the lock beside it, an empty environment, the
layouts of S-10 DEF for DEF, both pools' runs of S-12 under ``build/signoff/``). No RTL,
constraint or layout changed, and no layout was run.

S-13 ran every check of the three tops side by side at five cores each, in their own folders;
``eba_top-1ghz`` took the layout after its hold stage by ``-D layout=``. Memory in use peaked at
38.0 GB. S-13R ran ``signoff run --release`` on both pools at four cores each, each in its own
folder, beside S-13 (S-13's three runs took up to 15 cores at the start, and less once their
cheaper checks were done).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time (s)
   * - ``eba_top`` (release 1.1)
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim (its four pending rows of
       the register port's fault after a fabric reset), drc (the tool item, 670 markers of
       M4.W.3); ``levels`` passes
     - 4,280
   * - ``eba_top-eco`` (release 1.4, the hand-off at 900 MHz)
     - SIGNOFF OPEN, 29 passed; open: drc alone (the tool item, 670 markers of M4.W.3)
     - 5,897
   * - ``eba_top-1ghz`` (the grade, after its hold stage)
     - SIGNOFF OPEN, 29 passed; open: drc alone (the tool item, 670 markers of M4.W.3)
     - 5,720
   * - ``eba_pool``, ``--release``
     - **SIGNOFF PASS**, 29 passed (the report marks it a release run)
     - 4,461
   * - ``eba_pool-1ghz``, ``--release``
     - **SIGNOFF PASS**, 29 passed (a release run)
     - 4,461

At ``eba_top-eco`` and ``eba_top-1ghz``: bench 16 of 16 items, gate-level runs 24 of 24, coverage
100% of lines and 99.62% of branches, mutants 28 of 30 (93.3%) and 19 of 20 in control logic
(95.0%), with the survivors of S-10 (15: the AHB slave's write-data capture in states other than
ISSUE; 28: the release unit's quiet term; 92: the egress ``second_due``), ``levels`` 1 of 1,
``goals`` 10 of 10 and 8 of 8, ``record`` 20 of 20. Setup and hold at sign-off: ``eba_top-eco``
+57.9 and +10.4 ps, ``eba_top-1ghz`` +46.2 and +7.5 ps, ``eba_top`` +60.4 and +9.0 ps, each as in
S-10.

The DRC tool item, tried again here at each top under sign-off 1.6d, stands as in S-10 and S-11:
670 markers of M4.W.3, the first at (254.50, 121.15), every one an M4 landing of the pool's
supply vias on a memory's supply bar inside a pool. It stays open with its pending row, whose
reason starts with 'tool:', and the own check ``memory-landings`` stands in for it.

The printed runs are in ``runs/excerpts/``: ``eba_top_signoff.txt``, ``eba_top-eco_signoff.txt``
and ``eba_top-1ghz_signoff.txt`` (S-13); ``eba_pool_release.txt`` and
``eba_pool-1ghz_release.txt`` (S-13R).
