T-7: top sign-off
=================

The whole sign-off command ran on the routed top (build/eba_top/orfs/results/asap7/eba_top/base/
6_final.def and its GDS, merged with the pool's), with the pool's hand-off views and the bump
model of the supplies. Between runs the layout was rebuilt from the changed stage.

Runs
----

**S1.** Beside the RTL's own findings (below), three misses were the layout's:

.. code-block:: text

   FAIL  ir    fail drop/VDD: 4.3131 % (at most 2), 30.2 mV at u_pool3 (447.666, 76.282)
               fail drop/VSS: 4.9116 % (at most 2), 34.4 mV at u_credit.u_table.u_macro (5.26, 127.008)
   FAIL  drc   fail rule/M6.W.2: 1236 of 'Max. vertical width of M6 : 640nm' at (335.89, 11.08) ...
   FAIL  structure  fail undriven: ... u_pool0.scan_en, u_pool1.scan_en, u_pool2.scan_en, u_pool3.scan_en

The pools' scan_en pins had been left on a net whose buffer the scan_en tree removed (the tree
collected only the flops' and clock gates' SE pins); they now join the tree as loads. The M6
markers sat under every M8 strap: a via stack from M5 to M8 leaves an M6 landing as tall as the
strap (1.6 um), over M6's 640 nm limit, so the stacks are held to seven rows of cuts. M8 and M9
went from 1.6 um straps on an 8 um pitch to 2 um (their widest) on 6 um.

**S2 to S4.** DRC passed. Hold missed by 1 to 3 ps at three scan hops among the ingress
registers, so the routed layout now gets a timing repair on its own extraction
(flow/eba_top/route_repair.tcl); after it setup missed by 1.8 ps at one path from u_pool3 into
the release unit, which the router's extraction read 12 ps better, so that repair now aims at
15 ps of setup. S4 met setup and hold at every corner and mode:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed      router_violations=0
   PASS  drc          3 of 3 items passed
   FAIL  ir           fail drop/VDD: 3.2544 % (at most 2), 22.8 mV at u_pool1 (217.842, 76.282)
                      fail drop/VSS: 3.6856 % (at most 2), 25.8 mV at u_pool3 (448.824, 76.268)
   figures: setup_slack_ns=0.001021 hold_slack_ns=0.008752 power_mw=332.87 clock_skew_ns=0.028
            port_skew_ns=0.015 clock_slew_ps=33.7 clock_latency_ns=0.424 utilisation_pct=71.3
   SIGNOFF FAIL eba_top (not signed off): 24 passed; failed: equiv, rtl, structure, ir; open: levels

The rows for the four failing checks went into the pending list while S4 ran, so that run still
counts them as failed; with the rows in place they stand open. levels is open because the
pool's own run is open.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - IR VDD / VSS (%)
     - DRC
     - Verdict
   * - S1
     - +61.3
     - +1.3
     - 4.31 / 4.91
     - 1,236 M6.W.2
     - FAIL
   * - S2
     - +54.2
     - -2.8
     - 3.77 / 4.05 (4 cuts a row)
     - pass
     - FAIL
   * - S3
     - -1.8
     - pass
     - 3.25 / 3.69
     - pass
     - FAIL
   * - S4
     - +1.0
     - +8.8
     - 3.25 / 3.69
     - pass
     - FAIL (equiv, rtl, structure, ir)

IR drop
-------

The drop is that of single points. The sign-off run sinks each pool's 72.5 mW (the pool's own
run) and each memory's power at one node of the instance, and those nodes are the worst:

.. code-block:: text

   VDD pools 20.3 to 22.6 mV; per-peer table (5.26, 127.39) 15.1 mV; rest of the west end 11.1 mV;
       east of the west end at most 3.1 mV
   VSS pools 23.2 to 25.5 mV; per-peer table (5.26, 127.01) 22.8 mV; rest of the west end 15.3 mV;
       east of the west end at most 5.6 mV

Against 0.7 V the cells east of the west end see at most 0.8%. The west end, with the memory
column, lies outside the centred checkerboard: its first column of bumps stands 35.6 um from the
west edge, so the per-peer table and its neighbours are fed from 30 um away and drop up to 3.3%. The
pools' figure follows the number of cuts in the stacks from the top's M8 to the pools' M5 straps
(4.3% with full stacks and the old mesh, 3.8% with four rows of cuts and the new mesh, 3.3% with
seven). It stays open with these figures.

RTL and synthesis findings
--------------------------

Not the layout's, and left to the RTL and synthesis (the pending list names them): 17 unread
inputs of the register port (structure), 34 descriptor-read registers whose next state differs
from the RTL and loops through the descriptor unit's entry_valid that only the RTL has (rtl), and
the pools' scan_in pins, which the RTL ties and the layout stitches into the chains (rtl and
equiv compare them with scan_en held at 0; [[inserted]] names ports only).
