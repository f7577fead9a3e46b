S-2: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit e948608, with an empty build folder and an empty
environment apart from ``PATH`` and ``HOME``. It built the platform copy, synthesized and laid
out the pool to GDS with its hand-off views, took those views to the top, laid out the top to
GDS, and ran the sign-off command on each level and then the own checks. It took 26 minutes.

.. code-block:: text

   SIGNOFF PASS eba_pool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 9 passed, 2 failed

Both layouts came out the same as P-5 and T-9: the top's placement is identical, the figures
are equal to T-9's (setup +9.9 ps, hold +2.6 ps, drop 1.947%, 570 DRC markers, all of them the
pending tool item), and the ``record`` check passed against the committed figures at both
levels.

The two own checks that failed, the withdrawn 256x64 shape and the pool's utilization, found
the placed stages' DEF and netlist missing, since the flow writes those only when a target asks
for them. The checks now name them as prerequisites (commit a3381b6). ``make own-checks`` in the
same clone after that commit passed all eleven:

.. code-block:: text

   == flat-timing  14 passed, 0 failed
   == memory-landings  5 passed, 0 failed
   own checks: 11 passed, 0 failed

An earlier clean run, of commit 1282d05, showed that ``make signoff`` took the placed pool's
abstract into the top, because the hand-off views did not exist when that make started and it
passed its choice on to the top's steps. That top missed setup by 1.4 ps against the hand-off
views. The top's steps now name the hand-off views (commit e948608).

CI (``.ci/run`` in a fresh clone of commit 042a69c, empty HOME) passed all ten steps in 819 s.

S-3: the final clean run
------------------------

After the ECC bench change and the re-recorded sign-off runs, ``make signoff`` ran again in a
fresh clone (commit 5d771f4), with an empty build folder and environment. It took 34 minutes and
ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS eba_pool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 11 passed, 0 failed

CI (``.ci/run`` in a fresh clone of the same commit, empty HOME) passed all ten steps in 952 s.
