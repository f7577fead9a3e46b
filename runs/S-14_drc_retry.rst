S-14: the DRC tool item tried again on the three tops of release 1.4
====================================================================

The sign-off command's ``drc`` alone (``--only drc``, five cores each, side by side, each run in
its own folder) under sign-off 1.6d, on the layouts of S-10 in the build of S-12's clone, brought
to commit be34600 (no file that the check reads changed since S-10): ``eba_top`` (4aa6e117, the
top of 1.1), ``eba_top-eco`` (e2fe9ee0, after its hold stage) and ``eba_top-1ghz`` (fbb4d45f,
after its hold stage, given by ``-D layout=``). The three DEFs are those of S-10 by their
checksums. The three runs took 41 minutes together, from 21:06 to 21:48 UTC on 2026-12-27.

.. list-table::
   :header-rows: 1

   * - Top
     - Result
     - Time (s)
   * - ``eba_top``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,450
   * - ``eba_top-eco``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,472
   * - ``eba_top-1ghz``
     - OPEN, 3 of 4 items passed; ``rule/M4.W.3``: 670 markers, the first at (254.50, 121.15)
     - 2,452

Each run notes the same two black boxes taken as their LEF pins (``fakeram7_256x34``,
``fakeregfile_128x64``, the top's own memories), 153 of the die's 765 windows, and the markers in
the rules that stock blocks break too, which are not judged (193,289, 198,440 and 197,546). Every
figure is that of S-10, S-11 and S-13, marker for marker. The item stays open at each top with its
pending row, whose reason starts with 'tool:', and the own check ``memory-landings`` stands in for
it.

The pools' timing views are still written one corner a session, from constraints without their
driving cells (S-11 gives the arcs' spread at each corner); nothing in them changed.
