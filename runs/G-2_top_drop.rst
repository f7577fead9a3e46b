G-2: supply grid against the top's drop, second round
=====================================================

Release 1.0.1 dropped 1.946% on VDD and 1.947% on VSS at the top, close to its 2.0% share. The
aim of release 1.1 was 1.80% on each rail. The sign-off analysis counts each pool at the power of the pool's
own sign-off run, and finds that run by the digest of the pool's GDS. A pool run with only the
power check records no GDS, so the first top run here counted the pools at 0 mW and read 0.99% on
VSS. A pool run with power and lvs gave the pools their 72.46 mW, and the top then read the
release figures again:

::

    drop/VDD  1.946 % (at most 2), 13.6 mV at u_credit.u_table.u_macro (5.26, 127.392)
    drop/VSS  1.947 % (at most 2), 13.6 mV at u_pool1 (219, 76.273)

Cause
-----

The worst VDD node was the per-peer table in the north-west corner. It draws 11.0 mW (6 mW
assumed and 5 mW from Liberty), or 15.7 mA. The nearest VDD bumps are 35 and 45 um away, since
the checkerboard puts a VSS bump over the table. We reran the sign-off analysis with one layer's
resistance set near zero at a time. With an ideal M8 or M9, 4.7 mV of the 13.6 mV remained, so
about 9 mV is the mesh from the bumps and 4.7 mV is local to the memory. Locally, the top's M5
straps (0.12 um every 2.976 um) crossed the 8.36 um wide memory only three times a net, so the
current reached its M4 supply bars through 132 two-cut vias and rose to M8 through 33 stacks, each
a single column of seven cuts.

The worst VSS node was the middle of ``u_pool1``. The analysis draws each of a pool's 39 straps'
current at the strap's middle, so 69 of the pool's 103 mA leave its straps through the two stacks
nearest its centre line. From there only M9 (2 um straps, 0.2 ohm per um) carries the current 8 um
north or 16 um south to the bump rows. With M5 ideal, so that the current could spread over the
whole strap, the node fell from 13.6 mV to 1.1 mV. With M9 ideal it fell to 4.5 mV, and with M8
ideal to 8.6 mV. The same path gave the pools 11.8 to 12.9 mV on VDD, so VDD also needed the pools
fixed, not only the memory.

Fix
---

M7 is vertical like M9, and over the pools it carried only about 2% of its tracks in signal wire.
The pool's macro grid now has M7 straps of 0.416 um, one per net every 2.7 um, in the gaps between
the pool's strap pairs, and a V7 array at each crossing with the pool's M8 straps. They carry
the current from the centre line towards the bump rows alongside M9. The top's memories now have
a macro grid with their own M5 straps (0.216 um every 1.08 um a net) over their M4 bars, stacked
up to M8 at each crossing. The per-peer table then has 77 VDD stacks instead of 33, with two or
three columns of cuts each, and 308 two-cut vias to its bars.

Before the new layout was built, we regenerated the grid on the routed 1.0.1 database and ran the
sign-off analysis on it. These scratch runs gave the same worst nodes and figures as the sign-off
run on the new layout below (0.01 mV at most).

.. list-table::
   :header-rows: 1

   * - Variant
     - Per-peer table, VDD
     - Worst pool, VDD
     - Worst pool, VSS
   * - 1.0.1 grid
     - 13.62 mV
     - 12.88 mV (``u_pool0``)
     - 13.63 mV (``u_pool1``)
   * - pool M8 at 1.2 um pitch (0.12 um gap)
     - 13.62 mV
     - 12.61 mV
     - 13.28 mV
   * - M7 straps over the pools
     - 13.62 mV
     - 10.87 mV
     - 11.45 mV
   * - and M5 straps over the memories (as built)
     - 10.45 mV
     - 10.87 mV
     - 11.45 mV

The finer pool M8 helped little and was not kept.

Results
-------

Sign-off on the top of release 1.1 (T-14, with the pools of P-7 at 71.4 mW each):

::

    drop/VDD  1.5304 % (at most 2), 10.7 mV at u_pool0 (103.026, 76.276)
    drop/VSS  1.612 % (at most 2), 11.3 mV at u_pool1 (219, 76.273)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (T-12)
     - first layout with the grid, 1.0.1's pools
     - release 1.1 (T-14)
   * - Static drop, VDD
     - 1.946%, 13.6 mV at the per-peer table
     - 1.552%, 10.9 mV at ``u_pool0``
     - 1.530%, 10.7 mV at ``u_pool0``
   * - Static drop, VSS
     - 1.947%, 13.6 mV at ``u_pool1``
     - 1.635%, 11.4 mV at ``u_pool1``
     - 1.612%, 11.3 mV at ``u_pool1``
   * - Per-peer table, VDD
     - 13.62 mV
     - 10.44 mV
     -
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - M7 global route resource
     - 1,798,871
     - 1,275,858
     -
   * - DRC markers judged
     - 670 (M4.W.3, pending)
     -
     - 670 (M4.W.3, pending)

The top's drop now keeps 0.19 point of margin on VSS against the 1.80% goal, and the pools' own
drop is 0.18% (P-7). The first layout with the grid also missed hold in the shift mode, from
``scan_en`` to the egress registers' scan enables. The same miss came without the grid, from the
shift constraints' budget of ``scan_en`` across the two clocks, and run T-13 gives its cause and
fix. The grid takes M7 tracks over the pools, and the top's hold buffers doubled with it, to 2.05%
of the cell area (T-14), within the cell area of release 1.0.1.

DRC of the whole top found no marker in any rule but the pending M4.W.3 (670 markers, as in
T-12), so the new M7 straps, their V7 arrays and the memories' V4 landings pass the deck in the
153 windows that it samples.
