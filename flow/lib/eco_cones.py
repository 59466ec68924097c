#!/usr/bin/env python3
# Input cones of the given registers in a synthesized netlist, written as Tcl lists for the ECO stage.
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def tcl_word(text):
    return "{" + text + "}"


def main(netlist, patterns_file, out):
    text = open(netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    driver = {}
    ports = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        ports.add(match.group(2))
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    # a line "remake PATTERN" names a register that the start database has: its input cone is copied and takes
    # the place of the one that drives it there
    lines = [line.split() for line in open(patterns_file) if line.strip() and not line.startswith("#")]
    patterns = [words[-1] for words in lines if len(words) == 1]
    remake_patterns = [words[1] for words in lines if len(words) == 2 and words[0] == "remake"]
    if len(patterns) + len(remake_patterns) != len(lines):
        sys.exit("eco_cones: a line of " + patterns_file + " is neither a pattern nor remake PATTERN")

    def matching(pattern_list):
        return [name for name in cells
                if any(re.fullmatch(pattern, name) for pattern in pattern_list)
                and re.match(r"(S?DFF|DHL|DLL)", cells[name][0])]

    targets = matching(patterns)
    remade = matching(remake_patterns)
    if not targets:
        sys.exit("eco_cones: no register matches " + patterns_file)
    if remake_patterns and len(remade) < len(remake_patterns):
        sys.exit("eco_cones: a remake line of " + patterns_file + " matches no register")

    def sequential(master):
        return re.match(r"(S?DFF|ICG|DHL|DLL|fake)", master) is not None

    imported = {}
    boundary = {}
    for target in targets + remade:
        seen = set()
        stack = [cells[target][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            base = re.sub(r"\[\d+\]$", "", net)
            if net not in driver:
                if base not in ports:
                    sys.exit(f"eco_cones: net {net} has no driver")
                boundary.setdefault(net, ["port", net, "", set()])[3].add(target)
                continue
            name, pin = driver[net]
            master, connections = cells[name]
            if sequential(master):
                boundary.setdefault(net, ["register", name, pin, set()])[3].add(target)
                continue
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                boundary.setdefault(net, ["tie", master, "", set()])[3].add(target)
                continue
            imported.setdefault(name, set()).add(target)
            for input_pin, input_net in connections.items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)

    with open(out, "w") as handle:
        handle.write("set cone_targets {\n")
        for target in sorted(targets):
            master, connections = cells[target]
            handle.write(f"  {{{tcl_word(target)} {master} {tcl_word(connections['D'])} {tcl_word(connections['CLK'])} "
                         f"{tcl_word(connections['QN'])}}}\n")
        handle.write("}\nset cone_remade {\n")
        for target in sorted(remade):
            handle.write(f"  {{{tcl_word(target)} {tcl_word(cells[target][1]['D'])}}}\n")
        handle.write("}\nset cone_cells {\n")
        for name in sorted(imported):
            master, connections = cells[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            users = " ".join(tcl_word(target) for target in sorted(imported[name]))
            handle.write(f"  {{{tcl_word(name)} {master} {{{pins}}} {{{users}}}}}\n")
        handle.write("}\nset cone_boundary {\n")
        for net, (kind, name, pin, users) in sorted(boundary.items()):
            users = " ".join(tcl_word(target) for target in sorted(users))
            handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {pin or '{}'} {{{users}}}}}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(targets)} registers, {len(remade)} remade, {len(imported)} cells, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main(*sys.argv[1:])
