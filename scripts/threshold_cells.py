#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# threshold_cells.py: LVT and SLVT cells over the kit's RVT models
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# The kit's behavioural models exist for RVT only, and the three flavours
# share their function and pins. Each LVT and SLVT cell becomes a module that
# holds the RVT model, which the simulator reads from the kit at run time.
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
RVT = "_ASAP7_75t_R"


def kit_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
        body = match.group(4)
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            if "[" in declaration.group(2):
                sys.exit(f"threshold_cells: {path}: {name} has a bus port, which is not handled")
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        missing = [port for port in ports if port not in directions]
        if missing:
            sys.exit(f"threshold_cells: {path}: {name}: no direction for {', '.join(missing)}")
        modules[name] = [(directions[port], port) for port in ports]
    if not modules:
        sys.exit(f"threshold_cells: {path}: no module read")
    return modules


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT cell modules over the kit's RVT models")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--own", nargs="*", default=[], help="model files whose modules are taken as they are")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    own = set()
    for path in arguments.own:
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))

    lines = []
    count = 0
    for path in arguments.kit:
        for name, ports in kit_modules(path).items():
            if not name.endswith(RVT):
                continue
            base = name[:-len(RVT)]
            for flavour in FLAVOURS:
                if base + flavour in own:
                    continue
                header = ", ".join(port for _, port in ports)
                lines.append(f"module {base}{flavour} ({header});" if ports else f"module {base}{flavour};")
                for direction, port in ports:
                    lines.append(f"  {direction} {port};")
                if ports:
                    pins = ", ".join(f".{port}({port})" for _, port in ports)
                    lines.append(f"  {name} u_cell ({pins});")
                lines.append("endmodule")
                lines.append("")
                count += 1

    with open(arguments.output, "w") as handle:
        handle.write("// LVT and SLVT cells over the kit's RVT models\n\n")
        handle.write("\n".join(lines))
    print(f"threshold_cells: {count} cell modules in {arguments.output}")


if __name__ == "__main__":
    main()
