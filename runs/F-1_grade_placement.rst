F-1: the 1 GHz grade at placement, and its first layout
=======================================================

The grade was first laid out with the flow of release 1.1 as it stands: the frozen settings and
hook scripts of both levels, the grade's constraints (core clock at 1.0 ns), synthesis at 1.0 ns
in LVT and RVT, and SLVT free for the layout's repairs at both levels. The pool's RTL is that of
1.1, the top's the patched RTL of 1.2. Each level reached GDS in a few minutes, so the first full
layout was read beside the placement.

Placement
---------

Slack at SS with ideal clocks, from ``make timing-pool-1ghz timing-top-1ghz`` on the placed
databases (``3_place`` for the pool, and the top's ``3_5_place_dp`` before and ``3_place`` after
the flow's repair of the placement, which may take SLVT).

.. list-table:: Worst setup paths at placement, by class
   :header-rows: 1

   * - Level
     - Class
     - Worst path
     - Slack (ps)
   * - pool
     - bank select into the payload memories
     - ``lookup_valid`` to ``ce_in`` of bank 1, lane 0; one AND2x2 drives the chip enables of
       four lanes with 330 ps of slew
     - +45.8
   * - pool
     - memory read, bank mux, read data register
     - bank 0, lane 2 to ``raw_data[131]``
     - +576.8
   * - pool
     - inputs (the top owns 700 ps)
     - ``rd_peer_ok`` to ``peer_ok``
     - +105.6
   * - pool
     - outputs (the top owns 700 ps)
     - ``u_evict_list.unlisted[53]`` to ``scan_out[0]``; ``st_wdone_index[3]``
     - +83.9, +90.3
   * - top, before repair
     - peer check from the descriptor table into the pools and the release unit
     - ``u_desc.read_peer[6]`` to ``rd_peer_ok`` of ``u_pool0`` (``u_pool2`` -123.4,
       ``u_release.release_error`` -122.8, ``credit_legal`` -105.1)
     - -139.6
   * - top, before repair
     - notice port
     - ``ntf_ready`` to ``u_notice.notice_room``
     - -25.6
   * - top, before repair
     - descriptor table inputs
     - ``u_release.granted_index[14]`` to ``u_desc.g_macro[1].u_table``
     - -11.2
   * - top, after repair
     - every class
     - ``u_credit.u_table`` read into its own write
     - +67.0

The top before repair has a TNS of -928.5 ps, nearly all of it in the peer check. Synthesis had
estimated the top at 0 ps to spare (21,323 cells) and the pool 7 ps short on its status outputs
(12,948 cells), which both placements beat. Flat timing at placement has no clock tree and reads
nothing useful (``make own-checks-1ghz OWN_PLACED=1``), so the flat figures come from the first
layout below.

First layout
------------

.. list-table:: First layout of the grade, sign-off runs and the own checks
   :header-rows: 1

   * - Figure
     - Pool
     - Top
     - Target
   * - Setup slack at SS
     - +71.6 ps (``rd_peer_ok`` to ``peer_ok``)
     - +12.9 ps (``core_rst_n`` to its synchronizer); +34.8 ps on a register path
       (``u_release.granted_index[19]`` to ``u_notice.ring_count[2]``)
     - 0
   * - Hold slack at FF
     - +10.1 ps (``wr_data[237]`` to ``beat_data[237]``)
     - +3.2 ps (``ntf_ready`` to ``u_notice.ring_tail[0]``)
     - 0
   * - Flat setup, hold, skew (SS)
     - \-
     - +7.9 ps, +3.8 ps (FF), 54.6 ps (47.0 at FF)
     - 0, 0, 90 ps
   * - SLVT cells
     - 612, 3.9%
     - 720, 2.6%
     - 25%
   * - Hold buffers
     - 1,059, 3.30% of cell area
     - 412, 0.63%
     - 3%
   * - Cell area
     - 2,284.2 um2
     - 5,238.6 um2
     - 2,528 and 5,853 um2
   * - Standard-cell power
     - 3.68 mW
     - 14.43 mW (block 29.13 mW)
     - block 32.6 mW
   * - Pin order
     - 575 of 658 pins moved within their groups
     - 778 of 778 kept
     - 1.1's tables

Timing closed at both levels on the first layout. The top's worst setup path is the core reset's
one-cycle bound: its input budget of 450 ps counts from the mean clock arrival (494 ps), which
leaves 56 ps for a wire of 18 ps to the synchronizer. The worst register path runs from the
release unit into the notice ring, and the ingress enables into the entries' clock gates keep
45 to 49 ps. Three things missed. The pool's hold buffers stood at 3.30%, its pin placer had
ordered the pins within their groups by the new netlist, and the patched bench's run
``ecc,error_capture`` could not end at a 1.0 ns core period, which fails the top's bench,
coverage, mutants and gate-level runs (run B-3). The top's DRC item is the known M4.W.3 item:
1,149 markers in the sampled windows, and every one lies inside a pool's memory.

Plan
----

* Pool pins: place every pin where the routed pool of 1.1 has it, from a table written from that
  layout (C-1).
* Pool hold buffers: find which group grew and why (C-1).
* Top: lay it out again on the pool of C-1 and read its hold, which the repair left at +4.3 ps
  where more hold would cost setup margin (C-2).
* The bench's wait: diagnose and list (B-3). The bench is frozen.
