C-1: the grade's pool, its pins and its hold buffers
====================================================

F-1 left the grade's pool with two misses, 575 of its 658 pins moved within their groups and hold
buffers at 3.30% of its cell area, against 3%. Timing had 71.6 ps in hand at sign-off. Each trial
below is the pool to GDS from the same synthesis (C-1a to C-1f), about ten minutes each, judged by
the router's extraction, the own checks of pin order and hold buffers, and
``make hold-buffer-groups-pool`` on the grade's layout.

Pins
----

The flow's pin placer orders the pins within the groups of ``flow/eba_pool/pins.tcl`` by the
netlist it places, and the grade's netlist is not 1.1's. The grade's pool now places every signal
pin where the routed pool of 1.1 has it, from ``flow/eba_pool-1ghz/pin_places.txt``, which
``make pin-places-pool-1ghz`` writes from that layout (``flow/eba_pool-1ghz/pins.tcl``). The
clock pin keeps its own place. The placer then finds every pin placed. All 658 pins now stand as
the pool's pin-order table orders them. No pin had to move for a path.

Hold buffers
------------

.. list-table:: Trials of the grade's pool (router's extraction; hold buffers by the own check)
   :header-rows: 1

   * - Trial
     - Change
     - Setup, hold (ps)
     - SLVT cells
     - Hold buffers
   * - F-1
     - flow of 1.1, SLVT free
     - +76.2, +8.0
     - 612
     - 1,059, 3.30%
   * - C-1a
     - no SLVT
     - +64.7, +6.4
     - 0
     - 874, 2.69%
   * - C-1b
     - no SLVT, pins of 1.1
     - +45.1, +8.8
     - 0
     - 1,008, 3.11%
   * - C-1c
     - as C-1b, setup margin 40 ps (75 in 1.1)
     - +48.2, +14.4
     - 0
     - 981, 3.23%
   * - C-1d
     - as C-1b, setup margin 25 ps
     - +51.2, +14.2
     - 0
     - 986, 3.19%
   * - C-1e
     - as C-1b, route hold margin 10 ps (12 in 1.1)
     - +42.1, +10.9
     - 0
     - 958, 2.97%
   * - C-1f
     - as C-1b, route hold margin 8 ps
     - +39.7, +11.3
     - 0
     - 935, 2.88%

The SLVT cells of F-1 came from setup repair, which aims 75 ps above zero at the pool, so it took
SLVT on paths that already met 1.0 ns. The faster cells shorten the early paths as well, and
cost 185 hold buffers. Without them the pool keeps 45 to 65 ps of setup slack, so its layout
takes no SLVT.

The groups show where the rest go. In C-1b, 622 buffers (42.3 um2) pad the write data into the
memories, 257 (20.9 um2) the input ports against the top's budget from zero, and the rest register
paths and scan hops. The write data runs from ``u_store.head_data`` through one inverter and one
buffer into ``wd_in`` of the memories, the same gates as in 1.1. The memory views ask 50 ps of
hold, and each memory is clocked through a buffer of its own fed like its nearest free register
leaf. The registers that write it sit behind the write clock gate, and the memories of C-1b are
clocked a median 12.4 ps after them, 7.6 ps in C-1a, 10.6 ps in 1.1. A few picoseconds there move
hundreds of buffers, since nearly every one of the 512 write data bits needs one.

A lower setup margin (C-1c, C-1d) changed nothing: the write data paths are short, not sized up.
The route hold margin did. Release 1.1 aims 12 ps above zero, to cover the few picoseconds by
which sign-off reads hold differently from the router, and flat timing reads hold inside a pool
up to 6 ps worse than the pool alone. At 8 ps the repair still ends with 11.3 ps in hand, and the
pool needs 935 buffers, 2.88%. The grade's pool aims 8 ps (``flow/eba_pool-1ghz/config.mk``).

Clocking the memories with their write registers would remove most of the write-data buffers,
but feeding them one tree level higher puts them 45 ps ahead of every register (P-6), which the
flat skew limit does not allow. That is left for a later release, and the margin of 0.12 points
to the 3% target is thin.
