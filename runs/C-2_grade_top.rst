C-2 and C-3: the grade's top on the pool of C-1, and its hold
==============================================================

C-2 laid the grade's top out again, unchanged from F-1, on the views of the pool of C-1. Its pin
order is 1.1's on all 778 pins, it takes SLVT on 812 cells, and sign-off passed everything but
the bench items of run B-3, the DRC tool item (670 markers of M4.W.3) and slack, which missed hold
by 0.016 ps on one endpoint at FF::

    fail hold/func/FF: -1.6e-05 ns (at least 0), u_pool2/st_offer0[2] to u_ingress.offer0[16]$_DFF_P_/D;
         1 of 19834 endpoints miss

The pool drives ``st_offer0`` from a register at its edge straight into the ingress unit's offer
register, with no gate between. At FF the pool's clock pin sees the edge at 118 ps and the pool's
view adds 166 ps to the output. The ingress register sits at the end of a ten-stage branch with
BUFx2 and BUFx3 stages and is clocked at 273 ps, 35 ps after the pool's register. The flow's own
extraction of the same layout gives that end +11.0 ps of hold, and sign-off -0.016 ps. Nearly all
the difference is in the capturing clock (259 ps against 273 ps). The route repair aims 16 ps
above zero, so on its quick pricing of most nets this end had met its margin. The repair also
reported that at some ends more hold would cost the 55 ps setup margin, and kept 3.2 ps there.
Those are the match-release and notice inputs (``ntf_ready``), whose 600 ps budget and 0 ps
minimum leave a narrow window.

Setup at sign-off was +18.1 ps on the core reset's one-cycle bound and +38.1 ps on the worst
register path (``ing_valid`` to ``u_ingress.ing_ready``). The worst path of each known class, on
the flow's extraction (``make path-classes-top-1ghz``), was:

.. list-table:: Worst setup path of each class at SS, C-2, flow's extraction
   :header-rows: 1

   * - Class
     - Endpoint
     - Slack (ps)
   * - ingress inputs to the entries and their clock gates
     - ``u_ingress.ing_ready``
     - 58.1
   * - pool offers and counts into the ingress unit
     - ``u_ingress.taken[1]``
     - 59.1
   * - pool read beats into the egress merge
     - ``u_egress.egr_data[83]``
     - 53.6
   * - egress merge to the egress ports
     - ``egr_epoch[1]``
     - 68.5
   * - peer check into the pools
     - ``u_pool0/rd_valid``
     - 85.7
   * - release unit into the notice ring
     - ``u_notice.ring_count[3]``
     - 57.3
   * - notice and release ports
     - ``u_notice.ring_tail[2]``
     - 55.4
   * - core reset input
     - ``u_core_reset_sync.u_sync.stage[0]``
     - 39.2

No class needed SLVT beyond what the placement and clock-tree repairs took, and the setup
classes kept 18 to 86 ps. Only hold was left.

Trials on hold (C-3)
--------------------

.. list-table:: Hold trials of the grade's top, each laid out again from synthesis
   :header-rows: 1

   * - Trial
     - Change
     - Router's hold, setup (ps)
     - Hold buffers
     - Sign-off hold at FF
   * - C-2
     - flow of 1.1
     - +4.3, +30.5
     - 0.63%
     - -0.016 ps
   * - C-3a
     - route setup margin 40 ps (55 in 1.1)
     - +4.3, +30.5
     - \-
     - not run; the repair kept the same ends
   * - C-3b
     - route hold margin 26 ps (16 in 1.1)
     - +6.4, +30.5
     - 0.96%
     - +0.4 ps
   * - C-3c
     - a second hold repair on an exact extraction of every net, to 20 ps
     - +21.2, +30.4
     - 3.73%
     - not run
   * - C-3d
     - the same to 16 ps
     - +18.6, +30.4
     - 1,749 more buffers
     - not run

A lower setup margin freed nothing: the ends that the repair held back have less than 40 ps of
setup on its extraction too. The exact extraction of C-3c and C-3d, taken on the detailed routes
before the flow's last stages, reads many more ends short than the final extraction does (250
ends under 16 ps, against 68 on the final extraction of C-2), and the repair put several delay
cells on each. That broke the 3% target, and the step was dropped. The higher hold margin of C-3b
raises the top's hold buffers from 0.63% (F-1) to 0.96% of its cell area and passes sign-off's hold, by 0.4 ps on
``u_ingress.offer0[17]``, the same class of end. The grade's top keeps it
(``flow/eba_top-1ghz/config.mk``).

The grade's top therefore meets hold with almost nothing in hand. The fix at the cause is a
delay cell on each of the 78 top registers that a pool output drives with no gate between. They
have more than 700 ps of setup slack on the flow's extraction, and one delay cell would give each
some 15 ps of hold (an estimate, not tried). The alternative is an ECO on the final database, after fill, that reads the same
extraction as sign-off. Neither is in this release.
