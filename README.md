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

![Layout: macros, bus stations and the M8 and M9 grid](runs/layout.png)

The picture shows the final layout's macros (dark), the fixed registers of
the bus stations and ports (orange), the other cells (grey) and the M8 and M9
straps of VDD (red) and VSS (blue). `make readme-picture` draws it from the
final DEF with `scripts/floorplan_picture.py`.

## Targets and results

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline is frozen at
393.12 x 196.56 um with a 137.16 x 88.56 um north-east notch. The targets of
the requirements against the latest measured results are given in the
following table. Every figure comes from the whole sign-off run `signoff-final`
(`make signoff` on a clean checkout of 7f9977e, `runs/signoff_final.rst`)
unless its row names another run of `runs/runs.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 35 ps | 1.176 ns | +0.081 ns in func at SS; shift +4.875 ns (estimate) | signoff-final |
| Hold at SS, TT and FF | 0 ns | +0.007 ns (func and shift at FF, estimate) | signoff-final |
| Clock skew and port skew | 58 ps at the ports | clock skew 36 ps, port skew 15 ps | signoff-final |
| Placed WNS, slow corner, ideal clocks | within 5% (-0.059 ns) | +0.049 ns, TNS 0 | `place-stations` |
| Sustained egress rate | 4 cycles a 64-byte message | 4.000 | bench `workload` |
| Single-session drain | 4 cycles a message | 4.000 | bench `single_session` |
| Uncontended latency | 16 cycles | 15 | bench `latency` |
| Bench runs, RTL and both netlists | all pass | 10 of 10 on the RTL; 40 of 40 on each netlist | signoff-final |
| Coverage | 90% of lines and branches | 99.83% lines, 99.76% branches | `signoff-function` at b3e2b9e |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff-final |
| Scan chains | 16 within 10% | 16 chains of 1,435 to 1,436 flops; a shift passes through each on the final netlist | `check-scan-shift` in `make signoff` |
| SLVT share | at most 28% of cells | 1.2% of 123,655 cells | `check-slvt` in `make signoff` |
| Routing layers | M1 to M7 | routed on M2 to M7, no router marker | signoff-final |
| DRC and LVS | clean | both pass, with the macros as abstracts (estimate) | signoff-final |
| Static IR drop | 3% per rail | **14.5% on VDD, 14.6% on VSS** (open, estimate) | signoff-final |
| Power, workload at TT | | 154.8 mW, 112.5 mW of it in the macros (estimate) | signoff-final |
| Cells | about 100,000, planned at 6 sessions a port from an original estimate of about 50,000 (`runs/sessions_per_port.rst`) | 100,586 synthesized | signoff-final |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: every check but `ir` passed | signoff-final |

Figures marked as estimates rest on the SRAM macros' typical-only views
(timing at SS and FF, power and the static drop) or on the macros' abstracts,
which stand without a layout in the GDS, DRC and LVS.

The design is **not signed off**. The static drop is 14.6% against 3%, and the final run also failed on three pending rows that no longer had a miss under them (gate simulation, power, rtl), which were then removed. `signoff/pending` lists every open item with its figure.

## Closed and open

Closed: the function sign-off (bench on the RTL and both netlists, coverage,
mutants), equivalence and the rtl check, timing in both modes at every
corner, clocks and port skew, electrical limits, crossings, DRC, LVS,
routing, the grid's connectivity, the scan chains and their shift, the SLVT
share, the reset checks in four states and the bus plan.

Open, each with its figure in `signoff/pending`: the static drop (14.6%
against 3%, the grid over the bank array needs rework), the macro power as
sign-off applies the locked figures, and the core clock check, which misses a
stopped core clock.

## Use

The tools that the project needs are the machine's sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs), and
the open tools OpenROAD, KLayout, Verilator and rumur (installed by
`make model` when missing).

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), unit benches, synthesis and placement, equivalence, early sign-off and the floorplan checks |
| `make bench` | the top-level bench's runs in Verilator |
| `make unit` | the unit benches of the RTL units, in both simulators |
| `make model` | the protocol models of the session hub (outside CI) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | every layout stage to the merged GDS |
| `make views` | the hand-off views: GDS, abstract LEF, netlists, SDC of each mode, SPEF and Liberty of each corner, egress pin order |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run --record` and the project's own checks |
| `make signoff-only` | the same command and checks on the existing layout |

`build/` holds every generated file and may be a link to a cache folder.

## Hand-off views

`make views` writes the hand-off views into `build/views/`, as listed in the
following table. `doc/integration.rst` gives what chip integration needs to
use them.

| View | Files | Target | Rests on |
|---|---|---|---|
| GDS | `sequencer.gds` | `make gds`, copied by `make views` | the final DEF merged with the cells' layouts, with the macros left empty |
| Netlist | `sequencer.v`, and `sequencer_power.v` with the supplies | `make views` | the final database |
| Abstract | `sequencer.lef` | `make views` | the final database, its obstructions cut back to the L by `flow/abstract_notch.py`, so that the notch stays free |
| Timing model of each corner | `sequencer_slow.lib`, `sequencer_typical.lib`, `sequencer_fast.lib` | `make views` | one session a corner with that corner alone loaded, the functional constraints without `set_driving_cell`, and that corner's parasitics. Estimates, since the macros have a typical view alone |
| Parasitics of each corner | `sequencer_slow.spef`, `sequencer_typical.spef`, `sequencer_fast.spef` | `make views` | extraction of the final database with the kit's one set of rules, so the three hold the same parasitics |
| Constraints of each mode | `sequencer_func.sdc`, `sequencer_shift.sdc` | `make views` | the mode's constraints as the timer holds them on the routed tree at the slow corner |
| Egress pin order | `sequencer_pin_order.csv` | `make views` | `scripts/pin_order.py` on the final DEF. `make check-pin-order` holds the table of `doc/integration.rst` to the same DEF |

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
