# Ratline-BDE

Ratline-BDE is the design-memory backdoor engine of the emulator compute
chip. While an emulated design runs, the host loads, dumps and patches its
memories through remote memory access (RMAP) packets, and the engine issues
each word access in a bank slot that the compiled schedule leaves idle. The
block is a top (`bde`) and eight placed copies of one lane partition
(`bde_lane`), one lane for each compute cluster, with six
`fakeram_256x128` SRAMs, built in ASAP7 at a 1.0667 GHz core clock.

![Routed top with its eight lanes](runs/bde_final.png)

The documents are in `doc/`: the specification (`doc/plan.rst`), the
interface that the testbench is written from (`doc/interface.rst`), the
review table (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`). Every run that decided something has a record in
`runs/`.

## Status

The design is **not signed off**. The open items stand in `signoff/pending`
with their figures; the table below gives each target and the run that
measured it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 3% uncertainty | no negative slack | lane +77.1 ps; top -5.6 ps on two divider enables | lane sign-off, `runs/06`; top sign-off, `runs/07` |
| Hold at SS and FF | no negative slack | lane +6.1 ps (shift, FF); top -21.7 ps at lane bank pins (func, FF) | `runs/06`, `runs/07` |
| Skew in a domain and at each crossing | 100 ps | lane 68 ps, crossing pairs 73 ps; top 27 ps, pairs 77 ps (SS) | `runs/06`, `runs/07` |
| Insertion from `clk_core` at SS | 595 ps core, 714 ps divided | 684 ps core, 730 ps div2, 798 ps div4 | `runs/07` |
| SLVT share of instances | at most 32% | 0.9% over the engine (placed netlists) | `scripts/slvt_share.py` |
| Top outline | 2:1 | 511.0 x 255.5 um | `runs/03` |
| Lane outline, starting utilization | 3:2, 58% | 106.76 x 72.09 um, 57.8% | `runs/02` |
| Channels between lanes | at most 12 um | 11.6 um | `runs/03` |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | `runs/06`, `runs/07` |
| Static IR drop | 1% lane, 2% top | lane 0.40% at 13.1 mW; top 1.15% (own estimate, lanes not loaded) | `runs/06`, `runs/07` |
| Sustained 256-byte writes | at most 9.0 `clk_div4` cycles a write | 8.98 | bench, `runs/04` |
| Lane size | 24,000 instances (ceiling 48,000) | 24,253 cells at `QUEUE_DEPTH` 16 | `runs/01` |
| Top's own logic | 17,000 planned, ceiling 34,000 | 32,654 cells | `runs/05` |
| Coverage | 90% of lines and branches | lane 99.0% and 98.6% | `runs/06` |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 and control passing, on each level | `signoff/pending` |
| DRC, LVS | no error beyond a stock block's | lane clean; top LVS clean, DRC not run | `runs/06`, `runs/07` |

The lane's whole sign-off run fails only on mutants and on a gate-level
simulation fault of the testbench that has since been fixed. The top's run
is incomplete and misses hold at the lane bank pins, insertion delay, and
its power and IR checks.

The RTL is not frozen yet. The next work is a lane ECO that widens the bank
ports' hold windows and drops the lane's root delay buffers, so that the top
can meet hold at the bank pins and the 595 and 714 ps insertion targets,
hold repair in mode `shift` at the top, a whole top run with the workload
power of the lanes at their M6 pins, flat timing on the routed netlists,
and tests for the remaining mutants.

## Building and testing

The installed `signoff` command is the project's sign-off and is required,
as are the team's synthesis, place-and-route, simulation and equivalence
tools (versions and which tool runs each step are in `tools/README.rst`),
OpenROAD, Yosys, Verilator and KLayout. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
| --- | --- |
| `make test` | the CI checks: sign-off of the RTL, testbench and mutants on both levels, the lane flow through global placement with its constraint, supply and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make bench` | the twelve testbench runs in the simulator (`make bench-verilator` in Verilator) |
| `make model` | the message and lane pipeline models |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level |

`build/` is a scratch folder. Every stage is redone when the content of its
inputs changes, and everything rebuilds from the committed files.
`designs/*.json` are written by `scripts/write_designs.py` from the RTL file
lists.
