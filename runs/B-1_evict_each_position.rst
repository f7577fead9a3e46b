B-1: the eviction list released at every position
==================================================

After S-4 one mutant of the top's draw survived although a port could see it:
``u_pool1.u_evict_list.match[22]`` stuck at 0 in ``shift[i] || match[k]``. The draw of mutants
follows from the design, which did not change, so the same mutant was drawn again.

What the mutant does
--------------------

Of the 26 shift terms that read ``match[22]``, the mutant cuts the one of the youngest entry,
``shift[47]``. A removal at position 22 then shifts entries 22 to 46 down by one, but entry 47
keeps its place and its valid bit, so the youngest candidate stands twice, at 46 and 47, and the
list still counts 48 entries. Where a new candidate is appended in the same cycle, which is what
the earlier phases did (they held more candidates than the list and refilled it on every
removal), the append lands on entry 47 and repairs the list, so no phase saw it. With no append
in that cycle the list stays full with the copy: the pool's next candidate waits unlisted, and
joins the list later in the order of its slot instead of its arrival. The copy itself is
granted once its twin has been evicted, and leaves at the twin's release.

The new phase
-------------

``evict_each_position``, at the end of the run ``slow_matcher``, takes each list position p from
0 (the oldest) to 47 (the youngest) in turn. In every pool it fills the list with exactly 48
candidates and none unlisted, releases the candidate at position p alone with older and younger
ones listed around it, waits until the block is quiet and reads ``POOL_FREE``. It then sends
sixteen messages, so that each pool's first new candidate joins the list at its tail and the
rest wait unlisted, and asks for every eviction with ``WATERMARK`` 255. The bench checks at the
ports that each pool evicts every candidate that it holds, its old ones in the order of their
arrival, then its first new one, and only then the others, and reads ``POOL_EVICTED`` and
``EVICT_COUNT``. The specification fixes that order: the first new candidate arrives while its
pool lists 47 candidates, so it is ordered, and the others join behind it as room appears. The
phase is written from these rules, not from the mutant, and adds 69,937 cycles (78 us) to the
run; in every one of the 192 pool lists at least two new candidates arrived, so the order of the
first against a later one was checked each time.

In a bench built on the mutated netlist of S-4 the mutant fails the phase at position 22 in pool
1, and only there:

.. code-block:: text

   ERROR bench: evict_each_position: position 22 released, pool 1 evicted new candidate 2 (slot 148,
   tag 9392) before the first new one (slot 174, tag 9384), which had room on the list
   BENCH FAIL

A first form of the phase, which released position p and evicted everything without new
messages, let the mutant pass: the copy only delays its own release, and a pool with no later
candidate shows nothing. The unmutated design passes the phase with three seeds, in Verilator and
in the four-state simulator.

Sign-off bench checks
---------------------

``make bench`` (the sign-off command's lock, design, bench, coverage and mutants checks) at
commit 3b7afad, both levels:

.. code-block:: text

   eba_pool  PASS  bench 15 of 15; coverage 100% lines (349), 100% branches (99)
             PASS  mutants: all 29 of 30 caught (1 other proved equivalent), control 19 of 20
   eba_top   PASS  bench 16 of 16; coverage 100% lines (1,346), 99.4% branches (522 of 525)
             PASS  mutants: all 29 of 30 caught, control 19 of 20 (1 set aside by rule)
             101,control,caught,test=slow_matcher,"rtl/eba_evict_list.sv:57:
             u_pool1.u_evict_list.match[22] stuck at 0 in 'shift[i] || match[k]' ..."

The top's control figure rises from 18 of 20 to 19 of 20, and no other figure falls. The
mutants that still survive, with the reason that no test catches them:

* top, ``eba_release`` ``quiet`` with ``!incoming[p][1]`` stuck at 1: it changes only which pool
  evicts first, and the specification leaves the order between pools free;
* top, ``eba_egress`` ``second_due`` stuck at 1: it is read only in cycles in which it is
  already 1;
* pool, ``rsp_ecc_err`` cleared while no beat leaves: egress reads it only with ``rsp_valid``,
  which is set in the same cycles, so no port can see the difference;
* pool, ``hint_found`` out of reset (``u_evict_list.rst_n`` stuck at 1 in the slot allocator):
  slot 0 is offered a cycle earlier, but only while the 128-cycle table clear keeps ingress
  closed.

The bench verdict script, which ``make sim`` uses, took the four-state simulator's closing summary
of warnings, printed after ``BENCH PASS``, for the run's last line, and it took the count of
register accesses answered ERROR that ``reg_resets`` prints for a failure, so it judged passing
runs as failed. It now skips such summary lines and matches only the bench's and the model's
failure lines (commits 252cc56 and ffdea6d). With the phase in place, ``make sim`` passes all 17
runs in both simulators, Verilator and the four-state one.
