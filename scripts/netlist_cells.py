# ------------------------------------------------------------------------------
# netlist_cells.py: instances of a Verilog netlist or a DEF
# ------------------------------------------------------------------------------

import re


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.#=+\-*/~&|^!<>?@])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specify", "timescale"}


def verilog_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def skip_statement(tokens, index, path):
    depth = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            return index + 1
        index += 1
    raise ParseError(f"{path}: statement without its ';' at the end of the file")


def skip_group(tokens, index, path):
    """From an opening parenthesis to just past its closing one."""
    depth = 0
    start_line = tokens[index][2]
    while index < len(tokens):
        value = tokens[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"{path}:{start_line}: unclosed parenthesis")


def read_verilog(path):
    """Returns {module: [(master, instance, connections), ...]} and the module order.
    connections maps a pin to the text of its net, or is a list for positional ones."""
    with open(path) as handle:
        tokens = verilog_tokens(handle.read(), path)
    modules = {}
    order = []
    module = None
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if value == "`":
            raise ParseError(f"{path}:{line}: compiler directive")
        if module is None:
            if value != "module":
                raise ParseError(f"{path}:{line}: unparsed statement beginning {value!r}")
            module = tokens[index + 1][1]
            modules[module] = []
            order.append(module)
            index = skip_statement(tokens, index, path)
            continue
        if value == "endmodule":
            module = None
            index += 1
            continue
        if value in DECLARATIONS:
            index = skip_statement(tokens, index, path)
            continue
        if kind != "name" and kind != "escaped":
            raise ParseError(f"{path}:{line}: unparsed statement beginning {value!r}")
        master = value
        index += 1
        if index < len(tokens) and tokens[index][1] == "#":
            index = skip_group(tokens, index + 1, path)
        while True:
            if index + 1 >= len(tokens) or tokens[index][0] not in ("name", "escaped") or tokens[index + 1][1] != "(":
                raise ParseError(f"{path}:{tokens[min(index, len(tokens) - 1)][2]}: unparsed instance of {master}")
            instance = tokens[index][1]
            end = skip_group(tokens, index + 1, path)
            modules[module].append((master, instance, connections(tokens[index + 2:end - 1])))
            index = end
            if index < len(tokens) and tokens[index][1] == ",":
                index += 1
                continue
            if index >= len(tokens) or tokens[index][1] != ";":
                raise ParseError(f"{path}:{tokens[min(index, len(tokens) - 1)][2]}: instance {instance} without ';'")
            index += 1
            break
    if module is not None:
        raise ParseError(f"{path}: module {module} without endmodule")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules, order


def join_tokens(tokens):
    text = ""
    for kind, value, _ in tokens:
        text += ("\\" + value + " ") if kind == "escaped" else value
    return text.strip()


def connections(tokens):
    named = {}
    positional = []
    depth = 0
    current = []
    for token in tokens + [("symbol", ",", 0)]:
        value = token[1]
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        if value == "," and depth == 0:
            if current and current[0][1] == ".":
                pin = current[1][1]
                named[pin] = join_tokens(current[3:-1]) if len(current) > 3 else ""
            elif current:
                positional.append(join_tokens(current))
            current = []
        else:
            current.append(token)
    return named if named or not positional else positional


def flat_instances(modules, order, top=None):
    """Leaf instances of the top with their full names, expanding the netlist's
    own modules."""
    if top is None:
        used = {master for cells in modules.values() for master, _, _ in cells}
        tops = [name for name in order if name not in used]
        if len(tops) != 1:
            raise ParseError(f"no single top module: {', '.join(tops) or 'none'}")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"no module {top}")
    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, instance, pins in modules[module]:
            if master in modules:
                stack.append((master, prefix + instance + "/"))
            else:
                leaves.append((master, prefix + instance, pins))
    return top, leaves


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Returns the COMPONENTS as [(master, instance)]."""
    with open(path) as handle:
        lines = handle.readlines()
    start = None
    declared = None
    for number, text in enumerate(lines):
        match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", text)
        if match:
            start = number + 1
            declared = int(match.group(1))
            break
    if start is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    components = []
    statement = ""
    statement_line = start + 1
    for number in range(start, len(lines)):
        text = lines[number]
        if re.match(r"\s*END\s+COMPONENTS\b", text):
            if statement.strip():
                raise ParseError(f"{path}:{statement_line}: component without ';'")
            if len(components) != declared:
                raise ParseError(f"{path}: {len(components)} components read, {declared} declared")
            return components
        if not statement.strip():
            statement_line = number + 1
        statement += text
        while ";" in statement:
            entry, statement = statement.split(";", 1)
            fields = entry.split()
            if len(fields) < 3 or fields[0] != "-" or "+" in fields[1:3] or (len(fields) > 3 and fields[3] != "+"):
                raise ParseError(f"{path}:{statement_line}: unparsed component {entry.strip()[:60]!r}")
            components.append((fields[2], fields[1]))
            statement_line = number + 1
    raise ParseError(f"{path}: COMPONENTS without END COMPONENTS")
