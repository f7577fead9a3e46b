E-1: the patch of release 1.2 and its synthesized cone
=====================================================

Release 1.2 adds ``ECC_ERR_AT`` (the specification, Registers) to the frozen design of release
1.1 as an ECO. The RTL change is ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` in
the build folder:

- ``eba_regs`` takes the accepted egress beat (``egr_valid``, ``egr_ready``, ``egr_ecc_err``)
  and its side fields, and holds the slot, beat, kind and peer of the first beat with an
  uncorrectable error in 19 field registers and a valid register. A clear register is decoded
  as a request is taken, like the counters' clears, and the read multiplexer gets the new row at
  word 0x011 (offset 0x044).
- ``eba_top`` wires the egress outputs to ``eba_regs``.

The patched RTL is synthesized by ``make eco-synth`` with the frozen top's script, constraints
and pool views. ``make eco-patch`` then writes the patched netlist with the routed top's scan
flops and chains (``eco/prepare_netlist.py``) and has the router's netlist update carry it into
the routed top of release 1.1, without placing anything, to count the patch.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - Frozen RTL (release 1.1)
     - 21,179
     - 9,098
   * - Patched RTL
     - 21,338
     - 9,119

The two netlists share the names of their registers but not of their gates, since synthesis
numbers its cells anew and maps some logic differently throughout the top when the read
multiplexer changes, so the changed cones cannot be found by name. The router's netlist update
compares by logic function. It proved 1,171 nets of the patched netlist equal to nets of the
layout, left none undecided, and found 90 inputs of registers, blocks and ports that take
another signal: the read data register's inputs, the new registers' inputs and the scan input
where the new registers join their chain.

.. code-block:: text

   [INFO ECO-0020] Of 38630 inputs of registers, blocks and output ports 90 get another signal.
     98 gates of the new netlist come, 4 signals are mended by a few gates, 19 inputs of gates
     move. The solver proved 1171 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 21 come, 0 go, 0 change their
     kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 102137 cells 67 go and 170 come; 5 pins of cells that stay change nets;
     424 nets have other pins.

The patch
---------

The synthesized cone of the patch is the 170 cells that the update takes from the patched
netlist: 149 gates and the 21 new registers, as scan flops. It replaces 67 cells of the routed
top, the gates of the old read data multiplexer and four of their repair buffers.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
     - Cells removed
     - Count
   * - OA332x1
     - 49
     - OA332x1, OA332x2
     - 36
   * - INVx1
     - 37
     - AND4x1
     - 9
   * - AO32x1
     - 22
     - OR2x2
     - 7
   * - SDFHx1 (new registers)
     - 21
     - OA22x2
     - 6
   * - AND2 to AND5
     - 25
     - BUFx2, BUFx3 (repair buffers)
     - 4
   * - OA331x1, OA22x2
     - 6
     - OA331x1
     - 2
   * - other gates
     - 10
     - AND3x1, AO32x1, INVx1
     - 3
   * - Total
     - 170
     -
     - 67

The new registers join core chain 1 between ``u_release.stage5_valid`` and
``u_release.stage5_keep``, the hop of two core-clock registers nearest to the logic that they
sample; the chain grows from 2,565 to 2,586 flops.

The ECO's goal on added cells is therefore at most 340, twice the cone, and was fixed in the
ECO'd top's configuration before the layout run E-2.

Release 1.1 has no spare cells, so the patch needs placement: see E-2 for what a metal-only
change would need on a next base.
