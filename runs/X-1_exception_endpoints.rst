X-1 and X-2: the top's exceptions, counted and narrowed
=======================================================

The sign-off record of the top held 15 exceptions and 18,562 excepted endpoints of 49,435 timed.
``make exception-endpoints-top`` (``scripts/exception_endpoints.tcl``) counts the endpoints of
each exception and of the case analysis on the routed netlist of T-12 at SS, in one timing
session a mode, with the pool as its timing view. An exception covers an endpoint when one of its
paths ends there, counted on the check that it leaves timed.

X-1: the constraints of release 1.0
-----------------------------------

.. code-block:: text

   mode   line  exception                                                endpoints
   func     27  set_case_analysis 0 scan_en (SE inputs left untimed)       9123
   func     88  set_false_path -setup -from core scan_in                      8
   func     99  set_max_delay 1111 fabric_clk -> core_clk                    37
   func    101  set_max_delay 1111 core_clk -> fabric_clk                    38
   func    103  set_false_path -hold fabric_clk -> core_clk                  37
   func    105  set_false_path -hold core_clk -> fabric_clk                  38
   func    114  set_max_delay 1111 -from core_rst_n                           1
   func    116  set_max_delay 2500 -from fabric_rst_n                         1
   func    118  set_false_path -hold -from both resets                        2
   shift    61  set_max_delay 10000 fabric_clk -> core_clk                 9088
   shift    63  set_max_delay 10000 core_clk -> fabric_clk                  110
   shift    65  set_false_path -hold fabric_clk -> core_clk                9088
   shift    67  set_false_path -hold core_clk -> fabric_clk                 110
   shift    76  set_max_delay 10000 -from both resets                         2
   shift    78  set_false_path -hold -from both resets                        2

Every ``func`` row covers what its reason says: the crossing rows end on the register crossing
alone (address, write, data, the counter clears decoded from them and the request synchronizer
on the core side; read data, ``ahb_hreadyout``, ``ahb_hresp``, the slave's state and two
synchronizer first stages on the fabric side), each reset row on its synchronizer's first stage,
and the scan input row on the pools' eight ``scan_in`` pins. The case analysis leaves the scan
enables of 9,098 scan flops and 25 clock gates untimed, and no scan data input.

The ``shift`` crossing rows cover far more than their reason, the crossing of the register port:
9,051 of the 9,088 endpoints from ``fabric_clk`` are the scan enables of the core flops, and 72 of
the 110 from ``core_clk`` those of the fabric flops. ``scan_en`` has an input budget against each
clock, and its paths from one clock's budget to the other clock's flops counted as crossing. So
the exceptions took both setup and hold of every scan enable in ``shift`` away from the bound of
the shift period. Sign-off counts each endpoint once a check and a mode, which gives
2 x 9,200 + 162 = 18,562.

X-2: the narrowed constraints
-----------------------------

The four ``shift`` crossing exceptions now name the registers of each clock
(``all_registers -clock``) instead of the clocks, so ``scan_en`` is timed to every flop at the
shift period, the two clocks being alike in that mode. The functional constraints, which the
layout reads, are unchanged, and so is the layout.

.. code-block:: text

   shift    65  set_max_delay 10000 fabric registers -> core registers       37
   shift    67  set_max_delay 10000 core registers -> fabric registers       38
   shift    69  set_false_path -hold fabric registers -> core registers      37
   shift    71  set_false_path -hold core registers -> fabric registers      38
   shift    80  set_max_delay 10000 -from both resets                         2
   shift    82  set_false_path -hold -from both resets                        2

The sign-off command's timing checks on the T-12 layout with these constraints
(``--only slack,sdc,constrained,exceptions,clocks``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.111 setup_slack_ns=0.041631 hold_slack_ns=0.00766 timed_endpoints=49435
            exceptions=15 excepted_endpoints=316 max_delays_ns=13.611

``constrained`` (19 items) and ``clocks`` (16 items) passed too. Every slack is as in S-4: in
``shift`` setup +4.69 ns at SS (``scan_en`` to a clock gate's enable, against the core clock's
budget) and hold +26.5, +19.3 and +7.7 ps at SS, TT and FF, none of them on a scan enable, so the
scan enables' newly timed paths are not the worst at any corner. The excepted endpoints fall from 18,562 to 316
(162 in ``func`` and 154 in ``shift``), and that figure was recorded from this run
(``--record --only exceptions,slack``).

The script refuses constraints with an exception that covers no endpoint:
``make exception-endpoints-top-refuses`` adds a false path between two ports that no path joins
and sees the script end with ``FAIL  shift: line 83: covers no endpoint``.

On the build of the release run S-5 (commit ffdea6d) ``make exception-endpoints-top`` gives the
same count on every row.
