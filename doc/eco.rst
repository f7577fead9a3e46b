Zither-EBA late changes by ECO
==============================

Two changes follow release 1.1, whose RTL, bench, constraints and layout scripts stay as they
are, so that make rebuilds the layouts of 1.1 exactly. Release 1.2 adds ``ECC_ERR_AT``; release
1.4 mends the register port after a fabric reset. Each is a patch to a copy of ``rtl/`` and one
to a copy of ``tb/``, in ``eco/``, which make applies after the ones before it. The pool is not
touched. Release 1.2 carried its change into the routed top of 1.1 by an ECO (below). Release
1.4 lays the top with both changes out anew (run E-3), with the frozen top's flow, settings,
constraints and pool views: the mend adds two registers on ``fabric_clk``, and the ECO's scripts
join new registers to the core clock's leaves and chains alone. That top is ``eba_top-eco``, the
hand-off at 900 MHz, and the grade's top ``eba_top-1ghz`` is laid out from the same RTL.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - What it does
   * - Patched sources
     - ``make eco-sources``
     - copies ``rtl/`` and ``tb/`` into ``build/eco/src``, applies ``eco/rtl.patch`` and
       ``eco/rtl_fabric_reset.patch`` to the RTL, and ``eco/tb.patch``, ``eco/tb_sweep.patch``
       and ``eco/tb_fabric_reset.patch`` to the bench
   * - Layout
     - ``make eco``
     - synthesis and layout of the patched RTL to GDS in ``build/eba_top-eco``, with the frozen
       top's script, settings, constraints and pool views (``make eco-synth``, ``eco-place``,
       ``eco-cts`` and ``eco-grt`` stop at a stage)
   * - Sign-off
     - ``signoff run signoff/eba_top-eco.toml``
     - every check of the top, with the patched RTL and bench
   * - Own checks
     - ``make own-checks-eco``
     - flat timing and skew, hold buffers, scan shift, pin order and layers, four-state reset
   * - Released bench
     - ``make eco-bench-released``
     - the bench of release 1.1 as it stands in ``tb/``, unpatched, on the patched RTL
   * - Bench before the mend
     - ``make bench-fabric-reset-before``
     - the patched bench's runs ``resets`` and ``reg_resets`` on the RTL without
       ``eco/rtl_fabric_reset.patch``, which must fail (run B-5)
   * - Picture
     - ``make picture-eco``
     - ``doc/images/eba_top-eco_route.png``

``make signoff`` lays out and signs off ``eba_top-eco`` after the two levels of 1.1, and
``make handoff`` hands it off.

The ECO of release 1.2
----------------------

The ECO's scripts stay in ``eco/`` and ``tools/`` outside the build: ``eco/eco_top.tcl``,
``eco/eco_procs.tcl``, ``eco/prepare_netlist.py``, ``eco/patch_report.tcl``,
``eco/eco_picture.py`` and ``tools/eco_netlist.tcl``. They run at commit b598d5a (release
1.3.1), where ``make eco`` builds the ECO'd top of 1.2 (run E-2) and ``make eco-patch``,
``make eco-layers`` and ``make picture-eco`` give run E-1, the layers that it changed and
``doc/images/eba_top_eco.png``. The rest of this section describes that ECO.

The ECO script
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
