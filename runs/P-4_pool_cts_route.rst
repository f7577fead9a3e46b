P-4: pool clock tree, routing, views and sign-off
=================================================

We took the placed pool (P-3) through the clock tree, global and detailed routing, filler cells
and the GDS, wrote its hand-off views and ran the whole sign-off. Seven runs decided something.
The last one (P-4g) is the pool that the top now reads, and sign-off gives it SIGNOFF OPEN with
only the mutant score open.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. The tree is built on the registers alone:
the nine memories come off the clock net before the tree and are hung on the nearest leaf net of
the register tree after it (``flow/eba_pool/cts_pre.tcl``, ``cts_post.tcl``). A memory that is
more than 10 um from every free leaf gets a BUFx6f at that leaf's nearest pin, which drives the
long wire. Clock wires are estimated as M5 (``wire_rc.tcl``). The tree has a skew limit of 40 ps
and a slew aim of 30 ps (``POOL_TREE_SKEW`` and ``POOL_TREE_SLEW`` in the Makefile). Repair after
the tree waits until the constraints are read again, so that the port budgets count from the
registers' mean clock arrival. Both corners are loaded, and hold is repaired with a 10 ps margin.

The first tree (P-4a) also timed ``scan_en`` at the functional period, since the flow leaves it
free after the tree so that hold repair sees the shift paths. Its 700 ps budget made 2,761
enable pins miss setup by up to 451 ps, and the repair resized 1,456 cells for nothing. The flow
now removes setup from ``scan_en`` after the tree (it changes only in shift, at 10 ns, which
sign-off times in its own mode) and keeps its hold checks.

Routing
-------

Global routing of P-4b stopped before it began: 1,179 memory pins had no access point. The
memories' M4 pins sit on a 48 nm grid and the column had been placed on the row grid alone, off
the M4 tracks. Macro rows are now chosen on both grids (``snap_to_tracks`` in
``flow/eba_pool/plan.tcl``), which puts every macro foot on a multiple of 2.16 um.

P-4c routed clean by the router's count, but sign-off found six M4 spacing markers where the
wire into ``rd_out[0]`` of an upper memory ran 48 nm from the lower memory's M4 obstruction. The
memories of a column now stand eight rows (2.16 um) apart. P-4d then left one router marker on the
clock pin, whose place had been rounded to the M5 pitch without the tracks' offset, so the root's
wider wire could not enter it. The pin is now on the nearest M5 track.

From P-4e on, global routing ends with no overflow (a few gcell edges over the adjusted capacity,
all with free tracks) and detailed routing ends with zero violations.

Sign-off fixes
--------------

.. code-block:: text

   P-4c  fail slew/func/TT: 77.489 ps (at most 60), u_store.lane_bank[2]$_DFFE_PP_/CLK; 1 of 2867 pins over
   P-4e  fail slew/func/TT: 62.942 ps (at most 60), age_limit[7]$_SDFF_PP0_/CLK; 3 of 2917 pins over
   P-4e  fail drop/VDD: 0.52514 % (at most 0.5), 3.68 mV at u_store.g_bank[0].g_lane[2].u_sram.u_macro
   P-4g  pass slew/func/TT: 52.496 ps (at most 60); pass drop/VDD: 0.26029 % (at most 0.5)

In P-4c a far memory hung straight on a leaf net slowed that leaf's edges. The buffer for far
memories cured it. In P-4e the tree's own slew aim (37.5 ps at the slow corner) still read up to
63 ps at the typical corner once extracted, so the aim is now 30 ps. The static drop peaked inside
a memory, whose M4 supply bars met an M5 strap only every 5.4 um. The straps are now 2.7 um apart,
and the drop fell to 0.26%.

The RTL changed between P-4c and P-4e (second-beat read, eviction requests). With it the placed
pool holds 5,508 um2 and the floorplan check read 54.0% utilization against 52 +- 1 in P-4f. The
core is now 102.924 x 102.87 um (1906 sites by 381 rows) and the die 105.084 x 105.03 um, so the
placement is 52% full again. The top reads the new size from the pool's LEF.

Results
-------

Slack from the place-and-route tool's own extraction in the view sessions (setup at the slow
corner, hold at the fast one), then sign-off's where it ran. Area is sign-off's cell area without
fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Sign-off
   * - P-4a
     - tree
     - +38.9
     - +10.0
     -
     -
     - not run
   * - P-4b
     - global route
     -
     -
     - stopped
     -
     - not run
   * - P-4c
     - GDS
     - +108.1 / +124.0
     - +9.4 / +9.5
     - 0
     - 0
     - clock slew, M4 spacing, IR drop
   * - P-4d
     - GDS
     - +76.7
     - +8.2
     - 0
     - 1
     - not run
   * - P-4e
     - GDS
     - +94.8 / +111.5
     - +4.1 / +6.8
     - 0
     - 0
     - clock slew, IR drop
   * - P-4f
     - GDS
     - +67.0 / +78.1
     - +8.6 / +8.3
     - 0
     - 0
     - mutants only; floorplan check 54.0%
   * - P-4g
     - GDS
     - +86.2 / +110.7
     - +10.3 / +10.1
     - 0
     - 0
     - mutants only (OPEN)

TNS is 0 in every routed run. P-4g in figures: 2,461 um2 of cells, 54.3% of the core with
macros after the tree and repair, 17,692 placed cells, clock latency 210 ps and skew 32 ps at the
slow corner, port-register skew 24 ps (limit 55.5), clock-pin slew 52.5 ps at TT (limit 60),
static drop 0.26%, 72.5 mW on the workload (68 mW of it the memories' assumed power), 154,660 um
of wire and 200,000 vias. Hold buffers are 2,308 cells and 194 um2, 7.9% of the cell area
(limit 10%); most sit on scan paths and in front of the memories' inputs.

Open and unchecked
------------------

The mutant score is 80% (24 of 30) against 85%. The survivors are single-bit corrections in the
decoders of words 0 and 3, the uncorrectable flag on a response beat and one bit of the unlisted
bitmap's search, which the top bench's ECC and full-list runs do not reach. The row stands in
``signoff/pending``.

The views are written from the routed pool, each corner in a session of its own and from the
constraints without their driving cells. The Liberty views are timed in the functional mode, so
they hold no arcs of the scan paths. The kit has one set of RC rules, so the three SPEF files are
the same extraction. Flat timing across both levels is the top's to run.
