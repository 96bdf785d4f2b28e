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

**Release 1.6** mends one fault of release 1.5. An age boundary that chip
time crossed while `time_in_valid` was low was counted by no key, so a
message that waited across such a gap could leave behind a later one. Each
port stage of the chip-time tree and the hub's copy now hold bit 23 of the
last valid time, and the key order is exact while every step from one valid
time to the next is below 2^23 ticks. It is laid out anew by the same flow
(specification section 5.1, design review section 10,
`runs/release_1.6.rst`). **Release 1.6 is not signed off**: its release run
`release-1.6`, `make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_MODE=--release` on a clean clone of commit ad3c7ca with an empty
`build/`, rebuilt the layout (final DEF SHA-256 beginning f4239c011467a891)
and ended `SIGNOFF FAIL` on the check `record` alone. The new bench run
reports two figures that `runs/signoff.csv` did not hold. Every other check
passed, every recorded figure lay within its bar, and run `record-bench-16`
has since recorded the two figures (`runs/release_1.6.rst`, section 4). Of
the project's own checks, `check-cells` and `check-macro-clock` fail (open
rows below).

- **Release 1.5**, commit 577d14e, is signed off: the order of keys beside
  saturated keys and the hold of a capped head with a refill in flight. Its
  run `record-8` (`--record`) ended `SIGNOFF PASS` with two project rows
  pending (`runs/release_1.5.rst`).
- **Release 1.4**, commit b6b2811, is signed off: the ingress mends of
  `in<p>_tready` and of the malformed-drop precedence, and ALERT_SEEN in the
  RTL. Its release run `release-1.4b` ended `SIGNOFF PASS` with two project
  rows pending (`runs/release_1.4.rst`).
- **Release 1.3**, commit b7f75c1, is not signed off: ALERT_SEEN as a change
  in metal on 142 spares of release 1.2's layout. Its record run ended
  `SIGNOFF FAIL` on routing (since mended) and on the goals `cells_added` and
  `cells_removed`, which count the 8 spare flops renamed to the new
  registers, a count that sign-off 1.6d repeats (`runs/eco_1.3.rst`). Its
  patches, scripts and make rules (its bench and its cell and scan-case
  checks) stay in `eco/` and `flow/eco.tcl`, outside the build, and run at
  that commit (`make eco`).
- **Release 1.2**, commit 261384c, is signed off: its release run ended
  `SIGNOFF PASS` with three project rows pending (`runs/release_1.2.rst`).
- **Release 1.1**, commit 488e11b, is not signed off: its release run ended
  `SIGNOFF FAIL` on the synthesized-cell goal, and its placed cells, overflow
  and bus plan missed their targets (`runs/release_1.1.rst`,
  `runs/recovery.rst`).
- **Release 1.0**, commit 0e94d03, is signed off: its release run ended
  `SIGNOFF PASS` (`runs/release_1.0.rst`).

![Layout of release 1.6](runs/layout.png)

The picture shows release 1.6's layout: macros (dark), the fixed registers of
the bus stations and ports (orange), the other cells (grey) and the M8 and M9
straps of VDD (red) and VSS (blue). `make readme-picture` draws it from the
final DEF with `scripts/floorplan_picture.py`.

## Targets and results

The targets of release 1.6 and the results are given in the following
table, from the release run `release-1.6` (sign-off's figures and the
project's checks), against release 1.5's run `record-8`.

| Figure | Release 1.5 | Target of 1.6 | Release 1.6 |
|---|---|---|---|
| Sign-off, clean checkout | SIGNOFF PASS (`--record`) | SIGNOFF PASS | `release-1.6`: SIGNOFF FAIL (`--release`) on `record` alone, two new bench figures unrecorded (open) |
| Bench run of the mend | | fails before the mend, passes after | `gap_boundary` passes, b 12 cycles after a after gaps of 1 and 5 cycles; fails on release 1.5's RTL (design review, section 10.1) |
| Synthesized cells (`synth_cells`) | 93,507 | at most 93,600 | 93,525 |
| Placed cells without spares, taps and fill (`check-cells`) | 110,199 | at most 108,000 | 108,549 (open) |
| Setup, `func`, SS / TT / FF | +0.045 / +0.264 / +0.322 ns | at least 0 | +0.039 / +0.245 / +0.303 ns |
| Setup, `shift`, SS / TT / FF | +4.858 / +4.889 / +4.906 ns | at least 0 | +4.850 / +4.885 / +4.904 ns |
| Hold, both modes, SS / TT / FF | +0.027 / +0.016 / +0.010 ns | at least 0 | +0.020 / +0.015 / +0.004 ns |
| Global route overflow, full and after repair | 1 and 4 edges | none | 5 and 2 edges (open) |
| Macro clock against its registers' mean, SS (`check-macro-clock`) | within 25 ps | within 25 ps | -37.6 to +5.1 ps, 8 of 24 past 25 ps (open) |
| Workload power at TT (`power_mw`), static drop | 91.6 mW, 1.44% | at most 100.0 mW, 3% | 91.6 mW, 1.44% (estimates) |
| Clock skew, `clk` port skew, clock slew | 37.0, 21.5, 34.3 ps | port skew within 58.8 ps, slew within 60 ps | 38.1, 16.3, 32.7 ps |
| Bench: cycles a message, one session, latency | 4.000, 4.000, 15 | 4.000, 4.000, at most 16 | 4.000, 4.000, 15 |
| Coverage, mutants | 99.7% of lines, 100% and 90% | within the limits | 99.7% of lines, 100% and 90% |
| Scan | 16 chains of 1,437 and 1,438 | within 10%, shifted | 16 chains of 1,437 and 1,438 |

Releases 1.2 to 1.5 kept a setup slack of +0.040 ns at SS as their own
target. Release 1.6 gives +0.039 ns there, which sign-off passes, and the
target was not held in this release.

Releases 1.5 and earlier are described in `runs/release_1.5.rst`, `runs/release_1.4.rst`, `runs/release_1.2.rst`,
`runs/release_1.1.rst` and `runs/release_1.0.rst`.

### Release 1.2

The outline is frozen at 393.12 x 196.56 um with a 137.16 x 88.56 um
north-east notch. The targets of release 1.2 and the results are given in the
following table. Release 1.2 figures come from run `release-1.2` on commit
261384c (equal to those of its record run `record-5`), by sign-off's figures or
the project's checks, and release 1.1 figures from run `release-1.1`.

| Figure | Release 1.1 | Target of 1.2 | Release 1.2 |
|---|---|---|---|
| Sign-off with the release bars on a clean checkout | SIGNOFF FAIL (goals) | SIGNOFF PASS, nothing pending | SIGNOFF PASS (run `release-1.2`); three project rows pending |
| Synthesized cells (`synth_cells`) | 92,808 | at most 93,000 | 92,808 |
| Placed cells without spares, taps and fill (`check-cells`) | 107,849 | at most 108,000 | 108,041 (open) |
| Spare cells | none | about 1% of placed cells, on a grid | 1,030 (0.94%), 103 groups |
| Workload power at TT (`power_mw`), standard cells | 91.3 mW, 23.9 mW | at most 100.0 mW | 91.2 mW, 23.7 mW (estimate) |
| Global route overflow, full and after repair | 1 and 2 edges | none | 4 and 4 edges (open) |
| Setup, `func`, SS / TT / FF | +0.040 / +0.254 / +0.326 ns | at least +0.040 ns at SS | +0.071 / +0.284 / +0.352 ns |
| Setup, `shift`, SS / TT / FF | +4.853 / +4.885 / +4.902 ns | at least 0 | +4.858 / +4.889 / +4.907 ns |
| Hold, both modes, SS / TT / FF | +0.025 / +0.017 / +0.010 ns | at least 0 | +0.026 / +0.015 / +0.010 ns |
| Macro clock against its registers' mean, SS | -180.3 to +24.9 ps | within 25 ps | -18.3 to -0.2 ps (`check-macro-clock`) |
| Bus plan hops | 160 um against 150 | within plan | 150.0 um at most (`check-bus-plan`) |
| `make equiv-release` | undecided | every compare point proved | undecided (open) |
| Mutants 29 and 30 | survive the top bench | caught by the top bench | caught (`slots_and_grants`) |
| Bench: cycles a message, one session, uncontended latency | 4.000, 4.000, 15 | 4.000, 4.000, at most 16 | 4.000, 4.000, 15 |
| Static drop, VDD and VSS | 1.44%, 1.26% | at most 3% each | 1.44%, 1.26% (estimate) |

The requirements' limits hold: port skew of `clk` 18.4 ps against 58.8 ps,
clock slew 33.5 ps against 60 ps, clock skew 37.4 ps, SLVT 1.2% of cells
against 28%, die area 77,272 um2, routing on M2 to M7 with no router marker,
DRC and LVS clean with the macros as abstracts, coverage 99.8% of lines and
99.8% of branches, mutants 30 of 30 and 18 of 20 caught, and the rtl check
passes. Figures marked as estimates rest on the SRAM macros' typical-only
views.

The exit criteria of the final database are given in the following table.

| Criterion | Result | Run or check |
|---|---|---|
| Sustained run: one 64-byte message per 4 cycles | 4.000 cycles a message; 4.000 with one session | bench `workload`, `single_session` on the RTL and both netlists |
| Uncontended worst latency of 16 cycles or less | 15 cycles | bench `latency` |
| No message leaves ahead of an earlier eligible one | no order fault in any run | the reference model's check in every bench run |
| Ring writes cross into the core domain without loss | every write applied or answered NOT_EXECUTED | bench `ring` and `core_clock` |
| Bus plan matches the routed database | every hop within 150 um, pair stations in their boxes | `check-bus-plan` on the final DEF and this run's timing |
| Macro clocks near their registers | within 25 ps at SS | `check-macro-clock` on the final DEF and its extracted parasitics |
| Outline and pin sides as at RTL freeze | pass | `check-floorplan` on the placed DEF, in CI |
| Egress pin order as handed to the MAC owner | 243 pins match the table of `doc/integration.rst` | `check-pin-order` on the final DEF |

## Closed and open

Closed in release 1.6: an age boundary crossed while chip time is invalid is
counted, so a message that waits across such a gap no longer leaves behind a
later one, shown by the bench run `gap_boundary` and the time tree's unit
test, which fail before the mend.

Open, each a row of `signoff/pending` with its cause:

- `release_record`: the release run `release-1.6` failed the check `record` alone,
  because the figures `bench_gap_boundary_gap_1_b_after_a_cycles` and
  `bench_gap_boundary_gap_5_b_after_a_cycles` (12 each) were not yet in
  `runs/signoff.csv`. Run `record-bench-16` recorded them; no whole run with
  the release bars followed it (`runs/release_1.6.rst`, section 4).
- `macro_clock`: 8 of the 24 macro clocks arrive 25.4 to 37.6 ps before the
  mean of their registers at SS, against 25 ps (specification, section
  14.2). Sign-off's timing passes with them; the cause was not traced
  (`runs/release_1.6.rst`, section 5).
- `placed_cells`: 108,549 placed cells without spares against 108,000, with
  6,486 hold buffers, not worked on in this release
  (`runs/release_1.6.rst`, section 3).
- `route_overflow`: five gcell edges over the adjusted capacity in the full
  global route and two after repair, each one track over; detailed routing
  clears them.

Noticed and not fixed:

- Two saturated keys, older than 2^24 ticks, leave in either order among
  themselves; no key of fixed width can order them (specification, section
  5.1).
- A step of 2^23 ticks or more from one valid time to the next counts at
  most one boundary, and the order after it is left open by the
  specification, section 5.1.
- `stamp_valid` of the chip-time tree is read by no logic since the mend, and
  synthesis removes its 8 registers. The port stays in the RTL, where the
  time tree's unit test checks it.
- Setup slack at SS is +0.039 ns, 0.5 ps under the +0.040 ns that releases
  1.2 to 1.5 kept as their own target; sign-off's limit is 0.
- The bench run `gap_boundary` covers one placement of the messages with one
  seed. It holds no capped or masked head, insert-arbiter request or commit
  record across the gap, and no pop falls inside it (design review, section
  10.1). The bench covers the earlier mends with message costs of one token
  and `S` = 6 alone.
- The whole bench takes 64 s in sign-off's build (`release-1.6`), over the
  40 s that `design.json` gives.
- `make equiv-release` proves against release 1.0, whose function releases
  1.3 to 1.6 change, so its row left `signoff/pending`; it was undecided in
  release 1.2 and was not run again.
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
| `make views` | the hand-off views of the final layout |
| `make signoff` | every stage from a clean checkout to GDS and views, then `signoff run --record` on `signoff/sequencer.toml` and the project's own checks; `SIGNOFF_MODE=--release` applies the release bars instead |
| `make signoff-only` | the same command and checks on the existing layout |
| `make equiv-release` | the proof of the synthesized netlist against release 1.0's RTL (outside CI; undecided in release 1.2, and not expected to hold from release 1.3 on, which changes function) |
| `make check-cells`, `make check-cts-case`, `make check-macro-clock` | the placed cell count without spares against its target, the clock tree stage's stop on a macro below a gate, and each macro clock against its registers' mean arrival (all in `make signoff`) |
| `make check-station-case` | the floorplan's stop on a station without registers (in CI) |
| `make readme-picture` | the layout picture of this README from the final DEF |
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
| Spare cells | `sequencer_spares.csv` | `make views` | `scripts/spare_list.py` on the final DEF: each spare's instance, cell, place in um and orientation, for changes in metal |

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
