C-2 to C-6: the grade's top on the pool of C-1, and its hold
============================================================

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
``u_ingress.offer0[17]``, the same class of end. The grade's top keeps that margin
(``flow/eba_top-1ghz/config.mk``).

Flat timing then read the top of C-3b 0.1 ps short at FF, on ``u_ingress.offer0[17]``, the same
class of end. The fix at the cause followed (C-4): 91 top registers take a pool output with no gate
between, their setup has more than 700 ps to spare, and each got one delay cell (HB1xp67) at its
data pin after the clock tree (``flow/eba_top-1ghz/cts_repair.tcl``). Sign-off's hold rose to
+3.8 ps, now on register paths inside the ingress unit, with 0.89% of the top's cell area in hold
buffers and delay cells together. Flat timing still read hold 0.6 ps short, on the match release
inputs (``rel_peer[4]`` to ``u_release.release_peer[4]``): flat timing counts an input's budget from
the mean clock arrival over the registers of both levels, which the pools' registers make later
than the top's own. C-5 put a delay cell behind each ingress, release and notice input whose
loads all had over 150 ps of setup (286 cells). Sign-off then missed by 0.15 ps on the ingress
data inputs and flat timing by 5.5 ps, so C-5 was dropped. C-6 puts the cells on the match
release inputs alone.

.. list-table:: Hold of the grade's top at FF, sign-off and flat timing
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off hold
     - Flat hold
     - Hold cells
   * - C-3b
     - route hold margin 26 ps
     - +0.4 ps
     - -0.1 ps
     - 0.96%
   * - C-4
     - and a delay cell on each of the 91 registers that a pool output drives directly
     - +3.8 ps
     - -0.6 ps
     - 0.89%
   * - C-5
     - and a delay cell behind 286 data inputs
     - -0.15 ps
     - -5.5 ps
     - 1.27%
   * - C-6
     - C-4, and a delay cell behind each match release input
     - +5.3 ps
     - +3.1 ps
     - 1.13%

C-6 passes both. Its 17 cells sit behind the match release inputs (``rel_*``), whose loads all have
over 150 ps of setup. Sign-off's worst hold is now +5.3 ps, inside the ingress unit
(``u_ingress.g_entry[1].second_beat[104]`` to ``u_ingress.wr_last``, a scan hop), flat timing's
+3.1 ps, and the delay cells with the hold buffers take 1.13% of the top's cell area. Setup is
+23.7 ps at sign-off (the core reset's bound) and +26.0 ps flat, and the flat skew 56.0 ps at SS and
42.5 ps at FF. The grade's top keeps C-6 (``flow/eba_top-1ghz/cts_repair.tcl``).

The top's hold is thin at both levels of timing, as it was at 900 MHz. Most of what is left lies
in the difference between the router's extraction and sign-off's on the registers at the ends of
long clock branches with small buffers. An ECO on the final database, after fill, that reads the
same extraction as sign-off would take the rest. It is not in this release.
