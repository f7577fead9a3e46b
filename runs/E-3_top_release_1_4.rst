E-3: the top of release 1.4 (eba_top-eco), laid out anew
=========================================================

Release 1.4 carries the mend of the register port after a fabric reset (run B-5) into the
hand-off top at 900 MHz. The ECO scripts of release 1.2 could not carry it: they join new
registers to the leaves and scan chains of ``core_clk`` alone (``eco/prepare_netlist.py`` stops on
a register of another clock), and the mend adds two registers on ``fabric_clk``. The patched RTL
(``eco/rtl.patch``, then ``eco/rtl_fabric_reset.patch``) is therefore laid out anew with the flow,
settings, constraints and pool views of the top of release 1.1, in ``build/eba_top-eco``
(``make eco``). The layout keeps the die, core, pin places and pools of release 1.1; the
configuration drops the ``[frozen]`` table of the ECO and keeps every goal of the top.

Layout, first pass
------------------

Synthesis and the flow to GDS took about six minutes on six threads. The flow's own repair on
the detailed routes started at -38.3 ps of hold in its own view, inserted 371 and 234 hold
buffers, and kept a first round at setup +58.8 ps and hold +4.06 ps; its second round gained
nothing on the worst hold end and was undone, and the repair then stopped, short of its 16 ps
margin (``RCX-0912``). The final report read setup +59.40 ps and hold +4.08 ps.

The sign-off command's slack check on that layout failed on hold at FF, in both modes, by
0.42 ps: ``u_pool2/st_offer0[2]`` into ``u_ingress.offer0[16]``. 174 ends lay under the top's hold
goal of 7.7 ps and 469 under 12 ps; 356 of the 469 were ingress registers fed by ``ing_data``,
the others pool outputs into ingress and scan paths in notice and egress. Setup was +59.4 ps.
The other checks that ran on it before it was set aside passed: lock, design, size, equivalence,
``rtl``, structure, crossings, placement, grid, parasitics, corners and electrical.

The hold stage
--------------

``make hold-top`` (``flow/hold_stage.mk``, ``tools/hold_eco.tcl``) takes the routed database,
removes its fillers, extracts the routes, reads the constraints again on them so that the port
budgets count from the final clock arrivals, and runs the router's repair on the detailed routes to
the settings' own margins (hold 16 ps, setup 55 ps), keeping every round that gains and allowing
the extra rounds; then it fills, and the flow's final report and GDS stages run on the result in
the flow variant ``hold``. It takes about a minute and gives the same DEF on every run at six
threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Setup, router's view
     - Hold, router's view
   * - start
     -
     - +60.52 ps
     - +4.06 ps
   * - 1
     - 308
     - +60.72 ps
     - +10.32 ps
   * - 2
     - 33
     - +60.71 ps
     - +15.16 ps
   * - 3
     - 11
     - +60.71 ps
     - +15.99 ps
   * - 4
     - 2
     - +60.71 ps
     - +16.09 ps

Sign-off slack on the stage's layout: setup +57.9 ps at SS (``ing_valid`` into
``u_ingress.ing_ready``), hold +10.4 ps at FF (``ing_data[12]`` into an ingress register), in
both modes; every check item passed. E-2, the ECO'd top of release 1.2, had +60.4 and +9.6 ps.
The figures of the whole layout are in S-10.

Flat timing over both levels (the own check, on the sign-off run's extraction of the stage's
layout and the pool's run) read setup +57.7 ps and hold +39.7 ps at SS, hold +3.9 ps at FF, and
core-clock skew 55.5 ps at SS and 49.1 ps at FF. The worst flat hold ends are all ingress
registers fed by ``ing_data`` (+3.94 ps into ``u_ingress.g_entry[2].second_beat[12]``), which read
+10.4 ps at the top alone: their budgets count from the mean clock arrival over every register,
and flat timing counts the pools' registers in that mean, which the top's view of the pools does
not. E-2 read +11.2 ps flat. A trial of the stage aimed at 24 ps rather than 16 reached only
+10.32 ps in the router's view (its fourth and fifth rounds gained nothing and were undone) and
was not kept. The own checks of the top, with the stage's layout, passed 5 of 5; hold buffers are
1.42% of its cell area.
