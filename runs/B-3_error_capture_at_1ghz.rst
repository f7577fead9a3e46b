B-3: the patched bench's run error_capture at a 1.0 ns core clock
=================================================================

The grade's top runs the patched bench of release 1.2 on the patched RTL at the grade's core
period, which the sign-off command takes from the design description (1.0 ns). In the first
sign-off run of the grade (F-1) eleven of the twelve runs passed. The run ``ecc,error_capture``
stopped at the bench's watchdog::

    run error_capture, 2 of 2 in the list
    345994000 ERROR bench: no progress at any port for 4000 cycles while work is waiting
    ...
    BENCH FAIL

and with it the checks that run every bench run failed too: coverage, mutants (which start from
every run passing with no mutant on) and the gate-level runs of ``ecc,error_capture`` on the
synthesized and the final netlist.

Cause
-----

The run's sweep steps a beat with an error against an access to ``ECC_ERR_AT`` by one core edge at
a time. Before each step, ``error_sweep_align`` waits for a fabric edge whose next address phase
falls 0.25 to 0.55 ns after a core edge, so that the access always crosses into the core in the
same number of core edges. In the bench, core rising edges come at 0.5 + k ns when the period is
1.0 ns, and fabric rising edges at 1.62 + 2.5k ns. The phase of an address phase after a core edge
is then only ever 0.12 or 0.62 ns, never inside the window, and the wait never ends.

``make bench-error-capture-periods`` builds the patched bench on the patched RTL in Verilator and
runs ``error_capture`` alone at several periods:

.. list-table:: error_capture by core period, seed 1
   :header-rows: 1

   * - Core period
     - Verdict
     - What the run reports
   * - 1.111 ns
     - BENCH PASS
     - every step of the sweep agrees
   * - 1.001 ns
     - BENCH FAIL
     - the sweep ends, and reports at offset 6 that the read saw the beat while both clears kept it
   * - 1.0 ns
     - BENCH FAIL
     - the watchdog, as in F-1
   * - 0.999 ns
     - BENCH FAIL
     - the sweep ends, and reports at offset 6 that the read did not see the beat and the clear
       from empty did not keep it, while the clear over a capture did

Near 1.0 ns the window is met, but it no longer does what it is for. The request is registered
one fabric period after its address phase, and 2.5 ns is then close to a whole number of core
periods plus one half, so the request reaches the core 0.75 to 1.05 ns after a core edge, across
the next edge. From step to step the crossing takes one core edge more or less, and the steps of
the sweep disagree. At 1.111 ns the request reaches the core 0.53 to 0.83 ns after a core edge,
well away from either edge. Both readings at offset 6 are outcomes that the specification allows
for an access that crosses one edge earlier or later, so nothing here points at the design.

What follows
------------

The bench is frozen with the lock, so the window stays as it is. The four items (bench, coverage,
mutants, and the gate-level runs of ``ecc,error_capture``) stand in ``tb/pending`` for the grade's
top, and the grade's top cannot be signed off until the bench changes. A bench that chose its
window from the two periods, so that both the address phase and the request one fabric period
later fall clear of a core edge, would run at either grade. This is not made.

The grade's pool runs the frozen bench, whose runs do not include ``error_capture``. It passes
every bench run, coverage (100% lines and branches) and its mutants (29 of 30, 19 of 20) at
1.0 ns (C-1).
