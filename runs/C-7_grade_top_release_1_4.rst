C-7: the grade's top with the mend of release 1.4
=================================================

The 1 GHz grade's top takes the patched RTL as make applies it (``eco/rtl.patch``, then
``eco/rtl_fabric_reset.patch``), so ``make grade-1ghz`` laid it out anew with the grade's locked
flow, settings and constraints of release 1.3, on the grade's pool of C-1, which make rebuilt DEF
for DEF. The run then added the hold stage of release 1.4 (``flow/hold_stage.mk``).

First layout
------------

The flow's final report read setup +55.66 ps and hold +3.35 ps in its own view. The sign-off
command's figure checks on it (lock, design, bench, size, equivalence, ``rtl``, structure,
crossings, placement, grid, routing, power, IR, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, goals) passed, and the bench passed 16 of 16 items at 1.0 ns, the
patched bench's run ``resets`` with its accesses at F1 and F2 among them. Slack: setup +46.2 ps
at SS, against +23.7 ps in C-6; hold +1.7 ps at FF, against +5.3 ps in C-6. ``record`` failed on
the changed figures alone.

The hold stage
--------------

The flow's repair on the routes had stopped short of the grade's 26 ps hold margin. The stage
(``tools/hold_eco.tcl``, the grade's own margins: hold 26 ps, setup 55 ps) inserted 347 hold
buffers in its first round, which it kept, at setup +55.60 ps and hold +7.75 ps in the router's
view; a second round of 671 buffers gained nothing on the worst end, a scan path into
``u_egress.first_source[0]``, and was undone.

Sign-off figures on the stage's layout (the figure checks as above, the bench figures from the
first layout's bench run, which the stage does not change):

.. list-table::
   :header-rows: 1

   * - Figure
     - C-6 (release 1.3)
     - C-7
   * - Setup slack at SS
     - +23.7 ps
     - +46.2 ps (``u_pool3/rsp_data[17]`` into ``u_egress.egr_data[17]``)
   * - Hold slack at FF
     - +5.3 ps
     - +7.5 ps (``ntf_ready`` into ``u_notice.ring_count[2]``)
   * - Cell area
     - 5,256.3 um2
     - 5,309.1 um2 (goal 5,853)
   * - Standard-cell power of the top
     - 14.38 mW
     - 14.52 mW (goal 16.07)
   * - Synthesized cells
     - 21,307
     - 21,358

The configuration of the grade's top is locked and names the layout before the stage, so make
gives its sign-off run ``-D layout=`` with the stage's layout; the grade's hand-off, own checks and
picture take that layout too. S-10 signs it off.
