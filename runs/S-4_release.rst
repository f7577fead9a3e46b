S-4: the release run of 1.0
===========================

``make signoff`` ran in a fresh clone of commit 741b1fd, with an empty build folder and an empty
environment apart from ``PATH`` and ``HOME``. It built the platform copy, laid out both levels
to GDS, took the pool's hand-off views to the top, ran the sign-off command on each level and
then the own checks. It took 37 minutes (2,241 s) and ended with exit status 2:

.. code-block:: text

   SIGNOFF PASS eba_pool: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eba_top (not signed off): 27 passed; failed: record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks: 12 passed, 0 failed

Both layouts came out as P-5 and T-12, figure for figure (top setup +41.6 ps, hold +7.7 ps, cell
area 5,416.2 um2, drop 1.947%). The top's ``record`` check failed because the committed record
still held T-9's figures: the top had not been recorded after it was laid out again. Its three
moved figures (cell area, excepted endpoints, setup slack) are recorded from this build in a run
of their own (``--record --only size,placement,slack,exceptions``, run S-4r), which wrote the
record that is committed after the release commit. ``lock`` is N/A in a clone that has no lock
beside it.

The top's DRC item is the pending tool item M4.W.3 (670 markers; 570 in T-9's layout); the own
check ``memory-landings`` stands in for it and passes (3,130 of 3,130 landings).

Release runs
------------

``signoff run --release`` ran on each level of the same build, after the record was written.

The lock was compared through a link to it beside the clone.

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 1116 s
           fail rule/M4.W.3: 670 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' ... [open: tool: ...]
   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A release admits no open item, so the top's pending DRC item fails it there. The release run
drew the same 153 of the die's 765 windows as the ordinary run, and both found 670 markers of
the same rule, all in the pools' memory columns. (An earlier form of this record said that the
release run drew more windows; the logs of both runs show the same sample and count.) Every other check passed at both levels, the record included.

CI (``.ci/run`` in a fresh clone of 741b1fd, empty ``HOME``) passed all ten steps in 1,091 s.

``make handoff`` on the same build wrote every hand-off view of both levels in 45 s, from the
layouts as the clean run left them (make found nothing to rebuild): 24 views, the manifest and ten session logs,
which names commit 741b1fd as not clean because of the record written above.

.. code-block:: text

   eba_pool.gds  eba_pool.lef  eba_pool.v  eba_pool_{slow,typical,fast}.lib  eba_pool_{slow,typical,fast}.spef
   eba_pool_func.sdc  eba_pool_shift.sdc  eba_pool_pin_order.csv
   eba_top.gds   eba_top.lef   eba_top.v   eba_top_{slow,typical,fast}.lib   eba_top_{slow,typical,fast}.spef
   eba_top_func.sdc   eba_top_shift.sdc   eba_top_pin_order.csv  MANIFEST.txt
