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

**Release 1.1** is commit 488e11b: the area and power recovery of release 1.0,
with clock gates on 16,725 of the 22,968 flops, hold repair from the library's
hold buffers, register names that the rtl check pairs, and no change of
function, ports, outline, pin positions, macros or limits
(`runs/recovery.rst`, specification section 13). Its release run (`make
signoff SIGNOFF_MODE=--release` on a clean checkout, run `release-1.1`,
`runs/release_1.1.rst`) rebuilt the same layout and ended with `SIGNOFF FAIL sequencer (not signed off): 27 passed; failed: goals`, the open goal of synthesized cells failing under the release bars. It is **not signed off**: three
targets of release 1.1 and one item of the bus plan stay open in
`signoff/pending`.

**Release 1.0** is commit 0e94d03 and stays signed off: its release run
ended `SIGNOFF PASS` (`runs/release_1.0.rst`), and `make signoff` in a
checkout of that commit rebuilds it with its own record.

![Layout: macros, bus stations and the M8 and M9 grid](runs/layout.png)

The picture shows the final layout's macros (dark), the fixed registers of
the bus stations and ports (orange), the other cells (grey) and the M8 and M9
straps of VDD (red) and VSS (blue). `make readme-picture` draws it from the
final DEF with `scripts/floorplan_picture.py`.

## Targets and results

The outline is frozen at 393.12 x 196.56 um with a 137.16 x 88.56 um
north-east notch. The targets of release 1.1 against release 1.0 and the
results are given in the following table. Release 1.1 figures come from run
`release-1.1` on commit 488e11b (equal to those of its record run `record-4`), by sign-off's figures or the project's
checks, and release 1.0 figures from run `release-1.0`.

| Figure | Release 1.0 | Target of 1.1 | Release 1.1 |
|---|---|---|---|
| Synthesized cells (`synth_cells`) | 100,293 | at most 80,000 | 92,808 (open) |
| Placed cells, without taps, fill and macros (`check-cells`) | 123,876 | at most 100,000 | 107,849 (open) |
| Workload power at TT (`power_mw`), standard cells | 109.9 mW, 42.5 mW | at most 100.0 mW, 32.6 mW | 91.3 mW, 23.9 mW (estimate) |
| Global route overflow before detailed routing | 13 gcell edges | none | 2 edges after repair, 1 in the full route (open) |
| Setup, `func`, SS / TT / FF | +0.118 / +0.293 / +0.338 ns | at least 0 | +0.040 / +0.254 / +0.326 ns |
| Setup, `shift`, SS / TT / FF | +4.863 / +4.895 / +4.913 ns | at least 0 | +4.853 / +4.885 / +4.902 ns |
| Hold, both modes, SS / TT / FF | +0.020 / +0.013 / +0.009 ns | at least 0 | +0.025 / +0.017 / +0.010 ns |
| Static drop, worst rail | 1.49% | at most 3% | 1.44% (estimate) |
| Bench: cycles a message, one session, uncontended latency | 4.000, 4.000, 15 | 4.000, 4.000, at most 16 | 4.000, 4.000, 15 |

The requirements' limits hold as in release 1.0: port skew of `clk` 28.4 ps
against 58.8 ps, clock slew 37.7 ps against 60 ps, SLVT 1.4% of cells against
28%, die area 77,272 um2, routing on M2 to M7 with no router marker, DRC and
LVS clean with the macros as abstracts, coverage above 90%, mutants 28 of 30
and 18 of 20 caught, and the rtl check proves all 22,936 registers, 261
outputs and 1,496 macro inputs. Figures marked as estimates rest on the SRAM
macros' typical-only views.

The exit criteria of the final database are given in the following table.

| Criterion | Result | Run or check |
|---|---|---|
| Sustained run: one 64-byte message per 4 cycles | 4.000 cycles a message; 4.000 with one session | bench `workload`, `single_session` on the RTL and both netlists |
| Uncontended worst latency of 16 cycles or less | 15 cycles | bench `latency` |
| No message leaves ahead of an earlier eligible one | no order fault in any run | the reference model's check in every bench run |
| Ring writes cross into the core domain without loss | every write applied or answered NOT_EXECUTED | bench `ring` and `core_clock` |
| Bus plan matches the routed database | one hop of 160 um against 150 um (open) | `check-bus-plan` on the final DEF and this run's timing |
| Outline and pin sides as at RTL freeze | pass | `check-floorplan` on the placed DEF, in CI |
| Egress pin order as handed to the MAC owner | 243 pins match the table of `doc/integration.rst` | `check-pin-order` on the final DEF |

## Closed and open

Closed in release 1.1: power and standard-cell power are under their
targets; timing, clocks, port skew, electrical limits, crossings, the grid,
the drop, DRC, LVS, routing, the bench on the RTL and both netlists,
coverage, mutants, equivalence and the rtl check pass; the rtl check needs
no `[[retimed]]` entry and leaves no compare point to random cycles; the
clock tree stage stops on a macro below a clock gate (`make check-cts-case`).

Open, each a row of `signoff/pending` with its cause (`runs/recovery.rst`):

- `sequencer:goals:synth_cells`: 92,808 synthesized cells against 80,000.
  Every scan flop of the kit has QN alone, and about 10,100 inverters behind
  flops still feed logic that reads the true phase.
- `placed_cells`: 107,849 placed cells against 100,000.
- `route_overflow`: 1 gcell edge over the adjusted capacity in the full
  global route and 2 after repair, each by one track; detailed routing
  clears them.
- `bus_plan`: one hop of 160 um against the planned 150 um, and the floorplan
  places no read-pair station, since it still names release 1.0's register.

Noticed and not checked:

- `make equiv-release`, the proof of release 1.1's netlist against release
  1.0's RTL, ended undecided (600 s); equality with release 1.0 rests on the
  locked bench and the unit benches' cycle-by-cycle register checks.
- Mutants 29 and 30 of sign-off's draw survive the locked testbench; the
  ingress and hub unit benches fail on them in scratch runs. Mutants 90 and
  107 change nothing that a port can show (`doc/design_review.rst`,
  section 5).
- The macros have typical-only views and no layout; the deck ran on 160 of
  800 windows; electromigration is not judged, since the kit has no current
  limits.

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
| `make equiv-release` | proves today's synthesized netlist against release 1.0's RTL (outside CI) |
| `make check-cells`, `make check-cts-case` | the placed cell count against its target, and the clock tree stage's stop on a macro below a gate (both in `make signoff`) |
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
