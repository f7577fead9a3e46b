CI-4: make ci with the files that its streams share made first
===============================================================

The fault
---------

The landing CI of commit 31068a7 (release 1.4 with its records) ran 16 steps and failed one:
``bench-fabric-reset-before``, after 4 s. The other 15 passed, the benches of every level among
them. CI-3 had passed all 16 on c0c799f in a fresh clone of the session's machine; the Makefile and
the patches were the same.

Three of the eight streams (``sweep``, ``mutants`` and ``reset``) start from one list of the
patched RTL's and the bench's files, ``build/eco/sweep/patched/files.f``, which make wrote in one
shell line: the memories' four models, then the files that the grade's design description names.
On an empty build each stream made the list itself. A stream that found it already written by
another, but only as far as the memories' models, read four lines, and the stream ``reset`` then
built its copy of the RTL before the mend from that: Verilator found no top and stopped.

Shown on a fresh clone of 31068a7, after ``make platform eco-sources``: the three lists made at
once, ten times from an empty ``build/eco/sweep``. The list of the stream ``reset`` had 4 lines in
nine of the ten tries, 29 in one; the other two lists had 29 each time.

The mend
--------

Commit 937a5c7, in ``Makefile`` and ``eco/sweep.mk``:

* ``make ci`` makes the sweep's list before its streams start, with the platform copy and the
  patched sources, which it already made first for the same reason.
* The list is written whole under another name and then moved, so that no reader sees a part of
  it.

With the mend, the list made first and the other two made at once from it, five times: 29 lines
in each list each time.

The run
-------

``.ci/run`` of 937a5c7 in a fresh clone, with HOME in an empty folder and no other variables
than PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE: exit 0, ``ci: 16 of 16 steps passed``, ``make ci``
in 1,358 s (22.6 minutes for the whole script), memory peak 4.4 GB. The sign-off command's DRC of
``eba_top-eco`` ran beside it at six cores for the first 15 minutes (run S-11), so the machine was
oversubscribed for that span.

.. list-table::
   :header-rows: 1

   * - Stream
     - Step
     - Time (s)
   * - eco
     - bench-eco
     - 1,355
   * - sweep
     - bench-error-capture-periods
     - 1,297
   * - mutants
     - bench-error-capture-mutants
     - 1,245
   * - reset
     - bench-fabric-reset-before (both runs fail as they must: ``resets`` 10 errors, 9 of them
       in the checks after a fabric reset; ``reg_resets`` 10)
     - 1,236
   * - top
     - bench-top (SIGNOFF OPEN on the pending rows of the top of 1.1)
     - 1,235
   * - pool
     - bench-pool (OPEN on the pools' rows)
     - 1,125
   * - layout
     - place-pool 54, layout-checks-pool 111, check-floorplan-pool 7, check-floorplan-pool-refuses
       6, equivalence-pool 12, early-pool 83, early-drop-pool 5, early-top 414
     - 692
   * - grade
     - early-pool-1ghz 130, early-top-1ghz 436
     - 566
