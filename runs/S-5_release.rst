S-5: the release run of 1.0.1
=============================

``make signoff`` ran in a fresh clone of commit ffdea6d, with the lock beside it, an empty build
folder and an empty environment apart from ``PATH`` and ``HOME``. It built the platform copy,
laid out both levels to GDS, took the pool's hand-off views to the top, ran the sign-off command
on each level and then the own checks. It took 34 minutes (2,062 s) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 12 passed, 0 failed

``lock`` and ``record`` passed at both levels. The committed record already held every figure of
this layout: the top's excepted endpoints were recorded in X-2, from the same layout with the
same constraints, and no other figure moved. Both layouts came out as P-5 and T-12, figure for
figure:

.. code-block:: text

   eba_pool  synth_cells=13640 die_area_um2=11037 cell_area_um2=2444.5 power_mw=72.46
             setup_slack_ns=0.080279 hold_slack_ns=0.01013 timed_endpoints=16283 exceptions=1
             excepted_endpoints=0
   eba_top   synth_cells=23303 die_area_um2=72997 cell_area_um2=5416.2 power_mw=332.48
             setup_slack_ns=0.041631 hold_slack_ns=0.00766 timed_endpoints=49435 exceptions=15
             excepted_endpoints=316 max_delays_ns=13.611
   drop      pool 0.147% VDD, 0.122% VSS; top 1.946% VDD, 1.947% VSS

The only open item is the top's pending tool item, DRC rule M4.W.3, tried again here under
sign-off 1.6d: 670 markers in 153 of the die's 765 windows, as in S-4, every one an M4 landing
of the pool's supply vias on a memory's supply bar. The own check ``memory-landings`` stands in
for it and passes (3,130 of 3,130 landings).

What 1.0.1 changes against S-4:

* the bench phase ``evict_each_position`` (B-1): the top's mutants are 29 of 30 and control 19 of
  20, with ``u_pool1.u_evict_list.match[22]`` caught by ``slow_matcher``; the pool's stay at 29
  of 30 and 19 of 20; the survivors and their reasons are in B-1;
* the ``shift`` crossing exceptions, narrowed to each clock's registers (X-1, X-2): the top's
  excepted endpoints fall from 18,562 to 316 and every slack of the sign-off run is as before;
  the own check's flat timing in ``shift`` reads +4,178.5 ps of setup at SS (4,145.5 in S-4),
  since the scan enables are now timed against their own clock's budget alone, and the same
  hold as before;
* the bench verdict script, which ``make sim`` uses and sign-off does not.

The layouts, the RTL and the functional constraints are those of S-4.

Release runs
------------

``signoff run --release`` ran on each level of the same build, each with its own ``--out``, with
the lock beside the clone:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 1251 s
           fail rule/M4.W.3: 670 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' ... [open: tool: ...]
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A release admits no open item, so the top's pending DRC tool item fails it there, with the same
670 markers in the same windows. Every other check passed at both levels, ``lock`` and
``record`` included.

Hand-off and CI
---------------

``make handoff`` on the same build wrote every hand-off view of both levels in 52 s from the
layouts as the clean run left them: 24 views, the manifest and the session logs, 34 files, the
manifest naming commit ffdea6d as clean. The ``shift`` SDC of the top carries the narrowed
exceptions, written out with the registers of each side listed.

CI (``.ci/run`` in a fresh clone of ffdea6d, empty ``HOME``) passed all ten steps in 1,110 s.

Records corrected
-----------------

The pending DRC item named 570 markers, T-9's count. T-12's layout has 670 in the same windows
(S-4 and S-5), and S-4's record had taken that figure for a wider sample of the release run. The
pending row, the run table's T-12 and S-4 rows, the S-4 record, the README and the integration
notes now give 670. These are words in files that no check reads; they changed after the release
commit.
