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
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


# NETLIST

def write_netlist(level, work):
    database = ROOT / "build" / level / "3_place.odb"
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


def sim_copy(source, work):
    # The kit has RVT models only. Every other flavour maps to RVT, except
    # the scan flop, which has an own model under its LVT name.
    text = source.read_text()
    text = re.sub(r"\b(?!SDFHx1_)(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    target = work / f"{source.stem}_sim.v"
    target.write_text(text)
    return target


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

    def index_drivers(self, output_pins):
        for name, (cell, pins) in self.instances.items():
            for pin, expression in pins.items():
                if pin in output_pins.get(cell, OUTPUT_PINS):
                    for bit, net in enumerate(bits(expression, output_pins.get((cell, pin), 1))):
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
    path = ROOT / "build" / level / "3_1_scan_chains.txt"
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
    for _ in range(1_000_000):
        net = netlist.aliases.get(net, net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if int(port.group(1)) != index:
                raise CheckError(f"chain {index} starts at scan_in[{port.group(1)}]")
            return length, inverted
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
            expected[index] = dict(chains[index], source="map")
        else:
            length, inverted = trace_chain(netlist, index, partitions)
            expected[index] = {"clock": "-", "length": length, "inverted": inverted, "source": "trace"}
    return expected, source


# BENCH

def write_bench(netlist, work, cycles):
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
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer log;

  // Both shift clocks run at 10 ns, in phase
  always #5 clock = ~clock;

  {netlist.name} dut (
{port_list}
  );

  initial begin
    $readmemb("{work}/pattern.mem", pattern);
    log = $fopen("{work}/shift.log", "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(log, "%b\\n", scan_out);
      if (cycle < {cycles})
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


def simulate(work, sources):
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"iverilog failed, see {work}/iverilog.log:\n{result.stderr[-2000:]}")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=work)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp failed, see {work}/vvp.log")
    return (work / "shift.log").read_text().split()


# JUDGEMENT

def judge(expected, columns, samples, width):
    if any(len(sample) != width or set(sample) - set("01xz") for sample in samples):
        raise CheckError("shift log has lines that cannot be read")
    failures = 0
    print(f"{'chain':>5}  {'clock':9} {'source':6} {'expected':>8}  {'polarity':9} {'measured':>8}  {'compared':>8}  {'wrong':>5}  result")
    for index in range(width):
        chain = expected[index]
        outputs = [sample[width - 1 - index] for sample in samples]
        known = [cycle for cycle, value in enumerate(outputs, start=1) if value in "01"]
        measured = known[0] if known else None
        length = chain["length"]
        compared = wrong = 0
        for cycle in range(length, len(samples) + 1):
            want = columns[index][cycle - length] ^ chain["inverted"]
            compared += 1
            wrong += outputs[cycle - 1] != str(want)
        good = measured == length and compared >= MARGIN and wrong == 0
        failures += not good
        polarity = "inverted" if chain["inverted"] else "upright"
        print(f"{index:>5}  {chain['clock']:9} {chain['source']:6} {length:>8}  {polarity:9} "
              f"{measured if measured else 'none':>8}  {compared:>8}  {wrong:>5}  {'pass' if good else 'FAIL'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tre_lane", "tre_aligner", "tre_top"])
    parser.add_argument("--netlist", type=Path, help="use this netlist of the level instead of its 3_place.odb")
    arguments = parser.parse_args()

    level = arguments.level
    work = ROOT / "build" / "checks" / "scan_shift" / level
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.log", "scan_shift.vvp"):
        (work / stale).unlink(missing_ok=True)

    try:
        partitions = {}
        sources = []
        for module in HARDENED.get(level, []):
            netlist_path = write_netlist(module, work)
            netlist = Netlist(netlist_path)
            netlist.index_drivers({})
            chains, _ = expected_chains(netlist, {})
            partitions[module] = {"netlist": netlist, "chains": chains}
            sources.append(sim_copy(netlist_path, work))

        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise CheckError(f"{arguments.netlist} is missing")
            netlist_path = arguments.netlist
        else:
            netlist_path = write_netlist(level, work)
        netlist = Netlist(netlist_path)
        if netlist.name != level:
            raise CheckError(f"{netlist_path} holds {netlist.name}, not {level}")
        output_pins = {}
        for module, partition in partitions.items():
            for port, (direction, size) in partition["netlist"].ports.items():
                output_pins.setdefault(module, set())
                if direction == "output":
                    output_pins[module].add(port)
                    output_pins[(module, port)] = size
        netlist.index_drivers(output_pins)
        expected, map_path = expected_chains(netlist, partitions)
        print(f"{level}: netlist {netlist_path}, chain map {map_path or 'none, chains traced'}")
        sources.append(sim_copy(netlist_path, work))

        width = netlist.ports["scan_in"][1]
        cycles = max(chain["length"] for chain in expected.values()) + MARGIN
        columns = write_pattern(work, width, cycles)
        bench = write_bench(netlist, work, cycles)
        models = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
        if len(models) < 6:
            raise CheckError(f"kit cell models not found in {KIT_MODELS}")
        cells = [ROOT / "tb/cells/asap7_scan_flop.v"] + models + sorted((ROOT / "rtl/macros").glob("*.sv"))
        samples = simulate(work, [bench] + sources + cells)
        if len(samples) != cycles:
            raise CheckError(f"shift log has {len(samples)} cycles of {cycles}")
        failures = judge(expected, columns, samples, width)
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT {level} FAIL: {error}")
        return 1

    print(f"SCAN SHIFT {level} {'FAIL' if failures else 'PASS'}: {width} chains, {cycles} shift cycles, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
