Zither-EBA late changes by ECO
==============================

Release 1.2 adds ``ECC_ERR_AT`` to the routed top of release 1.1 as an ECO, the way a late change
is made once a design is frozen. The RTL, bench, constraints and layout scripts of release 1.1
stay as they are, so that make rebuilds the routed top of 1.1 exactly, and the change is made to
that database. The pool is not touched. Everything that belongs to the change is in ``eco/``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - What it does
   * - Patched sources
     - ``make eco-sources``
     - copies ``rtl/`` and ``tb/`` into ``build/eco/src`` and applies ``eco/rtl.patch`` and
       ``eco/tb.patch``
   * - Synthesis
     - ``make eco-synth``
     - synthesizes the patched RTL with the frozen top's script, constraints and pool views
   * - Scan netlist
     - part of ``make eco``
     - ``eco/prepare_netlist.py`` gives the patched netlist the routed top's scan flops and
       chains, and joins the new registers to the nearest core chain hop
   * - Patch count
     - ``make eco-patch``
     - carries the netlist into the routed top without placing anything and lists the cells
       that come and go (run E-1)
   * - Layout
     - ``make eco``
     - ``eco/eco_top.tcl`` on the routed top of 1.1, then the flow's final report and GDS
       stages in the flow variant ``eco``
   * - Sign-off
     - ``signoff run signoff/eba_top-eco.toml``
     - every check of the top, with the patched RTL and bench and the frozen start
   * - Own checks
     - ``make own-checks-eco``
     - flat timing and skew, hold buffers, scan shift, pin order and layers, four-state reset
   * - Layers changed
     - ``make eco-layers``
     - the frozen check with every metal layer held, to list the layers that the ECO rerouted
   * - Released bench
     - ``make eco-bench-released``
     - the bench of release 1.1, unpatched, on the patched RTL

``make signoff`` runs the ECO and its sign-off after the two levels, and ``make handoff`` hands
off the ECO'd top.

The ECO script
--------------

``eco/eco_top.tcl`` reads the routed top of 1.1 and removes its filler cells. The router's
netlist update then takes the patched netlist in: it keeps every cell that still carries the
signal the netlist asks for, adds the cells of the changed cones and removes the cells that no
longer serve (run E-1). The new cells are placed in three steps:

#. A new register goes to the mean of the start cells and ports that its data input comes from,
   and each new gate then moves over some rounds to the mean of its nets' other pins. The new
   registers gather by the egress registers that they sample, and the new read data gates by
   the read data register.
#. Every start cell is locked, and the detailed placer puts the new cells on free sites.
#. A new register joins the clock leaf of the nearest start register on the ungated core clock
   if that register is within 10 um, at most three to a leaf. The others get leaf buffers of
   their own, fed like the nearest leaf buffer, in groups of 20 um across. Each new register
   takes the scan enable of the nearest start register.

Repair then works on the change alone. The start cells, and every start net that no new cell is
on, are dont_touch while the slew, load and setup of the new nets are repaired. After the
incremental global and detailed routes, hold and setup are repaired on the extracted routes with
the top's route margins (16 ps of hold and 55 ps of setup), with the start cells still held. New
gates and buffers are named ``eco_N``, the ECO's hold buffers ``eco_hold_N`` and its leaf buffers
``eco_clock_N``. New registers keep their RTL names, so that the equivalence checks pair them.

The ECO'd top's sign-off configuration keeps the start's ports, pins, pin order, outline,
placement, logic and clock tree, and M8 and M9, in its ``[frozen]`` table. Its exceptions are the
ECO's own cells and registers, the read data register whose next state now includes the new
register, the register where the new registers rejoin their scan chain, and the 67 cells of the
old read data multiplexer that the update removes.

Spare cells
-----------

Release 1.1 has no spare cells, so this ECO places new cells and reroutes on M1 to M7. A
metal-only change keeps every cell and the lower layers of the base, and needs spare cells placed
in the base beforehand. A change of this size would need 21 spare scan flops and about 70 simple
gates near the register block and the egress band (run E-2 gives the count). A next base would
carry spare groups, each of four scan flops with their data inputs tied low and their clock pins
on a leaf of the ungated core clock, four inverters, four AO22, four AO21, two each of NAND2,
NOR2, AND2 and OR2, and a tie cell, about 3.1 um2. Forty groups, spread along the north and
south bands and denser in the west end where the registers are, come to about 125 um2 (2.4% of
the top's cell area) and 1,000 cells, and should be placed after global placement and held
dont_touch, with the flops left free for the clock tree builder.
