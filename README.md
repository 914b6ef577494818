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

### Toward release 1.2: clock gating

Release 1.1 below is the last release. The main branch after it gates the
clocks of both levels to bring the power down (*Ratline-BDE
specification*, section Clock gating). Synthesis turns the RTL's register
enables into the kit's integrated clock gates; the RTL text is unchanged.
Run 21 (`runs/21_clock_gating.rst`) rebuilt both levels with the gates:

* The lane's whole sign-off run ends in SIGNOFF PASS (27 checks; it renewed
  the lane's rows of `runs/signoff.csv`, so its record check had nothing to
  judge), at 9.59 mW on the workload against 15.22 mW in release 1.1 (goal:
  at most 11.5 mW).
* The top was judged by some of sign-off's checks, not by a whole run.
  Slack passes at every corner in both modes (setup +6.9 ps at SS, hold
  +6.5 ps at FF in mode `shift`) and equivalence passes. Electrical fails
  on two data pins at 204 and 207 ps against the new 200 ps transition
  limit, beside the 'tool:' row. The power goal of at most 130 mW for the
  engine passed on the build just before the last two layout fixes (160.0
  mW in release 1.1); on the final build the check was stopped before it
  ended. The clocks check, which waits for the two timing audits, was not
  run.
* Flat timing passes in both modes at SS and FF. The clock report passes
  but for one item: the top's own clk_div2 to clk_core crossing pairs reach
  -119 ps at SS (at most 100).

Release 1.2 is not made yet: its release run, the whole top sign-off and
the views are still to come.

### Release 1.1

Release 1.1 is built from commit `acb7ace`. Its release run (`runs/19`)
ran `make signoff` and then `make views` in a clean clone of that commit,
with an empty build folder and eight threads. Every figure below comes
from that run unless a row names another. The commits after `acb7ace`
change documents and run records only.

The lane (`bde_lane`) is **signed off**: its whole sign-off run ends in
SIGNOFF PASS with 28 checks. The top (`bde`) is **not signed off**. Its
whole sign-off run ends in SIGNOFF OPEN with 28 checks passed, the record
of figures and the lock included. The two items left open are rows of
`signoff/pending` that start with 'tool:', and a check of our own stands
in for each:

* parasitics and electrical's port buffers, on the 7,688 bank ports. The
  floorplan puts every lane bank pin on the die edge, and each top bank
  port lies on the lane pin it is wired to, so those nets have no wire and
  no top cell. The lane buffers and registers each bank pin itself, which
  the lane's own sign-off passes. `make top-floorplan-check` holds every
  bank port to its one lane pin with no wire between them. Both rows fail
  in the same way in this run as under earlier versions of the command,
  and again on a rebuild of the same commit under version 1.6d
  (`runs/20`).

The project's flat timing across both levels now passes in both modes at
SS and FF (`runs/18`). The release 1.0 layouts missed by 1.5 ps on three
bank inputs that had 12 to 14 ps of hold to spare, and the lane's pad
list now trades their pads for smaller steps. The rebuilt top then needed
two flow fixes: the flag outputs' hold trim now times on sign-off's
reference, and the scan tail stage no longer moves a buffer that a
synchronizer shares with a scan output. The margins are thin (+0.5 ps of
setup at SS, +0.8 ps of hold at FF in mode `shift`), and a rebuild of the
top moves them by about 2 ps. A rebuild of the same commit gives the same
layouts and figures, and a trial top placed at a lower density kept every
bank window but missed hold by 0.5 ps at FF in mode `shift` on an AHB
input, which the top's own timing meets with its own reference
(`runs/20`).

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
| Setup at SS, 5% OCV, 3% uncertainty | no negative slack | lane +38.6 ps; top +8.3 ps | both whole sign-offs, `runs/19` |
| Hold at SS and FF | no negative slack | lane +4.8 ps (FF); top +8.0 / +7.8 / +8.3 ps at SS / TT / FF | same |
| Skew in a domain, flat | at most 100 ps at SS, TT, FF | 75.0 ps (clk_core, SS) | `make clock-report`, `runs/19` |
| Skew between the two sides of a crossing, flat | at most 100 ps at SS, TT, FF | 79.2 ps (top clk_div2 to clk_core, SS) | `make clock-report`, `runs/19` |
| Bank-port registers against the clk_core mean | within 30 ps | 7.6 ps (SS), 5.2 (TT), 4.7 (FF) | `make clock-report`, `runs/19` |
| Clock-pin slew at TT | at most 60 ps (sign-off's bar for the kit) | 48.4 ps flat (an SRAM clock pin); 23.8 ps in the top's sign-off | `make clock-report`, top sign-off, `runs/19` |
| Registers on port paths against their clock's mean | within 5% of the period at SS, TT and FF | lane pass; top pass, at most 30.9 ps against 46.9 | both sign-offs, `runs/19` |
| Insertion from `clk_core` at SS, flat | 595 ps core, 714 ps divided, mean within 5% | 611.4 ps clk_core, 690.6 ps clk_div2, 692.0 ps clk_div4 | `make clock-report`, `runs/19` |
| Flat timing across both levels, both modes, SS and FF | no negative slack | pass: `func` setup +0.5 ps at SS, hold +7.1 ps (SS) and +1.8 ps (FF); `shift` hold +10.3 and +0.8 ps; inside the lanes setup +32.2 ps, hold +4.8 ps | `make flat-timing`, `runs/18`, `runs/19` |
| SLVT share of instances over the engine | at most 32% | 19.68% of 331,681 | `make slvt-share`, `runs/19` |
| Scan shift through every chain; four-state check after reset | pass | pass: the lane's 8 chains, and the top's 80 (16 of its own, 8 in each lane) | `make scan-shift four-state`, `runs/19` |
| Top outline, channels | 2:1, at most 12 um | 511.248 x 255.624 um, 11.988 um | `make top-floorplan-check`, `runs/19` |
| Top constraints on the final layout, both modes | no SDC warning, no check_setup finding, no unconstrained endpoint | pass in both modes | `make top-constraints-check`, `runs/19` |
| Lane outline, utilization | 3:2, 58% at the floorplan | 106.812 x 72.090 um; 57.8% at the floorplan, 69.8% routed | lane sign-off, `runs/02`, `runs/19` |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | both sign-offs |
| Static IR drop | 1% lane, 2% top | lane 0.78%; top 1.31% (estimate, as the SRAM has a typical view only) | both sign-offs, `runs/19` |
| Power | 3 mW a SRAM | lane 15.22 mW; top 160.0 mW with each lane at 15.22 mW (estimate, as above) | both sign-offs, `runs/19` |
| DRC, LVS | no class of error beyond a stock block's | lane and top clean | both sign-offs, `runs/19` |
| Sustained 256-byte writes | at most 9.0 `clk_div4` cycles a write | 8.98 | bench, `runs/04`, `runs/19` |
| Lane size | 24,000 instances (ceiling 48,000) | 24,204 cells from synthesis | lane sign-off |
| Top's own logic | 17,000 planned, ceiling 34,000 | 32,691 cells from synthesis | top sign-off, `runs/19` |
| Whole engine | about 209,000 instances | 226,228 logic cells from synthesis, the lane counted eight times | top sign-off (levels), `runs/19` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 99.5% and 99.2%; toggles 91.1% (`runs/10`) | both sign-offs, `runs/19` |
| Mutants | 26 of 30, 14 of 20 control | lane 28 and 20 with its port testbench (27 and 18 by the top's testbench alone, which binds at a release); top 30 and 20; lane 5 and 19 proved equivalent | both sign-offs, `runs/10`, `runs/19` |

Flat timing is the project's own view across the hierarchy. Its port
budgets count from the register nearest the mean clock arrival, which lies
in one of the lanes, while sign-off times the top with the lanes as
Liberty models and one of the top's own registers as the reference. On the
layouts before the pads the flat view missed bank hold by up to 7.8 ps
with a lane register as reference and passed with the top's (`make
flat-reference-sweep`). The lane's bank pad stage now widens the narrow
windows from a pad list that `make bank-pads` writes from the flat
slacks. An endpoint short of setup gives up its pad for steps where its
hold allows. The list now in use was written from the flat timing of the
release 1.0 layouts (`runs/18`). The margins are thin, and a rebuild that
moves the top moves them by about 2 ps (`runs/14` to `runs/18`).

Known weaknesses, each with its test or run: a write held across a divided
reset in the gearbox skid behaves as the interface document says but the
plan does not spell out; the workload bound (8.98 against 9.0 cycles) and
the 50-cycle reply bound leave little room; the lane depth and lane
service checks that catch mutants lane 91 and top 6 and 14 compare exact
counts and reply times, which must move with the design (`runs/10`); the
east lanes' clock branches do not track the west ones across corners
(`runs/16`), and sizing the top's lane branch buffers from flat sweeps made
flat timing worse, since the lanes' offsets from the flat reference sum to
about zero (`runs/18`); flat timing holds `return_data[80]` of lane 3 at
+0.5 ps with no window for a change under the pad generator's quanta
(`runs/18`).

## Releases

Release 1.1 is commit `acb7ace`, with the documents and run records of
the commits after it, and is tagged `v1.1`. It hands over the views that
`make views` writes to `build/views` (listed below and in the integration
notes): the top's GDS with the lanes and the kit's cells, the lane's GDS,
LEF abstract and Liberty models at SS, TT and FF, the final netlists of
both levels with and without supply pins, SPEF of both levels at each
corner, the SDC of both modes of both levels, and the crossing report.
The lane is signed off. The top is not: its whole sign-off run ends in
SIGNOFF OPEN with only the two 'tool:' rows above open, and every project
check passes (`runs/19`).

Release 1.0 (commit `dac9924`, tag `v1.0`) had the same views. Its top's
whole sign-off ended in SIGNOFF FAIL on the record of its figures, and its
flat timing missed by 1.5 ps (`runs/17`).

## Building and testing

The installed `signoff` command is the project's sign-off and is required,
as are the team's synthesis, place-and-route, simulation and equivalence
tools (versions and which tool runs each step are in `tools/README.rst`),
OpenROAD, Yosys, Verilator and KLayout. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
| --- | --- |
| `make test` | the CI checks: sign-off of the RTL, testbench and mutants on both levels, the fault benches (`make fault-bench`), the lane flow through global placement with its constraint, supply and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make bench` | the twelve testbench runs in the simulator (`make bench-verilator` in Verilator) |
| `make fault-bench` | one bench for each fault mended after the RTL freeze, in `tests/faults/` |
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
