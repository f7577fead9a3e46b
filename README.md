# Zither-EBA

Zither-EBA is the receive-side eager buffer allocator of one port of a two-port 200G NIC. It
takes 64-byte eager messages from the link layer into four SRAM pools, tells the tag-matching
engine where each one landed, sends a message to host DMA when it is matched or to host overflow
when it has waited too long, and returns the senders' credits through the transmit side. It is
built in ASAP7 for 900 MHz at the slow corner: a top level `eba_top` and one hardened partition
`eba_pool`, placed four times, with 39 SRAM macros in all.

![eba_top after routing](doc/images/eba_top_route.png)

The picture is the routed top level (run T-9 in `runs/`). The four pools sit in a row, west to
east, with the control units and the three top macros at the west end, ingress and steering in
the north band and the egress merge in the south band.

## Status

The design is not signed off. Both levels are laid out from the frozen RTL, routed to GDS and
put through a whole sign-off run:

* `eba_pool`: **SIGNOFF PASS** (run P-5).
* `eba_top`: SIGNOFF OPEN in run T-9, on one item of the pending list, which is a limit of the
  sign-off command. Timing, clocks, crossings, the RTL and netlist comparisons, routing, LVS,
  power, static IR drop, gatesim and mutants pass. DRC rule M4.W.3 marks 570 M4 landings of
  the pool's supply vias on its memories' supply bars. The memories have no layout, and the
  top's run takes only the top's own memories as their LEF pins, so there each landing stands
  alone. The own check `memory-landings` stands in for this item: every one of the pool's 3,130
  such landings lies on a bar of its own net.

Every open item stands in `signoff/pending` with its figure. The RTL is frozen (see the
specification, RTL freeze), and each level's die and core outline is recorded in the
specification's Floorplan section. `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command on each and then the own checks (runs S-2 and S-3: the same layouts
and figures, in 34 minutes, all eleven own checks passing). Setup, hold and the top's drop pass with little margin (10 ps, 3 ps
and 0.05 points).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns (900 MHz) | pool +80.3 ps; top +9.9 ps | P-5; T-9 |
| Hold at FF and SS | no negative slack | pool +10.1 ps; top +2.6 ps | P-5; T-9 |
| Fabric clock | 2.5 ns (400 MHz) | met, in the top's setup and hold above | T-9 |
| Scan shift | 10 ns (100 MHz) | pool setup +8.39 ns; top +4.78 ns | P-5; T-9 |
| Release to first egress beat | at most 7 cycles | 7 | bench `latency` |
| Release to credit word | at most 6 cycles | 6 | bench `latency` |
| Ingress, egress cycles a message | at most 2.02 | 2.000, 2.0015 (`workload`); 2.001, 2.005 (`all_evicted`) | bench |
| Pool utilization | 52% | 52.0% at placement | O-3 |
| Channels between pools | at most 12 um | 9.83 um, no cells | O-3 |
| Core-clock skew across the hierarchy | at most 100 ps | 92.4 ps SS, 77.9 ps FF, flat over both levels | O-3 |
| Flat timing over both levels | no negative slack | setup +6.1 ps at SS; hold +12.1 ps at SS, +2.6 ps at FF (both modes) | O-3 |
| SLVT cells | at most 25% | 0% at both levels | O-3 |
| Hold buffers | under 10% of cell area | pool 7.4%; top 9.5% | O-3 |
| Static IR drop | 0.5% in a pool, 2.0% in the top | pool 0.15%; top 1.94% VDD, 1.95% VSS (estimates: abstract SRAM power) | P-5; T-9 |
| Early static drop on the placed floorplan | as above | pool 0.29%; top 1.53% VDD, 0.92% VSS (typical toggle rate, pools at 72.4 mW) | O-3 |
| Withdrawn 256x64 shape | in no netlist | none found | O-3 |
| Cells | pool 44,000, top 30,000 at most | pool 13,640 synthesized, 17,495 placed; top 23,050 synthesized, 35,716 placed | P-5; T-9 |
| Coverage from the top's bench | 90% of lines and branches | 99.8% lines, 99.2% branches | T-9 |
| Mutants caught | as the limits require | pool 28 of 30; top 29 of 30 (survivors listed in T-9) | P-5r; T-9r |

Figures that rest on the SRAMs' abstract power and typical-only views are estimates. The bench
figures are from the bench of this commit; the layout figures name their runs in `runs/`.

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels,
the pool's layout through detailed placement with its own layout and floorplan checks and its
early drop run, the equivalence check of that netlist against the RTL, and the early sign-off
runs of both levels. It takes about 16 minutes on 15 cores. Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in both simulators, logs in `build/sim/` |
| `make model` | the two Murphi protocol models (outside CI, about three minutes) |
| `make place-pool`, `make place-top` | synthesis and layout through detailed placement |
| `make timing-pool`, `make timing-top` | placed timing at both corners |
| `make final-pool views-pool`, `make final-top` | both levels to GDS, and the pool's hand-off views |
| `make signoff` | every level to GDS, the sign-off command on both, then `make own-checks` |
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
| `runs/` | the run table and a record of each run that decided something |
