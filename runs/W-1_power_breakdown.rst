W-1: power by part, before and after release 1.1
=================================================

``make power-breakdown`` reads the per-instance table of sign-off's power run on the workload
(run ``workload`` of the top's bench, TT, the memories' assumed power added from the limits) and
splits each level's power by kind of cell and, for the standard cells, by unit. Synthesis flattens
the combinational logic, so only registers and clock gates keep their unit's name.

Release 1.0.1 (S-5)
-------------------

.. code-block:: text

   eba_pool: by kind of cell             cells  internal switching  leakage  total mW
     memories                                9    21.823     0.073   1.1601    23.056
     registers                            2872     2.071     0.127   0.0008     2.199
     clock tree                            158     0.432     0.676   0.0001     1.108
     combinational                       12310     0.224     0.527   0.0013     0.752
     hold buffers                         2150     0.214     0.115   0.0002     0.329
     clock gates                             5     0.008     0.007   0.0000     0.015
   eba_pool: standard cells 4.404 mW; memories 23.056 mW from their views and 45.000 mW assumed

   eba_top: by kind of cell              cells  internal switching  leakage  total mW
     memories                                3     9.702     0.005   0.3867    10.093
     registers                            9098     5.529     0.382   0.0032     5.915
     combinational                       19563     1.199     4.669   0.0033     5.870
     clock tree                            666     0.984     1.604   0.0003     2.588
     hold buffers                          502     0.025     0.108   0.0000     0.133
     clock gates                            25     0.025     0.013   0.0001     0.038
   eba_top: standard cells 14.544 mW; memories 10.093 mW from their views and 18.000 mW assumed

The block's standard cells drew 4 x 4.404 + 14.544 = 32.16 mW of its 332.5 mW; the memories' 63 mW
of assumed power and their Liberty figures are the rest. In each pool the registers drew half of
the standard-cell power, and almost all of it at their clock pins: the eviction list's entries
(768 flops) and the slot allocator's state (384) change in under 0.2% of cycles, yet were clocked
in every cycle, while a flop behind one of the existing clock gates drew 0.29 uW against 1.1 uW.
In the top the notice unit's ring and waiting entries (968 flops) and the credit caps (256) were
the same. The pool's hold buffers drew 0.33 mW, and the top's combinational power is mostly the
switching of the 256-bit beat buses across the strip.

What was done
-------------

* Clock gates on the held banks (d9b2cae, run B-2): 48 in each pool over the eviction list's
  entries, 24 in the notice unit and 16 over the credit caps. The slot allocator and the unlisted
  bitmap stay ungated, since gated they let four pool mutants survive the bench.
* The pool's hold buffers from 2,150 to 777 (run P-6).
* Clock tree: the gated banks' leaves now hang behind their gates, and the pool's memories have
  their own leaf buffers.

Threshold swaps were not tried: the standard cells leak under 0.01 mW at TT, where the power is
judged, so they could save no more than that. Downsizing on paths with slack to spare was not
tried either. The repair after the tree and on the routes now changes only the cells of paths
below its margin, where release 1.0.1's pool resized every cell for slack.

Release 1.1 (P-7 and T-14)
--------------------------

.. code-block:: text

   eba_pool: by kind of cell             cells  internal switching  leakage  total mW
     memories                                9    21.823     0.062   1.1601    23.045
     registers                            2872     1.324     0.134   0.0009     1.459
     clock tree                            187     0.392     0.658   0.0001     1.050
     combinational                       11678     0.207     0.472   0.0013     0.680
     clock gates                            53     0.068     0.028   0.0005     0.097
     hold buffers                          777     0.042     0.052   0.0000     0.094
   eba_pool: standard cells 3.380 mW; memories 23.045 mW from their views and 45.000 mW assumed

   eba_top: by kind of cell              cells  internal switching  leakage  total mW
     memories                                3     9.702     0.006   0.3867    10.094
     combinational                       17262     1.238     4.667   0.0043     5.909
     registers                            9098     4.333     0.379   0.0033     4.716
     clock tree                            470     0.736     1.332   0.0003     2.069
     hold buffers                         1452     0.108     0.176   0.0000     0.284
     clock gates                            65     0.061     0.047   0.0004     0.108
   eba_top: standard cells 13.086 mW; memories 10.094 mW from their views and 18.000 mW assumed

.. list-table:: Standard-cell power on the workload, mW
   :header-rows: 1

   * - Part
     - Pool, 1.0.1
     - Pool, 1.1
     - Top, 1.0.1
     - Top, 1.1
     - Block, 1.0.1
     - Block, 1.1
   * - registers
     - 2.199
     - 1.459
     - 5.915
     - 4.716
     - 14.71
     - 10.55
   * - clock tree and clock gates
     - 1.123
     - 1.147
     - 2.626
     - 2.177
     - 7.12
     - 6.77
   * - hold buffers
     - 0.329
     - 0.094
     - 0.133
     - 0.284
     - 1.45
     - 0.66
   * - combinational
     - 0.752
     - 0.680
     - 5.870
     - 5.909
     - 8.88
     - 8.63
   * - total
     - 4.404
     - 3.380
     - 14.544
     - 13.086
     - 32.16
     - 26.61

.. list-table:: Standard cells by unit, mW (registers and clock gates by unit; the rest by kind)
   :header-rows: 1

   * - Unit or kind
     - Pool, 1.0.1
     - Pool, 1.1
     - Top, 1.0.1
     - Top, 1.1
   * - ``u_evict_list``
     - 1.005
     - 0.339
     -
     -
   * - ``u_slot_alloc``
     - 0.466
     - 0.468
     -
     -
   * - ``u_store``
     - 0.317
     - 0.318
     -
     -
   * - the pool's own registers and its two gates
     - 0.427
     - 0.431
     -
     -
   * - ``u_notice``
     -
     -
     - 1.208
     - 0.294
   * - ``u_credit``
     -
     -
     - 0.586
     - 0.332
   * - ``u_egress``, ``u_ingress``
     -
     -
     - 3.074
     - 3.136
   * - ``u_release``, ``u_regs``, ``u_desc`` and the top's other registers
     -
     -
     - 1.085
     - 1.062
   * - clock tree
     - 1.108
     - 1.050
     - 2.588
     - 2.069
   * - hold buffers
     - 0.329
     - 0.094
     - 0.133
     - 0.284
   * - combinational, flattened
     - 0.752
     - 0.680
     - 5.870
     - 5.909

The block's standard-cell power fell by 5.55 mW, 17.3%: 4.16 mW from the registers behind the new
gates, 0.79 mW from the hold buffers, 0.35 mW from the clock tree and 0.25 mW from the
combinational logic, where the gated flops lost their hold multiplexers. The pool's own fell by 23%
and the top's by 10.0%. The top's hold buffers doubled with the grid of G-2, which takes M7 tracks
over the pools. Block power with the memories' assumed power is 326.9 mW, against 332.5 mW.
Every figure rests on the memories' typical-only views and assumed power and is an estimate;
the activity comes from a simulation without cell delays, so glitch power is left out.
