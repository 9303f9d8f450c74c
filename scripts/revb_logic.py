#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

KIT_LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
PATTERNS = 4096
SEED = 7


class LogicError(Exception):
    pass


class ProofFailed(LogicError):
    pass


# LIBERTY
# Output functions of every kit cell, from the typical files of each
# threshold voltage. Sequential cells and clock gates have none.
def read_functions():
    functions = {}
    files = sorted(KIT_LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    files = [path for path in files if "FAKE" not in path.name and "SRAM" not in path.name]
    if not files:
        raise LogicError(f"no Liberty files in {KIT_LIBERTY}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*pg_pin", line):
                    pin = None
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    for cell in list(functions):
        if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")):
            functions[cell] = {}
    return functions


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "mask" if function.strip() == "1" else "0"
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)


def verilog_expression(function, names):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: names[match.group(1)], function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# NETLIST
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SEQUENTIAL_PINS = {"QN", "Q", "GCLK"}


class Netlist:
    def __init__(self, path, functions):
        if not path.is_file():
            raise LogicError(f"netlist {path} not found")
        text = path.read_text()
        self.functions = functions
        self.cells = {}
        for kind, name, body in CELL.findall(text):
            if kind in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body) if net.strip()}
            self.cells[name.strip()] = (kind, pins)
        if not self.cells:
            raise LogicError(f"no cells read from {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            outputs = self.output_pins(kind)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_pins(self, kind):
        function = self.functions.get(kind)
        if function:
            return set(function)
        if kind in self.functions:
            return SEQUENTIAL_PINS
        return set()

    def combinational(self, net):
        found = self.driver.get(net)
        if not found:
            return None
        kind = self.cells[found[0]][0]
        function = self.functions.get(kind, {}).get(found[1])
        return (found[0], found[1], function) if function else None

    def cell(self, name):
        if name not in self.cells:
            raise LogicError(f"cell {name} is not in the netlist")
        return self.cells[name]

    def pin_net(self, name, pin):
        kind, pins = self.cell(name)
        if pin not in pins:
            raise LogicError(f"{name} ({kind}) has no net on {pin}")
        return pins[pin]


# SIMULATION
# Bit-parallel evaluation over random values of the cut points: register
# outputs, ports and macro pins. Nets of equal value over all patterns are
# taken as equal functions and proved later on the rewired netlist.
class Simulation:
    def __init__(self, netlist, forced=None, sources=None):
        self.netlist = netlist
        self.mask = (1 << PATTERNS) - 1
        self.values = dict(forced or {})
        self.sources = sources if sources is not None else {}
        self.random = random.Random(SEED)
        self.compiled = {}

    def source(self, net):
        if net not in self.sources:
            self.sources[net] = self.random.getrandbits(PATTERNS)
        return self.sources[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            found = self.netlist.combinational(current)
            if not found:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            name, pin, function = found
            pins = self.netlist.cells[name][1]
            inputs = re.findall(r"\b([A-Z][A-Z0-9]*)\b", function)
            waiting = [pins[port] for port in inputs if pins.get(port) and pins[port] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (self.netlist.cells[name][0], pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), key[0], "eval")
            known = {port: self.values[pins[port]] if pins.get(port) else 0 for port in inputs}
            self.values[current] = eval(self.compiled[key], {"v": known, "mask": self.mask}) & self.mask
            stack.pop()
        return self.values[net]

    def state(self, register):
        return ~self.value(self.netlist.pin_net(register, "QN")) & self.mask


# SIGNALS
# Each level names the registers whose next state holds the signals, and
# defines every signal from named registers and ports.
def register_roots(netlist, patterns):
    roots = []
    for name, (kind, pins) in netlist.cells.items():
        if "D" in pins and not netlist.functions.get(kind) and any(re.fullmatch(p, name) for p in patterns):
            roots.append(pins["D"])
    return roots


def lane_signals(netlist):
    simulation = Simulation(netlist)
    for net in register_roots(netlist, [r"\\u_csr\..*", r"mismatch_event_reg"]):
        simulation.value(net)
    mask = simulation.mask
    signals = {
        "reset_n": simulation.state("rst_n_csr_reg"),
        "mismatch_event": simulation.state("mismatch_event_reg"),
    }
    return simulation, signals, mask


def top_signals(netlist):
    simulation = Simulation(netlist)
    roots = register_roots(netlist, [r"\\u_merge\..*", r"\\lane_drain_grant\[\d\]_reg"])
    for net in roots:
        simulation.value(net)
    mask = simulation.mask
    test_mode = simulation.value("test_mode")
    reset_n = (test_mode & simulation.value("core_rst_n")
               | ~test_mode & simulation.state("\\u_reset.u_core_sync.u_stage2")) & mask
    signals = {"reset_n": reset_n}
    for lane in range(4):
        waiting = simulation.state(f"\\u_merge.drain_waiting_q[{lane}]_reg")
        request = simulation.state(f"\\u_merge.drain_req_q[{lane}]_reg")
        signals[f"drain_ready_{lane}"] = waiting | request
        PARTS[f"drain_ready_{lane}"] = (waiting, request)

    # The grant flops take drain_pick under reset, so the pick is read with
    # every copy of the reset held inactive
    forced = {}
    for net, value in simulation.values.items():
        if value == reset_n:
            forced[net] = mask
        elif value == ~reset_n & mask:
            forced[net] = 0
    released = Simulation(netlist, forced, simulation.sources)
    pick = 0
    for lane in range(4):
        pick |= released.value(netlist.pin_net(f"\\lane_drain_grant[{lane}]_reg", "D"))
    signals["drain_pick_any"] = pick
    return simulation, signals, mask


LEVELS = {"tre_lane": lane_signals, "tre_top": top_signals}

# A signal that is the OR of two register outputs may have no net of its
# own where synthesis folded the OR into a larger cell: in route-top-7's
# netlist an OA211 takes drain_waiting_q[2] and drain_req_q[2] on its A1
# and A2 pins, and its output carries drain_ready_2 & B & C. Such a net is
# a root too, of polarity + where it implies the signal, and - where its
# complement does. The proof of the rewired netlist decides the rest.
PARTS = {}


def database_name(net):
    if net.startswith("\\"):
        return net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


def find_nets(level, netlist_path, output):
    functions = read_functions()
    netlist = Netlist(netlist_path, functions)
    simulation, signals, mask = LEVELS[level](netlist)
    lines = []
    for signal, target in signals.items():
        if target in (0, mask):
            raise LogicError(f"{signal} is constant over {PATTERNS} patterns")
        members = {}
        for net, value in simulation.values.items():
            if net.startswith("1'"):
                continue
            if value == target:
                members[net] = "+"
            elif value == ~target & mask:
                members[net] = "-"
        if not members:
            raise LogicError(f"no net of {level} carries {signal}")

        if signal in PARTS:
            part_nets = []
            for part in PARTS[signal]:
                part_nets.append({net for net, value in simulation.values.items()
                                  if value in (part, ~part & mask)})
            for net, value in sorted(simulation.values.items()):
                found = netlist.combinational(net)
                if net in members or not found:
                    continue
                pins = netlist.cells[found[0]][1]
                inputs = {pins[port] for port in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", found[2])) if port in pins}
                if not all(inputs & nets for nets in part_nets):
                    continue
                if value & ~target & mask == 0:
                    members[net] = "+"
                elif ~value & ~target & mask == 0:
                    members[net] = "-"
                else:
                    raise LogicError(f"{net} takes both parts of {signal} but neither it nor its complement implies it")

        # A root's driver takes no other net of the signal, a copy's driver
        # is a buffer or an inverter of one
        entries = []
        for net, polarity in sorted(members.items()):
            found = netlist.combinational(net)
            inputs = set()
            if found:
                pins = netlist.cells[found[0]][1]
                inputs = {pins[port] for port in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", found[2])) if port in pins}
            if not inputs & set(members):
                kind = "root"
            elif len(inputs) == 1:
                kind = "copy"
            else:
                kind = "other"
            entries.append(f"{{{database_name(net)}}} {polarity} {kind}")
        lines.append(f"dict set revb_nets {signal} {{{' '.join('{' + entry + '}' for entry in entries)}}}")
        roots = sum(1 for entry in entries if entry.endswith("root"))
        print(f"{signal}: {len(members)} nets, {roots} roots")
    Path(output).write_text("\n".join(lines) + "\n")


# EQUIVALENCE
# The next state of every register that the ECO reaches, and of the
# registers that it adds, is compared between the rewired netlist and the
# synthesized revision B, over the register outputs, ports and macro pins
# that feed them. Register names match, and the ECO's map names the spare
# flops that stand in for revision B's new registers.
def read_map(path):
    if not path.is_file():
        raise LogicError(f"ECO map {path} not found")
    registers = {}
    nets = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "register" and len(fields) == 3:
            registers[fields[1]] = fields[2]
        elif fields[0] == "net" and len(fields) == 2:
            nets.append(fields[1])
        else:
            raise LogicError(f"{path}: cannot read '{line}'")
    if not registers or not nets:
        raise LogicError(f"{path} names no register or no net")
    return registers, nets


def verilog_name(database):
    # Inverse of database_name
    if "\\[" in database or "." in database:
        return "\\" + database.replace("\\[", "[").replace("\\]", "]")
    return database


def fanout_registers(netlist, nets):
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            kind, pins = netlist.cells[name]
            function = netlist.functions.get(kind)
            if function:
                stack.extend(pins[out] for out in function if out in pins)
            elif kind in netlist.functions and pin == "D":
                found.add(name)
    return found


class Cone:
    def __init__(self, netlist, renames):
        self.netlist = netlist
        self.renames = renames
        self.inputs = {}
        self.assigns = {}
        self.names = {}

    def signal(self, net):
        if net in self.names:
            return self.names[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return net
        found = self.netlist.combinational(net)
        if found:
            name = f"n{len(self.names)}"
            self.names[net] = name
            cell, pin, function = found
            pins = self.netlist.cells[cell][1]
            ports = set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function))
            mapped = {port: self.signal(pins[port]) if port in pins else "1'b0" for port in ports}
            self.assigns[name] = verilog_expression(function, mapped)
            return name

        # Cut point: named by its register, or by the net of a port or macro pin
        source = self.netlist.driver.get(net)
        if source:
            cell = self.renames.get(source[0], source[0])
            key = f"{cell}/{source[1]}"
        else:
            key = net
        name = "i_" + re.sub(r"\W", "_", key.lstrip("\\"))
        self.inputs[name] = key
        self.names[net] = name
        return name


def write_cone(path, module, cone, outputs, inputs):
    lines = [f"module {module} ("]
    ports = [f"  input {name}" for name in sorted(inputs)] + [f"  output {name}" for name in sorted(outputs)]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name in cone.assigns:
        lines.append(f"  wire {name};")
    for name, expression in cone.assigns.items():
        lines.append(f"  assign {name} = {expression};")
    for name, net in sorted(outputs.items()):
        lines.append(f"  assign {name} = {net};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Two-dimensional register arrays can come out of synthesis with another
# split of the same bits (drain_pending as [0..1][0..7] against the frozen
# [0..3][0..3]). Such names are matched by their position in the array; a
# wrong match can only make the proof fail.
ARRAY = re.compile(r"^(\\.*)\[(\d+)\]\[(\d+)\]_reg$")


def array_renames(eco, revb):
    def arrays(netlist):
        found = defaultdict(set)
        for name, (kind, _) in netlist.cells.items():
            match = ARRAY.match(name)
            if match and not netlist.functions.get(kind):
                found[match.group(1)].add((int(match.group(2)), int(match.group(3))))
        return found

    def flat(indices):
        rows = max(row for row, _ in indices) + 1
        columns = max(column for _, column in indices) + 1
        if len(indices) != rows * columns:
            return None
        return {row * columns + column: (row, column) for row, column in indices}

    renames = {}
    eco_arrays = arrays(eco)
    for base, indices in arrays(revb).items():
        if base not in eco_arrays or eco_arrays[base] == indices:
            continue
        revb_flat = flat(indices)
        eco_flat = flat(eco_arrays[base])
        if not revb_flat or not eco_flat or set(revb_flat) != set(eco_flat):
            continue
        for position, (row, column) in revb_flat.items():
            target = eco_flat[position]
            renames[f"{base}[{row}][{column}]_reg"] = f"{base}[{target[0]}][{target[1]}]_reg"
    return renames


def prove(eco_path, revb_path, map_path, work):
    functions = read_functions()
    eco = Netlist(eco_path, functions)
    revb = Netlist(revb_path, functions)
    registers, nets = read_map(map_path)
    renames = {verilog_name(spare): verilog_name(register) for spare, register in registers.items()}
    for spare in renames:
        eco.cell(spare)
    for register in renames.values():
        revb.cell(register)

    changed = [verilog_name(net) for net in nets]
    for net in changed:
        if net not in eco.driver and net not in eco.loads:
            raise LogicError(f"net {net} of the ECO map is not in {eco_path}")
    # Spares left unused hang on the tie nets that the ECO took inputs from
    reached = {name for name in fanout_registers(eco, changed) if not name.startswith("spare_")}
    reached |= set(renames)
    arrays = array_renames(eco, revb)
    array_sources = {eco_name: revb_name for revb_name, eco_name in arrays.items()}
    unknown = sorted(name for name in reached
                     if name not in renames and name not in array_sources and name not in revb.cells)
    if unknown:
        raise LogicError("registers of the ECO netlist missing in revision B: " + ", ".join(unknown[:10]))
    if arrays:
        print(f"arrays: {len(arrays)} revision B registers matched by their position")
    eco_cone = Cone(eco, renames)
    revb_cone = Cone(revb, arrays)
    eco_outputs = {}
    revb_outputs = {}
    for register in sorted(reached):
        target = renames.get(register, array_sources.get(register, register))
        name = "o_" + re.sub(r"\W", "_", register.lstrip("\\"))
        eco_outputs[name] = eco_cone.signal(eco.pin_net(register, "D"))
        revb_outputs[name] = revb_cone.signal(revb.pin_net(target, "D"))

    missing = set(revb_cone.inputs.values()) - set(eco_cone.inputs.values())
    if missing:
        raise LogicError("revision B reads cut points that the ECO netlist lacks: " + ", ".join(sorted(missing)[:10]))
    inputs = set(eco_cone.inputs) | set(revb_cone.inputs)
    work.mkdir(parents=True, exist_ok=True)
    write_cone(work / "eco_cone.v", "eco_cone", eco_cone, eco_outputs, inputs)
    write_cone(work / "revb_cone.v", "revb_cone", revb_cone, revb_outputs, inputs)
    print(f"cones: {len(reached)} registers, {len(inputs)} cut points, "
          f"{len(eco_cone.assigns)} ECO gates, {len(revb_cone.assigns)} revision B gates")

    script = work / "prove.ys"
    script.write_text(
        f"read_verilog {work / 'revb_cone.v'}\n"
        f"read_verilog {work / 'eco_cone.v'}\n"
        "proc\n"
        "miter -equiv -flatten -make_assert revb_cone eco_cone miter\n"
        "hierarchy -top miter\n"
        "sat -verify -prove-asserts -show-inputs miter\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "prove.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        log = work / "prove.log"
        if log.is_file() and "proof did fail" in log.read_text():
            raise ProofFailed(f"the cones differ, see {log}")
        raise LogicError(f"yosys failed, see {log}")
    print(f"proved: next state of {len(reached)} registers equal to revision B")


# SELF-TEST
# The proof must fail on a copy of the rewired netlist in which one input
# of the spare gate on the first new net of the map is tied low
def self_test(eco_path, revb_path, map_path, work):
    registers, nets = read_map(map_path)
    eco = Netlist(eco_path, read_functions())
    target = None
    for net in nets:
        found = eco.combinational(verilog_name(net))
        if found and found[0].startswith("spare_") and re.search(r"\b[A-Z]", found[2]):
            target = found
            break
    if not target:
        raise LogicError("no rewired spare gate in the ECO map")
    cell, _, function = target
    pin = re.findall(r"\b([A-Z][A-Z0-9]*)\b", function)[0]
    text = eco_path.read_text()
    pattern = re.compile(r"(^\s*\w+\s+" + re.escape(cell) + r"\s*\(.*?\." + pin + r"\()([^)]*)(\))", re.M | re.S)
    faulty, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise LogicError(f"cannot tie {cell}/{pin} in the copy")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "eco_faulty.v"
    copy.write_text(faulty)
    print(f"self-test: {cell}/{pin} tied low in {copy}")
    try:
        prove(copy, revb_path, map_path, work / "proof")
    except ProofFailed as error:
        print(f"self-test: the proof failed as it must ({error})")
        return
    raise LogicError("the proof passed on a faulty netlist")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("level", choices=sorted(LEVELS))
    nets.add_argument("netlist", type=Path)
    nets.add_argument("output", type=Path)
    equiv = commands.add_parser("equiv")
    equiv.add_argument("eco", type=Path)
    equiv.add_argument("revb", type=Path)
    equiv.add_argument("map", type=Path)
    equiv.add_argument("work", type=Path)
    test = commands.add_parser("selftest")
    for name in ("eco", "revb", "map", "work"):
        test.add_argument(name, type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.command == "nets":
            find_nets(arguments.level, arguments.netlist, arguments.output)
        elif arguments.command == "equiv":
            prove(arguments.eco, arguments.revb, arguments.map, arguments.work)
        else:
            self_test(arguments.eco, arguments.revb, arguments.map, arguments.work)
    except LogicError as error:
        print(f"revb_logic FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
