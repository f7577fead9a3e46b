T-2: top floorplan with wider bands
===================================

After T-1 the floorplan was derived from the first synthesis. The west end came down to 50 um,
which holds the memory column (the per-peer table and the two descriptor macros, pins facing
east) and the control units at a placement density of 0.60. The north band became 14 um and the
south band 20 um. The core is now computed in the layout settings from the pool's LEF, the
channel, the west end and the bands, rounded up to the site grid.

The worst slack before the placement's timing repair improved from -646.6 ps to -103.8 ps.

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
   * - T-2
     - 50
     - 14 / 20
     - -103.8

The pre-repair timing report of this run was overwritten by T-3; the figure above is the one
noted from it at the time.
