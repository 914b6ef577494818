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

### Main branch: clock gating and six RTL mends

Release 1.1 below is the last release. The main branch after it gates the
clocks of both levels (*Ratline-BDE specification*, section Clock gating;
`runs/21`) and mends six RTL faults found after the RTL freeze, each with
a bench in `tests/faults` that failed before the mend: a slot-model row
lost in a core reset, the divider's restart in a joint reset, the AHB
slave in a fabric reset, the regions a first beat waits for, the rate of
unaligned 256-byte writes (`runs/22`), and a first beat decoded under a
`KEY` or `TARGET_ADDR` other than the one it was checked with (`runs/23`).
Only top RTL changed, so the lane's layout is that of run 21.

* The lane's whole sign-off run ends in SIGNOFF PASS (27 checks), at 9.59
  mW on the workload against 15.22 mW in release 1.1 (goal: at most 11.5
  mW).
* The top was laid out again on the RTL of `ad30fda` with the flow of
  `a990e17` (`runs/23`). Its whole sign-off run ends in
  SIGNOFF OPEN with 27 checks passed, slack among them (setup +13.8 ps at
  SS, hold +6.3 ps at FF), the record of figures written. The two open
  items are the 'tool:' rows of `signoff/pending` for parasitics and
  electrical's port buffers, as in release 1.1. The engine is at 113.06 mW
  on the workload (release 1.1: 160.1 mW), and the goals check passes.
* Flat timing passes in both modes at SS and FF, and the clock report
  passes at SS, TT and FF, the top's own crossing pairs included (+65.3
  and -73.3 ps at SS).

Release 1.2 is not made: no release run in a clean clone, no `make views`
and no tag have been made on this layout.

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

The RTL was frozen at commit `98103d2`. Since then it has changed only for
six faults reported against it (commits `f5ecfe8`, `efc5c67`, `d5d662c`
and `c560616`, recorded in `runs/22`, and `ad30fda`, recorded in
`runs/23`), each listed in the review table's changes after the freeze.

As built: the top's die is 493.104 x 246.552 um, 2:1, with four lanes on
each long edge; each lane is 102.276 x 68.850 um (7,042 um²), 3:2.

### Targets

Timing is at the SS corner in mode `func` unless a row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 3% uncertainty | no negative slack | lane +56.4 ps (sign-off); top +13.8 ps (sign-off) | lane sign-off `runs/21`; top `runs/23` |
| Hold at SS and FF | no negative slack | lane +4.8 ps (FF, sign-off); top +6.3 ps (FF, sign-off) | same |
| Skew in a domain, flat | at most 100 ps at SS, TT, FF | 82.6 ps (clk_core, SS) | `make clock-report`, `runs/23` |
| Skew between the two sides of a crossing, flat | at most 100 ps at SS, TT, FF | top's own pairs +65.3 ps clk_core to clk_div2 (12 pairs), -73.3 ps clk_div2 to clk_core (14 pairs); lanes at most 46.8 ps (all at SS) | `make clock-report`, `runs/23` |
| Bank-port registers against the clk_core mean | within 30 ps | 11.6 ps (SS), 7.8 (TT), 6.8 (FF) | `make clock-report`, `runs/23` |
| Clock-pin slew at TT | at most 60 ps (sign-off's bar for the kit) | 39.9 ps flat | `make clock-report`, `runs/23` |
| Insertion from `clk_core` at SS, flat | 595 ps core, 714 ps divided, mean within 5% | 621.5 ps clk_core, 678.7 ps clk_div2, 689.8 ps clk_div4 | `make clock-report`, `runs/23` |
| Flat timing across both levels, both modes, SS and FF | no negative slack | pass: `func` setup +1.3 ps at SS, hold +4.3 ps at FF; `shift` hold +18.7 (SS) and +5.5 ps (FF); inside the lanes setup +76.1 ps, hold +6.7 ps | `make flat-timing`, `runs/23` |
| SLVT share of instances over the engine | at most 32% | 23.37% of 294,306 | `make slvt-share`, `runs/23` |
| Scan shift through every chain; four-state check after reset | pass | pass: the lane's 8 chains, and the top's 80 | `make scan-shift four-state`, `runs/23` |
| Transition and fanout | 200 ps data, 80 ps clock paths, fanout 32 | lane pass (sign-off); top data pins within 200 ps (flow report), clock-path slews up to 99.9 ps at SS at four clock-gate and five tree-buffer pins (flow report; sign-off's electrical check passes every item but its 'tool:' row) | `runs/21`, `runs/23` |
| Lane outline, utilization | 3:2 | 102.276 x 68.850 um | lane sign-off, `runs/21` |
| Routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7 | flow |
| Static IR drop | 1% lane, 2% top | lane 0.31% | lane sign-off, `runs/21` |
| Power | lane at most 11.5 mW, engine at most 130 mW (goals); 3 mW a SRAM | lane 9.59 mW; engine 113.06 mW (sign-off; goals check passes) | `runs/21`, `runs/23` |
| Sustained 256-byte writes | at most 9.0 `clk_div4` cycles a write | 8.98 aligned (bench), 8.97 to 8.98 at every offset (`unaligned_write_rate`) | `runs/22` |
| Lane size | 24,000 instances (ceiling 48,000) | 19,483 cells from synthesis | lane sign-off, `runs/21` |
| Top's own logic | 17,000 planned, ceiling 34,000 | 31,017 cells from synthesis | `runs/23` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top passes | both levels in `make test`, `runs/23` |
| Mutants | 26 of 30, 14 of 20 control | lane 90% of each set (5 and 19 proved equivalent, `runs/10`); top passes, 14 set aside by rule | both levels in `make test`, `runs/23` |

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

Known weaknesses, each with its test or run: in a joint reset at three of the four `clk_div4` phases a host that sends while `host_up` is low can have a beat taken and lost, which the interface forbids and `make fault-bench-joint_reset_port` shows with the testbench's host (`runs/22`); the divider and `stg_up`/`host_up` use the joint-reset synchronizer's asynchronously asserted output on its first edge, so an assertion right at a `clk_core` edge can split them for one cycle; a write held across a divided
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
(`runs/18`). On the layout of `runs/23` the flat
`clk_div2` insertion at SS is 0.4 ps above its band's floor and flat
`func` setup at SS keeps 1.3 ps on the bank inputs; the bench
`config_change_region` changes `KEY` and `TARGET_ADDR` one at a time, for
design-memory packets only and at one `clk_div4` phase of the offer
(`runs/23`).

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
