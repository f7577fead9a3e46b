# Zither-EBA

Zither-EBA is the receive-side eager buffer allocator of one port of a two-port 200G NIC. It
takes 64-byte eager messages from the link layer into four SRAM pools, tells the tag-matching
engine where each one landed, sends a message to host DMA when it is matched or to host overflow
when it has waited too long, and returns the senders' credits through the transmit side. It is
built in ASAP7 for 900 MHz at the slow corner: a top level `eba_top` and one hardened partition
`eba_pool`, placed four times, with 39 SRAM macros in all.

![eba_top after routing](doc/images/eba_top_route.png)

The picture is the routed top level of release 1.1 (run T-14 in `runs/`). The four pools sit in a
row, west to east, with the control units and the three top memories at the west end, ingress and
steering in the north band and the egress merge in the south band. `doc/images/eba_pool_route.png`
shows one routed pool (P-7), and `doc/images/eba_top_eco.png` the cells that the ECO of
release 1.2 added (E-2).

## Status

`eba_pool` is signed off: **SIGNOFF PASS**. `eba_top` is **not signed off**: SIGNOFF OPEN on one
item of the pending list, which is a limit of the sign-off command. The same holds for the top
of release 1.2, `eba_top-eco`, which adds `ECC_ERR_AT` by an ECO on the routed top of 1.1 and is
the top that the hand-off carries. Timing, clocks, crossings,
the RTL and netlist comparisons, routing, LVS, power, static IR drop, gate-level simulation,
coverage, mutants and the goals of release 1.1 pass at the top. DRC rule M4.W.3 marks 670 M4
landings of the pool's supply vias on its memories' supply bars. The memories have no layout, and
the top's run takes only the top's own memories as their LEF pins, so there each landing stands
alone. The own check `memory-landings` stands in for this item: every one of the pool's 3,130 such
landings lies on a bar of its own net. Every open item stands in `signoff/pending` with its
figure.

Known weaknesses: the top's hold slack (+9.0 ps at FF) is thin, and its hold buffers rose from
0.62% to 2.05% of its cell area in release 1.1, half of that with the new supply grid over the
pools (run T-13). The slot allocator's state and the
eviction list's unlisted bitmap stay ungated, about 0.4 mW in each pool, because their gates hid
four mutants from the bench (run B-2). Four mutants survive, each with a reason that no port can
see it or that the specification leaves the choice free (runs B-1 and B-2).

The RTL was frozen and then changed twice (the specification, RTL freeze). The first change, in
the credit unit and the register block, followed a second review of the plan: a budget on the
sum of the weights, the `RECLAIM` register and the register port's answers around resets. The
second put clock gates on the register banks that hold their value in nearly every cycle, with
the power breakdown of run W-1 as its reason. Both levels were laid out again from it.

## Release 1.2

Release 1.2 is commit 71e2bfb. It adds the register `ECC_ERR_AT` at offset 0x044, which holds
the slot, beat, kind and peer of the first egress beat with an uncorrectable error since the last
clear, for diagnosis in the field. The change was made as a late change is made on a frozen
design: as an ECO on the routed top of release 1.1, with the RTL, bench and scripts of 1.1 left
as they are, so that make still rebuilds that top exactly (`doc/eco.rst`). The RTL change and the
bench's new run `error_capture` are patches in `eco/` that make applies to copies, and the pool
is that of release 1.1. The hand-off carries the ECO'd top.

`make signoff` ran on it in a fresh clone with the lock beside it, an empty build folder and an
empty environment (run S-7 in `runs/`) and exited 0 after 76 minutes:

* `eba_pool`: **SIGNOFF PASS**, its record that of release 1.1.
* `eba_top`, the frozen top of 1.1: SIGNOFF OPEN on the pending DRC tool item alone, its record
  that of release 1.1.
* `eba_top-eco`, the ECO'd top: SIGNOFF OPEN on the same DRC tool item alone (670 markers of
  M4.W.3, no other rule), with `frozen`, `equiv` against the patched synthesis, `rtl` against the
  patched RTL, gate-level simulation, LVS, `record` and `goals` among its 30 passed checks.
  **The top is not signed off.**
* Own checks: 12 of 12, and 5 of 5 on the ECO'd top.

`signoff run --release` on each configuration of the same build gave **SIGNOFF PASS** for
`eba_pool` and SIGNOFF FAIL for both tops on their DRC tool item alone (S-7R). `make handoff`
wrote the views of the pool and the ECO'd top in 26 s, and CI passed with 11 steps. The
commits after 71e2bfb change only documents and run records.

| Figure | Target of 1.2 | 1.1 (S-6) | 1.2, ECO'd top (E-2, S-7) | Runs |
|---|---|---|---|---|
| Start cells moved | none | | 0 (none resized) | E-2 |
| Cells added | at most 340, twice the patch's 170 | | 263, and 67 removed | E-1, E-2 |
| Layers changed | M8 and M9 untouched | | M1 to M7; M8 and M9 untouched | E-2 |
| Top setup slack, SS | at least +41.6 ps | +60.4 ps | +60.4 ps | E-2 |
| Top hold slack, FF | at least +7.7 ps | +9.0 ps | +9.6 ps | E-2 |
| Top cell area | at most 5,416.2 um2 | 5,297.1 um2 | 5,321.1 um2 | E-2 |
| Top static drop, VDD and VSS | at most 1.80% | 1.53%, 1.61% | 1.53%, 1.61% | E-2 |
| Top standard-cell power on the workload | at most 14.54 mW | 13.09 mW | 13.15 mW | E-2 |
| Core-clock skew across the hierarchy, SS | at most 90 ps | 66.6 ps | 68.9 ps | E-2 |
| Top hold buffers | under 3% of cell area | 2.05% | 2.04% | E-2 |
| DRC of the top | M4.W.3 alone, at most 670 markers | 670 | 670 | E-2 |
| Coverage from the patched bench | no lower than 1.1 | 100% lines, 99.4% branches | 100% lines, 99.43% branches | S-7 |
| Mutants caught | at least 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | S-7 |

The patched bench passes its 12 runs on the patched RTL and, in gate-level simulation, on the
patched synthesis and the ECO'd top's final netlist. The released bench, unpatched, passes all
its 12 runs on the patched RTL (`make eco-bench-released`), since a read of 0x044 returns 0
there until an uncorrectable error is seen. The new logic has two cases that no test reaches from
the ports: bit 9 (the beat) is always 0 at a capture, since `INJECT` corrupts only first beats,
and the clear's port-open term changes nothing after a core reset. The sign-off draw put no
mutant there. Release 1.1 has no spare cells, so this is a placement ECO. E-2 and `doc/eco.rst`
give what a metal-only change would need on a next base.

## Release 1.1

Release 1.1 is commit 39cfdaa. It recovers area and power at both levels and restores the margins
of drop, skew and hold, with the function unchanged and the testbench held to its release 1.0.1
form. `make signoff` ran on it in a fresh clone with the lock beside it, an empty build folder and
an empty environment (run S-6 in `runs/`) and exited 0:

* `eba_pool`: **SIGNOFF PASS**, `lock`, `record` and `goals` among the checks passed.
* `eba_top`: SIGNOFF OPEN, with only the pending tool item open (DRC rule M4.W.3, 670 markers,
  above). **The top is not signed off.**
* Own checks: 12 of 12 passed.

`signoff run --release` on each level of the same build gave **SIGNOFF PASS** for `eba_pool` and
SIGNOFF FAIL for `eba_top` on its DRC tool item alone (S-6R), since a release admits no open
item. `make handoff` on the same build wrote every hand-off view of both levels, and CI passed in
20 minutes. The commits after 39cfdaa change only documents, run records, report targets and the
pool power that the top's early drop run assumes.

| Figure | Target of 1.1 | 1.0.1 (S-5) | 1.1 (S-6) | Runs |
|---|---|---|---|---|
| Pool hold buffers, share of its cell area | at most 3% | 7.41% (2,150) | 2.74% (777) | P-6 |
| Pool hold slack, FF and SS | no worse than 1.0.1 | +10.1, +33.3 ps | +14.0, +41.6 ps | P-7 |
| Pool cell area | at most 2,346.7 um2 (-4%) | 2,444.5 um2 | 2,298.4 um2 (-6.0%) | P-7 |
| Top cell area | at most 5,416.2 um2 | 5,416.2 um2 | 5,297.1 um2 (-2.2%) | T-14 |
| Standard-cell power of the block on the workload | at least 10% under 1.0.1 | 32.16 mW | 26.61 mW (-17.3%) | W-1 |
| of which one pool | | 4.40 mW | 3.38 mW (-23%) | W-1 |
| of which the top's own | | 14.54 mW | 13.09 mW (-10.0%) | W-1 |
| Top static drop, VDD and VSS | at most 1.80% each | 1.95%, 1.95% | 1.53%, 1.61% | G-2 |
| Core-clock skew across the hierarchy, SS and FF | at most 90 ps at SS | 94.3, 73.7 ps | 66.6, 46.3 ps | T-14 |
| Top hold slack, FF and SS | no worse than +7.7 ps | +7.7, +26.5 ps | +9.0, +36.4 ps | T-14 |
| Setup slack, pool, top and flat, SS | no worse than +80.3, +41.6, +43.7 ps | +80.3, +41.6, +43.7 ps | +104.4, +60.4, +60.4 ps | P-7, T-14 |

The power saving came from the registers behind the new clock gates (4.16 mW), the hold buffers
(0.79 mW, fewer in the pools and more in the top), the clock tree (0.35 mW) and the hold
multiplexers that the gated flops lost (0.25 mW). The pool's hold buffers fell because its memories are now clocked beside the registers
that write them, hold is repaired once on the extracted routes, and its scan chains run in clock
tree order (P-6). The drop fell with M7 straps over the pools and finer M5 straps over the top's
memories (G-2), and the skew with the pools' clock delay set between the top's registers (T-14).
Every figure that rests on the memories' typical-only views or assumed power is an estimate.

## Release 1.0.1

Release 1.0.1 is commit ffdea6d. `make signoff` ran on it as a new user would run it: in a fresh
clone with the lock beside it, an empty build folder and an empty environment (run S-5 in
`runs/`). In 34 minutes it rebuilt both levels to GDS, ran the sign-off command on each and then
the own checks, and exited 0:

* `eba_pool`: **SIGNOFF PASS**, 29 checks passed, `lock` and `record` among them.
* `eba_top`: SIGNOFF OPEN, 29 checks passed, `lock` and `record` among them, and only the pending
  tool item open (DRC rule M4.W.3, 670 markers, above). **The top is not signed off**: that item
  is a limit of the sign-off command, and the own check `memory-landings` stands in for it.
* Own checks: 12 of 12 passed.

The committed record already held every figure of these layouts at that commit. `signoff run
--release` then ran on each level of the same build (S-5R): **SIGNOFF PASS** for `eba_pool`, and
SIGNOFF FAIL for `eba_top` on its DRC tool item alone (29 checks passed), since a release admits
no open item. `make handoff` on the same build wrote every hand-off view of both levels, which
the Zither-EBA integration notes list, and CI passed on the same commit in 19 minutes. The
commits after ffdea6d change only documents, run records and the figure in the pending item's
reason (670 markers, where it still named T-9's 570).

Against 1.0, release 1.0.1 adds the bench phase `evict_each_position`, which catches the one
surviving mutant that a port could see (run B-1), and narrows the top's `shift` crossing
exceptions to the registers of each clock, so that they no longer cover the scan enables: the
excepted endpoints fall from 18,562 to 316 (runs X-1 and X-2). The integration notes list every
exception with the endpoints that it covers. The layouts, the RTL and the functional constraints
are those of release 1.0.

## Release 1.0

Release 1.0 is commit 741b1fd, run S-4. Its clean `make signoff` rebuilt the same layouts, passed
the pool and failed the top's `record` check alone (with its DRC item open), because the
committed record still held the figures of the top before the RTL change; those figures were
recorded after the release commit (S-4r, commit 6396c66). On that record `signoff run --release`
gave SIGNOFF PASS for `eba_pool` and SIGNOFF FAIL for `eba_top` on its DRC item alone.

The table gives the figures of release 1.1, whose pool and frozen top release 1.2 keeps; the ECO'd
top's figures are in the section on release 1.2.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns (900 MHz) | pool +104.4 ps; top +60.4 ps | S-6, 39cfdaa |
| Hold at FF and SS | no negative slack | pool +14.0 ps; top +9.0 ps | S-6, 39cfdaa |
| Fabric clock | 2.5 ns (400 MHz) | met, in the top's setup and hold above | S-6, 39cfdaa |
| Scan shift | 10 ns (100 MHz) | pool setup +8.30 ns; top +4.67 ns | S-6, 39cfdaa |
| Release to first egress beat | at most 7 cycles | 7 | S-6, 39cfdaa |
| Release to credit word | at most 6 cycles | 6 | S-6, 39cfdaa |
| Ingress, egress cycles a message | at most 2.02 | 2.000, 2.000 (`workload`); 2.000, 2.008 (`all_evicted`); 2.0185, 2.0185 with register accesses in traffic (`regs`) | S-6, 39cfdaa |
| Pool utilization | 52% | 51.6% on the final layout | S-6, 39cfdaa |
| Channels between pools | at most 12 um | 9.83 um, no cells | S-6, 39cfdaa |
| Core-clock skew across the hierarchy | at most 100 ps | 66.6 ps SS, 46.3 ps FF, flat over both levels | S-6, 39cfdaa |
| Flat timing over both levels | no negative slack | setup +60.4 ps at SS; hold +37.7 ps at SS, +11.2 ps at FF | S-6, 39cfdaa |
| SLVT cells | at most 25% | 0% at both levels | S-6, 39cfdaa |
| Hold buffers | under 10% of cell area | pool 2.74%; top 2.05% | S-6, 39cfdaa |
| Static IR drop | 0.5% in a pool, 2.0% in the top | pool 0.18%; top 1.53% VDD, 1.61% VSS (estimates: abstract SRAM power) | S-6, 39cfdaa |
| Withdrawn 256x64 shape | in no netlist | none found | S-6, 39cfdaa |
| Outline | pool at most 11,040 um2, top at most 73,000 um2 | 11,037 um2; 72,997 um2 | S-6, 39cfdaa |
| Cells | pool 44,000, top 30,000 at most | pool 13,028 synthesized, 15,567 placed; top 21,172 synthesized, 28,347 placed | S-6, 39cfdaa |
| Coverage from the top's bench | 90% of lines and branches | 100% lines, 99.4% branches | S-6, 39cfdaa |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | pool 29 of 30, 19 of 20; top 29 of 30, 19 of 20 (survivors and their reasons in B-1 and B-2) | S-6, 39cfdaa |

Figures that rest on the SRAMs' abstract power and typical-only views are estimates. Every
figure is from run S-6, the clean `make signoff` of commit 39cfdaa, whose layouts are those of
runs P-7 (pool) and T-14 (top), figure for figure.

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels,
the patched bench of release 1.2 on the patched RTL, the pool's layout through detailed placement with its own layout and floorplan checks and its
early drop run, the equivalence check of that netlist against the RTL, and the early sign-off
runs of both levels. It takes about 25 minutes on 15 cores. Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in both simulators, logs in `build/sim/` |
| `make model` | the two Murphi protocol models (outside CI, about three minutes) |
| `make place-pool`, `make place-top` | synthesis and layout through detailed placement |
| `make timing-pool`, `make timing-top` | placed timing at both corners |
| `make final-pool views-pool`, `make final-top` | both levels to GDS, and the pool's hand-off views |
| `make signoff` | every level to GDS and the ECO of release 1.2, the sign-off command on the pool, the top and the ECO'd top, then `make own-checks` and `make own-checks-eco` |
| `make eco` | the ECO of release 1.2 on the routed top, to GDS (`make eco-patch` counts the patch alone) |
| `make bench-eco`, `make eco-bench-released` | the patched bench on the patched RTL; the released bench on the patched RTL |
| `make own-checks-eco`, `make eco-layers`, `make picture-eco` | the own checks of the ECO'd top; the layers that the ECO changed; its picture |
| `make handoff` | the hand-off views of the pool and the ECO'd top in `build/handoff/`, with a manifest (`HANDOFF_AS_BUILT=1` takes the layouts as built) |
| `make check-pin-order-pool`, `make check-pin-order-top` | each level's final pins against its pin-order table in `flow/` |
| `make read-path-pool`, `make read-path-top` | the slot read path of each routed level at SS and FF, for the rebanking note |
| `make exception-endpoints-top` | the endpoints that each exception and case analysis of the top's constraints covers on the routed netlist, for the integration notes |
| `make power-breakdown` | each level's power on the workload by kind of cell and by unit, from the last sign-off run |
| `make hold-buffer-groups-pool` | the routed pool's hold buffers grouped by the path that each serves, with its hold slack at FF |
| `make picture-top`, `make picture-pool-route` | pictures of the placed and routed top and of the routed pool, in `doc/images/` |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make early-drop-pool`, `make early-drop-top` | static drop of each supply net on the placed floorplan |

`build/` holds everything that is built. It can be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off,
OpenROAD-flow-scripts with OpenROAD, Verilator, Yosys, KLayout and rumur. The team's own
synthesis, layout, simulation and equivalence tools are reached only through `tools/`, whose
README gives their versions and which step each one runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: operation, units, pipelines, memories, floorplan, clocks, budgets |
| `doc/interface.rst` | ports, registers and every rule that the testbench checks |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/rebanking.rst` | the payload memory's two banks, the bank mux in the read cycle and its slack |
| `doc/integration.rst` | what chip integration needs: clocks, resets, budgets, scan, power, hand-off files, open items |
| `doc/eco.rst` | the ECO flow of release 1.2 on the frozen routed top, and what a metal-only change would need |
| `runs/` | the run table and a record of each run that decided something |
