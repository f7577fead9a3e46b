T-10 to T-12: the top's hold buffers, and the top laid out from the new RTL
===========================================================================

T-9 signed off with hold buffers at 9.5% of the cell area against the specification's 10%,
setup at +9.9 ps and hold at +2.6 ps. Before the top was laid out again from the RTL change for
the credit budget (the specification, RTL freeze), we classified every hold buffer of T-9 by the
start and the end of the path it serves, traced through buffers, and asked what sets each
group's need.

Where the hold buffers stood in T-9
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers
     - Area
     - Share of the cell area
     - What sets the need
   * - scan hops (a flop's QN to the next flop's SI)
     - 4,012
     - 315.0 um2
     - 5.34%
     - the two flops' clock arrivals: the chains were stitched by location before the tree
       existed, and 6,617 hops joined two leaves of the tree, up to 45 ps apart at FF, against a
       clock-to-output of about 40 ps
   * - input ports (nearly all ``ing_data``)
     - 1,597
     - 147.8 um2
     - 2.51%
     - the ingress registers hang on the entries' gated branches, which arrive 34 to 56 ps after
       the mean clock arrival from which the port budget counts at FF, with a minimum input
       delay of 0
   * - register to register
     - 1,088
     - 91.8 um2
     - 1.56%
     - skew between launching and capturing leaves
   * - memory inputs
     - 50
     - 3.3 um2
     - 0.06%
     - the memories' hold at their pins
   * - pool outputs, pool inputs
     - 29, 0
     - 2.0 um2
     - 0.03%
     - the pool's clock-to-output from its timing view

On top of these needs, hold was repaired on the global routes, whose estimate of the clock nets
read the core clock's skew as 143 to 157 ps where the extracted tree had 48 ps. Many buffers
answered misses that the routed layout did not have: ``ing_data[134]`` reached
``g_entry[3].second_beat[134]`` through six of them and kept 122 ps of hold slack at FF, and
the same chain cost 470 ps at SS on a path with 27 ps of setup slack. An evening of the tree on
the global routes acted on the same estimate.

Trials on T-9's netlist
-----------------------

Each trial started from T-9's synthesized netlist and placement, and was signed off with
``--only timing``. Hold buffers are counted from the routed database; the hierarchy skew is the
flow's report at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup
     - Hold
     - Hierarchy skew
   * - T-9
     - as signed off
     - 6,776, 9.50%
     - +9.9 ps
     - +2.6 ps
     - 77.9 ps
   * - T-9a
     - scan hops in clock tree order after the tree
     - 4,006, 4.82%
     - +33.4 ps
     - +7.1 ps
     - 112.4 ps
   * - T-9b
     - T-9a, and a delay cell behind each ingress port buffer
     - 3,187, 3.78%
     - +41.6 ps
     - +4.5 ps
     - 98.5 ps
   * - T-9c
     - T-9b without the tree evening
     - 5,211, over 6.1%
     - +7.0 ps
     - +6.3 ps
     - 74.1 ps
   * - T-9d
     - T-9a without the evening, hold repaired only on the extracted routes
     - 1,484, 2.02%
     - -16.2 ps
     - -0.9 ps
     - 80.6 ps
   * - T-9e
     - T-9d, route setup margin 45 ps
     - 1,480, 2.02%
     - +27.3 ps
     - -0.5 ps
     -
   * - T-9f
     - T-9e, route hold margin 12 ps
     - 2,157, 2.74%
     - +37.1 ps
     - +3.1 ps
     - 80.5 ps

The scan order alone halved the hold buffers, but its one change to the tree's evening took the
top's register skew from 48 to 82 ps and the hierarchy over its 100 ps limit (T-9a). Without the
evening the skew came back (T-9c), and the hold repair on the global routes then grew with the
estimate. With hold repaired only on the extracted routes the count fell to a quarter (T-9d),
but the router's extraction read the ingress enable net into the entries' clock gates 42 ps
better than sign-off did, and hold 6 ps better, so the repair's margins were raised (T-9e,
T-9f). The delay cells behind the ingress ports rested on the global routes' estimate and were
not kept. The flow took T-9f's settings (c527b74).

The top from the new RTL
------------------------

T-10 is the first layout of the new RTL (c74fbf3) with those settings. It missed hold by 1.7 ps
at five ingress inputs, and a hold margin of 20 ps in the flow stalled at 5.4 ps and missed by
4.2 ps. The port budgets count from the register nearest the mean clock arrival, which the
constraints choose as they are read. The route stage had read them before the routes existed,
while sign-off chooses on its own extraction. The route stage now reads the constraints again
after extracting the routes (37f0a56), and the same layout signed off at +53.6 ps setup and
+5.2 ps hold (T-10c). T-11 and T-12 are the same flow on the two later RTL commits for the
register port at the end of the table clear (3267e97, 0e77f6c).

.. list-table::
   :header-rows: 1

   * - Figure
     - T-9
     - T-10c
     - T-12
   * - Setup slack, SS
     - +9.9 ps
     - +53.6 ps
     - +41.6 ps
   * - Hold slack, FF
     - +2.6 ps
     - +5.2 ps
     - +7.7 ps
   * - Hold buffers
     - 6,776, 9.50% of the cell area
     - 1,004, 1.5%
     - 502, 0.62% (own check)
   * - Clock skew at the top's registers, sign-off
     - 48.3 ps
     - 36.8 ps
     - 58.0 ps
   * - Core-clock skew across the hierarchy, flat own check at SS
     - 92.4 ps
     - not run
     - 94.3 ps
   * - Flat timing, setup at SS and hold at FF
     - +6.1 ps, +2.6 ps
     - not run
     - +43.7 ps, +7.7 ps
   * - Static drop, VDD and VSS
     - 1.94%, 1.95%
     - 1.94%, 1.95%
     - 1.95%, 1.95%
   * - Placed cells, cell area
     - 35,716, 5,893.7 um2
     - 30,163, 5,440.5 um2
     - 29,854, 5,416.2 um2
   * - Synthesized cells
     - 23,050
     - 23,342
     - 23,303

In T-12 the 502 hold buffers that remain are 204 at the ingress inputs (15.0 um2), 184 on scan
hops between leaves (11.4 um2), 53 between registers, 52 at memory inputs and 9 on pool outputs.
T-10c, from the same flow on the first RTL commit, had 1,004. The ingress inputs keep their real
need, which one shared delay ahead of each bit's fan-out would serve with fewer cells; that would
have to be sized on the extracted routes, and it is not done.

The static drop did not move, and no change was made for it. Its worst VDD node is the
per-peer table memory in the north-west corner, where the checkerboard puts a VSS bump, 35 to
45 um from the nearest VDD bumps, and its worst VSS node is the centre of a pool, where the
analysis draws the pool's 72 mW at one point. The drop keeps 0.05 point of margin, and so does
the flat skew, 94.3 ps against 100 ps: the top's register skew came out at 58 ps in T-12
against 37 ps in T-10c, from the same scripts on a slightly different netlist, which shows how
little of the skew the scripts hold to.
