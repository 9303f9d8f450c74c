#!/usr/bin/env python3
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MISMATCH_REGISTER = "mismatch_event_reg"
KEPT_BUFFERS = ["u_csr.u_mismatch_flag_read.u_buf", "u_csr.u_status_clear_strobe.u_buf"]

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_cells(path):
    cells = {}
    text = path.read_text()
    for kind, name, body in CELL.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (kind, pins)
    return cells


def main():
    if len(sys.argv) != 2:
        print("usage: check_kept_nets.py NETLIST")
        return 1
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        print(f"kept nets: netlist {netlist} not found")
        return 1
    cells = read_cells(netlist)
    if not cells:
        print(f"kept nets: no cells read from {netlist}")
        return 1

    missing = []

    # Register and its load
    register = [name for name in cells
                if name == MISMATCH_REGISTER or name.endswith("." + MISMATCH_REGISTER)]
    if not register:
        missing.append(f"register {MISMATCH_REGISTER}")
    else:
        kind, pins = cells[register[0]]
        outputs = {net for pin, net in pins.items() if pin in OUTPUT_PINS and net}
        loads = [name for name, (_, other) in cells.items() if name != register[0]
                 and any(pin not in OUTPUT_PINS and net in outputs for pin, net in other.items())]
        if not loads:
            missing.append(f"a cell driven by {register[0]}")

    # Kept buffers
    for name in KEPT_BUFFERS:
        if name not in cells:
            missing.append(f"kept buffer {name}")
        elif not cells[name][0].startswith("BUF"):
            missing.append(f"kept buffer {name} (found a {cells[name][0]})")

    if missing:
        print(f"kept nets FAIL {netlist}: missing " + ", ".join(missing))
        return 1
    print(f"kept nets PASS {netlist}: {register[0]} drives {len(loads)} cells, "
          f"{len(KEPT_BUFFERS)} kept buffers present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
