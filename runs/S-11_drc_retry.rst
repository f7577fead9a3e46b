S-11: the DRC tool item tried again on the three tops of release 1.4
====================================================================

The sign-off command's ``drc`` alone (``--only drc``, six cores each, each run in its own folder)
on the layouts of S-10, under sign-off 1.6d as in S-10: ``eba_top`` (4aa6e117, the top of 1.1) and
``eba_top-eco`` (e2fe9ee0, after its hold stage) from the session's build, ``eba_top-1ghz``
(fbb4d45f, after its hold stage, given by ``-D layout=``) from the build of S-10's clone. The three
DEFs are those of S-10 by their checksums.

.. list-table::
   :header-rows: 1

   * - Top
     - Result
     - Time (s)
   * - ``eba_top``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,094
   * - ``eba_top-eco``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,647
   * - ``eba_top-1ghz``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,122

Each run notes the same two black boxes taken as their LEF pins (``fakeram7_256x34``,
``fakeregfile_128x64``, the top's own memories), 153 of the die's 765 windows, and the markers in
the rules that stock blocks break too, which are not judged (193,289, 197,546 and 198,440). The
figures are S-10's, marker for marker. The item stays open at each top with its pending row, whose
reason starts with 'tool:', and the own check ``memory-landings`` stands in for it.

The pools' views are written one corner a session, from constraints without their driving cells
(``flow/scripts/write_views.tcl``, one make target a corner). In the views of the pool of 1.1 in
the session's build, the 656 clock-to-output arcs at their smallest slew and load take 316 to
425 ps at the slow corner, 220 to 289 ps at the typical and 165 to 213 ps at the fast one, so the
fast view does not carry the slow corner's delays; in the grade's pool (C-1), 290 to 363 ps slow and
161 to 192 ps fast.
