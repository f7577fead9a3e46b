T-1: top floorplan as planned
=============================

The first layout of the top took the plan's floorplan as written: a west end of 70 um for the
memory column and the control units, the four pools in a row with 10 um channels, and bands of
about 12 um north and south of the pools. The floorplan stage placed the pools at x = 71.28,
186.19, 301.10 and 416.02 um, with a west end of 70.20 um and band tops of 11.88 and 12.15 um.

.. code-block:: text

   floorplan: pools at {71.28 176.31} {186.192 291.222} {301.104 406.134} {416.016 521.046},
   west end 70.20 um, band tops at 11.88 and 12.15 um

Placed timing at the slow corner, ideal clocks, estimated wires, before the placement's timing
repair: the worst slack was -646.6 ps. The bands of about 12 um were sized from the plan's
estimates, not from the synthesized netlist, and the west end from the plan's 15,000 instances.

The fix was to size the floorplan from the first synthesis: a narrower west end and wider bands
north and south of the pools for the ingress and egress registers (T-2).

.. list-table::
   :header-rows: 1

   * - Run
     - West end (um)
     - Bands N / S (um)
     - Setup WNS before repair (ps)
   * - T-1
     - 70.2
     - 12.2 / 11.9
     - -646.6

The pre-repair timing report of this run was overwritten by the later runs; the figure above is
the one noted from it at the time, and the floorplan line is from the stage's log.
