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

The layouts of this README are those that the flow has built since
commit `1b8320d`, which added the lane's bank pads. Rows that name run 12
come from the layouts before it.

The lane (`bde_lane`) is **signed off**: its whole sign-off run on the
current layout ends in SIGNOFF PASS with 27 checks (`runs/15`). The top (`bde`) is **not signed off**. Its open items stand in
`signoff/pending` with their figures, and the table below gives each
target and the run that measured it.

The current flow adds a stage to the lane that pads the bank inputs whose
hold windows the flat view across both levels finds narrow, and the top is
rebuilt on the padded lane (`runs/15`). On these layouts the project's flat
timing (`make flat-timing`) passes in both modes at SS and FF, and
sign-off's slack check of the top passes 48 of 48 items. The top's last
whole sign-off run was made on the layouts before the pads (run 12, commit
`a0a6450`). It judged every check and ended in SIGNOFF OPEN with 26 checks
passed, slack, sdc, exceptions and constrained among them, on one fault of
the design and two items that the command can't judge:

* clocks fails its port-register rule for `clk_core` at SS, TT and FF. The
  divider's nine flops sit at the root of the clock, which its gate
  enables need, and they pull the mean of the top's `clk_core` registers
  to 528 ps at SS. Listed as clocked apart, they leave the port registers,
  but `host_up`, `stg_up` and the `sched_start` register still sit 84.6 ps
  from that mean against 46.9 ps. The fix is an RTL change that keeps only
  the two enable flops at the root (`runs/15`).

Each of the other two rows in `signoff/pending` starts with 'tool:', and a
check of our own stands in:

* parasitics and electrical's port buffers, on the 7,688 bank ports. The
  floorplan puts every lane bank pin on the die edge, and each top bank
  port lies on the lane pin it is wired to, so those nets have no wire and
  no top cell. The lane buffers and registers each bank pin itself, which
  the lane's own sign-off passes. `make top-floorplan-check` holds every
  bank port to its one lane pin with no wire between them. Both rows were
  tried again under sign-off 1.6d and still fail in the same way.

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
| Setup at SS, 5% OCV, 3% uncertainty | no negative slack | lane +38.9 ps; top +6.1 ps (run 12, whole run: +2.9 ps) | lane whole sign-off, top `--only slack`, `runs/15` |
| Hold at SS and FF | no negative slack | lane +4.8 ps (FF); top +12.2 / +9.8 / +7.5 ps at SS / TT / FF (run 12, whole run: +6.1 / +4.3 / +1.0 ps) | same |
| Skew in a domain, flat | at most 100 ps at SS, TT, FF | 75.8 ps (clk_core, SS) | `make clock-report`, `runs/15` |
| Skew between the two sides of a crossing, flat | at most 100 ps at SS, TT, FF | 97.5 ps (top clk_div2 to clk_core, SS) | `make clock-report`, `runs/15` |
| Bank-port registers against the clk_core mean | within 30 ps | 8.3 ps (SS), 5.2 (TT), 5.7 (FF) | `make clock-report`, `runs/15` |
| Clock-pin slew at TT | at most 60 ps (sign-off's bar for the kit) | 48.6 ps flat (an SRAM clock pin); 27.6 ps in the top's sign-off (run 12) | `make clock-report`, `runs/15`; top sign-off, `runs/13` |
| Registers on port paths against their clock's mean | within 5% of the period at SS, TT and FF | lane pass; top pass but for `clk_core`, whose port registers sit 84.6 ps (SS) from a mean that the divider's root flops pull down (run 12) | both sign-offs, `runs/15` |
| Insertion from `clk_core` at SS, flat | 595 ps core, 714 ps divided, mean within 5% | 597.7 ps clk_core, 694.3 ps clk_div2, 681.8 ps clk_div4 | `make clock-report`, `runs/15` |
| Flat timing across both levels, both modes, SS and FF | no negative slack | pass: `func` setup +0.3 ps, hold +9.2 ps (SS) and +1.5 ps (FF); `shift` hold +17.4 and +2.3 ps; inside the lanes setup +16.6 ps, hold +4.8 ps | `make flat-timing`, `runs/15` |
| SLVT share of instances over the engine | at most 32% | 19.88% of 328,847 | `make slvt-share`, `runs/15` |
| Scan shift through every chain; four-state check after reset | pass | pass: the lane's 8 chains, and the top's 80 (16 of its own, 8 in each lane) | `make scan-shift four-state`, `runs/15` |
| Top outline, channels | 2:1, at most 12 um | 511.248 x 255.624 um, 11.988 um | `make top-floorplan-check`, `runs/15` |
| Top constraints on the final layout, both modes | no SDC warning, no check_setup finding, no unconstrained endpoint | pass; the only unconstrained endpoints are 23 unloaded inputs and, in `func`, 80 SI pins behind the scan inputs | `make top-constraints-check`, `runs/15` |
| Lane outline, utilization | 3:2, 58% at the floorplan | 106.812 x 72.090 um; 57.8% at the floorplan, 69.5% routed | lane sign-off, `runs/02` |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | both sign-offs |
| Static IR drop | 1% lane, 2% top | lane 0.78%; top 1.02% on VDD, 1.05% on VSS (run 12; estimates, as the SRAM has a typical view only) | both sign-offs, `runs/13`, `runs/15` |
| Power | 3 mW a SRAM | lane 15.23 mW; top 151.2 mW with each lane at 14.05 mW (run 12; estimate, as above) | both sign-offs, `runs/13`, `runs/15` |
| DRC, LVS | no class of error beyond a stock block's | lane and top clean | both sign-offs |
| Sustained 256-byte writes | at most 9.0 `clk_div4` cycles a write | 8.98 | bench, `runs/04` |
| Lane size | 24,000 instances (ceiling 48,000) | 24,204 cells from synthesis | lane sign-off |
| Top's own logic | 17,000 planned, ceiling 34,000 | 32,578 cells from synthesis | top sign-off, `runs/12` |
| Whole engine | about 209,000 instances | 226,115 logic cells from synthesis, the lane counted eight times | top sign-off (levels), `runs/12` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 99.5% and 99.2%; toggles 91.1% | both sign-offs, `runs/10` |
| Mutants | 26 of 30, 14 of 20 control | lane 28 and 20 with its port testbench (27 and 18 by the top's testbench alone, which binds at a release); top 30 and 20; lane 5 and 19 proved equivalent | both levels `--only bench,coverage,mutants`, `runs/10` |

Flat timing is the project's own view across the hierarchy. Its port
budgets count from the register nearest the mean clock arrival, which lies
in one of the lanes, while sign-off times the top with the lanes as
Liberty models and one of the top's own registers as the reference. On the
layouts before the pads the flat view missed bank hold by up to 7.8 ps
with a lane register as reference and passed with the top's (`make
flat-reference-sweep`). The lane's bank pad stage now widens the narrow
windows from a pad list that `make bank-pads` writes from the flat
slacks. The margins are thin, and a rebuild that moves the top moves them
by a few ps (`runs/14`, `runs/15`).

Known weaknesses, each with its test or run: a write held across a divided
reset in the gearbox skid behaves as the interface document says but the
plan does not spell out; the workload bound (8.98 against 9.0 cycles) and
the 50-cycle reply bound leave little room; the lane depth and lane
service checks that catch mutants lane 91 and top 6 and 14 compare exact
counts and reply times, which must move with the design (`runs/10`); the
integration notes, the crossing report and the figures of the hand-off
views describe the run-12 layouts, not yet the padded ones; the bank pad
list comes from a trial build and must be written again whenever the
layouts move (`runs/15`).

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
