T-4: top clock tree
===================

The core clock enters at the middle of the north edge. The tree builder grows it from there as a
balanced trunk to the four pool clock pins and to the leaves over the top's own regions, with
the clock wires estimated on M5 (set_wire_rc -clock -layer M5) and the skew bounded to 40 ps.
fabric_clk gets its own tree of a few buffers in the west end (72 registers, latency 145 ps,
skew under 2 ps). The memories' clock pins are held off the tree while it is built, and the
constraints are read again against the built tree before timing repair (SKIP_CTS_REPAIR_TIMING
with our own hook). Scripts: flow/eba_top/cts.tcl, cts_repair.tcl, clock_cells.tcl.

Runs
----

**A. Pool abstract of its placement.** The first tree used our abstract of the pool's placed
database, taken with ideal clocks. Its clock pin carried the whole of the pool's clock net and
the model had no tree latency:

.. code-block:: text

   pin("core_clk") ... capacitance : 784.0167;
   timing_type : min_clock_tree_path; values("0.00000");
   [INFO CTS-0901]  Latency 455.1 - 636.1 ps, skew 181.0 ps, largest slew at a register 730.1 ps
   [WARNING CTS-0915] ... The worst is at clknet_leaf_2_core_clk: slews of 730 and 596 ps
   [INFO RSZ-0046] Found 10186 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5735 buffers

The 730 ps slew was the BUFx24 leaf that drives one pool pin of 784 fF. The pools were clocked at
about 230 ps against 450 to 640 ps at the registers, so every path out of a pool failed hold.

**B. Pool abstract of its clock tree stage.** The views were written again from a copy of the
pool's clock tree database (pool_views.tcl with propagated clocks). The clock pin became 2.4 fF,
with 191 to 258 ps of latency behind it at the slow corner. The tree's own skew fell to 6 ps and
the tree's depth from 18 to 10 levels. Hold repair with the flow's 20 ps margin still reached its
cap of 5,720 buffers. Each port input is timed from the mean clock arrival with derates of 0.95
and 1.05 on both clock paths, so every ingress bit missed hold by about 50 ps at the slow corner.
The margin went to 5 ps and hold repair was allowed the hold buffers HB1xp67 to HB4xp67, which
the list of weak cells bars: 3,311 buffers, 4.1% of the cell area.

**C. Tree held as built.** Our own check of the skew across the hierarchy
(scripts/clock_skew_top.tcl) then read the top's registers from 469 to 536 ps. Timing repair had
resized the tree's buffers for slack. The tree's cells are now held (dont_touch) before repair.
The memories hang on leaf buffers of their own (BUFx12f beside the nearest register's leaf
buffer, fed from the same net), since two 25 fF clock pins on one leaf made the per-peer table
the latest sink at 615 ps.

**D. Pool clock pins delayed.** The builder balances a pool's pin against the latest register in
the pool's view, with its late derate, so the pools' registers came out about 65 ps ahead of the
top's. Two BUFx4 in front of each pool's clock pin take that back; three overshot.

.. list-table:: Skew across the hierarchy, estimated on the placement (scripts/clock_skew_top.tcl)
   :header-rows: 1

   * - Run
     - Slow corner (ps)
     - Fast corner (ps)
     - Pools' registers, slow (ps)
     - Top's registers, slow (ps)
   * - C, no delay
     - 153.9
     - 102.7
     - 382 to 453
     - 470 to 536
   * - D, three buffers
     - 81.4
     - 58.2
     - 492 to 551
     - 469 to 505
   * - D, two buffers
     - 58.9
     - 57.3
     - 460 to 519
     - 469 to 505

**E. Hold moves to the global routes.** On the global routes the same tree spread the top's
registers over 92 ps (443 to 460 ps on the placement's estimate, 511 to 603 ps on the routes),
so the 3,400 hold buffers placed at this stage went to the wrong ends and the global route stage
added 5,000 more (10.8% of the cell area). Hold repair now runs once, on the global routes,
after the tree is evened out there (T-5); this stage repairs setup alone.

The final layout was checked with extracted parasitics (T-7):

.. code-block:: text

   pool u_pool0              pin  224.6 ps, registers  428.7 to  484.4 ps
   registers  8981   413.3 to  439.5 ps
   corner slow: ... skew across the hierarchy 71.1 ps, limit 100 ps
   ok clock skew
   corner fast: ... skew across the hierarchy 45.6 ps, limit 100 ps
   ok clock skew

The pools' internal latency is read from the pool's hand-off timing views (min_clock_tree_path
and max_clock_tree_path at the pin's slew, with the pool's 5% derates taken off), so the figures
inside the pools are estimates from those views, not from a flat extraction of both levels.
