#!/usr/bin/env python3
import argparse
import re
import sys

# Group members from flow/spares.tcl are named spare_<group>_...
SPARE = re.compile(r"^spare_\d+_")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[().,;\[\]:{}=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        sys.exit(f"{path}:{line}: cannot read '{text[position:position + 40]}'")


def statements(text, path):
    statement = []
    for token in tokens(text, path):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",) and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        sys.exit(f"{path}: unfinished statement at the end: {' '.join(statement[:10])}")


# Instances of every module as {name: (module, master, {pin: net})}, and
# the assigns as a set of text
def read_netlist(path):
    with open(path) as channel:
        text = channel.read()
    instances = {}
    assigns = set()
    module = None
    for statement in statements(text, path):
        head = statement[0]
        if head == "module":
            module = statement[1]
        elif head == "endmodule":
            module = None
        elif module is None:
            sys.exit(f"{path}: statement outside a module: {' '.join(statement[:10])}")
        elif head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            assigns.add((module, " ".join(statement[1:])))
        elif len(statement) >= 3 and statement[2] == "(":
            instances[statement[1]] = (module, head, connections(statement, path))
        else:
            sys.exit(f"{path}: cannot read statement in {module}: {' '.join(statement[:10])}")
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances, assigns


def connections(statement, path):
    pins = {}
    body = statement[3:-1]
    if statement[-1] != ")":
        sys.exit(f"{path}: instance {statement[1]} is not closed")
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            sys.exit(f"{path}: instance {statement[1]} has a connection by position")
        pin = body[index + 1]
        depth = 0
        net = []
        index += 2
        while True:
            token = body[index]
            if token == "(":
                depth += 1
                if depth > 1:
                    net.append(token)
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
                net.append(token)
            else:
                net.append(token)
            index += 1
        index += 1
        if net:
            pins[pin] = " ".join(net)
    return pins


def describe(name, before, after):
    if before is None:
        return f"  {name} ({after[1]}) added"
    if after is None:
        return f"  {name} ({before[1]}) removed"
    changes = []
    if before[1] != after[1]:
        changes.append(f"master {before[1]} -> {after[1]}")
    for pin in sorted(set(before[2]) | set(after[2])):
        old = before[2].get(pin, "open")
        new = after[2].get(pin, "open")
        if old != new:
            changes.append(f"{pin} {old} -> {new}")
    return f"  {name} ({after[1]}): " + ", ".join(changes)


# Both changes of revision B together stay within the limit, so the gates
# of every level are summed: each pair is one level's revision A and
# revision B netlist. Every instance that differs counts, rewired existing
# cells too.
def level_gates(netlist_a, netlist_b):
    before, assigns_a = read_netlist(netlist_a)
    after, assigns_b = read_netlist(netlist_b)
    print(f"A {netlist_a}: {len(before)} instances")
    print(f"B {netlist_b}: {len(after)} instances")

    groups = {"spare cells connected": [], "instances changed": [], "instances added": [], "instances removed": []}
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None:
            groups["instances added"].append(describe(name, old, new))
        elif new is None:
            groups["instances removed"].append(describe(name, old, new))
        elif old != new:
            group = "spare cells connected" if SPARE.match(name) else "instances changed"
            groups[group].append(describe(name, old, new))

    for group, lines in groups.items():
        print(f"{group.capitalize()}: {len(lines)}")
        for line in lines:
            print(line)
    if assigns_a != assigns_b:
        print(f"Assigns differ, not counted as gates: {len(assigns_a - assigns_b)} only in A, {len(assigns_b - assigns_a)} only in B")
    count = sum(len(lines) for lines in groups.values())
    print(f"Gates used in this level: {count}")
    return count


def main():
    parser = argparse.ArgumentParser(description="Gates used by a metal-only ECO, summed over levels")
    parser.add_argument("netlists", nargs="+", help="revision A and revision B netlist of each level, in pairs")
    parser.add_argument("--limit", type=int, required=True, help="most gates allowed over all levels")
    args = parser.parse_args()
    if len(args.netlists) % 2:
        print("GATE COUNT FAIL: the netlists do not come in pairs")
        return 1

    count = 0
    for index in range(0, len(args.netlists), 2):
        count += level_gates(args.netlists[index], args.netlists[index + 1])
    print(f"Gates used: {count} (limit {args.limit})")
    if count > args.limit:
        print(f"GATE COUNT FAIL: {count} gates, above the limit of {args.limit}")
        return 1
    print("GATE COUNT PASS")
    return 0


sys.exit(main())
