S-7: the release run of 1.2
===========================

``make signoff`` ran in a fresh clone of commit 71e2bfb, with the lock beside it, an empty build
folder and an empty environment apart from ``PATH`` and ``HOME``. It built the platform copy,
laid out both levels to GDS, took the pool's hand-off views to the top, made the ECO of release
1.2 on the routed top (``make eco-sources eco``), ran the sign-off command on the pool, the top
and the ECO'd top, and then the own checks of both levels and of the ECO'd top. It took 76
minutes (4,582 s) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN eba_top-eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   own checks: 12 passed, 0 failed
   own checks of the ECO'd top: 5 passed, 0 failed

The pool and the frozen top came out as in S-6, DEF for DEF: the routed top's DEF has the same
checksum as in S-6, which is the start that the ECO and its ``frozen`` check read. ``lock``,
``record`` and ``goals`` passed in all three configurations, so the pool's and the frozen top's
records are still those of release 1.1, and the ECO'd top's record is that of E-2. The ECO'd top
came out as E-2, figure for figure:

.. code-block:: text

   eba_top-eco  synth_cells=21331 die_area_um2=72997 cell_area_um2=5321.1 power_mw=326.94
                cell_power_mw=13.148 setup_slack_ns=0.060379 hold_slack_ns=0.009618
                timed_endpoints=49664 exceptions=15 excepted_endpoints=18566
   frozen       cells_added=263 cells_removed=67 cells_resized=0 cells_moved=0
   drop         1.530% VDD, 1.612% VSS

In the ECO'd top's run the patched bench passed its 12 runs on the patched RTL and in gate-level
simulation on the patched synthesis and the final netlist (24 of 24), coverage was 100% of lines
and 99.43% of branches, and the mutants were 29 of 30 and 19 of 20. ``equiv`` proved the final
netlist equal to the patched synthesis, and ``rtl`` to the patched RTL.

The own checks of the ECO'd top read: flat setup +60.4 ps at SS, hold +37.8 ps at SS and
+11.2 ps at FF, core-clock skew 68.9 ps at SS and 47.3 ps at FF against 90 ps, the top's hold
buffers 2.04% of its cell area against 3%, the scan shift through every chain (chain 1 now
2,586 flops, out as shifted in), the pin order and layers of both levels, and the four-state
reset of the patched RTL.

The open item of both tops is the pending tool item, DRC rule M4.W.3: 670 markers in the same 153
windows, every one an M4 landing of the pool's supply vias on a memory's supply bar.

A first clean run, S-7a on commit c31a0e2, passed the three sign-off runs and the own checks of
both levels alike, but failed in the own checks of the ECO'd top after 68 minutes. Those checks
named the top's RTL files anew for the reset check, which made the frozen top's synthesis out of
date for the pin-order check's make; it synthesized the frozen top again from the patched RTL,
and the ECO's netlist script then found no new register. Commit 71e2bfb gives the patched files
to the reset check alone.

Release runs
------------

``signoff run --release`` on each configuration of the same build (S-7R):

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eba_top-eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

A release admits no open item, so each top fails there on its DRC tool item alone.

``make handoff`` on the same build took 26 s and wrote the views of the pool and the ECO'd top,
with a manifest that names commit 71e2bfb as clean and the ECO'd top's database
(``results/asap7/eba_top/eco/6_final.odb``). CI passed with 11 of 11 steps in 1,617 s on commit
c31a0e2, whose CI steps are those of 71e2bfb, while S-7a ran beside it.
