# Nagpuri-SEQ ingress order sequencer

The sequencer merges the messages of 48 member sessions, arriving on eight
AXI4-Stream ports from the gateway MACs, onto one 128-bit AXI4-Stream link to
the matching engine, in order of arrival time. It is one of the four
sequencers of the exchange gateway aggregation ASIC: a flat ASAP7 block at
850 MHz with 24 SRAM macros, a 48-cell systolic priority queue of session
heads, rate caps, almost-full alerts and a control ring on its own clock.
`doc/spec.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, `doc/integration.rst` the notes for chip integration
and `doc/bus_plan.rst` the plan of the long buses.

**Release 1.0** is commit 0e94d03. Its release run (`make signoff
SIGNOFF_MODE=--release` on a clean checkout, run `release-1.0`,
`runs/release_1.0.rst`) ended with `SIGNOFF PASS sequencer: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`, and every check
of the project after it passed. The block is signed off. Later commits
change only documents, run records and the help text of `make`.

![Layout: macros, bus stations and the M8 and M9 grid](runs/layout.png)

The picture shows the final layout's macros (dark), the fixed registers of
the bus stations and ports (orange), the other cells (grey) and the M8 and M9
straps of VDD (red) and VSS (blue). `make readme-picture` draws it from the
final DEF with `scripts/floorplan_picture.py`.

## Targets and results

The outline is frozen at 393.12 x 196.56 um with a 137.16 x 88.56 um
north-east notch, and the RTL at its freeze (`runs/rtl_freeze.rst`). The
targets of the requirements against the results of the release run are
given in the following table. Every figure comes from run `release-1.0` on
commit 0e94d03, by sign-off's items and figures or by the project's checks
that `make signoff` runs after it, unless its row names another run of
`runs/runs.csv`.

| Target | Limit | Result |
|---|---|---|
| Setup, `func`, at SS, TT and FF (5% OCV, 35 ps uncertainty) | 1.176 ns period, slack at least 0 | +0.118, +0.293, +0.338 ns |
| Setup, `shift`, at SS, TT and FF | 10 ns period | +4.863, +4.895, +4.913 ns |
| Hold, `func` and `shift`, at SS, TT and FF | at least 0 | +0.020, +0.013, +0.009 ns in both modes |
| Clock skew, port skew of `clk`, clock slew | 58.8 ps port skew, 60 ps slew | 24.7 ps, 14.3 ps, 34.8 ps |
| Static IR drop from a bump of each rail every 43.2 um | 3% on each rail | 1.49% on VDD, 1.32% on VSS, at the metadata macros (estimate) |
| Power, workload at TT | | 109.9 mW, 67.4 mW of it in the macros (estimate) |
| Cells | about 100,000 at 6 sessions a port (`runs/sessions_per_port.rst`), at most 150,000 | 100,293 synthesized, 123,876 placed with the trees and repair |
| Die area | at most 77,272 um2 | 77,272 um2, 40.4% of the core in cells and macros |
| SLVT share | at most 28% of cells | 1.0% of 123,876 cells (`check-slvt`) |
| Routing | M2 to M7, no open, short or router marker | M2 to M7, no open, short or router marker (5 of 5 items), wire 1.240 m |
| DRC and LVS | clean | drc pass (3 of 3 items), lvs pass (7 of 7 items), with the macros as abstracts (estimate) |
| Bench runs, RTL and both netlists | all pass | bench 15 of 15 items, gatesim 22 of 22 items |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.77% of branches |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 (one set aside by the command) and 18 of 20 caught |
| Scan chains | 16 within 10% | 16 chains of 1,435 to 1,436 flops; a shift passes through each on the final netlist (`check-scan-shift`) |
| Equivalence, RTL to final netlist | proved | equiv 6 of 6 items, rtl 7 of 7 items |

Figures marked as estimates rest on the SRAM macros' typical-only views
(timing at SS and FF, power and the static drop) or on the macros'
abstracts, which stand without a layout in the GDS, DRC and LVS.

The exit criteria of the final database are given in the following table.

| Criterion | Result | Run or check |
|---|---|---|
| Sustained run: one 64-byte message per 4 cycles | 4.000 cycles a message; 4.000 with one session | bench `workload`, `single_session` on the RTL and both netlists |
| Uncontended worst latency of 16 cycles or less | 15 cycles | bench `latency` |
| No message leaves ahead of an earlier eligible one | no order fault in any run | the reference model's check in every bench run |
| Ring writes cross into the core domain without loss | every write applied or answered NOT_EXECUTED | bench `ring` and `core_clock` |
| Bus plan matches the routed database | pass | `check-bus-plan` on the final DEF and this run's timing |
| Outline and pin sides as at RTL freeze | pass | `check-floorplan` on the placed DEF of the same sources (run `floorplan-final`) |
| Egress pin order as handed to the MAC owner | 243 pins (178 on the south wall, 65 on the west wall) match the table of `doc/integration.rst` | `check-pin-order` on the final DEF |

## Closed and open

Closed: sign-off passes with the release bars and nothing open
(`signoff/pending` is empty). The release run passed 28 checks, among them
the bench on the RTL and both netlists, coverage, mutants, equivalence and
the rtl check, timing in both modes at every corner, clocks and port skew,
electrical limits, crossings, the grid, power and the static drop, DRC, LVS,
routing, the goals and the record. The project's checks that follow it in
`make signoff` passed too: SLVT share, port skew, scan shift, the reset
checks of the RTL and the final netlist in four states, the bus plan and the
egress pin order. The lock check does not apply in a clean clone, which has
no locked limits beside it; `signoff run --only lock` in the working
checkout passed 2 of 2 items (run `lock-1`).

Open and not checked, none of them a sign-off item:

- Global route ends with 13 gcell edges over the adjusted capacity after
  repair, each by one track and each with free tracks, in the east bay above
  the corridor, in the channel of port pair 0 and over the bank array.
  Detailed routing ends with no violation (`runs/route_overflow.rst`).
- Two mutants of sign-off's control draw survive (90, the tie-break of
  equal arrival times and ranks, and 106, an in-transit valid without
  reset), which no port can show (`doc/design_review.rst`, section 4).
- The rtl check rests 1,820 of its 54,089 compare points on 20,000 random
  cycles rather than a proof, at the metadata macros' inputs; `make equiv`
  and sign-off's equiv prove the netlists against the RTL.
- The macros have typical-only timing views and no layout, so timing at SS
  and FF, power, the drop, DRC and LVS are estimates at the macros. The
  64x28 macro's power counts at its Liberty's 2.42 mW, above the 0.8 mW of
  the requirements, which is the safe side for the drop.
- The deck ran on 160 of the die's 800 windows, as the sign-off command
  draws them, and electromigration is not judged, since the kit gives no
  current limits.

## Use

The tools that the project needs are the machine's sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs), and
the open tools OpenROAD, KLayout, Verilator and rumur (installed by
`make model` when missing). Only `SIGNOFF PASS` from `signoff` signs the
block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), unit benches, synthesis and placement, equivalence, early sign-off and the floorplan checks |
| `make bench` | the top-level bench's runs in Verilator |
| `make unit` | the unit benches of the RTL units, in both simulators |
| `make model` | the protocol models of the session hub (outside CI) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | every layout stage to the merged GDS |
| `make views` | the hand-off views of the next section |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run --record` and the project's own checks; `SIGNOFF_MODE=--release` applies the release bars instead |
| `make signoff-only` | the same command and checks on the existing layout |
| `make drop-map` | the layout tool's own static drop analysis and its maps, for grid work; sign-off's `ir` stays the judge |

`build/` holds every generated file and may be a link to a cache folder.
The layout stages run at 8 threads (`THREADS`), at which a rebuild gives the
same final DEF.

## Hand-off views

`make views` writes the hand-off views into `build/views/`, as listed in the
following table. `doc/integration.rst` gives what chip integration needs to
use them.

| View | Files | Target | Rests on |
|---|---|---|---|
| GDS | `sequencer.gds` | `make gds`, copied by `make views` | the final DEF merged with the cells' layouts, with the macros left empty (estimate for DRC and LVS) |
| Netlist | `sequencer.v`, and `sequencer_power.v` with the supplies | `make views` | the final database |
| Abstract | `sequencer.lef` | `make views` | the final database, its obstructions cut back to the L by `flow/abstract_notch.py`, so that the notch stays free |
| Timing model of each corner | `sequencer_slow.lib`, `sequencer_typical.lib`, `sequencer_fast.lib` | `make views` | one session a corner with that corner alone loaded, the functional constraints without `set_driving_cell`, and that corner's parasitics. Estimates, since the macros have a typical view alone |
| Parasitics of each corner | `sequencer_slow.spef`, `sequencer_typical.spef`, `sequencer_fast.spef` | `make views` | extraction of the final database with the kit's one set of rules, so the three hold the same parasitics |
| Constraints of each mode | `sequencer_func.sdc`, `sequencer_shift.sdc` | `make views` | the mode's constraints as the timer holds them on the routed tree at the slow corner |
| Egress pin order | `sequencer_pin_order.csv` | `make views` | `scripts/pin_order.py` on the final DEF. `make check-pin-order` holds the table of `doc/integration.rst` to the same DEF |
| Scan chains | `sequencer_scan_chains.txt` | `make views` | the chains in shift order as the placement stitched them, for the tester; `check-scan-shift` shifts through each on the final netlist |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the macros and of the kit cells that the RTL instantiates |
| `tb/` | top-level testbench and its reference model |
| `tests/` | unit benches, check harnesses, test inputs (`cases/`) |
| `model/` | Murphi models of the session protocol and the pop loop |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts and settings by stage, and the views |
| `tools/` | tool-specific make rules and scripts, and their versions |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `doc/` | specification, interface, integration notes, bus plan, design review |
| `runs/` | table of runs and records of the runs that decided something |
