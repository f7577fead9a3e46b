B-2: clock gates on the held register banks
============================================

The second RTL change after freeze (the Zither-EBA specification, RTL freeze) puts clock gates on
register banks that hold their value in nearly every cycle, as the power breakdown of release
1.0.1 showed them (run W-1). The testbench is held to its release 1.0.1 form, so the change had
to keep the bench, coverage and mutant figures of that release. Each form was checked with the
sign-off command's lock, design, bench, coverage and mutant checks at both levels, and with the
equivalence of the placed pool.

First form
----------

The first form gated six banks: the eviction list's entries (48 gates) and its unlisted bitmap
(8 gates of 16 slots), the slot allocator's state and available bits (16 gates of 8 slots), and in
the top the notice unit's ring and waiting entries (24 gates) and the credit unit's below-cap
bits (16 gates of 16 peers).

.. code-block:: text

   eba_pool  PASS  bench 15 of 15; coverage 100% lines (349), 100% branches (98)
             mutants: 27 of 30 caught, control 17 of 20
   eba_top   PASS  bench 16 of 16; coverage 100% lines (1,344), 99.4% branches (516 of 519)
             mutants: 29 of 30 caught, control 19 of 20

The mutant draw moved onto the rewritten lines of the slot allocator and the eviction list, and
four new pool mutants survived, below release 1.0.1's 29 of 30 and 19 of 20:

* ``list_index[4]`` stuck at 0 in the slot compare of unlisted group 6 (slots 96 to 111). A
  candidate parked for slot 112 + b would also set the bit of slot 96 + b, but only in a cycle
  in which group 6's gate is open for a removal or refill of its own.
* ``commit_evict`` stuck at 1 in the state write of slot group 15. A released slot there is
  stored as evicted instead of free, which only a second release of the slot before its next
  allocation could show.
* ``state == HELD`` stuck at 1 in the list write of slot group 4 (control). A run that keeps the
  matcher's rules never lists a slot that is not held.
* the reset of slot group 0's states lost (control). Allocation takes the lowest free slot first
  and writes it held, so those slots are overwritten before any legal release reads them.

A fault behind a group's gate acts only in a cycle in which the gate is open for another slot of
the group, and no run of the bench meets those cycles. These are weaknesses of the gated form,
not of the bench, and the bench may not change in this release, so the slot allocator and the
unlisted bitmap keep their clocks. That leaves about 0.4 mW in each pool.

The first run of this form also wrote the credit unit's below-cap bits with the group's write
condition inside the gate, which left a hold arm that the gate never reaches and took the top's
branches to 516 of 520. The write is unconditional under the gate, as in the other gated banks.

Form kept (d9b2cae)
-------------------

.. code-block:: text

   eba_pool  PASS  bench 15 of 15; coverage 100% lines, 100% branches
             PASS  mutants 2 of 2 items passed
                   survivor 22 (all): rtl/eba_pool.sv:326: rsp_ecc_err stuck at 0 in 'if (beat_out) begin'
                   survivor 107 (control): rtl/eba_slot_alloc.sv:183: u_evict_list.rst_n stuck at 1, in the
                   logic of u_slot_alloc.hint_found
   eba_top   PASS  bench 16 of 16; coverage 100% lines, 99.42% branches
             PASS  mutants 2 of 2 items passed
                   survivor 28 (all): rtl/eba_release.sv:179: '!incoming[p][1]' stuck at 1, in the logic
                   of u_release.quiet
                   survivor 92 (control): rtl/eba_egress.sv:300: u_egress.second_due stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - B-1 (release 1.0.1)
     - First form
     - Form kept
   * - pool lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - pool mutants, control mutants
     - 29 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - top lines, branches
     - 100%, 99.4%
     - 100%, 99.4%
     - 100%, 99.4%
   * - top mutants, control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ingress and egress cycles a message (workload, worst run)
     - 2.000, 2.0185
     - 2.000, 2.0185
     - 2.000, 2.0185
   * - release to egress, release to credit
     - 7, 6
     - 7, 6
     - 7, 6

The survivors are those of B-1, with the reasons given there. ``make sim`` passed all 17 runs in
both simulators on each form. ``make equivalence-pool`` proves the placed pool of each form
equal to the RTL, with ``scan_en`` held at 0. The top has no equivalence target of its own, and
sign-off's ``equiv`` and ``rtl`` checks compare it.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Release 1.0.1 RTL
     - Form kept
   * - ``eba_pool``
     - synthesized cells, registers, clock gates
     - 13,640, 2,872, 5
     - 13,028, 2,872, 53
   * - ``eba_top``
     - clock gates of its own logic
     - 25
     - 65

The gated entries no longer need a hold multiplexer on every flop, which accounts for most of
the cells saved. The layouts of this RTL are P-7 and T-14.
