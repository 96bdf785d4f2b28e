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

**Release 1.5** mends two faults of release 1.4. A key that entered the
sorter beside a saturated key could leave ahead of an earlier key close to it,
so the age now steps at 2^23 ticks and only keys older than 2^24 ticks
saturate, which leave in either order among themselves. A capped session's
next head was held when the walker refilled the session in the cycle of its
pop, so every hold decision now counts a refill in flight. It is laid out
anew by the same flow (specification sections 5.1 and 8, design review
section 9, `runs/release_1.5.rst`). **Release 1.5 is signed off**: run
`record-8`, `make signoff THREADS=8 SIGNOFF_THREADS=6` on a clean clone of
commit 6e50b21 with an empty `build/`, rebuilt the layout (final DEF SHA-256
beginning 8dd36d879e0844b0) and ended `SIGNOFF PASS` with two project rows
pending (`runs/release_1.5.rst`, section 4). It ran with `--record`; no run
with the release bars was made on this layout.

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

![Layout of release 1.5](runs/layout.png)

The picture shows release 1.5's layout: macros (dark), the fixed registers of
the bus stations and ports (orange), the other cells (grey) and the M8 and M9
straps of VDD (red) and VSS (blue). `make readme-picture` draws it from the
final DEF with `scripts/floorplan_picture.py`.

## Targets and results

The targets of release 1.5 and the results are given in the following
table, from the sign-off run `record-8` (sign-off's figures and the
project's checks), against release 1.4's release run `release-1.4b`.

| Figure | Release 1.4 | Target of 1.5 | Release 1.5 |
|---|---|---|---|
| Sign-off, clean checkout | SIGNOFF PASS (`--release`) | SIGNOFF PASS | `record-8`: SIGNOFF PASS (`--record`), two project rows pending |
| Bench runs of the two mends | | fail before the mend, pass after | `saturated_order` and `cap_alignment` pass; both fail on release 1.4's RTL (design review, section 9.1) |
| Capped session, RATE = BURST = N/4 + 1, pops a walker period | 11.5 in two of four alignments | 12 in every alignment | 12, 12, 12, 12 |
| Synthesized cells (`synth_cells`) | 93,004 | at most 93,600 | 93,507 |
| Placed cells without spares, taps and fill (`check-cells`) | 111,155 | at most 108,000 | 110,199 (open) |
| Setup, `func`, SS / TT / FF | +0.053 / +0.257 / +0.323 ns | at least +0.040 at SS, 0 elsewhere | +0.045 / +0.264 / +0.322 ns |
| Setup, `shift`, SS / TT / FF | +4.860 / +4.892 / +4.909 ns | at least 0 | +4.858 / +4.889 / +4.906 ns |
| Hold, both modes, SS / TT / FF | +0.023 / +0.016 / +0.010 ns | at least 0 | +0.027 / +0.016 / +0.010 ns |
| Global route overflow, full and after repair | 1 and 1 edge | none | 1 and 4 edges (open) |
| Workload power at TT (`power_mw`), static drop | 92.3 mW, 1.44% | at most 100.0 mW, 3% | 91.6 mW, 1.44% (estimates) |
| Clock skew, `clk` port skew, clock slew | 54.4, 23.3, 29.4 ps | port skew within 58.8 ps, slew within 60 ps | 37.0, 21.5, 34.3 ps |
| Bench: cycles a message, one session, latency | 4.000, 4.000, 15 | 4.000, 4.000, at most 16 | 4.000, 4.000, 15 |
| Coverage, mutants | 99.8%, 100% and 90% | within the limits | 99.7% of lines, 100% and 90% |
| Scan | 16 chains of 1,437 and 1,438 | within 10%, shifted | 16 chains of 1,437 and 1,438 |

Releases 1.4 and earlier are described in `runs/release_1.4.rst`, `runs/release_1.2.rst`,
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

Closed in release 1.5: a key no longer leaves ahead of an earlier key below
saturation because of a far saturated key, and a capped session with enough
tokens after a refill in flight is no longer held for a pop slot, each shown
by a bench run that fails before the mend; the ECO's make rules left the
build.

Open, each a row of `signoff/pending` with its cause:

- `placed_cells`: 110,199 placed cells without spares against 108,000, most
  of the excess hold buffers (about 6,475), not worked on in this release
  (`runs/release_1.5.rst`, section 3).
- `route_overflow`: one gcell edge over the adjusted capacity in the full
  global route and four after repair, each one track over; detailed routing
  clears them.

Noticed and not fixed:

- Two saturated keys, older than 2^24 ticks, leave in either order among
  themselves; no key of fixed width can order them (specification, section
  5.1).
- No run with the release bars (`SIGNOFF_MODE=--release`) was made on
  release 1.5's layout; `record-8` ran with `--record`.
- The bench covers the mends with message costs of one token and `S` = 6
  alone; the commit's hold decision with a refill in flight is covered by
  the unit tests only.
- The whole bench takes 74 s in sign-off's build (`record-8`), over the 40 s that
  `design.json` gives, and the reference model does not model the loss of an
  age boundary across invalid time (`doc/design_review.rst`, section 8.1).
- `make equiv-release` proves against release 1.0, whose function release
  1.3 to 1.5 change, so its row left `signoff/pending`; it was undecided in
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
