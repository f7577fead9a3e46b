# Zither-EBA

Zither-EBA is the receive-side eager buffer allocator of one port of a two-port 200G NIC. It
takes 64-byte eager messages from the link layer into four SRAM pools, tells the tag-matching
engine where each one landed, sends a message to host DMA when it is matched or to host overflow
when it has waited too long, and returns the senders' credits through the transmit side. It is
built in ASAP7 for 900 MHz at the slow corner: a top level `eba_top` and one hardened partition
`eba_pool`, placed four times, with 39 SRAM macros in all. Release 1.3 adds a 1 GHz speed grade of
both levels on the same outlines and pin orders, and release 1.4 mends the register port after a
fabric reset in both delivered tops.

![eba_top after routing](doc/images/eba_top_route.png)

The picture is the routed top level of release 1.1 (run T-14 in `runs/`). The four pools sit in a
row, west to east, with the control units and the three top memories at the west end, ingress and
steering in the north band and the egress merge in the south band. `doc/images/eba_pool_route.png`
shows one routed pool (P-7), `doc/images/eba_top-eco_route.png` the routed top of release 1.4
(E-3), `doc/images/eba_top-1ghz_route.png` the grade's (C-7), and `doc/images/eba_top_eco.png` the
cells that the ECO of release 1.2 added (E-2).

## Status

From the release run of 1.4 (run S-10, commit 44d41cf, `make signoff` in a fresh clone, exit 0) and
the runs of S-12, S-13 and S-13R (commit 3e49251, every check again on the layouts of S-10, after
the pools' bench moved into the patched top):

* `eba_pool` and `eba_pool-1ghz`: **SIGNOFF PASS** (29 passed each, S-12), and SIGNOFF PASS under
  the release bars (`signoff run --release`, S-13R). Their design descriptions now bench them
  inside the patched top of release 1.4 with the patched bench, where every bench run passes,
  `resets,reg_resets` among them, with gate-level runs, coverage (100% of lines and branches) and
  mutants (29 of 30, 19 of 20). Until S-12 they benched them inside the frozen top of release 1.1,
  whose fault below kept both pools open on four items.
* `eba_top-eco` (release 1.4, the hand-off at 900 MHz) and `eba_top-1ghz` (the grade): SIGNOFF
  OPEN on one item alone, the DRC tool item below (670 markers each), with 29 checks passed at each
  (S-13): timing in both modes at both corners, clocks, crossings, the RTL and netlist
  comparisons, routing, LVS, power, static IR drop, the bench, gate-level runs, coverage, mutants,
  `levels`, `goals` and `record`. **Neither is signed off.**
* `eba_top` (release 1.1): keeps the fault of the register port after a fabric reset; SIGNOFF OPEN
  on its four items (bench run `resets,reg_resets`, its gate-level runs, coverage and mutants) and
  on the DRC tool item below, with 25 checks passed, `levels` among them (S-13).
* Every M4.W.3 marker is an M4 landing of the pool's supply vias on a memory's supply bar. The
  memories have no layout, and a top's run takes only the top's own memories as their LEF pins, so
  there each landing stands alone. The own check `memory-landings` stands in for this item: every
  one of the pool's 3,130 such landings lies on a bar of its own net, on both pools. The item
  stands in `tb/pending` with its figure for each top, and was tried again in S-10, S-11, S-13
  and S-14 (670 markers at each top, as before).
* Own checks: 12 of 12 on both levels of 1.1, 5 of 5 on `eba_top-eco`, 12 of 12 on the grade.

Known weaknesses: hold slack is thin on the grade (pool +1.6 ps at an input port, top +7.5 ps,
C-1, C-7) and, over both levels in flat timing, on `eba_top-eco` (+3.9 ps at the ingress data
inputs, against +10.4 ps at the top alone and +11.2 ps flat in 1.2): the inputs' budgets count from
the mean clock arrival over the pools' registers too, which the top's own view of the pools does
not have. A hold stage aimed 8 ps higher reached less (E-3). The grade's pool has hold buffers at
2.88% of its cell area against the 3% limit (C-1). A master that drives a transfer in the last two
rising edges of `fabric_clk` before `fabric_rst_n` rises, against AHB-Lite, has it taken and
carried out after the reset on the tops of 1.4; one earlier in the reset is dropped. The grade's
core-clock skew over both levels rose to 89.3 ps at SS (limit 90; 56.0 ps in 1.3) in its new
layout (S-10). No level has spare cells. The error-capture sweep holds every
step to one order of clock edges; it does not sweep the phase itself. Release 1.1's top: its hold slack (+9.0 ps at FF) is thin, and its hold buffers rose from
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

## Release 1.4

Release 1.4 is commit 44d41cf; the commits after it change only documents, records, the reasons of
pending rows, the order in which `make ci` makes the files that its streams share (run CI-4), and
the bench of both pools, which their design descriptions now take from the patched top of 1.4 (run
S-12; no RTL, constraint or layout changed). It mends a fault of the register port and corrects the
interface specification. The mend and its bench are patches in `eco/` that make applies after those
of 1.2 and 1.3.1 (`eco/rtl_fabric_reset.patch`, `eco/tb_fabric_reset.patch`); both delivered tops
carry it.

The fault: the AHB slave's reset is `fabric_rst_n` through a two-flop synchronizer, which held
the slave for two rising edges of `fabric_clk` after `fabric_rst_n` rose. An access whose address
phase came at one of them ended at once with OKAY and was not carried out: a read returned 0 and a
write was lost (the Zither-EBA design review, R-28). The locked bench now fails on it, in its runs
`resets` and `reg_resets`. The mend: the slave takes such an address phase, gives it wait states
and issues it to the core once its reset ends, and the top holds `ahb_hreadyout` high and
`ahb_hresp` OKAY from `fabric_rst_n` itself while it is low. The patched bench adds a write and a
read of `WATERMARK` at the first and the second fabric edge after the release, with the ports
idle and under full traffic; they fail before the mend and pass after it (run B-5), and
`make bench-fabric-reset-before`, a CI step, shows the failure on the RTL of 1.3.1.

The ECO scripts of 1.2 join new registers to the core clock alone, and the mend adds two on
`fabric_clk`, so `eba_top-eco`, the hand-off at 900 MHz, is laid out anew from the patched RTL
with the flow, settings, constraints and pool views of the top of 1.1 (run E-3). The grade's top
`eba_top-1ghz` is laid out anew from the same RTL with its own flow (C-7). On both, the flow's
repair on the routes stopped short of its hold margin, and a hold stage on the routed database
(`make hold-top`, `tools/hold_eco.tcl`) takes it on (E-3, C-7). The ECO's scripts of 1.2
(`eco/eco_top.tcl`, `eco/eco_procs.tcl`, `eco/prepare_netlist.py`, `eco/patch_report.tcl`,
`eco/eco_picture.py`, `tools/eco_netlist.tcl`) stay in the tree, outside the build and CI, and
run at commit b598d5a (release 1.3.1).

**The top of release 1.1 (`eba_top`) keeps the fault and is not signed off on it.** Its RTL is
frozen; its bench run `resets,reg_resets` fails, and with it that run's gate-level runs, coverage
and mutants, each listed in `tb/pending`. Both pools are benched where they stand; their design
descriptions named that frozen top until run S-12, so their sign-off runs failed the same four
items in the top's AHB slave, which no pool holds. They now name the patched top of 1.4 and the
patched bench (the copies that `make eco-sources` writes under `build/eco/src/`, which every step
that hands them to the sign-off command makes first), and both pools pass sign-off (S-12). A master
on the top of 1.1 must put its first address phase at the third rising edge of `fabric_clk` after
the release or later.

The interface specification now states the ingress hold as it is (one table cycle in 128 for a
grant or register access, with ingress held for up to two consecutive cycles; 2.0185 cycles a
message in the bench's run `regs`), the core ports from the third core edge after `core_rst_n`
falls, and eleven rules that it left open (Ports, Messages, Egress, Evictions, Latency and
throughput, Registers, Resets; in the specification, Candidates, Requests and Pool interface).

`make signoff` ran on commit 44d41cf in a fresh clone with the lock beside it, an empty build
folder and an empty environment (run S-10). Every layout came out DEF for DEF as built in the
session (the pools and the top of 1.1 as in S-9).

| Figure | Target | 1.3.1 (S-9) | 1.4 | Runs |
|---|---|---|---|---|
| Access at F1 or F2 after a fabric reset | its own answer | ends at once with OKAY, not carried out | wait states, then its own answer, write carried out | B-5 |
| Bench of `eba_top-eco`, patched | every run | 12 of 12 | 12 of 12 (16 of 16 items), `resets` with the accesses at F1 and F2 | E-3, S-10 |
| Bench of `eba_top-1ghz` at 1.0 ns | every run | 12 of 12 | 12 of 12 (16 of 16 items) | C-7, S-10 |
| Gate-level runs, both tops of 1.4 | every run | 24 of 24 each | 24 of 24 each | S-10 |
| Coverage, both tops of 1.4 | 90% | 100% lines, 99.43% branches | 3 of 3 items each; two points uncovered on `eba_top-eco`, none in the AHB slave | S-10 |
| The RTL before the mend | fails | | `resets` and `reg_resets` fail (2 of 2) | B-5 |
| `eba_top-eco` setup, hold | goals 41.6 and 7.7 ps | +60.4, +9.6 ps (E-2) | +57.9, +10.4 ps | E-3 |
| `eba_top-eco` flat hold over both levels | at least 0 | +11.2 ps | +3.9 ps | E-3 |
| `eba_top-eco` cell area, standard-cell power | at most 5,416.2 um2, 14.54 mW | 5,321.1 um2, 13.15 mW | 5,286.1 um2, 13.18 mW | E-3 |
| `eba_top-eco` hold buffers | under 3% | 2.04% | 1.42% | E-3 |
| `eba_top-1ghz` setup, hold | at least 0 | +23.7, +5.3 ps | +46.2, +7.5 ps | C-7 |
| `eba_top-1ghz` cell area, standard-cell power | at most 5,853 um2, 16.07 mW | 5,256.3 um2, 14.38 mW | 5,309.1 um2, 14.52 mW | C-7 |
| Mutants, both tops of 1.4 | at least 85% and 70% | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 (another draw, since the RTL changed) | S-10 |
| DRC of `eba_top-eco`, `eba_top-1ghz` | M4.W.3 alone | 670, 865 markers | 670, 670 markers, M4.W.3 alone; the same in DRC alone again, in S-13 and in DRC alone in S-14 | S-10, S-11, S-13, S-14 |
| Flat timing of the grade over both levels | at least 0; skew at most 90 ps | +26.0, +3.1 ps; 56.0 ps | +42.6, +7.6 ps; 89.3 ps at SS, 75.2 at FF | S-10 |
| Sign-off of both pools | SIGNOFF PASS | PASS (S-9) | OPEN on the four items of the frozen top's fault (S-10); **PASS**, benched in the patched top (S-12), and PASS with `--release` (S-13R) | S-10, S-12, S-13R |
| `levels` at the three tops | passes | passes (S-9) | open on the pools (S-10); passes (S-12, S-13) | S-10, S-12, S-13 |
| Sign-off of `eba_top-eco`, `eba_top-1ghz` | SIGNOFF PASS | OPEN on the DRC tool item alone | OPEN on the DRC tool item alone, 29 passed each (S-13) | S-13 |
| `make signoff` in a fresh clone | exit 0 | 138 minutes, 38.7 GB | 219 minutes, 33.4 GB | S-10 |
| `make ci` in a fresh clone | about 20 minutes | 994 s, 15 of 15 steps | 1,358 s, 16 of 16 steps in eight streams; 1,154 s with the pools in the patched top; 1,679 s beside three DRC runs | CI-4, CI-5, CI-6 |

The mutant survivors are `u_regs.u_ahb` capturing the write data in states other than ISSUE
(AHB-Lite holds `ahb_hwdata` through the data phase, and the core has taken it before the slave
leaves WAIT, so no legal master sees it) and, as before, the release unit's quiet term (B-1). The
draw of 1.3.1 had the egress `second_due` survivor in place of the first.

`make signoff` lays out both levels of 1.1, `eba_top-eco` with its hold stage and both levels of
the grade with the top's hold stage, and signs off all five in two streams; `make handoff` hands
off the pool and `eba_top-eco`, and the grade in `build/handoff/1ghz/`.

## Release 1.3.1

Release 1.3.1 is commit b598d5a. It mends the fault of the patched bench that kept the 1 GHz
grade's top from sign-off in 1.3, and changes no layout: all five layouts come out DEF for DEF as
in 1.3.

The sweep of the run `ecc,error_capture`, which checks a clearing write of `ECC_ERR_AT` against an
error beat in its own core cycle, waited for a phase of the two clocks that fitted a 1.111 ns core
period alone. Each of its steps now waits for an address phase that meets one order of fabric and
core edges over the sweep's span, chosen from the two periods, so that it runs at any ratio; the
fix is `eco/tb_sweep.patch`, applied after `eco/tb.patch`, and the released bench is unchanged. It
passes at 34 core periods from 0.95 to 1.25 ns with two seeds (the bench of 1.2 failed 16 of those
68 runs) and fails on the design's same-cycle rule inverted either way (run B-4).

`make signoff` ran on it in a fresh clone with the lock beside it, an empty build folder, an
empty environment and nothing else on the machine, and exited 0 after 138 minutes, with memory in
use peaking at 38.7 GB (run S-9). It now lays out and signs off release 1.2 and the grade in two
streams side by side. All five layouts came out as in 1.3, DEF for DEF, and so did their figures.

* `eba_pool` and `eba_pool-1ghz`: **SIGNOFF PASS** (29 passed each).
* `eba_top-1ghz`: SIGNOFF OPEN on the DRC tool item alone (865 markers of M4.W.3, every one on a
  pool memory; `memory-landings` passes), with 29 checks passed: bench (all twelve runs at 1.0 ns,
  `ecc,error_capture` among them), gate-level runs on both netlists, coverage, mutants, slack,
  clocks, equivalence, LVS, IR, `levels`, `goals` and `record` among them. **The grade's top is
  not signed off**, on the tool item alone.
* `eba_top` and `eba_top-eco`: SIGNOFF OPEN on the same DRC tool item alone (670 markers each), as
  in 1.2, with 29 and 30 checks passed.
* Own checks: 12 of 12, 5 of 5 on the ECO'd top, 12 of 12 on the grade.

`signoff run --release` gave **SIGNOFF PASS** for both pools and SIGNOFF FAIL for the three
tops, each on the DRC tool item alone, since a release admits no open item (S-9R). `make handoff` wrote the views of 1.2 into `build/handoff/` and those of the grade
into `build/handoff/1ghz/` (168 s, both manifests naming b598d5a as clean).

| Figure | Target | 1.3 (S-8) | 1.3.1 (S-9) | Runs |
|---|---|---|---|---|
| Layouts of the five configurations | as 1.3 | P-7, T-14, E-2, C-1, C-6 | the same, DEF for DEF | S-9 |
| Bench on the grade's top at 1.0 ns | every run | 11 of 12 | 12 of 12, on the RTL and both netlists | B-4, S-9 |
| Coverage, grade's top | no lower than `eba_top-eco` | not run | 100% lines, 99.43% branches | S-9 |
| Mutants, grade's top | at least 29 of 30, 19 of 20 | not run | 29 of 30, 19 of 20 | S-9 |
| Bench, coverage and mutants of `eba_top-eco` | as 1.2 | 12 of 12; 100%, 99.43%; 29 of 30, 19 of 20 | the same | S-9 |
| The sweep alone, 34 core periods, two seeds | every run | 52 of 68 | 68 of 68 | B-4 |
| The sweep on the inverted rules, 1.0 and 1.111 ns | every run fails | | 4 of 4 fail | B-4 |
| The grade's slack, area, power, drop, skew | as 1.3 | see Release 1.3 | unchanged (same layouts) | S-9 |
| DRC of the three tops | M4.W.3 alone | 670, 670, 865 markers | 670, 670, 865 markers, M4.W.3 alone | S-9 |
| CI on 15 cores, nothing else running | about 20 minutes | 42 minutes (landing of 1.3) | 17 minutes (994 s), 15 of 15 steps, in seven streams | CI-2 in S-9 |

## Release 1.3

Release 1.3 is commit 8b83bce. It adds a speed grade of both levels with the core clock at 1.0 ns
(1 GHz), so that one message in and one out every two cycles gives 256 Gb/s each way. The grade has
the function of release 1.2, the same outlines and the same pin orders at both levels, and sits
beside the released designs, which build and sign off as before. Its configurations are
`signoff/eba_pool-1ghz.toml` and `signoff/eba_top-1ghz.toml`, its constraints
`constraints/eba_*-1ghz*.sdc`, and its flow variants `flow/eba_pool-1ghz/` and
`flow/eba_top-1ghz/`, which reuse the frozen scripts of 1.1 and add only what the grade changes
(`flow/grade_1ghz.mk`). The integration notes say how the grade's constraints differ.

The grade closed at the first layout but for three misses (run F-1): the pool's hold buffers, the
pool's pin order, and the patched bench's run `ecc,error_capture`. The pool takes no SLVT, keeps
1.1's pin places, and aims its route hold repair 8 ps above zero (C-1). The top may take SLVT in
repair, aims its hold repair 26 ps above zero, and puts a delay cell on each register that a pool
output drives directly and behind each match release input (C-2 to C-6). The bench's sweep waits
for a phase between the two clocks that a 1.0 ns core period never gives. That is a fault of the
frozen bench, not of the design, and it is listed, not mended (B-3).

`make signoff` ran on it in a fresh clone with the lock beside it, an empty build folder and an
empty environment (run S-8 in `runs/`). It rebuilt every layout as before, DEF for DEF, and failed
after 173 minutes, because the kernel killed the frozen top's run when memory ran out with four
heavy runs on the machine. That top's release run on the same build ran every check (S-8R):

* `eba_pool`: **SIGNOFF PASS**, and `eba_top-eco` SIGNOFF OPEN on the pending DRC tool item
  alone, as in 1.2. `eba_top`'s run was killed; its release run failed on that item alone, with
  29 checks passed (S-8R).
* `eba_pool-1ghz`: **SIGNOFF PASS** (29 passed, `record` and `goals` among them), also with
  `--release`.
* `eba_top-1ghz`: SIGNOFF OPEN on the DRC tool item (865 markers of M4.W.3, every one on a pool
  memory) and on the bench, coverage, mutant and gate-level items of run B-3, with 25 checks
  passed, slack, clocks, equivalence, LVS, IR, `levels`, `goals` and `record` among them.
  **The grade's top is not signed off.**
* Own checks: 12 of 12, 5 of 5 on the ECO'd top, and 12 of 12 on the grade, flat timing over both
  levels at 1.0 ns among them.

`signoff run --release` gave **SIGNOFF PASS** for both pools and SIGNOFF FAIL for the three tops,
each on its open items alone (S-8R). `make handoff` wrote the views of 1.2 into `build/handoff/`
and those of the grade into `build/handoff/1ghz/` (139 s, both manifests naming 8b83bce as clean).

| Figure | Target of the grade | 1.2 at 900 MHz | 1.3 grade at 1 GHz | Runs |
|---|---|---|---|---|
| Pool setup slack, SS | at least 0 | +104.4 ps | +58.3 ps | C-1, S-8 |
| Pool hold slack, FF | at least 0 | +14.0 ps | +1.6 ps | C-1, S-8 |
| Top setup slack, SS | at least 0 | +60.4 ps | +23.7 ps (core reset bound); +38.7 ps next (`egr_ready` into the release unit) | C-6, S-8 |
| Top hold slack, FF | at least 0 | +9.6 ps | +5.3 ps | C-6, S-8 |
| Flat setup and hold over both levels | at least 0 | +60.4 ps, +11.2 ps | +26.0 ps, +3.1 ps | C-6, S-8 |
| Core-clock skew across the hierarchy, SS | at most 90 ps | 68.9 ps | 56.0 ps (42.5 ps at FF) | C-6, S-8 |
| SLVT cells, pool and top | at most 25% of cells | 0%, 0% | 0%, 2.9% | C-1, C-6, S-8 |
| Hold buffers, pool and top | under 3% of cell area | 2.74%, 2.04% | 2.88%, 1.13% (delay cells included) | C-1, C-6, S-8 |
| Cell area, pool and top | at most 2,528 and 5,853 um2 | 2,298.4, 5,321.1 um2 | 2,298.9, 5,256.3 um2 | C-1, C-6, S-8 |
| Standard-cell power of the block on the workload | at most 32.6 mW | 26.67 mW | 29.37 mW (pool 3.75, top 14.38) | S-8 |
| Top static drop | within its 2.0% share | 1.61% | 1.71% VDD, 1.80% VSS | S-8 |
| Pool read cycle, setup at SS (estimate) | | +619.9 ps | +501.2 ps | C-1 (rebanking note) |
| Pin order, pool and top | 1.1's tables | kept | kept, 658 and 778 pins | C-1, C-6 |
| Utilization, channels, pin sides, layers, scan chains | as 1.1 | pass | pass, chains of 2,567 flops | S-8 |
| Bench on the top, patched bench | every run | 12 of 12 | 11 of 12 (B-3) | B-3, S-8 |
| Mutants, pool | no lower than 1.2 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; coverage 100% lines and branches | C-1, S-8 |
| Coverage and mutants, top | no lower than 1.2 | 100%, 99.43%; 29 of 30, 19 of 20 | not run: they need the run of B-3 | B-3 |
| DRC of the top | M4.W.3 alone | 670 markers | 865 markers, M4.W.3 alone, all on pool memories | S-8 |

Figures through a memory rest on typical-only views and the specification's assumed memory power,
and are estimates.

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

It runs, in eight streams side by side with their logs in `build/ci_logs/`: the sign-off
command's lock, design, bench, coverage and mutant checks on each level; the patched bench on the
patched RTL; the error-capture sweep at 34 core periods and two seeds; the same sweep on the two
inverted rules for a clear and an error in one cycle; the patched bench's runs `resets` and
`reg_resets` on the RTL before the mend of release 1.4, where both must fail; the pool's layout through
detailed placement with its own layout and floorplan checks, its early drop run, the equivalence
check of that netlist against the RTL and the early sign-off runs of both levels; and the early
sign-off runs of both levels of the 1 GHz grade. Each sign-off run of a bench takes eight cores. It
ends with a table of each step's time, and fails if any step failed. The files that several
streams read (the platform copy, the patched sources and the sweep's list of files) are made
before the streams start. CI's time is in run CI-5 (1,154 s, 16 of 16 steps). Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in both simulators, logs in `build/sim/` |
| `make model` | the two Murphi protocol models (outside CI, about three minutes) |
| `make place-pool`, `make place-top` | synthesis and layout through detailed placement |
| `make timing-pool`, `make timing-top` | placed timing at both corners |
| `make final-pool views-pool`, `make final-top` | both levels to GDS, and the pool's hand-off views |
| `make signoff` | every level to GDS (1.1, the top of 1.4 and the 1 GHz grade), the sign-off command on all five configurations, and `make own-checks`, `make own-checks-eco` and `make own-checks-1ghz`, in two streams side by side (1.1 and the top of 1.4; the grade), logs in `build/signoff_logs/` |
| `make grade-1ghz` | both levels of the 1 GHz grade to GDS; `make place-pool-1ghz`, `make place-top-1ghz`, `make timing-pool-1ghz` and the like take one level to one stage |
| `make signoff-1ghz`, `make own-checks-1ghz` | the sign-off command on the grade's two configurations; the own checks on the grade |
| `make read-path-pool-1ghz`, `make path-classes-top-1ghz` | the grade pool's read path; the worst path of each class of the grade's top |
| `make bench-error-capture-periods` | the patched bench's run `error_capture` alone at 34 core periods and two seeds; with `SWEEP_BENCH=build/eco/sweep/before/eba_tb`, the bench of 1.2 without the sweep's fix (runs B-3, B-4) |
| `make bench-error-capture-mutants` | the same run on a copy of the patched RTL whose rule for a clear and an error beat in one cycle is inverted two ways, where it must fail (run B-4) |
| `make eco` | the top of release 1.4 (`eba_top-eco`): the patched RTL, synthesized and laid out to GDS with the flow of 1.1 in `build/eba_top-eco/` (run E-3) |
| `make bench-eco`, `make eco-bench-released` | the patched bench on the patched RTL; the released bench on the patched RTL |
| `make bench-fabric-reset-before` | the patched bench's runs `resets` and `reg_resets` on the RTL without the mend of release 1.4, where both must fail (run B-5) |
| `make own-checks-eco`, `make picture-eco` | the own checks of the top of release 1.4; its picture |
| `make handoff` | the hand-off views of the pool and the top of release 1.4 in `build/handoff/`, and those of the 1 GHz grade in `build/handoff/1ghz/`, each with a manifest (`HANDOFF_AS_BUILT=1` takes the layouts as built) |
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
| `doc/eco.rst` | the changes after release 1.1 and how make builds them, the ECO of release 1.2 on the frozen routed top, and what a metal-only change would need |
| `runs/` | the run table and a record of each run that decided something |
