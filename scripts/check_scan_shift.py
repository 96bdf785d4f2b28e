#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan_shift.py: scan chain order, shift simulation and chain lengths
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import ParseError, flat_instances, read_verilog

# SDFH has QN alone, so every scan flop inverts the bit that it shifts. A
# lockup latch passes its bit within the cycle and counts for no stage. A
# plain flop is a stage only where the chain view marks it as an ECO stage
# (NAME:eco:inv or NAME:eco:buf), since its multiplexer of gates sets its
# polarity.
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP    = re.compile(r"^DLL")
ECO_FLOP  = re.compile(r"^DFFHQN")
ECO_ENTRY = re.compile(r"^(.+):eco:(inv|buf)$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit() or len(fields) < 2:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
            index = int(fields[0])
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            entries = []
            for field in fields[1:]:
                match = ECO_ENTRY.match(field)
                if match:
                    entries.append((plain(match.group(1)), match.group(2)))
                elif ":eco" in field:
                    raise CheckError(f"{path}:{number}: unparsed ECO stage {field[:60]!r}")
                else:
                    entries.append((plain(field), None))
            chains[index] = entries
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


def netlist_masters(path):
    _, leaves = flat_instances(*read_verilog(path))
    return {plain(name): master for master, name, _ in leaves}


# ------------------------------------------------------------------------------
# plan: the chains as the netlist holds them
# ------------------------------------------------------------------------------

def plan(arguments):
    chains = read_chains(arguments.chains)
    expected = list(range(arguments.count))
    if sorted(chains) != expected:
        raise CheckError(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {arguments.count - 1}")
    masters = netlist_masters(arguments.netlist)

    seen = {}
    summary = []
    for index in expected:
        stages = 0
        eco_stages = 0
        lockups = 0
        inversion = 0
        for name, polarity in chains[index]:
            if name in seen:
                raise CheckError(f"{name} is listed in chains {seen[name]} and {index}")
            seen[name] = index
            master = masters.get(name)
            if master is None:
                raise CheckError(f"chain {index}: {name} is not in {arguments.netlist}")
            if polarity is not None:
                if not ECO_FLOP.match(master):
                    raise CheckError(f"chain {index}: ECO stage {name} is a {master}, not a DFFHQN flop")
                stages += 1
                eco_stages += 1
                inversion ^= polarity == "inv"
            elif SCAN_FLOP.match(master):
                stages += 1
                inversion ^= 1
            elif LOCKUP.match(master):
                lockups += 1
            elif ECO_FLOP.match(master):
                raise CheckError(f"chain {index}: {name} is a plain {master} that the chain view does not mark as an ECO stage")
            else:
                raise CheckError(f"chain {index}: {name} is a {master}, neither scan flop nor lockup latch")
        summary.append({"chain": index, "stages": stages, "eco_stages": eco_stages,
                        "lockups": lockups, "inversion": int(inversion)})

    unlisted = sorted(name for name, master in masters.items() if SCAN_FLOP.match(master) and name not in seen)
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops in no chain, first {unlisted[0]}")

    longest = max(chain["stages"] for chain in summary)
    cycles = 2 * longest + 32
    with open(arguments.plan, "w") as handle:
        json.dump({"cycles": cycles, "chains": summary}, handle, indent=1)
    eco_total = sum(chain["eco_stages"] for chain in summary)
    print(f"check-scan-shift: {len(seen)} instances in {len(summary)} chains, {eco_total} ECO stages, {cycles} shift cycles")
    return 0


# ------------------------------------------------------------------------------
# judge: the simulation's output against the chains
# ------------------------------------------------------------------------------

SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xXzZ]+) ([01]+)$")


def read_shift(path, width, cycles):
    outputs = []
    inputs = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.search(r"\berror\b|\bfatal\b|assert", line, flags=re.I):
                raise CheckError(f"{path}:{number}: {line.strip()}")
            if not line.startswith("SHIFT"):
                continue
            if line == "SHIFT END":
                ended = True
                continue
            match = SHIFT_LINE.match(line)
            if not match or len(match.group(2)) != width or len(match.group(3)) != width:
                raise CheckError(f"{path}:{number}: unparsed line {line[:60]!r}")
            if int(match.group(1)) != len(outputs):
                raise CheckError(f"{path}:{number}: cycle {match.group(1)} out of order")
            # Vectors print with the highest bit first
            outputs.append(match.group(2)[::-1].lower())
            inputs.append(match.group(3)[::-1])
    if not ended or len(outputs) != cycles:
        raise CheckError(f"{path}: {len(outputs)} of {cycles} shift cycles, the run did not end")
    return outputs, inputs


def measured_shift(outputs, inputs, chain):
    """The delay and inversion with which the chain's input reappears, or None."""
    cycles = len(outputs)
    for delay in range(1, cycles - 16):
        for inversion in (0, 1):
            if all(outputs[cycle][chain] == str(int(inputs[cycle - delay][chain]) ^ inversion)
                   for cycle in range(delay, cycles)):
                return delay, inversion
    return None


def judge(arguments):
    with open(arguments.plan) as handle:
        planned = json.load(handle)
    chains = planned["chains"]
    if arguments.status != 0:
        raise CheckError(f"the simulator ended with exit {arguments.status}, log {arguments.log}")
    outputs, inputs = read_shift(arguments.log, len(chains), planned["cycles"])

    faults = []
    lengths = []
    print(f"  {'chain':>5} {'stages':>6} {'eco':>4} {'shifted':>8} {'inverts':>8}  result")
    for chain in chains:
        index = chain["chain"]
        stages = chain["stages"]
        found = measured_shift(outputs, inputs, index)
        if found is None:
            first_x = next((cycle for cycle in range(stages, len(outputs)) if outputs[cycle][index] not in "01"), None)
            shifted, inverts = "none", "-"
            result = "broken" if first_x is None else f"broken, unknown from cycle {first_x}"
        else:
            shifted, inversion = found
            inverts = "yes" if inversion else "no"
            if shifted != stages:
                result = f"length differs from the {stages} listed stages"
            elif inversion != chain["inversion"]:
                result = "polarity differs from the listed stages"
            else:
                result = "ok"
        if result != "ok":
            faults.append(f"chain {index}: {result}")
        lengths.append(stages)
        print(f"  {index:>5} {stages:>6} {chain['eco_stages']:>4} {shifted:>8} {inverts:>8}  {result}")

    shortest = min(lengths)
    longest = max(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    print(f"  lengths {shortest} to {longest}, spread {spread:.1f}% (limit {arguments.spread:g}%)")
    if spread > arguments.spread:
        faults.append(f"chain lengths spread {spread:.1f}%")

    if faults:
        print("check-scan-shift: FAIL: " + "; ".join(faults))
        return 1
    print(f"check-scan-shift: PASS: {len(chains)} chains shift their patterns through")
    return 0


# ------------------------------------------------------------------------------
# cut: a copy of the netlist with one chain broken
# ------------------------------------------------------------------------------

def cut(arguments):
    chains = read_chains(arguments.chains)
    cuts = []
    with open(arguments.case) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.match(r"^\s*chain\s+(\d+)\s+flop\s+(\d+)\s*$", line)
            if not match:
                raise CheckError(f"{arguments.case}:{number}: unparsed line {line.strip()[:60]!r}")
            cuts.append((int(match.group(1)), int(match.group(2))))

    with open(arguments.netlist) as handle:
        text = handle.read()
    masters = netlist_masters(arguments.netlist)
    for chain, position in cuts:
        flops = [name for name, polarity in chains.get(chain, []) if polarity is None and SCAN_FLOP.match(masters.get(name, ""))]
        if not 1 <= position <= len(flops):
            raise CheckError(f"{arguments.case}: chain {chain} has no flop {position}")
        name = flops[position - 1]
        # The name as the netlist writes it, escaped or plain
        pattern = re.compile(r"(\s(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r")\s*\((?:[^;]*?))\.SI\s*\(([^()]*)\)", re.S)
        text, replaced = pattern.subn(r"\1.SI(1'b0)", text, count=1)
        if replaced != 1:
            raise CheckError(f"{arguments.netlist}: no SI pin found on {name}")
        print(f"check-scan-shift: chain {chain} cut at flop {position} ({name}), SI tied low")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


# ------------------------------------------------------------------------------
# omit: a copy of the chain view without its first ECO stage
# ------------------------------------------------------------------------------

def omit(arguments):
    read_chains(arguments.chains)
    written = []
    omitted = None
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if omitted is None and fields and not fields[0].startswith("#"):
                for position, field in enumerate(fields[1:], 1):
                    if ECO_ENTRY.match(field):
                        omitted = (fields[0], field)
                        line = " ".join(fields[:position] + fields[position + 1:]) + "\n"
                        break
            written.append(line)
    if omitted is None:
        raise CheckError(f"{arguments.chains}: no ECO stage to omit")
    with open(arguments.output, "w") as handle:
        handle.writelines(written)
    print(f"check-scan-shift: chain {omitted[0]} written without its ECO stage {omitted[1]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chain shift check")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("plan", help="read the chains and the netlist, write the plan")
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--count", type=int, required=True)
    step.add_argument("--plan", required=True)

    step = commands.add_parser("judge", help="judge the simulation's output")
    step.add_argument("--plan", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    step.add_argument("--spread", type=float, required=True, help="largest length spread in percent")

    step = commands.add_parser("cut", help="break a chain in a copy of the netlist")
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--case", required=True)
    step.add_argument("--output", required=True)

    step = commands.add_parser("omit", help="copy the chain view without its first ECO stage")
    step.add_argument("--chains", required=True)
    step.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        return {"plan": plan, "judge": judge, "cut": cut, "omit": omit}[arguments.command](arguments)
    except (OSError, ValueError, KeyError, ParseError, CheckError) as error:
        print(f"check-scan-shift: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
