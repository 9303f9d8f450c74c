#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
HARDENED = {"tre_top": ["tre_lane", "tre_aligner"]}
MARGIN = 256
SHIFT_RUNS = 3
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


# NETLIST

STAGE = "6_final"


def write_netlist(level, work):
    database = ROOT / "build" / level / f"{STAGE}.odb"
    if not database.is_file():
        raise CheckError(f"{database} is missing")
    netlist = work / f"{level}.v"
    script = work / f"write_{level}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def sim_copy(source, work, partition=None):
    # The kit has RVT models only. Every other flavour maps to RVT, except
    # the scan flop, which has an own model under its LVT name.
    text = source.read_text()
    text = re.sub(r"\b(?!SDFHx1_)(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    if partition:
        text = re.sub(r"^module\s+(\w+)", r"module \1_netlist", text, count=1, flags=re.M)
        text += wrapper(partition.name, partition.ports)
    target = work / f"{source.stem}_sim.v"
    target.write_text(text)
    return target


def wrapper(name, ports):
    # Single-bit inputs of a partition enter through a buffer. Icarus merges
    # a net across module ports, and on the merged scan_en and clock nets of
    # the top (about 48,000 pins) its compiler ran for 14 minutes.
    lines = [f"\nmodule {name} ({', '.join(ports)});"]
    connections = []
    for port, (direction, size) in ports.items():
        lines.append(f"  {direction} {f'[{size - 1}:0] ' if size > 1 else ''}{port};")
        if direction == "input" and size == 1:
            lines.append(f"  wire {port}_net;")
            lines.append(f"  buf ({port}_net, {port});")
            connections.append(f".{port}({port}_net)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {name}_netlist netlist ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        if not header:
            raise CheckError(f"{path}: no module")
        self.name = header.group(1)
        self.ports = {}
        for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
            self.ports[name] = (direction, int(msb) + 1 if msb else 1)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.aliases[net_name(left)] = net_name(right)
        self.instances = {}
        self.drivers = {}
        body = text[text.find(";", header.end()) + 1:]
        for statement in body.split(";"):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
                continue
            cell, name, pins = match.group(1), net_name(match.group(2)), {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                pins[pin] = expression.strip()
            self.instances[name] = (cell, pins)

    def index_drivers(self, partition_outputs):
        for name, (cell, pins) in self.instances.items():
            outputs = partition_outputs.get(cell, dict.fromkeys(OUTPUT_PINS, 1))
            for pin, expression in pins.items():
                if pin in outputs:
                    for bit, net in enumerate(bits(expression, outputs[pin])):
                        if net in self.drivers or net in self.aliases:
                            print(f"{self.name}: net {net} has more than one driver, one is {cell} {name}")
                        self.drivers[net] = (name, pin, bit)


def bits(expression, width):
    # Bit k of a pin, least significant first
    if expression.startswith("{"):
        return [net_name(part) for part in reversed(expression[1:-1].split(","))]
    if width == 1:
        return [net_name(expression)]
    return [f"{net_name(expression)}[{bit}]" for bit in range(width)]


# CHAIN MAP AND TRACE

def read_chain_map(level):
    # The chains are ordered again on the built clock tree
    name = "3_1_scan_chains.txt" if STAGE in ("3_1_global", "3_place") else "4_cts_scan_chains.txt"
    path = ROOT / "build" / level / name
    chains = {}
    if not path.is_file():
        return chains, None
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("chain "):
            if len(fields) != 5 or fields[4] not in ("inverted", "upright"):
                raise CheckError(f"{path}: cannot read '{line}'")
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[3]),
                               "inverted": fields[4] == "inverted", "flops": 0}
        elif fields and current is not None:
            chains[current]["flops"] += 1
        elif fields:
            raise CheckError(f"{path}: flop before any chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {chain['flops']} flops for {chain['length']}")
    return chains, path


def trace_chain(netlist, index, partitions):
    net = netlist.aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    length = 0
    inverted = False
    route = []
    for _ in range(1_000_000):
        net = netlist.aliases.get(net, net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if int(port.group(1)) != index:
                raise CheckError(f"chain {index} starts at scan_in[{port.group(1)}]")
            return length, inverted, route
        if net not in netlist.drivers:
            raise CheckError(f"chain {index}: net {net} has no driver ({length} flops traced)")
        name, pin, bit = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if cell in partitions:
            expected = partitions[cell]["chains"].get(bit)
            if expected is None or pin != "scan_out":
                raise CheckError(f"chain {index} meets {name}.{pin}[{bit}]")
            length += expected["length"]
            inverted ^= expected["inverted"]
            route.append((name, bit, expected["clock"]))
            net = bits(pins["scan_in"], partitions[cell]["netlist"].ports["scan_in"][1])[bit]
        elif cell.startswith("SDFH"):
            length += 1
            inverted = not inverted
            net = net_name(pins["SI"])
        elif cell.startswith("BUF"):
            net = net_name(pins["A"])
        elif cell.startswith("INV"):
            inverted = not inverted
            net = net_name(pins["A"])
        else:
            raise CheckError(f"chain {index} meets {cell} {name}")
    raise CheckError(f"chain {index} does not end")


def expected_chains(netlist, partitions):
    chains, source = read_chain_map(netlist.name)
    count = netlist.ports.get("scan_out", (None, 0))[1]
    if not count:
        raise CheckError(f"{netlist.name} has no scan_out port")
    expected = {}
    for index in range(count):
        if index in chains:
            expected[index] = dict(chains[index], source="map", route=[])
        else:
            length, inverted, route = trace_chain(netlist, index, partitions)
            clocks = {clock for _, _, clock in route}
            expected[index] = {"clock": clocks.pop() if len(clocks) == 1 else "-", "length": length,
                               "inverted": inverted, "source": "trace", "route": route}
    return expected, source


# BENCH

def plan_runs(expected, partitions, instances):
    # Partitions are shared out between parallel runs by flop count. Chains
    # of the level's own flops are compared in run 0.
    flops = {name: sum(chain["length"] for chain in partitions[instances[name][0]]["chains"].values())
             for chain in expected.values() for name, _, _ in chain["route"]}
    count = min(SHIFT_RUNS, len(flops) + 1)
    load = [sum(chain["length"] for chain in expected.values() if not chain["route"])] + [0] * (count - 1)
    run_of = {}
    for name in sorted(flops, key=lambda name: (-flops[name], name)):
        run = load.index(min(load))
        run_of[name] = run
        load[run] += flops[name]
    for chain in expected.values():
        runs = {run_of[name] for name, _, _ in chain["route"]} or {0}
        if len(runs) > 1:
            raise CheckError("a chain runs through partitions of two runs")
        chain["run"] = runs.pop()
    cycles = [max([chain["length"] + MARGIN for chain in expected.values() if chain["run"] == run] or [MARGIN])
              for run in range(count)]
    windows = {name: max(chain["length"] + MARGIN for chain in expected.values()
                         if name in [step[0] for step in chain["route"]])
               for name in run_of}
    return run_of, windows, cycles


def write_bench(netlist, work, cycles, run_of, windows, clocks):
    width = netlist.ports["scan_in"][1]
    connections = []
    for port, (direction, size) in netlist.ports.items():
        if port in ("core_clk", "ring_clk"):
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{size}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_list = ",\n".join(connections)

    # A partition is clocked only in its own run, and only until its chains
    # have been compared. The holds wait 1 ns for the run number.
    holds = []
    for name, own_run in run_of.items():
        for port in clocks[name]:
            holds.append(f"  initial begin #1; repeat (run == {own_run} ? {windows[name]} : 0) @(negedge clock); "
                         f"force dut.{name}.{port}_net = 1'b0; end")
    hold_list = "\n".join(holds)

    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{max(cycles) - 1}];
  int run = 0;
  int cycles = {max(cycles)};
  integer log;

  // Both shift clocks run at 10 ns, in phase
  always #5 clock = ~clock;

  {netlist.name} dut (
{port_list}
  );

{hold_list}

  initial begin
    void'($value$plusargs("run=%d", run));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemb("{work}/pattern.mem", pattern);
    log = $fopen($sformatf("{work}/shift_%0d.log", run), "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      $fwrite(log, "%b\\n", scan_out);
      if (cycle < cycles)
        scan_in = pattern[cycle];
    end
    $fclose(log);
    $finish;
  end
endmodule
""")
    return bench


def write_pattern(work, width, cycles):
    # Runs of 4 to 32 equal bits over the first cycles, then a constant. The
    # edges pin length and polarity, and few toggles keep the logic quiet.
    generator = random.Random(7)
    columns = []
    for _ in range(width):
        column = []
        value = generator.randint(0, 1)
        while len(column) < MARGIN:
            column += [value] * generator.randint(4, 32)
            value ^= 1
        columns.append((column + [value] * cycles)[:cycles])
    rows = ["".join(str(columns[chain][cycle]) for chain in reversed(range(width))) for cycle in range(cycles)]
    (work / "pattern.mem").write_text("\n".join(rows) + "\n")
    return columns


def simulate(work, sources, cycles):
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"iverilog failed, see {work}/iverilog.log:\n{result.stderr[-2000:]}")

    runs = []
    for run, length in enumerate(cycles):
        with open(work / f"vvp_{run}.log", "w") as log:
            runs.append(subprocess.Popen(["vvp", "-n", str(image), f"+run={run}", f"+cycles={length}"],
                                         stdout=log, stderr=subprocess.STDOUT, cwd=work))
    try:
        samples = []
        for run, process in enumerate(runs):
            if process.wait() != 0:
                raise CheckError(f"vvp failed, see {work}/vvp_{run}.log")
            samples.append((work / f"shift_{run}.log").read_text().split())
            if len(samples[run]) != cycles[run]:
                raise CheckError(f"shift log of run {run} has {len(samples[run])} cycles of {cycles[run]}")
    finally:
        for process in runs:
            if process.poll() is None:
                process.kill()
    return samples


# JUDGEMENT

def judge(expected, columns, samples, width):
    if any(len(sample) != width or set(sample) - set("01xz") for run in samples for sample in run):
        raise CheckError("shift log has lines that cannot be read")
    failures = 0
    print(f"{'chain':>5}  {'clock':9} {'source':6} {'through':12} {'expected':>8}  {'polarity':9} "
          f"{'measured':>8}  {'compared':>8}  {'wrong':>5}  result")
    for index in range(width):
        chain = expected[index]
        run = samples[chain["run"]]
        outputs = [sample[width - 1 - index] for sample in run]
        known = [cycle for cycle, value in enumerate(outputs, start=1) if value in "01"]
        measured = known[0] if known else None
        length = chain["length"]
        compared = wrong = 0
        for cycle in range(length, min(length + MARGIN, len(run) + 1)):
            want = columns[index][cycle - length] ^ chain["inverted"]
            compared += 1
            wrong += outputs[cycle - 1] != str(want)
        good = measured == length and compared == MARGIN and wrong == 0
        failures += not good
        polarity = "inverted" if chain["inverted"] else "upright"
        through = " ".join(f"{name}/{bit}" for name, bit, _ in chain["route"]) or "-"
        print(f"{index:>5}  {chain['clock']:9} {chain['source']:6} {through:12} {length:>8}  {polarity:9} "
              f"{measured if measured else 'none':>8}  {compared:>8}  {wrong:>5}  {'pass' if good else 'FAIL'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tre_lane", "tre_aligner", "tre_top"])
    parser.add_argument("--netlist", type=Path, help="use this netlist of the level instead of its database")
    parser.add_argument("--stage", default="6_final", help="database of each level, 6_final unless given")
    arguments = parser.parse_args()
    global STAGE
    STAGE = arguments.stage

    level = arguments.level
    work = ROOT / "build" / "checks" / "scan_shift" / level
    work.mkdir(parents=True, exist_ok=True)
    for stale in list(work.glob("shift_*.log")) + [work / "scan_shift.vvp"]:
        stale.unlink(missing_ok=True)

    try:
        partitions = {}
        sources = []
        for module in HARDENED.get(level, []):
            netlist_path = write_netlist(module, work)
            netlist = Netlist(netlist_path)
            netlist.index_drivers({})
            chains, _ = expected_chains(netlist, {})
            partitions[module] = {"netlist": netlist, "chains": chains}
            sources.append(sim_copy(netlist_path, work, netlist))

        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise CheckError(f"{arguments.netlist} is missing")
            netlist_path = arguments.netlist
        else:
            netlist_path = write_netlist(level, work)
        netlist = Netlist(netlist_path)
        if netlist.name != level:
            raise CheckError(f"{netlist_path} holds {netlist.name}, not {level}")
        netlist.index_drivers({module: {port: size for port, (direction, size) in partition["netlist"].ports.items()
                                         if direction == "output"}
                                for module, partition in partitions.items()})
        expected, map_path = expected_chains(netlist, partitions)
        print(f"{level}: netlist {netlist_path}, chain map {map_path or 'none, chains traced'}")
        sources.append(sim_copy(netlist_path, work))

        width = netlist.ports["scan_in"][1]
        run_of, windows, cycles = plan_runs(expected, partitions, netlist.instances)
        columns = write_pattern(work, width, max(cycles))
        clocks = {name: [port for port in partitions[netlist.instances[name][0]]["netlist"].ports if port.endswith("clk")]
                  for name in run_of}
        bench = write_bench(netlist, work, cycles, run_of, windows, clocks)
        models = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
        if len(models) < 6:
            raise CheckError(f"kit cell models not found in {KIT_MODELS}")
        cells = [ROOT / "tb/cells/asap7_scan_flop.v"] + models + sorted((ROOT / "rtl/macros").glob("*.sv"))
        samples = simulate(work, [bench] + sources + cells, cycles)
        failures = judge(expected, columns, samples, width)
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT {level} FAIL: {error}")
        return 1

    print(f"SCAN SHIFT {level} {'FAIL' if failures else 'PASS'}: {width} chains, {max(cycles)} shift cycles "
          f"in {len(cycles)} runs, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
