# Nagpuri-SEQ ingress order sequencer

The sequencer merges the messages of 48 member sessions, arriving on eight
AXI4-Stream ports from the gateway MACs, onto one 128-bit AXI4-Stream link to
the matching engine, in order of arrival time. It is one of the four
sequencers of the exchange gateway aggregation ASIC: a flat ASAP7 block at
850 MHz with 24 SRAM macros, a 48-cell systolic priority queue of session
heads, rate caps, almost-full alerts and a control ring on its own clock.
`doc/spec.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, and `doc/integration.rst` the notes for chip
integration.

![Routed layout](runs/layout_routed.png)

## Targets and results

The targets of the requirements against the latest measured results are
given in the following table. Each figure names the run that made it
(`runs/runs.csv`, `runs/signoff_first.rst`). The whole sign-off run judged a
routed layout that predates the last RTL changes (threshold compare, stale
mark, reset synchronizer).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 35 ps | 1.176 ns | met in func and shift at SS and FF, worst func SS +0.155 ns | first whole sign-off |
| Hold at SS and FF, 8 ps | 0 ns | func met (+0.012 ns); shift SS -0.203 ns on 47 ring crossing endpoints | first whole sign-off |
| Placed WNS, slow corner, ideal clocks | within 5% (-0.059 ns) | -0.0106 ns, TNS -0.0106 ns | `place-s6` |
| Sustained egress rate | 4 cycles a 64-byte message | 4.000 | bench `workload` |
| Single-session drain | 4 cycles a message | 4.000 | bench `single_session` |
| Uncontended latency | 16 cycles | 15 | bench `latency` |
| Bench runs | all pass | 8 of 10 (mix, ring open) | `make bench` at e5b6e5b |
| Scan chains | 16 within 10% | 16 of 1,599 to 1,600 flops | `place-s8` |
| SLVT share | at most 28% of cells | 3.9% | `check-slvt` on the placed DEF |
| Routing layers | M1 to M7 | routed on M1 to M7; the router's final check is empty | flow stage `droute` at f2c694d |
| DRC | no class beyond a stock block's | M7.W.2 and V6.S.1-2-3 in the grid's via arrays | first whole sign-off |
| LVS | clean | pass | first whole sign-off |
| Static IR drop | 3% per rail | not measured (workload failed on the final netlist) | first whole sign-off |
| Cells | about 50,000 | 100,307 synthesized | `synth-s6` |
| Sign-off | SIGNOFF PASS | not reached | |

The design is **not signed off**. `signoff/pending` lists every open item
with its figure.

## Use

The tools that the project needs are the machine's sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, and the open tools OpenROAD, KLayout, Verilator and
rumur (installed by `make model` when missing).

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, mutants), unit benches, synthesis and placement, equivalence, early sign-off and the floorplan checks |
| `make unit` | the unit benches of the RTL units, in both simulators |
| `make model` | the protocol models of the session hub (outside CI) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks |

`build/` holds every generated file and may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the macros and the clock-gate cell |
| `tb/` | top-level testbench and its reference model |
| `tests/` | unit benches, check harnesses, test inputs (`cases/`) |
| `model/` | Murphi models of the session protocol and the pop loop |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts and settings by stage |
| `tools/` | tool-specific make rules and scripts, and their versions |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
