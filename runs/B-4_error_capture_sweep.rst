B-4: the error-capture sweep at any ratio of the two clocks
===========================================================

Release 1.3.1 mends the fault of the patched bench that run B-3 found: the sweep of the run
``ecc,error_capture`` could not run at the 1 GHz grade's core period. The fix is a patch of its
own, ``eco/tb_sweep.patch``, which make applies after ``eco/tb.patch`` to the same copy of the
bench, so both tops that run the patched bench (``eba_top-eco`` and ``eba_top-1ghz``) run the
fixed one. The released bench in ``tb/`` and ``eco/tb.patch`` are unchanged. The design review
lists the fault as R-27.

Cause, as B-3 found it
----------------------

The sweep checks the specification's rule for a clearing write of ``ECC_ERR_AT`` and a beat
with an uncorrectable error in one core cycle (the Zither-EBA interface specification,
Registers): a read shows the beats taken before the cycle in which it is served, and a clear
that is served in the cycle of the beat keeps it. Each offset of the sweep takes the beat a
number of core edges after the address phase of an access, in four steps: a read with nothing
captured, a read over a capture, a clearing write over a capture and a clearing write from empty.
Exactly one of the read and each clear must hold the beat, which only holds if the four steps are
served in the same core cycle counted from their address phases.

Before each step, the bench of 1.2 waited for a fabric edge whose next address phase fell 0.25 to
0.55 ns after a core edge. That window fitted a 1.111 ns core period. At 1.0 ns the phase of an
address phase after a core edge is only ever 0.12 or 0.62 ns, so the wait never ended; near
1.0 ns the request, registered one fabric period after the address phase, reached the core
close to a core edge, and the steps crossed in different numbers of core edges.

The fix
-------

A synchronous design sees only the order in which the edges of its clocks come. Two accesses
whose address phases meet the same order of fabric and core edges are therefore served in the same
core cycle counted from the address phase, whatever the crossing's depth, and their beats, counted
in core edges from the address phase, land in the same cycles too. The order over a span is fixed
by the number of core edges between the address phase and each point of the span: the address
phase itself, the bench's drive 0.1 ns after it, and each fabric edge that follows, up to a
fabric period past the sweep's last beat (7 to 9 fabric periods from 0.95 to 1.25 ns).

Once for the sweep, the bench computes from the two periods the order of edges that the address
phases of the next 2,000 fabric edges would meet, and keeps the one whose points lie farthest
from any core edge. Every step then waits for an address phase that meets that order with every
point at least half that distance (at most 50 ps) from a core edge. The choice and the wait read
only the two clock ports and the bench's own address phase, so the sweep runs unchanged on the
RTL, the synthesized netlist and the final netlist, whose gate-level runs have no cell delays.
Every offset keeps its exact expected outcome: at each offset the read and each of the two clears
must disagree, the read must see every beat up to one offset and none after, and the sweep must
reach from a beat that the read saw to one that it missed.

The fix showed no case that the specification leaves open. The core cycle in which an access is
served, counted from its address phase, depends on the phase of the two clocks (6 or 7 core
edges after the address phase in the runs below); the specification does not fix it and the
bench does not assume it.

Periods, before and after
-------------------------

``make bench-error-capture-periods`` builds the patched bench on the patched RTL in Verilator and
runs ``error_capture`` alone at 34 core periods (0.95 to 1.25 ns in steps of 0.01 ns, and 0.999,
1.001 and 1.111 ns), with the fabric clock at 2.5 ns and seeds 1 and 2. With
``SWEEP_BENCH=build/eco/sweep/before/eba_tb`` it runs the bench of 1.2 without the fix.

.. list-table:: error_capture by core period, seeds 1 and 2
   :header-rows: 1

   * - Core period
     - Bench of 1.2
     - Fixed bench
     - Read saw beats up to (seed 1, seed 2)
   * - 0.96
     - fails, both seeds: the read and the clear over a capture both miss the beat taken 6 core
       edges after the address phase, which the clear from empty keeps
     - passes
     - 6, 5 core edges
   * - 0.98, 0.99, 0.999
     - fails, both seeds: the read and the clear from empty both miss the beat taken 6 core
       edges after the address phase, which the clear over a capture keeps
     - passes
     - 6; 5 at 0.999
   * - 1.0
     - fails, both seeds: the watchdog, as in F-1
     - passes
     - 5
   * - 1.001, 1.01
     - fails, both seeds: the read sees the beat taken 6 core edges after the address phase, and
       both clears keep it
     - passes
     - 5
   * - 1.25
     - fails, both seeds: the watchdog; the window is never met
     - passes
     - 5
   * - the other 26 periods, 1.111 among them
     - passes
     - passes
     - 5 or 6

In all, the bench of 1.2 passed 52 of 68 runs and the fixed bench passes 68 of 68. Every run of
the fixed bench met its order of edges with every point at least 28 ps from a core edge.

The sweep fails on the inverted rule
------------------------------------

``make bench-error-capture-mutants`` copies the patched RTL and replaces, in the copy, the line of
``eba_regs.sv`` that decides the capture with one that picks the rule at run time: the design's
own, ``capture`` (a beat in the clear's cycle is taken only if nothing was held before, so a
clear over a capture loses it) or ``clear-first`` (the clear wins and the beat is lost). It runs
``error_capture`` on each at 1.0 and 1.111 ns:

.. code-block:: text

   capture     1.0    BENCH FAIL  sweep errors 1   ERROR bench: error_capture: beat 6 core edges after the address phase: read saw it 0, clear over a capture kept it 0, clear from empty kept it 1
   capture     1.111  BENCH FAIL  sweep errors 1   ERROR bench: error_capture: beat 6 core edges after the address phase: read saw it 0, clear over a capture kept it 0, clear from empty kept it 1
   clear-first 1.0    BENCH FAIL  sweep errors 1   ERROR bench: error_capture: beat 6 core edges after the address phase: read saw it 0, clear over a capture kept it 0, clear from empty kept it 0
   clear-first 1.111  BENCH FAIL  sweep errors 1   ERROR bench: error_capture: beat 6 core edges after the address phase: read saw it 0, clear over a capture kept it 0, clear from empty kept it 0
   design      1.0    BENCH PASS
   design      1.111  BENCH PASS

In each failing run the first error is the sweep's own check; no earlier step of the run sees
either inverted rule.

The sign-off checks of the fixed bench
--------------------------------------

Before the release run, the sign-off command ran its function checks with the fixed bench on the
layouts of S-8, which S-9 rebuilds DEF for DEF (``signoff run CONFIG --only
design,bench,coverage,mutants,gatesim``, each in a folder of its own, with the four rows of B-3
still in ``tb/pending``):

.. code-block:: text

   eba_top-eco   PASS design, bench (16 of 16), coverage (100% lines, 99.43% branches),
                 gatesim (24 of 24), mutants (29 of 30, 19 of 20)
   eba_top-1ghz  every run of the bench passes at 1.0 ns, ecc,error_capture among them; coverage
                 100% lines, 99.43% branches; gatesim passes every run on both netlists;
                 mutants 29 of 30, 19 of 20; the only failures were the four rows of B-3:
                 "nothing fails under the pending row ...: remove the row"

The four rows then left ``tb/pending``. The survivors are those of release 1.2: a stuck-at-1 in
the release unit's idle condition and ``u_egress.second_due`` stuck at 1, both in the patched
RTL. S-9 gives the figures of the release.

What stays open
---------------

Nothing of B-3's four items. The sweep still holds every step to one order of edges; a bench that
swept the phase itself as well would also show the crossing's depth at each phase, which the
specification does not fix and which is not measured.
