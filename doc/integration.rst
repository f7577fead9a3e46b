Zither-EBA integration notes
============================

Zither-EBA reaches chip integration as one hard block, ``eba_top``, of 502.524 by 145.260 um. It
holds four placed copies of the hardened partition ``eba_pool`` (105.084 by 105.030 um), named
``u_pool0`` to ``u_pool3`` from west to east, and 39 SRAM macros, nine in each pool and three at
the west end of the top. The link layer lies to the north and the host interface to the south.
The top routes signals on M1 to M7, the pools on M1 to M5, and M8 and M9 carry the top's supply
mesh across the whole die.

Release 1.1 is laid out from the RTL with clock gates on its held register banks (runs P-7 and
T-14). The pool is signed off. The top has +60.4 ps of setup slack at SS and +9.0 ps of hold slack
at FF, and passes every sign-off check but one DRC item, which is a limit of the sign-off command
(Open items below), so the top is not signed off. Release 1.2 added the register ``ECC_ERR_AT``
by an ECO on that routed top, and release 1.4 mends the register port after a fabric reset; the
top with both changes, ``eba_top-eco``, is laid out anew with the flow of release 1.1 (run E-3;
Zither-EBA late changes by ECO), and the hand-off carries it. Its ports, pins, outline and pools
are those of release 1.1. The top of release 1.1 keeps the fault of the register port (Resets
below).
What is seen at the ports and registers is given in the Zither-EBA interface. This note covers what the chip around the block has to provide
and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Clocks
   * - ``core_clk``
     - north edge, centre (x = 251.2 um), M5
     - 1.111 ns (900 MHz)
     - 10 ns
     - every core register, the three top macros, and each pool through its own ``core_clk``
       pin
   * - ``fabric_clk``
     - west edge, 5.2 um from the south-west corner, M6
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns
     - the AHB-Lite slave and the fabric side of the register crossing, at the west end

The core clock is built as a balanced trunk from its pin to the four pool clock pins and the
top's own regions. Each pool's clock pin stands at the middle of the pool's north edge, on M5,
and the pool's own tree adds 208 ps of insertion delay with 26 ps of skew (P-7). The top's tree
takes that delay from the pool's timing views and reaches the pool pins earlier than its own
registers by about that much, with two buffers in front of each pool pin that set the pools
among the top's registers. Skew over every register and macro clock pin of both levels is
66.6 ps at SS and 46.3 ps at FF, against a limit of 100 ps (flat timing of P-7 and T-14).

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well. The clock
uncertainty is 30 ps for setup and 8 ps for hold. The constraints bound the paths between the
two clocks by ``set_max_delay -ignore_clock_latency`` of one core cycle in each direction, with
their hold set false. A parent constraint that puts the two clocks in asynchronous clock groups
would remove those bounds, so the block's own exceptions must be kept instead.

Timing exceptions
-----------------

The top's constraints hold one case analysis and fourteen exceptions in its two modes, and the
table gives each with the endpoints that it covers in the final layout of T-14 at SS. The counts
come from ``make exception-endpoints-top``, which runs ``scripts/exception_endpoints.tcl`` on the
routed netlist in one timing session a mode, with the pool as its timing view (runs X-1 to X-3 in
``runs/``). An exception covers an endpoint when at least one of its paths ends there, and it is
counted on the check that it leaves timed: a false path on hold alone on the setup paths of the
same points. The case analysis is counted as the scan inputs that it leaves untimed. The names of the endpoints of each
row are listed by the same target.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Mode
     - Exception
     - Endpoints
     - What it covers
     - Reason, and the proof where it lies inside one clock
   * - ``func``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 9,163
     - the scan enable of every scan flop (9,098) and the test enable of every clock gate of the
       top (65), left untimed; the scan data inputs stay timed (0 of 9,098 untimed)
     - Scan shift is timed in its own mode. The constant holds in functional operation, where
       ``scan_en`` is 0 (Zither-EBA interface, Scan), and every bench run drives it low.
   * - ``func``
     - ``set_false_path -setup -from`` ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - the pools' ``scan_in[0]`` and ``scan_in[1]`` pins, and nothing else
     - Inside ``core_clk``. Each port feeds only the first scan flop of a pool chain, whose scan
       enable is held at 0 here, so no path from it is sensitized. The own check
       ``scan-inputs`` shows on both levels' netlists that these are their only loads, and their
       setup is timed in ``shift``. Their hold stays timed.
   * - ``func``
     - ``set_max_delay 1111 -ignore_clock_latency -from fabric_clk -to core_clk``
     - 37
     - the core side of the register crossing in ``u_regs``: address (10), write (1), data (18),
       the counter clears decoded from them (7) and the request synchronizer's first stage (1)
     - Between asynchronous clocks. Address and data are held on ``fabric_clk`` while the request
       is high, and the core takes them after its synchronizer; one core cycle bounds the wires.
   * - ``func``
     - ``set_max_delay 1111 -ignore_clock_latency -from core_clk -to fabric_clk``
     - 38
     - the fabric side in ``u_regs.u_ahb``: read data (32), ``ahb_hreadyout``, ``ahb_hresp``, the
       slave's state (2), and the first stages of the acknowledge and alive synchronizers (2)
     - Between asynchronous clocks. The answer is held on ``core_clk`` while the acknowledge is
       high, and the slave takes it after its synchronizer.
   * - ``func``
     - ``set_false_path -hold`` from ``fabric_clk`` to ``core_clk``, and from ``core_clk`` to
       ``fabric_clk`` (two exceptions)
     - 37 and 38
     - the same endpoints as the two bounds above
     - Between asynchronous clocks, where hold has no meaning.
   * - ``func``
     - ``set_max_delay 1111 -ignore_clock_latency -from core_rst_n``, and ``set_max_delay 2500``
       from ``fabric_rst_n`` (two exceptions)
     - 1 and 1
     - the first stage of each reset's synchronizer
     - Inside one clock, each port's budget being on its own clock. The reset is asynchronous,
       so one cycle of its domain bounds the wire to the synchronizer, and the count shows that
       the synchronizer's first stage is the only endpoint. On the tops of release 1.4 the bound
       from ``fabric_rst_n`` also covers ``ahb_hreadyout`` and ``ahb_hresp``, which it holds
       through a gate each while it is low. The bench run ``resets`` asserts and releases each
       reset at offsets swept over the clock cycle and checks the block after each.
   * - ``func``
     - ``set_false_path -hold -from`` both resets
     - 2
     - the same two synchronizer stages
     - Inside one clock, as above: a reset with no clock has no hold relation to the
       synchronizer's clock, whose first stage may go metastable by design.
   * - ``shift``
     - ``set_max_delay 10000 -ignore_clock_latency`` from ``fabric_clk`` to the ``core_clk``
       registers, and from ``core_clk`` to the ``fabric_clk`` registers (two exceptions)
     - 9,067 and 110
     - the register crossing (37 and 38, the endpoints of ``func``), the scan enables of each
       side against the other clock's budget of ``scan_en`` (9,026 and 72), and the pools'
       ``scan_en`` pins (4)
     - Chains never mix clocks, and the functional crossing keeps its toggle and synchronizer, so
       one shift cycle bounds it. ``scan_en`` has a budget against each clock, and each domain's
       scan enables are held to their own clock's. One tester edge drives both trees, and
       against the fabric clock's budget the core scan enables would need hold against a tree
       340 ps deeper at SS (run T-13).
   * - ``shift``
     - ``set_false_path -hold`` on the same points, both ways (two exceptions)
     - 9,067 and 110
     - the same endpoints
     - Between asynchronous clocks, and between the two budgets of ``scan_en``.
   * - ``shift``
     - ``set_max_delay 10000 -ignore_clock_latency``, and ``set_false_path -hold``, from both
       resets (two exceptions)
     - 2 and 2
     - the two synchronizer first stages
     - As in ``func``, at the shift period.

In ``shift`` the crossing exceptions named the two clocks until run X-1 found that they covered
9,088 and 110 endpoints. Beside the crossing they took every scan enable, since ``scan_en`` has a
budget against each clock and its paths from the other clock's budget were counted as crossing.
Run X-2 narrowed them to the registers of each side, which left ``scan_en`` timed to every flop
against both budgets. The layouts of release 1.1 could not meet that (run T-13), and the
exceptions now start at the other clock again and end at the registers of each side, with the
scan enables named in their reason (run X-3). The layout flow alone
reads one more line, a false setup path from ``scan_en`` in place of the case analysis, so that
hold repair sees the scan enables; sign-off never takes it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum assertion
     - Taken into
     - While asserted, and after
   * - ``core_rst_n``, active low, asynchronous
     - west edge, 90.8 um from the south-west corner, M6
     - 16 cycles of ``core_clk`` and 8 of ``fabric_clk``, which is 20 ns at the functional clocks
     - a two-flop synchronizer on ``core_clk``, then a synchronous reset; each pool gets a
       registered copy
     - Every slot is free and every total and weight is 0. The per-peer table is then cleared in
       128 cycles. Until the clear is done, no core port accepts or offers a transfer.
   * - ``fabric_rst_n``, active low, asynchronous
     - west edge, 4.4 um from the south-west corner, M6
     - the same
     - a two-flop synchronizer on ``fabric_clk``, then a synchronous reset; on the tops of
       release 1.4 also a gate at ``ahb_hreadyout`` and one at ``ahb_hresp``
     - The AHB-Lite slave is idle with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, on the tops
       of release 1.4 from the input itself. The core keeps its registers and its traffic.

The resets may come in any order and at any time, alone or together. Each input is timed only
to its own synchronizer, within one cycle of its clock.

The register port keeps answering across a core reset (Zither-EBA interface, Resets). Every access
whose address phase comes before the table clear is done gets an ERROR response and has no effect.
An access whose address phase falls within 1 ns after the clear is done may get either answer, and
every access from the rise of ``ing_ready`` on is served. Software can therefore poll ``STATUS``
until a read is answered OKAY, and bit 0 is then always 1. An access that is waiting for its
answer when ``core_rst_n`` is asserted ends with an ERROR response, unless its own answer was
already on its way back. A fabric reset withdraws a ``PEER[p]`` or ``RECLAIM`` access that is
still waiting for its cycle of the per-peer table, and the access has no effect. Any other access
that the reset ends is done in full on the core side, and its answer is dropped.

A master holds ``ahb_htrans`` IDLE while ``fabric_rst_n`` is low, as AHB-Lite asks, and may start a
transfer at the first rising edge of ``fabric_clk`` after it rises. On the tops of release 1.4
that access gets wait states until the slave's synchronized reset has ended (two edges, three if
the synchronizer resolves late) and is then served. The top of release 1.1 (``eba_top``) ignores
an access whose address phase comes at the first or the second edge: it ends at once with OKAY
and is not carried out, so a master there must put its first address phase at the third rising
edge after the release or later (the fourth if the synchronizer resolves late).

A core reset alone leaves the parts around the block holding state that no longer exists, and the
block relies on them as follows (Zither-EBA interface, Resets):

* The tag-matching engine must be reset with the block. Every slot is free afterwards, and a
  release for a notice from before the reset could free a slot that a new message has taken.
* Every sender and the transmit side must discard the credits that they still hold, since all
  512 credits are free in the block after the reset.
* Software must wait until every message already sent on those credits has arrived before it
  writes any weight above 0. While every weight is 0, such a message finds no credit, and it is
  dropped and counted in ``NOCREDIT`` without taking a slot.

In normal operation the matcher must answer every arrival notice with exactly one release, also
for a message that was evicted first, and the transmit side must take a credit word in every
cycle in which ``crd_valid`` is high, because the credit port has no ready.

Ports
-----

Every output and every ready is driven from a register, except that on the tops of release 1.4
``fabric_rst_n`` holds ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY through a gate each while it
is low, within the bound on ``fabric_rst_n`` in Timing exceptions. Every input is timed as driven
by ``BUFx4_ASAP7_75t_R``, and every output into 4 fF. The budgets below are the time outside the
block in the ``func`` mode, counted from the mean clock arrival at the top's registers, with
minimum delays of 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, stretch from the south-west corner
     - Clock
     - Budget outside
     - Register inside
   * - Ingress
     - ``ing_*``
     - north, 155.6 to 347.0 um, on both sides of ``core_clk``, M5
     - ``core_clk``
     - 450 ps in, and out for ``ing_ready``
     - ``eba_ingress`` input register, centre of the north band
   * - Credit return
     - ``crd_*``
     - north, 16.2 to 44.9 um, M5
     - ``core_clk``
     - 450 ps out
     - ``eba_credit`` credit word register, west end
   * - Egress
     - ``egr_*``
     - south, 155.6 to 347.0 um, M5
     - ``core_clk``
     - 450 ps out, and in for ``egr_ready``
     - ``eba_egress`` output register and skid buffer, centre of the south band
   * - Match releases
     - ``rel_*``
     - west, 126.4 to 140.9 um, M6
     - ``core_clk``
     - 600 ps in, and out for ``rel_ready``
     - ``eba_release`` release register, west end
   * - Notices
     - ``ntf_*``
     - west, 91.6 to 125.5 um, M6
     - ``core_clk``
     - 600 ps out, and in for ``ntf_ready``
     - ``eba_notice`` output register, west end
   * - Register port
     - ``ahb_*``
     - west, 6.0 to 74.6 um, M6
     - ``fabric_clk``
     - 1.25 ns in and out
     - ``eba_regs`` AHB-Lite slave, west end
   * - Test
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west, 75.5 to 90.0 um, M6
     - chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``
     - 450 ps in ``func``, 4 ns in ``shift``
     - none for ``scan_en``; each core chain starts in its pool

The match releases and the notices have the larger budget because the matcher sits beyond the
link layer. The release path must still reach ``u_pool3``, about 480 um from the west end, in
one cycle (Rebanking of the payload memory, The far pool at the top). The exact order of the pins
on each edge is in the pin order tables listed under Hand-off files.

Scan
----

Scan is full, and no chain mixes clocks. The block has two modes, ``func`` and ``shift``. In
``shift`` both clocks run at 10 ns (100 MHz), ``scan_en`` is 1, and every flop shifts one place
along its chain on each rising edge. ``scan_en`` is not registered anywhere. It reaches every scan
flop and clock gate of both levels through a buffer tree, and clock gates pass the clock while it
is 1. In ``func`` it must be held at 0, and the constraints hold it there by case analysis.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path from ``scan_in[k]`` to ``scan_out[k]``
     - Flops
     - At ``scan_out``
   * - 0, 2, 4, 6
     - ``core_clk``
     - chain 0 of pool k/2, then flops of the north band along that stretch and of the west end
     - 2,565
     - inverted
   * - 1, 3, 5, 7
     - ``core_clk``
     - chain 1 of pool (k - 1)/2, then flops of the south band along that stretch and of the
       west end
     - 2,565 (chain 1: 2,586, chain 7: 2,559)
     - inverted (chain 1: as shifted in)
   * - 8
     - ``fabric_clk``
     - flops of the register port at the west end
     - 72
     - as shifted in

Each pool chain holds 1,436 flops (P-7), and each core chain 1,129 of the top's (chain 7: 1,123,
T-14). The 21 registers of ``ECC_ERR_AT`` joined chain 1 in release 1.2 (E-1), which makes it the
longest at 2,586 flops and leaves chain 1 with an even count, so it comes out as shifted in. Every
scan flop's only output is QN, so the core chains with an odd number of flops come out inverted at
``scan_out``. At both levels the flops sit in each chain leaf by leaf of the clock tree, in the
order in which the leaves first appear along the chain, so that only the hops between leaves have a
skew to cover (runs T-10 and P-6). In T-14 that leaves 548 hops between leaves at the top, where
stitching by location gave 7,217, and 200 in each pool (P-7), where it gave 1,093. In ``func`` the core scan inputs,
which feed only the first flop of their pool chain, are false paths for setup and are still timed
for hold.

Power
-----

The block has one supply pair, VDD and VSS. The top's grid has M1 and M2 rails, M5 straps over
its own rows and its memories, M7 straps over the pools, and an M8 (horizontal) and M9 (vertical)
mesh across the die with stacked vias down to the pools' M5 straps (Zither-EBA specification,
Floorplan). The static drop figures
assume the bump plan below, which stands in until the package's own drawing exists. A different
plan needs a new drop run, whose feed points ``scripts/bump_sources.py`` writes from the
layout's DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - Bump grid
     - 40 um checkerboard centred on the die, VDD and VSS alternating, VDD at the south-west
       site
   * - Sites
     - every site whose pad lies on the die, 13 by 4 (26 VDD and 26 VSS), centred at
       x = 11.26 + 40 i um and y = 12.63 + 40 j um
   * - Pad
     - 16 um, feeding its net at the points of that net's M9 straps under it, 2 um apart (630
       VDD and 612 VSS points)

The limit of 2.5% static drop on each rail is shared between the levels, since their drops add:
0.5% inside a pool, which its own run feeds along all its M5 straps, and 2.0% in the top, from the
bumps to the pool straps and the top's own cells.

Sign-off takes the memories' power as the specification assumes it, 5 mW for each pool macro
and 6 mW for each top macro. Every figure below rests on that assumption and is an estimate. The
top's figures are those of T-14 and the pool's those of P-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Memories of one pool
     - 9 x 5 mW = 45 mW
     - assumed
   * - Memories of the top
     - 3 x 6 mW = 18 mW
     - assumed
   * - Pool power on the workload
     - 71.4 mW, of which 3.4 mW in standard cells
     - P-7
   * - Block power on the workload, the four pools included
     - 326.9 mW, of which 26.6 mW in standard cells
     - T-14, W-1
   * - Static drop in the pool
     - 0.18% (limit 0.5%)
     - P-7
   * - Static drop in the top
     - 1.53% VDD, 1.61% VSS (limit 2.0%)
     - T-14

Hand-off files
--------------

``make handoff`` first brings both layouts and the top of release 1.4 up to date and then writes
the views of the pool and of that top into ``build/handoff/``. ``make handoff HANDOFF_AS_BUILT=1`` takes the layouts and the pool's
views as they are built, without asking make whether they are older than their sources, because a
fresh checkout makes every source look newer than a build folder's layouts. It stops if the top was
laid out with other pool views than the ones it hands off. ``MANIFEST.txt`` gives the commit, the
final database of each level with its checksum, and the size and checksum of every file, and it
says so when the layouts were taken as built. The logs of the sessions that wrote the views stay
in ``work/`` and are listed too.

.. list-table::
   :header-rows: 1

   * - View
     - ``eba_pool``
     - ``eba_top``
     - Note
   * - Layout (GDS)
     - ``eba_pool.gds``
     - ``eba_top.gds``, with the four pools merged in
     - The memories have no layout in the kit, so they stay empty boxes in both.
   * - Abstract (LEF)
     - ``eba_pool.lef``, as the top reads it
     - ``eba_top.lef``
     - The pool's obstructions are cut back to the block.
   * - Timing (Liberty)
     - ``eba_pool_slow.lib``, ``eba_pool_typical.lib``, ``eba_pool_fast.lib``
     - ``eba_top_slow.lib``, ``eba_top_typical.lib``, ``eba_top_fast.lib``
     - Each corner is written in a session with only that corner's libraries.
   * - Netlist (Verilog)
     - ``eba_pool.v``
     - ``eba_top.v``, the pools as instances of ``eba_pool``
     - final netlists
   * - Parasitics (SPEF)
     - ``eba_pool_slow.spef``, ``eba_pool_typical.spef``, ``eba_pool_fast.spef``
     - ``eba_top_slow.spef``, ``eba_top_typical.spef``, ``eba_top_fast.spef``
     - The kit has one set of extraction rules, so the three files of a level carry the same
       parasitics.
   * - Constraints (SDC)
     - ``eba_pool_func.sdc``, ``eba_pool_shift.sdc``
     - ``eba_top_func.sdc``, ``eba_top_shift.sdc``
     - one file for each mode, with the reference register resolved
   * - Pin order
     - ``eba_pool_pin_order.csv``
     - ``eba_top_pin_order.csv``
     - The team keeps the tables in the repository, and each is copied only once the final
       layout is seen to keep it.
   * - Manifest
     - ``MANIFEST.txt``, both levels
     -
     -

The port budgets of the block's own constraints count from the register nearest the clock tree's
mean arrival, which procedures of the sign-off installation (``sdc.tcl``) find when the
constraints are read. The hand-off SDC files no longer need them. Each is the mode's constraints
read on the final layout with the slow corner's parasitics and written out again, so that every
port budget names its reference register as a pin, and every driving cell is named without a
corner's library.

The views need some care in a parent flow:

* The top's timing model carries no on-chip-variation derate on its delay arcs, so the parent
  applies 0.95 and 1.05 itself, as the block's own constraints do.
* The reset arcs are optimistic, because ``set_max_delay -ignore_clock_latency`` has no Liberty
  form. The model times each reset against the clock pin and counts the tree's latency to the
  synchronizer in its favour, which allows ``core_rst_n`` 363 ps and ``fabric_rst_n`` 86 ps more
  than the block's own bounds at SS (T-12). The parent should keep a bound of its own on each
  reset. With the 450 ps port budget the block's bounds leave +588 ps and +1,950 ps at SS (T-12;
  these reset figures were not measured again on T-14).
* The top's clock latency in its model covers the top's tree up to the pool pins. It leaves out
  each pool's own tree, 180 to 235 ps at SS (P-7).
* Memory timing is typical-only, and the constraints give the memories a 10% derate, so every
  path through a memory is an estimate.

The 1 GHz speed grade
---------------------

Release 1.3 adds a speed grade of both levels at a core clock of 1.0 ns (1 GHz), beside the
released designs at 900 MHz. It has the function of release 1.2 (the pool's RTL of 1.1, the top's
patched RTL with ``ECC_ERR_AT``), the same outline of each level, the same ports and the same pin
order at both levels, so it drops into the chip where 1.2 does. At two cycles a message it moves
256 Gb/s each way. Its configurations are ``signoff/eba_pool-1ghz.toml`` and
``signoff/eba_top-1ghz.toml``, and ``make handoff`` writes its views into
``build/handoff/1ghz/``, with the same files as the table below.

The grade's constraints (``constraints/eba_*-1ghz*.sdc``) are the ones of 1.1 but for these
values:

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz
     - 1 GHz grade
     - Reason
   * - ``core_clk`` in ``func``
     - 1.111 ns
     - 1.0 ns
     - the grade
   * - Bound on the register crossing, each way
     - 1,111 ps
     - 1,000 ps
     - one core cycle, as before
   * - Bound on ``core_rst_n`` to its synchronizer
     - 1,111 ps
     - 1,000 ps
     - one cycle of the reset's own domain, as before
   * - The pool's own share of each registered port path
     - 411 ps
     - 300 ps
     - The top keeps its 700 ps, because its side of these paths crosses the strip.

Every other exception of 1.1, the case analysis on ``scan_en`` and the whole ``shift`` mode are
carried over unchanged, each with its reason as the table above gives it, and none is dropped.
The port budgets of the top stay in ns as at 900 MHz (450 ps for ingress, credit return and
egress, 600 ps for the match releases and notices, 1.25 ns for the register port), so the block's own
share of each port path is 111 ps shorter than before. The fabric clock and the scan shift clock are
unchanged.

The pool of the grade takes no SLVT cells, and its pins stand exactly where the pool of 1.1 has
them (run C-1). The top takes SLVT on the paths that need it (2.9% of its cells), and it has a
delay cell on each of the 91 registers that a pool output drives directly and behind each of the
17 match release inputs, since the flow's own extraction reads the hold of those ends 11 to 15 ps
better than sign-off and flat timing do (runs C-2 to C-6). The core reset
keeps the least setup slack at the top (+23.7 ps at SS), because its 450 ps budget counts from the
mean clock arrival and its bound is one core cycle.
The views of the grade's pool carry a clock latency of 213 ps at SS (C-1), against 208 ps in 1.1.
The grade's core scan chains hold 2,567 flops each (chain 7: 2,566), each pool chain 1,436 as in
1.1, and chain 8 holds 72. Each core chain comes out inverted at ``scan_out``.

Open items
----------

Every open sign-off item stands in ``tb/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - State
     - Reason
   * - DRC rule M4.W.3, 670 markers on ``eba_top``, 670 on ``eba_top-eco``
     - ``eba_top``, and the top of release 1.4
     - open, a limit of the sign-off command (T-9, T-12, T-14, E-2, S-7, S-9, S-10, S-11, S-13,
       S-14)
     - Every marker is an M4 landing of the pool's M4-to-M5 supply vias on a memory's supply
       bar. The memories have no layout, and the top's run takes only the top's own memories as
       their LEF pins, so each landing stands alone and reads as a wire of the wrong width. The
       own check ``memory-landings`` stands in for it. All 3,130 such landings in the pool lie on a
       bar of their own net (S-4, S-5, T-14).
   * - DRC rule M4.W.3 on the grade's top, 670 markers
     - ``eba_top-1ghz``
     - open, a limit of the sign-off command (F-1, C-2, S-8, S-9, S-10, S-11, S-13, S-14)
     - The same item as above, on the grade's pool. The own check ``memory-landings`` passes on
       the grade's pool too (3,130 of 3,130).
   * - The register port's answer to an access at the first or the second rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` rises (R-28): the bench run ``resets,reg_resets``, its
       gate-level runs, coverage and mutants
     - ``eba_top`` (release 1.1)
     - open on ``eba_top``, which keeps the RTL of release 1.1; mended on ``eba_top-eco`` and
       ``eba_top-1ghz`` in release 1.4 (B-5, E-3, C-7, S-10); closed on both pools, which the
       bench now tests inside the top of 1.4 (S-12)
     - The slave's reset passes a two-flop synchronizer, and the top of 1.1 answers an access at
       those edges at once with OKAY without carrying it out. Its RTL is frozen, so the items stand
       in ``tb/pending``. The pools' own logic is not involved. Their design descriptions benched
       them inside the top of 1.1 until S-12, which left both pools open on these four items and
       every top's ``levels`` open with them; they now bench them inside the patched top of 1.4
       with the patched bench, where both pools pass every check (S-12).
   * - The patched bench's run ``ecc,error_capture`` at 1.0 ns, and with it coverage, mutants
       and its gate-level runs
     - ``eba_top-1ghz``
     - closed in release 1.3.1 (runs B-3, B-4, S-9)
     - The run's sweep waited for a phase between the two clocks that a 1.0 ns core period never
       gives, and near 1.0 ns its steps crossed in different numbers of core edges. The sweep
       now chooses one order of fabric and core edges from the two periods and holds every step
       to it, and passes at 34 core periods from 0.95 to 1.25 ns; the grade's top passes every
       bench run, coverage, mutants and gate-level run at 1.0 ns.
   * - Eviction-list mutant, ``match[22]`` of ``u_pool1``
     - ``eba_top``
     - closed, caught by ``slow_matcher`` (run B-1)
     - The mutant drops a release at list position 22 from the shift of the youngest entry, so
       that entry is copied and the list stays full. The phase ``evict_each_position`` releases
       the candidate at each of the 48 positions in turn with the list exactly full and shows the
       next candidate waiting unlisted instead of joining the list.
