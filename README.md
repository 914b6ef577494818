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

Release 1.0 is built from commit `dac9924`. Its release run (`runs/17`)
ran `make signoff` and then `make views` in a clean clone of that commit,
with an empty build folder and eight threads. Every figure below comes
from that run unless a row names another. The commits after `dac9924`
change documents and run records only.

The lane (`bde_lane`) is **signed off**: its whole sign-off run ends in
SIGNOFF PASS with 27 checks. The top (`bde`) is **not signed off**. Its
whole sign-off run ends in SIGNOFF FAIL with 26 checks passed. The one
failure is the record check: the power and wire length recorded in
`runs/signoff.csv` came from the run-12 layouts, and the release layouts
moved them by 5.9% and 3.9%. Nothing in the design fails there. Both
figures were recorded anew from a partial run on the same layouts, which
no whole run has compared yet (`runs/17`). The two items left open are
rows of `signoff/pending` that start with 'tool:', and a check of our own
stands in for each:

* parasitics and electrical's port buffers, on the 7,688 bank ports. The
  floorplan puts every lane bank pin on the die edge, and each top bank
  port lies on the lane pin it is wired to, so those nets have no wire and
  no top cell. The lane buffers and registers each bank pin itself, which
  the lane's own sign-off passes. `make top-floorplan-check` holds every
  bank port to its one lane pin with no wire between them. Both rows fail
  in the same way in this run as under earlier versions of the command.

The clocks rule that the divider's nine root flops broke in the last
whole run (`runs/15`) now passes. Only the divider's two phase flags and
two gate-enable flops are clocked apart, on a branch of their own behind
the divider's gates, and the clocks check passes all 28 items, with the
top's `clk_core` port registers at most 17.0 ps from their clock's mean
against 46.9 ps (`runs/16`, `runs/17`).

The project's flat timing across both levels misses by 1.5 ps. In mode
`func` at SS, three `return_data` inputs of lane 2 miss setup, and every
other case passes (`runs/16`, `runs/17`). The bank windows of the lanes
are a few ps wide across SS and FF, and the lane clock branches of the
east half don't track those of the west half across corners, so each
rebuild of the top moves the margins by a few ps. A hand-built tree with
matched branches was tried and not taken (`runs/16`).

### RTL freeze

The RTL is frozen at commit `98103d2`, the last change under `rtl/`. Every
layout and run recorded since is built from it. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in
`runs/` with it.

As built: the top's die is 511.248 x 255.624 um (130,687 um²), 2:1, with
four lanes on each long edge and channels of 11.988 um; each lane is
106.812 x 72.090 um (7,700 um²), 3:2, with its core at 104.652 x 69.930 um.

### Targets

Timing is at the SS corner in mode `func` unless a row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 3% uncertainty | no negative slack | lane +38.9 ps; top +7.3 ps | both whole sign-offs, `runs/17` |
| Hold at SS and FF | no negative slack | lane +4.8 ps (FF); top +7.5 / +7.4 / +6.2 ps at SS / TT / FF | same |
| Skew in a domain, flat | at most 100 ps at SS, TT, FF | 75.7 ps (clk_core, SS) | `make clock-report`, `runs/17` |
| Skew between the two sides of a crossing, flat | at most 100 ps at SS, TT, FF | 89.2 ps (top clk_div2 to clk_core, SS) | `make clock-report`, `runs/17` |
| Bank-port registers against the clk_core mean | within 30 ps | 8.1 ps (SS), 5.2 (TT), 6.0 (FF) | `make clock-report`, `runs/17` |
| Clock-pin slew at TT | at most 60 ps (sign-off's bar for the kit) | 48.6 ps flat (an SRAM clock pin); 25.4 ps in the top's sign-off | `make clock-report`, top sign-off, `runs/17` |
| Registers on port paths against their clock's mean | within 5% of the period at SS, TT and FF | lane pass; top pass, `clk_core` 17.0 / 16.0 / 15.5 ps at SS / TT / FF | both sign-offs, `runs/16`, `runs/17` |
| Insertion from `clk_core` at SS, flat | 595 ps core, 714 ps divided, mean within 5% | 609.9 ps clk_core, 693.4 ps clk_div2, 688.2 ps clk_div4 | `make clock-report`, `runs/17` |
| Flat timing across both levels, both modes, SS and FF | no negative slack | **miss**: `func` setup -1.5 ps at SS (3 inputs of lane 2), hold +7.2 ps (SS) and +1.6 ps (FF); `shift` hold +15.2 and +1.8 ps; inside the lanes setup +29.6 ps, hold +4.8 ps | `make flat-timing`, `runs/17` |
| SLVT share of instances over the engine | at most 32% | 20.32% of 329,400 | `make slvt-share`, `runs/17` |
| Scan shift through every chain; four-state check after reset | pass | pass: the lane's 8 chains, and the top's 80 (16 of its own, 8 in each lane) | `make scan-shift four-state`, `runs/17` |
| Top outline, channels | 2:1, at most 12 um | 511.248 x 255.624 um, 11.988 um | `make top-floorplan-check`, `runs/17` |
| Top constraints on the final layout, both modes | no SDC warning, no check_setup finding, no unconstrained endpoint | pass in both modes | `make top-constraints-check`, `runs/17` |
| Lane outline, utilization | 3:2, 58% at the floorplan | 106.812 x 72.090 um; 57.8% at the floorplan, 69.8% routed | lane sign-off, `runs/02`, `runs/17` |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | both sign-offs |
| Static IR drop | 1% lane, 2% top | lane 0.78%; top 1.13% on VSS, 1.11% on VDD (estimate, as the SRAM has a typical view only) | both sign-offs, `runs/17` |
| Power | 3 mW a SRAM | lane 15.23 mW; top 160.1 mW with each lane at 15.23 mW (estimate, as above) | both sign-offs, `runs/17` |
| DRC, LVS | no class of error beyond a stock block's | lane and top clean | both sign-offs, `runs/17` |
| Sustained 256-byte writes | at most 9.0 `clk_div4` cycles a write | 8.98 | bench, `runs/04`, `runs/17` |
| Lane size | 24,000 instances (ceiling 48,000) | 24,204 cells from synthesis | lane sign-off |
| Top's own logic | 17,000 planned, ceiling 34,000 | 32,570 cells from synthesis | top sign-off, `runs/17` |
| Whole engine | about 209,000 instances | 226,107 logic cells from synthesis, the lane counted eight times | top sign-off (levels), `runs/17` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 99.5% and 99.2%; toggles 91.1% (`runs/10`) | both sign-offs, `runs/17` |
| Mutants | 26 of 30, 14 of 20 control | lane 28 and 20 with its port testbench (27 and 18 by the top's testbench alone, which binds at a release); top 30 and 20; lane 5 and 19 proved equivalent | both sign-offs, `runs/10`, `runs/17` |

Flat timing is the project's own view across the hierarchy. Its port
budgets count from the register nearest the mean clock arrival, which lies
in one of the lanes, while sign-off times the top with the lanes as
Liberty models and one of the top's own registers as the reference. On the
layouts before the pads the flat view missed bank hold by up to 7.8 ps
with a lane register as reference and passed with the top's (`make
flat-reference-sweep`). The lane's bank pad stage now widens the narrow
windows from a pad list that `make bank-pads` writes from the flat
slacks. The margins are thin, and a rebuild that moves the top moves them
by a few ps (`runs/14`, `runs/15`, `runs/16`). The bank pad list was
written from a trial build of `runs/15`, and on the release layouts the
generator finds no pad or step that fits six endpoints, so the list was
left as it is.

Known weaknesses, each with its test or run: a write held across a divided
reset in the gearbox skid behaves as the interface document says but the
plan does not spell out; the workload bound (8.98 against 9.0 cycles) and
the 50-cycle reply bound leave little room; the lane depth and lane
service checks that catch mutants lane 91 and top 6 and 14 compare exact
counts and reply times, which must move with the design (`runs/10`); the
east lanes' clock branches do not track the west ones across corners
(`runs/16`).

## Release 1.0

Release 1.0 is commit `dac9924`, with the documents and run records of
the commits after it. It hands over the views that `make views` writes
to `build/views` (listed below and in the integration notes): the top's
GDS with the lanes and the kit's cells, the lane's GDS, LEF abstract and
Liberty models at SS, TT and FF, the final netlists of both levels with
and without supply pins, SPEF of both levels at each corner, the SDC of
both modes of both levels, and the crossing report. The lane is signed
off. The top is not: its whole sign-off run ends in SIGNOFF FAIL on the
record of its figures, with the two 'tool:' rows above open, and the project's flat timing misses by 1.5 ps. The
release is tagged `v1.0`.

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
| `make signoff` | every level from a clean checkout to GDS with eight threads, the sign-off command on each level, then the project's own checks: flat timing, the clock report, the SLVT share, the scan shift and four-state simulations, and the top floorplan and constraint checks |
| `make views` | the hand-off views in `build/views`: the top's GDS with the lane's and the kit's cells, the lane's GDS, LEF and Liberty at SS, TT and FF, the final netlists of both levels with and without supply pins, SPEF of both levels at each corner, the SDC of both modes of both levels as written and with each budget's reference pin resolved, the crossing report, and a manifest |
| `make bank-pads` | rewrites the lane's bank pad list (`flow/lane/bank_pads.txt`) from the bank slacks of the last `make flat-timing` |
| `make flat-reference-sweep` | flat timing of both modes at SS and FF with the port budgets' reference fixed to the top's register and to one register in each lane |
| `make crossing-report` | `doc/crossings.rst`, every clock crossing with its slack and skew at SS, TT and FF, from the flat clock report and both levels' sign-off |

Coverage of lines, branches and toggles runs in `make test`. The final
parasitics of both levels are extracted by OpenROAD, as sign-off extracts
them (`tools/README.rst` says why).

`build/` is a scratch folder. Every stage is redone when the content of its
inputs changes, and everything rebuilds from the committed files.
`designs/*.json` are written by `scripts/write_designs.py` from the RTL file
lists.
