# Zither-EBA

Zither-EBA is the receive-side eager buffer allocator of one port of a two-port 200G NIC. It
takes 64-byte eager messages from the link layer into four SRAM pools, tells the tag-matching
engine where each one landed, sends a message to host DMA when it is matched or to host overflow
when it has waited too long, and returns the senders' credits through the transmit side. It is
built in ASAP7 for 900 MHz at the slow corner: a top level `eba_top` and one hardened partition
`eba_pool`, placed four times, with 39 SRAM macros in all.

![eba_top after routing](doc/images/eba_top_route.png)

The picture is the routed top level (run T-7 in `runs/`). The four pools sit in a row, west to
east, with the control units and the three top macros at the west end, ingress and steering in
the north band and the egress merge in the south band.

## Status

The design is not signed off. Both levels have been synthesized at full size, routed to GDS and
put through a whole sign-off run:

* `eba_pool`: SIGNOFF OPEN in run P-4g, on the mutant score alone. The bench has since caught
  28 of 30 pool mutants (CI), so that item now passes; the whole run has not been repeated.
* `eba_top`: SIGNOFF FAIL in run T-7. Timing, clocks, DRC, LVS, routing, power, gatesim and
  mutants pass. Static IR drop (3.25% VDD, 3.69% VSS against 2.0%) is unmet. The sign-off
  comparison with the RTL found a loop in the descriptor unit's RTL, which is now fixed in the RTL;
  the routed top predates that fix and must be laid out again. The pools' scan inputs are wired
  differently in the RTL and the layout.
* Flat timing over both levels, a check of our own, misses setup by 357 ps and hold by 329 ps
  at the slow corner, although each level meets timing alone (run O-1). The cause is not yet
  found.

Every open item stands in `signoff/pending` with its figure. `make signoff` has not yet been run
from a clean checkout. The RTL is frozen (see the specification, RTL freeze). Each level's die
and core outline is recorded in the specification's Floorplan section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns (900 MHz) | pool +110.7 ps; top +1.0 ps | P-4g; T-7 |
| Hold at FF and SS | no negative slack | pool +10.1 ps; top +8.8 ps | P-4g; T-7 |
| Fabric clock | 2.5 ns (400 MHz) | met, in the top's setup and hold above | T-7 |
| Scan shift | 10 ns (100 MHz) | pool setup +8.39 ns | P-4g |
| Release to first egress beat | at most 7 cycles | 7 | bench `latency` |
| Release to credit word | at most 6 cycles | 6 | bench `latency` |
| Ingress, egress cycles a message | at most 2.02 | 2.000, 2.0015 (`workload`); 2.001, 2.005 (`all_evicted`) | bench |
| Pool utilization | 52% | 52.0% at placement (54.3% after tree and repair) | P-4g |
| Channels between pools | at most 12 um | 9.83 um, no cells | O-1 |
| Core-clock skew across the hierarchy | at most 100 ps | 79.0 ps SS, 58.8 ps FF, flat over both levels | O-1 |
| Flat timing over both levels | no negative slack | setup -357.0 ps, hold -329.3 ps at SS, **unmet**, not yet diagnosed | O-1 |
| SLVT cells | at most 25% | 0% at both levels | O-1 |
| Hold buffers | under 10% of cell area | pool 7.9%; top 8.0% | P-4g; T-7 |
| Static IR drop | 0.5% in a pool, 2.0% in the top | pool 0.26%; top 3.25% VDD, 3.69% VSS, **unmet** (estimates: abstract SRAM power) | P-4g; T-7 |
| Withdrawn 256x64 shape | in no netlist | none found | O-1 |
| Cells | pool 44,000, top 30,000 at most | pool 13,640 synthesized, 17,692 placed; top 22,930 synthesized | P-4g; T-7 |

Figures that rest on the SRAMs' abstract power and typical-only views are estimates. The bench
figures are from the bench of this commit; the layout figures name their runs in `runs/`.

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels,
the pool's layout through detailed placement with its own layout and floorplan checks, the
equivalence check of that netlist against the RTL, and the early sign-off runs of both levels.
It takes about 15 minutes on 15 cores. Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in both simulators, logs in `build/sim/` |
| `make model` | the two Murphi protocol models (outside CI, about three minutes) |
| `make place-pool`, `make place-top` | synthesis and layout through detailed placement |
| `make timing-pool`, `make timing-top` | placed timing at both corners |
| `make final-pool views-pool`, `make final-top` | both levels to GDS, and the pool's hand-off views |
| `make signoff` | every level to GDS, the sign-off command on both, then `make own-checks` |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |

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
| `runs/` | the run table and a record of each run that decided something |
