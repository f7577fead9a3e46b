S-12: both pools benched in the top of release 1.4, and the levels item of the three tops
=========================================================================================

The pools' design descriptions (locked) now name, for the bench, the top RTL and the testbench of
``eba_top-eco``: the copies under ``build/eco/src/`` that make writes with the patches of
``eco/`` applied, in the same order as for that top. Until now they named the frozen top of
release 1.1, whose register port keeps the fault after a fabric reset (the Zither-EBA design
review, R-28), so both pools were open on four items in its AHB slave, which no pool holds: the
bench run ``resets,reg_resets``, its gate-level runs, coverage and mutants; and every top's
``levels`` item was open with them.

What changed, at commit 3e49251:

* The two design descriptions, copied from the lock. The pools' own RTL, instance, runs, clocks,
  macros and flow are as before, and no limit changed.
* Every make step that hands them to the sign-off command writes the patched copies first
  (``eco-sources``): ``bench-pool`` (a CI step), ``early-pool``, ``early-pool-1ghz``,
  ``signoff-grade`` and ``signoff-1ghz``. ``make ci`` and ``make signoff`` already made them
  before their streams start.
* The pools' eight rows are out of ``tb/pending``. The frozen top of release 1.1 keeps its four,
  and its RTL and bench are unchanged.

No RTL, constraint or layout changed, so no layout was run. The runs below used a fresh clone of
3e49251, the lock beside it, an empty environment, and a copy of the build of S-10 (its layouts,
DEF for DEF: pool 427ff773, grade's pool d26ccc42, ``eba_top`` 4aa6e117, ``eba_top-eco``
e2fe9ee0, ``eba_top-1ghz`` fbb4d45f after their hold stages). ``make eco-sources`` wrote the
patched copies, then the two pools' runs went side by side at seven cores each.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time (s)
   * - ``signoff run signoff/eba_pool.toml -j 7``
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 2,134
   * - ``signoff run signoff/eba_pool-1ghz.toml -j 7``
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 2,134
   * - ``signoff run signoff/eba_top.toml --only levels``
     - ``levels`` PASS, 1 of 1 (SIGNOFF PARTIAL, as for any ``--only`` run)
     - 7
   * - ``signoff run signoff/eba_top-eco.toml --only levels``
     - ``levels`` PASS, 1 of 1 (PARTIAL)
     - 7
   * - ``signoff run signoff/eba_top-1ghz.toml --only levels -D layout=`` (after the hold stage)
     - ``levels`` PASS, 1 of 1 (PARTIAL)
     - 7

At each pool, with the patched bench on the patched top:

* bench 15 of 15 items (all twelve runs, ``resets,reg_resets`` among them, with the accesses at
  the first and the second fabric edge after the release), tested as ``eba_tb.dut.u_pool0`` to
  ``u_pool3``;
* gate-level runs 24 of 24 on both netlists;
* coverage 100% of lines and 100% of branches (3 of 3 items; 4 points in constant code not
  counted);
* mutants 29 of 30 (96.7%) and 19 of 20 in control logic (95.0%); the survivors are those of
  S-9, 22 (``rsp_ecc_err`` stuck at 0 at ``rtl/eba_pool.sv`` line 326) and 107
  (``u_evict_list.rst_n`` stuck at 1 at ``rtl/eba_slot_alloc.sv`` line 183), whose reasons are in
  runs B-1 and B-2;
* record 19 of 19 against ``runs/signoff.csv``; every figure as in S-10 (pool: setup +104.4 ps,
  hold +14.0 ps, power 71.4 mW; grade's pool: +58.3 ps, +1.6 ps, 79.6 mW).

Nothing new was listed to get there. The printed runs are in ``runs/excerpts/eba_pool_signoff.txt``
and ``runs/excerpts/eba_pool-1ghz_signoff.txt``. The ``levels`` item of each top reads its pool's
run under ``build/signoff/`` and passes on the same GDS and RTL.
