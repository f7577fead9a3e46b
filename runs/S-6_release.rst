S-6: the release run of 1.1
===========================

``make signoff`` ran in a fresh clone of commit 39cfdaa, with the lock beside it, an empty build
folder and an empty environment apart from ``PATH`` and ``HOME``. It built the platform copy,
laid out both levels to GDS, took the pool's hand-off views to the top, ran the sign-off command
on each level and then the own checks. It took 37 minutes (2,227 s) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   own checks: 12 passed, 0 failed

``lock``, ``record`` and ``goals`` passed at both levels: the committed record already held every
figure of these layouts, and each level met the goals of release 1.1 in its configuration. Both
layouts came out as P-7 and T-14, figure for figure:

.. code-block:: text

   eba_pool  synth_cells=13028 die_area_um2=11037 cell_area_um2=2298.4 power_mw=71.42
             cell_power_mw=3.380 setup_slack_ns=0.104408 hold_slack_ns=0.013975
             timed_endpoints=16427 exceptions=1 excepted_endpoints=0
   eba_top   synth_cells=21172 die_area_um2=72997 cell_area_um2=5297.1 power_mw=326.88
             cell_power_mw=13.086 setup_slack_ns=0.060377 hold_slack_ns=0.009029
             timed_endpoints=49559 exceptions=15 excepted_endpoints=18520 max_delays_ns=13.611
   drop      pool 0.184%; top 1.530% VDD, 1.612% VSS

The own checks read the same as on T-14: flat timing +60.4 ps of setup at SS, hold +37.7 ps at
SS and +11.2 ps at FF, core-clock skew 66.6 ps at SS and 46.3 ps at FF against the 90 ps of this
release; hold buffers 2.74% of the pool's cell area against 3%, and 2.05% of the top's; the scan
shift through every chain of both levels; 3,130 of 3,130 memory landings on a bar of their net.

The only open item is the top's pending tool item, DRC rule M4.W.3, tried again here under
sign-off 1.6d: 670 markers in 153 of the die's 765 windows, as in S-5, every one an M4 landing
of the pool's supply vias on a memory's supply bar. The grid of G-2 added no marker in any other
rule.

Against release 1.0.1 (S-5)
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S-5
     - S-6
     - Runs
   * - Pool hold buffers
     - 2,150, 7.41% of cell area
     - 777, 2.74%
     - P-6
   * - Pool cell area
     - 2,444.5 um2
     - 2,298.4 um2
     - P-6, B-2
   * - Top cell area
     - 5,416.2 um2
     - 5,297.1 um2
     - B-2, T-14
   * - Standard-cell power, pool and top's own
     - 4.40 mW, 14.54 mW
     - 3.38 mW, 13.09 mW
     - W-1
   * - Standard-cell power of the block
     - 32.16 mW
     - 26.61 mW (-17.3%)
     - W-1
   * - Block power with the memories' assumed power
     - 332.5 mW
     - 326.9 mW
     - W-1
   * - Top static drop, VDD and VSS
     - 1.946%, 1.947%
     - 1.530%, 1.612%
     - G-2
   * - Core-clock skew across the hierarchy, SS and FF
     - 94.3 ps, 73.7 ps
     - 66.6 ps, 46.3 ps
     - T-14
   * - Setup slack at SS: pool, top, flat
     - +80.3, +41.6, +43.7 ps
     - +104.4, +60.4, +60.4 ps
     - P-7, T-14
   * - Hold slack at FF: pool, top, flat
     - +10.1, +7.7, +7.7 ps
     - +14.0, +9.0, +11.2 ps
     - P-7, T-14
   * - Mutants, pool and top
     - 29 of 30 (19 of 20), 29 of 30 (19 of 20)
     - 29 of 30 (19 of 20), 29 of 30 (19 of 20)
     - B-2
   * - Coverage of the top's bench
     - 100% lines, 99.4% branches
     - 100% lines, 99.4% branches
     - B-2
   * - Excepted endpoints of the top
     - 316
     - 18,520
     - X-3

The testbench is that of release 1.0.1, which the lock holds.

Release runs
------------

``signoff run --release`` ran on each level of the same build, each with its own ``--out``, with
the lock beside the clone:

.. code-block:: text

   SIGNOFF PASS eba_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 1183 s
           fail rule/M4.W.3: 670 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' ... [open: tool: ...]
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
   SIGNOFF FAIL eba_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A release admits no open item, so the top's pending DRC tool item fails it there, with the same
670 markers in the same windows. Every other check passed at both levels, ``lock``, ``record``
and ``goals`` included.

Hand-off and CI
---------------

``make handoff`` on the same build wrote every hand-off view of both levels in 24 s from the
layouts as the clean run left them: 34 files with the manifest, which names commit 39cfdaa as
clean. CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed all ten steps in 1,191 s on
commit a320592, whose build and check files are those of 39cfdaa; the commits between them
change documents, run records, the early drop run's pool power and the report targets.
